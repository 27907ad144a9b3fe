Hand-off record
===============

The block is handed off as the routed top ``mxu_top``, with its eight tiles
and three queue SRAMs, and the routed tile ``mxu_tile`` on its own.
``make handoff`` builds both from the routed databases into
``build/handoff/``, one folder per level, reads every view back with the tool
that consumes it, times the top's timing models against its routed netlist at
each corner, and only then writes ``build/handoff/manifest.tsv`` with the
size and SHA-256 of every file. A failed read-back or comparison stops the
target before the manifest. The run recorded here used the routed tile and
top of the build at commit 16ebfb3, with 4 threads for every tool session.

Views
-----

.. list-table::
   :header-rows: 1

   * - File (``mxu_top``, ``mxu_tile``)
     - Contents
   * - ``.gds``
     - the layout as the final stage merged it, which is the file sign-off
       reads. The top's file holds its own layout, the standard cells and the
       tile's GDS under eight instances of ``mxu_tile``. The three SRAMs are
       empty cells named ``fakeregfile_64x64``, because the kit gives that
       macro as LEF, Liberty and Verilog only.
   * - ``.lef``
     - abstract with the signal pins, the supply straps as ``VDD`` and
       ``VSS`` pins and every layer blocked over the die. The tile's is the
       one the top was built on.
   * - ``_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
       (0.70 V, 25 C)
   * - ``.v``, ``.spef``
     - routed netlist and extracted wires
   * - ``_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - constraints of each mode. The tile has func and shift only
       (specification, section Modes).
   * - ``.odb``, ``.def``
     - routed database in the router's own schema, and the same layout as
       DEF, which OpenROAD reads
   * - ``mxu_top_scan_chains.csv``
     - chain table for the tester, one row per chain

The timing models come from the router's timer, one corner per session,
because with several corners loaded every view takes the slow
clock-to-output. Each reads the routed database, its SPEF and the flow's own
constraints (without ``SIGNOFF_MODE``, so func and mbist together with
``scan_en`` timed at 1.25 ns) without their driving cells. The top's session
also loads the tile's model and the SRAM's Liberty. The tile's models were
written by the tile's rules in the same way and are copied. The SRAM has a
typical view only, so paths through the macros are estimates at SS and FF.

Each mode's SDC is written by the timer with ``write_sdc`` at SS, after it
has read the project's SDC with ``SIGNOFF_MODE`` set, the built tree and the
wires. The port budgets come out as plain numbers counted from a reference
pin, and the mode as case analysis, so the file sources nothing and reads no
variable. The timer picks the register nearest the mean clock arrival at SS
alone, where the flow weighed SS and FF. For ``clk`` it took
``spine_data_q[25]`` instead of ``u_drain.data_out_q[0]``, and the two arrive
within 0.5 ps of each other at SS (0.1 ps and 0.3 ps for the picks of
``reg_clk`` and ``tck``).

Read-back
---------

``scripts/check_views.py`` runs each tool and judges what it prints. A
missing file, a tool that stops before the end of its script or a line that
does not parse fails the check.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Checked
     - ``mxu_top``
     - ``mxu_tile``
   * - GDS
     - KLayout
     - one top cell named after the level, the die outline layer (235/0)
       equal to the DEF's die, no shape more than 0.1 um outside it, every
       master of the DEF present with as many instances, no empty cell but
       the SRAM
     - 210 cells, 49,657 instances, shapes up to 63 nm outside
     - 167 cells, 26,953 instances, 63 nm
   * - LEF
     - ``openroad``, with the DEF
     - class BLOCK, size equal to the die, every pin with its direction, use
       and shapes as in the DEF
     - 500 pins, 997 shapes
     - 235 pins, 293 shapes
   * - Liberty, each corner
     - ``sta``
     - library and cell name, no warning, pins and directions equal to the
       DEF's signal ports
     - 498 pins
     - 233 pins
   * - netlist and SPEF
     - ``sta``
     - link, drivers without wires within the stated count, none with part
       of its wires missing
     - 14,118 instances, 6
     - 14,044 instances, 42
   * - SDC, each mode
     - ``sta``
     - plain SDC commands only, ``read_sdc`` with no message,
       ``report_checks``
     - worst setup slack 244.8 ps (func, mbist) and 445.3 ps (shift), hold
       38.5 ps
     - 45.9 ps (func) and 4719.8 ps (shift), hold 34.1 ps
   * - chain table
     - Python's csv reader
     - one column count, a row for each of the top's 40 chains, every scan
       port named
     - 40 rows of 22 columns
     -

The drivers without wires drive nothing. At the top they are six buffers
that timing repair left without loads (``rebuffer4511`` and five more), and
in the tile the unused ``CON`` and ``SN`` outputs of 42 adder cells. The
shapes outside the die belong to the cells of the first and last rows. The
SDC figures are at SS with the SRAM's and the tile's SS views, and only show
that each file times the whole design.

Timing models against the routed timing
---------------------------------------

For each corner, ``flow/handoff/port_timing.tcl`` runs twice in ``sta``,
once on the routed netlist with its SPEF, the tile's model and the SRAM, and
once on a wrapper that holds one instance of the top's model. Both read the
constraints that the model was written under, as the timer wrote them out in
the same session, less the port budgets. Both then put ``BUFx2_ASAP7_75t_L``
on every input, as sign-off does, and keep the SDC's 5 fF on every output.
Each clock in turn launches every data input at 0 ps and captures every
output at 0 ps, so that no path crosses clocks. For each port, clock and edge
we take the worst setup and hold slack at the inputs and the late and early
arrival at the outputs, so the difference between the two runs is the
difference in the setup and hold constraint or in the clock-to-output delay.
We count it as pessimism where the model has less slack, a later late arrival
or an earlier early one.

Arcs that the routed netlist times through a ``set_max_delay`` are left out,
because the model holds them as ordinary checks. They are the reset ports
(``rst_n``, ``reg_rst_n``, ``trst_n``) and the outputs that a reset reaches
without a register (``op_ready``, ``drain_valid``, ``reg_ack``). Every other
arc is in both runs with the same kind of check, 1,968 at each corner.

.. list-table:: Model against routed timing, from most optimistic to most pessimistic (ps)
   :header-rows: 1

   * - Check
     - SS
     - FF
     - TT
   * - setup, 574 arcs
     - -0.18 to +3.05
     - -0.16 to +1.73
     - -0.18 to +2.26
   * - hold, 574 arcs
     - -0.88 to +10.32
     - -0.92 to +5.71
     - -1.01 to +7.40
   * - clock to output, late, 410 arcs
     - -0.50 to +5.71
     - -0.16 to +2.98
     - -0.30 to +3.75
   * - clock to output, early, 410 arcs
     - -0.38 to +11.74
     - -0.45 to +6.54
     - -0.35 to +8.49

The largest pessimism is at ``op_ready`` (early) and ``reg_wdata[7]``
(hold). ``op_ready`` is launched from its port register and from two reset
synchronizer flops whose clock arrives about 7 ps later at SS, and the model
keeps one arc per output and clock for all three. We have not traced the
pessimism at ``reg_wdata[7]``, whose path ends at one register. The most
optimistic arc is the hold of ``op_col[29]``. The tables per arc are in
``build/handoff_checks/compare/``.

Tolerance
---------

Three things separate the model from the routed timing.

* Interpolation. ``sta`` interpolates the model's tables linearly between
  their points (slews of 0, 5, 10, 20, 40, 80 ps and up, and loads from
  the pin's own capacitance up). At SS the driver gives slews of 9 to 43 ps at
  the inputs and 13 ps at the clock pins, and the outputs see 5 fF. There
  the bound ``(x - x0)(x1 - x) |f''| / 2``, with ``f''`` from the neighbouring
  table points, is 0.3 ps for the constraints and 1.5 ps for the clock-to-output
  delays at SS (0.7 ps at FF and TT).
* The driving cell and load. The models were written without driving cells,
  and the model's pin is a lumped capacitance where the layout has an RC
  wire. At SS we ran the comparison once with no driver and no output load,
  so that every lookup falls on a table point, and once as above. The error
  of any arc moved by 1.0 ps at most (setup and hold of ``op_col[29]``),
  which holds both terms.
* The model itself. On the table points it was at most 0.3 ps optimistic
  and up to 12 ps pessimistic. Where we traced the pessimism, it comes from
  one arc kept for registers of different clock arrival, and the top's tree
  holds that spread within its 25 ps skew bound (top floorplan, section
  Clock tree), or 26.3 ps with the 5% late derate.

The model may then be optimistic by 1.5 + 1.0 + 0.3 = 2.8 ps, and the
comparison fails beyond 3 ps. It may be pessimistic by 26.3 + 2.8 = 29.1 ps,
and the comparison fails beyond 30 ps. Both numbers are set in
``flow/handoff/rules.mk``. The FF model at SS, and the SS model at FF, are
off by 68 ps or more on every clock-to-output arc, so neither can pass.

Failures seen
-------------

The comparison was run with the FF model against the SS timing::

   python3 scripts/check_views.py ... --only timing --model slow=build/handoff/mxu_top/mxu_top_fast.lib

   FAIL  mxu_top timing slow, setup: 574 arcs, -256.62 ps (scan_en clk rise) to +48.00 ps (op_col[43] clk rise)
   FAIL  mxu_top timing slow, hold: 574 arcs, -79.44 ps (scan_en clk fall) to +22.48 ps (reg_wdata[2] reg_clk fall)
   FAIL  mxu_top timing slow, clock to output, late: 410 arcs, -269.86 ps (drain_data[54] clk rise) to -80.76 ps (reg_rdata[6] reg_clk fall)
   FAIL  mxu_top timing slow, clock to output, early: 410 arcs, +68.26 ps (reg_rdata[6] reg_clk fall) to +233.06 ps (drain_data[54] clk rise)
   4 checks failed

and the script exited with 1. The SS model against the FF timing
(``--model fast=.../mxu_top_slow.lib``) failed the same four checks the other
way, from +80.56 ps to +270.49 ps on the late clock-to-output.

The other checks were run once on a copy of the hand-off folder with one bad
file each. Every one failed and the script exited with 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the tile's GDS as the top's
     - ``FAIL  mxu_top GDS: one top cell, mxu_tile``
   * - the top's LEF with ``clk`` moved by 48 nm
     - ``FAIL  mxu_top LEF: shapes of every pin as in the DEF (997 shapes); differ: clk``
   * - the tile's TT model as the top's
     - ``FAIL  mxu_top Liberty typical: library mxu_tile_typical, cell mxu_tile, 0 warnings``
       and the pin list
   * - the project's SDC as the func SDC
     - ``FAIL  mxu_top SDC func: 87 commands, all plain SDC; not: } (14), set (12), if (9), ...``
   * - the mbist SDC with a load on a port that does not exist
     - ``FAIL  mxu_top SDC mbist: read with 1 messages: Warning 366: ... port 'drain_spare' not found.``
   * - 0 unannotated drivers allowed at the top
     - ``FAIL  mxu_top SPEF: 14118 instances linked, 6 nets unannotated (0 allowed), 0 partly``
   * - the chain table cut to 29 chains
     - ``FAIL  scan chain table: 29 rows of 22 columns for 40 chains, every scan port named but scan_in[29], ...``

During development a wrapper without ports made ``sta`` warn on every clock
of the comparison's constraints, and the comparison failed on the warnings.

Time
----

``make handoff`` from an empty ``build/handoff/`` took 4 min 46 s while other
jobs loaded the machine, and 3 min 46 s in the recorded run. In that run the
views took 16 s, the read-back of GDS, LEF, Liberty, netlists, SPEF and SDC
58 s, and the comparison 2 min 32 s, most of it in the routed netlist's
sessions (about 45 s per corner).

Not checked
-----------

* ``scripts/chain_table.py`` was not yet in this checkout. The rule calls it
  as given, and without it ``make handoff`` stops with
  ``No rule to make target 'scripts/chain_table.py'``. For the recorded run
  the rule's command pointed at the script's current version outside the
  checkout, and make was told to take the script as present
  (``-o scripts/chain_table.py``).
* The ``.odb`` files are copies and are not read back, because only the
  router reads them. The DEF is read back by ``openroad`` with the LEF.
* Only the top's models are compared with routed timing. The tile's were
  written by the tile's rules and are read back for their pins only.
* The comparison uses the constraints the models were written under. The
  arcs bounded by ``set_max_delay``, the minimum pulse width and period, and
  the clock tree arcs of the models are not compared. The router warns that
  its models leave out exceptions given with ``-through`` or ``-to``, which
  can only make them tighter. In these constraints those are the crossings
  between clocks, which the comparison does not time.
* The SRAM's layout is absent from the GDS, and its timing at SS and FF is
  its typical view.

Release run
-----------

The release run (Release 1.0 run record) ran ``make handoff`` in a clean clone at
commit 4a2ed20 on the routed layouts of runs tile-r3 and top-r16, with the
Makefile's 8 threads, in 3 min 53 s. All 76 read-back and comparison items
passed. Since the run above, a level's netlist may leave unannotated only as
many drivers as it has nets that drive nothing, in place of a fixed count
for each level; the release run found 0 of 40 at the top and 44 of 44 in
the tile.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mxu_top``
     - ``mxu_tile``
   * - GDS
     - 202 cells, 41,675 placed instances, shapes at most 0.063 um outside
       the die
     - 165 cells, 25,884 placed instances
   * - LEF
     - 500 pins, 997 shapes, as the DEF
     - 235 pins, 293 shapes, as the DEF
   * - Liberty, SS, FF, TT
     - 498 pins each, no warning
     - 233 pins each, no warning
   * - SDC, each mode, timed at SS
     - setup +246.7 ps (func, mbist), +403.2 ps (shift), hold +20.1 ps
     - setup +38.7 ps (func), hold +23.8 ps

The top's models against its routed timing, 1,968 arcs a corner, stayed
within -1.31 ps and +11.88 ps (SS), -0.52 ps and +6.91 ps (FF) and -0.71 ps
and +8.58 ps (TT), inside the tolerance of 3 ps optimistic and 30 ps
pessimistic. The SDC read-backs time each file at SS with the macros'
views, so their slacks are not sign-off's.
