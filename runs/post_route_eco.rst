Post-route ECO step with buffers
================================

Both ECO stages of the closure pass could only swap threshold voltage, because
``repair_timing`` on a routed database read afresh stopped with RSZ-0074 or
crashed with signal 11. ``flow/common/eco_route.tcl`` is the step that replaces
them: it repairs slew and load, setup and hold with buffers and sizing, legalizes
the new and resized cells among locked ones, takes out the wires of every net
whose pins changed or moved, routes incrementally and refills.

Cause
-----

A database read afresh holds its guides, but the global router has no routes in
memory. On a routed design the resizer builds its buffer trees from those routes.
Both failures were reproduced on the routed slice of 69475e4:

- after ``global_route -start_incremental`` alone every route was empty, so the
  tree reached only the driver::

      [ERROR RSZ-0074] ... found route to 1 pins, expected 102

- with only the SPEF read, the router was never set up, and setup repair crashed
  in ``grt::GlobalRouter::getPinGridPositions`` (signal 11).

``estimate_parasitics -global_routing`` loads the routes from the stored guides.
The step then reads the SPEF for each corner, which replaces the estimates of the
unchanged nets, and only then opens the incremental router. Fill comes out before
the estimate: removed after it, it leaves the estimator with invalid nets and the
first repair stops with EST-0104.

A count of fanout violations (``sta::max_fanout_violation_count``) crashes this
OpenROAD even on three cells; ``runs/eco_route_crash.rst`` keeps the reproducer,
and the step counts slew and capacitance only.

Trial on the routed slice
-------------------------

On the routed slice of 69475e4 at 4 threads, with a hold margin of 25 ps to force
buffers:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - read, parasitics, report
     - 2 min
     - setup +26.3 ps at SS, hold +9.4 ps at FF (the step's own reading)
   * - slew and load repair
     - 22 s
     - nothing to repair
   * - hold repair
     - 1 min
     - 701 BUFx2 added; the resizer reads hold +22.7 ps at FF
   * - legalization among locked cells
     - -
     - largest move 9.3 um, ``check_placement`` clean
   * - wires taken out
     - -
     - 1,399 nets
   * - detailed route, first attempt
     - 51 min
     - 2,347 then 431 violations, then DRT-1231 on an untouched scan-in pin
   * - detailed route, second attempt
     - about 50 min
     - 858 violations, then DRT-1231 on another untouched scan-in pin

The incremental route of 700 buffers costs about as much as the first two
iterations of a whole route, and it had not converged when it was stopped. A run
with nothing to change goes through the whole step in 3.5 minutes and skips the
router. The hold buffer cap (``ECO_MAX_BUFFERS``) does not hold: the resizer
counts its cap afresh in each pass, and a cap of 300 gave 701 buffers.

The top's ECO
-------------

``make top-eco`` (commit 1b2c0e2, 10 threads) ran the step on the routed top of
b82ce33 against the routed slice's views, with slew, load and hold repair at a
hold margin of 10 ps. It renamed the 53 region clock buffers that shared their
nets' names (the base's SPEF had lost part of those nets, STA-1652).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - before (the step's reading: SPEF, scan enable free)
     - setup +64.4 ps at SS, hold -32.7 ps at SS and -34.9 ps at FF; 61 slew and 7 capacitance misses
   * - slew and load repair
     - 67 buffers on 168 nets, 107 cells resized
   * - hold repair
     - 142 hold buffers, 155 endpoints; the resizer's hold +10.1 ps
   * - changes
     - 284 cells added, 107 resized, 20 moved; wires of 768 nets taken out
   * - detailed route
     - 4,246, 527, 485, 16, 0 violations over five passes, 55 minutes
   * - after, new nets on global routes
     - hold +10.2 ps at SS and +10.1 ps at FF; 1 slew and 7 capacitance misses left
   * - after, extracted (the eco variant's final report)
     - setup +81.7 ps at SS; hold -5.97 ps at SS on one endpoint (``u_xbar_out.xbar_cfg[76]`` scan-in), +1.28 ps at FF

The whole step took 64 minutes; the route's first pass alone took as long as a
whole route's first pass, because the router walks the whole die.

What remains open
-----------------

The top's whole sign-off after the ECO left one hold endpoint at -6.0 ps at SS
(the scan-in of ``u_xbar_out.xbar_cfg[76]``), seven capacitance misses on AND3x1
gates that drive slice ``nom_in`` pins across the band (up to 50.7 fF against
46.08 fF) and one slew miss (342 ps against 320 ps); the step's slew and load
repair counted them and left them. The step reads changed nets on global-route
estimates, and that path came out 16 ps worse once extracted, so a second round
should keep a larger hold margin on scan paths or re-extract before it judges.

A large ECO on the slice has not yet routed clean. The credit-cap patch's route
stopped on DRT-1231 at an untouched scan-enable pin beside the patch, as the
hold trial did at scan-in pins; the step then takes out the wires of the whole
scan-enable net and starts the route again, which costs another 90 minutes.
Padding the new cells away from their neighbours' pins, or taking out the wires
of every net on a cell beside a changed one before the first route, are the next
things to try.
