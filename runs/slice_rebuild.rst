Slice rebuilt with whole SRAM supplies, calibrated wire estimates and a final-grant hold budget
===============================================================================================

The slice was rebuilt from synthesis with ``make slice-final`` at commit 4fb1b0b
(8 threads), from an empty stage history. Three changes since the signed-off
slice of 69475e4 went into it:

- the SRAM grid's halo in y is 0.1 um (4c65b49), under half the 0.288 um stack
  gap, so that the grids of a credit stack no longer clip each other's straps;
- the wire estimates are scaled to extraction (``flow/sch_slice/parasitics.tcl``);
- ``fin_out`` keeps a minimum delay of 40 ps past the mean clock arrival
  (``constraints/sch_slice.sdc``), because the final grants go straight into the
  top's crossbar registers.

Supplies from the floorplan on
------------------------------

The final stage's supply links found nothing to do::

    Power links: 131 reserve blockages filled
    Power links: 0 straps extended

In the closure pass the same step extended 130 straps of four credit SRAMs that
the neighbouring grids had clipped. The strap links are therefore no longer
needed. They stay in ``flow/sch_slice/power_links.tcl`` for this run, because
removing them changes the final stage's inputs and makes ``make`` redo that stage
and the top after it; the reserve fill in the same script is still needed.

Wire estimates
--------------

``make slice-rc-correlation`` compares the placement estimate of every net of the
routed slice with its extraction (``scripts/rc_correlation.tcl`` and
``scripts/rc_correlation.py``), as totals over all nets and as medians of the
per-net ratios, extracted over estimated:

.. list-table::
   :header-rows: 1

   * - nets
     - figure
     - routed slice of 69475e4, platform estimates
     - routed slice of 4fb1b0b, scaled estimates
   * - signal (50,832 and 50,955)
     - capacitance, total (median)
     - 1.091 (0.992)
     - 0.986 (0.909)
   * - signal
     - resistance, total (median)
     - 1.500 (1.733)
     - 1.081 (1.367)
   * - clock (492 and 483)
     - capacitance, total (median)
     - 0.939 (0.949)
     - 0.905 (0.895)
   * - clock
     - resistance, total (median)
     - 1.481 (1.608)
     - 1.179 (1.242)

The signal estimate took 1.50 times the resistance and 1.09 times the
capacitance, the clock estimate (M5) 1.48 and 0.94. Repair before routing now
aims at figures close to the routed ones, and setup no longer falls between the
tree and the end:

.. list-table::
   :header-rows: 1

   * - stage (setup WNS at SS, hold WNS at FF)
     - closure pass (69475e4)
     - this run (4fb1b0b)
   * - after the tree's repair
     - +1.5 ps, +19.8 ps
     - 0.0 ps, +20.0 ps
   * - global route
     - -27.0 ps, +19.9 ps
     - +6.7 ps, +20.0 ps
   * - final, before the setup ECO
     - -28.0 ps, +12.6 ps
     - +13.7 ps, +13.3 ps
   * - final, after the setup ECO
     - +16.0 ps, +12.7 ps
     - +13.7 ps, +13.3 ps (no swap: the ECO's own reading was +22.1 ps, over its 20 ps margin)

Detailed routing ended with 0 violations after 87 minutes. The slice has 50,940
standard cells (50,831 in the closure pass).

Sign-off
--------

The whole ``signoff run --record`` of this slice gave::

    SIGNOFF PASS sch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - closure pass (69475e4)
     - this run (4fb1b0b)
   * - setup at SS, hold at FF
     - +18.0 ps, +12.8 ps
     - +10.5 ps, +13.3 ps
   * - IR drop (sign-off)
     - 1.44 %
     - 0.72 %
   * - clock skew, port skew
     - -
     - 53.0 ps, 30.4 ps
   * - power
     - 69.0 mW
     - 69.0 mW

The project's own checks on this slice pass: scan flush through 20 chains,
four-state reset, check-final (SLVT 13.8 %) and IR drop (0.24 % and 0.29 %,
with 1.5 mW per SRAM); each broken twin fails as it must.
