Power and IR drop
=================

oliveira-mxu draws about 64 mW at its workload at 800 MHz and about 70 mW at
900 MHz, on one 0.7 V supply. At 800 MHz the eight tiles take 33.6 mW of it
(4.21 mW each), and the three queue SRAMs and the spine's own cells the rest.
The workload is the testbench's ``+test=workload`` run, which issues
back-to-back INT8 rank-2 updates on random operands every cycle, at the
grade's own clock. Sign-off's power analysis runs it on
the final netlist with extracted parasitics at the typical corner (0.7 V,
25 C). The simulation has no cell delays, so glitch power is left out.

The figures on this page come from the release run of release 1.3.3 (runs
tile-r15 and top-r31, Release 1.3.3 run record). The tile is release 1.3's
layout (run tile-r8, Release 1.3 speed grade record), and the top was laid
out again for release 1.3.3. Each generated table names the layout it was
taken from.

Power of the tile by stream
---------------------------

Release 1.2 gates the tile's stage registers by class and its slice
register by use (specification, section Release 1.2). The same tile
database is measured on the three streams of the testbench, each over its
whole run, by sign-off's power check in three configurations.

.. list-table:: Tile power, typical corner, mW
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
     - Release 1.3, 800 MHz
     - Release 1.3, 900 MHz
     - Target (800; 900 MHz)
   * - ``+test=workload`` (INT8)
     - 5.64
     - 4.14
     - 4.21
     - 4.71
     - at most 4.34; 4.88
   * - ``+test=fp8``
     - 5.20
     - 4.46
     - 4.47
     - not measured
     - at most 4.68
   * - ``+test=bf16``
     - 4.99
     - 4.24
     - 4.23
     - not measured
     - at most 4.45

Release 1.3 lays the tile out again for 1.111 ns with the same RTL; the
repair's sizing and SLVT cells cost 1.6% at the workload, and FP8 and BF16
stay within 0.2%. The 900 MHz figure comes from the same database with the
bench at 1.111 ns and is 1.120 times the 800 MHz one (``make grade-power``).

In INT8 the float halves of M1, M2 and A1 now hold, and so does the
rounding logic behind them. In FP8 and BF16 the integer halves hold. The
slice register is clocked only for a read and the clear after it, and the
clock tree below every closed gate stops. The Release 1.2 power recovery
record gives the breakdown by class and stage and what each change saved.

Drop requirement
----------------

The static drop must stay within 3% of the supply on each rail at 1.25 times
the workload's power (specification, section Power grid). Static drop is
linear in current, so that is 2.4% at the workload's own power, which is
what sign-off measures. The drop inside a tile and the drop from the bumps to
the tile's pins add, so we share the 2.4% as 0.6% for the tile and 1.8% for
the top.

Each level is analysed on its own:

* The tile is fed at its M6 supply pins, which are taken as ideal, so its
  figure is the drop from its pins to its cells.
* The top is fed at the bumps, 15 points under each 16 um pad on the M9
  straps (Top floorplan, section Power grid and bumps). Each tile counts as
  one load that draws its own run's power, and each SRAM as its Liberty's
  power at the workload plus the 4 mW that the configuration adds.

Adding the worst drop of the tile to the worst drop of the top gives an upper
bound, because the two worst points do not lie at the same place.

Results
-------

At 800 MHz:

.. include:: generated/ir.rst

Both rails meet the 3% with margin, and VDD is the tighter of the two.

.. figure:: images/ir_tile.png
   :width: 600
   :alt: Static drop of the tile on VDD and VSS

   Static drop of the tile, VDD on the left and VSS on the right, with the
   spine edge on the west. The grey square is the monitor keep-out.

In the tile the worst cells of both rails sit at the east edge of the monitor
keep-out, where the rows are cut and their M1 and M2 rails end, so those
rails are fed from one side only. The clock tree's root buffer is among them.
Fewer than 2% of the tile's cells see more than 1 mV.

.. figure:: images/ir_top.png
   :width: 600
   :alt: Static drop of the top on VDD and VSS

   Static drop of the top, south at the bottom. The analysis gives a tile or
   an SRAM one point, drawn as a framed square, and the grey areas are the
   tiles and SRAMs.

At 900 MHz, from the same database with each level's power at that grade:

.. include:: generated/ir_900.rst

Both rails meet the 3% at both grades. The tile's drop rose from 0.243%
(release 1.2) to 0.371% at 800 MHz at one spot of the re-laid-out tile; it
stays within the tile's 0.6%.

In the top, VDD is worst at SRAM 0 at the south end of the spine. The SRAMs
and the queue logic lie 35 to 50 um from either VDD bump column, and the
current crosses the die on M8 to reach them. VSS has a single bump column in
the middle, so its worst point is the tile furthest from it, tile 4 in the
south-east corner.

Caveats
-------

The SRAM's power is an estimate. The specification counts each SRAM as
4 mW, but the analysis adds those 4 mW to the about 4.5 mW that the SRAM's
Liberty gives at the workload, so each SRAM draws about 8.5 mW. The drop
near the SRAMs is therefore on the safe side.

The top takes each tile's power from the tile's own whole sign-off run under
``build/signoff``, which ``make signoff`` runs before the top's. Where that
run is missing, the top's analysis gives the tiles no power and still passes,
so ``scripts/ir_table.py`` stops when the top draws less than its tiles. The
runs behind this page ran the whole sign-off of the tile first, and each
grade's top names the tile's run of its own grade, from which it took the
tile's 4.21 or 4.71 mW. The column "Added for macros and blocks" holds those
eight tiles and the SRAMs' 4 mW each (12 mW).

Tables and maps
---------------

The tables and maps above are written by ``scripts/ir_table.py`` from the
output folders of the whole sign-off runs of both levels, by ``make
doc-tables``, which ``make signoff`` runs among the project's own checks.

It reads each level's report, the solver's log and voltages of both rails,
the power of each instance and the analysed DEF. It fails when one of them or
one of their sections is missing, when the report, the log and the voltages
disagree on the worst drop, when the top draws less than its tiles, or when
the sum at 1.25 times the power exceeds 3% on either rail. The supply table
of the integration notes comes from the same run.
