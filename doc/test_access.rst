Test access
===========

oliveira-mxu is tested through 40 scan chains, an IEEE 1149.1 TAP and a
memory BIST of the three queue macros. Every flop outside the TAP and the
three reset synchronizers is a scan flop (SDFH) on one of the chains. The
tester needs no other access, and the unit has no test clock of its own.

Scan chains
-----------

Each tile has five chains of its own, and each unit chain passes through
exactly one of them. Unit chain ``c`` starts at ``scan_in[c]``, runs through
top segment ``c`` of the top's own flops, passes a lockup latch beside the
tile, then runs through chain ``c mod 5`` of tile ``c div 5`` and leaves at
``scan_out[c]``. A segment that starts on ``reg_clk`` flops has a second
latch where it changes to ``clk``. For example, chain 17 runs through top segment 17 and
chain 2 of ``u_tile_3``. The tile's last flop drives ``scan_out[c]``
through a port buffer, with no flop after it.

ASAP7's scan flop has only a QN output, so every flop inverts. A chain with
an odd number of flops returns the complement of what was shifted in, and the
tables mark it as inverted. The lockup latches and the buffers that repair
adds do not invert.

The tables below are generated from the routed top's DEF and the chain
records of both levels, so they describe the build they were generated from
(the release run of release 1.1). Release 1.1 put one flop of the update
counter at the head of the top segment of 33 chains, so those chains are one
flop longer than in 1.0 and invert the other way. The buffer after each new
flop does not invert. The same rows go to the tester as a
CSV file, which also carries each port's layer and position and each
latch's clock and placement.

.. include:: generated/chains.rst

Shift procedure
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - In shift
   * - ``scan_en``
     - held at 1, so every flop takes SI and every clock gate is open
   * - ``scan_mode``
     - held at 1, so the reset ports replace the synchronized resets and the
       SRAM enables are held low
   * - ``clk``, ``reg_clk``
     - one source at 100 MHz (10 ns), rising edges together
   * - ``rst_n``, ``reg_rst_n``
     - held at 1
   * - ``tck``, ``trst_n``
     - held at 0, which keeps the TAP in Test-Logic-Reset
   * - ``scan_in[c]``
     - the bit for chain ``c``, applied before the rising edge
   * - ``scan_out[c]``
     - the bit leaving chain ``c``, read before the next rising edge
   * - other inputs
     - held at 0

These are the settings of the shift simulation of the routed netlists. A bit
applied to ``scan_in[c]`` before a rising edge appears at
``scan_out[c]`` after as many rising edges as the chain has flops, and
complemented if the chain is inverted. The lockup latches add no cycle. A
full load or unload takes as many cycles as the longest chain has flops,
which the summary above the tables gives. The chains shift together, so the
tester pads the shorter chains at their start.

The constraints time shift at a 10 ns period for both clocks and give each
scan port half the period outside the unit. The timed modes are func, mbist
and shift, so a capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1) has
no mode of its own. Note that shift drops the hold check between ``clk`` and
``reg_clk`` at the D pins of scan flops, because those flops take SI there,
so a pattern must not count on a capture across the two clocks.

In functional use and during BIST, ``scan_en`` and ``scan_mode`` must be held
at 0.

Stitching
---------

Both levels are stitched after the first global placement, so that the chains
follow the placement, and the flow's repair and detailed placement then
buffer and legalize the result. The flop swap after the floorplan connects
``scan_en`` to every SE, and repair builds its buffer tree.

In the tile, the scan flops are sorted by height and cut into five bands of
equal count, chain 0 in the south. Each band is walked as a snake in an even
number of strips, west to east and back, so that both ends of every chain lie
near the spine edge, where the ports are.

In the top, the flops in the west half of the spine feed the west column's
tiles and those in the east half the east column's. Each half is cut by
height into 20 segments, and the southern segments go to the southern tiles.
Each segment is then walked as a snake. Within a segment the ``reg_clk``
flops come first, so a segment changes clock at most once. A synchronizer's
second stage always follows its first stage, so no chain ends on a first
stage and a first stage drives no other flop.

A lockup latch (DLLx1) is transparent while its clock is low, and it is
clocked by the clock of the flop that launches into it. It holds the launched
bit through the high phase, which gives the next flop half a period of hold
margin against clock skew. The latches sit in two places:

* at the tile's ``scan_in`` pin, because the tile's flops sit on their own
  clock tree. The latch for chain ``c`` is ``scan_lockup_c``, placed beside
  the pin on the spine side.
* where a segment changes from ``reg_clk`` to ``clk``. The latch is named
  ``scan_lockup_clock_c`` and placed at the first ``clk`` flop.

The tile's output needs no latch, because no flop follows it.

Each stitch writes a chain record next to the placed database. The tile's
lists each chain's ports, flops in shift order, length and parity. The top's
lists, for each unit chain, the segment's flops, its clocks, its latches with
their clocks and places, the tile instance and chain, the tile chain's
length, the total length and the parity.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck`` (25 MHz in the constraints)
with the reset ``trst_n``, which asserts at once and is released on ``tck``. Its instruction register has 4 bits
and captures 0101 in Capture-IR. The unit has no pads, so it has no
boundary-scan register, and EXTEST and SAMPLE/PRELOAD are not implemented.
``tdo`` changes on the falling edge of ``tck`` and is 0 when not shifting. All
registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001, loaded in Test-Logic-Reset
     - 32 bits, 0x16D78001
   * - MBIST_START
     - 1000
     - 1 bit, captures 0. Each Update-DR requests one BIST run, whatever bit
       was shifted, unless it is ignored (interface description, section
       Requests that meet). The request is made at the rising ``tck`` edge
       that leaves Update-DR.
   * - MBIST_STATUS
     - 1001
     - 8 bits, captured in Capture-DR. A Capture-DR shows the controller's
       status of two ``tck`` cycles earlier.
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

Memory BIST
-----------

One March C- controller tests the three macros in parallel at the speed of
``clk``, with all-zero and all-one data words: up/down(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up/down(r0). That is 10 operations on
each of the 64 words, so the test itself takes 640 ``clk`` cycles, 0.8 us at
800 MHz. Before it, the controller drops ``op_ready`` and waits until the
unit has completed every accepted operation and returned its beats. The
run is started and read only through the TAP, and the register port stays
usable during it.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - done: a run has completed since the last request and since the last
       reset of either the main or the TAP domain
   * - 1
     - busy: a run is requested, draining the unit or testing
   * - 2, 3, 4
     - fail flag of queue macro 0, 1, 2, sticky for the run
   * - 7:5
     - 0

The tester runs the BIST with ``clk`` at 800 MHz, ``scan_en`` and
``scan_mode`` at 0 and ``rst_n`` released:

1. Reset the TAP with ``trst_n`` followed by five ``tck`` cycles at ``tms`` =
   1, or with the five cycles alone. The TAP leaves ``trst_n`` on the fourth
   rising edge of ``tck``. The first four rising edges leave it in
   Test-Logic-Reset, and the fifth follows ``tms``. The instruction register
   then holds IDCODE.
2. Optionally scan the 32-bit data register and check that 0x16D78001 comes
   out.
3. Load MBIST_START (1000) into the instruction register.
4. Pass once through Capture-DR, Shift-DR and Update-DR. The Update-DR
   requests the run.
5. Load MBIST_STATUS (1001).
6. Scan the 8-bit status until busy reads 0. A scan from Run-Test/Idle takes
   13 ``tck`` cycles (520 ns at 25 MHz).
7. Compare the last status with the expected value below.

In the testbench's BIST run, ``op_ready`` stayed low for 645 ``clk`` cycles
(806 ns) for a run in the idle unit and for 780 cycles for a run with
operations queued, so in an idle unit done is set about 24 ``tck`` cycles
after the Update-DR, synchronizers included. A tester that does not poll can
wait 32 ``tck`` cycles in Run-Test/Idle before the first status scan.

.. list-table:: Expected status
   :header-rows: 1

   * - MBIST_STATUS
     - State
   * - 0x00
     - no run since the last reset, or a run aborted by a reset
   * - 0x02
     - run under way
   * - 0x01
     - run done, all three macros pass
   * - 0x05, 0x09, 0x11
     - run done, macro 0, 1 or 2 failed (several fail bits may be set)

A macro passes only when done is 1 and its fail flag is 0. The fail flags are
final before done rises, so a scan that reads done also reads the run's final
flags. A reset of either the main or the TAP domain aborts a run, releases the
macros and clears the status. A second request while a run is busy is
ignored, and Test-Logic-Reset entered through ``tms`` does not stop a run.

Checks
------

``scripts/check_scan.py`` reads a stitched DEF and its chain record and traces
every chain from its ``scan_in`` port through the SI and QN pins, the lockup
latches and any repair buffers to its ``scan_out`` port. On the tile it holds
five chains within one flop, every scan flop on exactly one chain, no plain
flop, ``scan_en`` on every SE and the record's order and parity. On the top it
holds 40 chains that each pass one tile chain straight to their port, five
chains for each tile, segments within one flop, unit chains within 5%, a
latch within 10 um of each tile's ``scan_in`` pin, a latch at each change of
clock with no other latch, and every top scan flop outside the TAP and the
reset synchronizers on a chain.

``scripts/scan_shift.py`` simulates a stitched netlist with the kit's cell
models in shift mode. It applies random bits to every ``scan_in`` for the
longest chain's length and 256 cycles more, and checks each ``scan_out``
against the bit shifted in one chain length earlier, complemented where the
chain inverts. The top runs with the stitched tile netlist in each tile.

``scripts/chain_table.py`` writes the tables above and the tester's CSV from
the routed top's DEF and both chain records. It writes nothing and exits
with an error when the inputs disagree: a chain numbered off the rule above,
a port, latch, flop or tile instance of a record that the DEF lacks, segment
and tile lengths that do not add up to the chain's length, a parity that
does not follow from the length, a tile chain used twice, or a latch or tile
output that does not reach its tile pin or port through buffers alone. On a
copy of the top's record with chain 7's output renamed to ``scan_out[40]``
and chain 12's length changed to 431, it stopped with::

   chain_table: FAIL chain 7: runs scan_in[7], scan_out[40], chain 2 of u_tile_1 instead of scan_in[7], scan_out[7], chain 2 of u_tile_1
   chain_table: FAIL chain 7: port scan_out[40] is not in the DEF
   chain_table: FAIL chain 7: u_tile_1 scan_out[2] does not reach port scan_out[40] alone
   chain_table: FAIL chain 12: 55 top flops and 375 tile flops do not add up to the length 431
   chain_table: FAIL chain 12: parity 0, but 431 inverting flops give 1

and on a copy of the DEF without the pin ``scan_in[3]`` with::

   chain_table: FAIL chain 3: port scan_in[3] is not in the DEF
