First synthesis of both levels
==============================

Commit ``dd0f2a7``, ``make slice-synth top-synth`` (Yosys with the ASAP7 LVT slow-corner
Liberty, flops mapped to DFFHQNx1, clock gates from the RTL wrappers). NUM_SLOTS is 32.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Planned
   * - ``acl_slice``
     - 28,816 (9 macros included)
     - 4,767
     - 104
     - 3,598
     - 26,000
   * - ``acl_top`` (own cells, slices as black boxes)
     - 21,583
     - 4,198
     - 37
     - 2,902
     - 16,000

The slice comes out about 11% over its estimate. By unit (generic gates, each unit
synthesized alone) the issue scheduler is the largest at about 11,700, followed by the slot
table at 7,100, the response unit at 3,200, the root walk at 3,000, the bitmap merge at
2,600 and the context table at 2,200. The scheduler holds the 32 x 32 age matrix for the
oldest-first pick and a bank check per slot, so it grows with the square of NUM_SLOTS.

The top comes out about 35% over its estimate of 16,000, close to the 21,000 to 22,000 that
the review of the architecture predicted for a top with flop storage. The response crossbar
is about 12,200 cells by itself: four port input registers with skid (256-bit data) and the
eight 4:1 one-hot data multiplexers into the slices. Nothing was cut, since every part
serves the function.

The corrected planned sizes are therefore about 29,000 cells a slice and 22,000 for the top,
about 254,000 in all. Both stay well under the synthesized-size bar of the specification's
limits (1.5 times 52,000 for the slice and 1.5 times 32,000 for the top).

NUM_SLOTS stays at 32 for now: the slot count that comes nearest 26,000 cells is about 28,
but the workload run at 32 slots measures 4.04 cycles per key against the target of 4.0, so
the rate binds and fewer slots are not an option. See the workload record for the rate.
