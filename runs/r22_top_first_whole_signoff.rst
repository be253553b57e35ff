The top's ECO chain on the strips' half grid, and its first whole sign-off run
==============================================================================

This round took r21's trial layout (every other M7 strap pair in the strips,
``TOP_STRIP_PAIR_STEP=2``) from its two-iteration route through the ECO stages, the final
stage and GDS, and ran the sign-off command over the whole top for the first time to a verdict.
The slice was routed again and passed its whole sign-off run.

Flow changes
------------

- ``TOP_STRIP_PAIR_STEP`` is 2 by default. The route stage runs the router's first two
  iterations (``TOP_ROUTE_ITERATIONS=1``), the two that route every net again; the hold ECO's
  route carries on from the routed wires, to iteration 16 at most (``TOP_ECO_ROUTE_ITERATIONS``),
  since the router's iteration 17 routes every net again. With these defaults every stage of
  r21's trial up to its route stayed current (the floorplan stage ran again for its stamp and
  wrote a byte-identical database).
- Hold ECO: a FIRM cell that the repair resizes is legalized like a new one. On this database
  ``repair_design`` made eleven of the floorplan's anchored INVx2 cells INVx3 in place; the
  legalizer does not move FIRM cells and left them overlapping (DPL-0033), which stopped the
  first attempt of the stage.
- ``make picture-top-final`` draws the routed top.
- The four-state reset simulation (``scripts/own/xprop.sh``) had not compiled since the result
  merge's concurrent assertions went in (commit 5b0fd4b): Icarus 13 stops on them, and the
  script then failed with status 2 and no message, because its search for unreadable files
  found none. It now compiles the assertion forms that Icarus supports and leaves the rest to the
  bench, and a compile that fails with no file named still fails with the compiler's log.

The layout of the whole run below comes from commit 0c86ee7 (``make top-final
TOP_ECO_ROUTE_ITERATIONS=0``). Of the later commits of this round, 19bb889 changes the hold ECO's
route layers, so ``make top-final`` runs that stage and the ones after it again, and 642e1a7 the
reset simulation's script.

Slice
-----

``make slice-views`` from the slice's global route (8 threads for the route): the detailed route
left 10,352, 1,577, 1,107, 24 and 0 violations in 59.7 minutes (peak 17.4 GB); the ECO, final
stage and views reproduced r15's figures (setup +10.48 ps in the flow). The whole sign-off run
(``signoff run -j 2 signoff/acl_slice.toml``, 55 minutes, beside the top's ECO stages) ended::

    SIGNOFF PASS acl_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with the figures of ``runs/signoff.csv`` (record 17 of 17). lock was not applicable only because
the run was made from a second checkout outside the project's folder, where the locked limits
are not found; ``signoff run --only lock`` on the main checkout compares them.

Top, setup ECO
--------------

``make top-final`` with the defaults above (setup ECO at 4 threads, 7 minutes). On the extracted
route with 11,725 violations, before the swaps: setup -155.4 ps at SS (TNS -88.4 ns); after 954
LVT to SLVT swaps (24 other changes undone): -93.3 ps (TNS -1.1 ns), SLVT 1.36% of cells. The
worst path runs from ``slice_key_data[135]_reg`` along the south key feed to slice 7's
``key_data[7]``, with slews of 170 to 270 ps on its long nets.

Top, hold ECO and its route
---------------------------

The repair buffered 331 nets (168 buffers, 128 cells resized) on the slew and capacitance misses
and put in 383 hold buffers; 551 cells were added and 1,119 nets routed again.

On a routed database the router runs its iterations 0 to 2 incrementally: the nets that have
wires are left alone, so those iterations route only the nets without wires and find the
violations, and the repair around the markers starts at iteration 3. Iteration 0 took 31 minutes
beside the slice's sign-off run (25.8 minutes alone) and left 21,342 violations, against 11,725
after the route stage: the router counts every violation of the die again, and the nets routed
again add theirs. Iteration 1 was on course for about 25 minutes with nothing to route. With
iterations 1 and 2 at about 50 minutes and up to fourteen repair iterations after them, the
stage would have ended after this session; it was stopped in iteration 1 and run again with the
route capped at iteration 0 (``make top-final TOP_ECO_ROUTE_ITERATIONS=0``), so that the first
whole sign-off run could be made on the layout. That route repeated 21,342 violations; the stage
took 1,921 s, peak 32.5 GB.

Final stage: setup -94.0 ps at SS (TNS -1.3 ns), +118.7 ps at FF; hold +13.9 ps (SS) and -5.8 ps
(FF) with ``scan_en`` free; 88,142 cells with taps (fill left out), 10,299 um2. The GDS took 17 s.

.. image:: pictures/acl_top_final_r22.png
   :width: 700
   :alt: The routed top of r22: eight slices in two rows of four, the north strip's crossbar and port logic, the west strip's dispatch and merge, the south strip's feeds

Whole sign-off run of the top
-----------------------------

``signoff run -j 10 signoff/acl_top.toml`` on the final database and GDS, beside the project's own
checks below: 59 minutes, ending::

    SIGNOFF FAIL acl_top (not signed off): 13 passed; failed: mutants, equiv, rtl, structure, crossings, macros, parasitics, constrained; open: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

lock was not applicable for the reason given for the slice. Results by check:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - structure, crossings, equiv, rtl, macros, constrained
     - FAIL
     - every item passed but the pending row that was kept for it: these rows now go
   * - size, placement, bench, design, coverage, grid, corners, gatesim, power, exceptions, sdc
     - PASS
     -
   * - parasitics
     - FAIL
     - 6 of 72,082 loaded nets without full parasitics, the six open response data nets below
   * - electrical
     - OPEN
     - slew over 320 ps at 183 pins at SS (worst 480.5 ps, ``place37052/A``), 9 at TT, 8 at FF;
       r18: 1,719, 571 and 452
   * - slack
     - OPEN
     - setup -94.0 ps at SS (66 endpoints, -1.4 ns), the south key feed into slice 7; hold -5.8 ps
       at FF at one endpoint (``slice_rsp_data[995]_reg`` to ``away_addr[84]_reg/SI``)
   * - clocks
     - OPEN
     - port register skew 51.3 ps at SS against 50 ps (31 of 2,965 over; r18: 87.4 ps); clock slew
       111.0 ps at TT at 5 of 9,073 pins
   * - ir
     - OPEN
     - 8.96% on VDD (62.7 mV) and 3.22% on VSS (22.5 mV) against 2%; see below
   * - lvs
     - OPEN
     - 819 shorts (VDD to VSS among them), 6 opens; r18: 1,032 shorts
   * - mutants
     - FAIL
     - 24 of 30 caught: the survivors' proofs were killed for memory (Yosys exited with -9) beside
       the other checks; the test command's run on one core catches 27 of 30. A pending row for
       it failed the landing check, where the check passes, and was taken out again
   * - routing
     - OPEN
     - 20,545 violations (end-of-line keep-out on M2, M3 and M4: 4,668, 2,499 and 1,446; shorts
       on M3, M2 and M4: 2,103, 2,047 and 842) and the 6 opens; 2 shorts with VDD on M8
   * - drc
     - OPEN
     - 1,616 markers in 22 rules on 609 of the die's 3,042 windows of 10 um (59 minutes); the
       GDS holds every wire, via and cell of the database
   * - record
     - OPEN
     - ``runs/signoff.csv`` had no row for the top
   * - levels, goals
     - PASS
     - 245,879 cells over all levels

The six opens are response data nets (``slice_rsp_data[347]``, ``[958]``, ``[1333]``, ``[1877]``,
``[2019]``, ``[2020]``) whose M5 wire at the south row's north edge (y 161.708 um) does not reach
the slice's pin: the capped route left them so.

The supply's drop
-----------------

The first measurement of this grid. By region, the worst drop on the cells' M1 pins:

.. list-table::
   :header-rows: 1

   * - Region
     - VDD
     - VSS
   * - channel between the rows (y 161.7 to 173.8 um)
     - 62.7 mV at (148.7, 162.8)
     - 22.5 mV at (3.0, 168.5)
   * - west strip
     - 23.5 mV
     - 22.5 mV
   * - south strip
     - 23.1 mV
     - 20.0 mV
   * - north strip
     - 20.1 mV at (389.6, 351.8)
     - 19.3 mV

The limit is 14 mV. The channel's worst is a fault of the grid: each slice's grid of its own
(``-halo {1 1 1 1}``) makes pdngen cut the core grid's M7 straps 1 um short of the slice, so in
the channel between the rows the straps run from y 163.323 to 172.557 um and the rails of the
first and last row there (VDD at y 162.81 um) meet no stack over a whole slice's width; they are
fed only from the west strip and the channels between the columns, about 160 um apart. With one
pair every pitch and no M7 grid over the slices (``TOP_STRIP_PAIR_STEP=1``) the core grid's
straps are not cut there. Elsewhere the strips read 19 to 24 mV: r19 had read 10.4 mV (VDD) and
12.7 mV (VSS) on r18's layout with a pair every pitch and the present M8 and M9 grid, so the
second half of the stacks takes the strips over the limit, as the estimate in r21's record
expected in direction, if not in size.

Own checks on this layout
-------------------------

- ``make own-physical``: PASS at both levels (top: die 780 x 390 um, 2:1, 7 channels, widest
  12.00 um, no ``fakeram_256x128``).
- ``scripts/own/scan_shift.sh acl_top``: PASS, 36 chains of 73 to 3,000 flops, every one of the
  47,273 scan flops on a chain (7 minutes).
- ``make own-xprop``: PASS after the fix above, 12 control outputs known after each reset.
- ``make own-flat-timing``: FAIL. Functional SS setup -175.6 ps (TNS -2.6 ns), from
  ``slice_key_data[114]_reg`` into slice 6's ``key_intake.field_value[114]_reg``; functional FF
  hold -5.8 ps; shift SS and FF hold +32.6 and +8.7 ps; 6 loaded nets without parasitics (the
  opens) in every session; none of the 36 setup paths from the scan inputs is live in the
  functional mode.

The deck's markers gather around x 378 um in the north strip (M4.S.2 558, M4.AUX.3 178, M4.S.1
164, M6.S.1 138, V4 131, V5 88, M5.S.2 86), where the router's own markers were densest in r21.
Two rules point at the flow rather than the capped route: five markers on M8 shapes of the
signal net that the hold ECO's route took to M8 (it ran with the global route's layer range, M2
to M8; the stage now holds its detailed route to M2 to M7), and 14 V7 cuts of two VSS straps that
stand partly outside M7 at y 172.66 um, where the core grid's straps in the channel end 1 um
short of the north row (the cause of the channel's drop below); pdngen had removed 28 such via
arrays at that height and warned of each (PDN-0195).

Power at the workload: 492.3 mW, 434.5 mW of it the eight slices at their own run's 54.31 mW.
The figures of the checks that ``runs/signoff.csv`` holds were written afterwards by
``signoff run -j 12 signoff/acl_top.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same layout (16 figures, the same values as the whole run's), so the pending row for
record goes.

The fixed floorplan up to global route
--------------------------------------

``make top-global-route`` on main after commit ebd7ae5 (4 threads, beside the landing run of
CI): the placement is r21's to the digit (-81.9 ps after repair, the same report), since the
grid does not enter global placement. The clock balance padded 15 groups with 17 stages and
found every port register's leaf near the mean (851.2 ps). The first global route left an
overflow of 9 (10 entries in its congestion report), all on M6 at y 24 to 25 um along the south
row's edge pins, as in r21's trial; the stage's log prints no overflow for the incremental route
after repair;
setup -132.0 ps before repair and -50.3 ps after it (TNS -3.2 ns), against -77.6 ps (TNS
-46.6 ns) for r21's trial grid on the same placement; hold +7.8 ps (SS) and -2.8 ps (FF) before
the hold ECO. The stage took 1,867 s. This build has not been routed.

Decision
--------

Every other strap pair in the strips stays the default for routing: its route left the fewest
violations of any layout so far (11,725 after two iterations). Two of the grid's faults are
fixed in the floorplan (commit ebd7ae5), which has been run and checked at the floorplan stage
only: each column of slices gets a macro grid whose pairs stand in line with the core grid's,
and the macro grids keep their halo at the slices' sides only, so the core grid's straps in the
channel between the rows reach the slices' edges. Run on this round's netlist, the VDD straps
in that channel now run from y 162.783 um (r22: 163.323 um) and so meet the first row's rail at
162.81 um, pdngen warns of no removed via (r22: 28), and the stage's new checks pass: every
slice's pairs on the core grid's measured phase (the check failed on a planted 0.5 um offset)
and every V6 and V7 cut inside the M7 and M8 shapes of its net (it failed on the r22 halo, with
the 28 stranded VSS arrays at y 172.653 um). With a pair every pitch the stage writes a
byte-identical database. The strips' drop (19 to 24 mV against 14 mV) still needs more feed
than every other pair gives: wider M8 and M9 straps, or a denser M2 to M7 feed outside the
crossbar's dense region. The route itself needs its
repair iterations: the hold ECO's route, uncapped, spends about an hour in its three incremental
iterations before it repairs anything, so the next route to convergence runs in a session of
its own, followed by the final stage and a whole sign-off run.
