oliveira-mxu specification
==========================

oliveira-mxu is the outer-product multiply-accumulate unit of one server CPU
core, built in ASAP7 for 800 MHz. The core sends one update per cycle: eight
row and ``COLS`` column 16-bit elements on a valid/ready link. The unit queues
the update, broadcasts it over an 8 x ``COLS`` grid of cells and adds the outer
product into one of four 32-bit accumulators held in flops beside each cell.
Read commands return a row or a column slice of an accumulator on the drain
port.

The grid is built from eight identical hardened tiles (``mxu_tile``), one grid
row each, placed in two columns of four on either side of a central spine. The
spine belongs to the top level (``mxu_top``), which also holds the operand
queue in three SRAM macros, the issue logic, the drain path, the register
port, the TAP and the memory BIST.

``COLS`` is a constant of the package ``mxu_pkg``. It is 4 (see the sizing
record in runs/). The tile is instantiated with no parameter override.

Function
--------

Operations
~~~~~~~~~~

Each accepted transfer on the operand link carries one operation.

.. list-table::
   :header-rows: 1

   * - ``op_cmd``
     - Name
     - Action
   * - 0
     - UPDATE
     - ``acc[op_acc] += outer product``
   * - 1
     - SET
     - ``acc[op_acc] = outer product``, which starts a new accumulation
   * - 2
     - READ_ROW
     - row ``op_sel[2:0]`` of ``acc[op_acc]`` on the drain, one 128-bit beat
   * - 3
     - READ_COL
     - column ``op_sel[1:0]`` of ``acc[op_acc]``, two beats (rows 0 to 3, then 4 to 7)
   * - 4 to 7
     - reserved
     - dropped and counted in the ERROR register

A READ_COL whose column ``op_sel[1:0]`` is ``COLS`` or more is reserved in the
same way. With ``COLS`` = 4 no such column exists. ``op_sel[2]`` is ignored by
READ_COL, ``op_sel`` by UPDATE and SET, and ``op_fmt`` by the reads.

Row element ``i`` is ``op_row[16i+15:16i]`` and column element ``j`` is
``op_col[16j+15:16j]``. In the rank-2 formats the low byte of an element is
``k`` = 0 and the high byte ``k`` = 1. Cell (``i``, ``j``) sits in tile ``i``
and updates its own accumulator ``acc[a][i][j]``.

.. list-table::
   :header-rows: 1

   * - ``op_fmt``
     - Format
     - Per cell and update
     - Accumulator
   * - 0
     - BF16
     - ``acc + x*y``, rank 1
     - FP32
   * - 1
     - FP8 E4M3
     - ``acc + x0*y0 + x1*y1``, rank 2
     - FP32
   * - 2
     - FP8 E5M2
     - ``acc + x0*y0 + x1*y1``, rank 2
     - FP32
   * - 3
     - INT8
     - ``acc + x0*y0 + x1*y1``, rank 2, signed
     - INT32, modulo 2^32

BF16, E4M3 and E5M2 are the floating-point formats (kind FP). INT8 is the
integer kind (INT). An accumulator is a 32-bit word, and each update reads it
as the kind of that update, so a float update after an integer one reads the
integer's bits as an FP32 value.

Input decoding
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Format
     - Bits
     - Bias
     - Exponent field 0
     - Exponent field all ones
   * - BF16
     - 1, 8, 7
     - 127
     - zero; a subnormal input is read as zero of its sign
     - infinity if the fraction is 0, else NaN
   * - E4M3
     - 1, 4, 3
     - 7
     - subnormal, ``0.f x 2^-6``, honoured
     - NaN only for fraction 7; fractions 0 to 6 are normal (up to 448)
   * - E5M2
     - 1, 5, 2
     - 15
     - subnormal, ``0.f x 2^-14``, honoured
     - infinity if the fraction is 0, else NaN
   * - FP32 (accumulator)
     - 1, 8, 23
     - 127
     - zero; a subnormal value is read as zero of its sign
     - infinity if the fraction is 0, else NaN

BF16 subnormal inputs are flushed on input, so a BF16 SET of ``x`` = 0x0001
and ``y`` = 0x7F00 writes +0. A product of two normal BF16 values is still
formed exactly, with an exponent outside the FP32 range where it falls there.
E4M3 has no infinity.

Arithmetic rules
~~~~~~~~~~~~~~~~

The rules below define every result bit. The reference model implements them
exactly, and the RTL must match it bit for bit.

1. Each product ``x*y`` is exact. Its exponent is unbounded. The sign of a zero
   product is the exclusive OR of the operands' signs.
2. Rank 1 (BF16): the term ``t`` is the exact product.
3. Rank 2 (FP8): the term ``t`` is ``round(x0*y0 + x1*y1)``, the exact pair sum
   rounded once to a 24-bit significand, to nearest with ties to even. Every
   FP8 product and pair sum lies inside the normal FP32 range, so this step
   never overflows or flushes.
4. Accumulation: the result is ``round(a + t)``, the exact sum rounded once to
   a 24-bit significand, to nearest with ties to even, with an unbounded
   exponent. ``a`` is the accumulator read as FP32 for UPDATE, and -0 for SET,
   so that SET writes ``t`` itself, with the range rules below applied.
5. Range: a rounded result whose magnitude is 2^128 or more becomes infinity of
   its sign. A nonzero rounded result whose magnitude is below 2^-126 becomes
   zero of its sign.
6. An exact sum of zero is +0, except that the sum of two -0 is -0. This holds
   for the pair sum and for the accumulation.
7. Special values, in order of precedence: the result is NaN if any operand of
   the step is NaN, if a product is infinity times zero, or if the step adds
   infinities of opposite sign. Otherwise it is infinity if any operand is
   infinite, with that operand's sign, and an infinite product has the
   exclusive OR of its factors' signs. A NaN result is always written as the
   canonical NaN, 0x7FC00000.
8. INT8: ``acc + x0*y0 + x1*y1`` in two's complement, modulo 2^32. SET writes
   ``x0*y0 + x1*y1`` sign-extended.

Examples (single cell, accumulator ``a`` before the update):

.. list-table::
   :header-rows: 1

   * - Case
     - Operation
     - Result
   * - BF16 tie to even
     - ``a`` = 1.0 (0x3F800000), UPDATE x = 0x3380 (2^-24), y = 0x3F80
     - 0x3F800000
   * - BF16 above the tie
     - ``a`` = 0x3F800001, same update
     - 0x3F800002
   * - overflow
     - ``a`` = 0x7F7FFFFF, UPDATE x = 0x7F00, y = 0x3F80
     - 0x7F800000
   * - flush
     - SET x = 0x0080 (2^-126), y = 0x3F00 (0.5)
     - 0x00000000
   * - E4M3 subnormals
     - SET x = 0x0001, y = 0x0001 (each byte pair 2^-9, 0)
     - 2^-18, 0x36800000
   * - invalid
     - UPDATE E5M2 x0 = 0x7C (inf), y0 = 0x00 (+0)
     - 0x7FC00000
   * - INT8 wrap
     - ``a`` = 0x7FFFFFFF, UPDATE x = 0x0101, y = 0x0101
     - 0x80000001

Ordering and issue
~~~~~~~~~~~~~~~~~~

Operations execute in link order. Every update or read of an accumulator sees
all earlier updates to it. The issue logic issues at most one operation per
cycle, in link order, under these rules. Cycle numbers count issue cycles.

* An UPDATE or SET of accumulator ``a`` issues at least 2 cycles after the
  previous UPDATE or SET of ``a`` if both have the same kind, and at least 3
  cycles after it if the kinds differ.
* A READ_ROW or READ_COL of ``a`` issues at least 3 cycles after the previous
  UPDATE or SET of ``a``.
* Any read issues at least 2 cycles after a READ_COL, because the READ_COL
  holds the drain for two cycles.
* Nothing else delays issue. A stream that rotates through two or more
  accumulators issues one update per cycle.

From issue the latencies are fixed.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles after issue
   * - accumulator written
     - 7
   * - drain beat 0
     - 7
   * - drain beat 1 (READ_COL)
     - 8

An operation accepted on the link issues no earlier than 2 cycles after it is
accepted, so a read in an idle unit returns beat 0 exactly 9 cycles after its
acceptance. Latency from the link varies with the queue and the issue rules.
A reserved operation is dropped, and counted in ERROR, in the cycle after it
is accepted, which is one cycle before an operation accepted at that edge
into an idle unit would issue.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge after issue
     - Stage
     - Level
   * - 0
     - queue read (the SRAM samples the read address)
     - top
   * - 1
     - spine A register, next to the SRAMs
     - top
   * - 2
     - spine B register, one copy per tile row
     - top
   * - 3
     - tile input register
     - tile
   * - 4
     - M1, multiply
     - tile
   * - 5
     - M2, pair sum, accumulator read, read slice register
     - tile
   * - 6
     - A1, align and add the significands
     - tile
   * - 7
     - A2, normalize, round, range rules, accumulator write
     - tile

A2's result is written to the accumulator and forwarded, with its zero,
infinity and NaN flags, to A1's operand multiplexer, so the loop never passes
the accumulator read multiplexer or the unpack logic. An UPDATE that issues exactly 2 cycles after an
update of the same accumulator takes the forwarded value, since its M2 read
came one edge before the write. Issue 3 or more cycles later reads the written
accumulator. The issue rules keep updates of different kinds 3 cycles apart,
so forwarding always joins two updates of the same kind.

The read slice leaves the tile at edge 5 and passes the spine's return
register (edge 6) and the drain output register (edge 7). The second beat of a
READ_COL passes one more register.

Units
-----

The top level contains the link input register, the operand queue, the issue
logic, the broadcast spine, the drain output register, the register port, the
registers, the update counter, the TAP, the memory BIST controller, the clock
gates and the reset synchronizers.

The queue keeps the 192 data bits of each entry in three ``fakeregfile_64x64``
macros, one 64-bit third each, 64 entries deep. Both clocks of each macro are
``clk``. Each macro sits behind a wrapper that also holds its BIST
multiplexer. The write mask is tied to all ones, because whole entries are
always written. The kit's Verilog model of this macro has the wrong ports, so
we model it ourselves from its LEF and Liberty views, with separate read and
write clocks, the write mask and a registered read. The read data is valid
about 220 ps after the edge that samples the read address, and spine A
captures it at the next edge. The 10 command bits of each entry (``op_cmd``,
``op_fmt``, ``op_acc`` and ``op_sel``) sit in a 64-entry flop FIFO beside the
macros, so the issue logic decides from flops before the SRAM read. The issue
logic keeps a scoreboard for each accumulator that includes the kind of its
last writer.

The spine A register next to the macros drives one trunk up the spine. Each
tile row has its own spine B copy of the column operand, its two row elements
and the control, placed between its two tiles, so each copy drives only two
tiles. The return path has one 128-bit bus for each tile column. A tile that
holds no read drives zeros, and the spine return register of each column
takes the OR of its four tiles. A READ_ROW of row ``r`` uses the left bus for
``r`` < 4 and the right bus otherwise. A READ_COL puts the value of tile ``g``
in lane ``g mod 4`` of its column's bus, so the left bus gives beat 0 and the
right bus, one register later, gives beat 1.

The tile contains the input register, ``COLS`` cells, the read-out
multiplexer and the slice register. Each cell holds two 9-bit signed
multipliers shared by all formats (each takes a signed INT8 value or an
unsigned 8-bit BF16 significand), the rank-2 pair adder, the two-stage
accumulate loop and its four 32-bit accumulators. Stage A1 aligns and adds
the significands, and A2 normalizes, rounds and packs.

Ports
-----

The port list, the link and drain protocols, the register map, the TAP
instructions and the outcome of colliding requests are in the oliveira-mxu
interface description.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - mbist
     - shift
   * - ``clk``
     - 1.25 ns (1.111 ns at 900 MHz)
     - 1.25 ns (1.111 ns at 900 MHz)
     - 10 ns
   * - ``reg_clk``
     - 5 ns
     - 5 ns
     - 10 ns
   * - ``tck``
     - 40 ns
     - 40 ns
     - 40 ns

The three clocks are asynchronous in func and mbist. In shift the tester
drives ``clk`` and ``reg_clk`` from one source.

Each reset port enters its own synchronizer, two flops with an asynchronous
reset, so the synchronized (early) reset asserts at once. It then passes two
more plain flops, and that late reset is the one that synchronous resets and
the register handshake use. No register outside the synchronizers takes the
early reset at a data or enable pin, so no register samples a reset that
asserted in the middle of its cycle. The early reset gates the port outputs
(``op_ready``, ``drain_valid``, ``reg_ack``) and the register port's request
on its way into the first flop of the two-flop synchronizer to ``clk``, a
flop built to take an input that changes at any moment, so a request reaches
``clk`` only if that flop took it before ``reg_rst_n`` fell. The link takes
``op_valid`` against its ready flag alone and passes the operation on at the
next edge only if the main synchronizer's first plain flop, which samples
the early reset at the edge that took it, read it released. That flop's
output has a whole cycle to settle, and an operation taken at an edge at
which ``op_ready`` showed 0 goes no further. The early reset releases
together with the late one, on the fourth clock edge after the port
releases, so that a reset pulse shorter than a cycle cannot show stale port
values. ``op_ready`` then rises at the fifth edge. Under ``scan_mode`` the
reset port replaces the early and the late reset. The kit has no 2:1
multiplexer, so each synchronizer builds this bypass from kit cells that the
RTL instantiates: an inverter on ``scan_mode`` and one AO22 for each of the
two outputs. The first plain flop has no bypass. Synthesis and layout keep these
cells as they are. With ``scan_mode`` at 0 the AO22's reset term is held
off, so no reset port reaches a data pin of any register in func or mbist.
In shift the reset ports reach the synchronous resets only through the
AO22s.
The TAP has a synchronizer of the same kind on ``tck``. ``trst_n`` resets the
TAP at once, and the TAP leaves reset on the fourth rising edge of ``tck``
after ``trst_n`` rises. The first four rising edges leave it in
Test-Logic-Reset and the fifth follows ``tms``, so a tester holds ``tms`` at 1
for five ``tck`` cycles after the reset before it loads an instruction.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - ``op_ready`` and ``drain_valid`` fall at once. Queue, issue logic,
       pipeline valid bits, drain, BIST controller and the ERROR, SCRATCH and
       UPDATES registers are cleared. Accumulators keep their value. Operations still
       queued or in flight are lost. A register access in flight waits for the
       reset to end, then completes once. A BIST run is aborted (see Memory
       BIST and TAP).
   * - ``reg_rst_n``
     - ``reg_ack`` falls at once and no request is taken until the reset has
       ended and the main-clock side has dropped its acknowledge. An access
       already passed to the main-clock side completes there, with the
       address, data and direction captured at the request, or is not
       performed at all. It is never performed with other values. No
       ``reg_ack`` is given for it.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset, with IDCODE in the instruction
       register. A BIST run is aborted.

The operand link and drain are not affected by ``reg_rst_n`` or ``trst_n``.

Register port
-------------

The register port's protocol and register map are in the interface
description, section Register port. The port runs on ``reg_clk``, while the
registers are in the ``clk`` domain. The request crosses to ``clk`` and the
acknowledge back through two-flop synchronizers. Address, data and direction
are captured into ``reg_clk`` flops when the request is taken and held until
the main-clock side has dropped its acknowledge. The main-clock side also
returns the request level it has seen through a third synchronizer, and the
``reg_clk`` side takes a new request only when that echo is low. Without it,
the acknowledge of an access cut short by ``reg_rst_n`` could arrive late and
complete the next request.

The update counter sits beside the registers. It counts the issue stage's
registered strobe of an UPDATE or SET (the same strobe that starts the
spine), so an update that issues in cycle t is in the count from cycle t + 2.
A write to UPDATES is decoded from the access strobe and passes one register
before it clears the counter, so that a clear and an update meet in the
counter exactly as they met at issue. An update in the write's own cycle is
then counted after the clear, and one a cycle earlier is cleared. The
counter's read stage follows the register read multiplexer, ahead of the
register that holds the read data. It returns the count at UPDATES, sets the
release's minor number in ID, and passes every other read through. Release
1.1 added the counter as an ECO on the routed 1.0 top, and the section
Release 1.1 describes how.

Memory BIST and TAP
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Its
instructions, the BIST status bits and the tester's sequence are in the
interface description, section TAP and memory BIST.

The request crosses from ``tck`` to ``clk`` as a level that the TAP holds
until the BIST controller's acknowledge comes back. The controller starts on
the rising edge of the synchronized request. After a main-domain reset it
takes the request's current level as already seen, so a request held across
that reset does not start a second run. An Update-DR that comes while the
request or its acknowledge is still up is ignored and leaves nothing behind.

A run first drops ``op_ready``, then waits until the link register, queue,
pipeline and drain are empty, then takes the three macros and runs March C-
on all of them in parallel with all-zero and all-one data words:
up/down(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up/down(r0).
Each read is compared in full, and any difference sets that macro's fail
flag. At the end the macros are released, done is set and ``op_ready`` rises
again. No accepted operation is lost.

A reset of either domain aborts a run, releases the macros and clears the
status.

Floorplan and clocking
----------------------

Levels
~~~~~~

The unit has two levels. ``mxu_tile`` is hardened once and placed eight times
with no parameter override. ``mxu_top`` holds the spine, the three queue
macros and the eight tile instances. Tile ``g`` holds grid row ``g``. Tiles 0
to 3 form the left column from south to north and are mirrored (MY), and
tiles 4 to 7 form the right column (R0). Tile row ``r`` pairs tiles ``r`` and
``r`` + 4 on either side of the spine. The tile is drawn with its spine edge
on the west, and the mirror turns that edge east in the left column.

Tile
~~~~

All tile ports are on the spine edge, on M4 and M6, in the order of the
spine's buses. Each tile input goes straight to the tile input register and
``out_slice`` comes from the slice register, so a path across the tile
boundary is a flop, a wire and a flop. The cells stack in bands from south to
north, with data flowing east from the spine edge. The tile routes on M1 to
M6, and its supply pins are its M6 straps.

We size the tile from its first synthesis. With ``A`` the tile's
standard-cell area, the outline ``W`` x ``H`` must give 58% utilization on
the area outside the keep-out::

   W x H = A / 0.58 + 64 um^2

The tile is near square. ``H`` is a whole number of 0.27 um rows and ``W`` a
whole number of 0.054 um sites. The tile row pitch ``H + C`` must be a
multiple of 0.192 um, which is four M4 pitches and three M6 pitches, so that
the pins of all tile rows land on the top's M4 and M6 tracks. The plain
channel ``C`` between tile rows is at most 10 um.

The planned 12,100 cells (1,640 um^2 with the scan flops) give ``W`` =
60.318 um (1,117 sites), ``H`` = 51.84 um (192 rows) and ``C`` = 8.64 um, a
tile row pitch of 60.48 um, which is 315 times 0.192 um. This outline was
fixed at RTL freeze. The floorplan takes it from its settings and no longer
from the netlist, and the floorplan check fails when the placed netlist
leaves the utilization band of 57% to 62% at that outline.

Each tile carries an 8 x 8 um hard placement blockage for the chip's process
and thermal monitor. Its centre is 0.35 ``W`` from the spine edge and 0.60
``H`` from the south edge, which the chip fixes for thermal throttling. No
signal wires run on M1 to M4 inside it. With the frozen outline the centre
lies 21.11 um from the spine edge and 31.10 um from the south edge. The
blockage takes part of the tile's densest and hottest area, where straps and
signal wires already compete.

Top
~~~

The die is ``2W + S`` wide and ``4H + 3C`` tall. Tile ``g`` lies between ``y``
= ``(g mod 4)(H + C)`` and that value plus ``H``, at ``x`` = 0 to ``W`` for
``g`` < 4 and at ``x`` = ``W + S`` to ``2W + S`` otherwise.

The spine width ``S`` is near 40 um. Three queue macros of 8.36 x 28 um sit
at the south end, with their pin edges facing the queue logic and routing
room in front of each pin edge. About 540 wires run along the spine (192
operand bits and the control up the trunk, two 128-bit return buses and 80
scan wires), against about 1,450 M5 and M7 tracks in 40 um. The unit's ports
lie on the south edge of the spine. The link input, issue logic, drain
output, register port, TAP and BIST sit at the south end beside the macros.
The top routes on M2 to M7, and M7 also crosses over the tiles. M8 and M9
carry only the power grid.

With the example tile and ``S`` = 40 um, the die is 178.24 um x 302.4 um,
about 0.054 mm^2. The measured die is in the Top floorplan record.

Clock structure
~~~~~~~~~~~~~~~

The clock ports enter at the south edge. The ``clk`` tree runs up the spine
and reaches each tile at its clock pin on the spine edge, where the tile's
clock tree continues. The ``reg_clk`` and ``tck`` trees stay at the south end.

Uncertainty is 40 ps for setup and 10 ps for hold on every clock. Setup is
closed at SS (0.63 V, 100 C), and hold at SS and FF, with 5% OCV.

The queue macros' only timing view is typical and asks 50 ps of hold on every
input, 60 ps with the uncertainty, while a scan flop at FF gives about 30 ps.
Hold buffers for that gap would number 500 to 1,300. We clock the macros'
clock pins about 40 ps ahead of the queue flops instead, which costs the
queue flops 40 ps of setup slack that they have to spare.

The port budgets count from the mean clock arrival at the unit's registers
(integration notes, section Clocks). The link's 680 ps output budget
(interface description, Ports) leaves 1250 - 680 - 40 = 530 ps after that
mean for any lag of the ``op_ready`` register's clock behind it, its
clock-to-output delay, the reset gate and the wire to the port. With about
110 ps for the last three, the register may lag the mean by about 420 ps, or
by about 280 ps at 900 MHz, where the same sum leaves 391 ps. Sign-off holds
the port registers within 62.5 ps of the mean (55.6 ps at 900 MHz), so on
this reference the budget does not limit the insertion itself. The top still
keeps the insertion at the ``op_ready`` registers under those figures
(section Release 1.3). ``op_ready`` then meets its budget even counted from
the clock edge at the unit's pin, so a chip register that captures it may
take its clock up to the whole insertion earlier than the unit's registers.
The drain's budget leaves 650 ps in the same way, so the link sets the
ceiling.

Modes
~~~~~

The clock periods of each mode are in the table under Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - What it times
   * - func
     - ``scan_en`` and ``scan_mode`` at 0, BIST select at 0
     - the functional paths
   * - mbist
     - ``scan_en`` and ``scan_mode`` at 0
     - the functional paths, the BIST paths into the macros at speed and the
       switching of the BIST select itself
   * - shift
     - ``scan_en`` and ``scan_mode`` at 1
     - scan shift

The tile has the modes func and shift.

Power grid
----------

Bumps lie at 50 um pitch across the whole unit, starting 25 um in from the
die's edges, with VDD and VSS alternating by column. Wide M9 straps run under
each bump column on that column's net, and M8 is a uniform mesh of both nets.
Via stacks go down through M7 to the tiles' M6 straps and to the spine's own
grid.

The static IR drop target is 3% per rail at 1.25 times the power of
back-to-back INT8 rank-2 updates on random operands. Drop is linear in
current, so the target is 2.4% at the workload's own power, which is what
sign-off measures. The drops of the two levels add, so we share the 2.4% as
0.6% inside the tile and 1.8% from the bumps to the tile pins and the spine's
cells. Each SRAM macro counts as 4 mW. The workload is described under Sizes
and figures.

With the example die, the bump columns fall at 25, 75 and 125 um and the rows
at 25 to 275 um, 18 bumps in all. Three columns give VDD two columns and VSS
one, so the VSS rail has half the bumps and sets the top's drop.

Test
----

Every flop outside the TAP and the reset synchronizers is a scan flop, and
the unit has 40 chains. Each tile has five chains stitched in placement
order, with lengths within one flop of each other. The top's flops, about
2,000, form 40 segments within one flop of each other, about 50 flops each.
They are stitched in placement order where the flops are, which is mostly
the south end. Unit chain ``c`` runs from ``scan_in[c]`` through top segment
``c``, a lockup latch, then chain ``c mod 5`` of tile ``c div 5``, to
``scan_out[c]``. For example, chain 17 runs through top segment 17 and chain
2 of tile 3.

The tile's flops sit on a separate clock tree, so the chain needs a lockup
latch where it enters the tile. Each segment's latch sits at its tile's
scan-in pin, and two scan wires per chain run along the spine, one up to the
latch and one back from the tile's scan-out to the port, 80 in all. A lockup
latch also sits wherever a top segment changes between ``clk`` and
``reg_clk``. The tile's last flop drives ``scan_out[c]`` with no flop after
it, so that crossing needs no latch.

A unit chain holds about 50 flops of the top plus a fifth of a tile's flops.
The top segments differ by one flop at most, and so do the tile chains, and
the tiles are identical, so any two unit chains differ by two flops at most,
well within the 5% target. The shift takes 10 ns per flop of the longest
chain.

Clock gates take ``scan_en`` on their test enable, so all flops shift.
``scan_mode`` holds the SRAM enables low and replaces the synchronized resets
by the reset ports. In shift the tester drives ``clk`` and ``reg_clk`` from
one source. The scan ports stand in the RTL and are tied off until
stitching. The scan shift simulation runs through all chains of the final
routed netlist.

Release 1.1
-----------

Release 1.1 adds the update counter and the release number in ID as an ECO
on the routed 1.0 top, and the tile is the 1.0 tile. The 1.0 RTL and scripts
stay as they are, so the 1.0 layouts can still be rebuilt, and the RTL, model
and testbench changes form one patch that the build applies to a copy. From
release 1.3 the patch is part of the sources (section Release 1.3), and the
ECO below describes releases 1.1 and 1.2.

The counter and its read stage are one small module, ``mxu_updates``. In the
1.0 netlist the ID value is a constant folded into the read multiplexer and
address 0x04 reads 0 through it, so all 32 read-data bits change function.
A resynthesis of the whole patched top rebuilds that logic under new names,
and no set of its cells could be added to the 1.0 layout. The module is
therefore synthesized alone with the 1.0 settings (188 cells, 33 of them
flops), and the ECO inserts it by cutting the 32 input nets of the
read-data register: each net now feeds the read stage, and the read stage
drives the register's D pin. Inputs that the 1.0 flops give only as QN get an
inverter each, nine in all. The patched RTL keeps the same structure, so the
resynthesized patched top has the same registers as the ECO's netlist, and
sign-off proves the two equal.

The routed 1.0 top has no free sites, so the ECO removes the fill in a box
round the read-data register (32.0 by 10.3 um, about 960 fill cells), places
the new cells there without moving any 1.0 cell, and fills the box again
after routing. The new flops take their clock from the four ungated ``clk``
leaves nearest the box, at most ten flops a leaf, because a leaf behind a
clock gate stops the counter while the gate is off. Each new flop goes to
the head of the top segment of one of the 33 shortest chains that start on a
``clk`` flop, between the chain's scan-in buffer and its first flop, so no
link changes clock and no lockup latch is needed. A buffer of the scan ports'
size follows each new flop, since the first flop of a chain can lie 200 um
up the spine. The unit chains then hold 430 to 432 flops, as before. The
changed nets are routed incrementally, and the new paths are repaired with
every 1.0 cell and net held.

Release 1.2
-----------

Release 1.2 lowers the tile's power without changing its function, clock,
outline or pins. The tile is re-implemented with its stage registers and its
slice register clock-gated by use, and the top takes it as a drop-in macro.
The top's RTL and scripts are the 1.0 ones, the top is rebuilt on the new
tile's views, and the 1.1 ECO is applied again by its script. ID and IDCODE
keep their 1.1 values, because nothing changes at the ports or registers.
The integration notes name the tile's revision.

Stage clock gates
~~~~~~~~~~~~~~~~~

In release 1.1 every stage register of a cell was clocked in every cycle,
although an INT8 update leaves the float half of each stage unused and a
float update the integer half. Each cell now splits its M1, M2 and A1
registers into an integer and a float half, and each half has its own
``mxu_clock_gate``. A gate's enable is a flop of the tile that holds the
valid and the class of the update one stage ahead, set from the stage before
with no logic between the flop and the gate, so that the enable has almost
the whole cycle to reach a gate placed among its flops.

.. list-table::
   :header-rows: 1

   * - Register half
     - Contents
     - Gate enable (loaded at the edge before)
   * - M1 integer
     - ``integer_product0``, ``integer_product1``
     - ``input_integer_update`` (``in_valid`` and ``in_fmt`` = INT8)
   * - M1 float
     - ``larger``, ``smaller``, ``shift``, ``exponent``, sign and class flags
     - ``input_float_update`` (``in_valid`` and any float format)
   * - M2 integer
     - ``integer_term``
     - ``multiply_integer_update``
   * - M2 float
     - ``significand``, ``term_exponent``, sign and class flags, and the
       zero, infinity and NaN flags of the accumulator operand
     - ``multiply_float_update``
   * - A1 integer
     - ``integer_sum``
     - ``pair_integer_update``
   * - A1 float
     - ``sum``, ``exponent``, signs and class flags
     - ``pair_float_update``

The class flops are cleared by ``rst_n`` like the stage valid bits they go
with. A gated half holds its value while updates of the other class pass,
and the first update of its class after a change loads it like any other
update. No register reads a held value. Each half feeds only the next half
of the same class, the accumulator write multiplexer selects the A1 integer
or float result with the class of the same update, and forwarding joins only
updates of one kind (Ordering and issue). The accumulator operand, the
forward register and the control registers stay on the free-running clock,
because both classes read them. Every gate has ``scan_en`` on its test
enable, so every flop shifts, and the tile keeps its five scan chains.

Read-out register
~~~~~~~~~~~~~~~~~

The 128-bit slice register holds zero in every cycle without a read, so
that the top's OR tree sees only the tile that is read. In release 1.1 it
was clocked in every cycle to load that zero. It now has a gate whose enable
flop is set for a read in M1 (the load) and for a read in M2 (the clear
after it), and also while ``rst_n`` is low. After the first reset edge the
gate is open and the read valid is clear, so the register loads zero at the
next edge. That holds from any start state, and a read in flight at the
reset edge cannot leave a value in the register. The timing of ``out_slice``
is the same as in release 1.1.

ECO on the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~

The 1.0 top rebuilt on the 1.2 tile places and stitches its flops
differently, and the ECO script of release 1.1 needed three changes to stay
within its bounds, which are unchanged. A chain whose first flop sits
behind a clock gate may take a new flop at its head, because ``scan_en``
opens every gate during the shift and the scan check traces clocks through
gates (only 25 chains start on an ungated flop in the rebuilt top, for 33
new flops). A new flop's scan enable comes from a 1.0 flop on the same clock
leaf, and a new flop drives its chain's first flop directly where that lies
within 40 um, with the scan buffer kept for longer links. Hold repair of the
new paths may use the kit's largest hold delay cell (HB4xp67), because a
new flop's scan input missed hold by up to 54 ps at FF, which took six
buffers in a row. The tile's chains now hold 376 or 377 flops, and the
unit's 432 or 433 after the ECO.

Release 1.3
-----------

Release 1.3 re-implements the unit so that one tile database and one top
database serve two speed grades: 800 MHz and 900 MHz. Function, cycle
behaviour at every port, outline, pins, bumps and the tile's abstract are
those of release 1.2, and ID and IDCODE keep their 1.1 values. The update
counter of release 1.1 is part of the RTL from this release: ``mxu_top``
instantiates ``mxu_updates`` beside the register block, as the 1.1 patch
wrote it, and the top is synthesized, placed and routed with it. The ECO
stage of releases 1.1 and 1.2 is no longer part of the build; those releases
rebuild from their own commits.

Grades
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz (``mxu_tile``, ``mxu_top``)
     - 900 MHz (``mxu_tile_900``, ``mxu_top_900``)
   * - ``clk`` in func and mbist
     - 1.25 ns
     - 1.111 ns
   * - Scan shift, ``reg_clk``, ``tck``
     - 10 ns, 5 ns, 40 ns
     - the same
   * - Corner, uncertainty, OCV
     - SS for setup and FF for hold, 40 and 10 ps, 5%
     - the same
   * - Port budgets
     - ``op_*`` 680 ps, ``drain_*`` 560 ps, ``reg_*`` 2.0 ns, TAP 16 ns
     - the same absolute values, which are wire and logic outside the unit
   * - Scan ports in func and mbist
     - half of clk's period (tile: ``scan_in`` half a period and 100 ps)
     - the same rule at 1.111 ns
   * - Port registers' clock spread
     - 62.5 ps
     - 55.6 ps
   * - Clock of ``op_ready``'s registers
     - about 420 ps
     - about 280 ps
   * - Static drop at the grade's own workload power
     - tile 0.6%, top 1.8%, both at 1.25 times within 3%
     - the same

The tile's port budgets stay absolute because the top's part of each path,
the spine's B flop and channel wire into the tile and the spine and OR levels
after ``out_slice``, does not change with the clock: the top takes 0.50 ns
of an input cycle and 0.70 ns after ``out_slice``, and the tile keeps 0.71
and 0.51 ns at 800 MHz and 0.571 and 0.371 ns at 900 MHz.

Both levels are laid out for 1.111 ns. The constraint files take clk's
period in func and mbist from the variable ``CLK_PERIOD_PS`` (1250 or 1111,
any other value stops them), with the reset and crossing bounds of one clk
period following it, and each grade's sign-off configuration sets it for
every mode, so no constraint is written twice. Each grade's design
description gives the bench clk's period, so every bench run of a 900 MHz
configuration (workload and power, gate-level runs) runs at 1.111 ns, and
each grade's power and drop come from activity at its own clock.

Tile
~~~~

The tile's RTL is that of release 1.2. A trial of the release 1.2 scripts
at 1.111 ns met the period at every stage once the layout's timing repair
was given the shorter period (Release 1.3 speed grade record), so no logic
moved between registers, and the accumulate loop, the latencies and the
order of reads and updates are unchanged. Two layout settings changed, to
keep the placed tile inside its utilization band and its SLVT share:
timing-driven placement keeps none of its own resizing, which the repair
after the clock tree does on the built clocks, and the floorplan's repair,
which sees neither wires nor a tree, keeps no setup margin. Hold repair keeps
10 ps over the uncertainty, for the few ps that flat timing can take from a
block. The release 1.2 clock gates stay at their flops' centroid.

Top clock tree
~~~~~~~~~~~~~~

The top's tree is built of SLVT buffers on M5's wire values. With LVT
buffers its mean arrival at the port registers was about 330 ps at SS,
which left ``op_ready``'s registers no room between the 280 ps ceiling and
the early end of the 55.6 ps spread. The link's clock gate takes its clock
from the tree net within 60 um that brings its registers nearest the tree's
mean arrival, and not earlier, because its enable path from ``op_valid`` is
short of time at 1.111 ns. ``op_ready``'s register and the two reset flops
that gate it are moved to another tree net only where the tree clocks them
later than 270 ps, and then to the middle between the 280 ps ceiling and the
spread's early end. Before global routing, a check of the built tree at SS
(``make check-clock-cts-top``) holds the port registers within 55.6 ps of
their mean and ``op_ready``'s registers at 280 ps at most, and the routing
does not start if either is missed.

Release 1.3.1
-------------

Release 1.3.1 changes no RTL and no implementation setting; both grades are
release 1.3's layout. The register port's write cycle, which release 1.3
gave only as an order of events, is now stated with its window by phase
(interface description, section Register port): a write ends at the third
``clk`` edge after e1, the first ``clk`` edge after the ``reg_clk`` edge that
samples the request, or one cycle later near an edge, and ``reg_ack`` rises
at the third ``reg_clk`` edge after the sampling edge (the fourth at 800 MHz
where the write takes the later cycle). The testbench checks the register
port against this statement at both grades.

Sizes and figures
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells in a tile
     - about 12,100 planned, as synthesized with ``COLS`` = 4 (requirements'
       estimate 23,000)
   * - Cells of the top's own logic
     - about 5,700 planned, as synthesized (requirements' estimate 13,000)
   * - Cells of the unit
     - about 102,000 planned, with three SRAM macros (requirements' estimate
       197,000)
   * - ``COLS``
     - 4, chosen from 3 or 4 after the first synthesis
   * - Multiply-accumulates per cycle
     - 8 x ``COLS`` in BF16 and 16 x ``COLS`` in FP8 or INT8 (32 and 64)
   * - Vt
     - LVT for flops, the tile's clock tree and most logic, SLVT for the
       top's clock tree, SLVT at most 25% of cells at each level
   * - Queue read to accumulator write
     - 7 cycles, against a limit of 9
   * - Slice read-out to drain
     - 2 cycles, against a limit of 5

The planned sizes are the ones that the first synthesis measured with the
function complete and ``COLS`` at its limit of 4. The requirements' estimates
assumed more logic per cell than this function needs, so the design stands
at about half of them. The Sizing record gives the synthesis runs behind the
figures. The sign-off limits allow twice the planned size.

The two spare stages between queue read and accumulator write leave room for
timing repair. The testbench asserts the measured latencies.

The sustained rate is one update per cycle in every format. The runs
``+test=workload``, ``+test=fp8`` and ``+test=bf16`` print it as ``FIGURE
int8_updates_per_cycle``, ``fp8_updates_per_cycle`` and
``bf16_updates_per_cycle``. Each run offers an update on the link every cycle,
rotating through accumulators 0 to 2 (4,096 updates in the workload run), then
a READ_ROW of accumulator 3, which the stream does not use. The figure is the
number of updates divided by the cycles from the first update accepted to that
read's first beat, less the same read's latency measured in the idle unit in
the same run. Each figure must be at least 0.999.

In the workload run with no lost cycle, the read's beat is loaded 4,105 cycles
after the first update is accepted, and the figure is 4,096 / (4,105 - 9) =
1.000. A lost issue cycle delays the beat even when the queue hides it from
``op_ready``, so the figure counts it.

The run ``+test=workload`` uses INT8 rank-2 updates on random operands, and
its activity gives the power that sets the IR-drop target. Because it rotates
through three accumulators, the unit issues every cycle during that run.
