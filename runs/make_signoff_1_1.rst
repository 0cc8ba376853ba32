make signoff from a clean checkout of 80aeee9 (release 1.1)
===========================================================

``make signoff`` runs on a clean clone of commit 80aeee9 placed beside the
project's folder, so that the sign-off runs compare the locked limits, with
an empty build folder (a link to an empty folder under /var/cache) and an
empty HOME, from 07:59:22 UTC, with the committed thread counts and nothing
else running. Every sign-off step runs under the release bars
(``SIGNOFF_RUN_FLAGS=--release``), against the figures that the closing runs
committed to ``runs/signoff.csv``. The run started three hours into a session,
not first thing, so ``make signoff-resume`` in the same build folder may have
to finish it.

Steps so far
------------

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
     - in flight at 10:25
     - -

Rebuilt layouts
---------------

The base slice came out as the one signed off at fc4df7d: final DEF and
netlist identical, SPEF identical apart from its date; the synthesized netlist
differs only in the source paths of its attributes. The credit-cap slice's
stage repeated exactly too (final DEF, netlist and SPEF, the route's
released-net list and its checker status).

The top's build, its sign-off, the credit-cap top and its sign-off, and the
top's own checks were still to run when this record was written (10:25 UTC).
