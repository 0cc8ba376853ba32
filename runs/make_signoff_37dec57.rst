make signoff from a clean checkout of 37dec57
=============================================

``make signoff`` ran on a clean clone of commit 37dec57, with no build folder
(the run made it) and an empty HOME, from 22:35:57 UTC, with the committed
thread counts: the slice at 14 threads; once it was final, the top's build at
12, and the credit-cap slice's ECO stages, the slice's sign-off and the slice's
own checks at 3 threads each and a lower priority. The session ended at about
04:20 with the top's sign-off and the credit-cap revision's steps in flight.
``make signoff-resume SIGNOFF_FROM=37dec57`` finished the run in the same build
folder from 04:39 UTC, on the clone updated to ff2ebb2 (whose files differ from
37dec57 only in README, runs/ and ``scripts/signoff.mk``), and printed
``make signoff: PASS, all 31 steps passed`` at 06:54:22.

What the run showed
-------------------

- The base revision rebuilt from an empty folder is the layout that was signed
  off, byte for byte where the files carry no date: the slice's and the top's
  final DEF (after both post-route ECO rounds) and every final netlist are
  identical to those of the databases behind the recorded sign-off runs, the two
  GDS compare equal (``strmcmp``), and the top's final SPEF differs only in its
  ``*DATE`` line. The credit-cap slice's ECO stage (patch and route, before
  its closing stage) came out with the same DEF too, although its route ran at
  3 threads here and at more before: the routes repeat exactly.
- The slice's whole ``signoff run --record`` gave SIGNOFF PASS, 27 passed, and
  wrote the 14 figures of ``runs/signoff.csv`` unchanged (setup +10.5 ps at SS,
  hold +13.3 ps at FF). Its lock check was not applicable here, since the
  command found no locked limits to compare beside the clone, which stood in a
  folder of its own, away from the project's; ``signoff lock`` from the
  project's folder, whose locked files equal the clone's, gives ``LOCK PASS``
  (0 of 4 locked files changed). The release runs had 28 passed with the lock.
- Every own check of the slice passed and every broken twin failed as it must:
  scan flush (20 chains of 207 and 208 flops), four-state reset, the final
  stage's checks (SLVT 13.8 % of 50,940 cells), the floorplan check, the reserve
  fill's broken case, and the IR check (0.24 % on VDD, 0.29 % on VSS, with
  cells at 8.37 mW from sign-off's power run and 16 SRAMs at 1.5 mW).
- The top's build (``top-eco``) passed; its own checks then passed, each broken
  twin failing: scan flush through 132 chains, four-state reset, the final
  stage's checks.
- Flat timing across both levels of the base revision passed in both modes at
  both corners (func: setup +51.2 ps at SS, hold +3.4 ps at FF; shift: hold
  +2.3 ps at FF), and its broken case failed on the clock balance, as it must
  (both ended by 04:08).
- The top's whole ``signoff run --record`` gave SIGNOFF PASS, 28 passed (lock not
  applicable, as for the slice), with the 15 figures of ``runs/signoff.csv``
  unchanged: setup +123.6 ps at SS, hold +11.9 ps at FF, 16,126 timed endpoints.
  The top's IR check then passed on both rails (VDD 0.93 % at the top and
  1.17 % with the slice's share, VSS 1.06 % and 1.34 %, against 1.5 % and 3 %),
  and its broken case failed on both VDD items.
- The credit-cap slice's closing stage, rebuilt at 8 threads, came out with the
  same final DEF and netlist as the signed-off one, its GDS equal by
  ``strmcmp`` and its SPEF equal apart from the date. Its sign-off gave SIGNOFF
  PASS, 28 passed: setup +12.5 ps at SS, hold +12.2 ps at FF, 222 cells added or
  moved against the goal of 300.
- The credit-cap top (``top-ecorev``) was built from the base top and the closed
  slice's views and GDS, its database equal to the base top's
  (``check-ecorev-layout``, whose broken case failed), and its sign-off gave
  SIGNOFF PASS, 28 passed, levels included, with the base top's figures.
- Memory: at least 12.2 GB of 47 stayed free throughout both invocations (the
  first invocation's low was 12.7 GB up to 04:19, the resume's 12.2 GB at 04:53
  with the closing route, the top's sign-off and two hand-off view sessions side
  by side); the load peaked at 20.8.

Steps and times (UTC)
---------------------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - verdict
   * - ``slice-final`` (14 threads)
     - 22:35:57
     - 00:05:29
     - pass
   * - slice's own checks and broken twins
     - 00:05:29
     - 00:08:47
     - pass
   * - ``signoff run --record signoff/sch_slice.toml`` (3 threads)
     - 00:05:29
     - 01:28:38
     - SIGNOFF PASS, 27 passed
   * - ``ir-drop`` and ``ir-drop-broken``, slice
     - 01:28:38
     - 01:33:16
     - pass
   * - ``top-eco`` (12 threads)
     - 00:05:29
     - 03:48:35
     - pass
   * - top's own checks and broken twins (scan flush, reset, final stage)
     - 03:48:35
     - 03:53:34
     - pass
   * - ``signoff run --record signoff/lucuma_sch.toml`` (10 threads)
     - 03:48:35
     - killed at the session's end
     -
   * - ``flat-timing``, ``flat-timing-broken``
     - 03:53:28
     - 04:08:33
     - pass
   * - ``slice-eco-final`` (3 threads)
     - 00:05:29
     - killed at the session's end
     -
   * - ``make signoff-resume``: 23 passed verdicts kept
     - 04:39:22
     -
     -
   * - ``signoff run --record signoff/lucuma_sch.toml`` (10 threads)
     - 04:39:38
     - 05:29:49
     - SIGNOFF PASS, 28 passed
   * - ``ir-drop`` and ``ir-drop-broken``, top
     - 05:29:49
     - 05:34:44
     - pass
   * - ``slice-eco-final`` (8 threads), from its ECO stage's database
     - 04:39:25
     - 05:49:22
     - pass
   * - second resume, sign-off threads raised (see below)
     - 05:49:31
     -
     -
   * - ``top-ecorev`` (8 threads)
     - 05:49:54
     - 06:01:22
     - pass
   * - ``check-ecorev-layout`` and its broken case
     - 06:01:22
     - 06:01:28
     - pass
   * - ``signoff run --record signoff/sch_slice-eco.toml`` (10 threads)
     - 05:49:54
     - 06:08:47
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --record signoff/lucuma_sch-eco.toml`` (12 threads)
     - 06:08:47
     - 06:54:22
     - SIGNOFF PASS, 28 passed

Inside the builds: the slice took 1 h 30 min (placement 9 min, clock tree
9 min, global route 5 min, detailed route 51 min and 9.3 CPU hours at 18.2 GB),
the top 1 h 41 min to its final stage (global route 14 min, detailed route
54 min), its first ECO round 62 min and its second 60 min. The credit-cap
slice's ECO stage, at 3 threads beside the top, took from 00:05 to 03:54: its
detailed route alone 3 h 21 min for 8.7 CPU hours, 2.6 cores busy on average.
Its closing stage's route started at 04:00.

Why one session does not hold the run
-------------------------------------

The longest chain of steps is the slice (1 h 30 min), the top with its two ECO
rounds (3 h 43 min), the credit-cap top's report against the closed slice's
views and the top's sign-off (about 1 h 20 min each, side by side), about 6 h
30 min in all when the credit-cap slice keeps pace; at 3 threads it did not,
and its chain (ECO route, closing route, its sign-off, then the credit-cap
top's sign-off, which reads the slice's run) ends later still. A session ends at
eight hours. Two changes follow, both in ``scripts/signoff.mk``, which no stage
reads:

- the credit-cap slice's stages now get 8 threads, still at a lower priority:
  the top's placement, global route and reports had left the machine at a load
  of 7 to 10 of 15;
- ``make signoff-resume`` runs again, in the same build folder, every step that
  has not passed and keeps the verdicts of those that have, and refuses unless
  the checkout's files equal those of the commit the run started from, apart
  from README, doc/, runs/ and ``scripts/signoff.mk``. Its checks were tried on
  three dummy steps: a failed step ran again and passed, a passed step was kept
  although its command had been made to fail, and a start commit whose
  Makefile differs was refused.

The resume
----------

``make signoff-resume`` kept the 23 verdicts that had passed, ran ``slice-final``
and ``top-eco`` again (both had nothing to do), and started the rest. The
credit-cap slice's closing stage began again from its ECO stage's database,
because the stage that was killed had written no stamp, and at 8 threads it
took 70 minutes in all. Once that stage had passed and the top's sign-off was
done, the resume was stopped within a second of ``top-ecorev`` starting and
started again with ``SIGNOFF_CORES_sch_slice-eco=10`` and
``SIGNOFF_CORES_lucuma_sch-eco=12`` on the command line, since the machine was
otherwise idle from then on. No thread count enters a stage's hash or a
verdict, and ``top-ecorev`` then ran from its start. The two credit-cap sign-off
runs took 19 and 46 minutes at those counts, against about 80 each at the
committed 3 and 6.

The summary of the second invocation::

   Verdicts kept from an earlier invocation (resumed: 2 times): check-final-broken@lucuma_sch
   check-final-broken@sch_slice check-final@lucuma_sch check-final@sch_slice check-floorplan-broken
   check-floorplan flat-timing-broken flat-timing ir-drop-broken@lucuma_sch ir-drop-broken@sch_slice
   ir-drop@lucuma_sch ir-drop@sch_slice reserve-fill-broken reset-x-broken@lucuma_sch
   reset-x-broken@sch_slice reset-x@lucuma_sch reset-x@sch_slice scan-flush-broken@lucuma_sch
   scan-flush-broken@sch_slice scan-flush@lucuma_sch scan-flush@sch_slice signoff-lucuma_sch
   signoff-sch_slice
   make signoff: PASS, all 31 steps passed

Hand-off views
--------------

``make handoff-CONFIG`` for all four configurations then ran in the same build
folder, each first calling its layout target (nothing to do) and then writing
the views, one OpenROAD session a corner: 04:45 to 05:04 for the base slice and
top, 06:56 to 07:19 for the credit-cap pair. Every LEF, the Liberty at SS, TT and
FF, the netlists and the SDC of both modes are identical to those written
earlier from the databases behind the sign-off runs; each SPEF differs only in
its ``*DATE`` line and the credit-cap slice's GDS compares equal by ``strmcmp``.

Release runs
------------

``make release`` started on the same build folder at about 06:55, the four
``signoff run --release`` runs side by side at 3 threads each. The machine was
shut down before any of them ended, and the build folder went with it, so the
release bars never judged the clean run's own databases. The release verdicts
that the README gives are those of the earlier ``make release-CONFIG`` runs
(``release_1_0.rst`` and ``eco_closure.rst``), whose databases the clean run
reproduced exactly. Running them again needs the whole build first.

CI on the final files
---------------------

CI then ran on a clean clone of 4abf58d, which adds the slice testbench as an
extra bench of both slice configurations, with an empty HOME and nothing else
on the machine. All six steps passed in 1,388 s::

   ci passed: unit-bench unit-bench-broken ci-bench-top ci-bench-slice ci-flow ci-early

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants
     - control mutants
     - mutants check
   * - slice
     - 100 %
     - 100 %
     - 28 of 30
     - 20 of 20
     - 562 s
   * - top
     - 99.4 %
     - 99.3 %
     - 29 of 30
     - 17 of 20
     - 1,173 s

A second clean clone, of 72318f9, whose slice testbench adds the runs
``class_update`` and ``backlog_reset``, passed the same six steps in 1,128 s with
the same scores (slice mutants check 451 s, top 1,058 s).

What stays unchecked
--------------------

The four sign-off runs had no lock to compare, because the clone stood away
from the project's folder; ``signoff lock`` there passes for the same locked
files. The run spread over two sessions and three invocations, so its wall
time (22:36 to 06:54 with a 19-minute gap) is not that of one uninterrupted
run. Its longest chain at the committed thread counts, the slice, the top with
both ECO rounds and the credit-cap top's sign-off, comes to about 6 h 30 min to
7 h, which a session can hold only when the run starts first thing.
