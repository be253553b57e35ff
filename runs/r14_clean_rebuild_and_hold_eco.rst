Clean rebuild, gate simulation from ones, hold ECO, the top's first detailed route
=================================================================================

The build folder of r13 was lost with its machine, so this round rebuilt both levels from a
clean checkout (commit 0372646 plus the changes named below) on a new machine of the same kind
(15 cores, 47 GB), with the sign-off command at version 1.6d. The slice ran at 4 threads (its
detailed route at 8), the top at 4 (its detailed route at 12).

Slice
-----

``make slice-views`` took 122.5 minutes, 87 of them in detailed routing (five iterations, 10,352
violations after the first, none after the last). Every figure came out as in r09: setup
+10.5 ps at SS, hold +11.3 ps (SS) and +2.5 ps (FF), 39,882 cells, 12 SLVT cells.

The whole sign-off run of the slice (``signoff run signoff/acl_slice.toml``, 3 workers, 43
minutes) passed every check but two. ``gatesim`` failed all 24 items: version 1.6d also starts
every register at one, and the top's bench (the slice as netlist under the top's RTL) stopped
at the first clock edge in the result merge's credit assertion. The resets are synchronous, so
before the reset pin's low level has reached the registers the near stages read full and the
resets released. ``record`` failed with it. The bench now turns the design's assertions off
from time zero until the pin has been low for eight APB cycles (commit f7a4927); the
assertions' own disable conditions cover every later reset. With that, ``signoff run --only
gatesim`` passed 24 of 24, and ``make test`` passed as before (16 of 16 bench items, coverage).
The RTL was not changed: a trial that gave the assertions the reset pin as a port changed the
top's synthesized netlist (the same logic, other net numbers) and would have rebuilt the top.

The slice's sign-off figures equal r09's but for power: setup +10.5 ps, hold +8.7 ps (SS) and
+3.0 ps (FF), static drop 0.56% (3.9 mV), 0 DRC, LVS clean, 295 ps insertion, 65 ps skew, and
54.3 mW on the workload (54.1 mW in r09).

A clean build also showed a fault of the flow: ``top-slice-views`` counted its own copies among
its inputs, and on an empty build folder ``sha256sum`` stopped it. Only the copies present now
count (commit addaa15).

Top, from the floorplan to global route
---------------------------------------

The scripts are those of r13, so the figures can be compared; the build is the first of the
top from a clean folder.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 20 14

   * - Stage (SS unless noted)
     - Setup WNS
     - TNS
     - Hold SS / FF
     - Cells
   * - placement (ideal clocks)
     - -73.0 ps
     - -13.0 ns
     - \-
     - 62,555
   * - tree
     - -35.2 ps
     - -1.9 ns
     - +26.0 / +14.7 ps
     - 82,101
   * - global route, before repair
     - -162.9 ps
     - -180.9 ns
     - -31.0 / -41.8 ps
     - \-
   * - global route, after repair
     - -24.5 ps
     - -0.7 ns
     - -31.0 / -41.8 ps
     - 82,517

r13 gives -122.3 ps at placement (variant D of r12, whose floorplan script differed from r13's
only in comments), -52.3 ps after the tree and -63.1 ps (TNS -48.0 ns) after the global route's
repair. Why the clean build reads 49 ps better at placement was not traced. Mean insertion after the tree was 786.5 ps (SS) and 516.5 ps (FF); the clock balance
padded 17 groups with 57 BUFx12 stages to 941.8 ps. The global route left 16 of overflow::

    M2  1   M3  2   M4  5   M5  2   M6  6   M7  0   total 16

``repair_design`` inserted 660 buffers on 578 nets; setup repair resized 1,384 cells, removed
409 buffers, inserted 60, cloned 48 and swapped pins on 230. Stage times: global placement 8.6
minutes, tree 14.4, clock balance 6.7, global route 52.5.

Hold ECO
--------

The global route stage leaves hold to a new stage on the routed top, ``top-hold-eco``
(``flow/hold_eco_top.tcl``): it reads the setup ECO's extracted parasitics, repairs hold with
every placed cell locked, removes the wires of the nets whose pins changed, and routes them
globally and in detail. Trials on a copy of the routed slice, at a margin of 20 ps to force
buffers:

- Inside an incremental global route, and with placement estimates made before the SPEF was
  read, ``repair_timing`` stopped with EST-0104 (inconsistent parasitics state). It now runs on
  the SPEF alone, outside an incremental route; the global router then routes only the nets
  without wires.
- ``filler_placement`` stopped with DPL-0050 beside the setup ECO's SLVT cells: the ECO places
  SLVT fillers too.
- Without the lock, legalization moved 2,971 cells. With it, none moved.
- The detailed route stopped twice with DRT-1231 (no access point on
  ``issue_scheduler.bank_count[117]_reg/SE``, a cell that the ECO had not touched). The stage now
  removes the wires of that cell's nets and routes again, up to six times; the second attempt
  ran.

The trial added 2,597 buffers. After extraction of its result, hold was +27.9 ps (SS) and
+13.5 ps (FF), against +11.3 and +2.5 ps before, and setup +8.8 ps against +10.5 ps. The
stage's own report read -55.7 ps of hold, since the nets that it created or routed again have
no parasitics in that session; only its extraction counts.

Top, detailed route
-------------------

For a first pass through the later stages in this session, the top's detailed route was capped
(``make top-final TOP_ROUTE_ITERATIONS=1 TOP_ECO_ROUTE_ITERATIONS=0``): two iterations in the
route stage, one in the hold ECO. The first iteration took 43 minutes at 12 threads (peak
26.5 GB) and left 80,261 violations; the second took as long and left 35,666, spread over M2 to
M5 (end-of-line keep-out 15,959, shorts 7,098, metal spacing 5,914, end-of-line 3,755, cut
spacing 2,043). The stage took 90 minutes and found no antenna violation. At that rate a route
to convergence needs several hours, which this session did not have.

The setup ECO (``make top-eco``, 14 minutes) read the capped route's extracted parasitics:
-217.7 ps of setup (TNS -328.2 ns) and -102.7 ps (SS) and -101.5 ps (FF) of hold, on wires
that still hold the violations above, so these figures are indicative only. Swaps to SLVT on
4,254 cells took setup to -93.6 ps (TNS -14.8 ns); 4,253 of 67,971 cells (6.26%) are SLVT.

The hold ECO (``make top-hold-eco``) found 3,070 hold endpoints, inserted 157 buffers and
resized 5 cells, and stopped at -29.9 ps (RSZ-0064, within the margin only where setup allowed).
Legalization then failed (DPL-0033, five overlaps): the five resized cells had been locked in
place with the rest. The stage now locks only cells whose master is unchanged; that version has
not been run. So the top has no final database, GDS or sign-off run from this round.

Not run or left open
--------------------

- The top's detailed route to convergence, the hold ECO with the fix above, the final stage,
  GDS, the top's sign-off run, flat timing and the scan shift through the top's chains.
- A whole sign-off run of the slice after the bench change (``gatesim`` alone was rerun).
- The cause of the top's better placement in the clean build (-73.0 ps against -122.3 ps).
