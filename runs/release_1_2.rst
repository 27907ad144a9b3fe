Release 1.2 run record
======================

Release 1.2 is commit 3733d5c. A clean clone of that commit, with an empty
build folder on this machine, ran ``make signoff`` and then ``make
handoff``, at the Makefile's 8 threads. ``make signoff`` rebuilt the
clock-gated tile from its RTL to GDS, rebuilt the 1.0 top on the tile's
views, applied the release 1.1 patch to a copy and the ECO to the routed
1.0 top, ran the whole sign-off of the tile, the 1.0 top and the ECO top,
each comparing its figures with the committed runs/signoff.csv, then the
tile's power runs on the FP8 and BF16 streams, the crosstalk estimate of
every level, the project's own checks of every level and the power tables.
Both targets ended with exit status 0. CI (``.ci/run`` with an empty HOME)
passed on another clean clone of the same commit in 22 min, while the
release run shared the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Took
   * - ``make signoff``
     - 01:36:17
     - 03:41:57
     - 125 min 40 s
   * - ``make handoff``
     - 03:45:00
     - 03:53:46
     - 8 min 46 s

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

The power runs of the other two streams, each with its goals (its own, the
INT8 goal of the included configuration and the die area)::

   SIGNOFF PARTIAL mxu_tile_fp8 (not signed off): 3 passed; ...
   figures: die_area_um2=3126.9 core_area_um2=3126.9 cell_area_um2=1942.9 power_mw=4.4601
   SIGNOFF PARTIAL mxu_tile_bf16 (not signed off): 3 passed; ...
   figures: die_area_um2=3126.9 core_area_um2=3126.9 cell_area_um2=1942.9 power_mw=4.2408

Sign-off's pending list was empty, and tb/pending was not used.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top`` (1.0 function)
     - ``mxu_top_updates`` (the unit)
   * - Setup slack, SS
     - +54.2 ps
     - +181.7 ps
     - +180.9 ps
   * - Hold slack, FF
     - +8.1 ps
     - +5.2 ps
     - +5.3 ps
   * - Port registers from their mean, SS
     - 3.8 ps
     - 57.6 ps
     - 58.2 ps
   * - Static drop, VDD
     - 0.243%
     - 1.512%
     - 1.516%
   * - Power at the workload, TT
     - 4.14 mW (FP8 4.46, BF16 4.24)
     - 63.32 mW
     - 63.36 mW
   * - Cells, synthesized and routed
     - 12,110 and 13,475
     - 5,955 and 8,120
     - 6,136 (patched top) and 8,407
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Frozen: cells added, moved, resized, removed; nets rerouted
     -
     -
     - 287, 0, 0, 0; 552

The rebuilt layouts are those of the development runs tile-r6, top-r19 and
eco-5 (same figures to the last digit), so the release run is recorded as
tile-r7, top-r20, eco-6 and flat-6 in the run table, each rebuilding its
development run unchanged.

Project's own checks
--------------------

Every own check passed. Their closing lines in the run's log::

   SCAN PASS: 5 tile chains of 377/377/377/377/376 flops
   SCAN SHIFT PASS: 5 chains, 633 cycles
   SCAN PASS: 40 unit chains of 432 to 433 flops
   SCAN SHIFT PASS: 40 chains, 689 cycles
   UNIT BIST PASS: clean status 00000001, fail flags 000, 645 cycles, ...; fault 1:37:5:0 in macro 1: status 00001001, fail flags 010, ...
   CLOCK SOURCE PASS: 33 flops matching u_updates.* on 4 clock nets, each from clk through 7 buffers or inverters
   PASS build/mxu_top_updates/final/mxu_top.v: no reset port reaches a register data pin in func, mbist or shift
   floorplan_top: 54 passed, 0 failed
   abstract_table: PASS mxu_tile, all 787 rows as in doc/generated/tile_abstract.csv
   all 29 clock gates lie within 3.0 um of their flops' centroid
   pass SLVT 8.5% of 13475 cells (L 12332, SL 1143), limit 25%
   pass SLVT 0.6% of 8396 cells (L 8349, SL 47), limit 25%
   ir_table: both rails within 3.0% at 1.25 times the power
   PASS crosstalk estimate of tile, top, top_updates, flat

Flat timing of the ECO top with eight tiles: setup at SS +44.9 ps in func and
mbist and +317.9 ps in shift, hold at FF +5.6 ps in every mode (the 1.0 top:
+44.9, +426.1 and +5.5 ps). The tile's floorplan check passed at 61.2%
placed utilization. ``make survivors`` passed every proof and directed
test, the four-state bench runs and the wrap-around run passed, and the
drop tables, chain table and power tables were written.

Hand-off
--------

``make handoff`` wrote the views of the tile, the 1.0 top and the ECO top
and read each back: 127 items passed (25 of the tile, 100 of both tops and
2 of the chain table). The tile's netlist and wires read back with 92
unannotated drivers, 46 of them nets that drive nothing and 46 adder carry
outputs left open, which the read-back now counts (Release 1.2 power
recovery record). ``make tile-changes`` wrote the integration notes' page
on the tile: all 233 ports in both releases with the same arcs, the
abstract check passed, and the three streams' power beside release 1.1's.
The largest port timing change is ``out_slice``'s clock to output, up to
54 ps later at SS, because the slice register is now on a gated clock.

After both targets the clone's working tree was clean: the generated
tables, pages and drop maps that the run wrote equal the committed ones.
