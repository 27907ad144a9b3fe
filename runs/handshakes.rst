Release 1.3.2 handshake record
==============================

Release 1.3.1 broke three rules of the interface description at its
handshakes. Two ports refused on the early reset while the logic behind
them still took input on the late one, and the TAP kept an ignored BIST
request that could start a run later. No accepted operation was lost and no
accumulator changed. This record gives each failure, its cause, the mend,
the tests and faults that show it, and what the new layout and the mutant
draw did. The release run is in the Release 1.3.2 run record. Release
1.3.3 replaced the link and register-port mends below, which sampled the
early resets in synchronous logic (Release 1.3.3 run record).

The failures
------------

All three were reproduced in RTL simulation of release 1.3.1 (a1b0bdc) at
clk 1.25 and 1.111 ns, in the simulator and in Verilator, by the directed
tests below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rule
     - Case
     - Seen on release 1.3.1
   * - An ignored BIST request leaves nothing (Requests that meet)
     - Three Update-DRs of MBIST_START, the second and third while the
       first run is busy, then ``tck`` stopped low in Run-Test/Idle across
       the end of the run, or an ``rst_n`` pulse 0 to 2 ``tck`` cycles after
       the third
     - a second 645-cycle run once ``tck`` runs again, or a new run right
       after the reset, with no request
   * - No transfer at an edge at which ``op_ready`` is 0 (Operand link)
     - A reserved operation offered at every edge, ``rst_n`` falling
       100 ps before e1 + 1 of a read of ERROR
     - the read returns one more than the operations transferred
       (0x80000009 after 8)
   * - No request taken during ``reg_rst_n`` (Resets)
     - A SCRATCH write raised in the first two ``reg_clk`` cycles of the
       reset and dropped before it ends
     - the write is performed, without ``reg_ack``

Causes and mends
----------------

The TAP (``mxu_tap``) kept an Update-DR that came while the previous
request's acknowledge was still up as pending, and raised the request once
the acknowledge fell. With ``tck`` running the raised request usually
reached the BIST controller while its run was busy and was dropped there. A
stopped ``tck``, or an abort by ``rst_n``, carried it past the run, and the
controller, which starts on a rising synchronized request while idle, took
it as new. The pending flag is gone: an Update-DR while the request or its
acknowledge is up is ignored. MBIST_STATUS's busy bit now counts the request
level alone.

The top gated ``op_ready`` with the early main reset, which asserts as
``rst_n`` falls, but the link accepted ``op_valid`` against its ready flag,
which the late reset clears two ``clk`` edges later. The link's accept now
also takes the early reset, the second term of ``op_ready``. The register
port qualified its take with the late ``reg_clk`` reset only, so a request
raised in the reset's first two ``reg_clk`` cycles was captured, crossed and
performed. The take now needs the early ``reg_clk`` reset, which also
covers the late one.

The early resets are synchronizer outputs, so no reset port reaches a
register's D pin. The project's reset cone check (``make reset-cone-top``)
passed on the synthesized and the routed netlists in func, mbist and shift,
and sign-off's crossings check passed at both grades. ``op_ready`` still
rises at the fifth ``clk`` edge after ``rst_n`` rises, and ``reg_ack`` and the
TAP release as before.

Other inputs taken on a late reset
----------------------------------

Every input that the unit takes was read in the RTL for the same pattern.

.. list-table::
   :header-rows: 1

   * - Input
     - Taken by
     - Reset that decides
   * - ``op_valid``
     - the link's accept
     - early and late main reset (mended)
   * - ``reg_req``
     - the register port's take
     - early ``reg_clk`` reset (mended)
   * - ``tms``, ``tdi``
     - the TAP state machine and shift registers
     - ``trst_n`` through the ``tck`` synchronizer's early output, at once
   * - the BIST request, from the TAP
     - the BIST controller's start
     - late main reset
   * - a register access, from the ``reg_clk`` side
     - the access strobe in the ``clk`` domain
     - late main reset

The last two have no port that refuses them. A BIST request that reaches the
controller in the first two ``clk`` edges of a main reset starts a run that
the late reset aborts at once, so it is lost, as the interface description
says. A register access in the same edges is performed and then cleared,
which the interface description now states by the edge of its write cycle.
Neither was changed.

Tests
-----

The bench has three new tests, written from the interface description and
run on both RTL versions at both periods in both simulators.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Release 1.3.1
     - This release
   * - ``bist_ignored`` (``+test=bist+bist_ignored``)
     - 7 errors, e.g. ``op_ready low for 2 runs, expected 1``
     - pass
   * - ``reset_link`` (``+test=reset_main+updates_reset_main+reset_link``)
     - 4 errors, e.g. ``ERROR reads 8000000b with rst_n falling 0.10 ns
       before edge e1 + 1 and 10 operations transferred``
     - pass
   * - ``reset_register_take``
       (``+test=reset_reg+updates_reset_reg+reset_register_take``)
     - 25 errors (the bench's limit), every raise in the first two cycles
     - pass

Each release 1.3.1 form is a sign-off fault of both tops
(``bist_request_held``, ``link_accept_in_reset`` and
``register_take_in_reset`` in tests/faults). A development run of ``--only
faults,bench`` caught all five faults of each top (these three and the
counter's two) at both grades.

Figures for the documents
-------------------------

The interface description's new statements come from RTL simulations of
this release at 1.25 and 1.111 ns with ``tck`` at 40 ns:

* An Update-DR whose request edge comes 4 or 5 rising ``tck`` edges after
  the previous request's is ignored (4 is the shortest spacing that the TAP
  allows). From 6 on it raises a request, which the controller ignores
  while a run is busy. The request is up for the first three edges and the
  synchronized acknowledge until the fifth.
* A request that comes in the last cycles of a run and an ignored Update-DR
  after it: MBIST_STATUS reads busy 1, done 0 while the request is up, and
  0x01 from its fourth edge on.
* A SCRATCH write whose strobe comes at the first or second ``clk`` edge
  after ``rst_n`` falls is performed and cleared by the reset. From the
  third edge the access waits, strobes at the fifth edge after ``rst_n``
  rises and survives.
* An access cut by ``reg_rst_n`` after its sampling edge is performed at
  e1 + 3 at 1.25, 1.111 and 10 ns, and not taken if the reset falls before
  the sampling edge. With clk at 40 ns it was lost for falls up to 13.85 ns
  after the sampling edge.

Layout and mutants
------------------

The tile's RTL is unchanged, and its rebuilt layout equals release 1.3's.
The top was laid out again from its RTL with the same scripts (run top-r26,
development, with ``--record``): setup at SS +286.2 ps at 800 MHz and
+164.1 ps at 900 MHz (release 1.3.1: +310.4 and +179.4), hold at FF
+5.96 ps (+6.93), 8,633 cells (8,473). Both grades ended ``SIGNOFF PASS``
with every check but the record, which that run wrote.

The changed RTL moved the top's default mutant draw. Of its survivors, 96
and 101 are the BIST mutants settled in release 1.3. Mutant 2 holds the pair
stage's leading-zero count at level 1, node 6 as never all zero; a new task
of the pair datapath proof shows it unobservable, and the same mutant at
node 3 gives a counterexample (Mutant survivors record, section Release
1.3.2). Mutant 14 holds the ``reg_rst_n`` synchronizer's scan-mode reset
input at 1, so under ``scan_mode`` ``reg_ack`` waited for a ``reg_clk``
edge to fall. ``test_scan_mode`` now checks that ``reg_ack`` falls at once,
and fails on that mutant at both periods in both simulators.

Weaknesses
----------

* ``bist_ignored`` tells release 1.3.1 apart in four of its cases (a stop
  after one Run-Test/Idle cycle, ``rst_n`` at cycles 0 and 1, ``rst_n``
  with ``tck`` stopped). The other cases guard against regressions only. It
  counts runs by ``op_ready`` low for 600 edges, so a shorter unrequested
  run would not be counted, and only the idle unit is tried.
* ``reset_link`` separates the two designs only with the fall before
  e1 + 1, and its bound ("at most the transfers, or 0") would pass a read
  that loses counts. In zero-delay simulation the sub-ns offsets are alike.
* ``reset_register_take`` writes SCRATCH only, with the reset falling at one
  phase of ``reg_clk``. Reads raised during the reset are not tried.
* The scan-mode check of ``reg_ack`` looks at one point, 0.5 ns after the
  fall.
* A BIST run started in the first two edges of a main reset sets busy for
  up to two ``clk`` cycles before the abort, which a Capture-DR in the next
  two ``tck`` cycles may show. No test tries it.
* The TAP window figures need internal signals; the ports show only whether
  a run follows.
