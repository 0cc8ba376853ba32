Design review
=============

The implementation plan was reviewed before design work by working concrete cases
through it: ordinary operation, limits, errors, resets and mode changes, and its
area, pin, timing, clock and power budgets. Each finding below has a failing
case, a fix that the design carries, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) or the project's own
scripts and flow runs. A second review of the plan, made against the first RTL,
gave DR-11 to DR-15. DR-16 to DR-18 are faults of the reset scheme found after
release 1.1. The plan for release 1.1 (spare cells in the base, and the
credit-cap revision as a change in metal and via layers on them) was reviewed in
the same way and gave RR-1 to RR-5, in the second table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - A pair holds 2 cells and NOM1 of matchings ``m`` and ``m + 1`` are both
       granted, so the backlog falls to 0 by cycle 9. Matching ``m``'s VOQ write
       in cycles 12 and 13 writes 1 and would reload the backlog to 1, so a
       later nomination grants a cell that does not exist. In the reverse case a
       new update counted at cycle 12 is lost by a reload at 13.
     - The backlog count is exact below 7 and only a saturated count is
       reloaded, with the written count less the grants known and not yet
       written plus the arrival counted and not yet written. A grant that finds
       the SRAM count at zero leaves it at zero and sets ``ERROR`` bit 0.
     - ``backlog``: a 2-cell drain at line rate, and updates 9, 10 and 11 cycles
       after a 1-cell grant; no grant without a cell, every cell granted within
       the latency table
   * - DR-2
     - high
     - Egress 5 holds 32 cells and its counter is 0. A ``rst_n`` pulse that
       reset the counter to 32 would send 32 more cells into a full buffer, and
       charging at grant time would leak up to three grants in flight per reset.
     - The counters and ``egr_credit`` are reset only at power-up. A grant is
       charged when its configuration leaves, and each arbiter subtracts its own
       uncharged grants from a 3-bit room level. Counters saturate at the depth
       and flag excess returns.
     - ``reset_clk``: mid-traffic ``rst_n`` with buffers partly full; ``room``:
       room of one cell under overlapped matchings gives exactly one grant
   * - DR-3
     - high
     - After an odd number of ring transfers both bridge toggles rest at 1. A
       short ``rst_n`` that cleared the ``clk`` toggle would replay the held
       write or send a reply nobody expects, and a short ``ring_rst_n`` likewise.
     - A side in reset never starts a transfer of its own. The ``clk`` side in
       reset follows the ring side's synchronized toggle and answers with an
       error. The toggles are cleared only at power-up. See DR-10 for the ring
       side.
     - ``reset_clk`` and ``reset_ring``: each reset alone, idle after an odd
       count and with a request in flight
   * - DR-4
     - medium
     - At line rate the VOQ SRAMs have no free cycle, so a clearing sweep after
       a ``clk`` reset reaches fewer than 10 of 48 words, and an update to an
       uncleared word reads its old count.
     - A cleared flag per SRAM word (768 per slice) drops at reset. An access
       whose flag is down reads zero and raises the flag at its write.
     - ``reset_clk``: ``rst_n`` in mid-traffic, then an update on every port
       from the first cycle after reset
   * - DR-5
     - medium
     - On the workload every ingress is granted in iteration 1 of every slot, so
       the sweep finishes one entry per slot and needs 384 slots. Two slots can
       hold four grants, so ``W`` slots leave ``W - 2`` free phase pairs.
     - The sweep finishes within 400 slots of the frame start, with one
       datapath.
     - ``workload``: every pair's credit after each sweep; ``sweep``: a grant and
       the sweep on one entry in one slot, and saturation at both limits
   * - DR-6
     - medium
     - Subtracting only the previous arbitration's grant is exact only if the
       grant shows in the room level within four cycles, so an egress with room
       for one cell grants twice with any extra register in the loop.
     - Superseded by DR-2: each arbiter counts its own uncharged grants.
     - ``room``, as DR-2
   * - DR-7
     - medium
     - The SRAM footprints are 1,196 um2 from their LEF, not 1,053 from their
       Liberty area, and 4,500 scan flops take about 1,600 um2, so a
       115 x 62 um slice starts near 56 %, not 52 %.
     - The slice outline is derived from the first synthesis at 52 %, and the
       die from the slices.
     - ``scripts/check_floorplan.tcl`` on the placed slice (utilization at first
       placement) and on the top (die aspect)
   * - DR-8
     - medium
     - With the SRAMs on the macro tree their clock arrivals spread over about
       165 ps, and hold repair needs about 14 buffers per SRAM input.
     - The SRAM clock pins are taken off the macro tree and hung on the register
       tree after it is built.
     - First clock tree run record in ``runs/`` (not yet run)
   * - DR-9
     - note
     - The kit's model of ``fakeram7_64x21`` ORs each write into the word and its
       ``fakeram7_64x28`` is an empty stub.
     - The project's own models of both SRAMs.
     - Every bench run uses them. ``ring`` writes ``RESERVATION`` 2 then 1 and
       reads back 1, and ``backlog`` writes smaller VOQ counts over larger ones.
       With models that OR each write, ``backlog`` fails at cycle 1014 and
       ``ring`` reads 3
   * - DR-10
     - high
     - Found while specifying the bridge. If the ring side loaded its toggle
       from the ``clk`` side's during ``ring_rst_n`` while the ``clk`` side was
       still completing a write, the ``clk`` side would then see a new request
       and apply the held write a second time.
     - The ring side keeps its toggle through its own reset and drops a reply it
       is no longer waiting for. It starts a new request only when the bridge
       is idle.
     - ``reset_ring``: ``ring_rst_n`` with a write in flight, then an access in
       the first cycle after the release
   * - DR-11
     - high
     - Ingress 0 holds cells for egress 5, its most urgent pair, and for egress
       9. Egress 5 is full and returns nothing. Because eligibility looks only
       at backlog, NOM1 and NOM2 both pick egress 5 in every slot, both
       arbitrations refuse it for lack of room, and egress 9 gets nothing until
       egress 5 drains.
     - An egress without room is set in the matched mask. ARB1 sets it for NOM2
       of the same matching, and the mask of ARB2 (room only) is kept by every
       ingress for the next NOM1.
     - ``no_room``: three full egress, each first in pointer order for an
       ingress whose other pairs must be granted meanwhile, room returned one
       cell at a time in each phase, and a ``rst_n`` after which the kept mask
       starts empty
   * - DR-12
     - high
     - The credit counters are loaded with 32 at power-up only, so a later
       ``EGRESS_DEPTH`` write of 20 still lets 32 cells into an egress buffer,
       and one of 48 never uses the places above 32.
     - A depth write moves every counter by the new depth less the old. The
       counters are signed, and one at or below zero gives no room.
     - ``depth``: writes of 20, 48 and 0 with buffers empty and part full,
       checked against the cells each egress takes before it stalls
   * - DR-13
     - high
     - A ring-only reset that reloaded the request toggle from the synchronized
       acknowledge while the ``clk`` side was still completing a write would
       make the ``clk`` side see a new request and replay whatever address and
       data were held.
     - Already in the design (DR-10). The request toggle, address and data are
       kept through a ring-only reset, and the ring side discards the reply of
       that request before it passes on a new one.
     - ``reset_ring``: ``ring_rst_n`` at each ring cycle from the end of a
       write request to its reply, then read-backs of the written and
       neighbouring registers and one reply to the next request;
       ``make unit-bench``: the bridge alone with the reset swept across the
       whole request, counting ``clk`` side accesses against requests
   * - DR-14
     - medium
     - A credit read after a ``clk`` reset could raise the word's cleared flag
       without writing the word, so the next read and the next sweep would see
       the credit and reservation of before the reset.
     - Already in the design. An access that finds the flag down reads zero,
       writes zero back (or the new reservation) and raises the flag.
     - ``reset_clk``: a credited pair read twice as credit and once as
       reservation after ``rst_n``, again after the next sweep, and its
       nominations and grants against pairs of equal class
   * - DR-15
     - high
     - A ``clk``-only reset that takes effect in the cycle after a configuration
       leaves (phase 0) clears ``xbar_cfg`` at once. The configuration was
       charged, the crossbar cuts the transfer, no credit comes back, and the
       counter, which survives the reset, stays one short for ever.
     - ``xbar_cfg`` finishes its slot before a ``clk``-only reset clears it, and
       no configuration starts during the reset. A small phase count that only
       power-up clears keeps the slot's end.
     - ``reset_mid_slot``: ``rst_n`` falling in each of the four phases under
       traffic, then every egress takes exactly 32 cells
   * - DR-16
     - high
     - ``rst_n`` alone falls late in a phase-3 cycle while a new configuration
       is due. With the assertion taken straight from the pin, the reset net
       reaches the ``xbar_slot`` flop before the edge and some ``xbar_cfg`` flops
       after it, so valid entries stand for a slot with ``xbar_slot`` low and are
       never charged, and a split entry connects an ingress that was not
       granted. A write of ``EGRESS_DEPTH`` and a request taken off the ring
       split in the same way.
     - Each reset synchronizer passes the assertion through its two flops as
       well as the release, so a domain's reset changes only at its clock edge
       and reaches every register on a timed path.
     - ``make reset-edge``: each unit twice at 20 ps and 1,100 ps of reset
       skew, both resets swept across the edges in question. It fails on the
       old synchronizer (``make reset-edge-broken``)
   * - DR-17
     - medium
     - A ring reset released 1 to 21 ns before ``rst_n`` falls, or the reverse,
       is taken by one domain as a power-up while the other sees a single
       reset: counters and ``EGRESS_DEPTH`` go back to 32 under cells in the
       buffers, and the last ring request is applied again.
     - The specification requires two single resets to be at least four
       ``ring_clk`` cycles apart, from the rise of one pin to the fall of the
       other.
     - ``reset_apart``: both orders four ``ring_clk`` cycles apart under
       traffic, checked as two single resets
   * - DR-18
     - medium
     - A ``rst_n`` pulse of three cycles whose first cycle in reset is in phase 0
       of a slot that shows a new configuration. The release comes before that
       slot's phase-3 cycle, the slot timer restarts, and the configuration
       stays on ``xbar_cfg`` for three cycles of slot 0 with ``xbar_slot`` low.
     - The specification requires a pulse of ``rst_n`` to last at least five
       ``clk`` cycles, which covers a fall seen one cycle late and a rise seen
       on time.
     - ``runs/rst_pulse.rst``: pulses of three, four and five cycles entering
       reset in phase 0 under traffic. Three cycles fails, four and five pass

Release 1.1 plan
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - RR-1
     - high
     - The first revision's patch read +22.1 ps before routing and -81.0 ps once
       extracted, and the credit SRAMs are clocked after their capture flops. A
       base closed to a placement figure leaves a change in metal only, which
       can't swap Vt or resize, short, and the dead saturating logic that stays
       in place keeps loading its nets.
     - The loss is measured on a routed base: the change on spare-like cells,
       dead logic kept, only its nets routed with every other wire held, then
       extracted and timed. The base repairs the credit SRAMs' read paths to that
       loss plus 20 ps through the flow's own repair target, not through the
       sign-off SDC.
     - ``runs/spare_trial.rst`` (the trial, before and after at SS and FF);
       ``SWEEP_SETUP_MARGIN`` in the slice's clock tree settings; the base's
       slack on those paths in the revision's run record (``runs/eco_metal.rst``:
       the real spares lost 83.3 ps, more than the trial's 24.1 ps, and the base
       kept 95.3 ps, 8.0 ps short of that loss plus 20 ps; the revision still
       meets setup by 10.4 ps at SS)
   * - RR-2
     - high
     - A change to the base RTL of ``sch_sweep`` breaks the context of the frozen
       patch, so ``make eco-rtl`` stops and the revision has no RTL, synthesis or
       proof, and the RTL freeze is broken.
     - The base RTL and the patch stay frozen. Margin comes from physical means
       only (repair target, Vt, sizing, SRAM clock tap, spare drive).
     - ``make eco-rtl`` and the revision's ``equiv`` on the 1.1 base
   * - RR-3
     - medium
     - The release runs judged another build folder than the clean run's, and a
       clean run followed by a separate release run only fits a session that
       starts with it.
     - The clean run's sign-off steps run under the release bars against the
       committed figures, resume in the same folder, and start first thing in a
       session; the chain is measured.
     - The clean run's record with its steps, times and verdicts
   * - RR-4
     - medium
     - Flow changes after the base rebuild (clock buffer names, the top's stage
       hashes, shared ECO procedures) change inputs of signed-off stages, force a
       second top build and sign-off, and void the revision's frozen start.
     - Those changes land first, and the base flow is then held fixed while the
       base and the revision are built.
     - The base's final stamps unchanged between its sign-off and the clean run
   * - RR-5
     - medium
     - Dead saturating logic left disconnected: cut inputs float in silicon and
       leave undriven pins, and kept inputs still load the read data and sum
       nets.
     - Only its outputs are cut, its inputs stay driven, any input left without
       a driver is tied in metal, and its load is counted in the trial. The first
       revision's list of removed cells goes.
     - Sign-off's structure and frozen checks on the revision, and the trial
