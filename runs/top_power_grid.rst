Top power grid and the slices' power
====================================

Sign-off of the top (1b2c0e2) read a static IR drop of 3.43 % on VDD and
3.45 % on VSS against the top's 1.5 % share. Two things were behind it: the
power that sign-off gave each slice, and the top's grid over the slices.

Slice power
-----------

Sign-off 1.6d gives a hardened block the power of its own run unless
``[power] macro_mw`` says otherwise. The slice's run reads 69.0 mW, of which
60.6 mW is the SRAMs' library power, 3.8 mW for each of its 16 SRAMs. The
statement of work sets the IR drop at 1.5 mW per SRAM, so the top's
configuration now draws each slice at its cells' 8.4 mW plus 16 x 1.5 mW, that
is 32.4 mW. A scratch sign-off run of the routed top (``--only power,ir``) with
that setting read::

  fail drop/VDD: 1.6114 % (at most 1.5), 11.3 mV at u_slice_2 (393.093, 54.627)
  fail drop/VSS: 1.6193 % (at most 1.5), 11.3 mV at u_slice_0 (82.053, 54.243)
  figures: power_mw=204.25

So the grid missed its share even at the specified power.

How sign-off loads a slice
--------------------------

Sign-off's analysis gives each pin shape of an instance a terminal at the
shape's centre and draws the instance's current through those terminals. A
slice's 17 VDD and 17 VSS pin straps on M6 run its whole width, so its current
enters the top's grid at the slice's centre line, and the drop depends on how
far the nearest M7 strap of the same net lies from that line. The three
columns of slices sit at different offsets to the 10.8 um strap pitch, and the
drop followed them:

=============  ==============  ===========  ===========
column         centre x (um)   VDD (mV)     VSS (mV)
=============  ==============  ===========  ===========
west           82.05           7.5          11.3
middle         237.57          10.2         9.5
east           393.09          11.3         7.8
=============  ==============  ===========  ===========

The project's own check spreads each slice's current over the vias under its
pins, from the slice's own current map, and feeds the top through 16 um
contacts every 50 um on M9. On the routed top it read 1.70 % and 1.90 %, also
over the share. Both analyses point at the same cause: too little M7 and M8
between the M9 straps and the slices' pins.

Grid change
-----------

M8 carries no signals, and the top routes few nets on M7 (29 M7 guides in the
first post-route ECO), so both layers can take twice the straps. The own check
on the floorplan databases of the same synthesis, with the slices at 32.4 mW:

========================================  ==========  ==========
grid                                      VDD         VSS
========================================  ==========  ==========
M7 and M8 at 10.8 um a net (before)       1.69 %      1.87 %
M7 at 5.4 um, M8 at 10.8 um               1.27 %      1.42 %
M7 and M8 at 5.4 um a net (adopted)       0.92 %      1.04 %
========================================  ==========  ==========

With both levels the adopted grid reads 1.17 % and 1.33 % against the 3 %
budget. M7 straps of 0.544 um now stand every 2.7 um, alternating VDD and VSS,
so that no slice's centre line lies more than 2.7 um from a strap of either
net. The top was rebuilt with the new grid from synthesis (the placement and
the clock tree came out as before: register clock arrivals at SS from 615.4 to
665.1 ps, mean 629.1 ps).

Routed results of the rebuilt top are in ``top_rebuild.rst``.
