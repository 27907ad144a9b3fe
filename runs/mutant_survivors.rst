Mutant survivors of release 1.0
===============================

Sign-off's mutant check left seven survivors in the release runs: numbers 3,
94 and 99 in the top's draw and 4, 8, 16 and 22 in the tile's draw, which
runs through the top's bench. We repeated both draws on the release tree and
got the same seven::

   signoff run signoff/mxu_tile.toml -j 4 --only lock,design,bench,mutants --out build/signoff/tile.mut
   86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   signoff run signoff/mxu_top.toml -j 4 --only lock,design,bench,mutants --out build/signoff/top.mut
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

For each survivor we either wrote a bench test that kills it, or checked
with SymbiYosys that no port can see it. The checks live in tests/survivors
and run from the project's root::

   make -f tests/survivors/survivors.mk survivors
   make -f tests/survivors/survivors.mk survivors-seen-failing

The first target runs every proof and fails unless each one ends in
``DONE (PASS, rc=0)``. The second runs each check against an input that it
must reject and fails unless each run ends in a failed assertion. The
mutated modules are made from the RTL by ``mutate.py``, which stops when its
text no longer matches, so a later RTL edit cannot silently leave a check
without its mutant. The equivalence checker was not used.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutation
     - Method
     - Verdict
   * - tile 4
     - mxu_cell_leading_zeros.sv line 21, level 4 node 0 (pair stage,
       column 1): the lower half's all-zero flag (sum bits 19 to 12) stuck
       at 1
     - bench test
     - killed by test
   * - tile 8
     - mxu_clock_gate.sv line 9: ``clk`` inverted at pin CLK of the tile's
       ``write_gate[3]``, so accumulator 3 of every cell is written at the
       falling edge
     - three checks, unbounded
     - proved unobservable, with one step by inspection
   * - tile 16
     - mxu_cell_multiply.sv line 151 (column 1): ``is_bf16`` inverted for
       ``term_zero`` alone
     - pair stage check, unbounded
     - proved unobservable
   * - tile 22
     - mxu_cell_pair.sv line 79 (column 1): ``format == FMT_BF16`` stuck at
       0 for ``term_exponent`` alone
     - four checks, unbounded
     - proved unobservable
   * - top 3
     - mxu_cell_leading_zeros.sv line 21, level 1 node 6 (pair stage of
       ``u_tile_7``, column 3): ``!sum[14]`` stuck at 0
     - four checks, unbounded
     - proved unobservable
   * - top 94
     - mxu_bist.sv line 148: ``state_q == TEST`` stuck at 1 in
       ``write_enable_q``
     - BIST check, unbounded
     - unproved (one queue property is assumed)
   * - top 99
     - mxu_reset_sync.sv line 25 in ``u_reset_sync_tap``:
       ``early_first_q`` stuck at 1 at the input of ``early_second_q``
     - multiclock check, bounded
     - unproved (bounded, under a clock assumption)

The bench record's notes on three of these do not hold. Number 8 is the
tile's accumulator clock gate for accumulator 3 and not an aligner bank.
``column[0].grid_cell.align.clk`` is only one of the names of ``clk``.
Number 3 needs a pair sum below 2^14, not a leading one below bit 36.
Number 4 needs a sum whose leading one is in bits 19 to 12, which E4M3 can
produce, so the claim that a pair cancels only a few bits is wrong.

Tile 4: the test
----------------

E4M3 significands multiply exactly into the pair's 8-bit window, and
11 x 13 = 143 against 12 x 12 = 144 cancels to one unit. With equal
exponents and opposite signs the sum is ``1 << 19``, so the lower half of
the leading-zero tree decides the count. The mutant then counts 28 zeros
instead of 8. The test sets accumulator 0 of every cell from
``x = BC3B, y = 3C3D`` and from the swapped order ``x = 3BBC, y = 3D3C``.
Both give -2^-6 (``BC800000``). It is a patch to ``tb/mxu_tb_tests.sv`` of
two ``typed_case`` lines in ``test_arith``, so it runs in the existing run
``+test=hazards+arith`` and the bench keeps twelve runs.

We ran ``+test=hazards+arith`` in the simulator on three scratch copies of
the tree (``make -f tests/survivors/survivors.mk survivor-bench TREE=...``).
The mutant copy makes the change in the column 1 pair stage only, as the
draw does. A Verilator build (``--binary --timing``) of the clean and mutant copies
gave the same two results, with the same first failing line.

.. list-table::
   :header-rows: 1

   * - Tree
     - Result
   * - clean RTL, new test
     - ``BENCH PASS``
   * - mutant, 1.0 bench
     - ``BENCH PASS`` (the mutant survives, as in the draw)
   * - mutant, new test
     - ``FAIL at 2605.575 ns, clk edge 2084: operation 764 beat 0 lane 1 is 00000000, expected bc800000``

The pair stage check below also rejects this mutant with an E4M3
counterexample, which is its own failing run.

Pair stage check (tiles 16, 22 and 4, top 3)
--------------------------------------------

``pair_stage.sv`` puts the cell's multiply and pair stages side by side, as
written and mutated, and feeds both the same elements and formats. The pair
stage takes the format one edge later, as the tile does. Elements and
formats are free in every cycle, and the checks start once both stages are
full. There are two checks:

* ``pair_equal``: every M2 output is equal. This is used for tile 16.
* ``pair_value``: the flags, the sign and the integer term are equal. A NaN
  or infinite term can differ in significand and exponent, and a zero term
  with a zero significand can differ in its exponent. This is used for
  tile 22 and top 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - pair_tile_16 (``pair_equal``)
     - ``successful proof by k-induction``, depth 3
   * - pair_tile_22 (``pair_value``)
     - ``successful proof by k-induction``, depth 3
   * - pair_top_3 (``pair_value``)
     - ``successful proof by k-induction``, depth 3
   * - tile 22 against ``pair_equal``
     - fails at step 2, since a zero BF16 term gets the exponent ``exponent - 27``
   * - tile 4 against ``pair_value``
     - fails at step 2, with an E4M3 pair

For tile 16, BF16 terms are never affected because the high-byte decoder
reports zero in BF16, and an FP8 term is affected only for one zero product
and one nonzero product, where the pair's sign logic ignores the flag. For
top 3, the check found the two ways in which an FP8 pair sum falls below
2^14: exact cancellation to zero (for example E5M2 ``583C`` times
``8118``), and a NaN pair with one zero product. Both are allowed
differences of ``pair_value``.

Align and round checks (tile 22, top 3)
---------------------------------------

``align_round.sv`` holds two checks. Each puts two copies of one stage side
by side, with one accumulator and forward operand shared by both copies.

* ``align_stage``: the terms differ as ``pair_value`` allows. The A1
  registers must then agree, except for the exponent beside a zero sum and
  for sum, sign and exponent of a NaN or infinity, and the integer sum must
  agree always.
* ``round_stage``: the A1 registers differ as the align check allows. The
  accumulator write and the forward register must agree, and the forward
  flags must agree after a float update.

Both were proved by k-induction at depth 2. They assume that a zero float
operand has no fraction bits. For the accumulator this follows from the
cell's operand register, which clears them for a float update, and from
SET, which starts from a signed zero. For the forwarded operand it holds
when the producer is a float update, and the control check proves that a
float update forwards only from a float update. Together with the pair
stage check, this means that the accumulator writes of the mutant and the
original agree in every cycle, so their accumulators agree at every port.
We chained these checks by hand. No single check covers the whole cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - align_stage
     - ``successful proof by k-induction``, depth 2
   * - round_stage
     - ``successful proof by k-induction``, depth 2
   * - align_stage without the zero-fraction assumption
     - fails at step 1 (``equal_a1``)
   * - round_stage with the exponent allowed to differ beside a nonzero sum
     - fails (``equal_result``)

We first tried one check over the whole update pipeline (multiply to
round, the forward loop included). It ran for 30 minutes without a result,
so we split it into these stages.

Control check at the top (tiles 8, 22, top 3)
---------------------------------------------

``tile_control.sv`` is bound into ``mxu_tile`` and checks two of the issue
logic's rules at every tile of the unit:

* ``read_after_write``: a read never samples an accumulator at the edge
  that writes it. The issue logic lets a read follow an update of its
  accumulator by three cycles, and the mutant of tile 8 differs only for
  two.
* ``forward_kind``: an update that takes A2's forwarded result is of the same
  kind, INT8 or float, as the update that produced it.

The check reads ``mxu_top`` with every block but the issue logic, spine A,
the spine B copies and the tiles' control replaced by free outputs (queue,
link, drain, register port, registers, TAP, BIST, reset synchronizers,
cells, clock gates). This is a sound cut, because free outputs cover
everything those blocks can do. The main reset is free after one asserted
cycle at the start. The design's own concurrent assertions are left out of
this model, because the formal frontend cannot read them. They stay in
simulation. Result: ``successful proof by k-induction``, depth 10, for all
eight tiles. With the read and kind hazards removed from a copy of
``mxu_issue``, it fails at step 8 (``u_tile_7.control_check.read_after_write``).

Tile 8: the write gate
----------------------

``write_gate.sv`` puts a write gate and an accumulator bit beside the same
gate with ``clk`` inverted, using the kit cell's function from
``tb/cells``. Enable and data come from rising-edge flops, as
``write_enable`` and ``result`` do. With ``scan_en`` at 0 (its value
outside shift), the mutated word already holds the written value while
``clk`` is low, and both words agree while it is high. Result (multiclock):
``successful proof by k-induction``, depth 12. With ``scan_en`` free, it
fails at step 2.

The mutant can therefore differ only in what a rising edge samples from
accumulator 3 while write gate 3 is open. There are two such samplers. The
slice register loads only for a read, which ``read_after_write`` excludes.
The M2 operand register loads in every cycle, but when write gate 3 is open
and M1 holds a non-SET update of accumulator 3, ``pair_forward`` is set
(mxu_tile.sv line 111), and A1 takes all four operand fields through the
forward multiplexer. Its operand is otherwise consumed only by an update
in M1, so the value is not used. We checked this last step by reading the
RTL, not with a tool.

Top 94: the BIST write enable
-----------------------------

The mutant also raises the write enable outside TEST. The queue's select
passes it to the macros only in TEST and FLUSH, so it adds one write in the
first TEST cycle, with the address and data computed in DRAIN.
``bist_write.sv`` runs both controllers from the same inputs and marks a
word at a free, fixed address when the mutant writes it and the original
does not. It checks that the outputs other than the write enable agree,
that the mutant only adds writes, that the BIST never reads a marked word,
and that a finished run leaves none. Several invariants (equal states,
counters in FLUSH, the marked word lying ahead of the first March element)
make it inductive. Result: ``successful proof by k-induction``, depth 20,
from a start of zeros. A copy with ``data_q`` stuck at 1 fails at once.

A run aborted in the first TEST cycle can still leave one marked word in a
macro. It cannot be seen only if the queue never reads a word that it has
not written since the BIST released the macros. This holds because the
BIST takes the macros only from an empty queue and the queue reads only
entries it has written. That queue property was not checked formally, so
number 94 stays unproved.

Top 99: the TAP reset into clk
------------------------------

The mutant releases the BIST's abort one ``clk`` edge early after
``trst_n`` rises. ``tap_abort.sv`` runs the synchronizer and the BIST as
written and mutated from the same ``trst_n``, ``rst_n`` and request, with
``trst_n`` asynchronous (multiclock). It assumes that the TAP's request is
low while ``trst_n`` is low and for the first two ``clk`` edges after
``trst_n`` rises. Under that assumption all BIST outputs agree. Result:
``PASS`` in bounded mode at depth 60 of the multiclock step, which is at
most 30 ``clk`` cycles from power-up. With one quiet edge instead of two it
fails at step 7, so a request raised in the first ``clk`` cycle after the
reset would show the mutant.

The assumption rests on the clock ratio. The TAP leaves reset on the fourth
``tck`` edge after ``trst_n`` rises, and it then needs an instruction scan
before an Update-DR of MBIST_START can raise the request. That takes more
than two ``clk`` edges at any ``clk`` period below 2.5 ``tck`` periods, and
the design clocks (1.25 ns against 40 ns) are far inside this. The TAP's
side was not checked with a tool, and the check is bounded, so number 99
stays unproved. A test cannot reach it with the specified clocks.

Not done
--------

* The queue property that number 94 rests on was not checked.
* The TAP's request delay after ``trst_n`` and an unbounded version of the
  check for number 99 were not done.
* For tile 8, the use of the operand register under forwarding was checked
  by inspection only.
* The new test was not run in sign-off's mutant check, since the 1.0 bench
  stays unchanged. It was run on scratch copies in the simulator and in
  Verilator.
