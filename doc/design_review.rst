oliveira-mxu design review
==========================

The plan was reviewed before design work started, by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. Each row gives the case that failed,
its severity, the fix now in the specification and what covers it as the
design now stands. Bench runs are named by their plusargs, and make targets
by their names.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The drain latency was fixed only from issue. A READ_ROW of acc0
       accepted right after an UPDATE of acc0 waits for the write and returns
       two cycles later than the same read in an idle unit, so a core that
       counts cycles takes the wrong beat.
     - high
     - Beats come in link order at a latency that varies from the link, and
       ``drain_valid`` and ``drain_beat`` mark them. The latency from issue
       is fixed.
     - ``+test=hazards+arith``, ``+test=random +seed=1``
   * - R2
     - Forwarding across a change of kind. An INT8 UPDATE two cycles after a
       BF16 SET of the same accumulator got the forwarded FP32 value in its
       unpacked form, while the same update a cycle later read the packed
       word, so the result depended on queue timing.
     - medium
     - The scoreboard keeps the kind of each accumulator's last writer, and an
       update of the other kind issues one cycle later. Forwarding only joins
       updates of the same kind.
     - ``+test=hazards+arith``, ``+test=random +seed=1``
   * - R3
     - The throughput figure missed small losses. One lost issue cycle in 80
       leaves ``op_ready`` high over 4,096 updates because the queue absorbs
       it, and a figure taken at the link still reads 1.000.
     - medium
     - The figure runs from the first accepted update to the first beat of a
       closing read, less that read's idle latency.
     - ``+test=workload``, ``+test=fp8``, ``+test=bf16``
   * - R4
     - Back-to-back INT8 updates that all name acc0 issue every second
       cycle, so a workload built that way gives about half the power that
       sets the IR-drop target.
     - medium
     - The workload rotates through accumulators 0 to 2, and the same run
       prints the INT8 throughput figure.
     - ``+test=workload``, whose activity sets the power of sign-off's drop
       check at both levels
   * - R5
     - With reset synchronizers built from flops without a reset pin,
       ``op_ready`` fell three cycles after ``rst_n``, and the link took three
       transfers while the reset was asserted.
     - high
     - The synchronizers assert at once and release on a clock edge. They are
       not scanned, and ``scan_mode`` replaces them by the reset port.
       ``op_ready`` and ``reg_ack`` are gated by the synchronized reset.
     - ``+test=reset_main``, ``+test=reset_reg``, the scan_mode part of
       ``+test=bist_fault+scan_mode``, ``make bench-four-state``, sign-off's
       gate-level runs from random starts
   * - R6
     - A BIST start with updates and a READ_ROW queued took the macros,
       emptied the queue and never returned the read's beat. A transfer
       accepted in the start cycle met the BIST's first write.
     - high
     - A BIST start drops ``op_ready`` and waits until the link register,
       queue, pipeline and drain are empty before it takes the macros.
     - ``+test=bist``, ``+test=bist_fault+scan_mode``, ``make unit-bist`` on
       the routed unit
   * - R7
     - A write whose request was still held when ``rst_n`` pulsed was
       performed again after the reset, and ``reg_ack`` rose twice for one
       request.
     - medium
     - The main-clock side of the handshake is not cleared by the main reset
       and drops its acknowledge only when the request falls.
     - ``+test=reset_main``, ``+test=regport``
   * - R8
     - Case analysis held the BIST select at 0 in func and at 1 in mbist, so
       its switching paths into the macro enables, with several hundred loads,
       were timed in no mode.
     - medium
     - The mbist mode leaves the BIST select free.
     - sign-off's slack check in mbist at SS and FF, ``make flat-timing`` in
       mbist
   * - R9
     - With ``COLS`` = 3, a READ_COL of column 3 indexed past the cells and
       returned unknown data with no error, and a READ_ROW left 32 bits
       undefined.
     - medium
     - A READ_COL of a column at or above ``COLS`` is reserved and counted.
       Lanes with no cell behind them read as 0.
     - Cannot occur with ``COLS`` = 4. ``+test=reserved`` covers the reserved
       codes.
   * - R10
     - About 2,000 top flops make 40 segments of about 50, but only the 320
       or so spine B flops lie beside tile rows 1 to 3, which carry 30
       chains, so the segments could not sit near their tiles.
     - medium
     - Segments are stitched where the flops are, each lockup latch sits at
       its tile's scan-in pin, and two scan wires per chain run along the
       spine.
     - ``make check-floorplan-top``, ``make check-scan-top``, ``make
       scan-shift-top`` on the placed and the routed top
   * - R11
     - With ``H`` = 70 um and ``C`` = 10 um the second tile row starts at
       80 um, off the M4 track grid, and 70 um is not a whole number of
       0.27 um rows.
     - medium
     - ``H`` is a whole number of rows and ``H + C`` a multiple of 0.192 um,
       for example 69.12 um and 8.64 um.
     - ``make check-floorplan-tile``, ``make check-floorplan-top`` (the
       frozen outline), sign-off's routing check at the top
   * - R12
     - With bumps in a checkerboard, an M8 strap under a bump row joins a VDD
       bump to a VSS bump, and every M9 column has the same short.
     - medium
     - VDD and VSS alternate by bump column. M9 straps follow the columns and
       M8 is a uniform mesh of both nets.
     - sign-off's grid, lvs and ir checks at the top
   * - R13
     - The macro's typical view asks 50 ps of hold on every input, while a
       scan flop at FF gives about 30 ps, so 234 to 426 pins needed 500 to
       1,300 hold buffers.
     - medium
     - The write mask is tied to all ones, and the macro clock pins are
       clocked about 40 ps ahead of the queue flops.
     - sign-off's slack check at FF in func and mbist, ``make flat-timing``
       at FF

One budget was recomputed without finding a fault. The derivation of the port
registers' clock insertion is in the specification, section Clock structure.

A second review, of the revised plan, found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The asynchronously asserted main reset reached the D inputs of the
       register port's main-clock state. A reset that asserted in mid-cycle
       could leave that state partly updated.
     - high
     - No register takes the early reset at a data or enable pin: it gates
       port outputs and the register request into its first synchronizer
       flop. A late reset, two plain flops later, drives the synchronous
       resets, and the link's outputs are gated by the first of those flops
       (specification, Clocks and resets).
     - ``+test=reset_main``, ``+test=reset_reg``, sign-off's crossing check
       in func and mbist, ``make reset-cone-top`` in every mode
   * - S2
     - The plan left BF16 subnormal inputs open, so the model and the RTL
       could differ on them.
     - medium
     - A BF16 subnormal input is read as zero of its sign (specification,
       Input decoding).
     - model cases in tests/cases, ``+test=hazards+arith``, ``+test=bf16``
   * - S3
     - A reset of one domain during a BIST run could leave the macros taken,
       or leave a stale status that reads as a pass. A start request held
       across a main reset could start a second run.
     - high
     - Either reset aborts the run, releases the macros and clears the
       status, and done reads 0 until a new run completes. The start is a
       level request taken on its rising edge, and a level held across a main
       reset is taken as already seen (specification, Memory BIST and TAP).
     - ``+test=reset_main``, ``+test=reset_tap``, ``+test=bist``,
       ``+test=bist_fault+scan_mode``
   * - S4
     - A ``reg_rst_n`` during a write could let the main-clock side perform
       the write with the address or data of the cleared port.
     - medium
     - Address, data and direction are captured in ``reg_clk`` flops that the
       reset does not clear and held until the main-clock side drops its
       acknowledge. The write is performed once with its own values or not at
       all (specification, Clocks and resets).
     - ``+test=reset_reg``, including the echo synchronizer case at a slow
       ``clk``

Release 1.1
-----------

The plan for release 1.1, the update counter as an ECO on the routed 1.0
top, was reviewed in the same way before the ECO was written. Each row names
the test or run that covers the finding and that fails without its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO could not be built from cells picked out of a resynthesis. ID
       bit 4 is a constant folded into the 1.0 read logic and address 0x04
       reads 0 through it, so all 32 read-data bits change function, and
       adding only the counter fails equivalence at the 32 inputs of the
       read register.
     - high
     - The counter and a read stage after the read multiplexer form one
       module, synthesized alone, and the ECO inserts it by cutting the
       read register's 32 input nets (specification, Release 1.1).
     - sign-off's equivalence of the ECO netlist to the patched synthesis,
       and its RTL check against the patched RTL. A copy of the ECO that
       left the D pins on their old nets failed equivalence at the 32
       ``hold_q`` registers (Release 1.1 ECO record).
   * - E2
     - A counter clocked from the nearest leaf could read 0 while that leaf
       is behind a clock gate, and about 33 more loads on one ungated leaf
       shift the clock of its 1.0 flops.
     - high
     - The counter's flops take the four nearest ungated ``clk`` leaves, at
       most ten a leaf, and sign-off times the 1.0 flops on them again.
     - ``make clock-source-updates`` (failed on a copy with one counter flop
       behind a queue entry's clock gate, and on one with all flops on one
       leaf), sign-off's gate-level runs of ``+test=workload`` on the routed
       ECO netlist, which read UPDATES at the end, and sign-off's timing
   * - E3
     - A registered strobe moves the clear. With an update in cycle t-1 and
       the clear reaching the counter in cycle t, the delayed strobe meets
       the clear, and UPDATES reads 1 where the specified order gives 0.
     - medium
     - The order is defined at issue, and the clear passes through the same
       register stage as the strobe (specification, Register port).
     - ``+test=reserved+updates_clear``, which sweeps the write against
       updates cycle by cycle and checks each result against the model
   * - E4
     - A counter flop stitched among the register port's ``reg_clk`` flops
       adds clock changes without a lockup latch, and the shift then fails.
     - high
     - Each new flop goes to the head of a chain whose first flop is on
       ``clk``, so no link changes clock.
     - ``make check-scan-top-updates`` and ``make scan-shift-top-updates`` on
       the routed ECO top. A copy that put a new flop at the head of chain
       22, which starts on ``reg_clk``, failed the scan check with "changes
       clock ... without a latch" on three chains (Release 1.1 ECO record).
   * - E5
     - The routed 1.0 top has no free sites, so the new cells could not be
       placed without moving 1.0 cells.
     - medium
     - The ECO removes the fill in a box beside the register block and fills
       it again after routing.
     - sign-off's frozen check (no 1.0 cell moved) and the ECO's own check
       that every new cell lands in the box. A copy that kept the fill
       stopped in legalization with 100 cells unplaced (DPL-0036, Release 1.1
       ECO record).

Release 1.2
-----------

The plan for release 1.2, the tile's power recovery, was reviewed before the
tile was changed, and two findings of earlier releases were carried into it
(G1, G2). Each row names the test or run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The gated read-out register is never cleared by reset. It loads only
       on a read and once more to clear, and reset opens no gate. From a
       random or all-ones start the column bus ORs in the other tiles' start
       values and the first beat is wrong, and a read in flight at a reset
       edge leaves the slice loaded after the reset.
     - high
     - The slice gate's enable flop is also set while ``rst_n`` is low, and
       the register loads zero then (specification, Release 1.2).
     - sign-off's gate-level runs from random starts. A scratch copy
       without the reset term failed all 12 runs from two of the three
       random starts on each netlist (the drain's slice timing assertion,
       right after the first reset), where the release RTL passes all 24.
       The all-ones start and the RTL bench's reset runs, which start from
       zeros, pass on that copy too, so they do not cover it. The formal
       check ``survivors-gates-seen-failing`` fails at step 2 on the same
       copy (Mutant survivors record, section Release 1.2 tile). A read in
       flight at a reset edge is cleared one edge later even without the
       term, so that half of the finding does not hold.
   * - P2
     - The INT8 target was stated twice with different values, 4.8 mW and
       15% below 5.64 mW (4.794 mW).
     - low
     - One limit, 4.79 mW, as a goal on ``power_mw`` in the tile's own
       sign-off configuration.
     - sign-off's goals check in the tile's whole run (4.138 mW, Release 1.2
       power recovery record)
   * - P3
     - The FP8 and BF16 targets had no figure, because sign-off measures
       power on one bench run only.
     - medium
     - One configuration per stream (``mxu_tile_fp8``, ``mxu_tile_bf16``)
       on the same database, each with its goal 10% below its release 1.1
       figure, run with ``--only placement,power,goals`` on the 1.1 tile
       first and then on the 1.2 tile.
     - ``make power-workloads`` (1.1: 5.200 and 4.992 mW; 1.2: 4.460 and
       4.241 mW)
   * - G1
     - Crosstalk had never been analysed, with the router's noise cures off
       at the top, and release 1.2 could weaken drivers.
     - medium
     - An estimate from sign-off's extracted coupling, grounded at twice
       its value for setup at SS and at none for hold at FF, in every mode,
       at the tile, both tops and flat. It fails on parasitics without
       coupling and on any negative slack that is not listed with its
       figure and reason.
     - ``make crosstalk`` (Release 1.2 power recovery record, section
       Crosstalk estimate). It failed on parasitics with the coupling
       removed. On release 1.2 every estimate is positive except hold at
       the 1.0-function top (-10.1 ps on one scan input), which is listed;
       the unit's ECO top and the flat unit give +2.0 ps.
   * - G2
     - A second mutant draw (seed 2) of the release 1.1 RTL left survivors
       in 1.0 logic that were not analysed.
     - medium
     - Each survivor analysed: a proof that no port observes it, or a
       listed survivor with the test that it needs.
     - the seed-2 draw met both bars (26 of 30, 15 of 20). Of its nine
       survivors, four are proved unobservable by SymbiYosys checks in
       ``make survivors`` (three of them with a last step by reading) and
       five are killed by directed tests outside the locked bench
       (``make -f tests/survivors/survivors.mk survivors-seed2-tests``),
       each seen failing on its mutant (Mutant survivors record, section
       Second draw).

Release 1.3
-----------

The plan for release 1.3, the 900 MHz grade as a full-layer respin, was
reviewed before the layout work, and three findings of release 1.2 were
carried into it (H1 to H3). Each row names the test or run that covers the
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ceiling on the clock of ``op_ready``'s register stayed at its
       800 MHz value. At 1.111 ns the output has 391 ps, and after about
       110 ps of clock-to-output, reset gate, wire and OCV the ceiling is
       about 280 ps, which a tree with its port registers at 320 ps passes
       the spread check with and fails.
     - medium
     - The ceiling is stated for each grade (specification, Release 1.3),
       and a check of the built tree before routing holds ``op_ready``'s
       register and the reset flops that gate it to 280 ps at SS. Where the
       tree clocks them later, the tree step moves them toward the early
       end of the spread; the link's gate is not moved earlier.
     - ``make check-clock-cts-top``, run by the flow before global routing.
       It failed the LVT tree of run top-t900a (tree mean 332.5 ps, spread
       62.7 ps with ``op_ready``'s registers moved to 269.9 ps), which is
       why the tree is now SLVT; on top-r21 it passed with the registers at
       264.3 ps, none moved, and 261.7 ps routed (Release 1.3 speed grade
       record).
   * - S2
     - The 900 MHz power and drop would come from activity at 800 MHz,
       since the bench clocked the workload at 1.25 ns whatever the SDC
       said.
     - high
     - Each grade's design description gives the bench clk's period, so
       every bench run of a 900 MHz configuration runs at 1.111 ns. A 900
       MHz power figure stands only at about 1.125 times the 800 MHz figure
       of the same database.
     - sign-off's power check names the period that each run applied
       (``period/clk``: 1.111 ns in the 900 MHz runs), and ``make
       grade-power`` fails outside 1.09 to 1.13 times, the macros' fixed
       power aside. It failed as it should when given one run as both
       grades (ratio 1.000), and on run top-r21's pair, whose 900 MHz top
       measured no power.
   * - S3
     - The power targets had two bases, so eight tiles at their 900 MHz
       limit scaled to 800 MHz put the unit over its 800 MHz limit.
     - high
     - One rule: at most 5% above release 1.2 at the same workload, scaled
       to the grade's clock, with the macros' 4 mW each fixed.
     - goals in the configurations: tile INT8 4.34, FP8 4.68, BF16 4.45 mW
       and unit 65.9 mW at 800 MHz, tile 4.88 and unit 72.7 mW at 900 MHz
       (figures in the Release 1.3 speed grade record).
   * - S4
     - The drop shares stay fixed while the current rises by about 13%.
     - medium
     - The trial scales release 1.2's measured drops first; the grids change
       only if a share is over.
     - Release 1.3 speed grade record, section Trial: 0.28% and 1.71%
       scaled, both under their shares, so the grids are unchanged; the
       measured drops of both grades are in the same record.
   * - S5
     - The fallback could not be signed off as written: with every level at
       the release bars a 900 MHz miss leaves no run with SIGNOFF PASS.
     - medium
     - On a 900 MHz miss the 900 MHz configurations run without the release
       bars and end SIGNOFF OPEN with their pending items, the 800 MHz
       levels pass at the release bars, and the README and integration notes
       say which grade is signed off.
     - ``make signoff`` runs the 800 MHz levels with ``--release`` and the
       900 MHz ones without. The 900 MHz grade is not signed off: one run of
       the locked bench fails at 1.111 ns for a reason in the bench (tb
       pending list; Release 1.3 speed grade record). Release 1.3.1 corrects
       the bench and runs all four levels with ``--release`` (rows B1 to B4
       below).
   * - H1
     - Release 1.2 was signed off without ``--release``, where the tile's
       mutant draw with the unit bench alone was 25 of 30, below the bar.
     - medium
     - Show the tile's draw at the release bars with the 1.1 bench, which
       carries the leading-zero case.
     - the tile's mutant check with the locked bench alone, as it binds at a
       release: 26 of 30 and 18 of 20 (run tile-r8; Mutant survivors
       record, section Release 1.3), and the tile's whole run passed with
       ``--release`` in the release run (tile-r9, Release 1.3 run record).
       The tile's RTL is unchanged, so no mutant comes from changed RTL.
   * - H2
     - The survivors top 94 and top 99 were unproved, and survivors of the
       seed-2 and seed-3 draws of the 1.2 tile in leading-zero, rounding
       and ``read_zero`` logic were never analysed.
     - medium
     - Each gets a proof that no port observes it, a test outside tb/, or a
       listed entry with the test it needs.
     - Mutant survivors record, section Release 1.3.
   * - H3
     - The 1.2 top lost 71 ps of setup and 22 ps of port register spread,
       because its tree step hung the link's gate on an earlier tree net.
     - medium
     - The tree step ties the gate to the net that brings its registers to
       the tree's mean arrival (specification, Release 1.3).
     - Release 1.3 speed grade record, section Attempts: the spread went
       from 58.2 ps (release 1.2) to 4.1 ps, and the top's setup at 1.25 ns
       from +181.7 to +308.8 ps (run top-r21), with the gate's enable no
       longer among the worst paths.

Release 1.3.1
-------------

The plan for release 1.3.1, which signs off the 900 MHz grade by correcting
the bench's register-port calibrations, was reviewed by reading against the
requirements, the plan and the release 1.3 bench and register port; the
review worked the crossing's edges at clock ratios of 4 and 4.5 and ran
nothing. Each row names the run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A ``reg_ack`` check counted in clk edges from e1 would still fail the
       right design at 900 MHz: ``reg_ack`` rises at R + 15 ns, 13 clk
       edges after e1 where e1 comes less than 0.557 ns after R and 12
       otherwise, and the two parities of ``reg_clk`` put e1 half a clk
       period apart. At 1.25 ns it is 11 edges for every phase.
     - high
     - The write's delay from e1 stays a fixed clk-edge check through the
       ERROR threshold; ``reg_ack`` is checked in ``reg_clk`` edges from R,
       three at both grades, and not at all in the drift trials.
     - ``+test=reserved+updates_clear`` at 1.25 and 1.111 ns, run bench-c1
       and sign-off's bench, gate-level and coverage runs of the release run
       (tiles tile-r11, tops top-r25): "reg_ack rises 3 reg_clk edges after
       the sampling edge" at both grades. A register-port synchronizer one
       stage longer fails it ("reg_ack rose 4 reg_clk edges after the
       sampling edge, not 3"; Release 1.3.1 bench correction record).
   * - B2
     - ``test_reserved`` took its threshold from 40 single operations timed
       from the raise and applied it to one stream trial; at 1.111 ns a
       stream trial of the other parity is off by one (release 1.3's
       coverage build: ERROR 0x80000025 against 0x80000024).
     - high
     - Both calibrations, in ``test_reserved`` and in ``clear_trial``,
       measure from e1 and sweep consecutive offsets from it.
     - bench-c1 and the release run: "reserved operations from 2 cycles
       after e1 count after the clear" at both grades, the stream trial
       exact; the sweeps fail a trial that misses its planned offset.
   * - B3
     - Clock offsets cannot keep a clk edge off R: the ERROR drift trials
       leave clk at whatever phase they reached, and at 1.111 ns the phase
       slides from cycle to cycle, so failing a trial with a clk edge at R
       would fail the right design.
     - medium
     - Such a trial is judged with the two-cycle bound; one clk low phase is
       stretched before each fixed-phase trial so that R lies a quarter
       period after a clk edge.
     - bench-c1 and the release run at both grades (no fixed-phase trial met
       an edge at R); probe runs with the stretch off at 1.2 ns met seven
       such trials and judged them within the bound. With every trial forced
       onto an edge the sweep cannot find the write cycle, which is why the
       stretch stays (Release 1.3.1 bench correction record, section
       Weaknesses).
   * - B4
     - New bench runs cannot be added: design.json lists twelve, sign-off's
       maximum, and an extra bench does not count at the release bars.
     - low
     - The UPDATES drift trials sit inside ``+test=reserved+updates_clear``.
     - sign-off's design check of all four levels in the release run, with
       design.json's twelve runs unchanged.

Release 1.3.2
-------------

Release 1.3.2 mends three handshakes of release 1.3.1, found by directed RTL
simulation against the interface description. The mend changes no
architecture, so no plan review was held; the rows below keep the failing
cases with the tests that now cover them (Release 1.3.2 handshake record).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Three Update-DRs of MBIST_START, the later two while the first run is
       busy, then ``tck`` stopped across the run's end or an ``rst_n`` pulse:
       a second run starts with no request, because the TAP kept the third
       Update-DR as pending.
     - medium
     - The TAP ignores an Update-DR while its request or acknowledge is up,
       and keeps nothing of it.
     - ``+test=bist+bist_ignored`` at both grades in the release run (tiles
       tile-r13, tops top-r27), and the sign-off fault
       ``bist_request_held``, caught at both grades.
   * - H2
     - ``rst_n`` falling just before an edge at which ``op_valid`` is 1: the
       link takes the operation with ``op_ready`` already 0, and ERROR counts
       it.
     - medium
     - The link passes an operation on only where the main synchronizer's
       first plain flop read the reset released at the edge that took it
       (row C1).
     - ``+test=reset_main+updates_reset_main+reset_link`` at both grades in
       the release run, and the fault ``link_accept_in_reset``.
   * - H3
     - A write raised in the first two ``reg_clk`` cycles of ``reg_rst_n``
       is performed, without ``reg_ack``.
     - medium
     - The register port's request passes to ``clk`` only while the early
       ``reg_clk`` reset is released (row C2).
     - ``+test=reset_reg+updates_reset_reg+reset_register_take`` at both
       grades in the release run, and the fault ``register_take_in_reset``.

Release 1.3.3
-------------

Release 1.3.3 mends the link and register-port repairs of release 1.3.2,
which sampled the asynchronous early reset in synchronous logic, and the top
layout's miss of the crosstalk estimate. Like release 1.3.2 it changes no
architecture, so no plan review was held; the rows keep the failing cases
with the checks that now cover them (Release 1.3.3 run record).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``rst_n`` falling inside the setup window of an edge at which
       ``op_valid`` is 1: release 1.3.2's link took the early reset into its
       accept, which drives the D pins of ``write_q``, ``drop_q`` and
       ``ready_q`` and the link's clock gate, so any of them could go
       metastable, and a register read in the two edges before the late
       reset could return an ERROR or STATUS value that no clean sampling
       gives.
     - high
     - The link takes ``op_valid`` against its ready flag alone. Its valid,
       write and drop outputs are gated by the main synchronizer's first
       plain flop, which samples the early reset at the edge that took the
       operation and has a cycle to settle.
     - ``make reset-cone-top``, which now follows each reset's assertion
       through the registers it clears at once: it fails release 1.3.2's
       synthesized top on these four pins and passes this release's
       synthesized and routed top in every mode;
       ``+test=reset_main+updates_reset_main+reset_link`` at both grades,
       and the fault ``link_accept_in_reset``.
   * - C2
     - ``reg_rst_n`` falling inside the setup window of the sampling edge of
       a write: release 1.3.2's take held the early ``reg_clk`` reset, so it
       reached the enables of 40 capture flops and of ``request_q`` at
       different moments. ``request_q`` could capture 1 with part of the old
       address or data, and the clk side would perform that mix.
     - high
     - The take uses the late ``reg_clk`` reset, so the capture is
       synchronous. The early reset gates the request on its way into the
       first flop of the synchronizer to ``clk``, so a request taken as
       ``reg_rst_n`` falls is performed with its own address, data and
       direction if that flop has taken it, and not at all otherwise.
     - ``make reset-cone-top`` (40 pins on release 1.3.2, none now);
       ``+test=reset_reg+updates_reset_reg+reset_register_take`` at both
       grades, the fault ``register_take_in_reset``, and RTL probes of a
       fall before and after e1 (Release 1.3.3 run record).
   * - C3
     - The crosstalk estimate at factor 0 held -1.4 ps on the top and
       -10.9 ps flat, ``scan_in[16]`` through its port buffer to its first
       chain flop, whose net is 75% coupling.
     - medium
     - The flow's hold repair keeps 40 ps of margin on the scan inputs
       (15 ps before).
     - ``make crosstalk`` at both grades in the release run (tile-r15,
       top-r31, flat-10): hold at factor 0 +1.7 ps at the top and flat.
