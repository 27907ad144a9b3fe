Release 1.3.1 bench correction record
=====================================

Release 1.3 left the 900 MHz grade open on one bench run,
``+test=reserved+updates_clear``. This record gives the failure, its cause
worked through the clock edges, the correction hunk by hunk, the runs that
judged it and what failed on the way. No RTL, constraint, floorplan or flow
setting changed (Release 1.3.1 run record for the sign-off).

The failure
-----------

The release 1.3 bench, run in the simulator on the RTL of release 1.3 with
``+test=reserved+updates_clear`` (run bench-c0, this session's rerun of the
failure that sign-off reported in release 1.3's runs)::

   clk 1.111 ns:
    4190.300 ns  reserved operations from 5 cycles after the request count after the clear
   80650.300 ns  a write is performed in the clk cycle that ends 6 edges after its request
   FAIL at 82425.090 ns, clk edge 74099: reg_ack rose 15 clk edges after the request, 16 in the first trial, so the write cycle may have moved
   BENCH FAIL: 1 errors in test reserved+updates_clear

   clk 1.25 ns:
    4280.300 ns  reserved operations from 5 cycles after the request count after the clear
   89995.300 ns  a write is performed in the clk cycle that ends 6 edges after its request
   BENCH PASS

Release 1.3's coverage build failed the same run one step earlier, in
``test_reserved``: after a clear during a stream of reserved operations,
ERROR read 0x80000025 where the bench expected 0x80000024.

The cause, edge by edge
-----------------------

The bench raises ``reg_req`` at a falling ``reg_clk`` edge. The unit samples
it at the next rising ``reg_clk`` edge, 2.5 ns later (the sampling edge,
R), and carries it to ``clk`` through a two-flop synchronizer. With e1 the
first rising ``clk`` edge after R, the access runs from e1 + 2, and the write
and the served flag land at e1 + 3, at any ratio of the clocks. The served
flag goes back to ``reg_clk`` through its own synchronizer, and ``reg_ack``
rises at R + 15 ns, the third rising ``reg_clk`` edge after R.

Let d be the time from R to e1 (0 < d <= T, T the clk period).

* clk at 1.25 ns: 5 ns is four clk periods, so d is the same at every
  request. The half ``reg_clk`` cycle from the raise to R holds exactly two
  clk edges, so e1 is the third edge after the raise and the write ends six
  edges after it. ``reg_ack`` at R + 15 ns is 12 periods after R, so e1 + 11,
  14 edges after the raise. Every trial sees 6 and 14.
* clk at 1.111 ns: 5 ns is 4.5 clk periods, so d alternates between two
  values half a period apart from one ``reg_clk`` cycle to the next. The
  2.5 ns from the raise to R hold two clk edges where d <= 0.833 ns and three
  where d > 0.833 ns, so the write ends 6 or 7 edges after the raise.
  ``reg_ack`` lies floor((15 - d) / 1.111) edges after e1: 13 where
  d < 0.557 ns and 12 otherwise. Counted from the raise that is 16, 15 or 16
  edges for d below 0.557, between 0.557 and 0.833, and above 0.833 ns.

The old bench counted clk edges from the raise. ``clear_trial`` kept the
first trial's ``reg_ack`` delay and failed a trial of the other parity (15
against 16), and ``test_reserved`` took its threshold from 40 single
operations and applied it to one stream trial, which was off by one where
the stream's parity differed (the coverage build's 0x80000025). The design
met its specification, which gives ``reg_ack`` as about 5 ``reg_clk`` cycles
after ``reg_req``. At 1.25 ns the clear trials had only ever run at one
phase of the crossing.

Release 1.3's speed grade record said that the synchronizer lands "the
write 15 or 16 edges after" the request. That was wrong: 15 or 16 is
``reg_ack``; the write lands 6 or 7 edges after the raise. The record is
marked.

The correction
--------------

Each hunk of the diff of tb/ against release 1.3, and the rule of the
interface description (section Register port, The write cycle) that it
checks:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hunk
     - Change
     - Rule
   * - Clock generator (``mxu_tb.sv``)
     - keeps the time and count of the last rising clk edge, and can stretch
       one low phase (``clk_stretch``)
     - none; it lets the trials place the sampling edge
   * - ``reg_ack`` monitor
     - keeps the time of the rise, beside its clk count
     - ``reg_ack`` in ``reg_clk`` edges from R
   * - ``place_sampling_edge``
     - before each fixed-phase trial, stretches one clk low phase so that R
       lies a quarter period after a rising clk edge
     - keeps R away from clk edges, where the write could take the later
       cycle (edges together)
   * - ``expected_e1``, ``measure_sampling``, ``wait_to_send``
     - predict e1 at the raise to place the operation, then measure R and
       e1, and flag a clk edge at R (together)
     - the reference: e1
   * - ``test_reserved``, single-operation sweep
     - 40 trials at consecutive offsets -1 to 38 from e1; the threshold from
       the trials without an edge at R, held to e1 + 2 (write at e1 + 3); a
       trial with an edge at R is judged against e1 or e1 - 1
     - ERROR: a drop in the write's cycle counts, one earlier is cleared
   * - ``test_reserved``, stream trial
     - counts from e1; with an edge at R either count
     - the same
   * - ``clear_trial``
     - places its operation at an offset from e1; ``reg_ack`` held to three
       ``reg_clk`` edges from R and to the first trial's count, except in a
       trial with an edge at R
     - ``reg_ack`` at the third ``reg_clk`` edge
   * - ``test_updates_clear``, ERROR sweep
     - offsets -1 to 14 from e1; the write cycle from the threshold, held to
       e1 + 3; trials with an edge at R judged once the threshold is known
     - the write at e1 + 3
   * - ``test_updates_clear``, UPDATES sweep and stream
     - offsets from e1, each read against the model with the clear at
       e1 + 3; with an edge at R, at e1 + 3 or e1 + 4
     - UPDATES: an update issued in the write's cycle counts, one earlier is
       cleared
   * - ``test_updates_clear``, drift trials (new)
     - 16 clears, each in a stream of 24 updates that issue every cycle,
       with clk at 1.07 times its period so that R falls at every phase;
       each read against the model with the write at e1 + 3 or e1 + 4; the
       stream must straddle the write; no ``reg_ack`` count; fails if a
       quarter of the period gets no trial
     - the window moves one cycle later where the write takes the later
       cycle

Every other test, the scoreboard, the clocks' nominal periods and offsets,
and the run lists (design.json's twelve runs) are as in release 1.3. The new
trials sit inside the existing run.

Runs
----

bench-c1, the corrected bench at bf9920c on the RTL in the simulator
(``+test=reserved+updates_clear``, seed 1)::

   clk 1.25 ns:
    4495.300 ns  reserved operations from 2 cycles after e1 count after the clear
   90305.300 ns  a write is performed in the clk cycle that ends 3 edges after e1; reg_ack rises 3 reg_clk edges after the sampling edge
   94085.535 ns  with clk drifting, e1 came 0.026 to 1.302 ns after the sampling edge (clk period 1.3375 ns), 3 5 4 4 trials in its quarters
   BENCH PASS

   clk 1.111 ns:
    4395.300 ns  reserved operations from 2 cycles after e1 count after the clear
   80935.300 ns  a write is performed in the clk cycle that ends 3 edges after e1; reg_ack rises 3 reg_clk edges after the sampling edge
   84560.809 ns  with clk drifting, e1 came 0.075 to 1.143 ns after the sampling edge (clk period 1.1888 ns), 5 2 5 4 trials in its quarters
   BENCH PASS

``make bench-four-state`` (twelve runs at 1.25 ns) and ``make
bench-four-state-900`` (this run at 1.111 ns) passed in four states.

The same run in sign-off's bench, gate-level (synthesized and routed
netlists, four starts each) and coverage builds passed at both grades in the
development run at bf9920c (tile-r10, top-r24) and in the release run
(Release 1.3.1 run record).

Faults
------

Two faults are planted in the configurations of ``mxu_top`` and
``mxu_top_900`` (tests/faults/): the update counter's clear taken before the
strobe's register, so that it acts one cycle early against the issue (the
case that the clear trials were written for), and through a second register,
one cycle late. Sign-off's faults check, run with each grade's bench::

   updates_clear_early  caught by bench:run/test=reserved+updates_clear: BENCH FAIL: 18 errors ...
     FAIL ... UPDATES reads 00000001 with the update issued 2 edges after e1 and the clear 3, the model gives 00000000
   updates_clear_late   caught by bench:run/test=reserved+updates_clear: BENCH FAIL: 2 errors ...
     FAIL ... UPDATES reads 00000000 with the update issued 3 edges after e1 and the clear 3, the model gives 00000001

at both grades (first failing edge 72286 and 72369 at 1.25 ns, 72919 and
73013 at 1.111 ns). The early fault also fails the stream and drift trials;
the late fault fails the fixed sweep and the stream trial but not the drift
trials, whose bound allows the later cycle.

What failed on the way
----------------------

* The first correction (e3b0a0d) held each trial only to the first trial:
  the write's cycle and ``reg_ack`` were calibrated, not checked. A probe of
  that bench, with faults of its own in the simulator, found that a
  register-port synchronizer one stage longer (write at e1 + 4, ``reg_ack``
  at the fourth edge) or one stage shorter (write at e1 + 2) passed the run
  at both grades, and that an ERROR clear one cycle late was caught only
  through the UPDATES sweep. The interface description now gives the write
  at e1 + 3 and ``reg_ack`` at the third ``reg_clk`` edge, and the bench
  holds both (bf9920c): the three faults now fail at both grades with "the
  write ends 4 edges after e1, not 3", "reg_ack rose 4 reg_clk edges after
  the sampling edge, not 3" and "the write ends 2 edges after e1, not 3".
* The same probe found that the ERROR sweep of the clear trials judged a
  trial with a clk edge at the sampling edge only once the threshold was
  known; such trials are now judged after the sweep. A stream trial after a
  sweep with no threshold printed a meaningless count; it now uses the
  specified one.
* The first draft of the interface paragraph said that ``reg_ack`` rises at
  the third ``reg_clk`` edge at both grades. With the stretch turned off and
  a clk edge forced onto the sampling edge, the probe saw the write take the
  later cycle and, at 1.25 ns, end at a ``reg_clk`` edge, so that
  ``reg_ack`` rose at the fourth. The paragraph now says so; the bench skips
  the ``reg_ack`` count in such trials.

Weaknesses
----------

These were found by the probe or by reasoning, and are left as they are:

* The coincidence rule works only with the stretch. With every fixed-phase
  trial forced onto a clk edge at the sampling edge, the sweeps find no
  threshold ("the sweep did not cross the clear"), and with offset 0 or 1 of
  the UPDATES sweep forced there the met/missed check fails; with one trial
  in five forced there, the run passes. At the grades, with the stretch, no
  fixed-phase trial met such an edge, so the rule's code ran only in the
  probe.
* Each fixed-phase trial checks the write's cycle exactly at one phase (the
  sampling edge a quarter clk period after a clk edge). Other phases are
  covered only by the drift trials, with the two-cycle bound, which cannot
  see a clear one cycle late.
* The sweeps start one edge before e1, which needs two clk edges between the
  raise and the sampling edge: clk periods up to 1.25 ns. At 2.0 ns with the
  stretch off the run fails on its own placement check ("placed ... 0 edges
  after e1, not -1"). Both grades are inside the range.
* Seeds add no phase coverage: the drift trials' phases depend on the clocks
  alone (quarters 3 5 4 4 at 1.25 ns and 5 2 5 4 at 1.111 ns for seeds 1, 2,
  3 and 7).

Not run: the probe's forced-coincidence and stretch-off benches on the
netlists, and in the coverage build.
