Bench: results out of order under back-pressure
===============================================

The first runs of the top-level bench on the whole RTL (commit ``67188c2``) passed ten of
twelve runs. The runs ``backpressure`` and ``bank_limit`` failed with results that carried a
neighbouring key's tag and rule::

   ERROR backpressure cycle 6803 (6803.0 ns): key 94 fe8838aeac5b16951340c9b53d5aa0f6
   accepted at cycle 6443 (set 0): expected hit 0 rule 0 action 0x40 error 0 tag 0xa0f6,
   got hit 1 rule 197 action 0x5e error 0 tag 0x65ba

Both runs slow the fabric (``nfP_req_ready`` low, or one fetch per bank), so keys pile up in
the slices. A probe showed that each slice still returned its own results in key order,
but the top's order FIFO had overflowed: the first wrong pop came with 100 entries in a
96-entry FIFO. The slice returned its context credit when a result moved into its result
register instead of when the result left the slice, so a slice could hold 13 keys.

The slice now returns the credit on ``result_valid && result_ready``, as the specification
states (commit ``fafe4d4``). All twelve runs then passed, and ``backpressure``,
``bank_limit`` and ``errors`` also passed with seeds 2, 3 and 4. The workload figure did not
move (4.039 before, 4.034 after, within its window noise).
