oliveira-mxu interface description
==================================

The core drives oliveira-mxu through four interfaces. It sends operations on
the operand link and takes read results from the drain, both on ``clk``. A
register port on ``reg_clk`` gives the unit's identity, its status, counts of
dropped and issued operations and a scratch register. An IEEE 1149.1 TAP on ``tck`` runs
the memory BIST. The three clocks are asynchronous to each other in functional
use, and each clock has a reset.

This description covers what can be seen at the ports and registers. What the
operations compute, the issue rules and the internal timing are in the
oliveira-mxu specification.

Ports
-----

All outputs come from registers. ``op_ready``, ``drain_valid`` and
``reg_ack`` are also gated by their domain's reset, and ``trst_n`` clears
``tdo``'s register at once. These are the only paths from an input to an
output. The budget is the external delay that the constraints put on the
port, counted from the mean clock arrival at the unit's registers
(integration notes, section Clocks). The unit has the rest of the period,
less 40 ps of setup uncertainty. The periods of each mode are in the
specification, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 14 8 6 12 10 50

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Use
   * - ``clk``
     - 1
     - in
     -
     -
     - main clock, 800 MHz in functional use, or 900 MHz for the 900 MHz
       grade (specification, section Release 1.3)
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - async
     - main reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     -
     - register port clock
   * - ``reg_rst_n``
     - 1
     - in
     - ``reg_clk``
     - async
     - register port reset, active low
   * - ``tck``
     - 1
     - in
     -
     -
     - TAP clock
   * - ``trst_n``
     - 1
     - in
     - ``tck``
     - async
     - TAP reset, active low
   * - ``op_valid``
     - 1
     - in
     - ``clk``
     - 680 ps
     - the core offers an operation
   * - ``op_ready``
     - 1
     - out
     - ``clk``
     - 680 ps
     - the unit can take an operation
   * - ``op_cmd``
     - 3
     - in
     - ``clk``
     - 680 ps
     - operation
   * - ``op_fmt``
     - 2
     - in
     - ``clk``
     - 680 ps
     - element format of an UPDATE or SET
   * - ``op_acc``
     - 2
     - in
     - ``clk``
     - 680 ps
     - accumulator number
   * - ``op_sel``
     - 3
     - in
     - ``clk``
     - 680 ps
     - row or column of a read
   * - ``op_row``
     - 128
     - in
     - ``clk``
     - 680 ps
     - eight row elements
   * - ``op_col``
     - 16 x ``COLS`` (64)
     - in
     - ``clk``
     - 680 ps
     - ``COLS`` column elements
   * - ``drain_valid``
     - 1
     - out
     - ``clk``
     - 560 ps
     - a beat is on ``drain_data``
   * - ``drain_beat``
     - 1
     - out
     - ``clk``
     - 560 ps
     - the beat is the second one of a READ_COL
   * - ``drain_data``
     - 128
     - out
     - ``clk``
     - 560 ps
     - four 32-bit lanes
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - 2.0 ns
     - access request
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 6
     - in
     - ``reg_clk``
     - 2.0 ns
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - 2.0 ns
     - acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - 2.0 ns
     - read data
   * - ``tms``
     - 1
     - in
     - ``tck``
     - 16 ns
     - TAP mode select
   * - ``tdi``
     - 1
     - in
     - ``tck``
     - 16 ns
     - TAP data in
   * - ``tdo``
     - 1
     - out
     - ``tck``, falling
     - 16 ns
     - TAP data out, 0 when not shifting (no tri-state)
   * - ``scan_en``
     - 1
     - in
     -
     - static
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     -
     - static
     - scan test mode
   * - ``scan_in``
     - 40
     - in
     - ``clk`` (shift)
     - half the period
     - chain inputs
   * - ``scan_out``
     - 40
     - out
     - ``clk`` (shift)
     - half the period
     - chain outputs

Operand link
------------

A transfer takes place at a rising edge of ``clk`` at which ``op_valid`` and
``op_ready`` are both 1. The unit samples the fields only at a transfer, so
the core may raise and drop ``op_valid`` as it likes and need not hold the
fields while ``op_ready`` is 0. ``op_ready`` comes from a register and does
not depend on ``op_valid`` in the same cycle.

``op_ready`` is 1 except in these cases:

* The main domain is in reset. ``op_ready`` falls as soon as ``rst_n`` falls,
  without waiting for a clock edge.
* A BIST run has been requested and has not yet ended.
* The operand queue (64 entries) cannot take another operation.

A transfer accepted while ``op_ready`` is 1 is kept and executed in link
order, unless a main reset follows before it completes. A stream that the
issue logic takes at one operation per cycle never fills the queue, and
``op_ready`` then stays 1. The level at which a filling queue drops
``op_ready`` is left to the design, and the testbench checks only that nothing
accepted is lost.

Operation encoding
~~~~~~~~~~~~~~~~~~

The codes of ``op_cmd`` and ``op_fmt``, the element layout of ``op_row`` and
``op_col`` and the fields that each operation ignores are defined in the
specification, section Operations. A few transfers as examples:

.. list-table::
   :header-rows: 1

   * - Operation
     - ``op_cmd``
     - ``op_fmt``
     - ``op_acc``
     - ``op_sel``
     - ``op_row``, ``op_col``
   * - BF16 UPDATE of accumulator 1
     - 0
     - 0
     - 1
     - ignored
     - eight and four BF16 elements
   * - INT8 SET of accumulator 3
     - 1
     - 3
     - 3
     - ignored
     - two INT8 values in each element, low byte first
   * - READ_ROW of row 5 of accumulator 2
     - 2
     - ignored
     - 2
     - 5
     - ignored
   * - READ_COL of column 1 of accumulator 0
     - 3
     - ignored
     - 0
     - 1 or 5
     - ignored
   * - reserved
     - 4 to 7
     - ignored
     - ignored
     - ignored
     - ignored

A reserved operation is accepted like any other, produces no beat, changes no
accumulator and is counted in the ERROR register.

Drain
-----

Reads return their beats on the drain in link order. The drain has no
back-pressure, so the core must take a beat in any cycle in which
``drain_valid`` is 1. Lane ``j`` of ``drain_data`` is bits ``32j+31:32j``,
and each lane holds ``acc[op_acc]`` of one cell (row, column).

.. list-table::
   :header-rows: 1

   * - Beat
     - ``drain_beat``
     - Lane ``j`` of ``drain_data``
   * - READ_ROW of row ``r``
     - 0
     - cell (``r``, ``j``) for ``j`` < ``COLS``, 0 above
   * - READ_COL of column ``c``, beat 0
     - 0
     - cell (``j``, ``c``), rows 0 to 3
   * - READ_COL of column ``c``, beat 1
     - 1
     - cell (``j`` + 4, ``c``), rows 4 to 7

The two beats of a READ_COL come in consecutive cycles. Beats of successive
reads can follow each other with no gap, so ``drain_valid`` may stay 1 for
many cycles. ``drain_beat`` and ``drain_data`` are 0 in any cycle in which
``drain_valid`` is 0, apart from the start of a main reset (see Resets).

The latency from issue to each beat is fixed and given in the specification,
section Ordering and issue. From the link it varies with the queue and the
issue rules, and the core matches beats to reads by their order alone. For a
read in an idle unit, the accepting edge is edge 0, the drain output register
is loaded at edge 9 and the core samples beat 0 at edge 10.

Register port
-------------

The register port uses a four-phase request and acknowledge on ``reg_clk``.
The requester raises ``reg_req`` together with ``reg_we``, ``reg_addr`` and,
for a write, ``reg_wdata``. It holds all four until ``reg_ack`` rises, then
drops ``reg_req``, and the unit then drops ``reg_ack``. A new request may be
raised once ``reg_ack`` is 0.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``reg_req``
     - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``
     - ``reg_rdata``
   * - idle
     - 0
     - ignored
     - 0
     - 0
   * - request
     - 1
     - held
     - 0
     - 0
   * - acknowledge
     - 1
     - held until ``reg_ack`` is seen
     - 1
     - read data after a read, else 0
   * - release
     - 0
     - ignored
     - 1
     - read data after a read, else 0
   * - idle
     - 0
     - ignored
     - 0
     - 0

Each phase lasts one or more ``reg_clk`` cycles. ``reg_ack`` rises at the
third rising ``reg_clk`` edge after the edge that samples ``reg_req``, or at
the fourth in the case given below, so in an idle port 3 to 5 cycles after
``reg_req``. A whole access takes about 8. A write has taken effect when
``reg_ack`` rises, so a read that follows it returns the new value. A read
returns the register's value at one ``clk`` cycle during the access.

The write cycle. The unit samples ``reg_req`` at a rising ``reg_clk`` edge
(the sampling edge) and passes it to ``clk`` through a two-register
synchronizer. Call e1 the first rising ``clk`` edge after the sampling edge.
Where a ``clk`` edge coincides with the sampling edge, either it or the next
can be e1, because ``clk``'s insertion is up to about 200 ps longer than
``reg_clk``'s. A write is performed in the ``clk`` cycle that ends at
e1 + 3, at any ratio of the two clocks, or one cycle later where the request
reaches the synchronizer too close to e1, inside the first synchronizer
flop's setup and hold window. Zero-delay simulation always takes the earlier
cycle. ``reg_ack`` rises at the third rising ``reg_clk`` edge after the
sampling edge, at 800 and at 900 MHz, for a read as for a write. At 800 MHz
an access can end at a ``reg_clk`` edge, in the later cycle or where e1 comes
a whole ``clk`` period after the sampling edge, and ``reg_ack`` then rises
at the fourth. Counted from a rise of ``reg_req`` at a falling ``reg_clk``
edge, the write ends 6 ``clk`` edges later at 1.25 ns, and 6 or 7 at
1.111 ns, where ``reg_clk``'s period is 4.5 ``clk`` cycles and the phase
alternates from one ``reg_clk`` cycle to the next. Where a clear meets the
counters:

- ERROR: a reserved operation accepted at e1 + 2 is dropped in the write's
  cycle and counts after the clear (ERROR reads 0x80000001); one accepted at
  e1 + 1 or earlier is cleared.
- UPDATES: an UPDATE or SET that issues at e1 + 3 counts after the clear
  (UPDATES reads 1); one that issues at e1 + 2 or earlier is cleared.
- Where the write takes the later cycle, both windows move one ``clk`` cycle
  later. The ports do not show which of the two cycles took the write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - read
     - 0x4D580114
     - 0x4D580100 plus ``COLS`` in bits 3:0 and the release's minor number
       in bits 7:4 (1)
   * - 0x01
     - STATUS
     - read
     - 0x00000001
     - bit 0: queue and pipeline empty, 1 when every accepted operation has
       issued, written its accumulator and returned its last drain beat, or
       been dropped as reserved (the link input register included). Bit 1:
       BIST holds the macros. Bits 14:8: queue occupancy (0 to 64), the
       operations in the queue that have not issued, not counting the one
       in the link input register. Other bits 0.
   * - 0x02
     - ERROR
     - read, write clears
     - 0x00000000
     - bits 15:0: reserved operations dropped, saturating at 0xFFFF. Bit 31:
       sticky, one or more dropped. Other bits 0.
   * - 0x03
     - SCRATCH
     - read and write
     - 0x00000000
     - 32 bits with no effect on the unit
   * - 0x04
     - UPDATES
     - read, write clears
     - 0x00000000
     - UPDATE and SET operations issued to the grid, 32 bits, wrapping to 0
       after 0xFFFFFFFF
   * - others
     -
     - read as 0, writes ignored
     -
     -

Any write to ERROR clears it, whatever the data. Writes to ID and STATUS are
ignored. The reset column gives the values after ``rst_n``, and
``reg_rst_n`` changes no register.

UPDATES counts an UPDATE or SET when it issues from the queue to the grid,
so it counts every accepted update once. READ_ROW, READ_COL, reserved
operations (which ERROR counts) and BIST runs are not counted. Any write to
UPDATES clears it, whatever the data. Software can read UPDATES before and
after a stretch of work and divide the difference by the cycles between the
reads to get the sustained rate. Once the unit is idle (STATUS bit 0 reads
1), UPDATES holds the number of UPDATE and SET operations accepted since the
last clear or ``rst_n``.

Release 1.0 of the unit reads 0x4D580104 at ID and 0 at address 0x04, and
ignores writes there. A driver tells the two releases apart by ID bits 7:4.
The TAP's IDCODE is the same in both.

When the testbench needs all earlier operations to be finished, for example
before it reads ERROR, it can poll STATUS until bit 0 reads 1. A request takes
several ``clk`` cycles to cross, so the sampled value already includes the
last transfer made before the request was raised.

TAP and memory BIST
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which
captures 0101 in Capture-IR. The unit has no pads and so no boundary-scan
register, and EXTEST and SAMPLE/PRELOAD are not implemented.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001, loaded in Test-Logic-Reset
     - 32 bits, 0x16D78001 (version 1, part 0x6D78, manufacturer field 0)
   * - MBIST_START
     - 1000
     - 1 bit, captures 0. Each Update-DR requests one BIST run, whatever bit
       was shifted, unless it is ignored (section Requests that meet). The
       request is made at the rising ``tck`` edge that leaves Update-DR.
   * - MBIST_STATUS
     - 1001
     - 8 bits, captured in Capture-DR. A Capture-DR shows the controller's
       status of two ``tck`` cycles earlier.
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bit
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

A macro passes only when done is 1 and its fail flag is 0. The fail flags are
final before done rises, so a capture that reads done 1 also reads the run's
final flags. After a reset of either domain, done and busy read 0 until a new
run completes, so an interrupted run never reads as a pass.

A tester runs the BIST as follows.

1. Reset the TAP with ``trst_n`` followed by five ``tck`` cycles at ``tms`` =
   1, or with the five cycles alone. The TAP leaves ``trst_n`` on the fourth
   rising edge of ``tck``. The first four rising edges leave it in
   Test-Logic-Reset, and the fifth follows ``tms``. The instruction register
   then holds IDCODE.
2. Optionally scan the data register and check that 0x16D78001 comes out, to
   confirm the connection.
3. Load MBIST_START (1000) into the instruction register.
4. Go through Capture-DR, Shift-DR and Update-DR once. The Update-DR requests
   the run. The unit drops ``op_ready``, completes the operations it has
   accepted, returns their beats and then takes the macros.
5. Load MBIST_STATUS (1001).
6. Scan the 8-bit status repeatedly. busy reads 1 while the run is under
   way. The test itself is 640 memory operations, about 0.8 us at 800 MHz,
   plus the time to empty the unit, so the first scans may still see busy.
7. When done reads 1, bits 2 to 4 give the result for each macro.
   ``op_ready`` has risen again by then.

The register port stays usable during a run, and STATUS bit 1 is 1 while the
BIST holds the macros.

Resets
------

Each reset port asserts its domain's reset at once and releases it on clock
edges. The specification, section Clocks and resets, lists what each reset
clears. The table gives what is seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``op_ready`` and ``drain_valid`` are 0 from the moment ``rst_n``
       falls. No transfer takes place. A register access waits.
     - ``op_ready`` rises at the fifth rising ``clk`` edge after ``rst_n``
       rises (the sixth if the release is too close to an edge for the
       synchronizer, inside the first synchronizer flop's recovery and
       removal window, which never happens in zero-delay simulation).
       STATUS, ERROR and SCRATCH read their reset values, and a BIST run
       that was under way has been aborted.
   * - ``reg_rst_n``
     - ``reg_ack`` is 0 from the moment ``reg_rst_n`` falls. No request is
       taken.
     - A request is taken once the reset has ended and the main-clock side
       has dropped the acknowledge of any earlier access.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset and ``tdo`` is 0.
     - The instruction register holds IDCODE. A BIST run that was under way
       has been aborted, and the run's hold on ``op_ready`` ends by the
       fourth rising ``clk`` edge after ``trst_n`` falls, whatever ``tck``
       does.

The operand link and drain do not see ``reg_rst_n`` or ``trst_n``, apart from
the aborted run. The register port does not see ``trst_n``. The TAP
controller does not see ``rst_n`` or ``reg_rst_n``, although a main reset
clears the BIST status.

The unit's logic keeps running for up to three rising clock edges after a
reset asserts, until the reset reaches it through the synchronizer. In that
time ``drain_beat`` and ``drain_data`` may still carry a beat that the gated
``drain_valid`` has already withdrawn, and ``reg_rdata`` may still carry read
data while ``reg_ack`` is 0. Both are 0 from the third rising edge on.

A main reset loses the operations still queued or in flight. Accumulators are
not reset, and the operations that complete before the reset acts form a
prefix of link order. A READ_COL can lose its second beat this way. The
testbench should therefore SET an accumulator after a main reset before it
checks its value.

Scan ports
----------

In functional use and during BIST, ``scan_en`` and ``scan_mode`` are held at
0. Until the chains are stitched, ``scan_in`` is not read and ``scan_out`` is
0.

In scan shift, ``scan_en`` and ``scan_mode`` are held at 1, and the tester
drives ``clk`` and ``reg_clk`` from one source at 100 MHz. ``scan_in[c]``
enters chain ``c`` and ``scan_out[c]`` leaves it. ``scan_mode`` replaces the
synchronized resets by the reset ports and holds the SRAM enables low. The
TAP and the reset synchronizers are not on any chain. The chains' structure
and lengths are in the specification, section Test.

Requests that meet
------------------

Where two requests can meet on one accumulator, register or resource, the
table gives the outcome, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Updates and reads of one accumulator, at any spacing on the link
     - Executed in link order. A read returns the value after all earlier
       updates and before any later one.
   * - Updates of one accumulator in different formats
     - Executed in link order. Each update reads the previous result as the
       kind of the update, so a float update reads an integer result's bits as
       FP32.
   * - A READ_COL followed by any read
     - The beats come in link order. The next read's beat 0 comes in the
       cycle after the READ_COL's beat 1 at the earliest.
   * - A write to ERROR in the cycle in which a reserved operation is dropped
     - The clear comes first and the drop is counted after it, so ERROR reads
       0x80000001.
   * - A read of STATUS or ERROR while operations are in flight
     - The value of one ``clk`` cycle during the access. Which cycle is free.
   * - A write to UPDATES in the cycle in which an UPDATE or SET issues
     - The clear comes first and the update is counted after it, so UPDATES
       reads 1. An update that issued one cycle earlier is cleared, so
       UPDATES then reads 0 if nothing else issues.
   * - A read of UPDATES while updates issue
     - The count at one ``clk`` cycle during the access, so it includes every
       update that issued before the request was raised and none that issues
       after ``reg_ack`` rises. Which cycle is free.
   * - ``rst_n`` while updates issue
     - UPDATES is cleared. Updates that issue before the reset acts are lost
       with it, and those lost from the queue are never counted. The first
       access after the reset ends reads 0, or the updates of operations sent
       after the reset.
   * - ``reg_rst_n`` or ``trst_n`` while updates issue
     - No effect on UPDATES, which goes on counting. The first access after
       the reset ends reads the count of every update issued so far.
   * - ``op_valid`` at 1 during a main reset
     - No transfer, because ``op_ready`` is 0. The fields are ignored.
   * - A register access during a main reset
     - Performed once. A request that reaches the main-clock side during the
       reset is performed after it ends, so a SCRATCH write then survives the
       reset. One whose write cycle (e1 + 3) ends before ``rst_n`` falls or
       at one of the first three rising ``clk`` edges after the fall is
       acknowledged, and the reset clears what it wrote. A later one waits
       and is performed at the sixth rising ``clk`` edge after ``rst_n``
       rises, one edge after ``op_ready`` rises.
   * - ``reg_rst_n`` during an access
     - No ``reg_ack`` is given. The access is performed once with its own
       address, data and direction, in its usual cycle ending at e1 + 3, or
       not at all, and the requester reads back to find out. It is performed
       if ``reg_rst_n`` falls after the edge at which the first synchronizer
       flop takes the request (e1, or the edge after it where the access
       takes the later cycle), and not if it falls before. Close to that
       edge either can happen. A ``reg_req`` still at 1 when the reset ends
       counts as a new request.
   * - A BIST request with operations queued or in flight
     - ``op_ready`` falls. All accepted operations complete and return their
       beats before the macros are taken.
   * - A BIST request while a run is busy, including a second Update-DR
       before the first is acknowledged
     - Ignored, and nothing of it is kept, with ``tck`` running or stopped and
       across a reset of either domain. The run under way continues and
       reports as usual. With ``tck`` at 25 MHz or slower, an Update-DR
       whose request edge comes 4 or 5 rising ``tck`` edges after the
       previous request's is before the acknowledge. MBIST_STATUS reads busy
       while the previous request is up, its first three ``tck`` edges. Where
       that request came in the last cycles of a run, the status reads done
       1 and busy 0 from its fourth edge on, and the ignored Update-DR
       changes nothing.
   * - A BIST request made while ``rst_n`` is low, or before the second
       rising ``clk`` edge after it rises
     - Lost. Status reads done 0 and busy 0, and the tester requests again.
   * - A main reset or ``trst_n`` during a run
     - The run is aborted and the macros are released. done and busy read 0.
   * - ``reg_rst_n`` during a run
     - No effect on the run.
   * - Test-Logic-Reset entered through ``tms`` during a run
     - Not a reset of the TAP domain. The run continues, and the instruction
       register returns to IDCODE.
   * - A register access during a run
     - Served as usual.
