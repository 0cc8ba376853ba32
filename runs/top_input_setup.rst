Setup on the top's occupancy inputs
===================================

Sign-off of the top at 3e4fc66 reads its worst setup slack at SS, +19.6 ps, on
an input path, ``occ_update[242]`` to ``u_occ_in.g_ingress[34].registered[6]``.
All five ``clk`` paths of the report are occupancy inputs (+19.6 to +92.0 ps).
Release 1.1's top had +142.5 ps. These paths were studied on the layout of
3e4fc66 with no change to it. Each probe was an OpenROAD session on a stage database with both
corners loaded and the libraries of the flow's final report, reporting the path
from ``occ_update[242]`` at SS (max) and FF (min).

The path spends most of its budget in hold buffers. It runs through eleven
``BUFx2`` hold buffers and the input buffer, 0.31 ns at SS, ahead of two gates
and a buffer. Five hold buffers come from the hold repair after the clock tree
and six from the repair at global route. At sign-off the same input has
+60.6 ps of hold slack at FF (``u_occ_in.g_ingress[34].registered[4]``), so much of that delay is not needed
on the final tree. Sign-off's setup report at SS, in ns::

    Startpoint: occ_update[242] (input port clocked by clk)
    Endpoint: u_occ_in.g_ingress[34].registered[6]$_SDFF_PN0_
         1    1.1567    0.0114    0.0268    1.1776 v hold12457/Y (BUFx2_ASAP7_75t_L)
    ...
         2    3.7027    0.0222    0.0288    1.4599 v hold9641/Y (BUFx2_ASAP7_75t_L)
    ...
                                            0.0196   slack (MET)

and the hold path at FF, in ps, from a session with sign-off's script,
database, SPEF and libraries::

    u_occ_in.g_ingress[34].registered[4]$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_L)  471.85  532.42   60.57 (MET)

The flow did not see the loss, because its reference for the port budgets went
stale. The budgets count from the mean clock arrival at the registers, taken by
``at_mean_arrival`` in the constraints as a ``-reference_pin``. The stage SDC
that ORFS writes after the tree keeps the register chosen then,
``u_occ_in.g_ingress[3].holdoff[1]``. The tree after routing and the ECO rounds
clocks that register 43 ps before sign-off's mean register at SS and 25 ps
before it at FF, so the flow's final report reads the input 43 ps better for setup and 25 ps
worse for hold than sign-off does:

.. list-table::
   :header-rows: 1

   * - view of the path
     - reference register's clock, SS / FF (ns)
     - setup at SS (ps)
     - hold at FF (ps)
   * - tree stage, placement parasitics, stage SDC
     - 0.658 / 0.355
     - +221.5
     - +22.4
   * - global route stage, its parasitics, stage SDC
     - 0.689 / 0.375
     - +5.2
     - +45.0
   * - base after routing, its SPEF, stage SDC
     - 0.597 / 0.327
     - +57.6
     - +28.0
   * - fifth ECO round, sign-off's SPEF, stage SDC
     - 0.597 / 0.327
     - +62.6
     - +35.9
   * - sign-off at 3e4fc66, one corner a session
     - 0.640 / 0.352
     - +19.6
     - +60.6

The ECO rounds read the project's constraints afresh and so choose a reference
of their own, but with both corners loaded they take one register for both,
nearest the mean at each, where sign-off takes one for each corner.

What would recover the margin, not done here because sign-off passes: remove
the surplus hold buffers on the occupancy inputs in a post-route round that
judges hold with one corner a session, and let the final report source the
project's constraints instead of the stage SDC, so that its budgets follow the
tree. Nothing else was checked: the other input buses were not studied, and
the global-route row uses the estimator's parasitics from the stored guides,
not the figures that the flow's repair saw.
