make signoff from a clean checkout of 80aeee9 (release 1.1)
===========================================================

``make signoff`` runs on a clean clone of commit 80aeee9 placed beside the
project's folder, so that the sign-off runs compare the locked limits, with
an empty build folder (a link to an empty folder under /var/cache) and an
empty HOME, from 07:59:22 UTC, with the committed thread counts and nothing
else running. Every sign-off step runs under the release bars
(``SIGNOFF_RUN_FLAGS=--release``), against the figures that the closing runs
committed to ``runs/signoff.csv``. The run started three hours into a session,
not first thing, and finished in one invocation: ``make signoff: PASS, all 36
steps passed`` at 11:40:10 UTC, after 220 min 49 s (``real 220m48.614s``,
3 h 41 min), with the four sign-off runs passing their lock checks (3 of 3) and
``runs/signoff.csv`` unchanged.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - began (UTC)
     - ended (UTC)
     - verdict
   * - ``slice-final`` (14 threads)
     - 07:59:23
     - 08:45:22
     - passed
   * - the slice's own checks and broken twins (scan flush, reset, final stage, floorplan, reserve fill)
     - 08:45:22
     - 08:46:59
     - all passed
   * - ``slice-eco-final`` (8 threads, lower priority)
     - 08:45:22
     - 09:14:07
     - passed
   * - ``gds-layers``, ``gds-layers-broken``, ``slice-eco-sdc-broken``
     - 09:14:07
     - 09:18:03
     - all passed
   * - ``signoff run --release signoff/sch_slice.toml`` (3 threads)
     - 08:45:22
     - 09:31:39
     - SIGNOFF PASS, 29 passed; record 16 of 16 figures as committed
   * - ``ir-drop`` and its broken twin at the slice
     - 09:31:39
     - 09:34:04
     - passed
   * - ``signoff run --release signoff/sch_slice-eco.toml`` (3 threads)
     - 09:14:07
     - 09:55:23
     - SIGNOFF PASS, 30 passed; record as committed
   * - ``top-eco`` (12 threads): synthesis to the second ECO round
     - 08:45:22
     - 10:47:30
     - passed
   * - the top's own checks and broken twins (scan flush, reset, final stage, flat timing)
     - 10:47:30
     - 10:59:43
     - all passed
   * - ``top-ecorev`` (8 threads)
     - 10:47:30
     - 10:55:03
     - passed
   * - ``check-ecorev-layout`` and its broken case, ``gds-layers-top``, ``flat-timing-eco``
     - 10:55:03
     - 11:10:02
     - all passed (flat timing of the revision: func setup +15.4 ps at SS, hold +7.4 ps at FF)
   * - ``signoff run --release signoff/lucuma_sch.toml`` (10 threads)
     - 10:47:30
     - 11:21:02
     - SIGNOFF PASS, 30 passed; record 17 of 17 figures as committed
   * - ``ir-drop`` and its broken twin at the top
     - 11:21:02
     - 11:23:50
     - passed
   * - ``signoff run --release signoff/lucuma_sch-eco.toml`` (6 threads)
     - 10:55:03
     - 11:40:10
     - SIGNOFF PASS, 30 passed; record 17 of 17 figures as committed

Rebuilt layouts
---------------

The base slice came out as the one signed off at fc4df7d: final DEF and
netlist identical, SPEF identical apart from its date; the synthesized netlist
differs only in the source paths of its attributes. The credit-cap slice's
stage repeated exactly too (final DEF, netlist and SPEF, the route's
released-net list and its checker status). The base top after both ECO rounds
has the final DEF and netlist of the database signed off at 602ea09 and the
same SPEF apart from its date; the flat timing of both revisions gave the
closing runs' figures (base func FF hold +7.4 ps, revision func SS setup
+15.4 ps).

Chain
-----

The slice took 46 minutes. Once it was final, the top's build (122 minutes)
was the longest chain, and the credit-cap slice's stage, the slice's two
sign-off runs and the slice's checks ran beside it at a lower priority; the
revision's top sign-off (45 minutes) closed the run. Memory reached 27 GB
used of 47 at the higher of two samples (08:24 and 09:18 UTC).

Hand-off
--------

``make handoff`` from the same build folder (11:46 to about 12:05 UTC) wrote
the views of all four configurations, each README naming 80aeee9 with a clean
work tree. Two configurations were also started by hand beside it, and the one
of them that met the main run in the same folder (``lucuma_sch-eco``) stopped
on a file the other had just cleared; a second ``make handoff`` then found all
four stamps up to date and ran nothing. The Liberty at SS, TT and FF, the LEF,
the netlist and both mode SDCs of each configuration are byte for byte those
that ``make handoff`` wrote from the closing runs' databases.
