The top's detailed route on the 780 x 390 um die, and where its violations sit
==============================================================================

This round ran the top's detailed route on the floorplan of commit 8a3f74e (die 780 x 390 um,
north strip 74.5 um) and read where the router leaves its violations.

Start
-----

The build folder of r15 was still on the machine. The top's stages up to its global route were
taken from r15's 780 x 390 um trial (its own build folder) instead of being run again: that
trial's floorplan script was commit 7027b95's with the die's width and height changed, and the
script of commit 8a3f74e differs from it only in its comment. The trial's floorplan stamp equals
the hash of the first script; the stamp was set to the hash of the committed one, and make then
found every later stage of the top up to date (their stamps hash the databases themselves). The
figures of the top through global route are therefore r15's trial figures: placed -67.1 ps,
tree -12.2 ps, global route -56.0 ps (TNS -7.9 ns) after repair with 107 of overflow.

Detailed route
--------------

``make top-route`` (commit 3d435dd, 14 threads, 64 iterations at most) ran beside the trials below
(4 threads) and was stopped in its eighth iteration (iteration 7), when the session had no time left for
the stages after it:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - r15, 740 x 370 um
   * - 0
     - 69,740
     - 59.7
     - 79,430
   * - 1
     - 31,527
     - 54.2
     - 37,150
   * - 2
     - 32,120
     - 22.3
     - \-
   * - 3
     - 15,312
     - 38.4
     - \-
   * - 4
     - 10,959
     - 32.1
     - \-
   * - 5
     - 8,572
     - 35.0
     - \-
   * - 6
     - 6,946
     - 37.0
     - \-

After iteration 6, 6,564 of the 6,946 markers lie in the north strip, 4,860 and 1,519 of them
at the two places described below, and 379 in the middle channel. Each iteration removed about
a fifth of what was left; at that rate the route would need many more hours.

Where the violations are
------------------------

The markers that the router wrote after its fourth and sixth iterations
(``route_drc.rpt-3.rpt``, ``route_drc.rpt-5.rpt``), by region (slice columns from x 107.6 um):

.. list-table::
   :header-rows: 1

   * - Region
     - After iteration 3
     - After iteration 5
   * - north strip (y above 313.3 um)
     - 14,693
     - 8,163
   * - middle channel
     - 482
     - 400
   * - south strip
     - 127
     - 7
   * - west strip
     - 9
     - 1
   * - column channels, over the slices
     - 1
     - 1

After iteration 5, 380 of the middle channel's 400 markers lie at x 260 to 280 um, beside
the place where the global route overflowed (x 250 to 270 um, r15).

In the north strip after iteration 3 the rules are end-of-line keep-out (6,472), shorts
(3,665), metal spacing (1,852), end of line (1,465) and cut spacing (877). The taller strip did
not spread them along it, as the 54.5 um strip of r15 had: they gather at two places, x 360 to
440 um (9,830 markers after iteration 3) and x 520 to 600 um (4,163), nearly all in the
strip's lower half (y 315 to 350 um), where the crossbar's cells lie. After iteration 5 the
same places hold 5,938 and 1,978 of the strip's 8,163 markers. By 20 um bins after
iteration 3:

.. list-table::
   :header-rows: 1

   * - 20 um bin (x, y in um)
     - Markers after iteration 3
     - Cell area at global route
     - Cell pins
   * - 360-380, 320-340
     - 2,873
     - 62%
     - 9,114
   * - 380-400, 320-340
     - 2,343
     - 52%
     - 9,336
   * - 560-580, 320-340
     - 1,777
     - 40%
     - 6,409
   * - 360-380, 340-360
     - 1,401
     - 48%
     - 6,551
   * - 400-420, 320-340
     - 995
     - 43%
     - 7,065

Over the bins of the strip (y from 300 um), the markers rise with the cells' density:

.. list-table::
   :header-rows: 1

   * - Cell area of the bin
     - Bins
     - Markers
     - Markers a bin
   * - below 10%
     - 136
     - 190
     - 1.4
   * - 10 to 20%
     - 21
     - 1,042
     - 50
   * - 20 to 30%
     - 16
     - 2,089
     - 131
   * - 30 to 40%
     - 8
     - 2,973
     - 372
   * - 40 to 50%
     - 4
     - 3,128
     - 782
   * - 50 to 60%
     - 3
     - 2,392
     - 797
   * - 60 to 70%
     - 2
     - 2,880
     - 1,440

But density is not the whole cause. Along the die's north edge the strip has dense clumps too
(at x 340 to 380 um, port 1's input register of the crossbar), and they are clean. In 20 um bins with at least 30% of cell area, after
iteration 5:

.. list-table::
   :header-rows: 1

   * - Band of the north strip
     - Bins at 30% or more
     - Their cell area
     - Their markers
   * - y 310 to 330 um (just above the north row's pins)
     - 8
     - 36 to 56%
     - 4,304
   * - y 330 to 350 um
     - 5
     - 30 to 74%
     - 3,101
   * - y 350 to 370 um
     - 3
     - 31 to 50%
     - 68
   * - y 370 to 390 um (the die's north edge)
     - 4
     - 39 to 70%
     - 3

The violations sit where dense cells lie in the lower half of the strip, the band through
which the wires to and from the slices' north-edge pins (256-bit response beats into each
slice, requests out of it) run along the row and drop into the pins.

The two places are where the floorplan fixes the crossbar output registers of the south row's
slices of columns 1 and 2 (in every other row above the north slice, 88 to 158 um from the
column's west edge, section "South row feeds" of the floorplan script), and where the placer
gathers the crossbar's logic, midway between the four ports. In the same window of each
column (y 313.3 to 345 um), after iteration 5:

.. list-table::
   :header-rows: 1

   * - Column (window x in um)
     - Cell area
     - Markers
   * - 0 (195.6 to 265.6)
     - 21%
     - 14
   * - 1 (365.7 to 435.7)
     - 50%
     - 5,450
   * - 2 (535.7 to 605.7)
     - 33%
     - 1,953
   * - 3 (705.8 to 775.8)
     - 6%
     - 0

The middle columns also carry the most wire along the strip, since every port's bus crosses
them on its way to the far slices.

.. image:: pictures/acl_top_route_markers.png
   :width: 680
   :alt: North strip from x 100 to 780 um and y 280 to 390 um in 2 um bins: cells' density in grey, router markers in red, gathered in two clumps just above the north row of slices

``make picture-top-markers`` draws it (``flow/cell_positions.tcl`` and
``scripts/marker_map.py``, from ``5_1_global_route.odb`` and ``route_drc.rpt-5.rpt``): grey
is the cells' density in 2 um bins, red the router's markers after iteration 5; the slices'
north edge is the lower edge of the grey band.

The first place (x 360 to 400 um, 6,078 cells in a 40 x 35 um box, 63% of its area) holds,
among the cells whose names tell their unit, port 0's input register of the crossbar, the
request arbiters of all four ports with the slices' request address registers
(``away_addr``), slice response data registers and the clock balance's delay buffers; the second
(x 560 to 600 um, 28%) holds slice response data registers with their 256-bit buses into the
slices' north pins. Between them (x 440 to 480 um) the strip holds 6% of cells and the router
left 2 markers. The strip is wide enough for its wires; the violations sit where the
timing-driven placer packs the crossbar's cells at its target density of 60% and the port
buses pass over them on M2 to M5.

Why the placer packs them
-------------------------

Each port's input register feeds its head's slice field to the round-robin arbiters of all
eight slices, and their grants come back as the head's ready, which selects the next value of
the register's 267 bits. That loop runs in one cycle across the crossbar, and the placer keeps
its cells close to meet it.

A trial in a separate checkout and build folder gave the top alone a target density of 0.30
(a ``PLACE_DENSITY`` override in the global placement script, set from the Makefile for the
top only; the slice's global placement, run again with the changed script, came out
byte-identical). It ran from the same floorplan:

.. list-table::
   :header-rows: 1

   * - Stage (SS, ideal clocks)
     - Target 0.60 (flow)
     - Target 0.30 (trial)
   * - global placement
     - -109.1 ps
     - -1,523.0 ps
   * - detailed placement
     - -67.1 ps (TNS -3.0 ns)
     - -1,359.2 ps (TNS -4,569.9 ns)

The trial's worst path is that loop: from port 1's input register (``out_data[264]``, a bit of
the head's slice field) through 19 cells to the same register's ``out_data[63]``, arriving at
2,461.7 ps. Spread at half the density, its nets load the x1 cells with up to 35 fF (69.5 fF on
a buffer of fanout 36), and the loop costs over a nanosecond. The trial was stopped after its detailed placement and not taken into the flow.

A band above the north row
--------------------------

A second trial kept the placer's logic out of the lowest 35 um of the north strip over the
slice columns (soft blockages over those rows, as the floorplan already has over the column
channels) and stood the south row's crossbar output registers above the band. From the
floorplan to detailed placement, beside the route (4 threads):

.. list-table::
   :header-rows: 1

   * - Stage (SS, ideal clocks)
     - Flow
     - 35 um band (trial)
   * - global placement
     - -109.1 ps
     - -354.1 ps (TNS -18.5 ns)
   * - detailed placement
     - -67.1 ps (TNS -3.0 ns)
     - -140.3 ps (TNS -9.1 ns)
   * - cells, cell area
     - 65,756, 7,679 um2
     - 66,578, 7,854 um2

Cell area over the slice columns, by band of the north strip (the four columns' shares):

.. list-table::
   :header-rows: 1

   * - Band (y in um)
     - Flow
     - 35 um band (trial)
   * - 313.3 to 330
     - 13, 31, 29, 12%
     - 1, 1, 1, 1%
   * - 330 to 348.3
     - 5, 20, 8, 8%
     - 0, 0, 0, 0%
   * - 348.3 to 368
     - 1, 8, 7, 3%
     - 13, 39, 40, 11%
   * - 368 to 390
     - 1, 10, 6, 6%
     - 4, 19, 11, 9%

The band empties as meant, and the cells of columns 1 and 2 gather just above it at about 40%.
The trial's worst path runs from a slice's request ready flag (``slice_req_ready[7]_reg``) to
port 3's request address register, a path that the band lengthens. The band is not routed;
whether its upper edge routes clean is open. It is committed as an option of the floorplan
(``TOP_NORTH_BAND``, in um; 0, the default, leaves the strip as before).

Reproducibility of the top's floorplan
--------------------------------------

Run again from the same inputs, the top's floorplan did not come out byte-identical: 322 cells
of the south row's key and configuration registers stood in other places. The script sorted the
key repeaters by their database handles, whose order changes from run to run. It now sorts them
by name, and two runs from the same inputs then gave identical databases. The top's stages of
r15 and r16 came from the handle-sorted script, so a clean build places those registers in
another order.

What follows
------------

- A uniform lower density is out. The violations call for fewer cells in the band just above
  the north row at columns 1 and 2, without stretching the arbitration loop. Changes that the
  figures above support, to be judged at placement and global route: the south row's crossbar
  output registers of the middle columns spread over more rows or moved up the strip, the
  placer's cells kept out of the band's lower part (a placement blockage; the strip's upper
  part, where dense clumps route clean, keeps them), and the loop's slice decode taken out of
  the one-cycle loop (the input register holding a one-hot slice select, written as the head is
  loaded), so that the crossbar's cells may sit further apart. The last is an RTL change to a
  frozen design, which this report gives the reason for; it needs the bench and the mutants
  again.
- The top's ECO stages, GDS, sign-off run, flat timing and scan shift still wait for a routed
  top.
