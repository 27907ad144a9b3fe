Release 1.1 ECO record
======================

Release 1.1 adds UPDATES at register address 0x04 and the release's minor
number in ID (interface description, section Register port). We added it as
an ECO on the routed 1.0 top (run top-r17), and the tile is the 1.0 tile. The
specification, section Release 1.1, gives the method. This record gives the
runs that built it and the figures that the ECO's own sign-off
configuration judges.

The change
----------

``make eco-source`` applies ``eco/updates.patch`` to a copy of the sources.
The patch adds ``rtl/mxu_updates.sv`` (the counter and its read stage), an
instance of it in ``rtl/mxu_top.sv`` between the register read multiplexer
and the register port, and the testbench and model changes. Synthesis of the
module alone with the 1.0 settings (``make synth-updates``) gave::

   Note: [FLOW-040] 188 cells, 33 of them registers, area 22.8; the clock of 1250 ps is met with 4 ps to spare

and of the whole patched top (``make synth-top-updates``), which sign-off
takes as the reference for equivalence, 6,109 cells against 1.0's 5,909.
Both name the new registers ``u_updates.count_q[*]`` and
``u_updates.clear_q``.

Cells added and where
---------------------

``make final-top-updates`` runs ``flow/eco/updates.tcl`` on the routed 1.0
database and then the stock flow's final stage. The script finds every
object by name or by tracing nets. Its log (``build/mxu_top_updates/reports``)
reads::

   ECO: region 62.936 4.050 94.960 14.310 um
   ECO: reset from _03614_, driver 41.715 um from the region
   ECO: leaf clknet_leaf_38_clk, 26 flops, 7.3 um from the region
   ECO: leaf clknet_leaf_36_clk, 22 flops, 13.5 um from the region
   ECO: leaf clknet_leaf_43_clk, 29 flops, 14.5 um from the region
   ECO: leaf clknet_leaf_40_clk, 30 flops, 15.5 um from the region
   ECO: 1536 routed nets of the 1.0 top reach the region
   ECO: 957 fillers removed in the region
   ECO: 197 cells added, 33 of them flops
   ECO: 90 nets of the 1.0 top changed, 1536 reach the region, 1626 at most to be redrawn
   ECO: 262 cells added after repair

.. list-table:: Cells added
   :header-rows: 1

   * - Kind
     - Cells
   * - The module's synthesis (33 flops as scan flops of the same drive)
     - 188
   * - Inverters on inputs that 1.0 flops give only as QN (strobe, access,
       direction, six address bits)
     - 9
   * - Scan buffers after the new flops
     - 33
   * - Repair of the new paths (buffers and sizes)
     - 32
   * - Total, as sign-off counts ``cells_added``
     - 262

The region is the bounding box of the read-data register ``hold_q`` widened
by 1 um, on whole rows. Only its fill (957 fill and decap cells) made way,
and 710 fill cells went back after routing. The picture shows the new cells
highlighted beside the register block, with the SRAM 0 corner at the top
left.

.. figure:: ../doc/images/eco_region.png
   :width: 600
   :alt: The ECO region with the new cells

The new flops' clocks come from the four ungated leaves nearest the region,
whose root is the ``clk`` port through buffers alone: 10 flops each on
``clknet_leaf_43_clk``, ``clknet_leaf_38_clk`` and ``clknet_leaf_40_clk``
and 3 on ``clknet_leaf_36_clk``. The reset comes from the net of the main
synchronizer's late bypass cell, which has no buffer tree.

Chains before and after
-----------------------

Each new flop went to the head of one chain's top segment, between the
scan-in buffer and the segment's first flop, on the 33 shortest chains whose
first flop is on ``clk``. Chains 0, 1, 2, 20, 21 and 22 start on ``reg_clk``
flops and were left alone, and chain 36 was the one 431-flop chain not
needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Unit chain lengths (chains)
     - 430 (23), 431 (15), 432 (2)
     - 430 (1), 431 (26), 432 (13)
   * - Top segment lengths (chains)
     - 55 (37), 56 (3)
     - 55 (4), 56 (36)
   * - Links that change clock without a lockup latch
     - 0
     - 0

The first flops of some chains lie up to 200 um up the spine. In the first
sign-off of the ECO the new flops' QN drove those wires alone, and eight SI
pins broke the slew limit::

   fail slew/func/SS: 8 pins over; worst u_spine_copy_1.read_low_q$_SDFF_PP0_/SI 0.3734 ns (at most 0.32)

A BUFx6f after each new flop, the size of the scan ports' own buffers, cured
it, and the electrical check then passed 19 of 19.

Routing changed
---------------

The script removes the wires of the 90 changed 1.0 nets (the 32 cut read
nets, the nine source nets, the reset net, the four clock leaves, the
scan-enable nets and the 33 chain input nets), routes them and the new nets
globally in an incremental session and then in detail. Detailed routing of
the change took under 3 seconds with 0 violations. The hand-off's
comparison of the two tops (integration notes, section Changes in release
1.1) finds 262 new nets, 90 1.0 nets reconnected and 84 1.0 nets with the
same pins whose wires the router moved aside. Sign-off's ``nets_rerouted``
(436) is their sum.

Timing before and after
-----------------------

Sign-off figures, 1.0 from the routed 1.0 top (``--only slack``) and 1.1
from the ECO top (run eco-3), in ps. Flat timing of the ECO top with eight
tiles (run flat-3) gave +38.6 ps setup at SS and +6.2 ps hold at FF in every
mode, against +38.6 and +6.3 ps for 1.0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS 1.0
     - Setup SS 1.1
     - Setup FF 1.0
     - Setup FF 1.1
     - Hold SS 1.0
     - Hold SS 1.1
     - Hold FF 1.0
     - Hold FF 1.1
   * - func
     - 252.9
     - 251.2
     - 377.1
     - 377.1
     - 20.6
     - 11.7
     - 6.1
     - 6.0
   * - mbist
     - 252.9
     - 251.2
     - 377.1
     - 377.1
     - 20.6
     - 11.7
     - 6.1
     - 6.0
   * - shift
     - 405.4
     - 400.6
     - 485.9
     - 484.0
     - 20.6
     - 11.7
     - 6.1
     - 6.0

The counter's increment was the one path that missed before repair, by
60 ps at the estimate of global routing, from the strobe 95 um away at the
issue stage. Repair sized up the upper count flops and met it with 265 ps to
spare. The scan-in links to the new flops missed hold by up to 13 ps before
repair, because the flops sit next to their scan-in buffers, and repair
delayed them.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
     - Derivation of the bound
   * - cells_moved
     - 0
     - 0
     - no 1.0 cell moves
   * - cells_resized
     - 0
     - 0
     - no 1.0 cell changes size
   * - cells_removed
     - 0
     - 0
     - sign-off does not count fill, and nothing else goes
   * - cells_added
     - 262
     - 295
     - 188 module cells, 9 inverters and 33 scan buffers, with one repair
       cell for each of the 33 new flops and 32 cut read nets
   * - nets_rerouted
     - 436
     - 1,626
     - the 90 nets that the ECO changes and the 1,536 routed nets that
       reach the region. Sign-off's figure also counts the new nets (262),
       which this derivation left out, so the bound is tighter than it
       meant to be, and the run met it.

What failed on the way
----------------------

* The router's repair moved seven 1.0 cells by up to 0.2 um to make room for
  its buffers, although every 1.0 cell was held as dont_touch. The script's
  own check stopped the run::

     Error: updates.tcl, 605 ECO: 7 1.0 cells moved or resized, 0 removed beyond the fillers

  The 1.0 cells are now locked during repair, and the router is told not to
  move cells (``tools/eco_repair.tcl``).
* Refill stopped with ``DPL-0050 No fillers found for SLVTN`` when only the
  LVT fill cells were given, because repair had placed SLVT cells. Both
  flavours are given now, as in the 1.0 flow.
* Sign-off's crossing check failed on ``u_updates.count_q`` in the list of
  qualified destinations, which no crossing reaches, because the write's
  decode is registered in ``clear_q`` first. It was taken out of the list.
* A first configuration named the removed fill cells under ``[frozen]``
  except. Sign-off does not count fill as placed cells, and failed the list
  as matching nothing.

Bench of release 1.1
--------------------

The patch's bench checks every read of UPDATES against a count model that
takes each UPDATE and SET at its issue edge: exactly in an idle unit, and
between the counts at its request and its acknowledge while updates issue.
The runs stay at twelve, with the new tests joined to existing ones.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``+test=regport+updates``
     - a known stream of UPDATE, SET, READ_ROW, READ_COL and every reserved
       code in each format, read against the model after each format, with
       ID; writes elsewhere that leave the count alone; reads while updates
       issue every cycle; a BIST run, not counted; clears with any data
   * - ``+test=reserved+updates_clear``
     - the clear against an update in the same cycle (reads 1) and one cycle
       before (reads 0), 16 single-update trials and 4 clears inside a
       back-to-back stream, each exact against the model. The write's clock
       cycle is found from the test's own ERROR sweep, since a reserved
       operation is dropped one cycle before an operation accepted at the
       same edge issues, and the run fails unless both cases occur.
   * - ``+test=workload``, ``+test=fp8``, ``+test=bf16``
     - UPDATES cleared before the stream and read at its end, which must equal
       the stream; the rate figures must stay at 0.999 or more (all 1.000)
   * - ``+test=reset_main+updates_reset_main`` and the ``reg_rst_n`` and
       ``trst_n`` runs
     - each reset alone in mid-traffic, and an access in the first cycle
       after it ends: 0 after ``rst_n``, the unchanged count after the others
   * - ``+test=random +seed=1``
     - UPDATES reads and clears mixed into the random register traffic
   * - ``make bench-wrap-updates``
     - wrap-around, in the RTL only: the counter is forced to values such as
       0xFFFFFFF0 and 0x7FFFFFF8, and 20 updates must give the wrapped sum.
       The force names the RTL's register, so the run is kept out of the
       bench that sign-off also runs on netlists.

Each new check failed on a broken copy of the patched RTL, for example::

   UPDATES reads 00000001 with the update issued 5 edges after the request and the clear 6, the model gives 00000000
   ID: register 00 reads 4d580104, expected 4d580114
   UPDATES reads 00000000 in the first access after reg_rst_n, expected 00000324
   UPDATES reads ffffffff after 20 updates from fffffff0

for a clear that is not registered, ID bit 4 not set, a counter that
``reg_rst_n`` clears, and one that saturates. The model's self-test gained
20 register cases, and failed with the clear rule broken.

Sign-off's mutant draw from the patched RTL (run eco-3) caught 29 of 30 over
all modules and 18 of 20 in control logic. Its one mutant in
``mxu_updates`` was caught, and the three survivors are the 1.0 top's
numbers 3, 94 and 99 (Mutant survivors of release 1.0). A second draw with
``--seed 2`` met both bars (26 of 30 and 15 of 20), and its one mutant in
``mxu_updates`` was caught too. Its survivors all lie in 1.0 logic (queue,
link, BIST and leading-zero count) and were not analysed. Coverage of the
patched RTL is 99.0% of lines and 94.1% of branches, with ``mxu_updates``
covered in full.

Runs without the review's fixes
-------------------------------

Three scratch copies of the ECO script each left out one fix of the design
review's findings (Design review, section Release 1.1), and each run failed
as the finding predicts.

* Without the fill removal (E5), legalization found no site for the new
  cells::

     [ERROR DPL-0036] Detailed placement failed.

  after 100 ``DPL-0035`` lines naming new cells.
* With the read stage built but the register's D pins left on their old
  nets, so that only the counter is added (E1), sign-off's equivalence
  failed::

     FAIL  equiv        5 of 6 items passed, 23 s
        fail registers: 32 of 2313 registers' next states differ from the synthesised netlist: u_register_port.hold_q[0], ...

* With chains that start on ``reg_clk`` allowed (E4), chain 22 took a new
  flop at its head, and the scan check failed::

     FAIL chain 22 changes clock at u_register_port.read_data_q\[9\]$_DFFE_PP_ without a latch
     SCAN FAIL: 5 checks failed, 40 unit chains of 431 to 432 flops
