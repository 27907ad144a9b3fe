Flat timing record
==================

Sign-off times the top with the tile's Liberty view, so paths inside a tile
are timed there only on the tile's own clock tree. ``make flat-timing`` times
the unit flat instead: ``scripts/flat_timing.tcl`` runs in ``sta``, once per
mode and corner, on the routed netlists of the top and the tile, with the
top's extracted wires and the tile's wires read onto each of the eight tile
instances (``read_spef -path u_tile_N``). It reads the SDC of the top in the
mode given by ``SIGNOFF_MODE``, propagates the clocks and applies 5% derates
on cells and nets and 10% on the SRAMs. Setup is judged at SS and hold at FF.
The sections go to ``build/flat_timing/report.txt``, and a negative slack, a
missing file, an empty section or a net with part of its wires missing fails
the target.

The flows extract one set of wires for each block (the kit has one RC
table), so the same SPEF files serve both corners.

Results
-------

The figures come from the release run (Release 1.0 run record), which ran ``make
flat-timing`` at commit 4a2ed20 on the routed top of run top-r16 with eight
copies of the routed tile of run tile-r3, both rebuilt from a clean
checkout (run flat-2). Each session took about 2 minutes at 4 threads, from
14:41 to 14:52. The first release candidate's run, at commit a7a05d3, gave
the same figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func
     - +38.6 ps
     - +6.3 ps
   * - mbist
     - +38.6 ps
     - +6.3 ps
   * - shift
     - +403.1 ps
     - +6.3 ps

The worst setup path in func and mbist lies inside a tile::

   Startpoint: u_tile_0/column[0].grid_cell.multiply.shift[0]$_DFF_P_
   Endpoint: u_tile_0/column[0].grid_cell.pair.term_exponent[9]$_DFF_P_

The tile's own sign-off reads +48.0 ps there, so the tile's paths lose
9.4 ps of setup under the top's clock tree, which reaches the tile's pin
at 84 to 95 ps at FF and 141 to 156 ps at SS. The worst hold path in every
mode runs from ``reg_wdata[0]`` to ``u_register_port.data_q[0]``, at the
top, where sign-off with the tile's views reads +6.1 ps. In shift the worst
setup path runs from ``rst_n`` to ``op_ready`` under its maximum delay.

Every session found 352 drivers without extracted wires, which are the 44
unloaded outputs of each tile's adder cells, and no driver with part of its
wires missing.

An earlier pair of sessions (run flat-1, on top-r7 and tile-r2) read
+45.9 ps of setup in func and mbist; two of its sessions read a SPEF that
was written anew while they ran and stand for no layout. The release run's
sessions ran on one consistent set of routed netlists.

Failure on a bad input
----------------------

With the tile's SPEF named as ``mxu_tile_FF.spef``, which does not exist, the
script stops before it reads a library::

   FAIL func FF: no extracted wires for FF, build/mxu_tile/final/mxu_tile_FF.spef is missing

and exits with 1.

Not run
-------

Hold at SS and setup at FF are not reported. A copy of the SDC with a cut
clock period was prepared but not run.
