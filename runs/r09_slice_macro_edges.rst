Slice macro edges and a wider M6 band
=====================================

The routed slice of r06 left five M4 spacing markers at the root SRAMs, and its abstract left
33.2% of the M6 tracks free against the specification's third. Both needed a new floorplan,
so they were fixed together and the slice was run again from the floorplan to its views
(``make slice-views``, 4 threads, detailed route at 8).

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
* M5 is blocked from 1 um inside each root SRAM's pin edge to 0.1 um outside it, split around
  the supply straps (16 strips).
* The M6 band is 0.42 of the slice height (16.83 to 73.65 um), with both edges between
  supply straps.

Outline and pins are unchanged; all 655 pin boxes compare equal with r06's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route
     - no overflow; slow setup -12.8 ps (TNS -0.30 ns) after repair; hold +24.7 ps slow,
       +14.9 ps fast; 39,922 cells, 57.2%
   * - Detailed route
     - 4,229 s, 16.5 GB; markers 10,165, 1,470, 1,038 ... 7, 1
   * - Timing ECO (11 SLVT swaps)
     - slow setup +10.1 ps, TNS 0; hold +19.0 ps slow, +2.8 ps fast
   * - Sign-off, partial (placement, lvs, electrical, slack, drc, routing)
     - all pass except routing; setup +10.1 ps slow, +201 ps fast; hold +12.2 ps slow,
       +2.9 ps fast (``scan_in[0]`` to a key intake register's SI)
   * - Free M6 tracks (own check)
     - abstract 752 of 2,181 (34.5%), layout 1,371 (62.9%)

The one marker left is an M4 short at ``store[7]``'s east edge, which has no pins. Net
``net6786`` crosses the gap between the rows on M4, climbs on M5 at x 98.940 um, 0.1 um inside
the edge, and drops a via to M4 at y 59.292 um inside the obstruction::

   violation type: Short
        srcs: net:net6786 inst:root_walk.store\[7\].ram.macro
        bbox = (98.978, 59.292) on Layer M4

It is the same move on a side edge without pins, so the strips now run along both side edges
of every root SRAM. That run had not finished when this record was written. Fast hold at
sign-off is +2.9 ps, thinner than r06's +6.8 ps. The DRC deck checked 48 of 238 windows.
