Top: larger die, south-row feeds, reset copies and result credit
===============================================================

r11 left the top with a global route that overflowed in the north strip and the middle
channel (127,517 after five iterations at 700 x 350 um, 36,995 in a 720 x 360 um trial) and
-119.3 ps after the tree on the trial die, the worst paths starting at the single core reset
register and at the result ready flags. This round changed the RTL where the paths showed a
cause, then reworked the floorplan until the placed top routed globally. Each variant ran in a
build folder of its own from the same synthesized netlist, through ``make top-place`` or
``make top-cts`` at 4 threads, on the signed-off slice's views (r09).

RTL
---

- The synchronized core reset is registered twice in each of five regions (one per column,
  one for the west strip). A column's copy is also its two slices' reset pin, so the top and
  the slices still leave reset in the same cycle. Before, one register reached every port
  register and slice reset pin across the die in one cycle (-192 ps at placement).
- Each slice hands its result to a near stage beside its pins on a one-entry credit, which
  comes back a cycle after the merge has taken the result. Before, the ready flag by the slice
  fed the landing flag 700 um away in the same cycle (-136 ps). Two assertions in the result
  merge check that the credit is in exactly one place; both were seen to fail on a planted
  fault.
- Bench: 16 of 16 pass, ``FIGURE key_interval_cycles 3.999``, ``key_to_request_cycles 8``,
  ``response_to_request_cycles 5``, as before. Coverage 816/816 lines, 314/319 branches.

Congestion
----------

The trial die's map put most of the overflow in the middle channel over the first three
columns. Tracing each overflowing net back through its buffers gave the key bus (485 nets),
the configuration bus (240), the crossbar's multiplexer-to-register wires (506 from the AO221
outputs) and the south row's result and credit wires. All of them reached the south row's pins
along a 10 um channel that also held the placer's crossbar registers.

Five-iteration probes of global route on the placed top (variants i and j include the clock,
scan enable and scan tie nets; the later ones leave those nets out, since the router stopped on
them with GRT-0229 once registers stood in tight blocks):

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 26

   * - Variant
     - Floorplan
     - Overflow
     - Placed WNS (TNS)
   * - g
     - 720 x 360 um trial (r11)
     - 36,995
     - -193.4 ps
   * - i
     - middle channel soft-blocked
     - 31,258
     - -699.3 ps (-69.8 ns)
   * - j
     - i, with key repeaters and configuration copies in a soft-blocked south strip
     - 22,930
     - -1,329.0 ps (-113.3 ns)
   * - A
     - middle channel open, south strip open, crossbar output registers of the south row in
       the north strip, near stages, reset copies and landing data fixed
     - 8,480
     - -99.0 ps (-8.7 ns)
   * - B
     - A, with the west strip's fixed registers and the crossbar registers in every other row
     - 7,638
     - -58.0 ps (-2.1 ns)

In i and j the soft blockages kept repair buffers out as well: the legalizer moved the repeaters
of the south row's wires 600 um west, and one configuration bit reached its pin through a
134 fF wire (-1,329 ps). A showed that the landing data registers, left to the placer, followed
the near stages that load them, so the merge multiplexer crossed the die (-1,121.6 ps); they
were fixed in the west strip from B on.

Clock tree
----------

After A's tree the clock arrivals spread from 486 to 1,064 ps, hold repair inserted 16,242
buffers and still left -118.4 ps (SS) and -130.8 ps (FF), and setup was -114.0 ps with a TNS of
-82.5 ns. The late branches were the gated copies in the south strip: the key register's
south-row copy had spread along the strip between its four loads, and its clock arrived 570 ps
after the mean, from taps 140 um away over the slices. Variant C fixes the south-row key and
configuration row registers together beside the first column and gives the clock trunk a tap
under each column in the south strip, fed down the middle column channel.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - After the tree
     - Setup WNS
     - TNS
     - Hold SS / FF
     - Hold buffers
   * - A (720 x 360 um)
     - -114.0 ps
     - -82.5 ns
     - -118.4 / -130.8 ps
     - 16,242
   * - C (720 x 360 um, commit bb470e9)
     - -63.6 ps
     - -3.6 ns
     - -10.4 / -22.7 ps
     - 43
   * - D (C at 740 x 370 um, 12 um middle channel)
     - -76.1 ps
     - -3.7 ns
     - +16.6 / +10.1 ps
     - 4,875

D is C on a 740 x 370 um die with a 12 um middle channel (north strip 54.5 um, west strip
65.5 um), run alongside it. The worst paths of C after the tree all start at input ports (``nfP_req_ready`` into the
request output register, ``nfP_rsp_data`` into the port input register, ``key_data`` into the
key register). Their budgets count from the mean clock arrival (943 ps at SS), and the late
and early derates on that latency cost each of them about 90 ps.

Global route
------------

The global route stage (30 congestion iterations, 25% of M2 to M6 kept back) ran on C's tree for
55 minutes and had reached its 18th iteration when it was stopped. A five-iteration probe on the
same tree left 12,662 of overflow at 25% and 1,042 at 10%, mostly where the middle channel meets
the west strip and in the north strip over the middle columns::

    M2  313   M3  4   M4  236   M5  2   M6  487   M7  0   total 1,042   (10%, probe q)

The strips hold long parallel buses and few cells, so the stage now keeps 10% back. D
(740 x 370 um, a 12 um middle channel; commit 79b0a34 except for comments in the floorplan
script) ran all 30 iterations at 10% in about 25 minutes, with overflow left, and the stage then
stopped with ``ODB-0269 Unable to open $out/reports/congestion.rpt``: the report paths reached
``tee`` unsubstituted. That is fixed, and on the rerun the 30 iterations left 294 of overflow::

    M2  56   M3  0   M4  69   M5  0   M6  169   M7  0   total 294   (D, 30 iterations, 10%)

The stage's repair then ran ``repair_design`` on the global route's parasitics for 47 minutes
without finishing its first iteration (68,355 nets to check) and was stopped. The cause was not
found; the scan enable, which still reaches about 9,000 pins as one unbuffered net at this
stage, is the first suspect to examine. No detailed route has been run.

Not run or left open
--------------------

- Detailed route, GDS and the top's sign-off run wait for the global route.
- The input-port paths of the top (about -110 ps after the tree) are not addressed.
- The slice's global route script passes its report paths to ``tee`` the same way; it never
  writes them, since the slice routes without overflow, and changing it would rerun the slice.
- Mutants at commit 5b0fd4b (``make mutants``, one core, 67 minutes): 27 of 30 and 20 of 20
  caught, the same three survivors as before (an inverted clock on one configuration copy's
  gate, the crossbar's round-robin order, a reset that a synchronizer does not need).
