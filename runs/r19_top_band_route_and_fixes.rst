The band layout's detailed route, and the flow fixes for r18's sign-off findings
===============================================================================

This round started the detailed route of r17's band layout, stopped it once its first iteration
had shown that the layout routes worse than r16's open strip, and turned the findings of r18's
sign-off run into flow changes, each tried on r18's or r17's databases before it was committed.
The top was then built again with the changes, up to its global route.

Detailed route of the band layout
---------------------------------

``make top-route`` on main's build folder, which held r17's stages up to the global route
(35 um band above the north row, global route overflow 0), 14 threads, 64 iterations at most:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - r16, open strip
   * - 0
     - 93,522
     - 71.7
     - 69,740 (59.7 min)
   * - 1
     - 82,514 at 30% of the iteration, when it was stopped
     - 25 for 30%
     - 31,527 (54.2 min)

Iteration 0 by rule and layer: end-of-line keep-out 34,484 (M2 16,161, M4 9,307), shorts 23,829
(M2 11,496, M4 4,088, M3 3,578), metal spacing 14,751, end of line 7,861, cut spacing 5,212.
Iteration 1 ran slower than r16's and had removed only a tenth of the markers when it was stopped,
so the route could not have ended within the session.

The cause is read from the placement. The band takes the lower 35 um of the 74.5 um north strip,
and the timing-driven placer, at its target density of 60%, packed each column's port logic
into the 40 um left above it: of the strip's 340 occupied 10 um bins, 66 hold 50% or more of
cell area and 28 hold 70% or more, up to 89% (x 360 to 370 um, y 370 to 380 um), while the strip
as a whole holds 24% (7,622 um2 of cells). Global routing, which keeps 10% of M2 to M6 for the
detailed router, saw no overflow there; the detailed router meets the pin access and end-of-line
rules of cells that close together. r16's markers had gathered at the same kind of place.

Flow changes for r18's findings
-------------------------------

Each was tried on a database of r18 (commit 58d8efd, capped route) or r17 before it was committed.

.. list-table::
   :header-rows: 1

   * - r18 finding
     - Change (commit)
     - Trial
   * - slack: the flow's ECO and final stages read setup -142 ps where sign-off read -102.6 ps
       (input budgets)
     - The ECO and final stages read the constraints after the extracted parasitics (344ec65).
       The SDC's port budgets count from the register nearest the mean clock arrival, which it
       picks when it is read; read before the parasitics, it picked a register 39 ps later
       than sign-off's.
     - r18's setup ECO database with its SPEF: reference ``slice_key_data[54]_reg`` at 899.7 ps
       (sign-off: 901.3 ps), setup -101.0 ps at SS (sign-off -102.6 ps)
   * - electrical: 1,719 pins over the 320 ps slew limit
     - The hold ECO runs ``repair_design`` on the routed parasitics before the hold repair
       (e083240)
     - Same database: 920 slew violations found, 799 nets buffered (416 buffers), 126 cells
       resized, setup -101.0 to -93.7 ps; 808 pins still read over the limit in that session,
       where the changed nets carry no extracted parasitics
   * - macros: the top's database carried the post-tree abstract, not the routed slice's LEF
     - The final stage writes DEF and netlist; ``flow/assemble_top.tcl`` reads the DEF back
       against the routed slice's LEF into ``6_final.odb`` (344ec65). Both LEFs agree on every
       routing layer (``scripts/same_abstract.sh``, run before the assembly).
     - r18's final DEF assembled in 29 s (480,776 instances, 8 slices); sign-off's macros, grid
       and placement checks passed on it (``--only``; each failed only on a stale pending row)
   * - equiv, rtl, structure: ``apb_prdata[31:16]`` read as copies of ``scan_out[32]``
     - The final stage's net rename (bc4378c, r18); ``apb_prdata[31:16]`` allowed as constant
       outputs, with the interface specification's new sentence that bits 31:16 read 0 (344ec65)
     - r18's database renamed: structure passed (7 of 7); equiv and rtl not run again
   * - crossings: 113 crossings without an entry
     - Entries by scheme (1463b83); the entry for ``scan_out`` dropped, since chain 35's ports now
       count from ``pclk``
     - r18's renamed database with the new constraints: crossings passed (7 of 7)
   * - constrained: no bound on the ``clk`` to ``pclk`` path from ``scan_in[35]`` into
       ``apb_write_data[17]_reg``
     - Chain 35 holds the APB clock's registers, so ``scan_in[35]`` and ``scan_out[35]`` count
       from ``pclk`` in both modes (344ec65)
     - ``signoff run --early`` on the top's netlist: constrained, sdc and exceptions passed
   * - ir: 3.72% (VDD) and 6.18% (VSS) against 2%
     - M8 and M9 straps 1.5 um wide, a pair every 5 um, instead of 1.6 um every 20 um; 200
       bumps (f4060e6)
     - r18's layout with its grid laid again by pdngen and the bump list regenerated:
       sign-off's ir read 1.49% (VDD, 10.4 mV) and 1.81% (VSS, 12.7 mV) at 489 mW
   * - slack (placed): -165.2 ps with the band (r17)
     - Setup repair on the placement estimates in the top's placement stage (f6b56b6)
     - r17's global placement: -104.5 ps placed (TNS -6.2 ns), 26 buffers, 205 cells sized up,
       80 pin swaps, 3 clones. The worst paths run from ``slice_req_ready[7]_reg`` through port
       3's arbiter into ``nf3_req_addr[*]_reg``, the same-cycle path that keeps the
       response-to-request latency at 5 cycles, the specification's most.
   * - routing (this round): cells packed at up to 89% in the north strip
     - Global placement timing and routability driven, with a site of padding on each side of
       every top cell, kept by the legalizer (c041654)
     - the rebuild below

Rebuild with the changes
------------------------

The top is built again from its floorplan with every change above, at 4 threads, in two
layouts that differ only in the band: main's build folder with the 35 um band (the default) and a
checkout of its own without it (``TOP_NORTH_BAND=0``). A third, without the band and with the
global placer's routability mode on as well, was stopped in global placement once the first
layout had diverged with that mode (GPL-0305 after 3,950 iterations, overflow 2.2%, cells
inflated by 57%). The first attempt of both layouts stopped in the legalizer's check, whose
padding the floorplan's fixed registers beside the taps did not have (DPL-0011, 337 cells);
the padding is now the global placer's only.
