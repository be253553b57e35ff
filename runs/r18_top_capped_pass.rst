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
