oliveira-mxu integration notes
==============================

oliveira-mxu is delivered as one hard block, ``mxu_top``, for each core. It
contains eight placed instances of the hardened tile ``mxu_tile`` and three
queue SRAM macros (``fakeregfile_64x64``). Its signals route on M1 to M7, and
M8 and M9 carry only its power grid. The chip connects the unit's signal
ports at the south edge of its central spine and its supplies through bumps
over the whole block.

Release 1.1 adds the UPDATES register and the release number in ID
(interface description, section Register port). It was an ECO on the 1.0
top, and the section Changes in release 1.1 lists what differed. Release 1.2
changes no function: it replaces the tile by a clock-gated revision of the
same outline and pins, which lowers the unit's power (section Changes in
release 1.2). Release 1.3 re-implements the unit for two speed grades, 800
MHz and 900 MHz, from RTL that now holds the update counter, with the same
function, ports, outline, pins, bumps and tile abstract (section Changes in
release 1.3). ID and IDCODE keep their 1.1 values. Release 1.3.1 corrects
the testbench's register-port trials, which failed at the 900 MHz clock for
a reason in the bench, and changes nothing in the design (section Changes
in release 1.3.1). Release 1.3.2 mends three handshakes in the top's RTL,
with the top laid out again (section Changes in release 1.3.2), and release
1.3.3 mends how the link and the register port meet their resets, with the
top laid out again (section Changes in release 1.3.3). **Both grades, 800
MHz and 900 MHz, are signed off.** The measured figures below come from the
release run of release 1.3.3 (runs tile-r15, top-r31 and flat-10, Release
1.3.3 run record) unless a section names another run.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 160.974 x 233.28 um (0.0376 mm^2), origin at the south-west corner
   * - Signal ports
     - 498, all on the south edge between x = 61.356 and 99.612 um, on M5,
       each 0.024 x 0.084 um
   * - Supply pins
     - VDD and VSS on the M9 straps, in bands under the bump columns
   * - Layers used
     - M1 to M7 for signals, with M7 also crossing the tiles, and M8 and M9
       for the power grid

The tiles sit in two columns of four on either side of the spine. The west
column (tiles 0 to 3) is the same tile mirrored (MY), so its spine edge faces
east. The chip sees only the outline, but the mirror matters for the monitor
sites below, which are mirrored with their tiles.

Each tile carries an 8 x 8 um keep-out for the chip's process and thermal
monitor. It is a hard placement blockage with no signal wires on M1 to M4.
Its centre lies 0.35 ``W`` from the tile's spine edge and 0.60 ``H`` from the
tile's south edge, where ``W`` and ``H`` are the tile's width and height
(60.318 and 51.84 um). The chip's thermal throttling expects the monitor at
this point in each tile, and the point covers the multipliers, the tile's
densest and hottest area, so the unit keeps the centre fixed whatever the
outline turns out to be. With the tiles at ``y`` = 0, 60.48, 120.96 and
181.44 um, the centres lie at these points of the block:

.. list-table::
   :header-rows: 1

   * - Tiles
     - Centre ``x`` (um)
     - Centre ``y`` (um)
   * - 0, 1, 2, 3 (west)
     - 39.207
     - 31.104, 91.584, 152.064, 212.544
   * - 4, 5, 6, 7 (east)
     - 121.767
     - 31.104, 91.584, 152.064, 212.544

Clocks
------

The unit takes three clocks, which it treats as asynchronous to each other
in functional use and in BIST. All crossings go through synchronizers, so if
the chip derives ``reg_clk`` from the core clock no phase relation is needed.
In scan shift the tester drives ``clk`` and ``reg_clk`` from one source, and
the unit has no clock multiplexer.

.. list-table::
   :header-rows: 1

   * - Clock
     - func and mbist
     - shift
     - Port registers
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - ``clk``
     - 1.25 ns (800 MHz) or 1.111 ns (900 MHz)
     - 10 ns
     - 339
     - 262.9 to 277.9
     - 159.8 to 166.6
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - 108
     - 69.5 to 71.7
     - 39.4 to 42.1
   * - ``tck``
     - 40 ns (25 MHz)
     - 40 ns
     - 9
     - 58.4 to 64.4
     - 34.3 to 37.3

The insertion is counted from the unit's clock pin to the clock pins of the
registers that ports feed or that feed ports. It was measured by the clock
report (``make clock-report-top``) on the routed top of run top-r30, the
same layout as top-r31, with its extracted parasitics; the grade does not change it, because both grades use
one database. The top's clock tree is built of SLVT buffers, and the
operand link's clock gate takes the tree net that brings its registers to
the tree's mean arrival (specification, section Release 1.3). Sign-off
measures 11.2 ps from the mean at SS, against 62.5 ps at 800 MHz and 55.6 ps
at 900 MHz. ``op_ready``'s registers are clocked at 268.3 to 268.6 ps at SS,
under the ceiling of about 280 ps at 900 MHz and 420 ps at 800 MHz
(specification, sections Clock structure and Release 1.3).

The port budgets count from the mean clock arrival at the unit's registers,
and the port registers are clocked within about 30 ps of that mean. The chip
therefore balances its clock tree to those registers, not to the unit's
clock pins, and the insertion above is outside the budgets.

Port budgets
------------

The budget is the external delay that the constraints put on a port, counted
from the mean clock arrival at the unit's registers (section Clocks). The
unit has the rest of the period, less 40 ps of setup uncertainty. The
constraints drive every input with a BUFx2 and load every output with 5 fF,
so a chip that drives a port more weakly or loads it more must time that port
again. The port list itself is in the interface description, section Ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the unit
   * - Operand link
     - ``op_*``
     - ``clk``
     - 680 ps, inputs and ``op_ready``
   * - Drain
     - ``drain_*``
     - ``clk``
     - 560 ps
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck`` (``tdo`` from the falling edge)
     - 16 ns
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk`` in shift
     - half the 10 ns period
   * - Static
     - ``scan_en``, ``scan_mode``
     -
     - held for the whole mode
   * - Resets
     - ``rst_n``, ``reg_rst_n``, ``trst_n``
     -
     - asynchronous assertion

The port budgets are the same absolute figures at both grades. The operand
link and the drain are the tight ones, because the
link comes from the vector register file across the core. The register port
and the TAP have several nanoseconds to spare. All outputs of the unit come
from registers, so no path runs through the unit from an input to an output,
except from a reset port to ``op_ready``, ``drain_valid`` and ``reg_ack``,
and from ``trst_n`` to ``tdo``.

Resets
------

Each of ``rst_n``, ``reg_rst_n`` and ``trst_n`` is active low, asserts its
domain's reset at once and is synchronized inside the unit for its release.
The chip may drive the three in any order and may reset one domain alone. No
port accepts a transfer while the logic behind it is in reset, so the chip
needs no sequencing between them. ``op_ready`` rises at the fifth rising
``clk`` edge after ``rst_n`` is released. The TAP leaves ``trst_n`` on the
fourth rising ``tck`` edge after its release. The first four rising edges
leave it in Test-Logic-Reset and the fifth follows ``tms``, so the chip's TAP
controller holds ``tms`` at 1 for five ``tck`` cycles before it loads an
instruction. What each reset does is given in the
specification, section Clocks and resets, and what is seen at the ports in
the interface description, section Resets. The accumulators are not reset.

Bumps and supply
----------------

The unit runs from one supply, VDD and VSS, at 0.7 V nominal (timing is
closed at 0.63 V at the slow corner). Bumps lie at 50 um pitch across the
whole unit, starting 25 um in from the south and west edges, with VDD and
VSS alternating by column. The unit's M9 straps run
under each bump column on that column's net, so the chip's bump grid must
line up with the unit's corner at that pitch and use the same net order. The
drop analysis takes each bump's pad as 16 um across.

.. list-table::
   :header-rows: 1

   * - Column ``x`` (um)
     - Net
     - Rows ``y`` (um)
     - Bumps
   * - 25
     - VDD
     - 25, 75, 125, 175, 225
     - 5
   * - 75
     - VSS
     - 25, 75, 125, 175, 225
     - 5
   * - 125
     - VDD
     - 25, 75, 125, 175, 225
     - 5

VSS thus has half as many bumps as VDD. The supply currents below come from
sign-off's drop analysis of the top at the 800 MHz grade's workload (typical
corner; the 900 MHz grade's are in Changes in release 1.3), as
its power divided by 0.7 V. The share of a bump is the average, because the
analysis gives no current for each bump.

.. include:: generated/supply.rst

The static drop of both levels, its share between them and the 3% limit at
1.25 times the workload's power are given in Power and IR drop.

Test access
-----------

The unit has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``,
shifted with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 100 MHz.
The TAP is an IEEE 1149.1 controller with no boundary-scan register, and can
sit in the chip's TAP chain. Memory BIST of the three macros runs through it.
The chains, the shift procedure, the TAP instructions and the BIST sequence
with its expected status are given in Test access.

Hand-off views
--------------

``make handoff`` writes the views of the tile and of the top into one
folder, from the routed databases, and reads each back. The timing views
are written at the 900 MHz grade's clk period, for which the layout was
built, and the constraints for each mode at each grade. The table gives what
each view was checked against.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Contents
     - Checked against
   * - GDS
     - the top's layout with the tiles' GDS merged in. The SRAMs are
       abstracts, so their outlines hold no layout.
     - the kit's DRC deck and LVS against the database, in the top's whole
       sign-off run (Top whole sign-off run). The tile's own GDS passed every
       check of its whole run.
   * - LEF
     - abstract of each level with pins, obstructions and supply pins
     - the tile's LEF is the one the top was built with, and sign-off's
       macros check holds its pins to the tile's Liberty and RTL. The top's
       LEF is read back against the top's DEF by ``make handoff``.
   * - Liberty, SS, FF and TT
     - timing of each level at its ports, one corner a file
     - the tile's views time the top in sign-off, and the flat timing across
       the levels, with each tile by its routed netlist, passes in every mode
       (setup at SS +181.5 ps at 800 MHz and +42.5 ps at 900 MHz, hold at FF
       +6.6 ps; run flat-10). The top's are compared with the routed top's own
       timing at its ports by ``make handoff``.
   * - Verilog
     - the routed netlist of each level
     - sign-off's equivalence to the synthesized netlist and to the RTL,
       and the scan shift simulation through all 40 chains
   * - SPEF
     - parasitics extracted from the routed layout
     - sign-off's parasitics check (every loaded net annotated)
   * - SDC
     - one file for each mode and grade, written by the timer as plain SDC:
       ``_func_800`` and ``_mbist_800`` with clk at 1.25 ns, ``_func_900``
       and ``_mbist_900`` at 1.111 ns, and ``_shift`` at 10 ns for both
       grades (the tile has no mbist mode). The top's shift file keeps the
       900 MHz grade's bounds on ``trst_n`` and on the crossings between
       ``tck`` and ``clk`` (1.111 ns), which are the tighter and so hold at
       800 MHz too.
     - written from the constraints that sign-off's sdc check holds to the
       specification (periods, uncertainty, budgets, drivers and loads), and
       read back in the timer by ``make handoff``, which also holds clk's
       period in each file to its grade
   * - Databases
     - the routed database and DEF of each level
     - the source of every other view
   * - Chain table
     - a CSV with one row for each of the 40 chains
     - generated from the top's DEF and the chain records of both levels,
       which it holds against each other (Test access, section Checks)

The Verilog model of the queue macro is the project's own, written from the
macro's LEF and Liberty views, because the kit's model has the wrong ports.

Changes in release 1.1
----------------------

The ECO added 188 cells of the update counter, nine input inverters, 33
scan buffers and the repair cells of the new paths in a box of the spine
beside the register block, and refilled the box. No 1.0 cell moved, changed
size or went, and the pins and outline are unchanged. 33 chains grew by one
flop at the head of their top segment. Releases 1.1 and 1.2 built the 1.1
views beside the 1.0 ones and compared the two tops (cells, nets whose
wiring changed, chain lengths, and the timing of every port arc). From
release 1.3 the update counter is part of the RTL and the ECO stage has
left the build: the ECO's scripts, its patch and the generated comparison
stand in the release commits 381713d (1.1) and 3733d5c (1.2), which rebuild
those releases, and its record stays in runs/ (Release 1.1 ECO record).

Changes in release 1.2
----------------------

The tile is revision 1.2. Its stage registers and its slice register are
clock-gated by use (specification, section Release 1.2), and it was placed
and routed again at the release 1.0 outline with the same pins, pin layers
and shapes, obstructions and keep-out. Its abstract is checked row by row
against a table of the release 1.1 LEF (``make check-abstract-tile``), so the
top's floorplan, the tile placements and the bump plan are unchanged. The
tile's port timing changes, because the slice register now sits on a gated
clock and ``in_valid``, ``in_fmt`` and ``rst_n`` reach the class and slice
enable flops. The top was rebuilt by its own flow on the new views, and the
1.1 ECO applied again by its script. Release 1.2's page of port timing
against release 1.1 was generated by ``make tile-changes`` and stands in
its release commit (3733d5c).

Changes in release 1.3
----------------------

Release 1.3 is rebuilt from RTL that now holds the update counter, for two
speed grades on one database (specification, section Release 1.3). The
outline, pins, bumps and the tile's abstract are unchanged: the abstract
check compares the tile's LEF row by row with the committed table and finds
it equal. The tile's RTL is that of release 1.2, re-laid out for 1.111 ns;
its port timing changes, and the page below, generated by ``make
tile-changes`` from the tile's views of this release and the committed
tables of release 1.2, gives it beside release 1.2's, with the tile's power
at 800 MHz. Power at both grades, typical corner, at the workload:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (800 MHz)
     - 800 MHz
     - 900 MHz
   * - Tile, ``+test=workload`` (INT8)
     - 4.137 mW
     - 4.205 mW
     - 4.711 mW
   * - Tile, ``+test=fp8`` and ``+test=bf16``
     - 4.460 and 4.241 mW
     - 4.467 and 4.232 mW
     - not measured
   * - Unit
     - 63.36 mW
     - 63.93 mW
     - 70.19 mW

The supply currents at 900 MHz, from the top's drop analysis at that
grade's workload power, are:

.. include:: generated/supply_900.rst

.. include:: generated/tile_changes.rst

Changes in release 1.3.1
------------------------

Release 1.3.1 changes no RTL, constraint, floorplan or flow setting, so the
tile and the top are release 1.3's layouts and every layout figure stands.
It corrects the testbench's register-port trials, which measured a write
from the moment the bench raised ``reg_req`` and so assumed one phase of
``clk`` against ``reg_clk``, and now measure it from the first ``clk`` edge
after the ``reg_clk`` edge that samples the request. The cycle in which a
register write is performed, and what ERROR and UPDATES read where a clear
meets a drop or an update, are now given in the interface description
(section Register port). The chip sees two changes:

* both grades are signed off, with the same views;
* the hand-off holds the constraints of each mode for each grade
  (``_func_800``, ``_mbist_800``, ``_func_900``, ``_mbist_900`` and
  ``_shift``), where release 1.3 gave only the 900 MHz grade's.

Changes in release 1.3.2
------------------------

Release 1.3.2 mends three handshakes in the top's RTL. The tile is
release 1.3's, and the top was laid out again with the same outline, pins,
bumps and scripts, so its netlist, parasitics and views are new. The chip
sees these changes:

* no operation is transferred at a ``clk`` edge at which ``op_ready`` is 0,
  including the first edge after ``rst_n`` falls;
* no register request is taken while ``reg_rst_n`` is asserted;
* an Update-DR of MBIST_START that the TAP ignores starts no run later,
  whatever ``tck`` does and across a reset of either domain (interface
  description, section Requests that meet);
* the top's timing and clock figures in these notes are those of the new
  layout.

Changes in release 1.3.3
------------------------

Release 1.3.3 changes how the link and the register port meet their
resets, so that no register samples the asynchronous early reset
(specification, section Clocks and resets). The tile is release 1.3's, and
the top was laid out again with the same outline, pins, bumps and scripts;
the flow keeps 40 ps of hold margin on the scan inputs, where it kept 15.
The chip sees these changes:

* the ports behave as in release 1.3.2: no transfer at a ``clk`` edge at
  which ``op_ready`` is 0, and no request taken while ``reg_rst_n`` is
  asserted;
* a register access met by ``reg_rst_n`` is performed if the reset falls
  after the edge at which the request's first synchronizer flop takes it,
  and not at all if it falls before (interface description, section
  Requests that meet);
* the top's netlist, parasitics, timing views and clock figures are new.

Estimates
---------

Some figures rest on models that are not sign-off quality, and we mark them
as estimates wherever they appear.

* The queue macro has only a typical timing view (0.7 V, 25 C). All timing
  figures through the macros, at SS and at FF, use it with a 10% derate and
  so are estimates.
* The macro's power is not measured. The analysis adds 4 mW for each macro
  to the about 4.5 mW that its Liberty gives at the workload, so the supply
  currents and the drop near the macros are estimates on the safe side. The
  worst VDD drop of the top lies at SRAM 0.
* The kit gives the macro as an abstract with no drawn layout, so DRC and LVS
  see nothing inside the three macro outlines.
* The top's drop analysis takes each tile as one load of its own run's power,
  and the tile's analysis feeds the tile at its pins with no drop. The sum of
  the two worst drops is therefore an upper bound rather than a measured
  drop at one point.

Limits of this release
----------------------

Both grades are signed off: the tile and the top end ``SIGNOFF PASS`` with
the release bars at 800 MHz and at 900 MHz, on the same database. The
figures through the SRAM macros, the SRAMs' power and their empty layout are
estimates as listed above. Crosstalk is estimated from sign-off's extracted
coupling (Release 1.3 speed grade record) and not analysed by a noise tool:
neither the kit's timing views nor sign-off model it, and the router's
crosstalk cures are off at the top (the Tools page in tools/). The unit has
no boundary-scan register and no pads.
