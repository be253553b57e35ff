Slice macro edges and a wider M6 band
=====================================

The routed slice of r06 left five M4 spacing markers at the root SRAMs, and its abstract left
33.2% of the M6 tracks free against the specification's third. Both needed a new floorplan,
so they were fixed together and the slice was run twice from the floorplan to its views
(``make slice-views``, 4 threads, detailed route at 8). The second run is the one adopted.

Causes
------

The three shorts of r06's second run (macro rows 2.16 um apart) were all the same move. The
router ran M5 just inside ``store[2]``'s pin edge, where the SRAM has no M5 obstruction
(x 72.204 to 72.300 um against an edge at 72.320 um), dropped a via to M4 inside the M4
obstruction and jogged out across the edge. The old marker at ``store[6]`` was the same move
just outside the edge, with the via 0.053 um from the obstruction against 0.072 um needed.
Pin access itself was clean: all 1,598 access points of the SRAM pins are planar M4.

Fixes
-----

* The macro rows stand eight cell rows (2.16 um) apart, a whole number of M4 tracks, so the
  upper row's pins stay on track and the halos leave no cell row in the gap.
* M5 is blocked from 1 um inside each root SRAM's side edges to 0.1 um outside them, split
  around the supply straps. The first run had the strips on the pin edges only.
* The M6 band is 0.42 of the slice height (16.83 to 73.65 um), with both edges between
  supply straps.

Outline and pins are unchanged; all 655 pin boxes compare equal with r06's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - First run (strips on the pin edges)
     - Second run (strips on both side edges)
   * - Global route
     - no overflow; setup -12.8 ps (TNS -0.30 ns) after repair
     - no overflow; setup -10.5 ps (TNS -0.19 ns) after repair
   * - Detailed route
     - 4,229 s, 16.5 GB; markers 10,165, 1,470, 1,038 ... 7, 1
     - 3,187 s, 17.2 GB peak; 0 markers
   * - Timing ECO (SLVT swaps)
     - 11 swaps; setup +10.1 ps; hold +19.0 ps slow, +2.8 ps fast
     - 12 swaps; setup +10.5 ps; hold +11.3 ps slow, +2.5 ps fast
   * - Cells, utilization
     - 39,922, 57.2%
     - 39,882, 57.2% (cell area 4,876 um2)

Fast hold is the flow's figure with ``scan_en`` free. Sign-off of the first run (placement,
lvs, electrical, slack, drc and routing only) passed all but routing, with setup +10.1 ps at
SS and hold +2.9 ps at FF (``scan_in[0]`` to a key intake register's SI). Its one marker was
an M4 short at ``store[7]``'s east edge, which has no pins: net ``net6786`` crossed the gap
between the rows on M4, climbed on M5 at x 98.940 um, 0.1 um inside the edge, and dropped a
via into the obstruction at y 59.292 um::

   violation type: Short
        srcs: net:net6786 inst:root_walk.store\[7\].ram.macro
        bbox = (98.978, 59.292) on Layer M4

That is the same move on an edge without pins, hence the strips on both side edges in the
second run. With the band at 0.42 of the height, the second run's abstract leaves 752 of
2,181 M6 tracks free (34.5%) and its layout 1,365 (62.6%), both by
``scripts/own/physical.tcl``; no slice signal wire runs in the band (1,789 M6 wire points in
all). SLVT cells are 12 of 36,256. A whole sign-off run of the second run (``signoff run -j 4 signoff/acl_slice.toml
--record``) says SIGNOFF PASS with 27 checks: setup +10.5 ps at SS, hold +8.7 ps at SS and
+3.0 ps at FF, IR drop 0.56%, power 54.1 mW, clock insertion 295 ps with 65 ps of skew, no
router markers and no DRC violations. Its figures are in ``runs/signoff.csv``. A first whole
run failed only on the pending row of the old M4 markers, under which nothing failed any more. Fast hold is thinner than r06's +6.8 ps. The DRC deck checks 48 of 238
windows.
