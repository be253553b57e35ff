Slice placement and the scheduler's pick path
=============================================

The first placement of the slice (commit ``dd0f2a7``, ``make slice-place``, 4 threads) reached
53.0% utilization on a 156.0 x 135.5 um core with the nine macros placed as planned, and
missed setup at the slow corner. The five worst endpoints all lay in the issue scheduler::

   worst slack max -63.26
   tns max -1426.13
   Startpoint: req_addr[4]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: req_addr[1]_reg (rising edge-triggered flip-flop clocked by clk)

The path ran from the request register's bank bits through a decode of the in-flight bank
into all 32 banks, the 32:1 bank lookup of every slot, the age-matrix pick and the 32:1
address select back into the request register: about 25 logic levels and 990 ps of arrival.
About 320 ps of it was the bank decode alone.

The fix went into the RTL (commit ``fafe4d4``). Each bank now has a registered
below-limit bit, and one compare per slot against the register's bank corrects for the
request that sits in the register, so the outstanding count is still exact. The register's
data select takes the any-ready decision first, so the bypass decisions are off the pick
path, and the request address and slot registers are clock gated by their load enable, so
the late ``req_ready`` drives a gate enable rather than 38 hold multiplexers. The response
unit precomputes the upper half of the leaf address while the compares run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup, placed, slow corner
     - -63.3 ps
     - -2.9 ps
   * - Total negative slack
     - -1,426 ps
     - -3.2 ps
   * - Cells after synthesis
     - 28,816
     - 28,351

The worst path is still the pick, now about 3 ps short with no repair beyond placement.
Giving every slot both bank bits through its own lookup gained only 13 ps for about 2,080
cells and was not kept. Registering per-slot bank state one cycle ahead would shorten the
pick further at an estimated 1,000 to 2,000 cells. That was not tried.
