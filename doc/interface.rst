===================================
Cheney-ACL interface specification
===================================

This document gives every port and register of ``acl_top`` as seen from outside,
and the rules that hold between them. How a key's result is computed from the trees
is defined in the engine specification, section Data formats. Signals are active
high unless their name ends in ``_n`` or is ``presetn``.


Ports
=====

All ports of the key, result and node-fetch interfaces are timed on ``clk``, and the
APB ports on ``pclk``. "Register" in the timing column means that the output comes
straight from a flop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz, also the memory fabric's clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks, held low for at least
       four ``pclk`` cycles
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to both clocks

Key
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - ``clk``, register
     - the engine takes a key, low while ENABLE is 0 or the core is in reset
   * - ``key_data``
     - in
     - 128
     - ``clk``
     - the key, fields as in the engine specification, tag in bits 15:0

Result
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``result_valid``
     - out
     - 1
     - ``clk``, register
     - a result is offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - the flow cache takes the result, may depend on ``result_valid``
   * - ``result_hit``
     - out
     - 1
     - ``clk``, register
     - a rule matched
   * - ``result_rule``
     - out
     - 8
     - ``clk``, register
     - index of the matching rule
   * - ``result_action``
     - out
     - 8
     - ``clk``, register
     - action of the rule, or the default action
   * - ``result_error``
     - out
     - 1
     - ``clk``, register
     - a fabric error response ended one of the key's walks
   * - ``result_tag``
     - out
     - 16
     - ``clk``, register
     - bits 15:0 of the key

Node fetch, p = 0 to 3
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 18 44

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``nfP_req_valid``
     - out
     - 1
     - ``clk``, register
     - a line fetch is requested
   * - ``nfP_req_ready``
     - in
     - 1
     - ``clk``
     - the fabric takes the request, may depend on ``nfP_req_valid``
   * - ``nfP_req_addr``
     - out
     - 32
     - ``clk``, register
     - DRAM line address, one per 64-byte line
   * - ``nfP_req_id``
     - out
     - 9
     - ``clk``, register
     - fetch ID {slice[2:0], slot[5:0]}
   * - ``nfP_rsp_valid``
     - in
     - 1
     - ``clk``
     - a response beat is offered
   * - ``nfP_rsp_ready``
     - out
     - 1
     - ``clk``, register
     - the engine takes a beat
   * - ``nfP_rsp_data``
     - in
     - 256
     - ``clk``
     - line bits 255:0 on the first beat, 511:256 on the second
   * - ``nfP_rsp_id``
     - in
     - 9
     - ``clk``
     - ID of the request being answered
   * - ``nfP_rsp_last``
     - in
     - 1
     - ``clk``
     - 0 on the first beat, 1 on the second
   * - ``nfP_rsp_error``
     - in
     - 1
     - ``clk``
     - the fabric could not read the line, valid on either beat

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 18 48

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - access to this engine
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready`` in the access phase
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access failed, valid with ``apb_pready``

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - bypasses both reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 36
     - chain inputs, bits 4s+3:4s for slice s, bits 35:32 for the top
   * - ``scan_out``
     - out
     - 36
     - chain outputs, numbered as ``scan_in``, driven low until the chains are
       stitched

Port timing
-----------

The budgets below are the delays outside the engine, measured from the clock edge as
it arrives at the engine's registers (the mean arrival over them), for inputs to
arrive and for outputs to be needed before the next edge. The minimum
delay on every port is 0 ns. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and every
output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Ports
     - Clock
     - Outside, input
     - Outside, output
   * - ``key_*``, ``result_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``nfP_*``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``rst_n``
     - ``clk``
     - 400 ps
     -
   * - ``presetn``
     - ``pclk``
     - 4.0 ns
     -
   * - test ports in ``func`` mode, every port in ``shift`` mode
     - ``clk`` or ``pclk``
     - 40% of the period
     - 40% of the period

In ``shift`` mode both clocks run at 100 MHz.


Transfer rules
==============

The key, result, request and response links are valid/ready links on ``clk``.

#. A transfer happens at a rising edge of ``clk`` at which valid and ready are both
   high.
#. Valid never depends on ready. Once valid is high, it stays high and the payload
   stays unchanged until the transfer. The engine's outputs keep this rule, and the
   engine relies on its inputs keeping it.
#. ``key_ready`` and ``nfP_rsp_ready`` come from registers and do not depend on the
   valid they answer. ``result_ready`` and ``nfP_req_ready`` may depend on their
   valid.
#. No transfer is taken while the logic behind the port is in reset (section
   Resets).


Results
=======

Every accepted key gives exactly one result, and results leave in the order in which
their keys were accepted. The rule set is the one that the key sampled when it was
accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 30 12 12

   * - Case
     - ``result_hit``
     - ``result_rule``
     - ``result_action``
     - ``result_error``
     - ``result_tag``
   * - Hit
     - 1
     - lowest set bit of the AND of the four leaf bitmaps
     - entry ``result_rule`` of the set's action table
     - 0
     - key[15:0]
   * - Miss
     - 0
     - 0
     - DEFAULT_ACTION of the set
     - 0
     - key[15:0]
   * - Error
     - 0
     - 0
     - DEFAULT_ACTION of the set
     - 1
     - key[15:0]

A key is an error when any response to any of its fetches has ``nfP_rsp_error`` set
on either beat. The walk that met the error ends there, and the key's other walks run
to their leaves but their bitmaps are not used. Error takes precedence over hit and
miss.


Fabric rules
============

Requests
--------

#. Each request asks for one 64-byte line. The engine issues a request with a given
   ID only after the last beat of the previous response with that ID has been
   transferred, so every ID has at most one fetch outstanding. A core reset breaks
   this, since the engine forgets its fetches and the fabric does not, and software
   rule 2 covers it.
#. Each request of slice s (ID bits 8:6) leaves on the port that PORT_MAP gives
   slice s when the request is taken from the slice.
#. Two requests may name the same address. The engine does not merge them, and each
   gets its own response.
#. For each slice and each DRAM bank (address bits 4:0), the requests that have been
   transferred and whose response's last beat has not yet been transferred never
   exceed BANK_LIMIT, taking for each request the limit in force when the engine
   issued it. A BANK_LIMIT write is in force in every slice when its APB access ends.
   When a request is issued, at most four earlier requests of its slice are still
   waiting to be transferred, unless PORT_MAP has changed meanwhile.

Responses
---------

#. The fabric answers every request with exactly one response of two beats, the
   first with ``nfP_rsp_last`` 0 and line bits 255:0, the second with
   ``nfP_rsp_last`` 1 and bits 511:256, both with the request's ID, on one port.
#. The two beats may be separated by idle cycles, but a port never interleaves two
   responses.
#. Responses may come back in any order. The engine routes each response by its ID,
   so a response need not come back on the port that carried its request.
#. ``nfP_rsp_error`` may be set on either beat. The response then counts as an error
   response, its data are ignored and it ends its walk.
#. A response whose ID has no fetch outstanding is dropped whole and counted in
   DROPPED, once, at its last beat. It is not counted in FABRIC_ERRORS even when its
   error bit is set.
#. ``nfP_rsp_ready`` falls only when the port's input register and its one-entry
   skid (two beats) are full. The fabric holds its beat until it is taken.

The fabric's latency sets the engine's rate but not its function. The rate target of
one key every four cycles holds for a fabric latency of 100 cycles and one line every
two cycles per port.


APB protocol
============

The slave follows APB3. An access is a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles with both high until ``apb_pready`` is high.
All registers are 32 bits wide, ``apb_paddr[1:0]`` is ignored and there are no byte
strobes. Register bits not listed in the map read 0 and ignore writes.

Every access except STATUS and unmapped offsets crosses into ``clk`` and inserts wait
states until the core has acknowledged it. With ``clk`` at 1.0 GHz and ``pclk`` at
100 MHz, a register access has 3 or 4 wait states, 4 when it follows another such
access without an idle cycle. A commit waits until every slice has written the data
into its SRAM, with at most 15 wait states for ROOT_COMMIT and 9 for ACTION_COMMIT.
After an APB reset that cut an access, the next such access also waits until the core
has finished the cut access, with at most 14 wait states. STATUS and unmapped offsets
do not wait for the core.

``apb_pslverr`` is set, with read data 0 and no effect, for an unmapped offset and
for any access that needs the core while the core is in reset. A write to STATUS is
ignored without error, and a read of a write-only register returns 0 without error.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 14 17 12 9 48

   * - Offset
     - Name
     - Access
     - Reset
     - Bits and side effects
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] ENABLE. While 0, ``key_ready`` is low. Clearing it stops acceptance, and
       keys already accepted still complete.
   * - 0x004
     - RULESET
     - RW
     - 0x0
     - [0] SELECT, the rule set that each key samples at its acceptance.
   * - 0x008
     - STATUS
     - RO
     - 0x7
     - [0] IDLE, no key in the engine. [1] CORE_RESET, the core is in reset.
       [2] DRAINED, no key of the set that is not selected is in the engine.
   * - 0x00C
     - DROPPED
     - RO, write clears
     - 0x0
     - [15:0] responses dropped because their ID had no fetch outstanding,
       saturating at 0xFFFF. Any write clears it.
   * - 0x010
     - FABRIC_ERRORS
     - RO, write clears
     - 0x0
     - [15:0] responses with the error bit, saturating at 0xFFFF. Any write clears
       it.
   * - 0x014
     - BANK_LIMIT
     - RW
     - 0x8
     - [5:0] outstanding fetches per DRAM bank per slice. 0 stops all issue. Values
       of NUM_SLOTS (32) and above do not limit.
   * - 0x018
     - PORT_MAP
     - RW
     - 0xFA50
     - [2s+1:2s] fabric port of slice s. The reset value maps slices 2p and 2p+1 to
       port p.
   * - 0x020 + 16s + 4f
     - ROOT_PTR_s_f
     - RW
     - 0x0
     - [7:0] level-1 root node of field f (0 to 3) in rule set s (0 or 1).
   * - 0x040
     - DEFAULT_ACTION0
     - RW
     - 0x0
     - [7:0] action of a miss or an error in rule set 0.
   * - 0x044
     - DEFAULT_ACTION1
     - RW
     - 0x0
     - [7:0] the same for rule set 1.
   * - 0x080 + 4i
     - STAGE_i
     - WO, reads 0
     - none
     - [31:0] staging buffer bits 32i+31:32i, i = 0 to 15.
   * - 0x0C0
     - ROOT_COMMIT
     - WO, reads 0
     - none
     - [7:0] node address. Writes the 512 staging bits to that root node in every
       slice.
   * - 0x0C4
     - ACTION_COMMIT
     - WO, reads 0
     - none
     - [3] set, [2:0] word w. Writes staging bits 255:0 as actions 32w to 32w + 31
       of that set in every slice, action 32w + j in bits 8j+7:8j.

All other offsets (0x01C, 0x048 to 0x07C, 0x0C8 and above) are unmapped.
Bits that a register does not define read 0. No readable field is wider than 16 bits
(DROPPED, FABRIC_ERRORS and PORT_MAP are the widest), so ``apb_prdata[31:16]`` is
always 0.

STATUS is served on ``pclk`` from synchronized copies, so at the end of a read its
bits lag the core by at most three ``pclk`` cycles and one ``clk`` cycle, and it can
be read during a core reset. A key is in the engine from the edge at which it is
accepted until the edge at which its result is transferred. The value 0x7 stands while the core is in reset and
for at most three ``pclk`` cycles after the APB logic leaves reset, until the copies
have arrived. A STATUS read that starts after a RULESET write has ended shows DRAINED
for the new selection.

DROPPED and FABRIC_ERRORS count in ``clk``. When a clearing write and an increment
fall in the same ``clk`` cycle, the increment is kept and the counter reads 1 after
the clear.
Configuration and counters are cleared by a core reset only. The staging buffer is
not cleared by any reset.


Software rules
==============

The engine checks none of these rules. Breaking one gives wrong results, not an
error.

#. After a core reset, software waits for STATUS.CORE_RESET to read 0. The core has
   then left reset and ``nfP_rsp_ready`` has risen.
#. From that read, software waits the fabric's longest response time before setting
   ENABLE, so that every fetch the fabric held during the reset has been answered
   and dropped. The wait is not needed when the fabric's ports were reset together
   with the engine.
#. SRAM contents are not cleared by any reset. Software writes every root node and
   action word that a rule set uses before the set is selected with keys flowing.
#. Before the first ROOT_COMMIT after a core reset, all sixteen STAGE registers are
   written, and before the first ACTION_COMMIT, STAGE_0 to STAGE_7. The staging
   buffer keeps its contents between commits.
#. Action words are written only to the rule set that is not selected. ROOT_PTR and
   DEFAULT_ACTION registers are written only for that set.
#. Root nodes are written only at addresses that the selected set does not use.
#. After writing RULESET, software waits for STATUS.DRAINED to read 1 before
   rewriting anything of the set that was selected before.
#. While ENABLE is 0 and STATUS.IDLE reads 1, both sets may be written freely.
#. An access that ends with ``apb_pslverr`` while the core is in reset or entering
   it has not taken effect, or has been undone by the reset. A commit that ended so
   may have written part of its node or word and is repeated after the reset.


Resets
======

Core reset
----------

From the fourth rising edge of ``clk`` after ``rst_n`` falls (the fifth when the fall
misses the first edge's setup time), ``key_ready``, ``result_valid``, ``nfP_req_valid``
and ``nfP_rsp_ready`` are low, and they stay low until the core has left reset. A
transfer at one of the first three edges is discarded with everything else in flight.
After the core leaves reset, ``nfP_rsp_ready`` is high from the first cycle,
``key_ready`` stays low until software sets ENABLE, and ``result_valid`` and ``nfP_req_valid`` stay low until keys
have been accepted. What a core reset clears is listed in the engine specification,
section Resets.

While STATUS.CORE_RESET is 1, every access that needs the core ends at once with
``apb_pslverr`` and read data 0. The first access after CORE_RESET has fallen is
served normally.

APB reset
---------

While the APB logic is in reset, ``apb_pready`` is low, so no access ends. The core
keeps running with its configuration and traffic. For at most three ``pclk`` cycles
after the APB logic leaves reset, the slave treats the core as in reset, so STATUS
reads 0x7 and an access that needs the core ends with ``apb_pslverr``.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two ports answer one slice in the same cycle
     - The crossbar gives the slice to one port, round-robin, and that port keeps it
       until its response's last beat has passed. The other port's beats wait in
       its input register, and its ``nfP_rsp_ready`` falls once its skid is full.
       Both responses arrive whole, and their order is free.
   * - A root commit and a walk reading the root store
     - A level-2 read of a walk goes first. The commit's chunk waits for the next
       store cycle without one, and goes ahead of a new walk's level-1 read. Since
       software writes only addresses that the selected set does not use, no walk
       reads a node being written, and the order is free.
   * - A RULESET write and keys in flight
     - Each key uses the set it sampled at acceptance for its root pointers, action
       and default action. Keys accepted before the write access began use the old
       set, keys accepted after it ended the new one, and a key accepted during it
       uses one of the two for all its fields.
   * - An action commit and action reads of the other set
     - They use different words of the bitmap buffer. The write takes the bitmap
       port first and a read waits a cycle, so the results are unaffected and the
       order is free.
   * - A response whose ID has no fetch outstanding
     - Dropped whole and counted once in DROPPED at its last beat. A stale response
       whose ID matches a fetch that is outstanding cannot be told apart and is
       taken as that fetch's line, which software rules 1 and 2 prevent.
   * - An APB access during a core reset
     - Ends at once with ``apb_pslverr`` and read data 0, without effect. STATUS is
       served, and an unmapped offset fails as always.
   * - An APB access and the core's entry into reset
     - The access ends normally if the core acknowledged it first, and otherwise
       with ``apb_pslverr`` and read data 0 once CORE_RESET is seen. A register
       write is undone by the reset in either case. A commit may have written part
       of its data in some slices. No new handshake starts until the acknowledge is
       seen low.
   * - A commit and a staging write
     - Cannot meet. The commit access holds the APB bus until every slice has
       written.
   * - Results of keys on different slices
     - Results leave in key order, whatever order the slices finish in.
   * - Two keys with equal fields
     - Looked up independently, each with its own eight fetches. With the same rule
       set they get the same hit, rule and action, each with its own tag, in key
       order.
   * - A DROPPED or FABRIC_ERRORS clear and an increment in the same ``clk`` cycle
     - The increment is kept, so the counter reads 1 after the clear.
   * - A PORT_MAP write and requests in flight
     - The new map applies to the next request that a port takes from a slice. A
       request that a port has already taken, into its remote register, its request
       register or that register's skid, leaves on that port. Responses
       follow their ID, so each reaches its slice whichever port it uses, and two
       ports meeting on one slice are handled as in the first row.
   * - A BANK_LIMIT write and fetches in flight
     - The new limit applies to every request that a slice issues after the write
       access has ended, and an earlier request keeps the limit under which it was
       issued (section Fabric rules, Requests 4). Fetches already outstanding are
       kept, so a bank may stay above a lowered limit until its responses return.
   * - Clearing ENABLE while keys are in flight
     - ``key_ready`` falls. Every key already accepted completes and gives its
       result.
   * - An APB reset during an access or a commit
     - The access is cut on the bus. The core completes an access it has already
       taken, a commit included, without acknowledging it once the request has
       dropped. The slave starts no new handshake until it sees the acknowledge
       low.
