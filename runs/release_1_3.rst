Release 1.3
===========

The commits after faafe69 carry release 1.3, a power recovery of the block,
which is not signed off yet.
Release 1.2 stays buildable from d9ae064 or any commit up to faafe69, and
the figures of the README's targets table are its own.
Release 1.3 is to draw at most 106.0 mW at the peak workload, 10% below
release 1.2, which ``signoff/donousa_me.toml`` sets as a goal, with every
other target held.

Changes
-------

* 25 clock gates hold the register groups that keep their value in most
  cycles of the peak workload, the settings banks, the delay lines' copies
  of their settings, fill counts and BIST engines, the compositor's stages
  and the register port, 817 flops in all (``runs/power_1_2.rst`` finds
  them, the specification's clock gate section lists them, and design
  review rows DR-26 to DR-32 work them through).
  ``make clock-gate-proof`` proves each gated group equal, edge by edge, to
  the RTL of release 1.2, and runs in CI.
* The clock tree stage builds the tree itself from the floorplan, with
  leaves of eight registers, gate copies at the branches, a buffer at each
  channel's mouth and an H-tree trunk on the centre line, in place of the
  tool's tree builder, whose H-tree reached the registers through 17 or 18
  cells, 1,240 of them ``sg13g2_buf_16`` (``runs/clock_tree_1_3.rst``).
* Eighteen groups of 24 spare cells, 432 cells in all, stand beside the
  logic that a later metal-only change would touch, as the physical plan's
  spare cell section describes.

First build
-----------

The first build, ``make signoff`` of 0a23bb4 from an empty build folder,
drew 85.85 mW, 27.3% below release 1.2, and passed the power goal, but its
whole sign-off failed ``equiv`` and ``rtl`` on a fault of the clock tree
stage, and ``slack`` by 0.244 ns on a path whose clocks the new tree skews by
0.415 ns (``runs/release_1_3_first_build.rst``).
0349685 corrects the stage.

In that build, mutant 19, keyer 2's BIST port enable held at 1 in its
read-valid decision, survived, since the tool's proof of it stopped at its
depth limit.
Release 1.2's run proved the same change equivalent, and the bench is
locked (``runs/mutants.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, 7e8eecb
     - First 1.3 build, 0a23bb4
   * - power at the peak workload
     - 118.06 mW
     - 85.85 mW
   * - clock network, registers, logic, macros
     - 37.09, 42.43, 15.40, 23.15 mW
     - 10.26, 37.55, 14.89, 23.15 mW
   * - clock network cells
     - 1,539, 1,240 of them ``sg13g2_buf_16``
     - 1,297, 257 of them gates
   * - cells from the ``clk`` port to a register
     - 17 to 18 ungated, 13 to 19 gated
     - 9 to 10
   * - mean ``clk`` arrival at the registers, slow
     - 2.881 ns
     - 2.538 ns
   * - clock skew and port skew, slow
     - 0.484 and 0.175 ns
     - 0.906 and 0.491 ns
   * - setup and hold WNS
     - +0.151 and +0.066 ns
     - -0.244 and +0.074 ns
   * - static IR drop on VDD
     - 0.527%
     - 0.516%
   * - cells and cell area in the final layout
     - 42,898 and 729,075 um2
     - 43,681 and 697,374 um2
   * - utilization placed and routed
     - 56.0% and 58.6%
     - 56.6% and 57.6%
   * - verdict of the whole sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` on ``equiv``, ``rtl`` and ``slack``

Second build
------------

A second build of the corrected flow, in a build folder that kept a
placement with the same inputs instead of an empty one, routed the
corrected tree.
Its detailed route read -0.805 ns in the flow's extraction, and its ECO
round repaired setup to +0.057 ns on the route's extraction but read
-0.220 ns on its own final extraction, with two spacing markers of the
flow's own router check left between a held trunk net at a channel's mouth
and a data wire.
``signoff run --only slack,routing`` on its final layout passed
``routing`` and failed setup by 0.084 ns in ``func`` and ``bist`` on one
endpoint, keyer 1's write pointer in the centre band to its read enable in
the channel, with hold at +0.075 ns.
No whole sign-off of that build was run, so release 1.3 stands with the
setup miss and the clock trunk piece of its first build in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Second 1.3 build, flow of 0349685
   * - setup WNS after the detailed route, flow's extraction
     - -0.805 ns
   * - setup WNS after the ECO round, route's extraction
     - +0.057 ns
   * - setup WNS after the ECO round, its own final extraction
     - -0.220 ns
   * - markers of the flow's router check
     - 2, spacing between a held trunk net and a data wire
   * - sign-off setup WNS, ``func`` and ``bist``, slow
     - -0.084 ns on one endpoint
   * - sign-off hold WNS
     - +0.075 ns
   * - sign-off ``routing``
     - pass
   * - cell area
     - 696,185 um2 (``runs/runs.rst``)

Cause
-----

The clock tree's skew between the settings in the centre band and the read
ports in the channels is the limiting cause, and the power goal is met with
20 mW to spare.
In the first build the failing path's launch clock came through a copy of
the settings' write gate 0.415 ns after its capture clock, and in the
second build the failing path again runs from the centre band into a
channel.
No run of a fix for that skew is recorded yet.

What failed or went unchecked
-----------------------------

* The first build failed ``equiv``, ``rtl`` and ``slack`` in its whole
  sign-off, and its own checks failed as its record shows.
* The second build ran from a kept placement, not from an empty build
  folder, and only ``slack`` and ``routing`` of the sign-off ran on it, so
  its power, equivalence, DRC and LVS are not known.
  No run of the project's own checks on it is recorded.
* The second build's router check left two spacing markers, while
  sign-off's ``routing`` passed on the same layout.
* ``signoff/pending`` holds two rows of release 1.3, the setup miss of its
  first build and its clock trunk piece, with their figures.
* Mutant 19 stands as a survivor of the first build's run.
* A fault in the enable logic of a register clock gate cannot be seen from
  scan, since ``test_mode`` holds every gate open (design review row
  DR-32).
