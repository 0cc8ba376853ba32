Top clock tree by region
========================

The closure pass left three misses at the top that came from one cause: the
clock tree of the port registers. Sign-off read port register skew of 138 ps
against 62.5 ps, clock slew of 527 ps against 60 ps on 145 pins, and hold of
-40.8 ps at FF on the slices' ``fin_out`` into ``u_xbar_out.final_grant``.

Cause
-----

A trace of the routed top of the closure pass (SS, extracted) showed where the
late final grants came from::

  u_xbar_out.final_grant[321]   SDFHx1      at 416.5 227.9   arrival 823.9
  clkbuf_leaf_58_clk_regs       BUFx12      at 430.7 228.7   arrival 774.8
  wire9199                      BUFx16f_SL  at 378.1 227.6   arrival 715.3
  clkbuf_4_15_0_clk_regs        BUFx8       at 350.2 135.0   arrival 541.9
  ...
  delaybuf_29_clk .. delaybuf_35_clk (7 x BUFx12 at the root)

The register mean was 677 ps. The tree builder put a level-4 buffer of the
register tree in the spine band and drove the north-east margin from it, over a
slice, 93 um away; the final grants there were clocked 146 ps after the mean.
Seven delay buffers at the root of the register tree balanced it against the
slices' pins, which the builder aims at the views' late insertion delay. The
copies of the output clock gate grouped their sinks along one axis, so one
copy's subtree reached from the band to the north margin (sinks from 627 to
741 ps, and the 527 ps slew at its far leaves).

Fix
---

``flow/lucuma_sch/clock_tree.tcl`` splits the sinks by location in both
directions, halving each group at the widest gap near its median until it holds
at most 48 sinks (gate copies) or 96 (plain registers) within 40 or 60 um. Each
group gets a copy of its clock gate or a BUFx12 at its centre: 18 copies and 53
region buffers on the closure pass placement. The slices' clock pins leave the
net before the tree is built.

``flow/lucuma_sch/post_cts.tcl`` then:

- hangs each slice's pin on the tree through a BUFx8 beside it, from the tree
  net that leaves the least delay to make up, aiming the slice's registers (the
  midpoint of its view's early and late insertion delay) at the top's mean;
- delays every region head whose registers come early with BUFx4 stages, until
  they are within half a stage of the third latest group;
- makes up each slice's remainder with BUFx4 stages.

Every stage of the tree and the delays is a tree cell (BUFx4 to BUFx12, LVT),
in place of the BUFx2 delay cells of the closure pass, so that both sides of a
slice's boundary scale alike across corners.

Result
------

Trial of the clock tree stage of commit d27719f on the closure pass placement,
with the previous routed slice's views (placement estimates, M5 for clock
wires):

.. list-table::
   :header-rows: 1

   * - figure
     - closure pass, after the tree
     - trial
   * - register arrivals at SS (min, mean, max)
     - 214 ps apart
     - 625.5, 637.5, 650.8 ps (25.3 ps apart)
   * - register arrivals at FF
     - -
     - 368.0, 385.6, 405.8 ps (37.8 ps apart)
   * - region heads' register means at SS, before and after the delays
     - -
     - 554.5 to 689.3 ps, then 663.3 to 689.5 ps
   * - port registers against the mean at SS
     - 80 ps either side
     - -13.1 to +15.0 ps
   * - slices' registers against the top's mean
     - -
     - +6.5 to +25.5 ps at SS, +13.0 to +16.0 ps at FF
   * - hold at the end of the stage (margin 15 ps)
     - -
     - +14.8 ps, setup +150.9 ps

The same trial's global route had no overflow and ended with hold at +15.0 ps
after 476 hold buffers.

The top's own run (``make top-final`` at commit d27719f's clock scripts, against
the views of the routed slice of 4fb1b0b) built 15 gate copies and 53 region
buffers. Its clock report after the tree (``make top-clocks``, placement
estimates, one corner a session):

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (min, mean, max)
     - slices' registers against the top's mean
   * - SS
     - 615.4, 629.1, 665.1 ps (49.7 ps apart)
     - +4.6 to +27.9 ps
   * - FF
     - 368.7, 386.9, 416.9 ps (48.2 ps apart)
     - -1.3 to +30.5 ps

The stage's own balance put the port registers within -13.8 and +12.6 ps of the
mean at SS, and ended with hold at +14.7 ps and setup at +127.5 ps. Global route
had no overflow and ended with hold at +15.0 ps after 499 hold buffers.

After routing and the post-route ECO (commit 1b2c0e2), the top's whole sign-off
run read port register skew of 49.0 ps (limit 62.5 ps) and clock slew of 24.1 ps
(limit 60 ps), and its clocks check passed. The extracted clock report put the
registers 85.7 ps apart at SS (570.6 to 656.3 ps) and 71.7 ps at FF, and the
slices' registers from -13.7 to +42.5 ps of the top's mean at SS and -4.0 to
+20.0 ps at FF; u_slice_5 is the late one at both corners.

