Run table
=========

One row per run that reached a stage worth recording. Timing is at the slow corner (SS,
0.63 V, 100 C, LVT) with the 5% derates and the 30 ps setup uncertainty; before the clock
tree the clocks are ideal. Hold is given once a tree exists. Area is standard-cell area
(macros excluded). A dash means the stage has no such figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - dd0f2a7
     - acl_slice
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,598
   * - r01
     - dd0f2a7
     - acl_top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,902
   * - r02
     - dd0f2a7
     - acl_slice
     - detailed placement
     - -63
     - -1.43
     - \-
     - \-
     - \-
     - 4,283
   * - r02
     - fafe4d4
     - acl_slice
     - detailed placement
     - -3
     - -0.003
     - \-
     - \-
     - \-
     - 4,171
   * - r03
     - dd0f2a7
     - acl_top
     - detailed placement (failed, 839 cells)
     - -1,800 (global placement)
     - -213.6
     - \-
     - \-
     - \-
     - \-
   * - r03
     - fbf8168
     - acl_top
     - detailed placement
     - -826
     - -239.3
     - \-
     - \-
     - \-
     - 5,382
