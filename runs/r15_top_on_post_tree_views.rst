The top on the slice's post-tree views, the slice signed off again, a taller north strip
========================================================================================

The build folder of r14 was lost with its machine, so this round rebuilt both levels from a
clean checkout (commit ca88dea and the flow change below) on a new machine of the same kind
(15 cores, 47 GB), with the sign-off command at version 1.6d.

The flow change
---------------

On a clean build r14 started the top only once the slice had its hand-off views, about two
hours in, and the top's detailed route began after three and a half. Commit 7027b95 builds
the top's floorplan, placement, tree and routes against views written from the slice after its
own tree (``4_cts.odb``, propagated clock, placement estimates), which exist about 15 minutes
into the slice's flow. The top's ECO stages and its sign-off read the routed slice's views.
The top's detailed route then began 2 hours 35 minutes after the start, against about 3 hours 40
minutes in r14.

The two sets of views differ in the slice's clock tree paths:

.. list-table::
   :header-rows: 1

   * - View
     - SS min / max
     - FF min / max
   * - after the slice's tree (placement estimates)
     - 263.9 / 354.1 ps
     - 148.9 / 239.1 ps
   * - routed slice
     - 241.0 / 315.2 ps
     - 130.0 / 201.1 ps

So the top balances its tree on a slice insertion of 309.0 ps at SS (the mean of the first
pair), while the routed slice gives 278.1 ps. The slice's registers therefore sit about 31 ps
earlier against the top's than the tree intended, which costs setup on paths into the slice
and hold on paths out of it. The ECO stages see this with the routed views; they have not run
yet (see below).

The abstract LEFs of the two sets are not identical: the obstructions on the threshold implant
layers (LVTN, LVTP, SLVTN, SLVTP) follow the cells below, and the routed slice has its fillers
and SLVT cells. On every routing and cut layer and every pin the two agree. The top's ECO stage
now starts with ``scripts/same_abstract.sh``, which compares them with the implant layers left
out. It passed on this build, and failed (exit 1) on a copy with one pin shape of
``key_data[0]`` moved by 0.144 um and on a missing file.

Slice
-----

``make slice-views`` reproduced r14: setup +10.5 ps, hold +11.3 ps (SS) and +2.5 ps (FF) in
the flow, 39,882 cells, 10,352 router violations after the first iteration and none after
the fifth.

The whole sign-off run (``signoff run -j 2 signoff/acl_slice.toml``, 100 minutes beside the top's stages) passed 27
checks, gate simulation included, and failed ``record`` alone::

    FAIL  record       16 of 17 items passed, 0 s
            fail bench_response_to_request_cycles: 5, recorded as 4 (within 0.08)

``runs/signoff.csv`` still held the r09 figures, from before the crossbar's output register
of r11. It now holds this run's (commit 7fe2879).

A second whole run on commit 7fe2879 (100 minutes, also beside the top's stages) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, floorplan to global route
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 20 14

   * - Stage (SS unless noted)
     - Setup WNS
     - TNS
     - Hold SS / FF
     - Cells
   * - placement (ideal clocks)
     - -109.9 ps
     - -4.8 ns
     - \-
     - 62,438
   * - tree
     - -49.9 ps
     - -2.6 ns
     - +16.4 / +11.0 ps
     - 80,802
   * - global route, before repair
     - -307.8 ps
     - -320.6 ns
     - -23.8 / -39.1 ps
     - \-
   * - global route, after repair
     - -81.4 ps
     - -55.9 ns
     - -23.8 / -39.0 ps
     - 81,565

Against r14 (-73.0, -35.2 and -24.5 ps at the same stages) every figure is worse. The views
are the only input that changed, and the top's placement has moved by up to 200 ps between
runs whose inputs differed in a few gates, so the part due to the views is not known. The
worst path after repair lies inside port 0's input register of the crossbar (``out_valid``
to ``skid_data[41]``), with its launch clock at 908.3 ps and its capture clock at 805.3 ps:
103 ps of skew between two registers of one unit, which the leaf balance did not remove.
Mean insertion after the tree was 781.1 ps (SS) and 513.7 ps (FF). The global route left 49
of overflow (M2 17, M3 4, M4 13, M6 15), 39 of it where the middle channel meets the west
strip (x 70 to 100 um, y 160 to 175 um).

Top, detailed route
-------------------

``make top-final`` ran the detailed route at 14 threads, beside the slice's sign-off runs and
the trials below. The first iteration took 68.6 minutes (peak 27.2 GB) and left 79,430
violations, the second 85.2 minutes and 37,150 (r14: 80,261 and 35,666 at 12 threads). The
run was stopped early in its third iteration, since at that rate it could not converge in the
session, and its cores went to the trials below.

The router wrote its violations from the second iteration on (``route_drc.rpt-1.rpt``). Of the
30,498 markers there, 27,186 lie in the north strip, 1,811 in the south strip, 762 in the
west strip, 738 in the middle channel, one in a column channel and none over the slices:

.. list-table::
   :header-rows: 1

   * - North strip, by layer
     - Markers
     - North strip, by rule
     - Markers
   * - M2
     - 10,067
     - end-of-line keep-out
     - 8,812
   * - M3
     - 7,764
     - short
     - 6,676
   * - M4
     - 4,592
     - metal spacing
     - 5,302
   * - M5
     - 1,863
     - end of line
     - 3,721
   * - V3, V4
     - 1,064, 769
     - cut spacing table
     - 1,850

The north strip (54.5 um) holds the port registers, arbiters and crossbar, and the four
267-bit port buses run along it to the multiplexers of all eight slices. Its horizontal
tracks are on M2, M4 and M6 only (M7 is vertical), and the global router, with 10% of M2 to
M6 kept, packed them until the detailed router could not place the wires beside the cells'
pins. The strip is too narrow for its wires, not for its cells (a 10 um bin holds at most 65%
of cell area at placement).

Global route trials for the next floorplan
------------------------------------------

**More tracks kept on the low layers.** A global route of this build's balanced tree
(``5_0_clock_balance.odb``) with 60%, 45% and 20% of M2, M3 and M4 kept for the detailed
router (M5 and M6 at 10% as in the flow) left 12,888 of overflow (M2 2,656, M4 3,360, M6
6,658), 7,705 of it in the north strip and 3,771 over the slices, against 49 with the flow's
settings. The strip's horizontal wires then had nowhere to go, so at this die the low layers
cannot be spared.

**A taller north strip.** The die was made 780 x 390 um (still 2:1), with the slices, the
channels and the south strip as before, which gives a north strip of 74.5 um (was 54.5) and a
west strip of 105.5 um (was 65.5), and 190 bumps in the sign-off configuration (was 162). It ran from
the floorplan with the same views, in a separate checkout and build folder:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (SS)
     - 740 x 370 um
     - 780 x 390 um
     - r14, 740 x 370 um
   * - placement (ideal clocks)
     - -109.9 ps (-4.8 ns)
     - -67.1 ps (-3.0 ns)
     - -73.0 ps (-13.0 ns)
   * - tree, setup
     - -49.9 ps (-2.6 ns)
     - -12.2 ps (-0.09 ns)
     - -35.2 ps (-1.9 ns)
   * - tree, hold SS / FF
     - +16.4 / +11.0 ps
     - +15.8 / +14.8 ps
     - +26.0 / +14.7 ps
   * - tree, mean insertion SS / FF
     - 781.1 / 513.7 ps
     - 796.1 / 527.0 ps
     - 786.5 / 516.5 ps
   * - cells after the tree
     - 80,802
     - 82,762
     - 82,101

Its global route left 107 of overflow (M2 46, M4 16, M5 1, M6 44), all of it in the middle
channel but 3, most of it at x 250 to 270 um, where the middle channel meets the channel east
of the first column, and none in the north strip. Overall M2 and M4 were 20.5% used (27.1% and
27.8% at 740 x 370 um). Before repair setup read -213.4 ps (TNS -216.7 ns; -307.8 ps and
-320.6 ns at 740 x 370 um). After repair it read -56.0 ps (TNS -7.9 ns; -81.4 ps and -55.9 ns),
with hold -30.8 ps (SS) and -35.9 ps (FF), 83,550 cells and 9,819 um2 of cells. The stage took
89 minutes. The worst path again starts at a crossbar input register's ``out_valid``
(port 3), this time ending at ``slice_rsp_data[376]``.

The taller die is now the floorplan (commit 8a3f74e), on the evidence of the detailed
route's markers at 740 x 370 um and of the placed and tree figures above. Its detailed route has
not been run.

Not run or not finished
-----------------------

- The top's detailed route to convergence, and after it the ECO stages with the routed slice's
  views, the final stage, GDS, the top's sign-off run, flat timing and the scan shift through the
  top's chains. ``make signoff`` has not been run.
- How much of the 740 x 370 um top's loss against r14 comes from the views and how much from
  placement noise was not separated.
- The 31 ps offset between the two views' slice insertion has not been corrected; its effect
  shows only in the ECO stages, which have not run on this build.
