Release 1.3 speed grade record
==============================

Release 1.3 re-implements the unit so that one tile database and one top
database are signed off at 800 MHz (clk at 1.25 ns) and at 900 MHz (1.111
ns), at the same SS corner, uncertainty and OCV (specification, section
Release 1.3). The 1.1 update counter is part of the RTL from this release,
so the top is built from RTL with it and the ECO stage is gone. This record
gives the trial at 1.111 ns and what it decided, each attempt with its cause
and figures, the timing, power, drop and crosstalk of both grades beside
release 1.2's, and what failed on the way.

Figures are sign-off's unless a line says otherwise: setup at SS with 40 ps
of uncertainty and 5% OCV, hold at FF with 10 ps, in ps. Stage tables come
from ``make stage-slack`` (``scripts/stage_slack.tcl``): the worst setup
slack at SS in func from each group of registers (by instance name) to each
other group, on the placed database with ideal clocks and the placement's
wire estimate, or on the routed database with the built tree and extracted
wires. The script fails where a register, clock gate or macro falls in no
group; it did so three times while its groups were written (tile clock
gates, the tile's accumulator write gates, the top's spine registers).

Trial at 1.111 ns
-----------------

Runs tile-t900 and top-t900: the merged RTL (release 1.2's tile, the top
with the update counter) through the release 1.2 scripts with clk at 1.111
ns in the flow's SDC, both levels to GDS.

Release 1.2's routed tile timed at both periods shows what the re-implementation
had to find. The table gives its routed stage table at 1.25 and 1.111 ns
beside the trial's routed tile at 1.111 ns (ps):

.. list-table::
   :header-rows: 1

   * - From, to
     - Release 1.2 at 1.25 ns
     - Release 1.2 at 1.111 ns
     - tile-t900 at 1.111 ns
     - Worst path in tile-t900
   * - M1 to M2
     - +41.3
     - -97.7
     - +36.7
     - ``multiply.smaller`` to ``pair.significand`` (FP8 pair align)
   * - input to M1
     - +43.8
     - -95.2
     - +39.7
     - ``input_format`` to ``multiply.sign``
   * - M2 to A1
     - +53.1
     - -85.9
     - +41.2
     - ``pair_forward`` to ``align.sum`` (forward select)
   * - A2 to A1 (accumulate loop, forward)
     - +108.1
     - -30.9
     - +68.6
     - ``round.forward_bits`` to ``align.sum``
   * - M1 to A1
     - +122.3
     - -16.7
     - +72.0
     - ``operand_bits`` to ``align.sum``
   * - A1 to A2 (accumulate loop)
     - +169.3
     - +30.3
     - +93.3
     - ``align.sum`` to ``bank.word``

At placement, with ideal clocks, the trial tile's worst pairs were M2 to A1
+56.8, input to M1 +77.8, M1 to M2 +78.0, A2 to A1 +91.8, M1 to A1 +92.6 and
A1 to A2 +186.0; every other pair had more than 200 ps. The trial top at
placement: tiles to ports +198.5 (a tile's ``scan_out`` to the unit's),
ports to link +222.8 (``op_valid`` to ``u_link.ready_q``), reset to ports
+223.4 (``op_ready``), drain to ports +240.5, the register group to itself
+243.8 (the update counter's carry), link to ports +252.5, and every other
group pair more than 300.

Sign-off at 1.111 ns (``--only timing``) on the trial's routed databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Failed
   * - tile-t900
     - +44.8
     - +6.4
     - the scan ports' func budgets of the 800 MHz configuration (fixed by
       the 900 MHz configuration)
   * - top-t900
     - +101.1
     - +5.2
     - port skew 68.1 ps against 55.55 (``u_link.row_q[56]`` at 219.8 ps,
       mean 287.9)

The trial tile's own floorplan check failed twice: 62.2% placed utilization
(band 57 to 62%) and 29.5% SLVT at placement (at most 25%; 15.5% in the
routed tile, 13,882 cells). Its power at 900 MHz, with the bench at 1.111
ns, was 4.773 mW.

What the trial decided. The 139 ps did not have to come from the RTL. Release
1.2's tile had +54 ps at 1.25 ns because its repair stopped at its 20 ps
margin at that period; at 1.111 ns the same scripts sized the cones and
swapped 15.5% of the cells to SLVT, and every stage met with 37 ps or more,
the accumulate loop with +68.6 and +93.3. The RTL of the tile therefore
stays as released: no logic moved between registers, no cycle changed, and
its mutant draws and proofs stand. What the trial left open was layout: the
placed utilization and SLVT share of the tile, and the top's port register
spread, which came from the 1.2 tree step that hangs the link's clock gate
25 ps ahead of the mean (H3).

Static drop, scaled from release 1.2 by the trial's currents (S4): the tile's
0.243% at 4.138 mW scaled by 4.773 / 4.138 gives 0.28% against 0.6%; the
top's 1.516% at 63.40 mW scaled by the clock (1.125) gives about 1.71%
against 1.8%. Both are under their shares, the top by little, so the grids
stay as released; the release run's measured figures are below.

Attempts
--------

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change and cause
     - Placed utilization
     - SLVT at placement
     - Routed cells, SLVT
   * - tile-t900
     - trial, release 1.2 scripts
     - 62.2% (over)
     - 29.5% (over)
     - 13,882, 15.5%
   * - tile-t900a
     - floorplan repair with no setup margin: it runs on the netlist with no
       wires and no tree, and upsized 628 cells and swapped 2,533 to SLVT
     - 62.1% (over)
     - 27.8% (over)
     - 13,689, 12.3%
   * - tile-t900b
     - floorplan repair at -60 ps, which repairs nothing; the SLVT share at
       placement stayed at 29.5%, so the swaps came from timing-driven
       global placement (1,686 cells between 2_1 and 3_3)
     - 62.3% (over)
     - 29.5% (over)
     - 13,737, 19.1%
   * - tile-t900c
     - timing-driven placement keeps none of its resizing
       (``GPL_KEEP_OVERFLOW = 0``), floorplan margin as released; the
       floorplan's upsizing then stands alone
     - 63.3% (over)
     - 7.6%
     - 13,737, 13.0%
   * - tile-t900d
     - both: no resizing kept in placement and no floorplan margin
     - 61.7%
     - 9.8%
     - 13,820, 12.0%

tile-t900d met 1.111 ns with +46.2 ps but held only +2.8 ps at FF (hold
repair kept 5 ps over the uncertainty), too little for the 4 to 6 ps that
flat timing can take from a block (Flat timing record). Hold repair in the
tile now keeps 10 ps (tile-t900e): +50.2 ps setup at 1.111 ns, +189.2 at
1.25 ns, +7.2 ps hold, 13,837 cells, 10.8% SLVT, the same placement.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change and cause
     - Before routing (slow corner, estimate)
     - Routed
   * - top-t900
     - trial: link gate 25 ps ahead of the mean at the fast corner
     - not checked
     - spread 68.1 ps (sign-off), over 55.55
   * - top-t900a
     - link gate on the net that brings its registers to the tree's mean
       arrival; op_ready's three registers to the early end of the spread
       (45 ps ahead of the port registers' mean); LVT tree
     - the check before routing failed: spread 62.7 ps, mean 332.5 ps,
       op_ready's registers at 269.9 ps. With the tree's mean there, the
       window between the spread's early end and the 280 ps ceiling is
       empty
     - not routed
   * - top-t900b
     - as top-t900a with the tree in SLVT buffers
     - spread 53.3 ps, op_ready 241.1 ps
     - spread 55.1 ps, op_ready 239.2 ps (own clock report, slow corner);
       1,053 hold buffers
   * - top-t900c
     - as top-t900b on tile-t900e, with op_ready's registers moved only
       where the tree clocks them later than 270 ps, and then to the middle
       between the ceiling and the spread's early end
     - spread 2.3 ps, mean 266.1 ps, op_ready 264.3 ps (no register moved)
     - sign-off: setup +308.8 (800 MHz) and +176.5 (900 MHz), hold +6.3,
       port skew 6.1 ps

H3, before and after. Release 1.2's top hung the link's clock gate on an
earlier tree net than its registers needed: the top's setup fell from
+252.9 to +181.7 ps at 1.25 ns (``op_valid`` to the gate's enable) and the
port registers' spread rose from 35.8 to 58.2 ps. top-t900c ties the gate
to the tree's mean: at 1.25 ns the top has +308.8 ps and the spread is 6.1 ps;
the gate's enable is no longer among the worst paths.

Scan inputs under the crosstalk estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run top-r21 (the whole development run at 5a1fab1) passed every timing
check, but the crosstalk estimate with the coupling taken away (factor 0,
hold at FF) read -3.4 ps at the top and -3.9 ps flat, in every mode, on three
paths from a ``scan_in`` port to the first flop of a chain in the queue
(``scan_in[12]`` to ``u_queue.entries[16].entry_q[1]/SI``, -3.4 ps, and two
at -0.6 ps). Their port nets are long and about 60% coupling
(``scan_port_net1260``: 26.6 fF of wire, 16.3 fF coupled), so hold repair,
which sees the coupling as grounded load, left them about 10 ps of margin,
and the estimate takes 13 ps of it. The cause is the margin on those paths,
so the flow's own mode of the top's SDC now gives the scan inputs a minimum
input delay of -15 ps; sign-off's modes keep the budget's zero. Run top-r22
rebuilt the top with it: the same estimate reads +2.2 ps at the top, on a
register-port input, and the scan inputs are no longer among the worst.

The same run also showed that with no report named under the tile's macro,
sign-off's levels check and the top's tile power took the newest run of the
tile's design, which was the 900 MHz one: the 800 MHz unit read 67.96 mW
(eight tiles at 4.711 mW) and failed its 65.9 mW goal. Each top
configuration now names its grade's tile run; top-r22 reads 63.93 mW.

The locked bench at 1.111 ns
----------------------------

Every bench run of the 900 MHz configurations passes ``+period_ns=1.111``
(their design descriptions give clk at 1.111 ns). One run fails at that
clock, on the RTL, on both netlists from every start and in the coverage
build: ``+test=reserved+updates_clear``, with "reg_ack rose 15 clk edges
after the request, 16 in the first trial, so the write cycle may have
moved" (and, in the coverage build, ERROR reading one more than the bench
expects after a clear). The bench's register-port clear trials find the clk
cycle in which a write is performed from the first trial's acknowledge
delay, and assume that at the nominal clocks that delay stays fixed. With
``reg_clk`` at 5 ns that holds while it is a whole number of clk periods:
we ran the same test in the simulator on the RTL with clk at 1.25 ns and at
1.0 ns (four and five clk cycles a ``reg_clk`` cycle), and it passed both;
at 1.111 ns (4.5) the request falls at two phases of clk in turn, and the
two-flop synchronizer of the asynchronous register port lands the write 15
or 16 edges after it. [Wrong, marked in release 1.3.1: 15 or 16 is the count
of ``reg_ack``; the write lands 6 or 7 edges after the raise (Release 1.3.1
bench correction record).] The design cannot make that delay fixed, and the bench
is locked, so the run stays in and is listed in tb/pending with its message,
with its gate-level runs, the coverage build and the mutant check that
needs it. Both 900 MHz levels therefore end SIGNOFF OPEN and run without the
release bars, and the 900 MHz grade is not signed off.

Results of both grades
----------------------

Development runs tile-r8 (at 5a1fab1) and top-r22 (at b1b1b8f), on the same
tile database; the release run rebuilds both. Release 1.2's figures are those
of its release run at 3733d5c (the unit was then the ECO top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (800 MHz)
     - 1.3 at 800 MHz
     - 1.3 at 900 MHz
   * - Tile setup at SS, hold at FF
     - +54.2, +8.1
     - +189.2, +7.2
     - +50.2, +7.2
   * - Top setup at SS (func and mbist), hold at FF
     - +180.9, +5.3
     - +310.4, +6.9
     - +179.4, +6.9
   * - Top setup at SS in shift
     - +339.6
     - +407.8
     - +268.8 (the shift clock is 10 ns at both grades; the difference is the
       scan ports' func-derived budgets)
   * - Top's worst setup path
     - ``op_valid`` to the link gate's enable
     - a scan input to ``u_register_port.read_data_q[4]/SI``
     - ``op_valid`` to the link gate's enable
   * - Port registers' spread at SS
     - 58.2 ps
     - 5.5 ps
     - 5.5 ps
   * - ``op_ready``'s registers at SS (routed, own clock report)
     - not reported
     - 261.9 to 262.2 ps
     - the same
   * - Tile power, INT8 / FP8 / BF16
     - 4.138 / 4.460 / 4.241 mW
     - 4.205 / 4.467 / 4.232 mW
     - 4.711 mW (INT8)
   * - Unit power
     - 63.36 mW
     - 63.93 mW
     - 70.19 mW
   * - Static drop, tile VDD / VSS
     - 0.243% / 0.221%
     - 0.371% / 0.299%
     - 0.417% / 0.336%
   * - Static drop, top VDD / VSS
     - 1.516% / 0.94%
     - 1.525% / 0.944%
     - 1.635% / 1.056%
   * - Both levels at 1.25 times, VDD
     - 2.20%
     - 2.37%
     - 2.57%
   * - SLVT share, tile / top
     - 8.5% / 0.6%
     - 10.8% (13,837 cells) / 1.5% (8,473 cells)
     - the same database
   * - Tile placed utilization
     - 61.2%
     - 61.7%
     - the same database

The 900 MHz power of each level is 1.120 (tile) and 1.121 (unit, the macros'
12 mW aside) times its 800 MHz figure (``make grade-power``), which shows
that each grade's activity came at its own clock (S2). The scaled trial
drops of the top (1.71%) came out at 1.635%.

Crosstalk estimate of top-r22 (``make crosstalk-800``; coupling grounded at
twice its value for setup at SS and at none for hold at FF): tile +166.4 /
+5.2 ps at 800 MHz and +27.4 / +5.2 at 900 MHz (tile-r8); top +264.8 for
setup and +2.2 ps for hold in every mode at 800 MHz. The 900 MHz
and flat figures are those of the release run.

What failed on the way
----------------------

* The trial tile's floorplan check (utilization and SLVT at placement), and
  three of four layout attempts (tile-t900 to t900c).
* top-t900a's check before routing, with the LVT tree.
* tile-t900d's hold, 2.8 ps at FF.
* The first whole run with ``--release`` and ``--record`` together, which
  sign-off refuses ("CI and releases compare figures with the record; write
  it in a run of your own"); the record is written without the release
  bars, and the release run compares it with them.
* top-r21's power and levels checks (the tile run that they took) and its
  crosstalk estimate for hold (above).
* The survivors' checks that cut the top, which did not know the update
  counter's module until their harness named it (Mutant survivors record,
  section Release 1.3).
* The 900 MHz levels' one bench run (above), which stays open.
