Release 1.2 power recovery record
=================================

Release 1.2 re-implements the tile with its stage registers clock-gated by
class and its slice register gated to load and clear (specification,
section Release 1.2). The top's RTL and scripts are the 1.0 ones, the top
is rebuilt on the new tile's views, and the 1.1 ECO is applied again by its
script. This record gives the power of the tile before and after, where it
went, what each change saved, the timing and crosstalk figures of every
level, and what failed on the way.

The release run at commit 3733d5c rebuilt tile-r6, top-r19 and eco-5
unchanged (Release 1.2 run record), so every figure below holds for the
release.

Method
------

Power is sign-off's ``power_mw``: the routed netlist with its extracted
wires, at the typical corner, with the activity of one bench run on that
netlist over the whole run. The tile's configuration measures the run
``+test=workload`` (INT8). Two more configurations, ``mxu_tile_fp8`` and
``mxu_tile_bf16``, differ only in ``[power] workload`` and measure
``+test=fp8`` and ``+test=bf16`` on the same database (``make
power-workloads``, each ``--only placement,power,goals`` with its own
output folder). No run sets a window, so each figure covers its run from
reset to the last read, 92% of it issuing updates for INT8 and 86% for FP8
and BF16.

``scripts/power_breakdown.py`` splits a run's ``power/instances.tsv`` by
cell class and by register group and stage. It decides whether a flop is
gated by tracing its clock pin back through buffers to a clock gate or to
``clk``. The flat netlist keeps the flops' hierarchical names, so each flop
has its group from its name. A combinational cell takes the group of the
flops that its fan-out reaches first, or counts as shared between the
groups that it reaches. We did not use a hierarchical synthesis: the
fan-out trace gives the stage of every cell of the signed-off netlist
itself. The script's totals must equal the report's ``power_mw``, and it
failed as it should on a table with a missing column, an instance that the
netlist does not have, a flop in no group and a report 0.2% off.

The release 1.1 figures come from the release 1.1 build (run tile-r5) with
the two new configurations run on it (``--only power``). The workload run
repeated the release figure exactly (5.639 mW, the same per-instance
table).

Results
-------

.. list-table:: Tile power, typical corner, mW
   :header-rows: 1

   * - Run
     - Release 1.1 (tile-r5)
     - Release 1.2 (tile-r6)
     - Change
     - Target
   * - ``+test=workload`` (INT8)
     - 5.639
     - 4.138
     - -26.6%
     - at most 4.79
   * - ``+test=fp8``
     - 5.200
     - 4.460
     - -14.2%
     - at most 4.680 (-10%)
   * - ``+test=bf16``
     - 4.992
     - 4.241
     - -15.1%
     - at most 4.493 (-10%)

The unit's power at the top (the ECO top, eco-5), which takes the tile's
figure from the tile's own run, fell from 75.31 mW to 63.36 mW, that is by
11.95 mW, against eight times the tile's saving of 1.501 mW, 12.01 mW. The
unit misses that target by 0.06 mW (0.5%). The drop analysis splits the
unit's power: the tiles give exactly eight times their saving, the SRAMs
are unchanged (13.47 against 13.48 mW), and the top's own cells draw
0.06 mW more (4.79 against 4.73 mW), because the rebuilt top carries 344
more cells than the release 1.1 top (8,120 against 7,776 before the ECO).
The top's RTL and scripts are kept as they are in this release, so that
difference is not recovered here.

.. list-table:: Tile power by class at the INT8 workload, mW (cells)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - Flip-flops on a gated clock
     - 0.236 (512)
     - 0.849 (1,496)
   * - Flip-flops on the free-running clock
     - 2.116 (1,365)
     - 0.677 (388)
   * - Clock gates
     - 0.004 (4)
     - 0.056 (29)
   * - Clock tree buffers
     - 0.655 (101)
     - 0.462 (153)
   * - Combinational logic
     - 2.346 (10,146)
     - 1.805 (10,442)
   * - Repair and port buffers
     - 0.202 (579)
     - 0.197 (726)
   * - Hold buffers
     - 0.057 (208)
     - 0.066 (241)
   * - Leakage, all cells
     - 0.023
     - 0.027

.. list-table:: Tile power by stage, flops and logic, mW
   :header-rows: 1

   * - Stage
     - INT8 1.1
     - INT8 1.2
     - FP8 1.1
     - FP8 1.2
     - BF16 1.1
     - BF16 1.2
   * - Input register
     - 0.284
     - 0.296
     - 0.271
     - 0.282
     - 0.271
     - 0.282
   * - M1
     - 1.380
     - 1.110
     - 1.140
     - 0.876
     - 1.062
     - 0.835
   * - M2
     - 0.904
     - 0.424
     - 0.920
     - 0.804
     - 0.747
     - 0.597
   * - A1
     - 1.149
     - 0.883
     - 1.099
     - 0.922
     - 1.123
     - 0.935
   * - A2 and forward register
     - 0.226
     - 0.226
     - 0.209
     - 0.211
     - 0.209
     - 0.211
   * - Accumulators
     - 0.239
     - 0.238
     - 0.201
     - 0.202
     - 0.210
     - 0.210
   * - Read-out (slice register)
     - 0.182
     - 0.056
     - 0.174
     - 0.052
     - 0.174
     - 0.051
   * - Control
     - 0.031
     - 0.037
     - 0.030
     - 0.036
     - 0.030
     - 0.036
   * - Logic shared between stages
     - 0.582
     - 0.344
     - 0.500
     - 0.497
     - 0.510
     - 0.505
   * - Clock tree and gates
     - 0.659
     - 0.518
     - 0.654
     - 0.574
     - 0.654
     - 0.574

The tables of every group, with each group's clocked share and output
toggle rate, are written by ``make power-breakdown`` to ``build/power``.

Where the power went in release 1.1
-----------------------------------

Every stage register except the accumulators was clocked in every cycle. A
clocked SDFHx1 that never toggles draws about 1.0 uW, so about 1.37 of the
2.12 mW of the free-running flops was clocking alone. In the INT8 workload
the float groups still toggled (output toggles per flop and cycle: M1 float
24.5%, M2 float 18.0%, A1 float 33.3%), because their registers loaded
whatever the float logic made of INT8 operands, and flops and logic of
these groups drew about 1.68 mW. In FP8 and BF16 the integer groups drew
0.55 and 0.58 mW the same way (the A1 integer sum toggled 37%, because it
adds the float accumulator's bits). The slice register drew 0.18 mW with
0.1 to 0.3% toggles, which is its clock alone, and the clock tree a fixed
0.65 mW in all three runs.

What each change saved
----------------------

.. list-table:: INT8 workload, per register group, mW
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
     - Change made
   * - M1 float
     - 0.454
     - 0.210
     - gated by ``input_float_update``. The float logic of M1 still
       toggles, because it is fed by the shared input register.
   * - M2 float
     - 0.492
     - 0.013
     - gated by ``multiply_float_update``. Its logic is fed by M1 float,
       which now holds.
   * - A1 float
     - 0.718
     - 0.398
     - gated by ``pair_float_update``. The align logic still toggles with
       the shared accumulator operand.
   * - Rounding logic (A2, shared with the accumulators)
     - 0.329
     - 0.086
     - none of its own. It is fed by A1 float, which now holds.
   * - Slice register
     - 0.182
     - 0.056
     - one gate, open for a read, the clear after it and reset
   * - Clock tree
     - 0.656
     - 0.462
     - the leaves below closed gates stop
   * - Clock gates
     - 0.004
     - 0.056
     - 25 gates added

In FP8 the integer groups fell from 0.547 to 0.100 mW (M1 integer 0.183 to
0.012, M2 integer 0.108 to 0, A1 integer 0.256 to 0.088, of which 0.088 is
the A1 integer adder, which still toggles with the shared accumulator
operand), and BF16 likewise from 0.584 to 0.101 mW.

Attempts
--------

Each attempt was a complete tile layout with all three power runs and the
floorplan check. The layouts take under two minutes and the power runs
about five, so each attempt was judged on routed figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - INT8, FP8, BF16 (mW)
     - Placed utilization
     - Setup SS, hold FF (ps)
     - Outcome
   * - tile-r6a (commit 55ae3f1)
     - M1, M2, A1 and the forward register split by class, with the M2
       operand and forward registers duplicated per class (256 more flops),
       input operands gated by ``in_valid``, four slice gates
     - 3.833, 4.566, 4.259
     - 66.6%
     - +49.8, +7.0
     - rejected: the floorplan check holds the placed tile to 57 to 62% of
       the frozen outline, and the specification's 58% sizing
   * - tile-r6b (scratch copy)
     - as r6a without the duplicated operand and forward registers, which
       were gated by stage valid
     - 4.253, 4.639, 4.325
     - 62.2%
     - not run
     - rejected: still over 62%
   * - tile-r6c (commit a443a7e)
     - class gates on M1, M2 and A1 only, shared registers and input
       operands on the free-running clock, one slice gate
     - 4.068, 4.419, 4.196
     - 61.2%
     - +54.3, +7.0
     - met the targets; one gate 11.1 um from its flops
   * - tile-r6 (commit 065b578)
     - as r6c, with each gate moved to its flops' centroid before the tree
     - 4.138, 4.460, 4.241
     - 61.2%
     - +54.2, +8.1
     - release 1.2 tile

The duplicated operand and forward registers of r6a held the unused
class's align logic still, and saved 0.42 mW at INT8 over r6b, but their
256 flops took 4.4% of the outline. Gates that the workloads keep open all
the time (input operands, shared stage registers) only cost their own
clock power, about 1 uW each, which is why r6c is below r6b. Moving the
gates to their flops cost 0.07 mW at INT8 in this layout, within what two
layouts of one netlist differ by, and it keeps every gate within 1.8 um of
its flops' centroid (``make gate-clusters-tile``, 3 um bound; it failed on
r6c's layout).

Operand isolation of the A1 float logic in INT8, by AND gates on the
accumulator operand, was not tried: the operand passes the forward
multiplexer on the accumulate loop, which is the tile's critical path
(its worst setup path runs from ``pair_forward``), and the specification
keeps isolation off the critical paths. Downsizing after routing was not
tried either, because every target was met without it and the crosstalk
estimate below has the least margin on weak drivers.

Timing before and after
-----------------------

Sign-off's slack of each level, release 1.1 (tile-r5, top-r18, eco-4)
against release 1.2 (tile-r6, top-r19, eco-5), in ps. Flat timing is the
project's own (``make flat-timing``, ``make flat-timing-updates``), with each
tile by its routed netlist and wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func
     - Setup SS mbist
     - Setup SS shift
     - Setup FF func
     - Hold SS
     - Hold FF, every mode
   * - Tile 1.1
     - 48.0
     - 
     - 4,697.7
     - 399.1
     - 23.4
     - 7.2
   * - Tile 1.2
     - 54.2
     - 
     - 4,702.8
     - 400.8
     - 23.7
     - 8.1
   * - 1.0 top 1.1
     - 252.9
     - 252.9
     - 405.4
     - 377.1
     - 20.6
     - 6.1
   * - 1.0 top 1.2
     - 181.7
     - 181.7
     - 427.5
     - 347.5
     - 18.8
     - 5.2
   * - ECO top 1.1
     - 251.2
     - 251.2
     - 400.6
     - 377.1
     - 11.7
     - 6.0
   * - ECO top 1.2
     - 180.9
     - 180.9
     - 339.6
     - 346.5
     - 25.3
     - 5.3
   * - Flat, ECO top 1.1
     - 38.6
     - 38.6
     - 398.5
     - not run
     - not run
     - 6.2
   * - Flat, ECO top 1.2
     - 44.9
     - 44.9
     - 317.9
     - not run
     - not run
     - 5.6

The clock gates' enable checks are setup and hold checks of the ICG cells'
timing arcs, so they are in these figures. The tile gained 6 ps of setup.
The top lost 71 ps of setup at SS. Its worst path now runs from the
``op_valid`` port through its hold buffers to the enable of the link's
clock gate: the top's clock tree step hangs that gate on the tree net that
brings its registers nearest a target arrival, and on the rebuilt top it
chose an earlier net (``clknet_2_1_0_clk`` in place of ``clknet_leaf_0_clk``),
which leaves the enable less time. Hold at FF moved by less than 1 ps at
every level. The port registers' clock spread at the top stayed within its
bound (sign-off's clocks check passed at top-r19 and eco-5).

Crosstalk estimate before and after
-----------------------------------

``make crosstalk`` times sign-off's extracted wires with the coupling
capacitance grounded at twice its value for setup at SS and at none for
hold at FF, in every mode (``scripts/crosstalk.tcl``). Factor 1 must give
sign-off's own slack within 1 ps, which it did at every level (within
0.005 ps). The factor applies to clock nets too, so the figures are an
estimate and not a bound. At the tops the tiles are timed by their Liberty
views, made at factor 1, so only the flat unit scales the tiles' own wires.
The release 1.1 baseline ran on the release 1.1 build.

.. list-table:: Crosstalk estimate, ps
   :header-rows: 1

   * - Level, mode
     - Setup SS x1, 1.1 / 1.2
     - Setup SS x2, 1.1 / 1.2
     - Hold FF x1, 1.1 / 1.2
     - Hold FF x0, 1.1 / 1.2
   * - Tile, func
     - 48.0 / 54.2
     - 27.8 / 24.8
     - 7.2 / 8.1
     - 3.6 / 6.4
   * - Tile, shift
     - 4,697.7 / 4,702.8
     - 4,689.7 / 4,695.0
     - 7.2 / 8.1
     - 3.6 / 6.4
   * - 1.0 top, func and mbist
     - 252.9 / 181.7
     - 228.9 / 170.5
     - 6.1 / 5.2
     - -0.2 / -10.1
   * - 1.0 top, shift
     - 405.4 / 427.5
     - 376.3 / 375.8
     - 6.1 / 5.2
     - -0.2 / -10.1
   * - ECO top, func and mbist
     - 251.2 / 180.9
     - 133.8 / 97.3
     - 6.0 / 5.3
     - -5.3 / 2.0
   * - ECO top, shift
     - 400.6 / 339.6
     - 300.8 / 204.3
     - 6.0 / 5.3
     - -5.3 / 2.0
   * - Flat (ECO top and tiles), func and mbist
     - 48.0 / 54.2
     - 27.8 / 24.8
     - 6.0 / 5.3
     - -0.8 / 2.0
   * - Flat, shift
     - 400.6 / 339.6
     - 300.8 / 204.3
     - 6.0 / 5.3
     - -0.8 / 2.0

Every setup estimate stays positive. The largest setup drops are weak
drivers on long, heavily coupled nets: at the ECO top the update counter's
carry chain (AND2 cells, 50 to 69% coupling on each net) and the reset
synchronizer's fan-out to the drain, at the tile the slice register's
multiplexer (OA331x1, 72 to 80% coupling).

Every hold estimate that goes negative is a path from a ``scan_in`` port
to the first flop of a chain. The port's budget counts from the mean clock
arrival at the registers, which the factor of 0 moves earlier along with
the data, while the capturing flop's clock lags that mean. In release 1.1
the ECO top's new flops at the chain heads missed by 5.3 ps; in release 1.2
their hold repair used delay cells and they meet (+2.0 ps), and the unit, which is
the ECO top, meets at every level. The 1.0-function top misses by 10.1 ps
on ``scan_in[34]`` to ``u_drain.right_return_q[103]``, whose port buffer
drives a net with 67% coupling. That top is an intermediate of the build,
its scripts are kept as in release 1.0, and the same chain's head in the
ECO top meets, so the miss is listed in ``flow/crosstalk/listed.csv`` with
its figure rather than fixed. Downsizing after routing was not tried, and
these figures are a reason not to (above).

The script fails on parasitics without coupling capacitors (a copy of the
tile's wires with the 309,766 coupling lines removed failed every session),
on an unannotated net that has loads, and on a negative estimate that the
list does not hold. On release 1.2 it first failed on the adders' open
carry outputs (46 in each tile), which have no net at all; the script now
counts them with the nets that drive nothing, as does the hand-off's
read-back, which failed the same way.

The ECO on the rebuilt top
--------------------------

The 1.0 top was rebuilt by its own flow on the tile's views (run top-r19),
and ``make final-top-updates`` applied the release 1.1 ECO to it (eco-5).
The rebuilt top placed and stitched its flops differently from top-r16, and
the ECO script needed three changes to stay within the bounds of its
``[frozen]`` table, which are unchanged (295 cells added, 1,626 nets
rerouted at most). Each attempt below is one run of the ECO stage, which
takes about a minute.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO script
     - Cells added
     - Outcome
   * - eco-5a
     - as in release 1.1
     - stopped
     - "25 chains start on clk for 33 new flops": the script took only
       chains whose first flop is on an ungated leaf
   * - eco-5b
     - a chain whose first flop sits behind a clock gate counts too
       (``scan_en`` opens every gate during the shift)
     - 356
     - over 295: 119 hold buffers for 19 endpoints, the new flops' scan
       and enable inputs missing hold by up to 66 ps at FF
   * - eco-5c
     - hold repair may use the kit's hold delay cells
     - 311
     - over: 72 hold cells
   * - eco-5d
     - scan enable from a 1.0 flop on the new flop's own leaf
     - 302
     - over. The enable's misses are gone, the scan inputs still miss by
       up to 54 ps.
   * - eco-5e
     - heads sorted by the arrival at their scan input
     - 303
     - no effect: exactly 33 chains qualify, so there is no choice
   * - eco-5f
     - no scan buffer where the chain's first flop lies within 40 um
     - 296
     - over by one
   * - eco-5g
     - the same within 60 um
     - 305
     - over: nine setup buffers on the unbuffered links
   * - eco-5
     - 40 um, and only the largest hold delay cell (HB4xp67) added to the
       repair's cells
     - 287
     - within the bound: 61 hold cells, 28 scan buffers

The new flops' scan inputs inherit the hold delay of the chain's old first
flop, whose clock in the rebuilt top comes earlier than the leaves beside
the register block that clock the counter. In release 1.1 the same inputs
missed by 11 ps at most and took 32 buffers.

.. list-table:: ECO figures (sign-off's frozen check)
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.1 (eco-3)
     - Release 1.2 (eco-5)
   * - Cells added
     - 295
     - 262
     - 287
   * - Cells moved, resized, removed
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - Nets rerouted
     - 1,626
     - 436
     - 552

Finding P1 on a scratch copy
----------------------------

A scratch copy of the release RTL without the reset term of the slice
gate's enable (``slice_enable <= input_read || multiply_read``) was
synthesized and laid out, and sign-off ran its bench and gate-level checks
on it and on the unchanged RTL (``--only bench,gatesim``):

.. list-table::
   :header-rows: 1

   * - Check
     - Scratch copy
     - Release RTL
   * - Bench on the RTL, 12 runs with the reset runs
     - pass
     - pass
   * - Gate-level, synthesized netlist
     - all 12 runs fail from random starts 1 and 2; pass from start 3 and
       from all ones
     - pass
   * - Gate-level, routed netlist
     - all 12 runs fail from random starts 2 and 3; pass from start 1 and
       from all ones
     - pass

Every failure is the drain's slice timing assertion right after the first
reset (``mxu_drain.sv:83: Assertion failed in
mxu_tb.dut.u_drain.left_slice_timing``): a tile whose read flops and enable
flop start at 0 keeps its random slice, and the column bus ORs it in. The
RTL bench starts from zeros and the all-ones start opens the gate, so
neither shows it. A read in flight at a reset edge is cleared one edge
later even without the term, so that half of the finding did not show.
The formal miter of the tile (Mutant survivors record) fails at step 2 on
the same copy.

What failed on the way
----------------------

* The first RTL (tile-r6a) met the power targets by a wide margin and
  failed the tile's floorplan check at 66.6% placed utilization (above).
* A top built on tile-r6c and signed off while the tile was being rebuilt
  under it (the run read the next tile's views halfway) failed the clocks
  check on the port registers' spread (64.2 ps against 62.5). The top
  rebuilt on the final tile passed the same check, and the failing run is
  not counted.
* The ECO stopped, then exceeded its cell bound four times (section The ECO
  on the rebuilt top).
* The tile's mutant check caught 25 of 30 with the unit bench alone: the
  draw now holds a new gate enable stuck at 1, which no bench can observe.
  The tile's own bench (``tests/tile``) catches the leading-zero mutant
  that release 1.1 killed with a case in its patched bench, which brings
  the draw to 26 of 30. Sign-off notes that 83.3% by the unit bench alone
  is what binds at a release run with ``--release``.
* The release 1.0 survivor checks stopped on the new stage ports and were
  brought to the gated stages (Mutant survivors record).
* The crosstalk estimate and the hand-off's read-back failed on the
  adders' open carry outputs (section Crosstalk estimate).
* ``repair_timing -recover_power`` after the clock tree, tried on a scratch
  copy of the tile flow, resized one cell, so downsizing was left out.
