Credit-cap revision in metal only, on the 1.1 base slice's spares
==================================================================

The credit-cap revision of release 1.1 is built by ``make slice-eco-final`` as
the variant ``eco_metal`` of the routed 1.1 base slice (final stage at 01:22
UTC). The hand-mapped patch ``eco/sch_sweep_spares.v`` (68 SLVT cells, the same
patch as in the trial) is wired onto the base's own spare cells: each spare's
inputs leave their tie nets, its output drives the patch net, and the eight base
drivers whose plain sum bit is used are cut from ``write_word``. No cell was
added, removed, moved, resized or swapped, and the fill is the base's own. The
saturating logic stays in place with every input driven, so no input had to be
tied (the stage ties any input left without a driver to the nearest spare low
tie, and counted none).

Spare mapping
-------------

Each patch cell takes a free spare, in topological order from the module's
inputs, nearest the centroid of its nets' other pins. 65 cells sit in the
reserve over the credit SRAM stacks and 3 in grid group r2c3 and r2c2 (``gt0``,
``over_cap_low``, ``high_n``), which were nearer than any free spare of the
reserve.

.. list-table::
   :header-rows: 1

   * - patch master
     - spare master
     - cells
   * - NOR2x1 / NAND2x1
     - same
     - 16 / 13
   * - NAND2x1
     - NAND2x2
     - 4 (``ge7``, ``ge7_6_n``, ``ge5_4_n``, ``ge11_10_n``)
   * - NOR2x1
     - NOR2x2
     - 1 (``ge7_4``)
   * - XNOR2x1
     - XNOR2x2
     - 1 (``a_n7``)
   * - AO21x1
     - AO21x2
     - 1 (``gt7_0``)
   * - AO22x2, AOI21x1, AND2x2, OAI21x1, AO21x2, AOI22x1, INVx1
     - same
     - 12, 9, 4, 3, 2, 1, 1

The per-cell list is ``reports/asap7/sch_slice/eco_metal/7_1_spare_map.txt``.
The spares stand 5.1 um from their targets on average and 18.1 um at most.

Timing: first mapping, then wirelength and drive
-----------------------------------------------

The first mapping took the nearest spare of the same master for each cell. It
routed clean but missed setup at SS by 70 ps (TNS -17,957 ps), on the compare
tree's carry chain, where every hop crossed part of the 43 um reserve between
x1 cells::

    spare_reserve_65/Y  (XNOR2x1, a_n7)      47.68  791.41 ^  slew 108 ps
    spare_reserve_388/Y (NAND2x1, ge7_6_n)   68.05  887.30 ^  slew 114 ps
    ...
    spare_reserve_227/Y (AO22x2, credit8)    66.71 1133.89 v  8 loads
    slack (VIOLATED)                                 -69.98

The stage now improves the greedy choice by moves to free spares and swaps
between patch cells, each taken where it shortens the half-perimeter of the
nets it touches (1,917.7 to 1,748.6 um over four passes), and lets the carry
chain and the bit-7 rebuild (``ECO_UPSIZE_CELLS`` in ``flow/sch_slice/eco.mk``)
take a stronger spare of their function. The worst credit path then starts at
``rd_out[0]`` and ends on a pair register with +15.9 ps. Its worst stage is the
base gate ``u_sweep/_0746_`` (NAND2x1, 11 loads, 205 ps slew), whose net now
also reaches ``gt0``'s spare in grid group r2c3.

Timing was read with ``flow/common/eco_timing.tcl`` (flow extraction, SPEF for
each corner, ``constraints/sch_slice.sdc``, one mode a session, propagated
clocks). Slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - first mapping
     - revision
   * - func, setup at SS (all / credit paths)
     - +25.2 / +95.3
     - -70.0 / -70.0
     - +14.5 / +15.9
   * - func, setup at FF (all / credit paths)
     - +158.8 / +460.2
     - +158.8 / +370.6
     - +158.8 / +423.1
   * - func, hold at SS / FF
     - +37.9 / +10.5
     - +37.9 / +10.5
     - +37.9 / +10.5
   * - shift, setup at SS / FF
     - +3531.8 / +3681.3
     - not run
     - +3531.6 / +3680.8
   * - shift, hold at SS / FF
     - +47.9 / +10.5
     - not run
     - +47.8 / +10.5

The variant's own final report agrees (SS setup +14.5 ps, hold +37.9 ps; FF
+160.6 and +10.5 ps). Its SDC is the base's ``6_1_fill.sdc`` without the
flow-only ``set_max_delay`` of 1,190 ps from the credit SRAMs, which
``make slice-eco-sdc`` drops (``make slice-eco-sdc-broken`` shows it stopping
on one it can't drop).

Routing
-------

141 nets changed: 52 new, 16 ``write_word`` bits with a new driver, 8 old-credit
nets, 41 base nets with new loads and 24 spare tie nets that lost pins. They are
routed in a scratch session from the DEF with every other net held as special
wires (``flow/common/eco_held_route.tcl``), and the wires go back into the
database by ``flow/common/eco_wire_load.tcl``.

First stage (6d88d19)
~~~~~~~~~~~~~~~~~~~~~

The first round ended with one M2 short against the held net
``ingress[4].u_ingress/credit_write_data[3]``; that neighbour was released and
routed again from scratch with the changed nets, and the second round was clean
by the router's count. Sign-off's routing check then found 66 violations, every
one between a net that the stage routed and a held neighbour (52 neighbours):
corner spacing on M2 to M4 (54), end-of-line keep-out and spacing on M3 to M5
(11) and one M4 spacing::

    Corner Spacing/M2: _0786_ and u_sweep/eco_net_keep_sum_high at 65.940 61.227 um
    Lef58EolKeepOut/M4: ingress[5].u_ingress/credit_raw[4] and u_sweep/eco_old_write_word_15_ at 81.404 65.568 um
    Metal_Spacing/M4: ingress[5].u_ingress/credit_raw[4] and u_sweep/eco_old_write_word_15_ at 81.404 65.580 um

The router had reported 0 violations for the same wires: it does not hold its
wires to corner and end-of-line spacing against the special wires that stand
in for held nets. The DRC deck failed on the same errors (M2.S.6, M3.S.6,
M4.S.2), and both items stood in ``signoff/pending``.

Two trials, then the stage as it stands (cb4562e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each round the stage now loads the wires into the database, where every
net is a signal net again, and runs the router's own checker
(``drt::check_drc``) over the routed nets' extent and 2 um round it (the whole
die took 42 GB and 93 s; the area takes 5.6 GB and 21 s). A held signal net in
a violation with a routed net is released for the next round.

- Releasing the neighbours and routing them again from scratch did not
  converge: 71, 72 and 84 violations with routed nets over three rounds, with
  52, 69 and 66 new neighbours each time, because every net routed anew meets
  the next held wires in the same way. That trial was stopped.
- In the stage as it stands, each round after the first starts from the last
  round's wires, and a newly released neighbour from its own base wires, all of
  them signal nets in the session, so that the router checks every rule
  between them and keeps what breaks none. A trial of this on the third round's
  state ended with 6 violations with routed nets, against 84.

The stage's rounds, from the log of ``make slice-eco-final`` at cb4562e:

.. list-table::
   :header-rows: 1

   * - round
     - routed nets (released neighbours)
     - router's violations
     - nets whose wires the round changed
     - violations with a routed net, by the checker
     - neighbours newly released
   * - 1
     - 141 (0)
     - 1
     - 141
     - 71
     - 52 (and 1 that the router named)
   * - 2
     - 193 (52)
     - 0
     - 59 of 193
     - 16
     - 11
   * - 3
     - 204 (63)
     - 0
     - 11 of 204
     - 6
     - 2
   * - 4
     - 206 (65)
     - 0
     - 2 of 206
     - 4
     - 0

The stage stops once no held neighbour is left to release. The checker still
names 4 violations between two routed nets and 15 within one routed net; it
names 164 more between held nets alone in the same area, which the base slice
has too and sign-off does not count, so the checker on a database is stricter
than sign-off's routing check, and the stage leaves these to it. Sign-off's
routing check and the DRC deck pass on this database. 200 nets have other
wires than in the base (``nets_rerouted``, against 1,000): the 141 changed
nets and 59 of the 65 released neighbours. ``check_antennas`` finds no
violation. ``runs/sch_slice_eco_route.png`` (``make slice-eco-image``) shows
the 206 routed nets alone over the cells.

Each round's violations settled by the router's fifth pass, and the stock 64
passes over the whole slice took another half hour without a change, so a
round stops at 16 passes. A round takes 4 to 8 minutes at 8 threads, and the
stage 23 minutes from the patch to the cell report.

Timing after the clean route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released neighbours cost the credit paths 4.1 ps: the variant's final
report and sign-off read setup +10.4 ps at SS (+14.5 ps before) and hold
+10.5 ps at FF, both modes, TT setup +116.8 ps.

Sign-off
--------

``signoff run --record signoff/sch_slice-eco.toml -j 8`` on the stage's
database of cb4562e, with ``signoff/pending`` empty, 06:38 to 06:54 UTC::

    PASS  lock, placement, grid, size, structure, equiv, parasitics, electrical,
          slack, corners, macros, design, crossings, frozen, bench, coverage,
          lvs, rtl, exceptions, constrained, clocks, sdc, routing, power,
          gatesim, drc, ir, mutants, goals
    N/A   antenna (no rules in the kit), rebuilt, levels, faults, record
    SIGNOFF PASS sch_slice-eco: 29 passed

Its figures (``runs/signoff.csv``): setup +10.4 ps at SS and hold +10.5 ps at
FF in both modes, 0 cells added, removed, moved or resized, 200 nets
rerouted, 68.96 mW, IR drop 0.72 %, mutants 93.3 %. The DRC deck drew 36 of
the die's 135 windows and found nothing it judges; a second draw
(``--only drc --seed 2``) passed too, on a second draw of 36 windows (12,397 stock markers). An earlier whole run of the same database
failed on the two pending rows alone ("nothing fails under the pending row:
remove the row"), so the rows went.

What was not done
-----------------

- Only one mapping after the first was routed and timed.
- The router's checker on the database still names 4 violations between two
  routed nets and 15 within one routed net, which sign-off's routing check and
  the DRC deck do not count; the stage reports them and leaves them.


What it says of the base's margin
---------------------------------

On the real spares, after the clean route, the credit paths lose 83.3 ps at SS
(+95.3 ps in the base, +12.0 ps in the revision, by the flow's extraction,
``flow/common/eco_timing.tcl``), against 24.1 ps in the trial, whose cells were
legalized where the patch wanted them. The cluster is 43 um wide, so the
compare tree's hops between spares are longer than the trial's, one input net
(``u_sweep/_0746_``) gains a load in a grid group, and the released neighbours
took another 4 ps. The base's 60 ps margin covered the loss, but 8.0 ps short
of the 20 ps asked for on top: a second base pass would keep about 105 ps on
these paths, or a tighter cluster would shorten the hops. It was not made.

Credit-cap top and flat timing
------------------------------

``make top-ecorev`` (cb4562e) writes the revision slice's views, one session a
corner, reports the base top's final database against them and streams it with
the revision's slice GDS. ``make check-ecorev-layout`` finds the revision's top
database equal to the base top's byte for byte, and its broken case fails.

``make flat-timing-eco`` times both levels of the revision flat, with the final
netlists and extracted SPEF of the revision's slice (six copies) and top::

    Flat timing at the final stage, in ps
    | mode  | corner | setup WNS | setup TNS | count | hold WNS | hold TNS | count | balance | verdict
    | func  | fast   |     340.8 |       0.0 |     0 |      7.4 |      0.0 |     0 |   +28.9 | PASS
    | func  | slow   |      15.4 |       0.0 |     0 |     18.2 |      0.0 |     0 |   +53.1 | PASS
    | shift | fast   |    1054.7 |       0.0 |     0 |     10.5 |      0.0 |     0 |   +31.6 | PASS
    | shift | slow   |     904.9 |       0.0 |     0 |     11.7 |      0.0 |     0 |   +54.3 | PASS

``signoff run --record signoff/lucuma_sch-eco.toml -j 10`` at cb4562e, after
the slice's passing run (06:56 to 07:31 UTC)::

    PASS  lock, placement, size, structure, design, grid, parasitics,
          electrical, slack, corners, crossings, equiv, macros, clocks,
          constrained, exceptions, power, sdc, gatesim, bench, routing,
          coverage, ir, lvs, rtl, mutants, drc, levels, goals
    SIGNOFF PASS lucuma_sch-eco: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Setup +142.5 ps at SS and hold +7.4 ps at FF in both modes, port register
skew 47.6 ps, clock slew 24.8 ps, IR drop 0.87 %, 204.1 mW, mutants 96.7 %.

Layers
------

``make gds-layers`` compares the revision's GDS with the base slice's, layer by
layer (tiled XOR) and by placed cells, on the stage's GDS of cb4562e (the
layers that differ; every other layer reads "same")::

    | layer     | layer_datatype | group | shapes_a | shapes_b | xor_um2 | result  | allowed
    | M1        | 19/0           | M1/V0 | 766490   | 766549   | 0.0415  | differs | yes
    | M2        | 20/0           | metal | 753014   | 754370   | 9.5675  | differs | yes
    | V1        | 21/0           | via   | 1349160  | 1349219  | 0.3470  | differs | yes
    | V2        | 25/0           | via   | 311252   | 312113   | 0.8557  | differs | yes
    | M3        | 30/0           | metal | 600045   | 602250   | 17.3431 | differs | yes
    | V3        | 35/0           | via   | 92630    | 93171    | 0.5154  | differs | yes
    | M4        | 40/0           | metal | 162298   | 163687   | 15.2538 | differs | yes
    | V4        | 45/0           | via   | 33510    | 33818    | 0.2822  | differs | yes
    | M5        | 50/0           | metal | 40226    | 41194    | 9.3690  | differs | yes
    | V5        | 55/0           | via   | 7103     | 7392     | 0.2435  | differs | yes
    | M6        | 60/0           | metal | 8221     | 8660     | 15.3607 | differs | yes
    instances: A 105767, B 105767 placed cells (router vias left out), 0 only in A, 0 only in B
    time: read 3.3 s, layers 124.2 s, instances 3.8 s, 2 threads
    gds-layers: PASS, 34 layers compared, 11 differ (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), all within metal,via, and the placed cells agree

Wells, diffusion, gate, the local interconnect (LIG, LISD), the Vt layers and
every placed cell are the same, so the two revisions share their base masks.
M1 differs by 0.04 um2 where the router reached a spare's pins. ``make
gds-layers-broken`` fails on an LISD box added to the base GDS, as it must.

The blocks' GDS, base top against credit-cap top, compared the same way
(``make gds-layers-top``, 18 minutes at 2 threads): the same eleven layers
differ, six times the slice's area (M3 104.1 um2 of XOR, M6 92.2 um2), M7 to
M9 and V6 to V8 are the same, and the 762,968 placed cells agree::

    gds-layers: PASS, 44 layers compared, 11 differ (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), all within metal,via, and the placed cells agree
