=============
Design review
=============

Before design work began, the architecture was reviewed against the statement of
work by working concrete cases through it and recomputing its budgets, and only
faults that could be shown with a failing case were kept. DR-1 to DR-12 come from
that review. DR-13 to DR-15 were found later by reading the architecture against the
interface and the sign-off setup, and DR-16 and DR-17 by timing the placed top; all were
held in the same way. Every finding was
fixed in the architecture before the specification was written. The last column
names the testbench run that covers the finding, or the layout run recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the port chosen by address bits 1:0, two ports often answer one slice in
       the same cycle. The slice takes one beat per cycle, so one port stalls and
       loses its line time. Modelled, the ports ran at about 82% and the engine at
       about 4.9 cycles per key against 4.
     - high
     - Every port reaches all of DRAM, and PORT_MAP gives each slice its port (by
       default slices 2p and 2p+1 to port p), so a slice's responses use one port.
       The crossbar still routes any port to any slice and arbitrates under another
       map.
     - workload, portmap
   * - DR-2
     - With address-selected ports, keys that share a field value (every key with
       policy 7) fetch the same interval node and leaf, so one port carries 2.5 to
       3.5 lines per key, 5 to 7 cycles per key.
     - high
     - As DR-1. The port follows the slice, so each port carries a quarter of the
       lines whatever the keys are.
     - samefield
   * - DR-3
     - The slot count was budgeted on the unloaded residency of 230 cycles. At the
       target rate the ports are saturated and fetches queue, and four slots per key
       held until in-order release leave 32 slots short, at 4.2 to 4.3 cycles per
       key.
     - high
     - A slot is freed when its leaf arrives, and 12 key contexts per slice hold the
       bitmaps and result until release. NUM_SLOTS is set from the first synthesis
       and the workload run within 24 to 48, and the rate target binds.
     - workload (key_interval_cycles), slot count and rate recorded in ``runs/``
   * - DR-4
     - F2 walked as {source port, destination port} turns "destination port 443, any
       source port" into 65,536 intervals, beyond the 4,096 leaves of a field tree,
       so the rule must be widened and then matches every destination port.
     - high
     - F2 is walked as {destination port, source port}, swapped at key intake. The
       key format is unchanged.
     - dport
   * - DR-5
     - With one set of root pointers and one action table rewritten entry by entry,
       keys in flight during an update AND bitmaps of two rule sets or take the
       other set's action, for example a deny for an allowed packet.
     - high
     - Two rule sets, each with four root pointers, a 256-entry action table and a
       default action, switched by one RULESET write. Each key samples the select
       at acceptance. The action tables sit in bitmap buffer words 48 to 63, and
       STATUS.DRAINED shows when no key of the old set is left.
     - switch
   * - DR-6
     - A core reset alone in mid-traffic restarts the slot IDs while the fabric still
       holds about 200 fetches, so an old response is taken as the answer to a new
       fetch with the same ID and gives a wrong hit with no error.
     - high
     - A core reset clears ENABLE, which holds ``key_ready`` low. Responses into
       idle slots are dropped and counted. Software sets ENABLE only after the
       fabric's longest response time, unless the fabric's ports were reset with the
       engine.
     - core_reset, errors
   * - DR-7
     - An APB access while the core is in reset either hangs the bus waiting for
       the core's acknowledge, so software can never release the reset, or is
       acknowledged by logic in reset and loses the write silently.
     - high
     - A core-in-reset flag is synchronized into ``pclk``. An access that needs the
       core ends at once with ``apb_pslverr`` and read data 0, and a handshake in
       progress is abandoned. The specification lists what each reset clears.
     - core_reset, apb_reset
   * - DR-8
     - Synchronous resets reach the flops two or more edges after ``rst_n`` falls,
       and slices released in different cycles lose keys dispatched to a slice that
       is still in reset.
     - medium
     - Ready and valid outputs are registers cleared by the synchronized reset. The
       core reset reaches the top and all slices through pipelines of equal depth,
       and a core reset discards everything in flight.
     - core_reset, apb_reset, backpressure
   * - DR-9
     - The bypass from a compare to the request register fired whenever the
       scheduler was idle. At a bank limit of 1 it exceeds the limit and overtakes an
       older blocked slot.
     - medium
     - The bypass is taken only when no slot is ready, the bank is under its limit
       counting this cycle's issue, and the request register is free.
     - bank_limit, latency
   * - DR-10
     - The loop from a registered 512-bit node word through the compares, child
       count and address mux to eight macros comes to about 1,031 ps at SS with
       derates and uncertainty, 31 ps over, while the read cycle uses about 315 ps.
     - medium
     - The compares move into the read cycle, onto the macro outputs beside each
       macro pair, and the register holds 15 compare bits and the child base. Each
       level still takes two cycles.
     - latency, slice placement run at SS with the worst root-loop path in ``runs/``
   * - DR-11
     - An M6 band free of slice straps over the northern third, where most flops
       sit, leaves that region fed only through the M5 straps, about 1.2 ohm times
       its current, which uses up the slice's 1.0% share at 4 mW.
     - medium
     - The band lies over the macro rows, the slice's M6 straps cross it at their
       usual pitch, and the band is 42% of the slice height so that over a third of
       the M6 tracks stays free (34.5% in the abstract, r09).
     - slice IR-drop run in ``runs/``, own measurement of free M6 tracks over each
       slice
   * - DR-12
     - The top's own cells come to about 21,000 to 22,000 with a flop action table,
       repeaters for about 1,650 die-crossing wires and skid registers, not 16,000.
     - medium
     - The action tables move into the slices' bitmap macros (DR-5). The top is
       carried at its first synthesis count, and its planned size is corrected from
       it.
     - first synthesis cell count per level in ``runs/``
   * - DR-13
     - Root and action writes had no completion signal. A slice busy with walks may
       not have found a free store or bitmap cycle before the next chunk or the next
       staging write arrived, so a chunk could be lost without notice.
     - high
     - Each slice returns ``cfg_ack`` once a chunk is in its SRAM, and a commit's
       APB access ends only when all eight slices have written.
     - root_write
   * - DR-14
     - After a long core reset the fabric still holds old responses, because
       ``nfP_rsp_ready`` was low throughout. A wait counted from the fall of
       ``rst_n`` can end before they drain, and an old response is then taken as a
       new walk's line.
     - high
     - The specification counts the wait from when the core has left reset with
       ``nfP_rsp_ready`` high, seen as STATUS.CORE_RESET reading 0.
     - core_reset
   * - DR-15
     - An IR-drop run of the top on its own cells alone checks the 2.0% share against
       a fraction of the real current, since the slices' power, their SRAMs at 5 mW
       each included, flows through the top's grid.
     - medium
     - The top's IR-drop run includes each slice's power with its SRAMs at 5 mW. The
       sign-off tool takes a hardened block's power from the block's own run by
       default, and the top's configuration states it.
     - top IR-drop run
   * - DR-16
     - A beat from port 0's input register to slice 7 crosses about 600 um, with the
       crossbar's grant and a 265-bit select in the same cycle and, for the south row,
       the unrepeated climb over the north-row slice. After the top's clock tree it
       missed setup by 157 to 172 ps, and by 114 ps from a port to its own column's
       south slice.
     - high
     - Each slice's crossbar output is a register, so the beat crosses in one cycle
       and reaches the slice in the next. The response path to the dependent request
       becomes 5 cycles, the limit, with the bypass.
     - latency (``response_to_request_cycles``), top timing in ``runs/``
   * - DR-17
     - A grant by another port cleared the slice's landing register through a register
       in the slice's column, and that register also masked the request at every
       port. The path from it through a far port's pick and back was a round trip
       across the die in one cycle, 152 ps over after the tree.
     - medium
     - The mask applies only at the slice's own port. A far port cannot pick again
       while its remote register is full, and a port that the map has just given the
       slice skips it for one cycle, which covers a map change while the copy still
       shows the taken request.
     - portmap, top timing in ``runs/``
