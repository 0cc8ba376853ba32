Lucuma-SCH integration notes
============================

``lucuma_sch`` is handed to chip integration as one hard block. It holds six
placements of the hardened slice ``sch_slice`` (``u_slice_0`` to ``u_slice_5``,
sixteen SRAMs each) and the top's own logic in the spine band and the margins
round them. Occupancy updates enter on the west edge. The crossbar configuration
leaves and the egress credit returns enter on the east edge, and the register
ring and scan use the north edge. The south edge has no pins. The port budgets
assume that the west edge faces the ingress block and that the crossbar
configuration crosses the die to the fabric datapath. Both revisions are
signed off at both levels in release 1.0 (commit 37dec57): a clean ``make
signoff`` from that commit gave SIGNOFF PASS for the slice and the top of each
revision, and rebuilt the layouts of the release runs (commits 393c1f2 for the
slice and 5b4945c for the top) exactly. Release 1.1 adds spare cells to both levels and makes the credit-cap
revision a change in metal and via layers only, on the base's own base layers
(see Credit-cap revision below). Release 1.1 is commit 80aeee9: a clean
``make signoff`` from it passed all 36 steps under the release bars, with
SIGNOFF PASS for the slice and the top of each revision, and rebuilt the
layouts of the closing runs (the base slice at fc4df7d, the base top at
602ea09, the credit-cap slice and top at cb4562e) exactly
(``runs/make_signoff_1_1.rst``). Take 1.1 for both revisions; 1.0 stays
buildable from its commit. Each figure below names the run or
report that gave it, and one that no run has given yet is marked open.

Outline and layers
------------------

.. csv-table::
   :header: item, figure, source
   :widths: 22, 46, 32

   die, "475.20 x 237.60 um (112,908 um2), twice as wide as tall", "sign-off of the top, 5b4945c (``runs/signoff.csv``)"
   slice outline, 149.42 x 88.02 um, "sign-off of the slice, 393c1f2"
   lower row, "``u_slice_0`` to ``u_slice_2`` west to east (ports 0 to 23), R0, at y = 12.15 um", "``flow/lucuma_sch/macros.tcl``, plan (Floorplan)"
   upper row, "``u_slice_3`` to ``u_slice_5`` west to east (ports 24 to 47), MX, at y = 137.43 um", same
   spine band, "37.26 um, from y = 100.17 to 137.43 um", "plan (Floorplan), ``make check-final``"
   "margins, strips, channels", "12.15 um north and south, 7.34 um west, 7.40 um east, 6.10 um between slices", "plan (Floorplan), ``make check-final`` on the final top, 5b4945c"

The top routes signals on M2 to M7 and the slices on M2 to M6, so top nets cross
the slices only on M7. M8 carries no signals. The table follows the two
power-grid scripts (``flow/lucuma_sch/pdn.tcl``, ``flow/sch_slice/pdn.tcl``).
VDD and VSS straps alternate, and "a net" means the pitch between two straps of
one net.

.. csv-table::
   :header: layer, runs, in the top, in the slices
   :widths: 10, 14, 42, 34

   M1 and M2, east to west, "rails, 0.018 um every 0.54 um", same
   M5, north to south, "straps 0.12 um at 5.4 um a net", "same, and 0.12 um every 1.08 um over each SRAM"
   M6, east to west, "straps 0.288 um at 5.4 um a net", "same, and these are the slice's supply pins"
   M7, north to south, "straps 0.544 um at 5.4 um a net, and signals", none
   M8, east to west, "straps 1.6 um at 5.4 um a net", none
   M9, north to south, "straps 1.6 um at 10.8 um a net, the block's supply pins", none

Views
-----

``make handoff`` brings each level and revision up to date and writes its views
into ``build/handoff/CONFIG/``, with a ``README.txt`` that names the database,
the commit and the checksum of each source. CONFIG is ``lucuma_sch`` or
``lucuma_sch-eco`` for the block, and ``sch_slice`` or ``sch_slice-eco`` for the
slice's own views, which the block's netlist and timing models refer to.
``HANDOFF_BUILD=0`` writes the views from the final databases as they stand. The
base block comes from the fifth round of the top's post-route ECO (``make
top-eco5``) and the credit-cap block from ``make top-ecorev``.

.. csv-table::
   :header: file, content
   :widths: 30, 70

   ``lucuma_sch.gds``, "the whole block, with the routed slice merged at its six placements. The SRAMs are empty cells (the kit's ``GDS_ALLOW_EMPTY`` setting for ``fakeram*``), so their layout must come from the memory itself."
   ``lucuma_sch.lef``, "outline, pins and the M9 supply pins, with every layer that the block uses blocked over its outline"
   ``lucuma_sch.v``, "final netlist without physical-only cells, with six ``sch_slice`` instances"
   "``lucuma_sch_slow.lib``, ``_typical``, ``_fast``", "timing models at SS, TT and FF, one session a corner"
   "``lucuma_sch_slow.spef``, ``_typical``, ``_fast``", "one extraction copied three times, because the kit has one set of extraction rules"
   "``lucuma_sch_func.sdc``, ``_shift``", "each mode's constraints as the routed block reads them, budgets written as numbers"

Pins
----

.. csv-table::
   :header: port, dir, edge and place, clock, "budget, max and min (ps)"
   :widths: 26, 6, 34, 10, 24

   ``occ_update[167:0]``, in, "west, beside the lower row (ingress 0 to 23)", ``clk``, "input 500, 0"
   ``occ_update[335:168]``, in, "west, beside the upper row (ingress 24 to 47)", ``clk``, "input 500, 0"
   ``clk``, in, "west, middle of the band, on M4", , 
   ``rst_n``, in, "west, at the band", async, "max delay 1,250 to its synchronizer, no hold"
   ``xbar_cfg[167:0]``, out, "east, beside the lower row (egress 0 to 23)", ``clk``, "output 625, 0"
   ``xbar_cfg[335:168]``, out, "east, beside the upper row (egress 24 to 47)", ``clk``, "output 625, 0"
   ``xbar_slot``, out, "east, at the band", ``clk``, "output 625, 0"
   ``egr_credit[47:0]``, in, "east, at the band", ``clk``, "input 560, 0"
   "``ring_in_data[7:0]``, ``ring_in_valid``", in, north, ``ring_clk``, "input 4,000, 0"
   "``ring_out_data[7:0]``, ``ring_out_valid``", out, north, ``ring_clk``, "output 4,000, 0"
   "``ring_clk``, ``ring_rst_n``", in, north, async, "``ring_rst_n`` as ``rst_n``"
   ``scan_en``, in, north, , "none, constant in each mode"
   "``scan_in``, ``scan_out`` [119:0]", "in, out", "north, placed by the pin placer", ``clk``, "500 func, 4,000 shift"
   "``scan_in``, ``scan_out`` [130:120]", "in, out", "north, spread evenly on M5", ``clk``, "500 func, 4,000 shift"
   "``scan_in``, ``scan_out`` [131]", "in, out", "north, middle, on M5", ``ring_clk``, "4,000"

The interface specification gives the meaning and cycle timing of each port.
Every ``clk`` input is registered at the die edge and every ``clk`` output comes
straight from a register. Budgets are from ``constraints/lucuma_sch.sdc`` and
the top's limits. An input delay is the time used outside, so 500 ps on
``occ_update`` leaves the block 750 ps. Delays count from the clock arrival at
the block's register nearest the mean arrival (``-reference_pin`` in the
hand-off SDC), not from the ``clk`` pin, so a neighbour's register must be
clocked level with that mean (the insertion delay under Clocks). Every input is
assumed driven by a BUFx2_ASAP7_75t_R and every output loaded with 10 fF. In
mode ``shift`` the ports other than scan keep their functional budgets. Pins
without a fixed place are spread by the pin placer, on M4 on the west and east
edges and on M5 on the north edge.

Supplies and power grid
-----------------------

The block has one supply domain, VDD and VSS, with no power switches. Its supply
pins are the M9 straps, which run the full height of the core with the first VDD
strap 2.0 um into the core, and integration connects the chip supply to them
from above. Sign-off feeds the straps along their whole length, and the
project's own check (``make ir-drop``) through 16 um contacts every 50 um on
each rail, the VSS array half a pitch off the VDD array both ways. The chip grid
should land on each rail at least that often. We halved the M7 and M8 pitch from
10.8 um a net, because the top's own drop at the slices' M6 pins was over its
share on the wider grid.

The specification sets the static IR drop at 3 % a rail, assuming 1.5 mW for
each SRAM, and the levels share it as 1.5 % each because their drops add. The
top's sign-off takes the cells' share of the slice's own power run and 1.5 mW
for each SRAM.

.. csv-table::
   :header: figure, value, source
   :widths: 34, 26, 40

   slice standard cells, 8.4 mW, "slice power run, 69.0 mW less 60.6 mW of SRAM library power (4fb1b0b)"
   "slice, as the top's sign-off draws it", "32.4 mW (8.4 mW and 16 x 1.5 mW)", "``signoff/lucuma_sch.toml``, power table"
   "whole block, slices at 32.4 mW", 204.3 mW at TT, "sign-off of the top, 5b4945c (``runs/signoff.csv``)"

.. csv-table::
   :header: static IR drop, "VDD, VSS", source
   :widths: 46, 20, 34

   "slice, sign-off", "0.72 %, worse rail", "release run, 393c1f2 (``runs/release_1_0.rst``)"
   "slice, own check", "0.24 %, 0.29 %", same
   "top, sign-off, slices at 32.4 mW, 5.4 um grid", "0.85 %, 0.87 %", "release run, 5b4945c"
   "top, own check at the slices' pins, 5.4 um grid", "0.93 %, 1.06 %", same
   "both levels, own check", "1.17 %, 1.34 %", same
   "top, sign-off, slices at 69.0 mW, 10.8 um grid (earlier layout)", "3.43 %, 3.45 %", "1b2c0e2"

Clocks
------

``clk`` runs at 800 MHz in mode ``func`` and 100 MHz in mode ``shift``.
``ring_clk`` runs at 100 MHz and clocks only the ring node and its half of the
ring bridge. Both have 30 ps of setup and 10 ps of hold uncertainty. Every
crossing between them goes through a synchronizer or the bridge, so the chip
needs no phase relation between the two.

The top's tree is built by region (``flow/lucuma_sch/clock_tree.tcl``). Its
sinks are split by location into groups that never span a slice, each with a
BUFx12 or a copy of its clock gate at its centre and a subtree under it. The
slices' clock pins then join the tree, each through a BUFx8 and some BUFx4
stages, so that the slice's registers meet the mean of the top's. Every tree
cell is an LVT buffer, so both sides of the slice boundary scale alike across
corners. The last three rows come from the final database of the release
run; the others record earlier builds.

.. csv-table::
   :header: figure, SS, FF, run
   :widths: 34, 20, 20, 26

   "slice registers from the slice's ``clk`` pin, early and late", "190, 253 ps", "113.5, 150.6 ps", "routed slice's views, 4fb1b0b"
   "top registers from ``clk``, min, mean, max", "615.4, 629.1, 665.1 ps", "368.7, 386.9, 416.9 ps", "after the tree, b82ce33, placement estimates"
   "slices' registers against the top's mean", +4.6 to +27.9 ps, -1.3 to +30.5 ps, same
   "top registers from ``clk``, min, mean, max", "570.6, open, 656.3 ps", open, "routed and after the ECO, 1b2c0e2, extracted"
   top register skew, 85.7 ps, 71.7 ps, same
   "slices' registers against the top's mean", -13.7 to +42.5 ps, -4.0 to +20.0 ps, same
   "top registers from ``clk``, min, mean, max, final", "578.8, 616.4, 668.6 ps", "356.4, 385.9, 429.1 ps", "``make top-clocks`` on the final top (eco2), 8d73cf0, extracted"
   "top register skew, final", 89.9 ps, 72.7 ps, same
   "slices' registers against the top's mean, final", -22.6 to +33.7 ps, -11.3 to +14.3 ps, same

The rows of earlier builds are in ``runs/top_clock_tree.rst`` and the final
ones in ``runs/release_1_0.rst``. The first comes from the plan (Clock trees) at
SS and from the slice's fast view at FF. Sign-off's clocks check of the final
top (5b4945c) reads a port register skew of 51.5 ps against 62.5 ps at SS and a
clock slew of 25.6 ps against 60 ps.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted low and asynchronous at the pins. Each
goes to its own ``sch_reset_sync``, two flops of its domain's clock that pass
the assertion as well as the release, and every flop behind it has a
synchronous reset or none. The clock must therefore run while a reset is held.
A pulse of ``rst_n`` must last at least five ``clk`` cycles, and one of
``ring_rst_n`` at least three ``ring_clk`` cycles. When a pin falls or rises in
cycle t, cycle t + 2 is the first cycle in or out of reset (t + 3 where the pin
changes close to the edge that ends cycle t). Each domain brings the other's synchronized reset
across through ``sch_sync`` and sees a power-up when both are asserted. At
power-up both pins are held low together for at least four ``ring_clk`` cycles
(40 ns) with both clocks running, and may then be released in any order. Two
resets of one domain each, which are not a power-up, must be at least four
``ring_clk`` cycles apart, from the rise of one pin to the fall of the other. The egress counters then start at 32, the default of
``EGRESS_DEPTH``, so the egress buffers must be empty. A buffer of another depth
is set by a write of ``EGRESS_DEPTH`` over the ring.

.. csv-table::
   :header: reset, during reset, after release
   :widths: 16, 44, 40

   "both (power-up)", "``xbar_slot`` is 0 from E. ``xbar_cfg`` ends its slot as for ``rst_n`` alone, but a configuration still in its slot when the ``clk`` side learns of the ``ring_rst_n`` half is cut, and ``xbar_cfg`` is 0 from the next edge on (from E at the earliest). ``ring_out_valid`` is 0. The egress counters and ``EGRESS_DEPTH`` go to 32 once the ``clk`` side has seen the ``ring_rst_n`` half, 11 to 34 ns after that pin falls.", "as for each reset alone"
   "``rst_n`` alone", "``xbar_slot`` is 0 from E. ``xbar_cfg`` finishes its slot and is then 0. Updates are ignored, returns on ``egr_credit`` are still counted, and ring requests are answered with the error bit.", "Cycle t + 2 is phase 0 of slot 0. ``xbar_slot`` is high in every phase-0 cycle from slot 1, and ``xbar_cfg`` is all invalid in slots 0 to 2. Updates are taken from the first cycle."
   "``ring_rst_n`` alone", "The packet in flight is dropped, the buffer empties, and ``ring_out_valid`` and ``ring_out_data`` are 0. Scheduling goes on.", "Ring bytes are taken from the first cycle."

E is the edge that ends the first cycle in reset, and t is the cycle in which
``rst_n`` rises. The slices leave reset one cycle after the top's
logic, which does not move the phase, because they take it from the slot timer.

Scan
----

The block has 132 scan chains of one clock each, stitched by location and
limited to 300 flops. Slice ``s`` uses ``scan_in`` and ``scan_out`` bits ``20s``
to ``20s + 19``. Bits 120 to 130 carry the top's ``clk`` flops and bit 131 its
``ring_clk`` flops. The slices' chains hold 207 to 208 flops and the top's own
12 chains 187 to 212 (``make check-final`` on the final levels of the release
run, 393c1f2 and 5b4945c). The scan flops are SDFH cells, whose only output is inverted, so a
chain inverts its data at every flop. The order of each chain is in
``scan_chains.txt`` beside the final database. Clock gates take ``scan_en`` as
their test enable. ``make scan-flush`` passed through every chain on the final
netlists of the release run (README).

Mode ``shift`` holds ``scan_en`` at 1 by case analysis and runs both clocks at
100 MHz, with 40 % of the period each way on the scan pins. ``scan_en`` is not
timed in either mode, so the chip must settle it before the first shift edge and
hold it through the shift. The flow buffers its net as if it had 500 ps.

Credit-cap revision
-------------------

In the credit-cap revision the frame sweep in ``sch_sweep`` writes back a credit
of ``min(C + R, 2R)``, where C is the credit it reads and R the reservation, in
place of ``C + R`` saturated at +32767. Nothing else changes. Timing at the
pins, the register map and ``ID`` are those of the base, so software cannot tell
the revisions apart by reading ``ID``.

``make eco-rtl`` applies ``eco/sch_sweep.patch`` to a copy of the frozen RTL in
``build/eco/rtl``, and ``make eco-gates`` holds the added gates under 100 with
no new flop.

Release 1.1: one set of base masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the two revisions share their base layers. The base slice holds
918 spare cells (a 4 x 6 grid over the core and a cluster in the ECO room over
the credit SRAM stacks, inputs tied, outputs open, dont-touch), and ``make
slice-eco-final`` builds the credit-cap slice from the routed base slice by
wiring the hand-mapped patch ``eco/sch_sweep_spares.v`` (68 gates) onto those
spares: no cell is added, removed, moved, resized or swapped, the fill stays,
and the saturating logic stays in place with its inputs driven. Only the
changed nets and the neighbours that their wires met are routed again (200
nets), every other wire held as it was (``runs/eco_metal.rst``).
``signoff/sch_slice-eco.toml`` holds the revision to the base slice's base
layers, placement, clock tree, ports, pins, pin order and outline.

Masks that differ between the revisions, by ``make gds-layers`` on the two
slices' GDS (layer by layer, and by placed cells):

.. csv-table::
   :header: layers, in the two revisions
   :widths: 40, 60

   "M1, M2, M3, M4, M5, M6", "differ (M1 by 0.04 um2, where the router reached a spare's pins)"
   "V1, V2, V3, V4, V5", differ
   "wells, diffusion, gate, LIG, LISD, V0, the threshold-voltage layers, cell boundaries", the same
   "M7 to M9, V6 to V8 (top level only)", "the same: the block's own layout is the base block's, byte for byte"

``make gds-layers`` compares the two slices' GDS and ``make gds-layers-top``
the two blocks' (the six slices merged under one top layout); both find the
same eleven layers different and every placed cell the same, 105,767 cells in
the slice and 762,968 in the block (``runs/eco_metal.rst``).

So the credit-cap revision needs eleven new masks, M1 to M6 and V1 to V5, over
the base revision's front end. The revision's slice has the base's outline,
pins and supply grid, so the top of each revision is the same database
(``make check-ecorev-layout``); ``make top-ecorev`` reports it against the
revision's slice views and streams it with the revision's slice GDS.
``signoff/sch_slice-eco.toml`` and ``signoff/lucuma_sch-eco.toml`` judge the
revision with the base's limits. Integration takes the revision from
``build/handoff/lucuma_sch-eco/``, with the base's floorplan and supply
connections.

Release 1.0
~~~~~~~~~~~

In release 1.0 (37dec57) the credit-cap slice was a new layout of the base
layers: the patch added 222 cells, removed 47 and moved none, and the slice
was routed again from the guides; the closing stage then swapped 461 cells to
SLVT in place and took 15 of the patch's cells one drive strength up
(``runs/release_1_0.rst``, ``runs/eco_closure.rst``). The two revisions of 1.0
share no mask.

Estimates from the SRAM models
------------------------------

The ``fakeram7_64x21`` and ``fakeram7_64x28`` libraries have one corner, typical
at 0.7 V and 25 C. The slice SDC derates their cell delays by 10 % each way at
every corner. The top SDC adds no derate, because the SRAMs are timed inside the
slice views. The timing of every path to or from an SRAM, in the slice's
sign-off and in the flat timing, is therefore an estimate. So are the slice's
69.0 mW and the block's 423.8 mW, of which 60.6 mW a slice is SRAM power, and
the 32.4 mW a slice and every IR drop above, which take 1.5 mW for each SRAM
from the specification. No port path of the block or of the slice views passes
through an SRAM, because every port is registered at both levels.
