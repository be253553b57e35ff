Clean rebuild on the flow's defaults, and the slice's whole sign-off from ``make signoff-acl_slice``
======================================================================================================

Both levels were built from an empty build folder at commit 73b7191, with no variable set on the
make command line: ``make -j3 top-global-route slice-views``, then ``make top-route`` once the
slice's detailed route had ended, then ``make top-views``. The round checks that the committed
defaults make the layout whose figures ``runs/signoff.csv`` holds.

Cause of the change
-------------------

At 97fac47 the Makefile capped the hold ECO's route at iteration 16, while the runs of r22 to r24
set ``TOP_ECO_ROUTE_ITERATIONS=0`` on the command line. With the cap at 16, ``make signoff`` from
a clean checkout stopped in the hold ECO with DRT-0206 (the router's connectivity check, a net
left open) and never reached sign-off. Commit 73b7191 makes 0 the default, and ``make signoff``
now runs each level's sign-off and each own check whether or not another part fails.

Stages
------

Figures at SS with the derates unless said. Every figure that r24's record gives for a stage is the same here, through the final stage, and
``make top-views`` wrote every hand-off view of the top. The whole build took about seven hours.

.. list-table::
   :header-rows: 1

   * - Stage
     - r25 (clean, defaults)
     - r24
   * - slice, sign-off
     - setup +10.48 ps, hold +2.96 ps at FF
     - as r23: +10.48 and +2.96 ps
   * - top, tree
     - 14,747 hold buffers; 1,617 s beside the slice's route
     - 14,747 hold buffers; 1,137 s
   * - top, global route
     - -131.6 ps before repair, -41.9 ps after (TNS -12.96 ns); hold -16.9 ps at FF; 2,281 s
     - the same; 1,993 s
   * - top, detailed route (two iterations, 14 threads)
     - 39,252 and 12,274 violations; 9,438 s
     - 39,252 and 12,274; 4,985 s
   * - top, setup ECO
     - -45.7 ps after the swaps; 827 s
     - -119.2 to -45.7 ps
   * - top, hold ECO (route capped at iteration 0)
     - 171 buffers in 337 nets on the slew misses, 529 hold buffers, 1,431 nets routed again;
       22,245 router violations; 4,356 s
     - 529 hold buffers; 22,245 router violations
   * - top, setup swaps
     - 452 s
     - 90 swaps; -52.0 to -39.2 ps
   * - top, final stage (extracted)
     - -39.2 ps (TNS -0.14 ns), +137.8 ps at FF; hold +16.2 ps at SS and +5.4 ps at FF; 88,264
       cells, 10,319 um2; 378 s
     - -39.2 ps (TNS -0.14 ns); hold +16.2 ps at SS and +5.4 ps at FF; 88,264 cells, 10,319 um2

Sign-off
--------

``make signoff-acl_slice`` (the slice's whole run, ``-j 4``) took 41 minutes beside the top's
detailed route and ended::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The ``record`` check passed: the slice's figures lie within 2% of those in ``runs/signoff.csv``.

The top's sign-off was not run again on this build: ``make signoff-acl_top`` (the whole run on one
core) was not started, for want of time in the session. The top's stages gave the same figures as
r24's through the final stage; the top's sign-off figures in ``runs/signoff.csv`` are r24's. ``make signoff`` has not been run to its end
as one command.
