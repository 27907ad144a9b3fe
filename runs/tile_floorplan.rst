Tile floorplan record
=====================

Runs tile-p4 to tile-p6 are the first floorplans and placements of the full
tile RTL, built with ``make place-tile`` at 8 threads. They fixed the outline
that the floorplan derivation (Tile floorplan, Outline) gives for this
netlist.

Synthesis gave 12,078 cells, 1,877 of them flops, and 1,639.5 um^2, with
12.6% of the cells in SLVT, and its own estimate of the layout met the clock
by 1 ps. That is about half of the 23,000 cells that the specification
estimates for a tile, so the outline came out at 60.318 x 51.84 um instead
of the example's 69.12 um square. The flow's floorplan hooks printed::

   Tile cells 1776.4 um^2, outline 60.318 x 51.840 um
   Scan flops: 1877 swapped
   Keep-out 17.111 27.104 25.111 35.104 um

In tile-p4 two input registers came out of placement as SDFHx1 in SLVT,
although the flow bars SLVT flops. The floorplan step repairs timing before
the flow applies its list of barred cells, so that repair had made them
SLVT DFFHQN cells, and the swap then gave them SLVT scan twins. Tile-p5
applies the list at the start of the floorplan, and every flop stays LVT.

In tile-p5 some M6 ports stood one track (0.064 um) apart, where the even
shares of two ports fell beside the same supply strap. Tile-p6 spreads each
set of ports evenly over the tracks that are free of straps, and the M6 ports
now stand 0.256 um apart at least. The worst path touches no port, yet its
slack fell by 43 ps, which shows how far a new placement draw alone moves
this design at this stage.

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT flops
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Cell area (um^2)
     - Cells
   * - tile-p4
     - 2
     - +95.0
     - -1.6
     - 1,852.1
     - 13,206
   * - tile-p5
     - 0
     - +102.5
     - -1.6
     - 1,850.3
     - 13,202
   * - tile-p6
     - 0
     - +59.3
     - -1.6
     - 1,849.6
     - 13,205

Placement met the clock at the slow corner, with ideal clocks, 5% derates
and 40 ps of setup uncertainty. In tile-p5 and tile-p6 the worst path runs
from the forwarding select, one register that steers the A1 operand of all
four cells, through the A1 sum. In tile-p6 it is the INT32 sum, which
synthesis built as a ripple of full adders::

   Startpoint: pair_forward$_SDFF_PP0_
   Endpoint: column[2].grid_cell.align.integer_sum[30]$_DFF_P_
   59.25   slack (MET)
   clk period_min = 1190.75 fmax = 839.81

.. list-table::
   :header-rows: 1

   * - Figure (tile-p6)
     - Synthesis
     - Floorplan
     - Placement
   * - Cells
     - 12,078
     - 12,712
     - 13,205
   * - Cell area (um^2)
     - 1,639.5
     - 1,800
     - 1,849.6
   * - Utilization outside the keep-out
     -
     - 58.8%
     - 59.8%
   * - SLVT share of the cells
     - 12.6%
     -
     - 19.5%

The floorplan holds 565 taps and end caps, and placement added 222 port
buffers and the repair's buffers. All 13 hold misses (-1.6 ps at worst) are
on the D and SI pins of input registers, whose ports have a minimum delay of
0, with no clock tree yet. Hold repair after the tree is to close them.

Synthesis took 36 s, the floorplan about 15 s and placement about 20 s. The
equivalence checks of the synthesized and the placed netlist against the
RTL passed in about 9 s each, and the floorplan check passed. Clock tree,
routing, extraction and the sign-off timing were not run.

Outline freeze
--------------

At RTL freeze the outline of 60.318 x 51.84 um became a setting of the
tile's flow (``TILE_WIDTH``, ``TILE_HEIGHT``), and the top's spine and
channel became ``TOP_SPINE`` = 40.338 um and ``TOP_CHANNEL`` = 8.64 um. The
floorplans no longer derive them from the netlist, so a later netlist
change cannot move the outline by a site. The floorplan checks compare the
die with the frozen values, and the tile's check still holds the placed
utilization to 57% to 62% outside the keep-out.

The check was run once on a doctored copy of the placed tile in which every
SDFHx1 became an SDFHx4, standing for a netlist that has outgrown the
outline. It failed as it should::

   FAIL  no cell inside the keep-out (4 found)
   FAIL  utilization 64.9% of the area outside the keep-out (target 58%, 57 to 62% placed)
   2 of the floorplan checks failed

On the placed tile of the committed flow the same check passes at 59.8%.
