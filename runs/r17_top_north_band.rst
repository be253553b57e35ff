The top with a 35 um band above the north row, through global route
=====================================================================

This round took the floorplan option of r16 that keeps the placer's logic out of the lowest
35 um of the north strip over the slice columns (``TOP_NORTH_BAND=35``) from the floorplan to
the global route, and compared it with the open strip of r15 and r16.

Run
---

Commit 58d8efd with ``make top-global-route TOP_NORTH_BAND=35``, in a checkout and build folder of
its own, 4 threads a stage, beside the detailed route of r18. The slice's stages and the top's
synthesis were copied from the main build folder and found up to date; every stage of the top
ran from its floorplan. The floorplan script is the one that sorts the key repeaters by name
(r16), so the open strip's figures below, from the r15 trial, come from the script that sorted
them by handle; the two differ in the places of 322 south-strip registers.

Stage times: floorplan 63 s, global placement 1,043 s, detailed placement 162 s, scan 105 s,
tree 1,794 s, clock balance 1,567 s, global route with repair 2,893 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (SS; ideal clocks before the tree)
     - Open strip (r15 trial, stages of r16)
     - 35 um band (this run)
   * - detailed placement
     - -67.1 ps (TNS -3.0 ns), 65,756 cells
     - -165.2 ps (TNS -10.0 ns), 66,540 cells
   * - after the tree
     - -12.2 ps (TNS -0.09 ns), hold +15.8 / +14.8 ps
     - -153.1 ps (TNS -16.0 ns), hold -352.7 / -271.4 ps
   * - tree insertion, mean at the registers
     - 796.1 ps SS, 527.0 ps FF
     - 905.2 ps SS, 594.7 ps FF
   * - global route, overflow
     - 107 (7 horizontal, 3 vertical at most in a gcell)
     - 0
   * - global route wirelength
     - 2,208,878 um
     - 2,164,081 um
   * - global route, before repair
     - -213.4 ps (TNS -216.7 ns), hold -27.8 / -32.9 ps
     - -112.7 ps (TNS -8.7 ns), hold -199.7 / -145.4 ps
   * - global route, after setup repair
     - -56.0 ps (TNS -7.9 ns), hold -30.8 / -35.9 ps
     - -20.4 ps (TNS -0.02 ns), hold -199.7 / -145.4 ps
   * - cells and cell area after repair
     - 83,550, 9,819 um2
     - 92,013, 11,028 um2

Hold is given as SS / FF, with ``scan_en`` free, so shift paths count.

What the figures say
--------------------

- The band routes better globally: no overflow, 2% less wire, and on global route parasitics
  100 ps less of setup miss before repair and 35.6 ps less after it. The placed and tree figures
  with ideal or estimated wires are worse, since the band lengthens the paths that cross it
  (the worst placed path runs from a slice's request ready flag, ``slice_req_ready[7]_reg``, to
  port 3's request address register ``nf3_req_addr[13]_reg``).
- The hold misses come from scan paths. The worst, -199.7 ps at SS, runs from ``cfg_data[57]_reg``
  (clock at 814.3 ps) through three hold buffers to the scan input of
  ``u_config.gen_bus_row[0].bus[6]_reg`` (clock at 1,102.9 ps): the chain steps from a register on
  the top's early branch to a configuration bus register clocked with the slices. Functional hold
  is not the worst. The tree stage had added hold buffers already (92,089 cells after it, against
  82,762 with the open strip). These misses are for the hold ECO on the routed top; the
  chains are stitched by location and not by clock latency, which is left as it is.
- Whether the band's upper edge routes clean in detailed routing is not known: this run was not
  routed.

Decision
--------

The band is the floorplan's default from here (``TOP_NORTH_BAND := 35`` in the Makefile); the top's
next detailed route starts from this run's global route. The placed figure moves further from the
goal of about 5% of the period (-165.2 ps against -67.1 ps), which is listed in
``signoff/pending``.
