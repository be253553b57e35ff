Second clean rebuild on the flow's defaults, and the top's whole run on one core started
========================================================================================

Both levels were built again from an empty build folder at commit c28f989, with no variable set
on the make command line, on a machine of 15 cores and 47 GB: ``make -j3 top-global-route
slice-views``, ``make top-route`` once the slice's detailed route had ended, then ``make
top-views``. ``make signoff-acl_slice`` ran beside the top's detailed route; ``make
signoff-acl_top`` (the whole run on one core) and the own checks ran after the top's views.

Stages
------

Every figure that the stages report equals r24's and r25's: the slice's route left 10,352, 1,577
and 1,107 violations after its first iterations; the top's route 39,252 and 12,274 after
iterations 0 and 1; the setup ECO -45.7 ps at SS; the final stage -39.2 ps at SS (TNS
-0.14 ns), +137.8 ps at FF, hold +16.2 ps at SS and +5.4 ps at FF, 88,264 cells and
10,319 um2. The hold ECO's route, capped at iteration 0 (the flow's default), ended without
DRT-0206. Stage times: top tree 1,137 s, clock balance 296 s, global route 1,881 s, detailed
route 5,887 s (beside the slice's sign-off), setup ECO 538 s, hold ECO 2,202 s, setup swaps
255 s, final 179 s. The build, from 07:05 to the top's views at 11:37, took about 4 h 30 min.

Sign-off
--------

``make signoff-acl_slice`` (``-j 4``, 35 minutes beside the top's route) ended::

    SIGNOFF PASS acl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``make signoff-acl_top`` started at 11:37. After 2 h 39 min it had judged 18 checks, with the
pending rows' figures of r24: size, design, structure, equiv, crossings, placement, grid, power,
macros, corners, bench and rtl passed; lvs, ir (3.55% VDD, 3.22% VSS), electrical, parasitics
and slack (setup -39.2 ps at SS, 23 endpoints) open; antenna not applicable. The session ended
before the rest (among them drc, routing, clocks, mutants and record), so the run gave no
verdict, and ``make signoff`` has still not been run to its end as one command.

Own checks (``make -k own-scan-shift own-xprop own-flat-timing own-physical``, beside the top's
run): scan shift PASS on both levels (4 chains in the slice, 36 in the top, 47,273 flops), xprop
PASS, physical PASS on both levels; flat timing FAIL as in r24: func SS setup -107.5 ps
(TNS -1.53 ns), func FF hold -4.4 ps (TNS -5.7 ps), 6 loaded nets without parasitics.
