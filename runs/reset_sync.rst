Reset assertion through the synchronizers (DR-16)
=================================================

Cause
-----

``sch_reset_sync`` cleared both of its flops from the pin, so ``core_rst_n``
and ``ring_core_rst_n`` fell as soon as their pins fell, at any time in the
cycle. Every register behind them has a synchronous reset, so the fall reached
their D logic as an asynchronous input over a net that runs from the west edge
to the margins and the east edge, bounded only by the 1,250 ps maximum delay on
the pins. At the first edge after the fall, registers whose branch had arrived
took the reset and the others did not. Three places need every register to
decide together: the crossbar output registers (``xbar_slot`` cleared while
some ``xbar_cfg`` flops loaded a configuration that was then never charged, or
half an entry), ``EGRESS_DEPTH`` (``depth_written`` without ``depth_change``),
and the ring side of the bridge (``request_toggle`` flipped with the previous
request's held fields). Zero-delay simulation cannot show the split, and
sign-off's crossing check does not judge reset-domain crossings.

Fix
---

The synchronizer is now ``sch_sync`` on the pin (de1a5f7), so each reset
changes only at an edge of its own clock and reaches every register on a timed
path. A reset takes effect at the end of cycle t + 2 for a pin that falls in
cycle t (t + 3 close to the edge), two cycles later than before, and the
release is as before. The specification, the model and the testbench follow
(4d1c4c3, 6aef3e3). The slice takes its reset from the top's registered copy
and is unchanged; its rebuild gave the layout and the sign-off figures of 1.1.
The top was built again from synthesis with its ECO rounds unchanged, since
those are repairs that run on any layout, and both revisions of the top were
signed off again.

Test
----

``make reset-edge`` runs ``sch_xbar_out``, ``sch_regs`` and
``sch_ring_bridge`` twice on the real synchronizers, once with the reset 20 ps
late and once 1,100 ps late (8 ns on ``ring_clk``), and sweeps ``rst_n`` alone
in 25 ps steps and ``ring_rst_n`` alone in 250 ps steps across the edges in
question, under traffic. At every edge the two copies must agree and the
specification's rules must hold on a unit whose flops are split between them::

    reset_edge: 750 rst_n falls over 6.25 ns in 25 ps steps, 150 met a new configuration and an
    EGRESS_DEPTH write at the edge of effect; 320 ring_rst_n falls over 40.0 ns in 250 ps steps,
    80 met a request offered to an idle bridge ...
    UNIT PASS reset_edge

On the old synchronizer (``make reset-edge-broken``)::

    UNIT FAIL reset_edge: sch_xbar_out copies differ in 129 resets, sch_regs EGRESS_DEPTH copies
    differ in 129, sch_regs answer copies differ in 129, sch_ring_bridge copies differ in 128,
    xbar_slot rule broken in 129, ingress twice in 129, EGRESS_DEPTH change rule broken in 129,
    request toggle rule broken in 64, of 1070 resets

The bench models each unit as two lumped groups at two delays, so other splits
are seen only through the comparison of the copies. It has no metastability in
the first stage and no hold check, which static timing covers, and it sweeps
single resets only.

The testbench's new run ``reset_apart`` gives two single resets four
``ring_clk`` cycles apart in both orders under traffic (DR-17) and checks that
the counters, ``EGRESS_DEPTH`` and the last ``RESERVATION`` write come through
as for two single resets. Moved 0 to 1 ns apart in a scratch copy of the case,
it failed in both orders: the ``clk`` side took a power-up (a cut
configuration, full room given back, the last write applied again), or the ring
side did and the held write was applied again.

Layout
------

The slice was rebuilt first (``make slice-final``, 14 threads, 23:30 to
00:22 UTC) and then ``make signoff SIGNOFF_RUN_FLAGS=--record`` ran every step
from 6aef3e3 (00:22 to 02:57 UTC). The slice came out as in 1.1 and passed
again: ``sch_slice`` SIGNOFF PASS, 28 passed (setup +24.7 ps at SS, hold
+10.5 ps at FF), and ``sch_slice-eco`` SIGNOFF PASS, 29 passed. The top, built
again from synthesis with both ECO rounds, failed two checks at both
revisions, and flat timing failed in mode ``shift``::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst clkbuf_0_ring_clk/A 0.3971 ns (at most 0.32)
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.068218 ns (at most 0.0625), ... 69 of 824 port registers over
            fail slew/func/TT: 291.65 ps (at most 60), u_ring_reset.u_sync.first_stage$_DFF_P_/CLK; 2 of 2517 pins over
    SIGNOFF FAIL lucuma_sch (not signed off): 27 passed; failed: clocks, electrical

    | shift | fast   |     980.1 |       0.0 |     0 |     -9.9 |    -11.3 |     2 |   +14.6 | FAIL hold

The causes, read from the reports and the database:

- The two flops of the ring reset synchronizer are now scan flops fed from
  their pin, so placement put them by ``ring_rst_n`` at the north edge, 100 um
  from the leaf buffer in the band that the tree gave them. Their clock pins
  saw 291 ps of slew and arrived 92 ps after the ring domain's mean.
- The second ECO round had split the ring clock's 93 um wire from its pin with
  one buffer, and the second half still had 397 ps of slew at the root buffer.
- The region groups of the north-west margin (13, 18, 12, 11, 14 and 15) came
  51 to 66 ps after the mean clock arrival at SS. The tree stage equalizes the
  groups on placement estimates, and after routing group 13's port registers
  stood 68.2 ps after the mean, against 62.5.
- Flat timing measures the port budgets from the mean clock of every register,
  the slices' included, which at FF comes after the top registers' mean. The
  hold of ``scan_out[128]``, launched from an early group with no logic on the
  path, was +46.3 ps at sign-off and -9.9 ps flat.

A third ECO round (``make top-eco3``, ``flow/lucuma_sch/eco_clocks.tcl``)
takes the second round's extraction and, after its hold and limits repairs,
gives the clock buffers of each group more than 50 ps late their SLVT twins
(same footprint and pins, 52 cells in six groups, 4.6 ps a stage at SS and
1.3 ps at FF), puts five repeaters between the far synchronizer flops and their
leaf buffer, and buffers the ring clock's wire a second time. Its hold repair
runs with a 16 ps margin and asks 60 ps more of the scan outputs
(``flow/lucuma_sch/eco_scan_out.sdc``, for the repair alone), so that flat
timing keeps its margin there.

Its sign-off run read clocks as passing (port register skew within 62.5 ps,
the far flops' clock slew within 60 ps), but two misses were left. The
repeaters that the ring clock's wire and the far flops got were placed over
slice 4, which the wire crosses from the north margin to the band, and
legalization moved them off the slice to the margin, beside their drivers: the
root buffer's input still read 397 ps. The far flops' five repeaters ended in
two groups either side of the slice, and made the first flop's clock 230 ps
later than the ring domain's mean, so its scan input from ``scan_in[131]``
missed hold by 19.3 ps at FF in both modes. The run was stopped after its
timing checks. A fourth round (``make top-eco4``) ran the same script on the
third round's extraction: 11 hold buffers, and the ring clock's wire split once
more, with the same result, since the halfway point again lies over slice 4.

Sign-off of the fourth round (``signoff run --record``, 04:22 to 05:06 UTC):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base
     - two ECO rounds (6aef3e3)
     - four ECO rounds (093e6a5)
   * - verdict
     - PASS, 29 passed
     - FAIL, 27 passed
     - FAIL, 28 passed (electrical)
   * - setup at SS
     - +142.5 ps
     - +18.9 ps
     - +19.6 ps
   * - hold at FF
     - +7.4 ps
     - +4.9 ps
     - +12.8 ps
   * - port register skew
     - 47.6 ps
     - 68.2 ps
     - within 62.5 ps (clocks pass)
   * - ring clock root slew
     - within 0.32 ns
     - 0.397 ns
     - 0.403 ns
   * - flat timing, shift hold at FF
     - +10.5 ps
     - -9.9 ps
     - +10.5 ps

Flat timing passes in both modes at both revisions (func setup +15.0 ps at SS,
hold +10.5 ps at FF; shift hold +10.5 ps at FF), and the top's own scan
flush, four-state reset and final-stage checks pass with their broken twins.
The credit-cap revision's sign-off run was still in DRC when these records
were written; electrical had failed on the same pin and its other checks had
passed. Setup at SS is 123 ps lower than in 1.1. The worst path is an
occupancy input's port path through a chain of hold buffers, and the cause of
the loss against 1.1 was not studied.

The ring clock's root slew was left open by the fourth round.

Fifth round (3e4fc66)
---------------------

The net into ``clkbuf_0_ring_clk`` was the limits step's: a BUFx4 beside the
ring clock's pin drove it round slice 4's west side on M2 and M3 (110.7 um and
92.6 um). A session on the fourth round's database showed why the earlier
rounds could not mend it: the incremental global route reroutes only the nets
that it saw created, so a net whose wire the round took out was routed again
on its old guides, and a new net put in its place went round the slice as well
(206 um on M4 and M5, and on M6 and M7 with the clock held to those two), since
the router sees no room over the slice. The slice blocks M1 to M6 and leaves
M7 free.

``make top-eco5`` (``flow/lucuma_sch/eco_clock_root.tcl``, around the
unchanged ``eco_route.tcl``) makes each net into a tree root that has no
non-default rule and a driver more than 50 um away a clock net with the tree's
rule (one net, ``eco_limit_net_3``), swaps its driver to BUFx12, and, once the
global route has ended, writes the net's guides: a via stack at each end and an
M7 column three gcells wide between them. The round's log:

.. code-block:: text

   ECO clock root: eco_limit_net_3 into clkbuf_0_ring_clk, 93.9 um from eco_limit_buf_3 (BUFx4_ASAP7_75t_L -> BUFx12_ASAP7_75t_L), now a clock net with rule CTS_NDR_72
   ECO: 1 cells added, 0 removed, 1 resized, 0 swapped in place, 0 moved
   ECO clock root: eco_limit_net_3 guided from gcell (383, 399) to (384, 237) on M7, 15 guides
   ECO: 0 routing violations
   ECO clock root: eco_limit_net_3 routed on M2 0.1 um, M3 2.4 um, M4 0.6 um, M5 0.9 um, M6 0.0 um, M7 89.2 um

Its hold repair added one buffer (margin 16 ps); the limits step was left out,
since it would have split the wire again on the fourth round's extraction.
The first try of the round, with the layer ranges alone and no guides, routed
the net on its old path (M2 111.6 um, M3 93.1 um) and was discarded.

Sign-off of all four configurations, ``make signoff SIGNOFF_RUN_FLAGS=--record``
at 3e4fc66 (from 07:25 UTC):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base
     - four ECO rounds (093e6a5)
     - five ECO rounds (3e4fc66)
   * - verdict
     - PASS, 29 passed
     - FAIL, 28 passed (electrical)
     - PASS, 29 passed
   * - setup at SS
     - +142.5 ps
     - +19.6 ps
     - +19.6 ps
   * - hold at FF
     - +7.4 ps
     - +12.8 ps
     - +12.7 ps
   * - port register skew
     - 47.6 ps
     - within 62.5 ps
     - 47.7 ps at SS, 59.7 ps at FF
   * - worst slew
     - within 0.32 ns
     - 0.403 ns (ring clock root)
     - 0.298 ns (``input518/Y``)
   * - IR drop, VDD
     - -
     - -
     - 0.88 %

The credit-cap top, the same database with the revision's slice views, gave
SIGNOFF PASS with 29 passed and the same figures, and both slices SIGNOFF PASS
(28 and 29 passed) with 1.1's figures. Flat timing passes in both modes at both
revisions (base: func setup +15.0 ps at SS, hold +10.5 ps at FF; shift hold
+10.5 ps at FF), and the top's own IR check reads 1.06 % on VSS at the top and
1.34 % with the slice's own drop (limits 1.5 % and 3 %). The whole run is in
``make_signoff_reset_sync.rst``.

Setup at SS stays 123 ps lower than in 1.1. The worst path is an occupancy
input's port path through a chain of hold buffers, and the cause of the loss
against 1.1 was not studied.
