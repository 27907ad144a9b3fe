Memory BIST of the routed unit
==============================

This run takes the routed unit through the tester's BIST sequence of the
interface description (section TAP and memory BIST), touching only the TAP
ports. It simulates the routed top with the routed tile in all eight tile
places, the queue macros' own model and the kit's Verilog cell models, as the
scan shift simulation does: zero delay, unknown start values and 10 ps on
every flop and latch output.

Set-up
------

``make -f Makefile -f tb/rules.mk unit-bist`` runs ``scripts/unit_bist.py``
on the routed netlists ``build/mxu_top/final/mxu_top.v`` and
``build/mxu_tile/final/mxu_tile.v`` of this checkout's build (commit
16ebfb3; the release run's figures are at the end). The testbench (``tb/unit_bist_tb.sv``) runs ``clk``, ``reg_clk``
and ``tck`` at 1.25, 5 and 40 ns with phases that never line up,
holds the three resets for 50 ns and checks that ``op_ready`` rises at the
fifth or sixth ``clk`` edge after ``rst_n``. The link and the register port
stay idle and ``scan_en`` and ``scan_mode`` stay at 0. Through the TAP it
then resets the controller with five ``tck`` cycles at ``tms`` = 1, reads
IDCODE, reads MBIST_STATUS (0 before any run), loads MBIST_START, passes
Update-DR once, loads MBIST_STATUS and scans the status until done reads 1.

The target runs the testbench twice: clean, and with a stuck bit planted in
queue macro 1 (``+sram_fault=1:37:5:0``, bit 5 of word 37 stuck at 0). A run
passes when done is 1, busy is 0, bits 7:5 are 0 and the fail flags are
exactly the expected ones (none, or macro 1 alone). The target fails on any
miss and writes ``build/unit_bist/unit_bist.log`` with one folder for each
run and the one-line ``build/unit_bist/summary.txt``.

Run length
----------

March C- makes 10 operations on each of the 64 words, one operation a cycle,
so the test itself is 640 ``clk`` cycles. The testbench counts the cycles in
which ``op_ready`` is low, from the edge at which it falls after the request
to the edge at which it rises again, and accepts 640 to 656. In an idle unit
the controller leaves its drain state one cycle after the unit reads empty,
compares the last read two edges after it and sets done one edge later, and
``op_ready`` passes one register each way. That adds a handful of cycles.
The 16 cycles of margin are a quarter of one March element (64 cycles), so a
skipped or repeated element fails the check.

Results
-------

Both runs passed. Each simulates 4.8 us and took 1 to 2 s, and the whole
target took 3 s::

   UNIT BIST PASS: clean status 00000001, fail flags 000, 645 cycles, 2 status scans (1 s); fault 1:37:5:0 in macro 1: status 00001001, fail flags 010, 645 cycles, 2 status scans (1 s); 3 s

.. list-table::
   :header-rows: 1

   * - Run
     - First status scan
     - Final status
     - Fail flags (macros 2, 1, 0)
     - ``op_ready`` low
   * - clean
     - 00000010 (busy)
     - 00000001
     - 000
     - 645 cycles (edges 2715 to 3360)
   * - ``+sram_fault=1:37:5:0``
     - 00001010 (busy, macro 1 failed)
     - 00001001
     - 010
     - 645 cycles

The TAP left Update-DR at ``clk`` edge 2710, and ``op_ready`` fell five edges
later. The same testbench on the RTL gives the same edges and status, so the
routed netlists and the RTL agree cycle for cycle here.

Seen to fail
------------

The fault run without its expectation (``+sram_fault=1:37:5:0`` alone)
failed::

   FAIL at 4827.100 ns: fail flag of queue macro 1 is 1, expected 0
   UNIT BIST FAIL: 1 errors, status 00001001, 645 cycles

A stuck bit in macro 0 (``+sram_fault=0:0:63:1``) checked against a fault
in macro 2 failed on both flags. With a netlist path that does not exist,
make stopped with ``No rule to make target``, and with a simulator command
that does not start the script wrote ``UNIT BIST FAIL: clean run failed,
fault run failed``.

Not checked
-----------

The simulation has no delays, so it shows the function of the routed
netlists and not their timing, and it starts from unknown values only, not
from random ones. It plants a single stuck bit, in macro 1, and the bench's
``bist_fault`` run plants another in macro 2 on the RTL. A TAP or main reset
during a run, and a run with traffic queued, are tested by the bench on the
RTL and in sign-off's gate-level runs, not here.

Release run
-----------

In the release run (Release 1.0 run record) ``make signoff`` ran the target on the
routed netlists of runs top-r16 and tile-r3, with the TAP's reset now
released on ``tck``. The tester's five ``tck`` cycles at ``tms`` = 1 after
``trst_n`` cover that release, and both runs passed as before::

   UNIT BIST PASS: clean status 00000001, fail flags 000, 645 cycles, 2 status scans (1 s); fault 1:37:5:0 in macro 1: status 00001001, fail flags 010, 645 cycles, 2 status scans (1 s); 2 s
