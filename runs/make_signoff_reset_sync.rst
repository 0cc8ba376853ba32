make signoff at 3e4fc66 (synchronized resets, fifth top ECO round)
===================================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` at commit 3e4fc66, one invocation,
07:25 to 08:59 UTC, in the build folder of the earlier runs: the slices'
stages were current, so the steps ``make slice-final`` and ``make
slice-eco-final`` found nothing to build; ``make top-eco5`` had been built from
the same files just before, and ``make top-ecorev`` built the credit-cap top
from it. Every sign-off run ran in full, with ``--record``, which wrote the
figures to ``runs/signoff.csv``. The summary that the run printed:

.. code-block:: text

   | step                                       | verdict        |
   |--------------------------------------------|----------------|
   | make slice-final                           | PASS           |
   | make top-eco5                              | PASS           |
   | make slice-eco-final                       | PASS           |
   | make top-ecorev                            | PASS           |
   | signoff run sch_slice                      | PASS           |
   | signoff run lucuma_sch                     | PASS           |
   | signoff run sch_slice-eco                  | PASS           |
   | signoff run lucuma_sch-eco                 | PASS           |
   | make scan-flush LEVEL=sch_slice            | PASS           |
   | make scan-flush-broken LEVEL=sch_slice     | PASS           |
   | make scan-flush LEVEL=lucuma_sch           | PASS           |
   | make scan-flush-broken LEVEL=lucuma_sch    | PASS           |
   | make reset-x LEVEL=sch_slice               | PASS           |
   | make reset-x-broken LEVEL=sch_slice        | PASS           |
   | make reset-x LEVEL=lucuma_sch              | PASS           |
   | make reset-x-broken LEVEL=lucuma_sch       | PASS           |
   | make ir-drop LEVEL=sch_slice               | PASS           |
   | make ir-drop-broken LEVEL=sch_slice        | PASS           |
   | make ir-drop LEVEL=lucuma_sch              | PASS           |
   | make ir-drop-broken LEVEL=lucuma_sch       | PASS           |
   | make check-final LEVEL=sch_slice           | PASS           |
   | make check-final-broken LEVEL=sch_slice    | PASS           |
   | make check-final LEVEL=lucuma_sch          | PASS           |
   | make check-final-broken LEVEL=lucuma_sch   | PASS           |
   | make flat-timing                           | PASS           |
   | make flat-timing-broken                    | PASS           |
   | make check-floorplan                       | PASS           |
   | make check-floorplan-broken                | PASS           |
   | make reserve-fill-broken                   | PASS           |
   | make check-ecorev-layout                   | PASS           |
   | make check-ecorev-layout-broken            | PASS           |
   | make gds-layers                            | PASS           |
   | make gds-layers-broken                     | PASS           |
   | make gds-layers-top                        | PASS           |
   | make flat-timing-eco                       | PASS           |
   | make slice-eco-sdc-broken                  | PASS           |
   Logs of each step in /work/main/build/signoff/steps
   make signoff: PASS, all 36 steps passed

Verdict lines of the four sign-off runs:

.. code-block:: text

   SIGNOFF PASS sch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sch_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lucuma_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lucuma_sch-eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top (``lucuma_sch``), excerpts of its report:

.. code-block:: text

   slack setup/func/SS 0.019628 ns (at least 0), occ_update[242] to u_occ_in.g_ingress[34].registered[6]$_SDFF_PN0_/D
   slack hold/func/FF 0.012736 ns (at least 0), u_xbar_out.xbar_cfg[160]$_SDFF_PN0_/QN to u_spine.matched[22]$_DFF_P_/SI
   clocks port_skew/func/SS/clk 0.047741 ns (at most 0.0625); 0 of 824 port registers over
   clocks port_skew/func/FF/clk 0.059716 ns (at most 0.0625); 0 of 824 port registers over
   electrical slew/func/SS 0 pins over; worst input518/Y 0.2984 ns (at most 0.32)
   electrical capacitance/func/FF 0 pins over; worst _14166_/Y 44.65 fF (at most 46.08)
   ir drop/VDD 0.88229 % (at most 1.5)

This is a closing run, not a release: it did not start from an empty build
folder, and it ran with ``--record`` rather than the release bars.
