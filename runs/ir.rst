Peak IR drop record
===================

We ran sign-off's ir check on both levels of the previous design's build,
from a checkout at commit 16ebfb3 whose RTL, constraints and synthesis script
match the hashes in the build's synthesis record. Every run used 4 cores and
its own output folder. ``scripts/ir_table.py`` then wrote the tables and drop
maps of Power and IR drop and the supply table of the integration notes.

.. list-table::
   :header-rows: 1

   * - Run
     - Output folder
     - Time
     - Result
   * - ``signoff run signoff/mxu_tile.toml --only ir``
     - ``build/so-ir-tile``
     - 4.5 min
     - PASS, VDD 0.297%, VSS 0.277%
   * - ``signoff run signoff/mxu_top.toml --only ir``
     - ``build/so-ir-top``
     - 3.8 min
     - PASS, VDD 1.439%, VSS 0.450%, tiles at 0 mW
   * - ``signoff run signoff/mxu_tile.toml --only power,ir``
     - ``build/signoff/mxu_tile``
     - 4.2 min
     - PASS, 5.966 mW
   * - ``signoff run signoff/mxu_top.toml --only ir``, again
     - ``build/so-ir-top``
     - 3.9 min
     - the same as the first, tiles at 0 mW
   * - ``signoff run build/ir_config/mxu_top.toml --only ir``
     - ``build/so-ir-top-tiles``
     - 3.8 min
     - PASS, VDD 1.566%, VSS 1.314%

The check runs the workload on the final netlist at the typical corner and
then solves each rail statically, the tile over its M6 pins and the top at
the bump points. It writes ``report.json``, ``power/instances.tsv`` and, for
each rail, ``ir/NET.log``, ``ir/NET.voltage.csv`` (one voltage for each
instance) and ``ir/NET.current.csv`` (one current for each grid segment).

Tile power at the top
---------------------

The first top run passed with far less drop than run top-r6 had recorded. Its
analysis drew 31.1 mW, and ``power/instances.tsv`` gave every tile 0 W::

   u_tile_0	mxu_tile	0.0	0.0	0.0	0.0

The top takes each tile's power from the tile's own whole run under
``build/signoff``, and this build had none, so the tiles counted nothing and
no note said so. A tile run of the power and ir checks in that folder did not
change it. Sign-off's help on levels says that the top counts each copy with
its own run's power and that the levels check needs that run to say PASS,
which a run limited with ``--only`` never does. We did not run the tile
whole. The top's analysis for the tables instead ran with a
configuration under ``build/`` that includes the top's own and adds one
line::

   [power]
   macro_mw.mxu_tile = 5.96642

which is the tile's power from its run above. ``signoff validate`` accepted
it. ``scripts/ir_table.py`` now refuses a top that draws less than its tiles,
and on the first top run it stopped with::

   ir_table: FAIL the top's analysis has 31.10 mW, less than its 8 tiles at 5.97 mW each

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, tiles at 0 mW
     - Top, tiles at 5.966 mW
     - Run top-r6, for comparison
   * - Power in the analysis
     - 31.1 mW
     - 78.8 mW
     - about 79 mW
   * - VDD drop
     - 10.07 mV (1.439%) at SRAM 0
     - 10.96 mV (1.566%) at SRAM 0
     - 11.0 mV (1.57%) at SRAM 0
   * - VSS drop
     - 3.15 mV (0.450%) at SRAM 2
     - 9.20 mV (1.314%) at tile 4
     - 9.3 mV (1.33%) at tile 4
   * - Sum of both levels at 1.25 times, VDD and VSS
     - 2.170%, 0.908%
     - 2.328%, 1.988%
     -

The SRAMs draw 8.46 mW each in both top runs, which is the 4.46 mW of their
Liberty at the workload plus the 4 mW of ``macro_mw.fakeregfile_64x64``. The
specification meant the 4 mW as the whole macro, so the drop near the SRAMs
is on the safe side. We left the limits as they are.

Seen failing
------------

``scripts/ir_table.py`` was run on copies of the tile's output folder with
one input section taken out each time, and it stopped with exit code 1 and
wrote nothing::

   ir_table: FAIL build/ir_table/bad/tile/report.json has no item drop/VSS
   ir_table: FAIL build/ir_table/bad/tile/ir/VSS.log has no 'Total power' line
   ir_table: FAIL cannot read build/ir_table/bad/tile/ir/VDD.voltage.csv: No such file or directory

The first top run above is its failure on a real input.

Not run
-------

Whole sign-off runs of either level, and the top's power check. The power
split of the top comes from the ir check's own instance file. The check
does not judge current density, and we did not look at
``ir/NET.current.csv`` either, so the currents of single bumps and straps are
not known. The supply currents in the integration notes are averages. All
figures will be taken again on the final build.
