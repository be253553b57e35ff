Scan enable in the top's flow: timed as in the shift mode, and a chain of its own to the slices
=============================================================================================

The top was laid out again from its scan stage (commit 83a1012); the slice, its views and the
top's floorplan and placement are r23's, unchanged. The round answers r23's two shift-mode
misses, which came from the flow treating ``scan_en`` as untimed.

Flow changes
------------

- ``flow/scan_en_top.tcl``, sourced after ``flow/scan_timing.tcl`` in every top stage from the
  scan stage on, lifts the flow's false path from ``scan_en`` and times it as the shift SDC does:
  a 4 ns budget from the register that the SDC takes as the mean clock arrival, setup at the
  tenth ``clk`` edge and hold at the launching edge (``set_multicycle_path`` 10 and 9 into
  ``clk``). The shift clock runs at a tenth of ``clk`` and the functional SDC holds ``scan_en`` at
  0, so these paths stand for the shift mode's single-cycle paths and time nothing that the
  functional mode uses. The crossing into the ``pclk`` registers stays out of the flow: the shift
  SDC bounds it by a whole shift period with the clock latencies left out and has no hold check
  there. The tree stage's hold repair and the hold ECO now see the misses from ``scan_en``.
- The scan stage gives the slices' eight ``scan_en`` pins a net of their own: a port buffer and
  one BUFx12f per column in the channel between the rows, 5 um west of the column's east edge,
  where both slices of the column have their pins. Each drives the next and its column's two
  pins. On the shared net, ``repair_design`` had strung 46 BUFx24 repeaters in a row towards
  slice 6, each with 30 to 57 SE pins, for slew alone. A first trial of the stage put the
  slices' pins on a net of their own and left it to ``repair_design``, which laid no repeaters
  (the slices' views give the pins no slew limit): 6.4 ns of slew at slice 6's pin.

On placement estimates after the scan stage, ``scan_en`` reaches slice 6's pin 633 ps after the
port, against 2.25 ns through the shared net of r23's scan stage (4.33 ns once routed). The
slack into slice 6's model, in the shift mode's terms, is +4,112 ps at SS there.

Stages
------

``make top-views TOP_ECO_ROUTE_ITERATIONS=0``, from the scan stage. Figures at SS with the derates
unless said; r23 is the same floorplan and placement on the earlier flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - r24
     - r23
   * - tree, after repair
     - -122.3 ps (TNS -15.7 ns), 14,747 hold buffers; worst hold +25.4 ps at SS, +14.8 ps at
       FF with the ``scan_en`` paths timed; 1,137 s
     - -122.3 ps (TNS -12.8 ns), 14,812 hold buffers
   * - global route, before and after repair
     - -131.6 and -41.9 ps (TNS -12.96 ns, 1,758 endpoints); hold -16.9 ps at FF before the
       hold ECO; first-route overflow 8 on M6; 1,993 s
     - -132.0 and -50.3 ps (TNS -3.2 ns, 551 endpoints); hold -2.8 ps at FF; overflow 9
   * - detailed route, two iterations (14 threads)
     - 39,252 and 12,274 violations; 4,985 s, peak 29.8 GB
     - 38,934 and 11,635
   * - setup ECO (LVT to SLVT swaps)
     - -119.2 ps (TNS -54.3 ns) to -45.7 ps (TNS -0.23 ns), 1,124 swaps, SLVT 1.60% of cells;
       559 s
     - -99.1 to -68.3 ps, 775 swaps
   * - hold ECO, route capped at iteration 0
     - 171 buffers in 337 nets and 131 resizes on the slew misses, 529 hold buffers, 1,431 nets
       routed again; 22,245 router violations; 2,321 s, peak 32.4 GB
     - 159 buffers, 352 hold buffers; 24,461 violations
   * - final stage on the hold ECO's database (first pass, superseded)
     - setup -52.0 ps (TNS -2.42 ns), +131.8 ps at FF; hold +16.2 ps at SS and +7.9 ps at FF
     - -47.5 ps (TNS -0.28 ns); hold +5.5 ps at FF
   * - setup swaps after the hold ECO (new stage, commit e45f178)
     - 90 LVT to SLVT swaps (8 upsizes undone), SLVT 1.94% of cells; -52.0 to -39.2 ps
       (TNS -2.42 to -0.14 ns), FF hold +7.9 to +5.4 ps; 306 s
     - \-
   * - final stage (extracted)
     - setup -39.2 ps (TNS -0.14 ns), +137.8 ps at FF; hold +16.2 ps at SS and +5.4 ps at FF;
       88,264 cells with taps, 10,319 um2
     - -47.5 ps (TNS -0.28 ns); hold +5.5 ps at FF

The first pass through the final stage (on the hold ECO's database) had a new worst setup path:
from the input ``nf3_req_ready`` (550 ps budget) through the hold ECO's buffers ``hold62188``,
``hold54780`` and ``hold62189`` (a BUFx2 with 15 loads) into ``nf3_req_addr[2]_reg``, whose clock
arrives 116 ps before the mean that the budget counts from. The same input reaches
``nf3_req_valid_reg``, whose hold the buffers mend, so setup and hold pull at one net; r23's flat
timing had shown that hold at -9.6 ps. A sign-off run on that layout was stopped after its first
checks (slack: every shift-mode item passed, setup -52.8 ps at SS in the functional mode, 127
endpoints). A trial on the hold ECO's database then ran the swap move there: keeping its 8
upsizes as well, it read +6.0 ps at SS and +5.5 ps hold at FF, but a wider cell needs
legalizing and routing again on a routed database. The new stage ``make top-setup-swap``
(``flow/setup_swap_top.tcl``) keeps the swaps alone, and the final stage reads its database.

.. image:: pictures/acl_top_final_r24.png
   :width: 700
   :alt: The routed top of r24: eight slices in two rows of four, the north strip's crossbar and port logic, the west strip's dispatch and merge, the south strip's feeds

Sign-off of the top
-------------------

``signoff run -j 8`` with every check but the mutant check (``--only``, ``--record``), on the
final layout of the swap stage, beside the project's own checks. It took 100 minutes and ended::

    SIGNOFF PARTIAL acl_top (not signed off): 20 passed; open: routing, ir, drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: mutants

and wrote the top's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - lock, size, design, structure, equiv, placement, crossings, coverage, bench, grid, rtl,
       corners, macros, gatesim, power, exceptions, constrained, sdc, levels, goals
     - PASS
     -
   * - slack
     - OPEN
     - setup -39.2 ps at SS in the functional mode (23 of 22,314 endpoints, -0.15 ns in all),
       ``slice_key_data[177]_reg`` along the south key feed into slice 7's ``key_data[49]``; the
       other 29 items pass, among them every shift-mode item (r23: hold -40.8 ps at SS from
       ``scan_en``)
   * - clocks
     - OPEN
     - clock slew 109.1 ps at TT at 12 of 9,073 pins (``away_slot[9]_reg/CLK``, on a leaf of a
       landing register's gated clock whose buffer stands 130 um east of two of its registers);
       port register skew 55.8 ps at SS (25 of 2,965 over, ``slice_key_data[3]_reg`` at 743.1
       ps against a mean of 798.9 ps); r23: 106.0 ps at 5 pins, skew passed
   * - electrical
     - OPEN
     - slew over 320 ps at 216 pins at SS (worst 446.1 ps at ``wire45499/A``), 44 at TT, 44 at FF;
       none on the ``scan_en`` nets (231 nets with 9,379 input pins, traced from the port through
       buffers) or the ``test_mode`` nets (13 nets, 33 pins)
   * - parasitics
     - OPEN
     - 6 of 72,210 loaded nets: the open response data nets and one net of the hold ECO
   * - lvs
     - OPEN
     - 934 shorts (VDD to VSS among them), 6 opens (response data nets of slices 3, 5 and 7 at
       y 161.708 um)
   * - ir
     - OPEN
     - 3.55% on VDD (24.9 mV in the channel between the rows, at (688.4, 163.9) um) and 3.22% on
       VSS (22.5 mV in the west strip); the grid is r23's
   * - routing
     - OPEN
     - 21,367 violations (end-of-line keep-out on M2, M3 and M4: 4,860, 2,054 and 1,878; shorts on
       M2, M3 and M4: 2,131, 1,826 and 922) and the 6 opens of ``lvs``; r23: 23,263
   * - drc
     - OPEN
     - 1,822 markers in 19 rules on 609 of the die's 3,042 windows of 10 um, most around x 378 um in the
       north strip (M4.S.2 680, M4.S.1 198, M4.AUX.3 198, V4 160, M6.S.1 150, V5 101, M5.S.2 82,
       M6.S.2 80, M6.AUX.3 78, V6 35); r23: 1,750

Own checks on this layout
-------------------------

- ``make own-flat-timing``: FAIL. Functional mode: setup -107.5 ps at SS (TNS -1.53 ns), from
  ``slice_key_data[87]_reg`` along the north key feed into slice 6's
  ``key_intake.field_value[87]_reg``. The feed's last top buffer (``place43155``, a BUFx2 with
  53.9 fF) gives 847.9 ps of slew and 279.8 ps of wire delay at the slice's pin: the slice's
  views give its inputs no slew limit, so neither ``repair_design`` nor sign-off's electrical
  check sees it. Hold +16.2 ps at SS and -4.4 ps at FF (``nf2_req_ready`` to
  ``nf2_req_addr[7]_reg``, TNS -5.7 ps). Shift mode: setup +1,565.3 ps at SS and +2,591.2 ps at
  FF (r23: -73.4 ps from ``scan_en``); hold +16.2 ps at SS and -4.4 ps at FF, the same functional
  path (r23: -59.1 and -46.6 ps from ``scan_en``). Six loaded nets without parasitics. On the
  hold ECO's database, before the swaps, the same check read functional hold -1.9 ps at FF and
  setup -107.5 ps (TNS -2.74 ns).
- ``make own-physical``: PASS at both levels (top SLVT 1.9%, 1,382 of 71,063 cells).
- ``make own-scan-shift``: PASS at both levels (top: 36 chains of 73 to 3,000 flops, every one of
  47,273 scan flops on a chain).
- ``make own-xprop``: PASS (12 control outputs known after each reset).

Next
----

- The slice's views need a slew limit on their inputs, so that the top repairs the key feeds'
  last stages and sign-off checks them.
- The swap stage leaves -39.2 ps; its move wanted 8 upsizes as well (+6.0 ps in the trial). A
  stage that legalizes the resized cells and routes their nets again, as the hold ECO does,
  would keep them.
- The swap stage swapped ``input713``, the input buffer of ``nf2_req_ready``, whose path to
  ``nf2_req_addr[7]_reg`` then read -4.4 ps of hold at FF in flat timing (-1.9 ps before the
  swaps; the flow's and sign-off's hold pass). The stage could keep cells on paths within the
  hold margin out of the swaps.
- The clock leaf of ``away_slot[9]_reg`` reaches registers 130 um from its buffer. The port
  register skew reads 55.8 ps on this tree, where r23's passed; its cause was not traced.
