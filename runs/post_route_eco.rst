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

What remains open
-----------------

The step is used by the top's ECO stage (``make top-eco``), where the flow's own
repair at the clock tree and global route stages leaves only a few endpoints to
mend. A large ECO on the slice has not yet routed clean; taking out the wires of
every net on a cell beside a changed one before the first route, or a whole reroute
from the guides, are the next things to try.
