Top placement: legal rows and the long paths
============================================

The first top placement (commit ``dd0f2a7``, ``make top-place``) stopped in detailed
placement::

   [ERROR DPL-0036] Detailed placement failed.

Global placement had stopped at 10% overflow and left 839 cells over the slices and in the
blocked middle channel, more than 27 um from a legal row. The channel kept its rows (and
their taps) under the placement blockage, so the placer saw free ground there, and the
result and configuration multiplexers were pulled toward the south row's pins, which face
that channel. When legalization moved such cells to the nearest strip, cones were split
between the north and south strips, 300 um apart.

The fix (commit ``fbf8168``) keeps rows only in the strips. The south row is reached from
the north strip on M7 over the north row, as planned, and the south strip keeps rows only
under the first column beside the APB pins. Global placement of the top now stops at 2%
overflow, and a step moves every cell that repair left off the rows to the nearest row area
before each legalization. The top then placed with no legalization failure, 38,811 cells
including taps, 15.3% of the strips' row area.

Timing after placement at the slow corner is far off, at -826 ps worst and -239 ns total.
The worst paths cross the die, with logic or a handshake round trip in the same cycle:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Wire along the path (um)
   * - order FIFO head to the result skid register (8:1 merge of far slice results)
     - -826
     - 1,684
   * - configuration data (south strip) to slice 7
     - -824
     - 1,240
   * - key bus to slice 7
     - -605
     - 1,500
   * - APB address to the core's read data, against its 1.8 ns bound
     - -591
     - 2,129
   * - commit sequencer valid to acknowledge
     - -473
     - 1,026
   * - slice request valid to grant and back (``req_ready``)
     - -308
     - \-

A trial ``repair_timing`` moved the worst slack only from -1,105 to -993 ps, so these are
structural. The next change goes into the RTL: registered ready signals with a landing
register per slice on the request and result paths, the target slice of the dispatch
decided a cycle ahead with the root pointers stored with the key, two register stages on
the configuration bus with an edge-triggered chunk handshake, and the APB access taken from
core-side copies of the held address and data.
