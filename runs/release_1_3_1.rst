Release 1.3.1 run record
========================

Release 1.3.1 is commit a1b0bdc. A clean clone of that commit, with an empty
build folder on this machine, ran ``make signoff`` and then ``make
handoff``, at the Makefile's 8 threads. ``make signoff`` built the tile and
the top from RTL to GDS for 1.111 ns, ran the whole sign-off of each level at
both grades with ``--release``, each comparing its figures with the
committed runs/signoff.csv, then the tile's power runs on the FP8 and BF16
streams, the crosstalk estimate of every level at both grades, the
project's own checks and the power tables. Both targets ended with exit
status 0, and the clone's tree stayed clean: every generated page and
picture that the run wrote equals the committed one. The run names are
tile-r11 and top-r25 for the levels and flat-8 for the flat timing.

For the first half of ``make signoff`` the machine also ran the end of the
development run at bf9920c (tile-r10, top-r24), and CI on another clean
clone of the release commit ran beside it, so the times below are longer
than the run alone would take.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Took
   * - ``make signoff``
     - 18:06:36
     - 21:22:44
     - 196 min 8 s
   * - ``make handoff``
     - 21:22:44
     - 21:28:26
     - 5 min 42 s

Sign-off
--------

The last lines of the four whole runs, in the order that ``make signoff``
runs them, all with ``--release``::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS mxu_top_900: 32 passed; not applicable: frozen, antenna

The record checks compared 19, 19, 20 and 20 figures with the committed
file and left it alone, because the bench change moves none of them (the
recorded bench figures are the throughput runs' and the workload's window,
which the corrected run does not touch)::

   PASS  record       19 of 19 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The power runs of the other two streams, each with its goal and the die
area::

   SIGNOFF PARTIAL mxu_tile_fp8 (not signed off): 3 passed; ...
   SIGNOFF PARTIAL mxu_tile_bf16 (not signed off): 3 passed; ...

Sign-off's own pending list is empty, and tb/pending is gone.

Bench, faults and mutants
-------------------------

Each of the four levels ran the twelve bench runs on the RTL at its grade's
clk, on the synthesized and the routed netlist from four starts each, and in
the coverage build; all passed. Coverage: tile 100% of lines and 99.1% of
branches, top 99.0% and 94.1%, at both grades. The two faults of the tops'
configurations were caught at both grades:

   mxu_top      updates_clear_early  caught by bench:run/test=reserved+updates_clear: BENCH FAIL: 18 errors ...
                FAIL at 90520.300 ns, clk edge 72286: UPDATES reads 00000001 with the update issued 2 edges after e1 and the clear 3, the model gives 00000000
   mxu_top      updates_clear_late   caught by bench:run/test=reserved+updates_clear: BENCH FAIL: 2 errors ...
                FAIL at 90625.300 ns, clk edge 72369: UPDATES reads 00000000 with the update issued 3 edges after e1 and the clear 3, the model gives 00000001
   mxu_top_900  updates_clear_early  caught ... FAIL at 81145.300 ns, clk edge 72919 (the same message)
   mxu_top_900  updates_clear_late   caught ... FAIL at 81250.300 ns, clk edge 73013 (the same message)

Mutants, at the release bars:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 85%)
     - Control (bar 70%)
   * - ``mxu_tile``, ``mxu_tile_900``
     - 26 of 30, 86.7% (1 equivalent, 1 set aside)
     - 17 of 20, 85% (2 equivalent)
   * - ``mxu_top``, ``mxu_top_900``
     - 29 of 30, 96.7% (1 equivalent)
     - 18 of 20, 90% (1 set aside)

The survivors are those of the Mutant survivors record, section Release
1.3.1 (tile control 107 proved unobservable there).

Figures
-------

The release run rebuilt release 1.3's layout (tile-r8 and top-r22, Release
1.3 speed grade record) unchanged, as the record checks show, so every
layout figure of release 1.3 holds for release 1.3.1: tile setup +189.2 ps
at 800 MHz and +50.2 ps at 900 MHz, hold +7.2 ps; top +310.4 and
+179.4 ps, hold +6.9 ps; port registers within 3.6 ps of their mean at SS
in the clock report; tile power 4.205 mW (INT8), 4.467 (FP8) and 4.232 (BF16)
at 800 MHz and 4.711 at 900 MHz; unit 63.93 and 70.19 mW; static drop, VDD,
tile 0.371% and 0.417%, top 1.525% and 1.635%.

Own checks
----------

Every check of the project's own passed. Excerpts of their last lines::

   UNIT BIST PASS: clean status 00000001, fail flags 000, 645 cycles, 2 status scans (1 s); fault 1:37:5:0 in macro 1: status 00001001, fail flags 010, 645 cycles, 2 status scans (1 s); 2 s
   PASS build/mxu_top/synth/mxu_top.v: no reset port reaches a register data pin in func, mbist or shift
   PASS build/mxu_top/final/mxu_top.v: no reset port reaches a register data pin in func, mbist or shift
   floorplan checks passed
   SCAN PASS: 5 tile chains of 377/377/377/377/376 flops
   SCAN PASS: 40 unit chains of 431 to 433 flops
   SCAN SHIFT PASS: 5 chains, 633 cycles
   SCAN SHIFT PASS: 40 chains, 689 cycles
   PASS clk port registers within 3.8 ps of their mean, at most 55.6
   PASS clk port registers within 3.6 ps of their mean, at most 55.6
   CLOCK SOURCE PASS: 33 flops matching u_updates.* on 3 clock nets, each from clk through 7 buffers or inverters
   pass SLVT 10.8% of 13837 cells (L 12338, SL 1499), limit 25%
   pass SLVT 1.5% of 8473 cells (L 8342, SL 131), limit 25%
   +test=reserved+updates_clear at 1.111 ns: pass
   all 29 clock gates lie within 3.0 um of their flops' centroid
   PASS every 900 MHz power figure is 1.09 to 1.13 times its 800 MHz figure, fixed power aside
   PASS crosstalk estimate of tile_800, top_800, flat_800, tile_900, top_900, flat_900

The bench in four states passed all twelve runs at 1.25 ns and the
register-port clear trials at 1.111 ns, and the wrap-around run passed. The
survivors' formal checks passed, among them the new ``tile_107``, and their
directed tests and mutant trees failed where they must (lines such as "draw
11, queue_full: FAIL ... STATUS showed 64 queued operations, at most 63
expected" are those trees' expected failures).

Flat timing of the unit (run flat-8), each tile by its routed netlist and
extracted wires (``make flat-timing``), ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup SS func and mbist
     - Setup SS shift
     - Hold FF, every mode
   * - 800 MHz
     - +181.5
     - +404.1
     - +7.4
   * - 900 MHz
     - +42.5
     - +265.1
     - +7.4

The crosstalk estimate (``make crosstalk``; coupling at twice its value for
setup at SS, at none for hold at FF) equals release 1.3's at every level and
grade; no estimate is negative and the listed file is empty.

Hand-off
--------

``make handoff`` wrote the views of the tile and the top into build/handoff/
(27 files in the manifest: GDS, LEF, Liberty at SS, FF and TT written one
corner a session, routed Verilog, SPEF, database, DEF, the chain table, and
plain SDC of each mode at each grade: the top's ``_func_800``,
``_mbist_800``, ``_func_900``, ``_mbist_900`` and ``_shift``, the tile's
``_func_800``, ``_func_900`` and ``_shift``) and read each back: 96 items
passed and none failed (76 in release 1.3). Each SDC was read and timed at
SS, and its clk period held to its grade::

   pass  mxu_top SDC func_800: clk period 1250.0 ps, 1250.0 wanted
   pass  mxu_top SDC func_900: clk period 1111.0 ps, 1111.0 wanted
   pass  mxu_top SDC mbist_800: clk period 1250.0 ps, 1250.0 wanted
   pass  mxu_top SDC mbist_900: clk period 1111.0 ps, 1111.0 wanted
   pass  mxu_top SDC shift: clk period 10000.0 ps, 10000.0 wanted
   pass  mxu_tile SDC func_800: clk period 1250.0 ps, 1250.0 wanted
   pass  mxu_tile SDC func_900: clk period 1111.0 ps, 1111.0 wanted
   pass  mxu_tile SDC shift: clk period 10000.0 ps, 10000.0 wanted

The period check was seen to fail once on a bad input: the tile's
``_func_800`` file checked as ``func_900`` gave "clk period 1250.0 ps,
1111.0 wanted". The top's Liberty views against its routed timing stayed
within the hand-off tolerance at every port arc (clock to output at SS,
late: -2.40 to +1.83 ps), and the tile's changes against release 1.2 were
written (``make tile-changes``); the page equals the committed one.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of the release
commit in 16 min 6 s, while the release run shared the machine.
