OpenROAD crash: fanout violation count
======================================

The routed ECO step (``flow/common/eco_route.tcl``) first counted slew,
capacitance and fanout violations before and after its repairs. On the routed
slice the session ended in the fanout count, before any repair had run::

    Before the ECO: slow  setup WNS     26.3 ps TNS        0.0 ps, hold WNS     24.6 ps TNS       0.0 ps
    Before the ECO: fast  setup WNS    159.1 ps TNS        0.0 ps, hold WNS      9.4 ps TNS       0.0 ps
    Signal 11 received
    Stack trace:
     0# 0x0000000000C92D85 in /usr/local/bin/openroad.bin
     1# 0x000000000003FD70 in /lib/x86_64-linux-gnu/libc.so.6
     2# sta::CheckFanouts::check(sta::Net const*, unsigned long, bool, std::vector<sta::Mode*, std::allocator<sta::Mode*> > const&, sta::MinMax const*) in /usr/local/bin/openroad.bin
     3# 0x0000000000E15F18 in /usr/local/bin/openroad.bin

The crash needs no database. Three cells from the kit's LVT libraries, read
from their LEF and Liberty files, are enough:

.. code-block:: verilog

    module tiny (a, clk, y);
      input a, clk;
      output y;
      wire n1, n2;
      BUFx2_ASAP7_75t_L u1 (.A(a), .Y(n1));
      DFFHQNx1_ASAP7_75t_L r1 (.D(n1), .CLK(clk), .QN(n2));
      INVx1_ASAP7_75t_L u2 (.A(n2), .Y(y));
    endmodule

.. code-block:: tcl

    set platform /opt/orfs/flow/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    read_verilog tiny.v
    link_design tiny
    create_clock -name clk -period 1000 [get_ports clk]
    puts "slew [sta::max_slew_violation_count]"
    puts "cap [sta::max_capacitance_violation_count]"
    puts "fanout [sta::max_fanout_violation_count]"

Run with ``openroad -no_init -exit``, it prints the first two counts and
stops in the third::

    slew 0
    cap 0
    Signal 11 received
    Stack trace:
     0# 0x0000000000C92D85 in /usr/local/bin/openroad.bin
     1# 0x000000000003FD70 in /lib/x86_64-linux-gnu/libc.so.6

A ``set_max_fanout 20`` on the design ahead of the count changes nothing, and
``report_check_types -max_fanout -violators`` runs through on the same netlist.
The kit's Liberty files give no fanout limit, so the step now counts slew and
capacitance only.
