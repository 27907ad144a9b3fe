Release 1.3.3 run record
========================

Release 1.3.3 is commit 39bbfcb. A clean clone of that commit, with an empty
build folder, ran ``make signoff`` (18:07:51 to 19:49:29, 102 min) and then
``make handoff`` (to 19:52:52), at the Makefile's 8 threads. The run names
are tile-r15 and top-r31 for the levels and flat-10 for the flat timing. The
clone's tree stayed clean, and its runs/signoff.csv was unchanged. CI
(``.ci/run``, empty HOME) passed on another clean clone of the same commit
in 10 min 9 s, beside the release run.

The four whole sign-off runs, all with ``--release`` and comparing the
committed record::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_top: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS mxu_top_900: 32 passed; not applicable: frozen, antenna

The record check compared 19, 19, 20 and 20 figures, all within it. Faults
5 of 5 caught at each top grade. Mutants tile 26 of 30 and 18 of 20, top 29
of 30 and 18 of 20, at both grades (survivors: tile 3, 8, 16, 31, 92, 96;
top 2, 96, 102, all settled in the Mutant survivors record). Coverage tile
100% lines and 99.1% branches, top 99.4% and 94.7%. Tile setup +189.2 ps
at 800 MHz and +50.2 ps at 900 MHz, hold +7.2 ps; top +265.3 and +169.4 ps,
hold +6.7 ps; flat timing +181.5 and +42.5 ps, hold +6.6 ps (shift +406.4
and +267.4 ps). Unit power 63.94 and 70.20 mW; top drop 1.522% and 1.632%
of VDD. ``make signoff`` ended with exit status 0: every own check passed
(survivors' proofs and directed tests, unit BIST, drop tables, reset cone
on the synthesized and routed top, the four-state bench at both periods,
wrap run, floorplan, scan and scan shift, clock report with a spread of
11.2 ps, clock source, SLVT share, flat timing, abstract, clock gates, grade
power), and the crosstalk estimate passed at every level and grade.
``make handoff`` ended with exit status 0.

What changed and why
--------------------

Release 1.3.2's mends of the link and the register port (Release 1.3.2
handshake record) fed the early resets into synchronous logic. The early
outputs of the main and ``reg_clk`` synchronizers fall at any moment of the
cycle, since the port clears the synchronizer's first two flops at once.
``mxu_link`` took ``accept = op_valid && ready_q && early_rst_n`` into the D
pins of ``write_q``, ``drop_q`` and ``ready_q`` and the enable of its clock
gate, and ``mxu_register_port`` took ``take = reg_early_rst_n && ...`` into
``request_q`` and the enables of 40 capture flops. A fall inside those
flops' setup window could leave them metastable or split, which zero-delay
simulation cannot show.

The mend (commit d8bbf15):

* The link accepts ``op_valid`` against its ready flag alone. Its valid,
  write and drop outputs are gated by ``sampled_reset_n``, the output of the
  main synchronizer's first plain flop (``late_first_q``), which samples the
  early reset at the edge that took the operation and has a cycle to settle
  before the queue, ERROR and STATUS take it. An operation taken at an edge
  at which ``op_ready`` showed 0 goes no further. ``op_ready`` is still
  ``ready_q`` gated by the early reset at the port.
* The register port's take uses the late ``reg_clk`` reset, as in release
  1.3.1, so its capture is synchronous. The request passes to ``clk`` as
  ``request_q && reg_early_rst_n`` into the first flop of
  ``u_sync_request``, so a request met by ``reg_rst_n`` is performed with
  its captured fields if that flop took it before the fall, and not at all
  otherwise.

Sign-off's crossings check then found the early ``reg_clk`` reset's two
flops reaching the first flop of ``u_sync_request`` (run top-r29). They are
listed with the reset scheme, whose structure check holds that they reach
only that synchronizer stage (commit 5bd89fa).

The reset cone check
--------------------

``make reset-cone-top`` (scripts/reset_cone.tcl) stopped at the asynchronous
pins that each reset port reaches. It now follows each port's assertion on
from the outputs of every register that the port clears at once, through
gates and further such registers, and fails any register data pin or clock
gate enable (ENA, SE) that it reaches, except the registers that the same
port clears, the first flop of a two-flop synchronizer, and, for ``trst_n``,
the TAP's instruction and data shift registers (commit 5a287f6).

.. list-table::
   :header-rows: 1

   * - Netlist
     - func and mbist
     - shift
   * - release 1.3.2, synthesized (012b0a4)
     - FAIL: ``rst_n`` reaches ``u_link.write_q``, ``drop_q``, ``ready_q``
       and ``u_link.u_clock_gate.icg/ENA``; ``reg_rst_n`` reaches
       ``request_q``, ``write_q``, ``address_q[5:0]`` and ``data_q[31:0]``
       (40 pins)
     - pass
   * - this release, synthesized and routed
     - pass (``rst_n``: 2 registers cleared, 1 synchronizer flop reached;
       ``reg_rst_n``: 2 cleared, 2 synchronizer flops; ``trst_n``: 14
       cleared, 3 synchronizer flops, 36 TAP shift register pins)
     - pass

Tests and faults
----------------

The three directed tests of release 1.3.2 pass on this RTL at 1.25 and
1.111 ns in the simulator (all twelve runs of design.json at both periods,
from unknown start values). The two sign-off faults now take out the new
mends; each fails its test on the RTL of this release:

* ``link_accept_in_reset`` (link outputs without the sampled reset):
  ``ERROR reads 8000000b with rst_n falling 0.10 ns before edge e1 + 1 and
  10 operations transferred, expected at most 8000000a, or 0``;
* ``register_take_in_reset`` (request to clk without the early reset):
  ``SCRATCH reads 5ef01068 after a write raised 0.300 ns into reg_rst_n and
  held for 1 reg_clk edges, expected a10fef97``.

The first development run's mutant draw (top-r30) left control 97 alive,
the link's valid without the sampled reset. ``test_reset_link`` now also
reads STATUS of an idle unit with ``rst_n`` falling 0.1 to 0.45 ns before
e1 + 1, e1 + 2 or e1 + 3 and one operation offered at the first edge after
the fall only (commit bcea728). The mutant fails the trials before e1 + 2 at
both periods (``STATUS reads 00000000 ..., expected 00000001``), and a run
of ``--only bench,mutants`` then gave control 18 of 20 (Mutant survivors
record, section Release 1.3.3).

An RTL probe of ``mxu_register_port`` with its ``reg_clk`` synchronizer
(not committed; ``reg_clk`` at 5 ns, ``clk`` at 1.25 and 1.111 ns, a write
raised before a sampling edge S and ``reg_rst_n`` falling d after S) gave
the interface description's statement: at 1.25 ns, with e1 at S + 0.625 ns,
d of 0.50 and 0.62 ns performed nothing and 0.63, 0.70 and 1.00 ns
performed the write once; at 1.111 ns, with e1 at S + 0.936 ns, d up to
0.70 ns performed nothing and 1.00 ns performed it once.

Crosstalk
---------

The flow keeps 40 ps of hold margin on the scan inputs (commit ac997ec). The
estimate passed at every level and grade, on the development runs (top-r30
with tile-r14) and on the release run with the same figures; the scan inputs
are no longer among the worst, and the worst hold at factor 0 is +1.7 ps at
the top and flat, at both grades, on ``reg_wdata[3]`` into
``u_register_port.data_q[3]`` at the top (release run, func rows; the other
modes give the same hold)::

   Level    Mode  Setup SS x1 Setup SS x2 Change Sign-off setup Hold FF x1 Hold FF x0 Change Sign-off hold
   tile_800 func  189.2       166.4       -22.8  189.2          7.2        5.2        -2.1   7.2
   top_800  func  265.3       260.1       -5.2   265.3          6.7        1.7        -5.0   6.7
   flat_800 func  189.2       166.4       -22.8  n/a            6.7        1.7        -5.0   n/a
   tile_900 func  50.2        27.4        -22.8  50.2           7.2        5.2        -2.1   7.2
   top_900  func  169.4       163.3       -6.1   169.4          6.7        1.7        -5.0   6.7
   flat_900 func  50.2        27.4        -22.8  n/a            6.7        1.7        -5.0   n/a

The V5 cut-spacing fault of run top-r28 (35 ps margin) did not appear:
sign-off's routing and DRC checks passed at both grades.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - tile-r14
     - development sign-off of both tile grades on the rebuilt tile: SIGNOFF
       PASS, record compared, so the tile is unchanged
   * - top-r29
     - first development run of the relaid top (with --record, not kept):
       SIGNOFF FAIL on crossings (the early ``reg_clk`` reset into
       ``u_sync_request``) and on power, drop, levels and goals, which had
       no tile run to read
   * - top-r30
     - development runs of both top grades with --record after the
       crossing was listed: SIGNOFF PASS, setup +265.3 / +169.4 ps, hold
       +6.7 ps; its record is the committed one
   * - tile-r15, top-r31, flat-10
     - the release run above

Weaknesses
----------

* The link's gate reads a first synchronizer stage with a cycle less a
  gate's delay to settle.
* The STATUS trials see a link without its sampled reset only where the
  fall comes before e1 + 2, and only at the phase that zero-delay
  simulation gives; the read's later cycle is not exercised.
* The reset cone check allows the TAP's shift registers by name.
* The register-port probe ran zero-delay RTL; the outcome near e1 rests on
  the synchronizer flop's setup window and was not simulated with delays.
