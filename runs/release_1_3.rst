Release 1.3 run record
======================

Release 1.3 is commit 3aabbc9. A clean clone of that commit, with an empty
build folder on this machine, ran ``make signoff`` and then ``make
handoff``, at the Makefile's 8 threads. ``make signoff`` built the tile and
the top from RTL to GDS for 1.111 ns, ran the whole sign-off of each level at
both grades, each comparing its figures with the committed runs/signoff.csv
(the 800 MHz levels with ``--release``, the 900 MHz levels without), then
the tile's power runs on the FP8 and BF16 streams, the crosstalk estimate of
every level at both grades, the project's own checks and the power tables.
Both targets ended with exit status 0, and the clone's tree stayed clean:
every generated page and picture that the run wrote equals the committed
one. CI (``.ci/run`` with an empty HOME) passed on another clean clone of
the same commit in 13 min, while the release run shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Took
   * - ``make signoff``
     - 08:55:58
     - 10:59:21
     - 123 min 23 s
   * - ``make handoff``
     - 11:02:03
     - 11:05:24
     - 3 min 21 s

Sign-off
--------

The last lines of the four whole runs, in the order that ``make signoff``
runs them::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mxu_tile_900 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF OPEN mxu_top_900 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, faults

``mxu_tile`` and ``mxu_top`` ran with ``--release``; ``mxu_tile_900`` and
``mxu_top_900`` without, because their open items (the locked bench's run
``+test=reserved+updates_clear`` at 1.111 ns, listed in tb/pending, and the
top's levels check, which is open while the tile's 900 MHz run is) would fail
the release bars. The record checks compared 19, 19, 20 and 20 figures with
the committed file and left it alone::

   PASS  record       19 of 19 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s

The power runs of the other two streams, each with its goal and the die
area::

   SIGNOFF PARTIAL mxu_tile_fp8 (not signed off): 3 passed; ...
   SIGNOFF PARTIAL mxu_tile_bf16 (not signed off): 3 passed; ...

Sign-off's own pending list is empty; tb/pending holds the four rows of the
900 MHz levels.

Figures
-------

The release run rebuilt tile-r8 and top-r22 unchanged (the record checks
above), so the figures of the Release 1.3 speed grade record hold for the
release: tile setup +189.2 ps at 800 MHz and +50.2 ps at 900 MHz, hold
+7.2 ps; top +310.4 and +179.4 ps, hold +6.9 ps; port registers within 5.5 ps
of their mean at SS; tile power 4.205 mW (INT8), 4.467 (FP8) and 4.232 (BF16)
at 800 MHz and 4.711 at 900 MHz; unit 63.93 and 70.19 mW; static drop, VDD,
tile 0.371% and 0.417%, top 1.525% and 1.635%.

Own checks
----------

Every check of the project's own passed. Excerpts of their last lines::

   UNIT BIST PASS: clean status 00000001, fail flags 000, 645 cycles, 2 status scans (1 s); fault 1:37:5:0 in macro 1: status 00001001, fail flags 010, 645 cycles, 2 status scans (1 s); 1 s
   PASS build/mxu_top/synth/mxu_top.v: no reset port reaches a register data pin in func, mbist or shift
   PASS build/mxu_top/final/mxu_top.v: no reset port reaches a register data pin in func, mbist or shift
   floorplan checks passed
   SCAN PASS: 5 tile chains of 377/377/377/377/376 flops
   SCAN PASS: 40 unit chains of 431 to 433 flops
   SCAN SHIFT PASS: 5 chains, 633 cycles
   SCAN SHIFT PASS: 40 chains, 689 cycles
   PASS clk port registers within 3.8 ps of their mean, at most 55.6
   PASS clk port registers within 3.6 ps of their mean, at most 55.6
   pass SLVT 10.8% of 13837 cells (L 12338, SL 1499), limit 25%
   pass SLVT 1.5% of 8473 cells (L 8342, SL 131), limit 25%
   abstract_table: PASS mxu_tile, all 787 rows as in doc/generated/tile_abstract.csv
   PASS every 900 MHz power figure is 1.09 to 1.13 times its 800 MHz figure, fixed power aside
   PASS crosstalk estimate of tile_800, top_800, flat_800, tile_900, top_900, flat_900

The bench in four states passed all twelve runs at 1.25 ns and the
wrap-around run passed; the survivors' formal checks and directed tests
passed, among them the new ``queue_reads_94``, ``tap_reset_99``, the pair and
round datapath checks and the directed tests of the seed-2 and seed-3
survivors. The clock report of the routed top (slow and fast corner) held
the spread bound, and the counter's clock source check passed.

Flat timing of the unit, each tile by its routed netlist and extracted
wires (``make flat-timing``), ps:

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
setup at SS, at none for hold at FF), ps:

.. list-table::
   :header-rows: 1

   * - Level
     - 800 MHz setup x2
     - 900 MHz setup x2
     - Hold x0 (both grades)
   * - tile
     - +166.4 (func)
     - +27.4 (func)
     - +5.2
   * - top
     - +264.8 (func, mbist), +373.0 (shift)
     - +176.0 (func, mbist), +234.0 (shift)
     - +2.2
   * - flat
     - +166.4 (func, mbist), +373.0 (shift)
     - +27.4 (func, mbist), +234.0 (shift)
     - +2.2

Factor 1 gave sign-off's own slack at the tile and the top in every mode. No
estimate is negative, and the listed file is empty.

Hand-off
--------

``make handoff`` wrote the views of the tile and the top into build/handoff/
(24 files in the manifest: GDS, LEF, Liberty at SS, FF and TT written one
corner a session, routed Verilog, SPEF, plain SDC of every mode at the 900
MHz grade's period, database, DEF and the chain table) and read each back:
76 items passed and none failed. The top's Liberty views against its routed
timing at every port arc stayed within -2.40 to +7.76 ps at SS (tolerance 3
ps optimistic, 30 ps pessimistic, as derived in the Hand-off record), and the
tile's changes against release 1.2 were written (``make tile-changes``),
with the abstract check passed. The page equals the committed one.
