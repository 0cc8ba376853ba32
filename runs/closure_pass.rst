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
