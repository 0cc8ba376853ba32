CI on a clean clone, and the credit-cap patch's route
=====================================================

CI
--

``.ci/run`` ran with an empty HOME (``env -i``) on a clean clone of commit
9241351, while the top's own IR check ran beside it. It ended::

    ci passed: unit-bench unit-bench-broken ci-bench-top ci-bench-slice ci-flow ci-early
    rc=0

It took about 21 minutes (00:04 to 00:25). The earlier measurement at c05c09f,
with layout runs loading the machine, took 20 min 16 s.

Credit-cap patch
----------------

``make slice-eco`` on the routed slice of 4fb1b0b applied the patch (222 cells
added, 47 removed, 0 moved; equivalence and the frozen check passed on the
patched, legalized database). The first routing run ended without routing: the
ECO step compared pins within its own session, saw no change and skipped the
router, so the patch's nets had guides and no wires. The step now routes every
net that arrives without wires (commit 1b2c0e2). The second run's detailed route
stopped in its third pass::

    [INFO DRT-0199]   Number of violations = 587.
    [ERROR DRT-1231] Pin ingress\[2\].u_ingress/pair\[19\].backlog\[0\]$_SDFFE_PN0P_/SE does not have access point
    ECO: net2914 rerouted for pin ingress\[2\].u_ingress/pair\[19\].backlog\[0\]$_SDFFE_PN0P_/SE

The pin belongs to a flop beside the patch's new cells, on the scan-enable net,
which the ECO did not touch. The step took out that net's wires and began the
route again from its first pass, about 90 minutes more, and the run was stopped.
No routed ECO database exists, so neither ECO sign-off configuration has run.
Padding the new cells away from their neighbours' pins is the next thing to try.
