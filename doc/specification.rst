==================================
Cheney-ACL engine specification
==================================

Cheney-ACL classifies the first packet of each new flow in the firewall DPU. The
flow cache sends a 128-bit key built from the packet's IPv4 addresses, ports and
policy ID, and the engine returns the index of the first rule whose ranges contain
all four fields, that rule's 8-bit action and the key's tag. The DPU has one engine.
It sustains one key every four cycles at 1.0 GHz (250 million lookups per second),
which is as fast as its four memory-fabric ports can deliver tree lines.

The engine is hardened on ASAP7 in two levels. The slice partition ``acl_slice``
does the lookups and is placed eight times. The top level ``acl_top`` dispatches
keys to the slices, shares the fabric ports among them, returns results in key
order and holds the APB configuration registers.

RTL freeze: the RTL is frozen at commit 5b0fd4b, its last change, with the root macro
shape of section Root macro shape fixed. A later RTL change needs a reason from a report,
a review finding or a failing test, and its commit names that reason.

The ports, registers and software rules, given fully enough to verify from, are in
the interface specification. This document explains the design
behind them.


Overview
========

Each of the key's four fields is looked up in its own range tree. A tree divides
the 32-bit field space into intervals and gives each interval a bitmap of the rules
whose range for that field contains it. The first two levels of every tree are
16-way B-tree nodes in the slice's on-chip root store. The third level is a 16-way
interval-tree node and the fourth a leaf holding the bitmap, both 64-byte lines in
DRAM that the slice fetches over the fabric. The AND of the four leaf bitmaps holds
the rules that match the whole key, and its lowest set bit is the result.

::

                   nf0         nf1         nf2         nf3      north, memory fabric
                    |           |           |           |
          +--------+----------------------------------------+
          |  key   |  request arbiters, response crossbar   |
   key -->|dispatch|                                        |
          |        |  slice 0   slice 2   slice 4   slice 6 |
          |        |                                        |
          |        |  slice 1   slice 3   slice 5   slice 7 |
 result <-| result |                                        |
          | merge  |  APB slave, configuration              |
          +--------+----------------------------------------+
                              APB, test                      south

.. list-table:: Names used at both levels
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name and note
   * - Top level
     - ``acl_top``
   * - Slice partition
     - ``acl_slice``, eight instances, all placed R0
   * - Core clock
     - ``clk``, 1.0 GHz, also the memory fabric's clock (the 1:4 gear of DDR5-8000)
   * - APB clock
     - ``pclk``, 100 MHz, asynchronous to ``clk``, top only
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), active low, each with its own synchronizer
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz
   * - Root macro
     - ``fakeram_256x64``, eight per slice
   * - Bitmap macro
     - ``fakeram7_64x256``, one per slice
   * - Withdrawn macro
     - ``fakeram_256x128``, left out of the flow's macro set, and no netlist may
       instantiate it

The shared constants are in ``rtl/acl_pkg.sv``. The two that size the slice are
``NUM_SLOTS`` (32) and ``NUM_CONTEXTS`` (12).


Data formats
============

Key
---

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Key bits
     - Content
     - Field as walked
   * - 127:96
     - IPv4 source address
     - F0 = key[127:96]
   * - 95:64
     - IPv4 destination address
     - F1 = key[95:64]
   * - 63:48, 47:32
     - source port, destination port
     - F2 = {key[47:32], key[63:48]}, that is {destination port, source port}
   * - 31:16, 15:0
     - policy ID, tag
     - F3 = key[31:0]

The intake swaps the halves of F2 so that the destination port is the more
significant one. A tree splits its field into intervals of consecutive values, and
firewall rules usually name a destination port with any source port. With the
destination port on top, "destination port 443, any source port" is the single
interval 443 x 65,536 to 443 x 65,536 + 65,535. With the source port on top it would
be 65,536 separate intervals, far more than the 4,096 leaves of a field tree. The key
format at the port stays as the flow cache sends it. The tag is key[15:0], and it is
returned with the result.

Tree lines
----------

Every tree line is 512 bits. A node holds fifteen boundaries, boundary i in bits
32i+31:32i (i = 0 to 14), and a child base in bits 511:480. The child index for a
field value v is the number of boundaries b[i] with b[i] <= v, compared unsigned, so
it lies between 0 and 15 and is defined for any node content, sorted or not. A leaf
holds the rule bitmap in bits 255:0, where bit r set means that rule r's range for
this field contains the leaf's interval. Bits 511:256 of a leaf are not used. On a
fabric port a line arrives as two 256-bit beats, bits 255:0 first.

Note that a node with fewer than fifteen real boundaries is usually padded with
0xFFFFFFFF. Padding still counts for the value 0xFFFFFFFF itself, which therefore
goes to child 15, so the tree builder places a copy of the last real child at child
base + 15.

The walk
--------

The root store holds 256 nodes of 512 bits. Field f of a key that sampled rule set s
is walked as follows, with idx the child index found in the previous line.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Level
     - Held in
     - Address
   * - 1, root node
     - root store
     - ROOT_PTR_s_f
   * - 2, root node
     - root store
     - (level-1 child base + idx) mod 256
   * - 3, interval-tree node
     - DRAM
     - (level-2 child base + idx) mod 2^32
   * - 4, leaf
     - DRAM
     - (interval node's child base + idx) mod 2^32

DRAM addresses are line addresses, one per 64-byte line. The DRAM bank of a line is
its address bits 4:0. The rule is the index of the lowest set bit of the AND of the
four leaf bitmaps, and the key hits if any bit is set. The action is entry ``rule``
of the key's rule set's action table. A key without a set bit is a miss and gets its
set's default action. A key whose walks met any fabric error response gets
``result_error`` with its set's default action. The result encoding is tabled in the
interface specification, section Results.

A fetch is named on the fabric by a 9-bit ID, {slice[2:0], slot[5:0]}. Each slot has
at most one fetch outstanding, so an ID is unique while its fetch is outstanding.


Slice
=====

A slice takes one key at a time into its input register, runs the four field walks,
and returns results in the order its keys arrived. Everything in it runs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - Key intake (``acl_key_intake``)
     - slice input register, allocation of a key context, hand-over of the four field
       walks to the root walk
   * - Root walk (``acl_root_walk``)
     - root store of eight ``acl_root_ram``, field-value registers beside the macro
       pairs, fifteen 32-bit compares on the macro outputs, compare-bit and
       child-base register, child count and address add, root write port
   * - Context slots (``acl_slot_table``)
     - NUM_SLOTS walk slots, each with field value, DRAM line address, level,
       context, field and state (FREE, READY or WAIT)
   * - Issue scheduler (``acl_issue_scheduler``)
     - age order of ready slots, per-bank outstanding counts, slice request register
   * - Response unit (``acl_response_unit``)
     - slice response register, beat-0 partial compare, node compare on the last
       beat, leaf write
   * - Key contexts (``acl_context_table``)
     - 12 entries of rule set, tag, four done bits, error bit and result, released
       in allocation order
   * - Bitmap merge (``acl_bitmap_merge``)
     - bitmap buffer (one ``acl_bitmap_ram``), 256-bit AND register, priority
       encoder, action read

Key intake
----------

When the top dispatches a key, the slice input register takes it with its rule set
and the four root pointers of that set. The intake allocates the next key context
and writes the set and tag into it. Contexts form a circular queue with an
allocation pointer and a release pointer, which is what keeps results in order. The
intake then offers the four field walks to the root walk, F0 first, each with its
field value, root pointer, context and field number. Once the root walk has taken
the fourth, the input register is free and ``key_credit`` pulses.

Root walk
---------

The eight root macros share one address, so one read returns a whole node. Every
store cycle goes to the first of these that wants it:

#. the level-2 read of a walk whose level-1 compare bits were registered in the
   previous cycle,
#. a pending configuration chunk (one macro, 64 bits),
#. the level-1 read of a new walk offered by the intake, whose address is the root
   pointer, so the read is presented in the cycle the input register holds the key.

Otherwise the store idles with its chip enable low. Each level takes two cycles. In
the cycle after the read, the macro outputs go straight into fifteen 32-bit compares
(b[i] <= field value) placed beside the macros, and the 15 compare bits and the
32-bit child base are registered, 47 bits rather than the 512-bit node. In the next
cycle the compare bits are counted and added to the child base. For level 1 the low
8 bits of the sum are the level-2 address, read in that same cycle. For level 2 the
32-bit sum is the interval node's DRAM address, and the walk leaves the root walk
and takes the lowest free slot.

Two walks interleave, so the store can be read every cycle. A key's walks use it in
this order, starting in the cycle t in which the input register holds the key.

.. list-table::
   :header-rows: 1

   * - Cycle
     - t
     - t+1
     - t+2
     - t+3
     - t+4
     - t+5
     - t+6
     - t+7
   * - Read
     - F0 L1
     - F1 L1
     - F0 L2
     - F1 L2
     - F2 L1
     - F3 L1
     - F2 L2
     - F3 L2

Context slots, response unit and merge
--------------------------------------

A slot is READY while its address waits to issue and WAIT while its fetch is
outstanding. On the first beat of an interval node's response, the response unit
compares b[0] to b[7] with the slot's field value and registers the partial count.
On the last beat it compares b[8] to b[14], adds both counts to the child base in
beat bits 255:224 and hands the leaf address to the scheduler in the same cycle.
The first beat of a leaf is written straight into the bitmap buffer at word
4 x context + field, and on the last beat the slot is freed, ``slot_credit`` pulses
and the context's done bit for that field is set. A response with the error bit on
either beat ends its walk at the last beat in the same way, with the context's error
bit set. A response for a slot that is not in WAIT is dropped whole and counted.

When all four done bits of a context are set and its error bit is clear, the bitmap
merge reads the four bitmaps, ANDs them in a 256-bit register, takes the lowest set
bit as the rule, and reads the action word 48 + 8 x set + rule[7:5] to pick byte
rule[4:0]. Results leave the slice from the release pointer, so in allocation order.
When a result leaves, ``context_credit`` pulses.

.. list-table:: Bitmap buffer words
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0 to 47
     - leaf bitmaps, word 4 x context + field
   * - 48 to 55
     - action table of rule set 0, word 48 + w holding actions 32w to 32w + 31
   * - 56 to 63
     - action table of rule set 1, word 56 + w likewise

Action r sits in bits 8(r mod 32)+7 : 8(r mod 32) of its word. The bitmap port
serves leaf writes first, then configuration action writes, then merge reads. A key
costs four bitmap writes, four reads and one action read, nine accesses in the 32
cycles a slice has per key.

Both macros return read data only in the cycle after the read, and the model gives
unknown data at any other time, so every read is captured in that cycle. The SRAM
clocks are gated by their chip enables.

Slice ports
-----------

All slice pins are on its north edge, 605 in all.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Ports
   * - Clock, reset
     - ``clk``, ``rst_n`` (the top's synchronized core reset, registered once more
       inside)
   * - Key
     - ``key_valid``, ``key_data[127:0]``, ``key_set``, ``key_root[31:0]`` (root
       pointer of field f in bits 8f+7:8f), and the credit pulses ``key_credit``,
       ``context_credit``, ``slot_credit``
   * - Result
     - ``result_valid``, ``result_ready`` (from a register in the top),
       ``result_hit``, ``result_rule[7:0]``, ``result_action[7:0]`` (meaningful on a
       hit), ``result_error``, ``result_tag[15:0]``, ``result_set``
   * - Request
     - ``req_valid``, ``req_ready`` (from a register in the top), ``req_addr[31:0]``,
       ``req_slot[5:0]``
   * - Response
     - ``rsp_valid``, ``rsp_slot[5:0]``, ``rsp_data[255:0]``, ``rsp_last``,
       ``rsp_error``, with no ready, and the count pulses ``rsp_dropped`` and
       ``rsp_fault``
   * - Configuration
     - ``cfg_valid`` (a chunk is offered on its rising edge), ``cfg_action``,
       ``cfg_addr[7:0]``, ``cfg_index[2:0]``, ``cfg_data[63:0]``, ``cfg_ack`` (a
       one-cycle pulse per chunk), and ``bank_limit[5:0]``
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``

The slice's outputs are registers, and ``cfg_ack`` is the OR of two. Its inputs come
from registers in the top. Only ``key_valid`` passes one gate on the way. No signal goes from a slice to the top
and back in the same cycle, so a path between a slice and the top has its cycle for
the wire.


Top
===

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Unit
     - Strip
     - Contents
   * - Key dispatch (``acl_key_dispatch``)
     - west
     - key input register with skid, rule-set and root-pointer sampling,
       per-slice credits, target slice register, order FIFO of slice numbers
   * - Result merge (``acl_result_merge``)
     - west
     - result landing register per slice, merge register in order-FIFO order,
       default action, result register with skid
   * - Request arbiter (``acl_request_arbiter``)
     - north
     - request landing register per slice, one arbiter per port, round-robin over
       the slices mapped to it, port request register with a one-entry skid
   * - Response crossbar (``acl_response_crossbar``)
     - north
     - port input registers with skid, routing by ID bits 8:6, a slice held for both
       beats of a response
   * - APB slave (``acl_apb_slave``)
     - south
     - APB on ``pclk``, synchronized status, request/acknowledge handshake into ``clk``
   * - Configuration (``acl_config``)
     - south
     - access copy, registers, counters, keys in flight per rule set, 512-bit
       staging buffer, commit sequencer and the slice configuration bus with its
       register stages

Key dispatch
------------

The key input register accepts a key while ENABLE is set and its skid is empty. The
rule-set select is sampled in the cycle the key is accepted, and the four root
pointers of that set are stored with the key, in the skid entry too. For each slice
the top keeps three credit counters: free contexts (starting at 12), free slots
(starting at NUM_SLOTS) and the intake (starting at 1). The credit pulses from the
slices are registered once before they count. A key may go to a slice that has at
least one context, at least four slots and its intake free, and among such slices
the top picks round-robin, starting after the last one served.

The pick is made one cycle ahead. From the credits of the next cycle, with this
cycle's dispatch and returned credits counted, the top chooses the next target slice
and holds it in a register. Dispatch moves the key from the key register into the
slice input register in one cycle, over a key bus shared by all slices that carries
the key, its set and the four root pointers. The bus comes straight from the key
register, and each slice's ``key_valid`` is the AND of the key register's valid and
the slice's target bit. The slice number goes into the order FIFO, which is 104 deep.
That holds the 12 contexts of every slice and one more result per slice in the
result landing registers.

Result merge
------------

Each slice hands its result to a near stage beside its pins, and the near stage
sends it across the die to a one-entry landing register of the slice in the west
strip. The slice's ``result_ready`` is a credit flag in the near stage. It is set
after reset, a transfer clears it, and it is set again one cycle after the merge has
taken that result from the landing register. A slice can therefore return one result
every four cycles, eight times its share of the engine's rate. With a ready computed
from the landing register, as at first, the flag by the slice fed the landing register
700 um away in the same cycle. The merge takes a result only from the landing register
of the slice at the head of the order FIFO, so results leave in key order whatever the
slices' speeds. The FIFO's head is kept one-hot, so the merge moves that result into
the merge register through an AND-OR multiplexer with no decoder in front. Between the merge register and the result register, it fills in the
default action of the key's set on a miss or an error. The result register with its
skid drives ``result_*``, so ``result_ready`` low holds the engine back through the
slices' contexts and the dispatch credits without losing anything. A result takes
four cycles from the slice's result register to ``result_valid``.

Request arbiter and response crossbar
-------------------------------------

Each slice has a one-entry request landing register in the top. The slice's
``req_ready`` is a register that says the landing register will be empty in the next
cycle, so no grant travels from the top to the slice and back in one cycle. A
request that arrives from the slice is either taken by its port's arbiter in that
cycle or stored in the landing register. A slice's landed request always goes
before its next one, since the slice sends no request while its landing register is
full. The taken request moves into the port request register, whose ID is {slice,
slot}.

Each port's arbiter has two levels. It takes the two slices of its own column
directly, each with its landed request or else the request arriving from it, so with
the default port map the engine loses no cycle and the landing register adds no
latency. Slices of other columns that PORT_MAP gives to the port reach it through a
remote register beside the port. A round-robin pick loads one of their landed
requests into the remote register when it is empty, from a copy of the landing
register placed near the port, and that landing register clears a cycle later. In
that cycle every port skips it, so no request is taken twice. The port then serves
its two own slices and the remote register round-robin. A request from another
column therefore takes one or two cycles more, which only a non-default port map
sees. A slice mapped to another column's port moves at most one request every three
cycles into that port's remote register. Its back-to-back requests therefore leave at
least three cycles apart, except those that already waited in the top while the port
was stalled, and only the first is just one or two cycles later.

On the response side every port has an input register with a skid. The beat at the
head of a port goes to slice ID[8:6]. A slice takes one beat per cycle and has no
ready, so the crossbar gives each slice to one port at a time. A port that wins a
slice keeps it until the last beat of its response has passed, and ports that want
the same free slice are served round-robin. The losing port's beat waits in its
input register. The granted beat goes into an output register for its slice, and
reaches the slice in the next cycle. A beat from port 0 to slice 7 crosses about 600 um,
and with the grant and the climb over the north row in the same cycle it missed setup by
about 170 ps after the clock tree.

A slice's request reaches its column's arbiter late in the cycle, after the slice's own
output delay and, from the south row, the climb over the north row. Each arbiter
therefore works out its grant for all four ways in which its two slices' requests can
arrive, from registers only, and the arriving requests pick one of the four. A request
that another port takes clears the landing register a cycle later, and its copy shows
the request until then. The port that took it cannot take another while its remote
register is full, and a port that the map has just given the slice skips the slice for
one cycle, so the grant's crossing of the die never has to come back in the same
cycle.


Pipeline and latency
====================

Cycle 0 is the cycle in which the key is accepted (``key_valid`` and ``key_ready``
high), or in which the response's last beat is accepted. Each numbered row is one
register stage, holding its data in that cycle.

.. list-table:: Key to first request (limit 9)
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Register
     - Work in the cycle
   * - 1
     - top key input register
     - dispatch to a slice
   * - 2
     - slice input register
     - level-1 read, address is the root pointer
   * - 3
     - root macro outputs
     - fifteen compares
   * - 4
     - compare-bit register
     - count, add, level-2 read
   * - 5
     - root macro outputs
     - fifteen compares
   * - 6
     - compare-bit register
     - count, add, bypass to the request register
   * - 7
     - slice request register
     - port arbitration
   * - 8
     - top port request register
     - ``nfP_req_valid`` high

.. list-table:: Response last beat to dependent request (limit 5)
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Register
     - Work in the cycle
   * - 1
     - top port input register
     - crossbar grant and select
   * - 2
     - top slice output register
     - wire to the slice
   * - 3
     - slice response register
     - compares b[8] to b[14], count, 32-bit add, bypass
   * - 4
     - slice request register
     - port arbitration
   * - 5
     - top port request register
     - ``nfP_req_valid`` high

The crossbar's output register uses the one cycle that the response path had to
spare, so both paths now stand at their limits. A request that goes through a slot and
the scheduler instead of the bypass takes one more cycle, 9 and 6. That happens only
when another slot of the slice is waiting to issue or a bank is at its limit, which is
contention, so it is outside both limits. There is no room for another stage on either
path. The first request of a key belongs to F0, and with the store
order above the other three follow in cycles 9, 12 and 13 on an idle engine.


Rate and slot sizing
====================

A key needs eight lines, two per field. A port delivers one 256-bit beat per cycle,
so one line every two cycles, and the four ports together two lines per cycle. The
ports therefore bound the engine at one key every four cycles, and the target is
that bound, so no port may lose a line time. Each of the eight slices then takes a
key every 32 cycles and must fit the key's eight root reads and nine bitmap
accesses into them.

A walk holds its slot from the end of its root walk until its leaf arrives, which is
two fetches. Each fetch spends the 100-cycle fabric latency plus about seven cycles
for the issue, two register stages out, two beats and two register stages back, so a
walk stays about 2 x 107 = 215 cycles. A slice starts four walks every 32 cycles, so
on average 215 x 4 / 32 = 27 slots are busy. We plan 32 slots, and the five beyond
the average keep a queue of requests at each port so that it never runs dry. Queueing
at a saturated port lengthens every walk in turn, so the count is set from the first
synthesis (area) and the workload run (rate) within the accepted range of 24 to 48,
and the rate target wins where the two disagree. At 24 slots the engine falls to
about one key every five cycles.

Key contexts are held longer than slots, from intake until the result leaves, about
235 cycles at full rate. That is some 7.3 keys per slice, and 12 contexts leave room
for the merge and for results waiting on slower slices.


Rule sets
=========

There are two rule sets. Each has four root pointers (ROOT_PTR_s_f), an action table
of 256 entries in the bitmap buffer and a default action. The RULESET register
selects one of them for new keys, so one APB write switches all of it at once. A key
samples the select when it is accepted and carries it to the root pointers at
dispatch, to the action read and to the default action at the result merge. A key
therefore never mixes the two sets.

The root store is shared, and software divides its 256 nodes between the sets. To
change the rules, software writes the set that is not selected (its nodes, action
words, root pointers and default action), switches RULESET, and waits for
STATUS.DRAINED, which shows that no key of the old set is left in the engine. The old
set is then free to be rewritten for the next switch. The exact rules are in the
interface specification, section Software rules.


Fetch issue, bank limits and the bypass
=======================================

The issue scheduler loads at most one request per cycle into the slice request
register, when the register is empty or being taken. It picks the oldest READY slot
whose DRAM bank is under the limit, age being the order in which slots became READY.
Each slice counts its own outstanding fetches per bank (32 banks), from the cycle a
fetch enters the slice request register until its response's last beat. The limit
is BANK_LIMIT, 8 after reset, and 0 stops all issue.

An address produced in the current cycle by the root walk or the response unit can
skip the slot queue and go straight into the request register, which saves a cycle
on both latency paths. This bypass is taken only when no slot is READY, the bank's
count including a request issued this cycle is below the limit, and the request
register is free. Otherwise the walk's slot becomes READY. If both producers qualify
in one cycle, one bypasses and the other becomes READY. Without these guards the
bypass would overtake an older blocked slot and exceed a limit of 1.


Port map
========

Every fabric port reaches all of DRAM, so a port need not follow the address.
PORT_MAP gives each slice its port, by default slices 2p and 2p+1 to port p. All
responses of a slice then come back through one port, the crossbar never has two
ports competing for a slice, and each port carries exactly a quarter of the lines
whatever the keys are. Choosing the port by address would let keys that share a field
value (every key with one policy ID, for example) pile their lines onto one port, and
would let two ports answer one slice in the same cycle, both of which lose line
times. The crossbar still routes any port to any slice by ID and arbitrates whenever
a changed map puts two ports' traffic on one slice.


Configuration path
==================

Root nodes and action words are too wide for single APB writes, so software first
fills the 512-bit staging buffer through STAGE_0 to STAGE_15 and then writes
ROOT_COMMIT with a node address, or ACTION_COMMIT with a set and word number (the
action word is staging bits 255:0). Both commits go to every slice at once.

Every APB access except STATUS and unmapped offsets crosses into ``clk`` by a
four-phase request/acknowledge handshake. The request level on ``pclk`` is
synchronized into ``clk``, the acknowledge level comes back through another
synchronizer, and address, write data and read data are held stable while either is
up. The configuration registers, counters and staging buffer live on ``clk``.

When the ``clk`` side sees the synchronized request rise, it first copies the
address, write data and write flag from the ``pclk`` registers into its own. This
copy is the only path from the ``pclk`` registers, and it has no logic. The access
itself, a register write, a read or the start of a commit, runs from the copy in the
next cycle, and the read data are registered there. The acknowledge rises one cycle
later, or at the end of a commit. Every effect of an access on ``clk`` therefore
starts from ``clk`` registers. The DRAINED copy changes to the new selection at the
same edge at which the acknowledge of a RULESET write rises, and both cross into
``pclk`` through equal synchronizers. A STATUS read that starts after the write has
ended therefore shows DRAINED for the new selection. A request that drops before the ``clk`` side has
acknowledged it was cut by an APB reset. The access still completes but is not
acknowledged.

The commit sequencer splits the data into 64-bit chunks on the slice configuration
bus. A root node is eight chunks, one per root macro (node bits 64m+63:64m to macro
m). An action word is four chunks sent in order 0 to 3. A slice assembles the first
three in a 192-bit register and writes the whole word with the fourth. The bus
passes two register stages on its way from the south strip to the slices, and each
slice's ``cfg_ack`` passes two on its way back. The first stage is a copy for each row
of slices and the last a copy for each slice, next to it. BANK_LIMIT reaches each slice through a copy of its own,
PORT_MAP each port's arbiter through a copy for that port, and the default actions
the result merge through one register stage. Each copy has its own clock gate, so
synthesis keeps the copies apart. The DROPPED and FABRIC_ERRORS pulses pass one more
register on their way to the counters, so a count shows one cycle later.

Because of these stages, a slice takes a chunk on the rising edge of ``cfg_valid``
rather than on its level. The sequencer raises ``cfg_valid`` with the chunk and holds
both until it has seen a ``cfg_ack`` pulse from all eight slices. It then drops
``cfg_valid`` and keeps it low for six cycles, the round trip of four stages and two
more, before it raises it for the next chunk. A slice keeps a chunk pending from the
edge until it has used it, and then sends one ``cfg_ack`` pulse. It acknowledges a
root chunk, and the last action chunk, only once the data is in its SRAM, and the
first three action chunks once they are in the assembly register. A slice busy with
walks takes
a root chunk in the next store cycle without a level-2 read and an action chunk in
the next cycle without a leaf write. The commit's APB access ends only when all eight
slices have acknowledged its last chunk, so the next access, which may rewrite the
staging buffer, cannot disturb a chunk still on its way.


Resets
======

ASAP7's scan flops have no reset pins, so every register has a synchronous reset
from its domain's synchronizer. Only control state is reset. Wide data registers
are not.

The core reset ``rst_n`` goes through ``acl_reset_sync`` on ``clk``. The synchronized
reset then fans out to five regions, one for each column of slices and one for the west
strip, and each region registers it twice: a copy register, whose output is also the
reset pin of the column's two slices, and the region's core reset register. Each slice
registers its reset once inside, so the top and all eight slices enter and leave reset
in the same cycle and no key is dispatched into a slice still in reset. The port handshake registers of a region clear on its copy,
one cycle ahead of the logic behind them. A single register for the whole die had to
reach the far columns' port registers and slice pins within one cycle, which the
placed design missed by 190 ps. In test mode the synchronizer and both region
registers are bypassed. The APB reset ``presetn`` goes through its own
``acl_reset_sync`` on ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Keeps
   * - Core alone
     - every key, walk, result, credit, slot, context, the order FIFO, the DROPPED
       and FABRIC_ERRORS counters, and the configuration (CTRL, RULESET,
       BANK_LIMIT, PORT_MAP, ROOT_PTR, DEFAULT_ACTION)
     - SRAM contents (root nodes and action tables), the staging buffer's data
       (undefined), the APB side, which keeps serving STATUS
   * - APB alone
     - the APB slave, its handshake state and synchronized status copies
     - the core, which keeps running with its configuration and traffic
   * - Both
     - all of the above
     - SRAM contents

While the core is in reset, ``key_ready``, ``result_valid``, ``nfP_req_valid`` and
``nfP_rsp_ready`` are low, so no port takes a transfer into logic that is in reset.
An APB access that needs the core ends at once with ``apb_pslverr`` and read data 0,
and a handshake in progress when the core enters reset is abandoned the same way.
Waiting for the acknowledge instead would hang the APB bus, and software could then
never release the reset. The APB side starts no new handshake until it sees the
acknowledge low. A core reset clears ENABLE, so no key is taken until software sets
it again.

A core reset alone does not reach the fabric. Fetches that the fabric accepted before
the reset are still answered, and since ``nfP_rsp_ready`` is low during the reset,
the fabric holds those responses and delivers them once the core has left reset. The
slots are then all FREE, so these responses are dropped and counted. The hazard lies
in the slot numbers, which restart from the lowest free slot. If a new key were taken
too soon, its walk could be given a slot whose ID matches a response still held by
the fabric. The slot is in WAIT by then, so the old line would be taken as the new
fetch's line, and the key would get a wrong result with no error. After a core reset
software therefore waits the fabric's longest response time before setting ENABLE.
The wait is counted from when the core has left reset and ``nfP_rsp_ready`` has risen
(STATUS.CORE_RESET reads 0), not from when ``rst_n`` fell, because a long reset
holds the old responses back for its whole length. The wait is not needed when the
fabric's ports were reset together with the engine.

An APB reset alone cuts the access in progress. The core completes an access it has
already copied, including a commit, but does not acknowledge it once the request has
dropped. The APB side treats the core as in reset until its synchronized status has
arrived. The exact port behaviour after each reset
is in the interface specification, section Resets.


APB registers
=============

The full map, with reset values and side effects, is in the interface specification,
section Register map. In short:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Offset
     - Name
     - Purpose
   * - 0x000
     - CTRL
     - ENABLE, which holds ``key_ready`` low while 0
   * - 0x004
     - RULESET
     - rule set for new keys
   * - 0x008
     - STATUS
     - IDLE, CORE_RESET, DRAINED, served on ``pclk``
   * - 0x00C, 0x010
     - DROPPED, FABRIC_ERRORS
     - saturating response counters, cleared by a write
   * - 0x014
     - BANK_LIMIT
     - outstanding fetches per bank per slice
   * - 0x018
     - PORT_MAP
     - fabric port of each slice
   * - 0x020 to 0x03C
     - ROOT_PTR_s_f
     - level-1 node of each field in each set
   * - 0x040, 0x044
     - DEFAULT_ACTION0, 1
     - action of a miss or an error
   * - 0x080 to 0x0BC
     - STAGE_0 to STAGE_15
     - staging buffer
   * - 0x0C0, 0x0C4
     - ROOT_COMMIT, ACTION_COMMIT
     - write the staging buffer into every slice


Clocks and crossings
====================

``clk`` runs at 1.0 GHz and is also the fabric's clock, so the fabric ports need no
crossing. ``pclk`` runs at 100 MHz, asynchronous to ``clk``, and drives only the APB
slave in the south strip. The only crossings are the APB handshake, the STATUS bits
and the core-in-reset flag, each through ``acl_sync`` (two flops), and the two reset
synchronizers. Multi-bit data crossing with the handshake is stable while the request
or acknowledge is up. The ``clk`` side copies the access into its own registers before
using it, so the held access crosses register to register. In ``shift`` mode both clocks run at 100 MHz.

Setup is timed at SS, 0.63 V, 100 C with OCV, and hold at SS and FF. The setup
uncertainty is 30 ps on ``clk`` and 300 ps on ``pclk``, and hold uncertainty is 8 ps.
The top's clock tree is built in three parts. A hand-placed H-tree of BUFx16f repeaters,
fed from a root buffer beside the ``clk`` pin, runs along the north strip to the middle
column channel and from there to eight nodes, one in the strip above each slice's
``clk`` pin. Each node drives its slice's pin and a tap, below which the tree builder
grows the local tree of the top's registers around that node and a tree under every
clock gate. Last, every leaf net whose registers come out early gets BUFx12 stages ahead
of its driver, up to the 95th percentile of the registers' arrivals, and each slice's
branch gets the stages that put its registers (the pin's arrival plus the mean of the
slice views' shortest and longest clock tree paths) at the top registers' mean. The
stock tree builder, given the whole net, put the clock gates and the slices on one
macro tree and left 634 ps of skew. These steps use wires estimated on M5. Once the top
is routed globally, the registers behind each tap and each slice's pin are measured
again on the route's parasitics, and the early ones get BUFx12 stages ahead of their
tap or pin, up to the latest of them, because the north strip's groups came 60 to 90 ps
late on routed wires.

A clock gate's enable is timed at the gate's own clock pin, so in that last step the
stages that every leaf under a gate needs go ahead of the gate, and the gate sees nearly
the clock of its registers.

The top reads the slice as a hardened block with its own timing views. Its floorplan,
placement, tree and routes use views written from the slice after the slice's own tree,
timed on placement estimates, so that the top can be built while the slice is routed.
The top's ECO stages and its sign-off read the routed slice's views. The two abstract LEFs
must agree on every layer but the threshold implants, whose obstructions follow the
slice's cells, and the flow stops if they do not. The slice's clock tree paths in the
two sets are given in the run records, since the top's tree is balanced on the first.


Scan, clock gating and threshold voltage
========================================

Every flop is scanned. A slice has four chains and the top four of its own, and every
chain has its own top-level port, so ``scan_in`` and ``scan_out`` are 36 bits wide.
Slice s uses bits 4s+3 to 4s and the top's chains bits 35 to 32. The scan ports are
declared in the RTL and the outputs tied low until the chains are stitched. Reset
synchronizers are bypassed in ``test_mode``, and no chain ends on a synchronizer's
first stage.

In ``func`` mode ``scan_en`` is held at 0, so no scan flop takes its SI input and no
register captures ``scan_in``. The slices' timing views keep their scan-input arcs in
every mode, so the top's functional constraints take setup paths from ``scan_in`` out.
Their hold checks stay, and the shift constraints time them at the shift rate. The
project's flat timing check reads the slices' netlists and fails if a setup path from
``scan_in`` is left once that exception is removed.

In ``shift`` mode ``scan_en`` and ``test_mode`` are inputs with the same 40% budget as
every other port, not constants. ``scan_en`` is timed to every SE pin and every clock
gate's test enable at the shift clock, which bounds its fall before the capture cycle,
and the slew, capacitance and fanout of both nets are checked. The tester holds
``test_mode`` at 1 through the test.

Clock gates are ICGs (``ICGx1_ASAP7_75t_L`` behind ``acl_clock_gate``) with the test
enable on ``scan_en``. Each SRAM's clock is gated by its chip enable. The skid stages
(``acl_skid_buffer``) all face ports, and their data registers hold through a
multiplexer instead of a gate, because an enable that comes from a port missed setup at
the gate's early clock. Only the key register's copy for the south row has a gate, so
that synthesis keeps it apart from the first copy.

LVT is the main threshold flavour, for flops, the clock tree and port buffers. SLVT
is allowed on at most 25% of a level's cells, for repair on critical paths only,
because of its leakage.


Floorplan
=========

Slice
-----

The slice's area follows from its nine macros and its cells at the 53% utilization
target.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Area (um2)
   * - ``fakeram_256x64``, eight
     - 16.72 x 42.0 um each
     - 5,618
   * - ``fakeram7_64x256``, one
     - 33.25 x 46.8 um
     - 1,556
   * - Standard cells, about 26,000
     -
     - about 3,400
   * - Total placed
     -
     - about 10,570
   * - Slice at 53%
     - about 152 x 132 um
     - about 20,000

The eight root macros form four facing pairs, a mirrored (MY) macro and an R0 macro
with their pins on the inner edges and a channel between them. The pairs sit in two
rows of two in the south-west, 2.16 um (eight cell rows) apart. The macros' M4
obstruction covers their whole outline and counts as wide metal, while their lowest pin
lies 0.048 um above the bottom edge, so abutting rows broke the spacing rule at the pins.
M5 is blocked from 1 um inside each macro's side edges to 0.1 um outside them, because
the router otherwise dropped vias from M5 into the M4 obstruction there. Each macro's two compares and its share of the
compare-bit register go in its pair's channel, and the child count and address add
sit between the pairs, so the loop from the compare bits to the eight address inputs
is short. The bitmap macro is in the south-east corner with its pins to the west,
facing the merge logic. Its 521 signal pins on one 46.8 um edge make that the densest
pin access in the slice. Slots, scheduler and response compare lie under the
north-edge pins.

The top needs a third of the slice's M6 tracks for its crossbar. M6 is horizontal, so
the reservation is a band across the slice, placed over the macro rows, where the
slice needs M6 least. No slice signal wire uses M6 in the band, but the slice's M6
power straps keep their usual pitch through it. A VDD and VSS pair of 0.288 um straps
every 5.4 um takes about a sixth of the tracks, so the band is made 42% of the slice
height, some 57 um. That leaves 0.42 x 5/6, a little over a third of the slice's M6
tracks, free for the top. At 40% the abstract left 33.2% (724 of 2,181), three tracks
short. A strap-free band would instead leave the cells under it fed only
through the M5 straps, which alone would use up the slice's drop budget.

Top
---

The top is a 2:1 rectangle of 780 x 390 um. The slices sit in two rows of four, all
R0, with 10 um channels between the columns and a 12 um middle channel between the
rows (the limit is 12 um). Four slices and three channels make 4 x 160.1 + 3 x 10 =
670 um across, which leaves a west strip of 105.5 um inside the 2.16 um core margin.
Two rows and the middle channel make 2 x 139.6 + 12 = 291 um, which leaves 74.5 um for
the north strip over a 20 um south strip. Each strip is as narrow as its routing allows,
since the strips are limited by wires, not cells. The north strip sets the die. Four
267-bit port buses run along it to the crossbar multiplexers of all eight slices, and
its horizontal tracks are on M2, M4 and M6 only. At 700 x 350 um (a north strip of
36.5 um) the buses spilled over the north-row slices, where only the M6 band is free.
At 720 x 360 um the global route after the tree still overflowed there and where the
middle channel, which carries the south row's result and credit wires, meets the west
strip. At 740 x 370 um (54.5 um) the global route passed with little overflow, but the
detailed router could not fit the strip's wires beside the crossbar's cell pins, and 89%
of its violations after two iterations lay in the north strip on M2 to M4.
At 780 x 390 um the detailed router's violations gathered where the crossbar's cells
were packed in the strip's lowest 35 um, through which the wires to and from the
north row's pins run. That band is therefore kept free of logic by soft blockages over
the slice columns, and the south row's crossbar output registers stand above it; the
global route then had no overflow. The detailed route of that layout did worse, though:
the placer had packed each column's port logic into the 40 um above the band at up to
89% of a 10 um bin, and the first iteration left a third more violations than the open
strip's. The global placer therefore pads every top cell by one site on each side; placed
so, no 10 um bin of the north strip holds more than 56% of cell area, with or without the
band. Whether the band stays is decided by the detailed route of both layouts.

The north strip holds the port registers, request arbiters and crossbar beside the
fabric ports, which take 1,248 pins on the north edge. Column p holds slices 2p
(north row) and 2p+1 (south row), under port p's pins, so with the default port map
each port's crossbar lane runs straight down its own column. The west strip holds key
dispatch and result merge beside the key and result pins, and the south strip the
APB logic and the scan enables. All slice pins face north. The north row's pins face
the north strip, and the south row's face the middle channel.

Wires to the south row take three routes, so that the 10 um middle channel carries
little more than the result and credit wires. The crossbar output registers of a
south slice stand in the north strip above its response pins, and their wires drop
over the north-row slice on M7. The key bus reaches the south row along the south
strip, where each key bit of a south slice has a repeater under its pin, and climbs
over the slice on M7. The slice's configuration and bank-limit copies stand beside
those repeaters. With all of these in the middle channel, global routing overflowed
there.

The channels have rows, so the near stages of the south row and the repeaters of the
long wires can sit next to the pins they serve. Soft blockages keep ordinary logic out
of the channels between the columns. The middle channel's rows run on into the west
strip and stay open. Each port's arbiter reads the landing registers of all eight
slices, and the placer first put all four arbiters in one cluster in the middle of the
north strip. A few registers of each arbiter are therefore fixed above its own column,
with the landing and ready flags of both of the column's slices and the column's two
reset registers beside them under the north strip. The key dispatch's own registers,
the result merge's landing registers and the order FIFO's pointers, whose pop reads the
landing flags, are fixed in the west strip from the middle channel up, since the loops
through them would otherwise cross the die in one cycle. Each slice's result near
stage is fixed against its result pins.

.. list-table:: Top-level pin edges
   :header-rows: 1
   :widths: 30 50 20

   * - Interface
     - Ports
     - Edge
   * - Node fetch, p = 0 to 3
     - ``nfP_req_*``, ``nfP_rsp_*``
     - north
   * - Key, result
     - ``key_*``, ``result_*``
     - west
   * - Clock and core reset
     - ``clk``, ``rst_n``
     - west
   * - APB
     - ``pclk``, ``presetn``, ``apb_*``
     - south
   * - Slice chains, column p
     - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
     - north
   * - Top chains 32 to 34
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - north, between columns
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[35]``, ``scan_out[35]``
     - south

A slice's chains have their ports on the north edge above its column, because every
slice pin faces north. From the south strip, the chains of the far columns took more
than a period to reach their ports. The top's three ``clk`` chains each take a third of
its registers by x, first those below the middle of the north row from west to east,
then those above it from east to west, so each chain climbs over the north row once
and ends in the north strip. Their ports stand on the north edge in the gap between
columns (or over the west strip) nearest each chain's end, and the scan stage places
them there. The ``pclk`` chain keeps its ports in the south strip.

The key bus and the stage of the configuration bus before the per-slice copies each
have one copy for each row. The two rows' pins face strips 150 um apart, and a single
bus had crossed the north row with about 1,000 nets over the first two columns, where
global routing overflowed.

Power grid and IR drop
----------------------

Slices route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry the top's
power. The top's grid runs M8 and M9 straps down through M7 onto the slices' M6
straps. Because the drops of the two levels add, the 3% static limit per rail is
shared as 1.0% inside a slice and 2.0% in the top (7 mV and 14 mV at 0.7 V). The
top's share is the larger one because its grid carries the current of all eight
slices from the bumps. The top is fed from the chip's bump array, taken as a 40 um
pitch with VDD and VSS alternating, at each bump's footprint on M9. Over 780 x 390 um
that is 20 x 10 bumps, half of them VDD. The list of bump points in the top's sign-off
configuration is generated from the floorplan script's die size and M9 straps. The M7 straps have a pitch of one
sixteenth of the column pitch (10.63 um), with a strap pair down the middle of each
channel, so that the straps fall at the same place over every slice and land on its
M6 straps. M8 and M9 carry only the supply, so their straps are 1.5 um wide and 1.0 um
apart (the deck's spacing for wide metal), a VDD and VSS pair every 5 um, which divides
the bump pitch. Most of the top's drop is the current spreading out from the bumps on
these two layers: with 1.6 um straps every 20 um the drop was 3.72% (VDD) and 6.18%
(VSS), and with the dense straps laid again on the same layout it was 1.49% and 1.81%.

In the strips and channels the cells' M1 and M2 rails (one every 0.27 um) meet each M7
strap in a stack of vias through M3 to M6. Each stack has two cuts a level at a 78 nm
cut pitch, with pads about 0.1 um wide, rather than stacks over the strap's whole width:
those had pads 0.5 um wide at every rail, walled the routing along each strap pair,
and held most of the detailed router's violations (r20). Since r22 the strips and
channels carry a strap pair every other pitch (21.26 um), which halves the stacks, while
over each slice the pairs keep every pitch, in line with the strips' pairs, so that
every M6 strap of the slice is still fed from each pair. On the first layout with every
other pair the sign-off IR check read 19 to 24 mV in the strips, over the top's 14 mV,
and 62.7 mV in the rows at the edges of the channel between the rows, where the grid
then left the rails without a stack over a slice's width (r22); the floorplan has since
carried the channel's straps to the slices' edges. The strips need more feed than every
other pair gives; the grid is not final.

Every SRAM counts 5 mW on top of its Liberty power, so the 72 macros alone draw
360 mW, 45 mW per slice. Spread over 20,000 um2 that is a high power density, and IR
drop rather than routing sets the top's strap pitch. The top's IR-drop run includes
the slices' power, their SRAMs included, and its configuration states so.


Root macro shape
================

The root store holds 256 nodes of 512 bits, and a walk needs a whole node in one
read. We use eight ``fakeram_256x64``, each holding one 64-bit word of every node at
the node's address. The alternative, eight ``fakeram7_64x256``, holds 64 nodes per
pair of macros, so it needs four banks, a four-way mux on the read data in the read
cycle that now also carries the compares, and about 12,450 um2 of macros instead of
5,620, more than twice the area. We take the 256-word shape. The withdrawn ``fakeram_256x128``
is left out of the macro set that the flow builds from the installed kit, and no
netlist may instantiate it. The shape is fixed at RTL freeze.


Critical paths
==============

The root compare loop is the critical path. In its first form it ran from a
registered 512-bit node word through fifteen 32-bit compares, the child count, the
add and the address mux out to eight macros, about 1,031 ps at SS with derates and
uncertainty, 31 ps over, while the read cycle used only about 315 ps. Moving the
compares into the read cycle, onto the macro outputs, takes about 230 ps out of the
loop and leaves both cycles inside the 1.0 ns period. Only the 15 compare bits and
the child base travel to the count and add, and latency stays two cycles per level.
These figures are estimates made before synthesis. The placed slice's worst
root-loop path is recorded in ``runs/``.

.. list-table:: Root walk cycles (estimates at SS)
   :header-rows: 1
   :widths: 40 30 30

   * - Cycle
     - Before
     - After
   * - Read cycle (macro access, compares)
     - about 315 ps
     - about 545 ps
   * - Loop cycle (count, add, address to eight macros)
     - about 1,031 ps
     - about 800 ps

The second path is the response unit's last beat. It carries seven 32-bit compares,
the count with the beat-0 partial count and a 32-bit add into the bypass in one
cycle, and the 5-cycle limit leaves no stage to split it. The top's long wires each
have a full cycle between registers and are repeated on M7. These are the key bus to
the far slices, the crossbar's output registers to the slices, the ready and landing
registers of the request and result paths, and the stages of the configuration bus. A
request still meets its port's arbiter in the cycle it arrives from the slice, which
keeps the first request in cycle 8 on an idle engine.


Sign-off
========

Each level has ``designs/NAME.json``, ``signoff/NAME.toml`` and the locked
``signoff/NAME.limits.toml``. The slice is hardened and signed off first, then the
top with the slices as hardened blocks. The slice has no testbench of its own and is
tested where it stands in the top's testbench. The testbench is self-checking against
a reference model and runs the cases named in the design review's table. The workload
run offers a key every cycle against a fabric model with a 100-cycle latency and one
line every two cycles per port, prints ``FIGURE key_interval_cycles`` over a steady
window and gives the activity for power. The latency run prints ``FIGURE
key_to_request_cycles`` and ``FIGURE response_to_request_cycles``, the largest seen
on an idle engine.

The project's own scripts measure what the sign-off command does not. These are
utilization, channel widths, the SLVT share, the M6 reservation, the absence of the
withdrawn macro, flat timing across both levels, a scan shift simulation through
every chain and a four-state reset simulation in which no control output is unknown.
