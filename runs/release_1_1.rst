Release 1.1 run record
======================

Release 1.1 is commit 381713d. A clean clone of that commit, with an empty
build folder on this machine, ran ``make signoff`` and then ``make
handoff``, at the Makefile's 8 threads. ``make signoff`` rebuilt the tile and
the 1.0 top from their RTL to GDS, applied the release 1.1 patch to a copy,
ran the ECO on the routed 1.0 top, ran the whole sign-off of the tile, the
1.0 top and the 1.1 top, each comparing its figures with the committed
runs/signoff.csv, and then the project's own checks of both tops. Both
targets ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Took
   * - ``make signoff``
     - 19:48:24
     - 21:03:09
     - 74 min 46 s
   * - ``make handoff``
     - 21:03:09
     - 21:10:07
     - 6 min 58 s

Sign-off
--------

The last lines of the three whole runs::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS mxu_top_updates: 32 passed; not applicable: antenna, faults

and their record checks, which compared the figures with the committed
file and left it alone::

   PASS  record       19 of 19 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

Sign-off's pending list was empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top`` (1.0)
     - ``mxu_top_updates`` (1.1)
   * - Setup slack, SS
     - +48.0 ps
     - +252.9 ps
     - +251.2 ps
   * - Hold slack, FF
     - +7.2 ps
     - +6.1 ps
     - +6.0 ps
   * - Port registers from their mean, SS
     - 9.0 ps
     - 35.6 ps
     - 35.8 ps
   * - Static drop, VDD
     - 0.255%
     - 1.543%
     - 1.547%
   * - Power at the workload, TT
     - 5.64 mW
     - 75.27 mW
     - 75.31 mW
   * - Cells, synthesized and routed
     - 12,103 and 12,915
     - 5,909 and 7,776
     - 6,098 (patched top) and 8,038
   * - Frozen: cells added, moved, resized, removed; nets rerouted
     -
     -
     - 262, 0, 0, 0; 436
   * - Mutants caught, all and control
     - 26 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The tile and the 1.0 top are the layouts of runs tile-r3 and top-r16 once
more, and the 1.1 top is that of run eco-3. The 1.1 top's mutants are drawn
from the patched RTL. The survivors of all three draws are the ones that the
Mutant survivors of release 1.0 record settles: the tile's 4, 8, 16 and 22
(the tile's sign-off runs the 1.0 bench, which lacks the case that kills 4)
and the top's 3, 94 and 99.

Own checks
----------

Every own check of ``make signoff`` passed, for the 1.0 top and for the 1.1
top alike.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Floorplan
     - tile and top pass
     - 54 passed, 0 failed
   * - Scan chains
     - 40 unit chains of 430 to 432
     - 40 unit chains of 430 to 432
   * - Scan shift through all chains, routed netlist
     - 40 chains in 688 cycles
     - 40 chains in 688 cycles
   * - Memory BIST through the TAP, routed unit
     - clean 00000001 in 645 cycles; planted fault flags macro 1 alone
     - the same
   * - Reset cone, synthesized and routed
     - no reset port reaches a register data pin in any mode
     - the same
   * - Bench in four states
     - twelve runs pass
     - twelve runs pass, and the wrap-around run
   * - Flat timing, setup at SS and hold at FF
     - +38.6 ps, +403.1 ps in shift; +6.3 ps
     - +38.6 ps, +398.5 ps in shift; +6.2 ps
   * - Clock source of the counter
     -
     - 33 flops on 4 leaves, each from ``clk`` through 6 buffers
   * - SLVT share
     - 0.3%
     - 0.9%
   * - Drop of both levels at 1.25 times the power
     -
     - 2.252% VDD, 1.856% VSS, against 3%
   * - Formal checks of the 1.0 survivors
     - nine proofs, each ``DONE (PASS, rc=0)``
     -

Hand-off
--------

``make handoff`` built the views of the tile and of both tops in
build/handoff/ and read each back, with its own manifest for the 1.1 top
(24 files for the tile and the 1.0 top, 13 for the 1.1 top). All 127
read-back and comparison items passed, among them the 1.1 top's Liberty
against its routed timing at every port and corner within the bounds of the
Hand-off record, and the comparison of the two tops was written for the
integration notes::

   The 1.1 layout against the 1.0 layout: 262 logic cells added, 0 removed and 0 resized, and 0 cells moved. 710 fill, tap and decap cells were added and 957 removed. Of 9587 nets, 262 were added, 0 removed, 90 reconnected and 84 rerouted.

The clone's working tree was clean after the run, apart from that new
comparison: the generated tables committed in the release commit are the
ones the run wrote.

Not run
-------

The commit that records these figures (this record, the README, the
generated comparison) changes no input of the build, and was not run
again. CI (``.ci/run`` with an empty HOME) ran on a clean clone of commit
381713d and passed in 14 min 50 s, niced beside the release run. Crosstalk,
timing through the SRAMs beyond their typical view, and the SRAMs' own
layout are not checked by any run (integration notes, sections Estimates and
Limits of this release).
