Release 1.0 run
===============

Release 1.0 is commit 4a2ed20. A clean clone of that commit, with an empty
build folder on this machine, ran ``make signoff`` and then ``make
handoff``, at the Makefile's 8 threads. ``make signoff`` rebuilt the tile and
the top from their RTL to GDS, ran the whole sign-off run of each level with
``--record``, and then the project's own checks. Both targets ended with exit
status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Took
   * - ``make signoff``
     - 14:17:10
     - 14:51:52
     - 34 min 42 s
   * - ``make handoff``
     - 14:51:52
     - 14:55:45
     - 3 min 53 s

Sign-off
--------

The last lines of the two whole runs::

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, faults, record

"record" is not applicable because ``--record`` wrote the figures into
runs/signoff.csv rather than comparing them; the file committed after the
run holds them. Sign-off's pending list was empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top``
   * - Setup slack, SS
     - +48.0 ps (func), +4,697.7 ps (shift)
     - +252.9 ps (func, mbist), +405.4 ps (shift)
   * - Hold slack, FF
     - +7.2 ps (func, shift)
     - +6.1 ps (func, mbist, shift)
   * - Port registers from their mean, SS
     - 9.0 ps
     - 35.6 ps
   * - Static drop, VDD and VSS
     - 0.255%, 0.242%
     - 1.543%, 1.241%
   * - Power at the workload, TT
     - 5.64 mW
     - 75.27 mW with tiles and SRAMs
   * - Cells, synthesized and routed
     - 12,103 and 12,915
     - 5,909 and 7,776 (unit 102,619 logic cells)
   * - Die
     - 60.318 x 51.84 um
     - 160.974 x 233.28 um
   * - Mutants caught, all and control
     - 26 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 99.0%, 93.9%

The layouts are those of runs tile-r3 and top-r16, which the release run
rebuilt unchanged. The mutant survivors are listed in the bench record. The
first clean run of the release candidate, at commit a7a05d3, gave the same
layouts and the same verdicts; it left mutants 0 and 19 of the top's draw
alive, which the bench of commit 4a2ed20 kills.

Own checks
----------

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, tile and top
     - the frozen outline; tile utilization within 57% to 62%; top 54 items
   * - Scan chains, placed and routed
     - 5 tile chains of 375 or 376 flops; 40 unit chains of 430 to 432
   * - Scan shift, placed and routed netlists
     - tile 5 chains in 632 cycles, unit 40 chains in 688 cycles, no
       mismatch
   * - Memory BIST through the TAP, routed unit
     - clean status 00000001, 645 cycles; with bit 5 of word 37 of macro 1
       stuck at 0, status 00001001, which flags macro 1 alone
   * - Reset cone, synthesized and routed top
     - no reset port reaches a register data pin in func, mbist or shift
   * - Bench in four states
     - all twelve runs pass
   * - Flat timing
     - setup +38.6 ps (func, mbist) and +403.1 ps (shift) at SS, hold
       +6.3 ps at FF in every mode
   * - Clock report
     - ``clk`` port registers 243.7 to 292.0 ps at SS, SRAMs 17.4 to
       37.9 ps ahead of their earliest register
   * - SLVT share
     - tile 7.9%, top 0.3%
   * - Drop tables
     - the sum of both levels at 1.25 times the workload's power is 2.247%
       on VDD and 1.854% on VSS, against 3%

Hand-off
--------

``make handoff`` built the views of both levels in build/handoff/, read
each back and compared the top's Liberty models with its routed timing at
every port and corner (Hand-off record). All 76 read-back and
comparison items passed, and the manifest was written.

Not run
-------

The commit that records these figures (runs/signoff.csv, the generated
tables, the pictures and this record) changes no input of the build, and
was not run again. CI ran on commit 4a2ed20 in a clean clone and passed.
Crosstalk, timing through the SRAMs beyond their typical view, and the
SRAMs' own layout are not checked by any run (integration notes, sections
Estimates and Limits of this release).
