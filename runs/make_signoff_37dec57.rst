make signoff from a clean checkout of 37dec57
=============================================

``make signoff`` ran on a clean clone of commit 37dec57, with no build folder
(the run made it) and an empty HOME, from 22:35:57 UTC, with the committed
thread counts: the slice at 14 threads; once it was final, the top's build at
12, and the credit-cap slice's ECO stages, the slice's sign-off and the slice's
own checks at 3 threads each and a lower priority. This record was written while
the run went on, at 04:05 UTC; the steps still open then are listed at the end.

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
  hold +13.3 ps at FF). Its lock check was not applicable here (``there is no
  ../shared/lock, so nothing was compared``), because the clone stood in a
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
- Memory: at least 12.7 GB stayed free throughout, with the top's detailed
  route, the slice's ECO route and the slice's sign-off side by side.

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
     - open
     -
   * - ``flat-timing``, ``flat-timing-broken``
     - 03:53:28
     - 04:08:33
     - pass
   * - ``slice-eco-final`` (3 threads)
     - 00:05:29
     - open
     -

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

Open when this record was written
---------------------------------

The top's sign-off, the credit-cap slice's closing stage,
and after them the credit-cap top's build, the credit-cap slice's and top's
sign-off runs, the ECO revision's layout comparison and the top's IR pair. They
finish in this build folder with ``make signoff-resume SIGNOFF_FROM=37dec57``
from a checkout updated to a commit that passes its guard; the verdicts of this
run that passed are kept. The result goes into this record and
``runs/runs.rst``.
