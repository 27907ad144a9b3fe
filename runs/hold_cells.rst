Hold cells and repair buffers
=============================

The routed tile carried 1,352 hold buffers and the routed top 2,629, and
global routing's repair added 1,778 buffers at the top. Across the unit
that was about 13,400 hold buffers, a tenth of the design, each toggling
whenever the flop in front of it changes. These runs find the causes and
fix them at the source. The "before" layouts are the committed flow at
c2982b1 rebuilt on this machine (the layouts of runs tile-r2 and top-r7);
the "after" layouts are runs tile-r3 and top-r16, which the release run
rebuilt unchanged from a clean checkout (Release 1.0 run record). Cell counts
leave out fill, tap, end-cap and decap cells and the macros.

``make hold-cells-tile`` and ``make hold-cells-top`` classify every hold
buffer of a routed level by what it delays, following chains of hold
buffers to the end: a scan link (an SI pin, a lockup latch or a tile's scan
input), an input register (a path from a port or its input buffer), a
crossing (a synchronizer's first stage) or other. They also time each scan
link at the fast corner and take the delay from QN to SI out of its hold
slack, which gives the slack a bare wire would have. ``make
repair-buffers-top`` classifies the buffers that global routing's repair
added to the top by the net they serve.

Causes
------

Scan links. A bare link from QN to the next SI has 10 to 40 ps of hold
slack at FF when both flops hang on the same clock leaf, and -40 to +10 ps
when they hang on different leaves. The tile's chains were stitched by
location before the tree was built, so 881 of its 1,877 links joined two
leaves. Repair kept 15 ps of margin on top of the 10 ps uncertainty, so
links of 10 to 15 ps got a buffer too. In tile-r2, 382 same-leaf links in
the 10 to 15 ps bin and all 641 cross-leaf links under 10 ps were buffered::

   bare slack bin, clock leaf of both flops, links, buffered
   slack 0 other 336 336
   slack 5 other 299 299
   slack 10 same 401 382
   slack 10 other 112 106
   slack 15 same 427 6

The margin was set for a 4 to 6 ps loss of hold inside a block in flat
timing, which flat-1 did not show (tile alone +12.6 ps, flat +13.1 ps), and
the routed tile lost 2.4 ps against repair's estimate (tile-r1). The cell
that repair used was not the cause: 120 of 1,352 tile hold buffers stood in
chains, so a delay cell would have saved at most those.

Input registers at the top. The operand ports' registers sit behind the
link's clock gate, whose leaf came about 20 ps after the mean register
arrival that the port budgets count from. With the specification's zero
minimum input delay, each port bit took three or four hold buffers (804 in
all).

Repair buffers at the top. Of the 1,778 buffers that global routing added,
949 sat on the tiles' read-slice returns, 394 on spine logic, 148 on scan
wires, 114 at output ports, 55 on ``scan_en``, 54 on the operand trunk and
59 at SRAM outputs. Timing-driven global placement had added 3,260 more. The router
reported them as nets "into or over blocks that need sharper edges" and as
long wires (RSZ-9972, RSZ-0037). They are the router's noise cures: a
trial on top-r9's clock-tree database gave 1,312 buffers with the cures
and 2 without them, the 2 for slew. Neither the kit's timing views nor
sign-off model crosstalk, so nothing that the design is judged by asks for
them.

Fixes
-----

* Repair keeps 5 ps of hold margin on top of the 10 ps uncertainty in both
  levels, in place of 15 ps.
* Once the tree is built, each chain is regrouped by clock leaf
  (flow/scan/restitch.tcl): it keeps its flops, its input and its last flop,
  and visits the flops of one leaf in a row, the leaves from the latest to
  the earliest, so that a link between leaves runs from a later clock to an
  earlier one. Cross-leaf links fell from 881 to 152 in the tile and from
  809 to 353 at the top, where lockup latches and clock changes split the
  chains into shorter runs. The placement's chain record is kept beside the
  routed one, and the scan checks read each against its own layout.
* The link's clock gate takes its clock from the tree net within 60 um
  whose estimate brings its registers nearest 25 ps ahead of the mean at the
  fast corner (flow/top/cts_post.tcl), before the SRAMs' clock buffers are
  chosen. It moved them from about 20 ps behind the mean to about level
  with it, and the input-register class fell from 804 to 407.
* One round of hold repair on the routed top's extracted wires, by the tool
  layer's post-route script.
* The tile drives its read slice and scan outputs for 18 fF with a 50 ps
  edge (the tile's constraints), since those pins drive spine wire. Its
  output drivers became BUFx12. This alone took the return-bus class from
  949 to 600 buffers (run top-r9), because most of the rest were cures.
* The router's noise cures are off at the top, by the tool layer's settings
  (tools/).

Results
-------

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Scan link
     - 1,148
     - 38
     - 1,693
     - 117
   * - Input register
     - 196
     - 167
     - 804
     - 407
   * - Crossing
     - 0
     - 0
     - 12
     - 1
   * - Other
     - 8
     - 3
     - 120
     - 165
   * - Total
     - 1,352
     - 208
     - 2,629
     - 690
   * - Of these, chained behind another
     - 120
     - 74
     - 688
     - 209

Across the unit the hold buffers fell from 13,445 to 2,354, by 82%. The
top's count moved between 685 and 1,182 over runs top-r9 to top-r16 as
the link's gate landed on different tree nets, because the tree step's
estimate of its registers' arrival came 5 to 20 ps early against the
routed layout. In top-r14 the SRAMs' clock buffers were still chosen
against the link registers' old clock, which left SRAM 0 clocked 17 ps
after its earliest register; top-r15 chooses them after the link gate
and the SRAMs lead by 17 to 40 ps again, which took the "other" class
from 397 to 165. One scan-in path of top-r15 then missed hold by 0.3 ps
in sign-off, and a post-route round of hold repair on the extracted
wires added the last 5 buffers (top-r16). At the top,
moving the link's registers earlier shifted part of the need to the paths
from those registers into the queue, which is why "other" grew.

.. list-table::
   :header-rows: 1

   * - Top, buffers by stage
     - Before (top-r7)
     - Top-r9 (tile drive)
     - After (top-r16)
   * - Global placement
     - 3,260
     - 2,782
     - 0
   * - Placement repair
     - 130
     - 338
     - 6
   * - Global-route repair
     - 1,778
     - 1,436
     - 0
   * - Cells of the routed level
     - 14,107
     - not kept
     - 7,776

The routed tile fell from 14,044 to 12,915 cells. In sign-off's timing the
tile went from +53.0 to +48.0 ps of setup at SS and from +12.6 to +7.2 ps
of hold at FF, and the top from +243.7 to +252.9 ps and from +13.3 to
+6.1 ps, in every mode (top-r16). The release run gives flat timing of the
final layouts (Flat timing record).

Not done: the tile's input registers keep 167 hold buffers, because its
minimum input delay of zero stands for the top's nearest spine register;
a budget that counts that register's clock-to-output would move the need
to the top rather than remove it, and was not tried. Crosstalk was not
analysed at either level.
