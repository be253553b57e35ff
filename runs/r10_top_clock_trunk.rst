Top clock trunk, scan ports and the first global route
======================================================

r07 left the top after its clock tree at -595 ps setup and -204 ps hold, with 634 ps of skew
from the stock tree builder. This round replaced the tree, moved the slices' scan ports and
took the top through global route. All runs are ``make top-cts`` or
``make top-global-route`` at 4 threads on the routed slice's views.

Clock tree
----------

The stock tree builder split the clock net into a macro tree (the 87 clock gates and the eight
slices) and a register tree, and balanced the slices' 300 ps of internal insertion against both
with chains of up to 15 delay buffers. The clock gates' branches came out 75 to 1,400 ps after
the port, and the free registers' branches in between. Two probe runs without the slices on
the tree still left 270 to 300 ps between the earliest and latest register.

``flow/clock_trunk_top.tcl`` now builds the trunk by hand. A BUFx24 beside the ``clk`` pin
feeds a line of BUFx16f repeaters, at most 100 um apart, along the north strip to the middle
column channel, and an H-tree from there to eight nodes, one in the strip above each slice's
clock pin (the pins sit at the middle of each slice's north edge). Each node drives its slice
and a tap, and the tree builder grows only the taps' local trees and the trees under the clock
gates (``clock_tree_synthesis -clk_nets``). ``flow/clock_balance_top.tcl`` then pads each leaf
net whose registers are early with BUFx12 stages, up to the 95th percentile of the arrivals,
and puts stages on each slice's branch until its pin's arrival plus the slice views' mean clock
tree path (278 ps) meets the top registers' mean.

Arrivals at the slow corner, before repair (probe runs on the same placement)::

   stock tree, slices on the tree   registers 477 to 1,400 ps
   trunk, no leaf balance           registers 800 to 1,064 ps (p5 866, p95 1,000)
   trunk and leaf balance           registers 800 to 889 ps (p5 831, p95 864), slice pins 550 ps

The first balance missed every leaf net with a dummy load from the tree builder and every net
whose name carries brackets (the database escapes them), and it placed the slices' stages at
the slices' origins, 150 um from their pins. The record's figures are from the script as
committed.

Scan ports
----------

With the routed slice's views, the worst placed paths were the slices' scan chains, whose ports
stood on the south edge under the first column (``scan_in[29]`` to slice 7, -474 ps; after
the tree ``scan_out[30]`` from slice 7, -786 ps). A slice's eight scan ports now sit on the
north edge above its column, and the top's own chains stay in the south strip. In ``func``
mode the functional SDC takes setup paths from ``scan_in[*]`` out, since ``scan_en`` is held
at 0 and no SI input is sampled. The slices' views keep those arcs in every mode. The flat
timing check carries the proof: with the exception removed, each such path must end on an SI
pin whose flop has SE at 0. OpenSTA keeps the SI checks whatever the enable, so the check reads
the enable's simulated value. On an estimated top netlist with the routed slice it found 0 of
32 paths live, and 32 of 32 with ``scan_en`` left free in the SDC (the plant of
``make own-selftest``).

Floorplan trial
---------------

The soft blockages meant for the channels never covered the middle channel, whose rows start
in the west strip. Blocking it from the first column east (tried once) drew the configuration
and merge logic into the north and south strips, and placed timing fell from -115 ps to
-1,302 ps (``u_config.access_address`` to the drop counter). The middle channel stays open, and
the specification now says so.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
     - Cells
   * - r07 (stock tree)
     - clock tree
     - -595
     - -222.2
     - -204 / -146
     - 52,544
   * - scan ports north, scan-input exception, r06 slice views
     - placement
     - -115.3
     - -14.6
     - \-
     - \-
   * - the same, r09 first-run slice views
     - placement
     - -115.6
     - -20.0
     - \-
     - 46,039
   * - trunk and balance, r06 slice views
     - clock tree
     - -200.5
     - -107.3
     - -33 / -43
     - 72,479
   * - trunk and balance, r09 first-run slice views
     - clock tree
     - -147.0
     - -57.2
     - -7 / -55
     - 66,975
   * - the same, r09 second-run slice views (adopted)
     - placement
     - -137.3
     - -26.2
     - \-
     - 46,014
   * - the same, r09 second-run slice views (adopted)
     - clock tree
     - -159.6
     - -65.9
     - +12 / -23
     - 67,177

On the views of r09's first run the mean insertion delay is 782 ps at the slow corner and 511 ps at the fast
one, and the slices' pins are at 575 to 591 ps after four stages each. Hold repair found 6,202
endpoints to repair and left some that it could not repair within its margin (RSZ-0064). On
the r06 views it had stopped at its buffer cap (RSZ-0060) until the cap was raised to 40%.
Among the last misses on the r06 views were the fetch ports' response inputs into their skid
registers and shift paths between neighbouring flops of a chain.

The worst setup paths after the tree cross the die in one cycle: slice 7 (column 3, south row)
to port 0's remote register (-147 ps), slice 7 to port 3's request registers in the north
strip (-141 ps), and the top's own chain 34, which ends on a flag in the north strip, to its
port in the south strip (-143 ps).

Global route
------------

``global_route_top.tcl`` now takes the tree's non-default rules off before routing. With them,
the router took the rule off one clock net at a time and routed again, and a 3-iteration probe
had not ended after 40 minutes (33 rounds). Without them, five congestion iterations take
about four minutes. On the clock-tree database built on the views of r09's first run (probe, 5 iterations)::

   Layer   Resource   Demand   Usage   Overflow
   M2      1866931    546672   29.3%      7237
   M3      2191351    490176   22.4%       885
   M4      1774090    596938   33.6%      8164
   M5      1646220    291029   17.7%      2488
   M6      1720855    469110   27.3%     42722
   M7      3007177    517872   17.2%     10003
   Total  12206624   2911797   23.9%     71499

The same probe on the first placement of this round gave 84,970. A map of the overflow from
its congestion report puts the horizontal overflow along the middle channel and just above
and below it, from x 90 to 620 um, heaviest over the west columns, where the router ran wires
over the slices outside their M6 band (6,961 gcells with no horizontal capacity). The
vertical overflow lies over the north-row slices of columns 1 and 2, between the middle
channel and the north strip. About 500 to 750 nets cross from the north strip to the middle
channel over each column. Usage is below a third on every layer, so the overflow is local,
and it has not been resolved.

The stage itself (``make top-global-route``, 30 congestion iterations) slowed from about 1.3
minutes an iteration at first to over ten by its twentieth, and was stopped there for time
after 72 minutes, so no routed timing figure exists. Detailed routing, the final stage, GDS and sign-off of the top were not
run.

The slice adopted at the end of this round is r09's second run, whose views differ from the
first run's in timing and in a few obstruction shapes, with the same outline, pins and M6
band. The top's last run, through the clock tree on those views (``make top-cts``), gave
-137.3 ps placed and -159.6 ps (TNS -65.9 ns) after the tree, with hold +11.7 ps at SS and
-22.6 ps at FF and 786 ps of mean insertion. Its global route has not been run.
