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

Second draw (seed 2)
--------------------

We drew a second set of mutants from the release 1.1 top, whose patched
sources ``make eco-source`` writes, with sign-off's ``--seed`` option::

   signoff run signoff/mxu_top_updates.toml --only mutants --seed 2 -j 8 --out build/g2_mutants
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both bars pass. The run took 402 s on 8 cores. It left nine survivors, four
in the draw over all modules and five in control logic. All of them lie in
1.0 logic, none in the update counter. Four are unobservable, and we proved
this with new checks. The other five can be seen at the ports, and each is
killed by a new directed test. No survivor is left undecided.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutation
     - Method
     - Verdict
   * - all 7
     - mxu_queue.sv line 123: ``!head_command[1]`` stuck at 1 in
       ``read_update``, so the macros are also read when a read command
       issues
     - queue and tile checks, unbounded
     - proved unobservable, with one step by reading
   * - all 11
     - mxu_link.sv line 67: ``room_for_two`` compares with 63 instead of 62,
       so ``op_ready`` stays high one cycle longer while the queue fills
     - directed test ``queue_full``
     - killed by test
   * - all 12
     - mxu_cell_leading_zeros.sv line 15 (pair stage of ``u_tile_3``, column
       0): ``value[19]``, which is sum bit 15, stuck at 0 in its leaf
     - pair stage check, with the align, round and control checks of 1.0,
       unbounded
     - proved unobservable
   * - all 26
     - mxu_cell.sv line 114 (``u_tile_6``, column 1): ``read_value[11]``
       stuck at 0 in ``operand_nan``
     - directed test ``int_nan``
     - killed by test
   * - control 95
     - mxu_bist.sv line 75: ``element_q != 3'd0`` stuck at 1 in ``paired``,
       so the first March element writes every word twice
     - directed test ``bist_length``
     - killed by test
   * - control 99
     - mxu_queue.sv line 123: ``read_update`` stuck at 1, so the queue reads
       the macros in every cycle outside a BIST run
     - queue and tile checks, unbounded
     - proved unobservable, with one step by reading
   * - control 101
     - mxu_bist.sv line 109: ``address_q == 6'd2`` stuck at 1 for ``busy_q``
       alone, so busy falls at the first FLUSH edge instead of the third
     - directed test ``bist_length``
     - killed by test
   * - control 104
     - mxu_top.sv line 560 (patched top): ``link_valid`` stuck at 0 in
       ``unit_empty``, so the BIST can take the macros while the link
       register holds an operation
     - directed test ``bist_takeover``
     - killed by test
   * - control 107
     - mxu_queue.sv line 122: ``!write_command[1]`` stuck at 1 in
       ``write_update``, so read commands also write their fields into the
       macros
     - queue check, unbounded
     - proved unobservable, with one step by reading

The checks and the tests read the patched sources from
``build/mxu_top_updates/src/rtl`` (``SEED2_RTL``), so ``make eco-source``
must run first. Without those sources the targets stop with an error. They
run from the project's root::

   make -f tests/survivors/survivors.mk survivors
   make -f tests/survivors/survivors.mk survivors-seed2-seen-failing
   make -f tests/survivors/survivors.mk survivors-seed2-tests

``survivors`` now also runs the three seed 2 checks. The equivalence checker
was not used, because each of these mutants changes some register, and the
unobservable ones are unobservable only under the unit's own sequencing. The mutants are written
by ``seed2_mutants.py``, either as a copy of the RTL folder with one mutant
in place or as renamed copies of the multiply and pair stages. Like
``mutate.py`` it stops when the RTL text no longer matches. A mutant drawn
in one cell is applied in that cell alone, which the copy finds from its own
instance path, as the macro model does for ``+sram_fault``.

Queue check (7, 99, 107)
~~~~~~~~~~~~~~~~~~~~~~~~

``queue_reads.sv`` reads ``mxu_top`` with the link, the queue and its clock
gates, the issue logic, the spines and the BIST as written. The tiles, the
drain, the register blocks, the TAP, the reset synchronizers and the macros
become free outputs, which is a sound cut. The clock gates run from the
kit's cell model, so the check is multiclock. It assumes that ``scan_en``
and ``scan_mode`` are 0, which Test access, section Shift procedure, requires
in functional use and during BIST, and that the main reset is asserted at
the first edge. A word at a free, fixed address is marked when a queue write
of a read command would put data there, which only mutant 107 does, and is
unmarked by every write of the unit as it is. The check proves:

* ``unmarked_read``: no macro read, by the queue or the BIST, takes a marked
  word.
* ``update_reads``, ``issue_data_read`` and ``spine_data_read``: an update
  always reads the macros when it issues, and spine A's data goes to a tile
  with an update only in the cycle after that update's own read.
* ``compare_data_read``: the BIST compares only in the cycle after its own
  read.

The invariants that make it inductive are the queue's bookkeeping (pointers,
count and head register), the BIST's states, and the link's room. The link
keeps room for the operation it holds and for one more, and the issue logic
never waits three cycles in a row after an issue, so the queue never holds
more than 63 entries.

Result (multiclock): ``successful proof by k-induction``, depth 8, which is
four ``clk`` cycles. The last step is by reading. Mutants 7 and 99 only add
reads, and a read changes nothing but the macro's read register. The reads
whose data is used happen in both designs, at the same address of the same
contents, so the only difference left is spine A's data in cycles without
an update. That is the subject of the tile check. Mutant 107 only adds
writes of marked words, so the macros differ only in marked words, and
since none of them is read, the read data agree in every cycle.

Tile check (7, 99)
~~~~~~~~~~~~~~~~~~

``tile_inputs.sv`` puts spine B copy 0 and a tile behind it twice, with the
same control and, in every cycle without an update, other row and column
data in the second copy. The tile's read, lane and column select are free.
The slices must agree in every cycle. The four stage modules of each cell
are cut, and their outputs are tied together only where both copies gave
them equal inputs. This is sound because each stage module is one rank of
flops loaded at every edge from its own inputs, and A2 also has a
combinational result. The align stage is tied together when the inputs it
selects agree, which are the forward fields with ``forward_select`` and the
accumulator operand without it. Its first statements are that multiplexer,
and we checked this by reading. Without the cut, the same check ran for 30
minutes without a result before we stopped it. The clock gates are the
kit's cells, and ``scan_en`` is 0. Result (multiclock): ``successful proof
by k-induction``, depth 4.

Pair stage check (12)
~~~~~~~~~~~~~~~~~~~~~

``pair_seed2_12`` is the pair stage check of 1.0 with mutant 12, against
``pair_value``. Result: ``successful proof by k-induction``, depth 3. Against
``pair_equal`` it fails at step 2 with an E4M3 NaN pair (``x`` = 1100,
``y`` = 157F, so 0 times NaN). As for top 3, the align, round and control
checks of 1.0 carry the allowed differences to equal accumulator writes.

Directed tests (11, 26, 95, 101, 104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``directed_tb.sv`` (``mxu_directed_tb``) drives ``mxu_top`` at its ports
only and checks every beat against the reference model. It has four runs,
``+test=NAME``:

* ``queue_full``: 300 updates of one accumulator that alternate between INT8
  and BF16, so they issue one in three cycles while the link offers one in
  every cycle. STATUS is read over the register port meanwhile, and its
  occupancy must stay at 63 or below, and all eight rows must read back
  right. Mutant 11 fills the 64th entry. It loses no operation, because a
  write into a full queue would need three cycles in a row without an issue.
  It differs at ``op_ready`` and in STATUS. The interface description,
  section Operand link, leaves this level to the design, so the test pins
  the design's own level, which the queue check proves.
* ``int_nan``: a SET and 257 INT8 updates leave 0xFF800800, a NaN whose
  fraction has bit 11 alone. A BF16 update then reads it as FP32, as the
  specification says under Operations, and must write the canonical NaN.
  Mutant 26 writes -infinity in cell (6, 1).
* ``bist_length``: a BIST run in the idle unit must hold ``op_ready`` low for
  645 cycles, the figure in Test access, section Memory BIST, and must end
  with MBIST_STATUS 0x01.
* ``bist_takeover``: a first run finds the last cycle in which ``op_ready``
  is still high, counted from the ``tck`` edge that leaves Update-DR. The
  second run offers a SET in exactly that cycle. The SET must run before the
  BIST takes the macros. The timing repeats because ``tck`` is 32 ``clk``
  periods, and the test fails if the SET is not accepted in that cycle.

We ran all four in the simulator on the patched RTL and on a copy with each
mutant (``survivors-seed2-tests``), and again as a Verilator build
(``--binary --timing``) with the same results.

.. list-table::
   :header-rows: 1

   * - Tree
     - Run
     - Result
   * - patched RTL
     - all four
     - ``BENCH PASS``
   * - mutant 11
     - ``queue_full``
     - ``STATUS showed 64 queued operations, at most 63 expected``
   * - mutant 26
     - ``int_nan``
     - ``beat 7fc000007fc00000ff8000007fc00000, expected 7fc000007fc000007fc000007fc00000``
   * - mutant 95
     - ``bist_length``
     - ``op_ready low for 709 cycles, expected 645``
   * - mutant 101
     - ``bist_length``
     - ``op_ready low for 643 cycles, expected 645``
   * - mutant 104
     - ``bist_takeover``
     - ``beat 00000000000000000000000000000000, expected 0000002e00000029000000240000001f``

The four unobservable mutants pass all four runs. The tests are not in the
locked bench, so they count in no sign-off run. An ``[[extra_bench]]`` entry
would make the mutant check run them, but a release does not count it.

Failing runs
~~~~~~~~~~~~

``survivors-seed2-seen-failing`` runs each check against an input that it
must reject, as a bounded run that must end in a counterexample. The queue
and tile runs keep only their end property, so that no helper invariant
fails first.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - pair stage check with leaf 8 (sum bit 19) stuck in place of leaf 12
     - ``pair_value`` fails at step 2
   * - queue check with mutant 104's ``unit_empty``
     - ``link_closed`` and ``update_reads`` fail at step 7
   * - queue check with ``scan_mode`` free, ``unmarked_read`` alone
     - ``unmarked_read`` fails at step 7: ``scan_mode`` blocks an update's
       data write, and the update then reads the word a read command left
   * - tile check with ``align_update`` taken out of ``pair_forward``,
       ``same_slice`` alone
     - ``same_slice`` fails at step 17: an update takes a forwarded result
       of a cycle without an update

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - mutant check, seed 2, 8 cores
     - 402 s
   * - ``survivors``, all twelve checks
     - 170 s, of which the three seed 2 checks take 5 s
   * - ``survivors-seed2-seen-failing``
     - 83 s, most of it the tile run
   * - ``survivors-seed2-tests``, simulator
     - 4 s
   * - Verilator build of one tree
     - about 110 s

Not done
~~~~~~~~

* The last steps for 7, 99 and 107 (reads change only the read register,
  and the macros differ only in marked words) were done by reading.
* That each stage module is one rank of flops fed only by its inputs, and
  that the align stage selects its operand at its inputs, was checked by
  reading, not with a tool.
* That mutant 11 never loses an operation is argued above and was not
  checked with a tool. The test checks only the occupancy it reports.
* The directed tests are not in the bench, and the mutant check was not run
  again with them.
* Verilator ran the patched RTL and the five mutants that the tests kill,
  not the four unobservable ones.

Checks on the release 1.2 tile
------------------------------

Release 1.2 splits the M1, M2 and A1 registers of every cell into an integer
and a float half, each on its own gated clock, and gates the slice register.
The survivor checks were written against the 1.1 stages, which loaded at
every edge, and the pair stage checks no longer elaborated
(``port 'clk' does not exist in 'mxu_cell_multiply'``). We brought every
check to the 1.2 RTL. The mutants are unchanged, and ``mutate.py`` and
``seed2_mutants.py`` still find each mutant's text once in the 1.2 sources.
Tile 16 now sits on line 165 of mxu_cell_multiply.sv and tile 22 on line 86
of mxu_cell_pair.sv.

A gated half holds its value while updates of the other class pass, and only
the next half of the same class reads it. The stage checks therefore now
compare each half once it has loaded, and not in every cycle. Where a check
drives a stage module alone, both copies take the same gated clocks, made by
the kit's clock gate model from class flops that free inputs set, so every
enable sequence of the tile is covered. These checks are multiclock now.

.. list-table::
   :header-rows: 1

   * - Check
     - Change for 1.2
   * - pair stage (tiles 16, 22, top 3, seed 2 draw 12)
     - The multiply halves open on free class inputs in any mix of classes
       and formats, and each pair half opens at the next edge, as the tile
       passes its class flops on. ``pair_integer`` compares the integer
       term once the M2 integer half has loaded, and ``pair_equal`` or
       ``pair_value`` the float half once it has loaded. ``clock_steps.v``
       makes ``clk`` change at every solver step. Without it the induction
       failed on a trace in which ``clk`` stayed low for 16 steps.
   * - align stage
     - The A1 halves open on free class flops, and the zero-fraction
       assumption now applies when the float half opens. The operand's
       flags load on the M2 float clock at the same edge as its bits, so
       the assumption still holds. ``equal_integer`` and ``equal_a1`` hold
       once their half has loaded.
   * - round stage
     - None (A2 is still on ``clk``). It now also reads the gate files,
       because they share a source file with the align check.
   * - control at the top
     - New ``input_class``, ``multiply_class`` and ``pair_class``: each class
       flop equals the stage's valid bit and kind. This is what the stage
       checks take for their clocks, and it means that A2 reads the A1 half
       that its own update loaded.
   * - write gate (tile 8)
     - None. The accumulator gates are as in 1.1. In the last step by
       reading, the operand flags now load on the M2 float clock and the
       slice register on its own gate for a read and the clear after it.
       Neither changes the argument.
   * - tile check (seed 2 draws 7, 99)
     - The cut stage outputs are tied half by half, by a flag that only the
       edges of that half's gated clock update, and both copies' stage and
       slice gates must agree. The new ``classes`` invariant ties the class
       flops to the valid bits. Every half must be fed alike at every edge
       at which it loads.
   * - queue, BIST and TAP checks
     - None. They cut the tile or do not contain it.

The tile check's failing run had to change. Taking ``align_update`` out of
``pair_forward`` no longer shows at the slice, because A1 now holds the last
update's values through cycles without an update, so the forwarded result
agrees in both copies. That run passed its 20 steps after 22 minutes. The
failing run now leaves ``scan_en`` free, which opens every gate in cycles
without an update, so that other row data reach the accumulators.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``survivors``, all twelve checks, ``make -j4``
     - all ``DONE (PASS, rc=0)``, 216 s, most of it ``tap_top_99``
   * - pair stage checks, each
     - ``successful proof by k-induction``, depth 8 (multiclock), under 2 s
   * - align stage
     - ``successful proof by k-induction``, depth 6 (multiclock)
   * - tile check
     - ``successful proof by k-induction``, depth 4 (multiclock), 5 s
   * - ``survivors-seen-failing``
     - every run fails, 13 s. Tile 22 against ``pair_equal`` and tile 4
       fail at step 6, the align check without the zero-fraction
       assumption at step 3, and the new run of the control check, with
       ``pair_float_update`` loaded from ``multiply_update``, fails
       ``pair_class`` at step 7
   * - ``survivors-seed2-seen-failing``
     - leaf 8 fails ``pair_value`` at step 6, and the queue runs fail as
       before at step 7. The tile check with ``scan_en`` free fails
       ``same_slice`` at step 13 (multiclock) after 320 s

The new tile run was checked on its own with the commands that the target
runs, and the target's other three runs in one run of the target, so the
target was not run again from start to end after the change. The class
invariants were proved on the unit's control with the cells cut, not on a
cell's gates themselves, which were checked by reading mxu_cell.sv.

Release 1.2 tile
----------------

Release 1.2 splits each cell's M1, M2 and A1 registers into an integer and a
float half, each behind a clock gate whose enable is a class flop of the tile
(``input_*_update``, ``multiply_*_update``, ``pair_*_update``), and puts the
slice register behind a gate enabled by ``slice_enable``. We drew the tile's
mutants three times on the 1.2 tree at 0f9620a, with the default seed and
with seeds 2 and 3, each run in its own folder::

   signoff run signoff/mxu_tile.toml --only mutants -j 8 --out build/h5-mutants
   83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85 %)
     - Control logic (bar 70 %)
     - Run time
   * - default seed
     - 25 of 30, 83.3 %, fails
     - 18 of 20, 90 %, passes
     - 220 s
   * - seed 2
     - 25 of 30, 83.3 %, fails
     - 19 of 20, 95 %, passes
     - 283 s
   * - seed 3
     - 27 of 30, 90 %, passes
     - 17 of 20, 85 %, passes
     - 245 s

In release 1.0 the same draw caught 26 of 30 (start of this record). It now
also draws number 31, a float gate enable, which survives, so with the unit
bench alone the tile's mutant check falls to 25 of 30 at the default seed.
The checks below do not change that figure, because sign-off gives up on
these mutants after its own minute of analysis and counts them as
survivors. The tile's own bench (``tests/tile/tile_tb.sv``, an extra bench
of the tile's sign-off) was added after these draws. It catches tile 4 with
the E4M3 cancellation case of release 1.1, so the whole sign-off run of the
release 1.2 tile (tile-r6) caught 26 of 30. Sign-off notes that the unit
bench alone gives 83.3%, and that this is what binds at a release run
(``--release``), which the project's release runs do not use.

Survivors
~~~~~~~~~

Seven of the nineteen survivors are in the new gating logic or feed it. Six
of these open a float gate more often than the design does (seed 2 113 and
seed 3 102 are the same mutant), and one drops the reset of ``input_read``.
The other twelve are in datapath logic that release 1.2 did not change.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Mutation
     - Logic
     - Verdict
   * - default 31
     - mxu_tile.sv line 49: ``in_valid && in_fmt != FMT_INT8`` stuck at 1,
       so ``input_float_update`` is set in every cycle outside reset and the
       M1 float gate never closes
     - new
     - proved unobservable (``tile_31``)
   * - default 92
     - mxu_tile.sv line 119: ``multiply_float_update`` stuck at 1 in the
       logic of ``pair_float_update``, so the A1 float gate never closes
     - new
     - proved unobservable (``tile_92``)
   * - default 96
     - mxu_tile.sv line 49: ``rst_n`` stuck at 1 for ``input_read``, so
       ``input_read`` keeps no reset
     - 1.1 logic, now also in ``slice_enable``
     - proved unobservable under the reset rules (``tile_96``)
   * - seed 2 113, seed 3 102
     - mxu_tile.sv line 119: the reset value of ``pair_float_update`` stuck
       at 1, so the A1 float gate is open during reset
     - new
     - proved unobservable (``tile_seed2_113``)
   * - seed 3 90
     - mxu_tile.sv line 86: ``rst_n`` stuck at 1 for
       ``multiply_float_update``, which keeps no reset
     - new
     - proved unobservable (``tile_seed3_90``)
   * - seed 3 97
     - mxu_tile.sv line 57: ``in_fmt != FMT_INT8`` stuck at 1, so every
       valid update, INT8 too, opens the M1 float gate
     - new
     - proved unobservable (``tile_seed3_97``)
   * - default 3, 4, 8, 16
     - the release 1.0 survivors tile 22, tile 4, tile 8 and tile 16, with
       the same text (pair and multiply stage logic, the pair stage's leading
       zero count, write gate 3 clocked by ``!clk``)
     - unchanged
     - covered by the release 1.0 analysis above
   * - seed 2 1
     - mxu_cell.sv line 157 (column 2): ``read_exponent[3]`` stuck at 1 in
       ``read_zero``, so an accumulator with a zero exponent is never taken
       as zero
     - unchanged
     - not analysed
   * - seed 2 2, 9, seed 3 21
     - mxu_cell_leading_zeros.sv lines 15 and 21: nodes of the round stage's
       leading zero count (columns 0, 3 and 1)
     - unchanged
     - not analysed
   * - seed 2 14, seed 3 5
     - mxu_cell_leading_zeros.sv line 21: ``upper_zero`` of level 2, node 3
       of the pair stage's count inverted (columns 3 and 2)
     - unchanged
     - not analysed
   * - seed 2 16
     - mxu_cell_round.sv line 57 (column 0): ``exponent_carry[2]`` stuck at
       1 in ``underflow``
     - unchanged
     - not analysed
   * - seed 3 6
     - mxu_cell_round.sv line 74 (column 0): ``sum == '0`` stuck at 0 for
       ``float_zero``, which only the forward flag reads
     - unchanged
     - not analysed

Sign-off set aside, without proof, six draws of the integer class flops
(default 107, seed 2 94, 97 and 101, seed 3 103 and 110), one of a gate's
test enable (seed 2 7) and one constant of the multiply stage (default 23).
The integer ones are the twins of the proved float enables, but we did not
run them through the checks.

It proved six mutants of ``slice_enable`` equivalent (default 100 and 101,
seed 2 103, 104 and 110, seed 3 25). Its proof starts from a state of zeros,
in which the slice register is already clear. Four of them keep the gate open
in every cycle, as release 1.1 clocked the register, which gives the same
slice. Default 101 removes the reset term from ``slice_enable``, and default
100 inverts it. Both leave the slice register holding its power-up value
through the reset. The tile check below starts from any state and rejects
both at step 2, the first that it compares (101 in the seen-failing target,
100 in a scratch run). The gate-level runs from random starts fail on 101 as
well, which is finding P1 of the design review (Release 1.2). Sign-off's
equivalence for these two holds only from a start of zeros.

Tile check
~~~~~~~~~~

``tile_miter.sv`` runs two tiles from the same inputs: the tile as written and
a copy with one mutant. ``tile_enables.py`` writes both copies from the RTL.
The mutant is a text change that the script makes only where the text
matches exactly once, so an RTL edit that moves it stops the check. The
script also turns every clock gate into a clock enable, because the formal
tools treat each flop as clocked in every step. ``gate_enable.sv`` shows that
this is exact: a flop behind the kit's gate model, with its enable from
rising-edge flops and ``scan_en`` at 0, holds the same value as a flop on
``clk`` with the same enable (``successful proof by k-induction``, depth 12,
multiclock).

The copies start with every register equal, at a reset edge, and the check
compares ``out_slice`` and ``scan_out`` in every cycle from the second edge
on. The RTL ties ``scan_out`` to 0, so only the slice can differ. Between the
copies, the check holds that each stage half agrees whenever its class flop
in the tile as written says it holds an update, that a mutant opens a gate at
least as often as the design does, and that the accumulators and the operand
register always agree. With these the induction closes at depth 3.

The check uses a tile of one cell column. The four cells are instances of one
module with the same control, and only their column element differs, which
the check leaves free, so the column that it checks stands for each of them.
With all four columns the induction step of a first trial had not finished
after 25 minutes.

The proofs need the rules below, which the top guarantees to its tiles.

.. list-table::
   :header-rows: 1

   * - Rule
     - Used by
     - Why it holds
   * - ``scan_en`` is 0
     - every check
     - functional operation, as sign-off holds it
   * - An update that takes A2's forwarded result is of the same kind, INT8
       or float, as the update that produced it
     - the float gate mutants
     - the issue logic keeps updates of different kinds to one accumulator
       three cycles apart, and the control check at the top proves
       ``forward_kind`` for every tile (passed again on the 1.2 tree)
   * - A reset lasts two edges at least, and ``in_valid`` and ``in_read``
       are low at the edge after a reset edge
     - ``tile_96``
     - the tile's ``rst_n`` is the late output of the main reset
       synchronizer, two plain flops behind an early flop that stays low
       for two edges after any assertion, and spine B's valid and read flops
       are cleared by the same reset. ``reset_rules.sv`` proves both for
       ``scan_mode`` at 0, from the fifth edge after power-up, with
       ``reset_n`` asynchronous (PDR, multiclock)

The forward rule matters because a float update reads the forward flags,
which come from the A1 float half in every cycle. A mutant that opens the
float gates during INT8 updates fills that half with other values than the
design keeps there, so a float update that forwards from an INT8 update sees
other flags. An INT8 update and a BF16 update of one accumulator two cycles
apart, followed by a read, show the difference at ``out_slice``. The reset
rules matter for ``tile_96``: with a reset of one edge and a read offered at
that edge, the mutant loads the read that the design drops.

Results
~~~~~~~

Run from the project's root, the proofs took 227 s with ``-j 3``::

   make -f tests/survivors/survivors.mk gate_enable reset_rules tile_31 tile_92 tile_96 \
     tile_seed2_113 tile_seed3_90 tile_seed3_97
   make -f tests/survivors/survivors.mk survivors-gates-seen-failing

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - gate_enable
     - ``successful proof by k-induction``, depth 12 (multiclock)
     - 1 s
   * - reset_rules
     - ``Property proved`` (PDR, multiclock)
     - 1 s
   * - tile_31
     - ``successful proof by k-induction``, depth 3
     - 74 s
   * - tile_92
     - ``successful proof by k-induction``, depth 3
     - 47 s
   * - tile_96
     - ``successful proof by k-induction``, depth 3
     - 150 s
   * - tile_seed2_113
     - ``successful proof by k-induction``, depth 3
     - 176 s
   * - tile_seed3_90
     - ``successful proof by k-induction``, depth 3
     - 63 s
   * - tile_seed3_97
     - ``successful proof by k-induction``, depth 3
     - 71 s

The second target runs each check against an input that it must reject and
fails unless the run ends in a counterexample. The tile checks run bounded
from reset, to depth 12, with only their output properties, so each failure
is a difference at ``out_slice``. It took 65 s.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``slice_enable`` without its reset term (default 101, finding P1),
       in place of draw 92
     - ``equal_slice`` fails at step 2
   * - ``pair_float_update`` loaded from ``multiply_integer_update``, in place
       of draw 92
     - ``equal_slice`` fails at step 7
   * - ``tile_96`` without the reset rules
     - ``equal_slice`` fails at step 3
   * - ``tile_92`` without the forward rule, with an INT8 and a BF16 update
       of accumulator 0 two cycles apart and a read
     - ``equal_slice`` fails at step 9
   * - ``gate_enable`` with ``scan_en`` free
     - ``same_word`` fails at step 3
   * - ``reset_rules`` with ``scan_mode`` free
     - ``two_edges`` fails at step 11
   * - ``reset_rules`` with spine B's read flop left out of the reset
     - ``quiet_after_reset`` fails at step 11

Outside the new logic
~~~~~~~~~~~~~~~~~~~~~

Default draws 3, 4, 8 and 16 are the release 1.0 survivors tile 22, 4, 8 and
16. Release 1.2 changed none of their logic, only the clocks of the stage
registers around it, so the analysis above covers them. Tile 4 still
survives because its test was not added to the bench. For tile 8, the M2
float half now also samples accumulator 3, through ``operand_zero``,
``operand_infinite`` and ``operand_nan``. The forward multiplexer replaces
these flags together with the operand whenever write gate 3 is open for a
non-SET update in M1, so the argument for the operand register holds for
them too (by inspection). At 0f9620a the pair stage, align and round checks
of tiles 16 and 22 stop at elaboration (``port 'clk' does not exist in
'mxu_cell_multiply'``), because the stages now take two gated clocks, so we
did not rerun them.

The survivors of seeds 2 and 3 in the datapath (seed 2 draws 1, 2, 9, 14 and
16, seed 3 draws 5, 6 and 21) were not drawn in release 1.0, and no analysis
covers them. They are in logic that is the same as in release 1.1.

Not done
~~~~~~~~

* The tile checks cover one cell column and rest on the four cells being
  alike. A trial with all four columns had not finished its induction step
  after 25 minutes.
* The tile checks start both copies alike at the first of two reset edges.
  After power-up the reset synchronizer's flops are random, so the tile can
  see up to four edges of random reset level first, and a mutant may then
  store other power-up values than the design. The accumulators hold no
  defined value before their first SET in either case.
* The integer class mutants that sign-off set aside, and the datapath
  survivors of seeds 2 and 3, were not analysed.
* The release 1.0 checks of tiles 16 and 22 were not rerun on the 1.2 tree.
