Top: crossbar stage, row copies and the global route
====================================================

r10 left the top at -137.3 ps placed and -159.6 ps (TNS -65.9 ns) after its clock tree, with
a global route that overflowed by 71,499 after five iterations. This round read the failing
paths and the congestion map, changed the top's RTL and floorplan where they showed a cause,
and took the top further through the flow. All runs are ``make top-cts`` and later stages at
4 threads on the signed-off slice's views (r09), except where a probe is named.

Causes
------

A histogram of the 2,117 failing endpoints after r10's tree, by start and end register,
gave five groups::

    660  -172.6  crossbar port input register -> slice rsp_data (and 485 more from out_valid)
    256  -114.1  nfP_rsp_data -> port input register (ten hold buffers at SS on each)
    ~130 -138.4  slice req_valid -> port request register (arbitration after the climb)
      4  -152.3  taken_away -> taken_away (far port's pick and back in one cycle)
      3  -158.1  slice req_valid -> away copy placed near the far ports

- Crossbar. A beat from port 0 to slice 7 crosses about 600 um, with the grant, a
  265-bit select and, for the south row, the unrepeated climb over the north-row slice in
  one cycle. Even port 3 to its own south slice missed by 157 ps.
- Request. Slice 7's ``req_valid`` leaves the slice 450 ps after its clock pin, climbs to the
  north strip and then passes the three-way round-robin and the select.
- Remote clearing. ``request_taken_away`` took the far port's grant into the slice's column
  and masked the request at every port from there, a round trip across the die.
- Congestion. Nets between the north strip and the middle channel, traced back through
  buffers to their drivers: 1,123 crossbar lanes (inherent), 641 key bus, 316 configuration
  bus, 91 result landing, 106 requests. The key and configuration buses had one register
  for both rows, so the buffer trees crossed the north row several times a bit, over the
  first two columns, where the map showed the overflow. The router also gave M7 three tracks
  in a 0.57 um gcell over the slices (nine at the pitch), with the common 25% adjustment on
  top of its own derating.

Changes
-------

- The crossbar's granted beat goes into an output register per slice (2,120 flops), loaded
  in every cycle. The response path to the dependent request becomes 5 cycles, the limit
  (``FIGURE response_to_request_cycles 5``), and the specification's latency table and
  design review (DR-16) say so.
- Each arbiter works out its grant for the four ways its two slices' requests can arrive,
  from registers, and the arriving requests pick one (kept apart in synthesis).
- The far port's clearing is local: the mask acts only at the slice's own port, a far port
  cannot pick again while its remote register is full, and a port that the map has just given
  the slice skips it for one cycle (DR-17; the ``portmap`` run passes).
- The key register and the configuration bus stage before the slice copies have one copy per
  row of slices.
- The skid stages, which all face ports, hold through a multiplexer and load whenever free, so
  no port's valid is on a clock gate's enable or a data enable.
- The key dispatch's 129 own registers, and the result merge's landing flags, merge valid and
  the order FIFO's pointers, are fixed in the west strip from the middle channel up. The
  landing and ready flags of both of a column's slices sit under the north strip beside the
  port's arbiter (the south row's had stood in the middle channel, so its request climbed to
  the arbiter and came back down in one cycle, -114.7 ps).
- The result merge's data loads whenever the merge register is free, and the keys-in-flight
  count picks between the counts with and without the key that the port brings late.
- The key dispatch works out its credit counts with and without this cycle's dispatch.
- The leaf balance puts the stages that all leaves under a clock gate need ahead of the gate.
- The tree's buffers are held during repair (setup repair had cloned a tap buffer onto a far
  leaf) and released before ``global_connect``, which skips held cells.
- Global route gives M7 no adjustment.
- The top's three ``clk`` chains run below the middle of the north row first and end in the
  north strip, with their ports moved there by the scan stage.

Trials that failed
------------------

- Region fences (``odb::dbRegion``) for the crossbar's output registers in the north strip:
  neither the global nor the detailed placer of this OpenROAD applied them (951 of 2,120
  registers stayed in the middle channel). With the registers under one clock gate per slice,
  their local trees spanned the north row (380 ps on one leaf) and hold failed by up to 290 ps.
  The gates were removed instead, and the fences with them.
- Fixing only the dispatch's target register in the west strip made placed timing -398 ps,
  since the credit counts stayed near the slices; all of the dispatch's registers are fixed now.
- The result merge's data loading whenever free (no clock gate on the pop), a keys-in-flight
  count that only picks between counts, and the merge loop's registers (landing flags, order
  FIFO pointers, merge valid) fixed beside the dispatch were judged on placement first: -271.5 ps
  without the fixing and -122.5 ps (TNS -46.5 ns) with it, against -60.1 ps before, so they were
  taken out. Run through the tree in a separate build folder they came out better than the
  committed state on every figure (-114.7 ps, TNS -2.2 ns, hold +17.9 ps SS and +14.9 ps FF,
  against -155.3 ps, TNS -11.3 ns, -31.2 and -83.9 ps), and they went back in. Placed timing
  with ideal clocks and port budgets from the ideal clock did not predict the order after the
  tree here.
- Leaving registers that capture an input port on the unpadded tree (to ease the input
  budget's hold at FF) gave -183.5 ps (TNS -214.5 ns) and hold -159 ps after the tree: the
  request registers, which a port's ready holds, lost their time for the slices' requests, and
  reset and shift paths met 150 to 300 ps of new skew. It was taken out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
   * - r10, adopted slice views
     - placement
     - -137.3
     - -26.2
     - \-
   * - crossbar stage, row copies, early grants (first trial)
     - placement
     - -61.7
     - -0.48
     - \-
   * - the same with all changes above
     - placement
     - -60.1
     - -0.38
     - \-
   * - the same (commit 719dc2e)
     - clock tree
     - -155.3
     - -11.3
     - -31.2 / -83.9
   * - with the merge changes (separate build)
     - clock tree
     - -114.7
     - -2.2
     - +17.9 / +14.9
   * - and both rows' flags under the north strip (commit c125aaf, separate build)
     - placement
     - -146.4
     - -5.8
     - \-
   * - the same
     - clock tree
     - -127.4
     - -1.3
     - +15.8 / +14.7

At c125aaf the tree has 715 ps of mean insertion at SS (883 ps at 719dc2e) and the level has
70,222 cells (8,471 um2) after hold repair. Its worst paths start at the core reset register
(``rst_core_register_n``), whose single copy reaches the ready and landing registers under the
north strip across the die (-127.4 ps to ``slice_req_ready[7]``). The build folder of the
commit's main run holds 719dc2e's databases; c125aaf's figures come from ``make top-cts`` in a
separate folder, whose global route was not run.

Global route
------------

With M7 unadjusted, five congestion iterations on r10's clock-tree database gave 53,037
against 71,499 (M7 4,229 against 10,003). On this round's clock-tree database the same probe
gave more, not less::

   Layer   Resource   Demand   Usage   Overflow
   M2      1852494    583509   31.5%     18184
   M3      2191351    470987   21.5%       516
   M4      1774090    655489   37.0%     24043
   M5      1646220    296119   18.0%      1179
   M6      1720855    566053   32.9%     91834
   M7      4329898    469579   10.8%      4499
   Total  13514908   3041736   22.5%    140255

The map from its congestion report has the vertical overflow of r10 over the first columns
nearly gone, and the middle channel at 895. The horizontal overflow now lies over the tops of
the north-row slices of columns 1 and 2 (y 260 to 300 um), in gcells with no horizontal
capacity, where the router pushed wires that found no room in the north strip above them.
The strip carries the four ports' 267-bit buses across the die to every column's crossbar
select, over 1,000 tracks at the middle of the die, and since this round also the 2,120
crossbar output registers and the skid stages' hold multiplexers. The placed picture shows
the strip full over those columns. A taller north strip (a 720 x 360 um die would give 46.5 um
against 36.5) or a slice M6 band next to the slices' north edge are the causes' fixes; neither
was run through the whole flow.

A die of 720 x 360 um (north strip 46.5 um, west strip 45.5 um, channels unchanged) was
placed in a separate build at commit c125aaf with only the outline changed, and the same
five-iteration probe was run on both placements::

   Layer   700 x 350   720 x 360
   M2         13,429       2,146
   M4         24,049       2,252
   M6         83,856      30,887
   M7          4,484       1,346
   Total     127,517      36,995

The taller strip takes the overflow down to 29%, and what is left is M6 over the north-row
slices. Placed timing on the larger die was -193.4 ps (TNS -7.8 ns) against -146.4 ps (TNS
-5.8 ns), and after its tree -119.3 ps (TNS -4.7 ns) with hold +15.9 ps SS and +14.1 ps FF,
against -127.4 ps (TNS -1.3 ns). The outline was not changed in this round: the bump array in the top's sign-off
configuration is written for 700 x 350 um and has no generator yet, and the larger die's
global route was not run past the probe.

The stage itself (``make top-global-route``, 30 iterations) was started on the clock-tree
database of commit 719dc2e and stopped in its nineteenth iteration after 55 minutes, at two to
three minutes an iteration and rising, since the probe had already shown the cause. The same
probe on the tree of the final commit's predecessor (merge changes without the north-strip
flags) gave 173,017 (M6 110,287).
