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

OpenROAD crash: buffer insertion at a location after a routed estimate
=======================================================================

The limit repair of the second post-route ECO round splits a port's long wire
with a buffer halfway along it. ``insert_buffer -location`` stopped the session
with a floating-point exception when the ECO had built its estimates from the
global routes first, which the ECO must do (see the ECO's own comments: the
resizer's trees and estimates come from those routes). The smallest case needs
no ECO. On the slice's global-routed database (``5_1_grt.odb`` of the slice
rebuilt at commit c1b0d23), the script below takes the first signal net with
three or more pins and buffers one of its loads one micron to the right of the
load:

.. code-block:: tcl

    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(REPRO_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set block [ord::get_db_block]
    foreach candidate [$block getNets] {
      if {[$candidate getSigType] eq "SIGNAL" && [$candidate getITermCount] >= 3
          && ![$candidate isSpecial]} { set net $candidate; break }
    }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set load $iterm; break } }
    set inst [$load getInst]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set loc [list [expr {double($x)/$dbu + 1.0}] [expr {double($y)/$dbu}]]
    set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
    estimate_parasitics -global_routing    ;# left out, the insertion returns
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location $loc \
      -buffer_name repro_buf -net_name repro_net

Run through the flow's ``make run`` with the slice's configuration at one
thread, it stops in the detailed placer's legality test::

    insert_buffer on _0008_ at 96.04 85.32
    Signal 8 received
    Stack trace:
     0# 0x0000000000C92D85 in /usr/local/bin/openroad.bin
     1# 0x000000000003FD70 in /lib/x86_64-linux-gnu/libc.so.6
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin
     5# rsz::Resizer::insertBufferBeforeLoad(...) in /usr/local/bin/openroad.bin
     6# rsz::insert_buffer_before_load_cmd(...) in /usr/local/bin/openroad.bin

Four variants on the same database, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - steps before ``insert_buffer -location``
     - result
   * - none
     - returns, buffer inserted
   * - ``global_route -start_incremental`` only
     - returns, buffer inserted
   * - ``estimate_parasitics -global_routing`` only
     - signal 8 in ``dpl::Opendp::pointOffMacro``
   * - both, in the ECO's order
     - signal 8 in ``dpl::Opendp::pointOffMacro``

Without ``-buffer_name`` the same command stops earlier in every variant, with
signal 11 in ``odb::_dbBlock::makeNewName`` called from
``odb::dbInsertBuffer::checkAndCreateBuffer``.

The ECO therefore builds the limit repair's buffer in the database (``odb``
instance, nets and pins, placed halfway between driver and load) and leaves its
legalization to the one ``detailed_placement`` of the round, and runs that
repair after the resizer's own repairs, since the estimator takes edits made
behind its back badly (EST-0104 in a later repair, EST-0005 in a later
estimate).
