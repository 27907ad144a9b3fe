Release 1.3.2 run record
========================

Release 1.3.2 is commit 012b0a4. A clean clone of that commit, with an empty
build folder, ran ``make signoff`` (07:31:49 to 09:18:36, 107 min) and then
``make handoff`` (to 09:22:45), at the Makefile's 8 threads. The run names
are tile-r13 and top-r27 for the levels and flat-9 for the flat timing. The
clone's tree stayed clean. CI (``.ci/run``, empty HOME) passed on another
clean clone of the same commit in 9 min 9 s.

The four whole sign-off runs, all with ``--release`` and comparing the
committed record (19, 19, 20 and 20 figures, all within it)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS mxu_top_900: 32 passed; not applicable: frozen, antenna

Faults 5 of 5 caught at each grade. Mutants tile 26 of 30 and 18 of 20,
top 29 of 30 and 18 of 20, at both grades (survivors: tile 3, 8, 16, 31, 92,
96; top 2, 96, 101, all settled in the Mutant survivors record). Coverage
tile 100% lines and 99.1% branches, top 99.4% and 94.7%. ``make handoff``
ended with exit status 0.

``make signoff`` ended with exit status 2. Every own check passed (survivors'
proofs, reset cone, scan, floorplan, clock report, flat timing at both
grades with setup +181.5 and +42.5 ps and hold +6.2 ps, grade power) but
the crosstalk estimate::

   top_800  func  ... Hold FF x1 6.0   Hold FF x0 -1.4
   flat_800 func  ... Hold FF x1 6.0   Hold FF x0 -10.9
   FAIL top_800 func hold: -1.4 ps, not among the listed misses
   FAIL flat_800 func hold: -10.9 ps, not among the listed misses

The same figures stand at 900 MHz and in every mode. The worst path is
``scan_in[16]`` through its port buffer (a 33.6 fF net, 75% coupling) to
``u_queue.entries[5].entry_q[3]``'s SI. A development run with the flow's
hold margin on the scan inputs raised from 15 to 35 ps (top-r28, f9dcc63)
moved the top's figures little (setup +289.7 ps at 800 MHz, hold +6.1 ps)
but failed sign-off's routing and DRC at both grades on one V5 cut spacing
at (70.28, 107.70) um, so the change was reverted and the estimate stays
open. Its crosstalk figures were not run.
