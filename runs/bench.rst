Testbench, coverage and mutants
===============================

These runs took the self-checking testbench from its first build against the
RTL to a passing mutant check at the top. Sign-off runs are named by their
output folder under build/signoff.

Build time
----------

The first build of the bench in Verilator took over twenty minutes. One
coroutine of the generated C++ held 664,561 lines, because the compiler
inlined the stimulus functions (``fp8_special``, ``element``, ``random_row``
and their callers) at every call inside the test tasks. Its metacomment that
keeps a function out of line broke the build under sign-off's options
(``--output-split-cfuncs``), so the generators moved into a package class,
whose methods always stay out of line. The random source became ``$urandom``,
seeded from ``+seed``.

.. list-table::
   :header-rows: 1

   * - Build
     - Largest C++ file
     - Build time, 8 jobs
   * - Generators inlined
     - 55.7 MB
     - over 20 minutes (stopped)
   * - Generators in a class
     - 4.6 MB
     - 3 minutes, with line coverage

All twelve runs take about 6 s together in a plain Verilator build, 13 s in
sign-off's build, and 8 s in the simulator's four states (``make
bench-four-state``).

Coverage and mutants
--------------------

The tile's first whole sign-off run counted coverage over the workload run
alone, because the tile's configuration listed only that run, and missed the
branch bar (89.9%). Both configurations now list all twelve runs, and
mxu_top.function passed lines and branches.

The first mutant run at the top (mxu_top.mutants) caught 25 of 30 mutants
over all modules and 13 of 20 in control logic, against bars of 85% and 70%::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

We answered the survivors with sharper tests. Typed arithmetic cases now
drive every cell and read every row, with FP8 pairs of negative zeros (a sign
inverted in the pair's zero sign survived) and BF16 sums with equal exponents
and opposite signs (an inverted bit of the aligner's comparison survived).
The idle main reset now checks that ``op_ready`` rises at exactly the fifth
``clk`` edge (a lost reset of the ready flag survived, because the bench
allowed twelve edges). A TAP reset in mid-run must now also release
``op_ready`` within 20 cycles, since the reset aborts the run. The second run
passed both bars::

   PASS  mutants      2 of 2 items passed, 412 s

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first
     - 25 of 30
     - 13 of 20
   * - after the new tests
     - passed (85% bar)
     - passed (70% bar)

Remaining survivors
-------------------

The passing tests still left three survivors in the draw over all modules
and six in control logic, so the control draw met its bar with nothing to
spare. These figures come from sign-off's design, bench, coverage and
mutant checks on a clean export of commit 16ebfb3 (output folder
``build/so-bench-before``)::

   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

We answered them with the tests below. To stay within twelve runs, a run can
now name several tests joined by plus signs, and ``hazards`` and ``arith``
share the run ``+test=hazards+arith``. The freed run is
``+test=bist_fault+scan_mode +sram_fault=2:58:41:0``.

Stuck bit in a queue macro
   The macro model takes ``+sram_fault=M:W:B[:V]``, which sticks bit ``B``
   of word ``W`` of queue macro ``M`` at ``V`` (1 if left out) on every
   read. Each instance finds its number in its own path (``u_queue_ram_M``),
   in the RTL and in the netlists alike, so the bench needs no reference into
   the unit and the RTL no parameter. Without the option the model behaves as
   before, and a malformed option stops the run. Queue traffic would read
   the stuck bit too, so the test ``bist_fault`` sends none. It runs the BIST
   twice through the TAP, expects done with the fail flag of macro ``M``
   alone, and then checks that a main reset clears the status. This catches
   the comparator stuck at pass (``u_bist.compare_q`` stuck at 0).

Echo of the register port (``u_sync_seen``)
   With ``clk`` four times as fast as ``reg_clk`` the access side always sees
   the gap that a ``reg_rst_n`` leaves in the request, so the echo matters
   only for a slower ``clk``. The ``reset_reg`` run now ends with a sweep at a
   40 ns ``clk``. A read of ID or a write of SCRATCH is cut by a short
   ``reg_rst_n`` 0 to 39 cycles after it is taken, and the requester holds
   ``reg_req`` through the reset with a read of SCRATCH, which counts as a new
   request. That read must return SCRATCH. Without the echo, the late
   acknowledge of the cut access completed it with the read data of ID, or
   with 0 after a write::

      FAIL at 18290.300 ns, clk edge 3768: read of SCRATCH held through a reset 20 cycles into a read of ID returns 4d580104, expected 3c3c0001

Served flag (``served_q`` inverted, ``!served_q`` stuck at 1)
   Both mutants repeat the access while the request is still high on the
   access side, and only a clear of ERROR shows that. The ``reserved`` run
   now checks that a reserved operation accepted from the cycle in which
   ``reg_ack`` rises is counted, since the clear has taken effect by then and
   a drop in the cycle of the clear counts after it. It also repeats the
   clear during a stream of reserved operations 16 times with ``clk`` 7%
   slower, so that the clear falls at every phase of the two clocks.

``scan_mode`` bypass of the reset synchronizers
   The test ``scan_mode`` holds ``scan_mode`` at 1 in the idle unit.
   ``op_ready`` must then rise at the first ``clk`` edge after ``rst_n``
   instead of the fifth, and a read of SCRATCH held through ``reg_rst_n``
   must be acknowledged as soon as an ordinary read (5 ``reg_clk`` cycles
   here, against 9 without the bypass). After ``scan_mode`` falls, a main
   reset must again take five edges.

The same checks on the current tree (output folder ``build/so-bench``)
passed with these figures::

   PASS  bench        17 of 17 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 494 s
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - 16ebfb3
     - New tests
   * - Mutants, all modules
     - 27 of 30
     - 29 of 30
   * - Mutants, control logic
     - 14 of 20
     - 18 of 20
   * - Branch coverage
     - 93.3%
     - 94.0%
   * - Line coverage
     - 99.0%
     - 99.0%
   * - Twelve runs in sign-off's build
     - 12.4 s
     - 13.1 s

The new branches are the ``scan_mode`` arms of the reset synchronizer.

Sign-off's gate-level check (output folder ``build/so-gatesim``) ran all
twelve runs on the synthesized and routed netlists. The new and changed runs
pass from the all-ones start and from seed2, and on the routed netlist from
seed1 as well. From the other random starts every run, old or new, stopped
on the tile's ``slice_idle`` assertion in the first cycles, as the top's
sign-off record then listed. With the tile's checks started on a reset held
for eight edges (Reset checks record), all 24 gate-level items pass from
every start in the release run.

Three survivors remain:

* the TEST state in the BIST's ``write_enable_q`` stuck at 1. Outside TEST
  the select keeps the BIST's write enable from the macros. In the first
  cycle of TEST the mutant adds one write left over from the last run, and
  the first March element writes that word again before any read, so no
  port shows it;
* the first flop of the TAP reset's synchronizer into ``clk`` stuck at 1,
  which releases the BIST's abort one cycle earlier. ``trst_n`` also clears
  the TAP's request, and the TAP cannot raise another within that cycle;
* one bit of the pair adder's leading-zero count in one cell
  (``u_tile_7``, column 3).

Release candidate
-----------------

The first release run (commit a7a05d3) drew the mutants anew after the RTL
changes of the reset synchronizers and the TAP's reset, and five survived:
the three above (numbered 94, 99 and 3 in that draw) and two new ones.

* Number 19, ``scan_mode`` stuck at 1 at the bypass of the TAP's new
  synchronizer on ``tck``, which lets ``trst_n`` release the TAP at once.
  The bench's TAP model now holds the state in Test-Logic-Reset for the
  four ``tck`` edges after ``trst_n`` rises, and ``+test=reset_tap`` starts a
  data scan as ``trst_n`` rises, which must read zeros. With the TAP wired to
  the raw ``trst_n`` in a scratch copy, the run failed::

     FAIL at  2153.250 ns, clk edge 1723: tdo is 1 in TAP state RUN_TEST_IDLE

* Number 0, the low fraction bit of an E5M2 subnormal stuck at 0 in one
  cell's decoder. The arithmetic cases now set every cell from each E5M2
  subnormal fraction (0.11, 0.10 and 0.01) in both bytes of every row
  element. With the decoder's bit stuck at 0 in every cell of a scratch copy,
  ``+test=hazards+arith`` failed::

     FAIL at  2380.575 ns, clk edge 1904: operation 634 beat 0 lane 0 is 38800000, expected 38c00000

The seven survivors of the release runs were settled later, each by a
bench test or a formal check, in the Mutant survivors of release 1.0
record. That work found three of the explanations below wrong: the top's
number 3 needs a pair sum below 2^14 and not a leading one below bit 36; the
tile's number 8 inverts the clock of the write gate of accumulator 3, not
of an aligner bank; and the tile's number 4 is reachable, since E4M3
products of 143/64 and -144/64 cancel to one unit. The paragraphs below are
kept as they were written for release 1.0.

The leading-zero bit in ``u_tile_7`` needs a pair sum whose leading one lies
below bit 36 of that adder. By our reasoning, two products of one pair
cancel only a few bits in any format, so no operands were found for it; no
search over operands was run. It stays listed with the two unobservable
BIST and TAP mutants. The release run's mutant
figures are in the release record.

The tile's own whole run draws from the tile's RTL alone, and four mutants
survive there, in the release candidate and the release alike (26 of 30
caught, bar 85%; 20 of 20 in control logic):

* number 4, one all-zero flag of the pair's leading-zero count stuck at 1
  (column 1), which needs a pair sum with a long run of leading zeros, as
  the top's number 3 does, and has no test;
* number 8, the clock inverted at the clock gate of one aligner bank
  (column 0). The bank then takes its data at the falling edge, half a cycle
  early. No run reads that bank in a way that shows it, and we did not find
  one, so it has no test;
* number 16, the BF16 choice inverted for the multiplier's zero flag only
  (column 1). We emulated it in every column of a scratch copy and ran five
  more typed BF16 cases with flushed subnormals whose bytes read as nonzero
  FP8 values. Every run passed, so the flag seems to matter only where the
  significand is zero anyway. It has no test;
* number 22, the pair's exponent taken from the FP8 path in BF16 mode
  (column 1). A BF16 product needs no rounding in the pair, so by our
  reasoning both exponents agree. This was not proved.
