Closure pass: both levels rebuilt and judged again
=================================================

Both levels were rebuilt from the RTL of the freeze (89324d3) with the fixes
that the first full pass called for, and judged by a whole ``signoff run`` each.
The build folder started empty, so every stage ran. The slice ran at 8 threads
and the top beside it at 5 to 7.

Bench: the power-on reset
-------------------------

Gate simulation from the all-ones start failed in cycle 1 (``xbar_slot is 1,
expected 0``). The bench declared ``rst_n`` and ``ring_rst_n`` low at time 0,
which is no edge, so the reset synchronizers kept the all-ones start until the
first rising edge of ``clk``, and ``xbar_slot`` loaded the timer's phase 3 of
that start. A power-on reset is held from the start, and the synchronizers'
asynchronous clear acts on its level. The bench now drops both resets a quarter
cycle after time 0, ahead of the first clock edge (commit 855447e). Gate
simulation of the synthesized slice then passed all eleven runs from all four
starts (``signoff run --only gatesim``, 11 of 12 items, the twelfth being the
final netlist, not built yet).

Slice
-----

Three changes went in ahead of the floorplan:

- The credit SRAMs of a stack stand 0.288 um apart (commit e395042), which
  clears the six M4 spacing markers at the seams.
- Each SRAM has its own M5 straps every 1.08 um, down to its M4 rails and up
  to the core's M6 straps. The core's straps, 5.4 um apart, had left the VOQ
  SRAM of ingress 5 on a single strap (2.27 % of static drop).
- Repair keeps 20 % of the slew and capacitance limits in hand, for the
  91-load net in ``sch_sweep`` that missed the slew limit after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 46,648 cells, 4,142 flops, 24 clock gates
   * - first placement
     - 52.2 % of the core (target 52 %)
   * - clock tree, repaired
     - setup +1.5 ps at SS, hold +19.8 ps at FF (placement estimate)
   * - global route
     - no overflow; setup -27.0 ps at SS, hold +19.9 ps at FF
   * - detailed route
     - 0 violations after 85 minutes at 8 threads
   * - final, before the ECO
     - setup -28.0 ps at SS (TNS -59.2 ps), hold +12.8 ps at FF
   * - final, after the ECO
     - setup +16.0 ps at SS, hold +12.8 ps at FF; 50,831 cells, 56.4 %, SLVT 13.9 %

The final report stopped twice before it gave these figures.

First, the drop analysis of the final report failed on VDD::

    [WARNING PSM-0039] Unconnected instance ingress\[1\].u_ingress/u_credit/u_macro/VDD at location (60.343um, 47.280um).
    [WARNING PSM-0039] Unconnected instance ingress\[5\].u_ingress/u_credit/u_macro/VDD at location (89.071um, 47.280um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM grids of a stack overlap by their halos (2 um each side, 0.288 um
apart) and clip each other's straps. The straps of the inner SRAMs kept only
1.6 um of their length, and for ingress 1 and 5 no M6 strap of VDD crossed that
stretch (for ingress 1, 2, 5 and 6 none of VSS). Rather than a new floorplan,
the final stage now extends each strap of such an SRAM on its own track to the
nearest M6 strap of its net and adds the via, where no M5 signal wire or via of
the routed slice is within 72 nm (``flow/sch_slice/power_links.tcl``): 78
straps. The lasting fix is a grid halo under half the stack gap, at the next
floorplan.

Second, setup at SS was missed by 28 ps on the enables of three clock gates
(``u_state_gate`` of ingress 5 to 7), where global routing had read -27 ps.
``repair_timing`` could not run on the routed slice read afresh: with
incremental global routing it stopped for want of global routes
(``RSZ-0074``), and with the extracted parasitics alone, or placement
estimates under them, it crashed (signal 11). Placement estimates also read
these paths 46 ps better than extraction. The setup ECO now swaps cells on the
paths under a 20 ps margin to their SLVT twins, footprint for footprint, so
nothing is placed or routed again. The clock gates are RVT in the RTL, and
their enable's setup time was most of the miss::

    Before the ECO: slow  setup WNS    -32.0 ps TNS      -71.4 ps, hold WNS     34.4 ps TNS       0.0 ps
    ECO round 0, 15 cells swapped: slow  setup WNS     12.1 ps TNS        0.0 ps, hold WNS     34.4 ps TNS       0.0 ps
    ECO round 1, 11 cells swapped: slow  setup WNS     12.1 ps TNS        0.0 ps, hold WNS     34.4 ps TNS       0.0 ps

The report after the ECO read +16.0 ps with the wires extracted again.

Top
---

The own drop analysis of the placed top (``make ir-drop IR_STAGE=place``, 69 mW
for each slice, straps fed along all of M9) read 21.6 % at the top rail of the
band, at the middle of each slice's span. The core's M5 straps stopped at the
slice grid's halo, which equalled the rows' halo (2.16 um), so the last rail
beside each slice had no strap over it and fed its row from the far ends. The
first run's 9.66 % at (90.6, 227.6) um was the same rail in the north margin.
With the slice grid's halo at 1.08 um in y the estimate fell to 5.5 % on VDD
and 3.4 % on VSS, the worst points now in the west strip's corner and at the
centre of each slice, where the analysis draws a slice's whole current.

The clock tree changed in four ways (``doc/plan.rst``, Clock trees):

- the output clock gate is cloned into seven gates of at most 48 sinks;
- each slice's clock pin is delayed until its arrival plus the view's early
  insertion meets the top registers' mean;
- early leaf groups of port registers get a buffer of their own;
- leaf clusters are 16 sinks within 20 um.

Measured at SS on the placement estimate after the tree (``make top-clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - register arrivals (2,328 registers)
     - 631 to 845 ps, 214 ps apart
     - 648 to 784 ps, 136 ps apart
   * - port registers about the mean (819)
     - -76 to +41 ps
     - -30 to +39 ps (trial of the placed top)
   * - slices' registers against the top's mean
     - -36 ps (view mean)
     - +32 to +44 ps (view mean), early registers at +0 to +8 ps

Flat timing at the clock tree stage (``make flat-timing FLAT_STAGE=cts``,
estimated parasitics) then read hold +2.7 ps at FF in mode ``func``, against
-56.3 ps on the routed levels of the first pass. In mode ``shift`` one input
port path missed by 3.8 ps at FF (``occ_update[237]`` into the west registers).

Global routing had no overflow and repaired 1,793 hold endpoints (setup +26.4
ps), and detailed routing ended with 0 violations after 52 minutes at 7
threads.

The hold ECO (``make top-eco``) read the routed top against the routed slice's
views. Threshold-voltage swaps only, as in the slice: cells on paths under 10 ps
of hold slack went one step slower (SLVT to LVT, LVT to RVT) while setup held::

    Before the ECO: fast  setup WNS    242.9 ps TNS        0.0 ps, hold WNS    -51.1 ps TNS   -4817.0 ps
    ECO round 0, 1844 cells swapped: fast  setup WNS    242.9 ps TNS        0.0 ps, hold WNS    -40.8 ps TNS   -2561.6 ps
    ECO round 1, 1 cells swapped: fast  setup WNS    242.9 ps TNS        0.0 ps, hold WNS    -40.8 ps TNS   -2561.6 ps

What is left runs from the slices' ``fin_out`` straight into
``u_xbar_out.final_grant``, with no cell left to slow. These registers are
clocked late (the latest port registers, 138 ps after the mean at SS), so the
paths need delay buffers, placed and routed, or an earlier leaf.

Sign-off
--------

The slice's first whole run (``signoff run signoff/sch_slice.toml --record -j
6``, commit e8f4097)::

    FAIL  ir           drop/VSS 1.7169 % (at most 1.5), 12 mV at ingress[5].u_ingress/u_credit/u_macro (89.071, 46.896)
    FAIL  lvs          wells: 7 n-wells reach no tap (fill every row): 67.068,58.6575 um, 63.828,58.6575 um, ...
    SIGNOFF FAIL sch_slice (not signed off): 25 passed; failed: ir, lvs

The n-wells sat between the hard placement blockages of the spare-cell reserve,
which the fill never entered. The final stage now removes those blockages once
the slice is routed and fills the empty sites, and links each clipped SRAM
strap to the M6 straps on both sides (commit 69475e4). The second whole run::

    PASS  lvs          7 of 7 items passed
    PASS  ir           drop/VDD 1.1807 %, drop/VSS 1.4374 % (at most 1.5) at ingress[6].u_ingress/u_credit/u_macro
    SIGNOFF PASS sch_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +18.0 ps and hold +12.8 ps, power 69.0 mW (60.6 mW in the SRAMs), register
skew 55.6 ps, port skew 29.6 ps, coverage 100 % and 100 %, mutants 28 of 30 and 17
of 20.

The top's whole run (``signoff run signoff/lucuma_sch.toml --record -j 8``, the
top of commit e8f4097, 80 minutes)::

    FAIL  electrical   slew/func/SS: 114 pins over; worst u_xbar_out.xbar_cfg[250]$_SDFF_PN0_/CLK 0.5286 ns (at most 0.32)
                       capacitance/func/SS: 4 pins over; worst _14495_/Y 52.62 fF (at most 46.08)
    OPEN  slack        hold/func/FF: -0.040843 ns, u_slice_4/fin_out[43] to u_xbar_out.final_grant[267]$_SDFF_PN0_/D; 161 of 7571 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.13831 ns (at most 0.0625), u_xbar_out.final_grant[320]$_SDFF_PN0_/CLK at 0.7759, mean 0.6376
                       slew/func/TT: 527.1 ps (at most 60), u_xbar_out.xbar_cfg[250]$_SDFF_PN0_/CLK; 145 of 2517 pins over
    FAIL  lvs          wells: 42 n-wells reach no tap (fill every row): 93.852,166.7925 um, 385.452,70.8075 um, ...
    FAIL  levels       sch_slice: no run of its own has judged this GDS
    SIGNOFF FAIL lucuma_sch (not signed off): 24 passed; failed: lvs, clocks, electrical, levels; open: slack

IR drop now passes (0.58 % on VDD, 0.34 % on VSS, against 9.66 % in the first
pass), and so do crossings with the ring bridge's entries, gate simulation from
all four starts, DRC, routing, coverage (99.4 % and 99.3 %) and mutants (29 of 30
and 17 of 20). Setup is +143.4 ps. The 42 n-wells are the slice's reserve
islands, seven in each slice (385.452, 70.8075 um is 67.068, 58.6575 um of
``u_slice_2``), and levels fails because the top merged the slice's GDS from
before commit 69475e4: the slice's fix came while the top's run was going.
The clock slew of 527 ps is at 16 ``xbar_cfg`` flops in the north margin
(x 252 to 262 um, y 229 to 231 um), driven by the tree's leaf buffer
``clkbuf_2_2__f_u_xbar_out.output_clk_clone2`` (BUFx12) at (235.3, 135.0) um in
the band, 95 um away. The output registers are not along the east edge but in
both margins, and the cloning orders them along the longer side of their
bounding box, so the second copy's group spans both margins and its gate stands
at the group's centroid in the band (266.1, 119.6 um). The copies need groups
by location in both directions, at the clock tree stage. The other slew misses are placement buffers whose routed loads
passed the limit, which only a repair after routing reaches.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - slice
     - top
   * - ``make check-final``
     - PASS, every item
     - PASS, every item; the link check now follows SI through up to 100
       buffers and inverters (16 before), and finds every link
   * - ``make scan-flush``
     - PASS, 20 chains
     - PASS, 132 chains with the slice's netlist in all six slices
   * - ``make reset-x``
     - PASS
     - PASS
   * - ``make ir-drop``
     - PASS, 1.19 % on VDD and 1.44 % on VSS
     - FAIL, 4.98 % and 5.99 %, at the slices' centres
   * - ``make flat-timing``
     - both levels: setup +48.7 ps, hold -44.5 ps at FF in func (195
       endpoints) and shift, FAIL
     -

The own IR check draws each slice's whole 69 mW at one node at its centre,
where sign-off spreads it over the slice's pins; its top figure is listed as a
weakness of the check. Flat timing finds the slices 19 ps ahead of the top's
registers at FF and 21 ps behind them at SS: the BUFx2 stages ahead of the
slices' clock pins scale with the corner differently from the tree.

Not yet done: the top finished again with the signed-off slice (``make
top-eco``), delay buffers for the ``final_grant`` hold paths, clock gate copies
grouped by location in both directions, and a repair of slew after routing.

CI gate
-------

``bash .ci/run`` on a clean clone of e94cde3 passed the bench and coverage at
both levels, then stopped at the slice's placement gate::

    GATE FAIL: power grid VSS: PSM-0069

The SRAM grids of a stack still clipped each other's straps at global
placement; the final stage only links them after routing. With the SRAM grid's
halo in y at 0.1 um, under half the 0.288 um stack gap, a fresh ``make ci-flow``
gave ``GATE PASS (func)`` with every shape on VDD and VSS connected (commit
4c65b49). The rest of CI was not run again after that change. The signed-off
slice is the one of 69475e4; a slice built from 4c65b49 on has not been judged.
