Lucuma-SCH implementation plan
==============================

Lucuma-SCH is the guaranteed-rate cell scheduler of a 48-port switch fabric. In
every slot of four ``clk`` cycles it matches ingress ports to egress ports,
favouring pairs that hold credit under their reservation, and tells the crossbar
which ingress feeds each egress. It runs at 800 MHz in ASAP7 at the slow corner
(SS, 0.63 V, 100 C). The design is six placements of one hardened slice,
``sch_slice``, under the top level ``lucuma_sch``. Each slice serves eight ingress
and eight egress ports and holds their pair state, nominators, egress arbiters
and sixteen SRAMs. The top holds the nomination and grant spine, the egress
buffer credit counters, the slot timer and the register ring. What is seen at
the pins is specified in the interface specification; this page explains how
the design meets it, and derives its sizes and margins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 1.25 ns (func), 10 ns (shift)
     - every slice and the top, apart from the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring node and the ring half of the bridge

The setup uncertainty is 30 ps and the hold uncertainty 10 ps in both modes. In
mode ``shift`` both clocks run at 100 MHz with ``scan_en`` high.

``rst_n`` is synchronized by ``sch_reset_sync`` (two flops, for the assertion as
well as the release) and then drives a synchronous reset. It is registered once more on its
way to each slice, so the slices leave reset one cycle after the top logic.
Note that this does not disturb the phase, because each slice takes its phase from
the slot timer through ``slot_in`` and not from its own reset. ``ring_rst_n`` has
its own synchronizer in the ring domain. Each domain sees a power-up reset when
its own reset and the other domain's reset, brought across by ``sch_sync``, are
both asserted. Only a power-up reset initializes the egress counters, the
``egr_credit`` register, ``EGRESS_DEPTH`` and the ring bridge toggles.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. The reset synchronizers pass the assertion through their two
flops as well, so that each domain's reset changes only at its own clock edge.
Registers that must take one decision at the reset edge (the crossbar output
registers, ``EGRESS_DEPTH`` with the counters' change, the bridge's held request)
then see it at the same edge, which an asynchronous assertion spread over the
die would not give.

Matching pipeline
-----------------

A matching starts in phase 0 of every slot and takes twelve cycles to reach the
pins, so three are in flight at once. Each stage is used twice per slot, in
different phases, so each exists once.

.. list-table::
   :header-rows: 1

   * - cycle
     - phase
     - stage
     - where
   * - 0
     - 0
     - NOM1 into the ``nom_out`` register
     - slice
   * - 1
     - 1
     - spine register
     - top
   * - 2
     - 2
     - decode per destination slice into the request registers
     - top to slice
   * - 3
     - 3
     - ARB1 into the ``gnt_out`` register
     - slice
   * - 4
     - 0
     - grant summary OR into the spine register
     - top
   * - 5
     - 1
     - granted bits and matched mask into ``gnt_in``
     - top to slice
   * - 6
     - 2
     - NOM2
     - slice
   * - 7, 8
     - 3, 0
     - as cycles 1 and 2
     -
   * - 9
     - 1
     - ARB2, final grants into ``fin_out``
     - slice
   * - 10
     - 2
     - margin register; iteration-2 summary into the spine register
     - top
   * - 11
     - 3
     - east output register; iteration-2 results into ``gnt_in``
     - top, slice
   * - 12
     - 0
     - ``xbar_cfg`` and ``xbar_slot`` on the pins, egress counters charged
     - pins

NOM1 uses phase 0 and NOM2 phase 2. ARB1 uses phase 3 and ARB2 phase 1. The
nomination crossing uses phases 1 and 2 for the first iteration and 3 and 0 for
the second, and the grant crossing phases 0 and 1 and then 2 and 3, so no
register is ever needed by two matchings in one cycle.

An update on the pins in cycle ``t`` is registered at the west edge, sampled by
its slice at the end of ``t + 1`` and counted in the backlog at the end of
``t + 2``. The next NOM1 falls in ``t + 3`` to ``t + 6``, so the grant reaches the
pins in ``t + 15`` to ``t + 18``. The specification's limit is 20 cycles.

Outstanding nominations and backlog
-----------------------------------

A nomination waits for its result from its NOM cycle until the ``gnt_in`` sample
five cycles later. With NOM1 in phase 0 and NOM2 in phase 2, an ingress has at
most two nominations waiting at any NOM: at NOM1 of matching ``m + 1`` they are
NOM1 of ``m`` and NOM2 of ``m - 1``, and at NOM2 of ``m`` they are NOM2 of
``m - 1`` and NOM1 of ``m + 1``. A pair is eligible when its backlog count is
above the number of its own nominations still waiting. Without that count, three
matchings in flight would either nominate cells that are already granted or take
a backlogged pair only every third slot.

The backlog count is three bits and saturates at 7. It is exact below 7. When a
grant is known the count falls by one, unless it is 7. A saturated count is
reloaded at the grant's VOQ write with the written count, less the grants for the
same pair that are known and not yet written, plus an arrival for the pair that
is counted and not yet written.

SRAM schedule
-------------

Each ingress has one credit SRAM (``fakeram7_64x28``: credit in bits 27..12,
reservation in 11..0) and one VOQ SRAM (``fakeram7_64x21``: cell count), both
addressed by output number. Every access is a read-modify-write over one phase
pair: the read in phase 0 or 2 and the write in the next cycle.

.. list-table::
   :header-rows: 1

   * - SRAM
     - phases 0 and 1
     - phases 2 and 3
   * - credit
     - iteration-2 grant of matching ``s - 3``, else a pair access or the sweep
     - iteration-1 grant of matching ``s - 1``, else a pair access or the sweep
   * - VOQ
     - grant of matching ``s - 3``
     - the oldest waiting arrival

Whether a phase pair of a credit SRAM is taken by a grant is known in the cycle
before it starts, from the ``gnt_in`` sample. A pair access from the ring has
priority over the sweep. An ingress is granted at most once per matching, so over
any ``W`` slots it holds at most ``W + 2`` of its ``2W`` phase pairs, and at least
``W - 2`` are left for the sweep and pair accesses.

Every SRAM word has a cleared flag in flops, 96 per ingress and 768 per slice. All
flags drop in the first cycle of a ``clk`` reset. An access to a word whose flag
is down takes zero as the read data and raises the flag when it writes. No
clearing sweep is needed, which matters because at line rate the VOQ SRAMs have
no free cycle.

Frame sweep
-----------

``sch_sweep`` is one datapath for the eight credit SRAMs. At the first cycle of
every frame it starts at entry 0 and walks the 384 entries ``48p + o`` in order.
In each phase pair in which ingress ``p``'s credit SRAM is free it reads the word,
adds the reservation to the credit, saturating at +32767, and writes it back. At
line rate every ingress is granted in the first iteration of every slot, so
phases 2 and 3 are always taken and the sweep does one entry per slot. It then
ends 384 slots after the frame starts, within the 400 allowed. The later revision
changes only this unit, which is why its arithmetic is kept in one module that
synthesis does not flatten.

Egress room
-----------

The 48 egress counters in the top are charged when a configuration leaves, so a
grant lost in a ``clk`` reset is never charged. Each slice receives a room level
of three bits per egress, the counter capped at 7, two cycles after the counter
changed. Each arbiter subtracts its own grants that the level does not show yet.
A grant of matching ``m`` shows in the arbiter's room register from cycle
``c0 + 15``, so at any arbitration at most three of its grants are uncharged.
Because the arbiter counts them itself, the room is exact for any loop length.

Size
----

The first synthesis set ``URGENCY_CLASSES`` (see ``runs/slice_synth_classes.rst``).
With two classes the slice synthesizes to 47,704 standard cells (5,367 um2,
4,140 flops, 24 clock gates) and 16 SRAMs, and the top to 11,013 cells with 2,406
flops. Each ingress unit is about 4,400 cells, most of them the per-pair backlog,
eligibility and state-update logic, which the plan's estimate of 26,500 cells per
slice left out. Both levels are within the specification's cell counts (53,000 for
the slice and 24,000 for the top).

Floorplan
---------

Slice
~~~~~

The slice outline is sized from the first synthesis. With flops counted at the
size of their SDFH scan twins and synthesis buffers left out, the cells take
5,378 um2 and the SRAMs 1,196 um2 (their LEF footprints). At 52 % utilization the
core is then 12,643 um2. At the plan's aspect of about 12 to 7 that gives a core
of 147.26 x 85.86 um and a die of 149.42 x 88.02 um. The first placement measured
53.1 %.

In the slice's own coordinates the spine edge is north and the far edge south.
The eight VOQ SRAMs stand along the far edge, where the occupancy updates enter,
in pairs with their pins facing each other's logic. The eight credit SRAMs stand
in two stacks of four in the middle, with ``sch_sweep`` between and above them,
so the sweep's read multiplexer and write data reach every credit SRAM over a
short distance. The nominators and arbiters settle near the spine edge, where
their buses leave. Every SRAM has a halo of at least 1 um and no rows under it.
Pins are placed by interface: ``clk``, ``rst_n``, ``slot_in``, the nomination,
grant, room and configuration buses and scan on the north edge, and ``occ_in``
and ``fin_out`` on the south edge. ``clk`` sits in the middle of the north edge.
A band of small blockages, 43 x 8 um, is kept over the credit stacks where
``sch_sweep`` is placed, to leave room for the cells of the credit-cap revision.

Top
~~~

The die holds the six slices in three columns and two rows. The lower row is
placed R0 with its spine edge north, and the upper row is mirrored (MX), so both
rows face a horizontal spine band through the middle of the die. The sizes come
from the wire counts at 24 usable tracks per um on each pair of routing layers
(two thirds of the M4 and M6 tracks, 36.5 per um).

.. list-table::
   :header-rows: 1

   * - region
     - derivation
     - size
   * - spine band
     - 6 x (64 ``nom_out`` + 56 ``gnt_out``) = 720 wires, at least 29.7 um; the
       die's aspect then sets it
     - 37.26 um
   * - north and south margins
     - 4 x 56 = 224 occupancy and final-grant wires over a slice (9.2 um), plus
       ten rows for the edge registers
     - 12.15 um
   * - west and east strips
     - 168 occupancy pins of a row turning into the margin (6.9 um), on the
       slice column grid
     - 7.34 um and 7.40 um
   * - channels between slices
     - nothing crosses them but supply straps
     - 6.10 um
   * - die
     - 3 slices, 2 channels and 2 strips wide (475.15 um at least); height half
       the width
     - 475.20 x 237.60 um

The plan's 385 x 195 um assumed a 120 x 70 um slice, and the die has grown with
the slice. ``flow/lucuma_sch/plan.tcl`` recomputes every size above from the
slice's LEF and prints it in the floorplan log.

Pins follow the data flow: ``occ_update`` on the west edge, ``xbar_cfg``,
``xbar_slot`` and ``egr_credit`` on the east edge, the ring and scan pins on the
north edge, and ``clk`` and ``rst_n`` on the west edge at the spine band.

Timing budgets
--------------

Every slice input lands in a register at the slice edge and every output leaves
from a register, so each crossing between a slice and the spine is one cycle
shared by the two levels. The slice keeps 40 % of the cycle (500 ps) for
clock-to-output, its own wire and the port buffer, or on inputs for the buffer,
wire, setup and uncertainty. The top gets 60 % (750 ps) for the spine register,
the repeated wire along the band to the farthest slice, and any decode. The
slice's SDC therefore sets 750 ps of input and output delay, from the mean clock
arrival at its registers, and ``signoff/sch_slice.toml`` holds those budgets.

At the top the specification sets the port budgets: occupancy updates 500 ps in,
egress returns 560 ps in, the crossbar configuration 625 ps out, and the ring 40 %
of its period each way. The scan pins get 40 % of the ``clk`` period.

The slow corner is timed with 5 % on-chip variation on cells and nets, 30 ps of
setup uncertainty, and a further 10 % on the SRAMs, whose only view is typical.

Clock trees
-----------

In the slice the tree builder would put the SRAMs on a macro tree of their own,
clocked well ahead of the registers. Their clock pins are therefore taken off
before the tree is built and hung on the register tree afterwards, each SRAM on
a leaf buffer of its own.

The top's registers stand in five places apart: the spine band, the north and
south margins and the two edge strips, with the slices between them. Left to
itself, the tree builder drove a margin from a buffer in the band over a slice,
and balanced the slices' pins, whose views carry an early and a late insertion
delay (190 and 253 ps at SS for the routed slice), with delay buffers at the
root of the register tree. So the first level of the top's clock is placed by
region before the tree is built:

- The sinks are halved at the widest gap near their median, across the longer
  side of each group's box, until every group holds at most 48 sinks (copies of
  the output clock gate, whose 336 ``xbar_cfg`` flops are spread over the
  margins) or 96 (plain registers) within 40 or 60 um. A group thus never spans
  a slice.
- Each group gets a copy of its clock gate or a BUFx12 at its centre, and the
  tree builder builds a subtree under each.
- The slices' clock pins leave the net, and join the built tree afterwards.

After the tree, each slice's pin is driven by a BUFx8 beside it from the tree
net that leaves the least delay to make up, so that the slice's registers, at
the midpoint of the view's two insertion delays, meet the mean of the top's
registers. Early groups then get BUFx4 stages at their heads until their
registers are within half a stage of the latest groups, and each slice's pin
gets BUFx4 stages for what is left. The delays are tree cells on both sides of
the boundary, so that they scale with the corner as the tree does. Registers on
port paths must stay within 62.5 ps of the mean.

The top is built against the routed slice's views from its first stage, and
every top stage first brings the slice up to date. The clock tree and global
route stages repair hold with a margin of 15 ps, and a post-route ECO
(``make top-eco``, ``make top-eco3``) repairs slew, load and what hold is left
with buffers among locked cells, routes the change incrementally and writes the
final report and GDS. Its third round also mends the clock on the extracted
layout: region groups that come more than 50 ps after the mean take SLVT clock
buffers, and a clock sink more than 50 um from its driver gets repeaters. The slice's own flow ends with a setup ECO that swaps threshold voltage.

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. Each SRAM has its own M5 straps every 1.08 um, down to its M4 rails and up
to the M6 straps, because the core's straps, 5.4 um apart, left a VOQ SRAM on a
single strap. The top adds M7 straps that land on every slice's M6 pins, and an
M8 and M9 mesh whose M9 straps are the chip's supply pins. The top's core straps
stop at the slices' grid halo, 1.08 um in y, inside the rows' halo of 2.16 um, so
that the last rail beside each slice has a strap over it. The static IR-drop budget of
3 % is shared between the levels, because their drops add: 1.5 % in the slice
and 1.5 % in the top, with 1.5 mW assumed for each SRAM.

Test
----

Full scan replaces every flop with its SDFH twin before placement, since the
flow's own scan insertion does not work on ASAP7. Chains are stitched by
location after global placement, at most 300 flops and one clock each, and no
chain ends on a synchronizer's first stage. Each slice has 20 chains and the top
12 of its own, 132 in all, with their pins on the north edge. The top's own
logic has about 2,500 flops in ``clk`` and a few hundred in ``ring_clk``, so 8
chains would be over 300 flops, and the ``ring_clk`` flops need a chain of their
own. Slice ``s`` uses ``scan_in`` and ``scan_out`` bits ``20s`` to ``20s + 19``
and the top bits 120 to 131. Clock gates take
``scan_en`` as their test enable. SDFH cells have only an inverted output, so a
chain inverts its data at every flop.

The Vt plan uses LVT as the base, for flops and clock buffers, and SLVT only
where timing needs it, at most 35 % of cells. The first placement used 15.5 %
SLVT in the slice and 6.7 % in the top.
