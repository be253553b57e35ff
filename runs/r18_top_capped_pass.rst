The top's first pass through its ECO stages, on a capped route
==============================================================

This round took the top through the stages after its detailed route for the first time, on a
route capped at two iterations, so that the ECO, final and GDS stages and the top's sign-off
run are tried before a route converges. The figures of a capped route hold the router's
violations and are not sign-off figures.

Start
-----

A checkout of commit 58d8efd with a build folder of its own. The top's databases up to its
global route were r16's (the r15 trial's stages: 780 x 390 um, open north strip, key repeaters
sorted by handle), copied before the main build folder began its own run; the slice's stages,
views and sign-off run were copied from the main build folder. The stages before each target
were skipped with make's ``-o`` (``make -o top-global-route top-route``, then
``make -o top-route top-final``), with ``TOP_ROUTE_ITERATIONS=1 TOP_ECO_ROUTE_ITERATIONS=0
TOP_ROUTE_THREADS=11``. The band trial of r17 ran beside it at 4 threads.

Detailed route
--------------

Two iterations (the router's iterations 0 and 1) at 11 threads: 69,740 and 31,527 violations,
the same counts as r16's first two iterations at 14 threads. 10,040 s in all (2 h 47 min;
iteration 0 took 77 minutes, iteration 1 82), peak 27.5 GB. The antenna check found no
violation.

Setup ECO
---------

On the capped route's extracted parasitics, before the swaps: -165.2 ps at SS (TNS -163.7 ns,
3,477 endpoints), hold -96.2 ps (SS) and -85.5 ps (FF); these parasitics hold the router's
violations, shorts among them.

The first run swapped 1,941 cells, but the swap move also gave 49 cells another size (36 up,
13 to a matching size). Copied into the routed database, those wider cells overlapped their
neighbours, and the hold ECO's legalization stopped with DPL-0033 (15 overlaps, all beside
resized cells). The setup ECO now keeps only a change to the same cell in the other flavour and
undoes the rest in its session before its reports. Run again (1,455 s): 1,839 cells swapped to
SLVT (2.77% of 66,349 cells), 43 other changes undone, -67.2 ps (TNS -2.9 ns). The worst paths
after it: the key dispatch's held flag to slice 4's key input (-67.2 ps), and port 0's input
register valid to slice response data registers (-51.1 to -35.2 ps).

Hold ECO
--------

On the setup ECO's parasitics, with the tree and every unchanged cell held: 326 hold endpoints
before, worst -35.3 ps (SS) and -31.6 ps (FF) with ``scan_en`` free; 470 BUFx2 added,
worst +10.0 ps within the 10 ps margin; legalization moved no other cell (largest move of a new
buffer 71.7 um). The stage printed "0 nets to route again": a session on the same database
counted 67,476 nets with wires before the repair and 66,996 after it: the repair itself takes
the wires off the nets that it edits, and the script found none left to remove. The 922 nets
whose pins changed or which were created had no wires and were routed again from new guides. The
message now counts them.

The hold ECO's route (one iteration, 11 threads) left 33,513 violations by the router's log
(28,220 marker entries in its report) and found no antenna violation; as a capped route holds
violations, no diode was placed. The stage took 4,413 s. Its own report (setup +13.0 ps) lacks
the parasitics of the nets that it routed again and does not count.

Final stage and GDS
-------------------

Extracted after the hold ECO (``6_final``, 454 s): setup -142.0 ps at SS (TNS -16.5 ns), +59.7 ps
at FF; hold +1.3 ps (SS) and -5.0 ps (FF) with ``scan_en`` free; 84,020 cells (taps included),
9,853 um2. The worst path runs from the key input port ``key_data[7]`` through the key's
repeaters to ``slice_key_data[135]_reg``, whose last net carries 60.9 fF at a slew of 489 ps.
The setup ECO's session had read -67.2 ps after its swaps, while a fresh session on its database
and SPEF (the hold ECO's first report) read -142.1 ps; the cause of that gap was not found, and
the setup ECO's own figure is not used. The GDS, with the slice's layout merged in, took 41 s
(227 MB).

The top's first whole sign-off run
----------------------------------

``signoff run -j 8 signoff/acl_top.toml`` (version 1.6d) on this layout, from the checkout of
commit 58d8efd with the configuration of commit e6e0182 (patience 4), with the slice's own
passing run beside it. It ran from a folder outside the project's usual place, so ``lock`` had
nothing to compare (N/A there; ``make test`` compares it). Results as printed, in order:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What failed, and why
   * - size, design, bench, coverage, mutants
     - PASS
     - mutants passed 2 of 2 in this run, at 8 jobs
   * - structure
     - FAIL
     - ``apb_paddr[1:0]`` unread, which the interface specification asks for (listed under
       ``[[allow]]`` since); ``apb_prdata[16]`` with drivers that can fight: see below
   * - crossings
     - FAIL
     - functional mode: 113 crossings between ``clk`` and ``pclk`` with no entry (entries by
       scheme written since; one of the drafts, ``slice_key_data[117]_reg`` to ``apb_prdata``,
       came from the netlist fault below)
   * - equiv, rtl
     - OPEN, FAIL
     - 16 of 242 outputs differ from the synthesized netlist and the RTL:
       ``apb_prdata[31:16]``; the RTL check also left 6 of 9,107 registers undecided
       (``u_config.dropped_count``, ``u_config.fault_count``)
   * - placement, grid, gatesim, power, parasitics, corners
     - FAIL
     - only because a pending row stood where nothing failed; those rows are removed
   * - macros
     - OPEN
     - the slice's LEF in the configuration (the routed slice's views) differs from the one the
       top was laid out with (the post-tree abstract) in the threshold implants' obstructions
   * - electrical
     - OPEN
     - slew: 1,719 pins over 320 ps at SS, worst 535.3 ps at
       ``u_config.gen_bus_row[0].bus[15]_reg/D`` (571 at TT, 452 at FF), on the configuration
       bus rows
   * - slack
     - OPEN
     - setup -102.6 ps at SS (267 of 22,315 endpoints, -5.6 ns in all), ``key_data[7]`` to
       ``slice_key_data[135]_reg``; hold -28.2 ps at SS, -26.0 ps at TT and -28.6 ps at FF (33,
       81 and 531 endpoints), all from the fabric's response inputs into port 0's input
       register
   * - lvs
     - OPEN
     - 1,032 shorts, the capped route's (the kit has no LVS deck: metal and vias traced to the
       cells' pins)

The netlist fault: synthesis joined the top's tied-low outputs (``apb_prdata[31:16]``, which
the RTL holds at zero, and the RTL's ``scan_out[35:32]``) on one net named after
``scan_out[32]``. The scan stitch moved that port onto its chain's end and the net kept the
name, so the written netlist read ``apb_prdata[31:16]`` as copies of ``scan_out[32]``. The
layout is right (a tie cell drives those pins); the Verilog is not. The final stage now renames
a net that bears the name of a port it does not connect; on this run's database that renamed
the one net, and the netlist then drives ``apb_prdata[31:16]`` from the tie cell's net. The fixed stage has not been
run through sign-off.
   * - ir
     - OPEN
     - static drop 3.72% on VDD (26 mV, in slice 4) and 6.18% on VSS (43.3 mV, in slice 5),
       against 2%, fed at the 285 bump points of each net

   * - clocks
     - OPEN
     - port register skew 87.4 ps at SS against 50 ps (196 of 2,965 over), 68.7 and 57.9 ps at TT
       and FF; clock slew 163.4 ps at TT at 37 pins
   * - constrained
     - FAIL
     - no bound on the clk to pclk paths into the scan input of ``apb_write_data[17]_reg``
   * - exceptions, sdc
     - PASS
     -

drc and routing were still running after 80 minutes (the deck on the 227 MB GDS) when the
session ended, so the run has no verdict; the checks after them had not printed.

Own checks on this layout
-------------------------

- Scan shift (``scripts/own/scan_shift.sh acl_top`` on ``6_final.v`` and the slice's netlist,
  23 min 28 s): PASS, 36 chains of 73 to 3,000 flops, every one of the 47,273 scan flops on a
  chain. The same check on a netlist written from r16's global route database had passed before
  (25 min).
- Flat timing (``flow/flat_timing.tcl``, one mode and corner a session, both netlists with the
  slice's SPEF on each copy): functional SS setup -148.5 ps (TNS -7.2 ns) and hold -49.7 ps;
  functional FF setup +103.6 ps and hold -45.8 ps (TNS -17.9 ns); shift SS hold -35.7 ps, shift
  FF hold -33.8 ps. No loaded net lacks parasitics, and in the functional mode none of the 36
  setup paths from the scan inputs is live. Hold flat is 15 to 20 ps worse than sign-off's
  block-level figure (17 to 22 ps), which reads the slice through its views.
- ``make own-physical`` (run after the flat timing): PASS at both levels. Top: SLVT 2.8% (1,839
  of 66,819 cells), no ``fakeram_256x128``, die 780 x 390 um (2:1), 7 channels, widest 12.00 um.
  Slice: as in r15.
