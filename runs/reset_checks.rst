Reset checks
============

Two sign-off items of the top failed on resets: gate-level simulation from
random start states, and the reset crossing of ``rst_n`` in mbist. Both were
fixed in the RTL, and a check of our own now follows every reset port into
the netlist in each mode.

Latency checks from random start states
---------------------------------------

Sign-off's gate-level runs start the whole unit from random values (three
seeds) and from all ones. From seed 1 and seed 3 every bench run stopped at
the first clock edges on the tile's ``slice_idle`` assertion. We rebuilt the
seed 1 run with a print of the tile's reset and flag at each edge. The flag
``reset_seen`` did start at its initial 0 in all eight tiles, since the
random start does not change initial values. The tile's ``rst_n``, however,
comes from the late flop of the top's reset synchronizer, and that flop's
random start value read 0 at the first edge and 1 at the second. The flag was
set, and the checks ran on a pipeline that was still random. The reset that
the bench applies at 0.2 ns reached the tile only at the third edge::

   [0.625 ns] mxu_tb.dut.u_u_tile_1 rst_n=0 seen=0 slice_nz=1 mread=1
   [2.000 ns] %Error: mxu_tile.sv:221: Assertion failed in mxu_tb.dut.u_u_tile_1.slice_idle: 'assert' failed.

The four flops of the synchronizer can hold the tile's reset low for at most
four edges from their start values alone. The checks now start only after a
reset held for eight edges, counted from the counter's initial value. In
every run the bench's first reset lasts more than 40 edges, so the checks
start at the same release as before and are exactly as strict from there on.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Gate-level items
   * - before
     - synthesized and routed, before both fixes
     - 0 of 24 pass (synthesized fails from seed 1 and 3, routed from seed 3)
   * - start condition
     - the same netlists
     - 24 of 24 pass from every start
   * - both fixes
     - new synthesized netlist, routed netlist before the fix
     - 24 of 24 pass from every start

The row of this item in the pending list no longer covers a failure, and
sign-off now fails on it until it is removed.

Reset bypass under scan_mode
----------------------------

The crossing check found raw ``rst_n`` at the D pins of
``u_bist.read_enable_q``, ``select_q`` and ``write_enable_q`` in mbist.
Synthesis had built the late reset's bypass into one OA222 gate::

   OA222x2_ASAP7_75t_L _06953_ (.A1(_03599_), .A2(rst_n), .B1(scan_mode),
     .B2(_03606_), .C1(rst_n), .C2(_03606_))

The third term ORs the port into the synchronized reset. It is redundant
logically, but no constant on ``scan_mode`` closes it, so the port stays in
the cone of the late reset. Each synchronizer now instantiates its bypass as
kit cells, since the kit has no 2:1 multiplexer: one INVx1 on ``scan_mode``
and one AO22x2 for each output, which the synthesis script keeps as they are.
The netlist changed as follows:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Area (um^2)
     - Estimated clock margin (ps)
   * - before
     - 5,738
     - 2,276
     - 17,346.3
     - 158
   * - with the kept bypass
     - 5,929
     - 2,277
     - 17,355.0
     - 174

The extra register is the late flop of the TAP synchronizer's early output,
which now feeds the kept AO22 of that output, although nothing reads it. The
other extra cells are mostly inverters, because the synchronous resets no
longer merge with the bypass gate.

The crossing check judges the routed netlist, so it still reports the old
OA222 until the top is laid out again. Its run on the present layout gave
the same failure as before (7 of 8 items pass, ``reset/rst_n`` open).

Reset cone check
----------------

The cone check runs each of the three modes with the case analysis of the
top's constraints and follows every reset port through the combinational
logic that the mode's constants leave enabled. It fails if a port reaches a
register's data pin or a registered macro input. In shift the reset ports
replace the synchronized resets by design, so there the search ends at the
bypass AO22s. It also fails if the netlist does not link, if ``scan_mode`` is
not held by the case analysis, or if a port reaches no asynchronous reset pin.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - synthesized, before the fix
     - fails, as ``rst_n`` reaches 264 data pins in every mode, ``reg_rst_n`` 73
       and ``trst_n`` 11 in shift
   * - synthesized, with the kept bypass
     - pass in func, mbist and shift
   * - routed, before the fix
     - fail, as the synthesized netlist before the fix

The first failure, in func::

   func rst_n: 271 cone ends, 2 asynchronous, 264 data
     0.0   10.7 ^ _06953_/C1 (OA222x2_ASAP7_75t_L)
   142.5  153.2 ^ _06953_/Y (OA222x2_ASAP7_75t_L)
     0.0  153.2 ^ u_tile_3/rst_n (mxu_tile)

The check was also seen to fail on a missing netlist and on a tile view that
did not define ``mxu_tile``.

Other runs
----------

Sign-off's lock, design, bench, coverage and mutant checks of the top pass
with both fixes, and so do the tile's lock, design and bench checks. The
mutant check keeps the bypass's reset term as a survivor, as before, because
no functional run raises ``scan_mode``. The four-state bench runs of our own
simulator pass when the cell models of the inverter and the AO22 are in
their file list.

Synthesis of the tile from the changed RTL, in a scratch folder, gave a
netlist identical byte for byte to the one that the tile's layout was built
from, because the counter and flag of the assertion block have no load. The
tile's layout and views therefore stand.

Not run: the layout of the top with the new netlist, so the crossing check
and the cone check of the routed netlist still judge the old bypass.
