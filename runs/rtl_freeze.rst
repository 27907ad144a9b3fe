RTL freeze
==========

The RTL is frozen at commit d0c0448. After the freeze, the RTL and the
testbench change only where a sign-off report, a review finding or a failing
test calls for it, and every such change is listed below with its reason and
commit. A patch in eco/ with its own sign-off configuration is kept for
changes asked for as ECOs on a released design; none has been asked for.

The last RTL changes before the freeze, each called for by a sign-off run:

.. list-table::
   :header-rows: 1

   * - Change
     - Run that called for it
   * - The READ_COL slice placed by constant lane indices
     - the tile's first whole run, whose mutant check read the variable
       part-select as a slice with only lane 0 filled
   * - The drain's assertions wait for the early reset too
     - the tile's gate-level runs from random state
   * - The link samples ``op_valid`` against its own ready flag, not gated by
       the early reset
     - the top's crossing check in mbist, which found the asynchronously
       asserted reset at D pins of the link and the BIST controller
   * - The tile's latency assertions wait until the reset has been seen
     - the top's gate-level runs from random state

The outlines followed from the tile's synthesized area at 58% utilization, as
the Tile floorplan and Top floorplan derivations give them. They are frozen
with the RTL: the floorplans take ``W``, ``H``, ``C`` and ``S`` from their
settings, and the floorplan checks fail when the placed netlist no longer
fits them within the utilization band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tile W x H
     - 60.318 x 51.84 um (1,117 sites by 192 rows)
   * - Channel C, row pitch H + C
     - 8.64 um, 60.48 um (315 x 0.192 um)
   * - Spine S
     - 40.338 um
   * - Tile area
     - 3,126.9 um^2
   * - Top die 2W + S by 4H + 3C
     - 160.974 x 233.28 um, 37,552 um^2

From the freeze on, CI also runs sign-off's coverage check, which passed
on the top's bench (lines and branches over 90%).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - The tile's latency checks start after ``rst_n`` has been low for
       eight edges, in place of one
     - the top's gate-level runs from random starts (seed1, seed3), where a
       one-edge reset from the synchronizer's random start value set the
       checks going on random state
     - 043a0a1
   * - Each reset synchronizer's ``scan_mode`` bypass is an instantiated
       inverter and two AO22 cells, kept through synthesis and layout
     - the top's crossing check in mbist, which found ``rst_n`` at BIST D
       pins through the OA222 that synthesis had made of the bypass
     - 043a0a1
   * - The TAP's reset comes from a synchronizer on ``tck``, which asserts
       at once and releases on the fourth rising edge
     - the top's crossing check, which found ``trst_n`` at the TAP's
       registers with no synchronizer once the ``rst_n`` finding was fixed
     - b165dd4
   * - The queue macro's model takes a stuck-bit option; the bench gains the
       tests ``bist_fault`` and ``scan_mode``, an echo-synchronizer sweep in
       ``reset_reg``, a served-flag case in ``reserved``, five ``tck``
       cycles at ``tms`` = 1 after each TAP reset, and the routed unit's
       BIST run
     - mutants that survived the bench (BIST comparator, register-port echo
       synchronizer, ``scan_mode`` bypass), and the acceptance's BIST
       through the TAP on the routed netlists
     - 9cdf97d
   * - The bench's TAP model holds reset for four ``tck`` edges after
       ``trst_n`` rises, ``reset_tap`` scans as ``trst_n`` rises, and the
       arithmetic cases set every cell from each E5M2 subnormal
     - mutants 19 and 0 of the top's draw, which survived the release
       candidate's run
     - 4a2ed20
