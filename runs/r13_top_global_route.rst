Top: global route, clock balance on routed wires, repair
=========================================================

r12 left the 740 x 370 um top stopped in its global route stage: 30 congestion iterations left
294 of overflow, and ``repair_design`` then ran 47 minutes without a progress line. This round
probed the route of r12's tree (variant D, build of commit 79b0a34) in sessions of its own at
4 threads, read the paths, slews and clock arrivals on the route's parasitics, and then ran
the changed stages in a fresh build from the floorplan on (``make top-global-route``,
4 threads, the signed-off slice's views of r09): commit dd27a3d through the clock balance,
and the global route stage as in commit 4588ac7.

What the probes showed
----------------------

Iterations. Five congestion iterations left less overflow and better timing than thirty,
which only lengthened the detours:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Global route of D's tree
     - Overflow
     - Setup WNS
     - TNS
   * - 30 iterations (26 minutes)
     - 294
     - -403.5 ps
     - -502.2 ns
   * - 5 iterations (3.7 minutes)
     - 38
     - -308.5 ps
     - -484.2 ns
   * - 5 iterations, resistance-aware layers
     - not printed
     - -285.9 ps
     - -322.3 ns

Repair. ``repair_design`` had not hung: with progress lines it took 13 minutes on the
five-iteration route and inserted 536 buffers on 470 nets. The scan enable was buffered in
the scan stage, so r12's first suspect was wrong. Its worst slews were on ``test_mode`` and
the reset and clock-gate controls below it (6,878 ps on ``test_mode_buffered``, one BUFx2
across the die). The SDC holds ``test_mode`` at 0, and ``repair_design`` skips constant nets,
so the scan stage now lifts that case for its repair.

Clock. On the route's parasitics the registers behind the north taps and the north slices'
clock pins came 60 to 90 ps after the rest, which the tree stage (every clock wire estimated on
M5) had level:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean clock arrival at SS
     - M5 estimate
     - Global route
   * - registers of the north strip
     - 830 to 840 ps
     - 898 to 932 ps
   * - registers of the middle channel and south strip
     - 828 to 852 ps
     - 815 to 856 ps
   * - north slices' clock pins
     - 563 to 584 ps
     - 626 to 644 ps
   * - south slices' clock pins
     - 562 to 570 ps
     - 561 to 567 ps

A new stage, ``top-clock-balance``, routes the tree globally, measures each tap's registers
and each slice's pin (plus the slice's own insertion), and puts BUFx12 stages ahead of the early
taps and pins. On commit dd27a3d it padded 18 groups with 54 stages up to 939.0 ps, and the
groups then lay between 928 and 951 ps on the next route. Done in the same session as the
repairs, the balance's edits left the estimator in a state that stopped ``repair_design`` with
``EST-0104``, so it is a stage of its own.

Run of commits dd27a3d and 4588ac7
----------------------------------

The build started from the floorplan, whose script differs from r12's variant D only in
comments, so placement is D's (-122.3 ps, TNS -4.4 ns, ideal clocks). The scan stage's repair,
now with ``test_mode`` free, inserted 403 buffers on 74 nets.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 20 14

   * - Stage (SS unless noted)
     - Setup WNS
     - TNS
     - Hold SS / FF
     - Cells
   * - tree (``make top-cts``)
     - -52.3 ps
     - -10.2 ns
     - +27.3 / +13.8 ps
     - 81,282
   * - global route, before repair
     - -260.3 ps
     - -287.1 ns
     - -27.1 / -47.1 ps
     - 81,336
   * - global route, after repair
     - -63.1 ps
     - -48.0 ns
     - -27.1 / -47.1 ps
     - 82,121

Mean insertion after the tree was 788.1 ps at SS and 518.0 ps at FF (M5 estimates). The global
route left 44 of overflow::

    M2  12   M3  2   M4  4   M5  1   M6  25   M7  0   total 44

``repair_design`` inserted 602 buffers on 525 nets and resized 16 cells; setup repair resized
527 cells, inserted 121 buffers and cloned 73, taking the worst slack from -170.7 to -62.8 ps
with 2,585 endpoints still failing. The worst endpoints are the crossbar's slice response
registers (``slice_rsp_data``), whose select nets reach up to 81 multiplexers a buffer, and
the key bus into the south row. The stage took 49 minutes, 30 of them in setup repair.

Hold repair was taken out of this stage. On the route's parasitics every hold buffer reruns
the incremental route over the whole die (a backtrace showed FastRoute's edge check under
``makeHoldDelay``), and 1,510 hold endpoints had not finished one pass after 30 minutes. The
hold misses on these estimates (-27.1 ps SS, -47.1 ps FF, the same in the functional mode;
the worst with scan enable free is a scan input in the request arbiter) were not traced
further; they are left to be read on extracted parasitics after detailed route.

