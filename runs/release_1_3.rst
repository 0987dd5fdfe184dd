Release 1.3
===========

Release 1.3 is a power recovery of the block, signed off as the layout of
54de502.
It is to draw at most 106.0 mW at the peak workload, 10% below release 1.2,
which ``signoff/donousa_me.toml`` sets as a goal, with every other target
held.
Its release run is ``make signoff`` in a clean clone of 54de502 with an
empty build folder, at eight threads, which took 100 minutes, ended its
whole sign-off with ``SIGNOFF PASS donousa_me: 29 passed`` and passed all 15
steps.
``signoff run signoff/donousa_me.toml --release`` on the same build, run
from 20e579b, the commit that records the run, ended with ``SIGNOFF PASS
donousa_me: 30 passed``, its record check 18 of 18, and the kit's extra DRC
rules not run over 10,000 cells.
The first two builds of release 1.3 failed, and the clock tree was then
balanced to planned arrivals (``runs/clock_arrival_plan.rst``).
Release 1.2 stays buildable from d9ae064 or any commit up to faafe69.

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
* The tree stage brings every register of ``clk`` to a planned arrival of
  its region, the channels 0.20 ns after the centre band, with delay cells
  at the top of early subtrees, stops where a region leaves the plan by more
  than 0.10 ns, and reports each region's arrivals at the tree, route and
  final stages.
  It moves the two cells of a short tree link into one row.
* The ECO round repairs setup without removing buffers, and takes out again
  the chains of new buffers that the resizer strings on a side path.

Release run
-----------

.. code-block:: text

   SIGNOFF PASS donousa_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift passed: SCAN SHIFT PASS measured lengths 745 746 745 746 745 746 746 62
   clock-trunk passed: CLOCK TRUNK PASS clk 741 nets, 58580.8 um in 7324 segments, 2294 pin tapers
   check-views passed: VIEWS PASS 27 checks
   0 of 15 steps failed

The tree stage set the centre band's planned arrival to 2.876 ns, put in
358 delay cells and left 7 tree links across two rows.
Its regions ended at the slow corner within 2.777 to 2.936 ns in the centre
band and 2.989 to 3.118 ns in the channels, and the macros led their
channels' registers by 1.449 to 1.667 ns.
The ECO round met setup at +0.042 ns and hold at +0.052 ns on its own final
extraction, with no buffer chain to take out, and sign-off read +0.168 ns
and +0.078 ns.
The worst setup path is the recovery of the core reset's second stage from
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2, 7e8eecb
     - First 1.3 build, 0a23bb4
     - Release 1.3, 54de502
   * - power at the peak workload
     - 118.06 mW
     - 85.85 mW
     - 85.93 mW
   * - clock network, registers, logic, macros
     - 37.09, 42.43, 15.40, 23.15 mW
     - 10.26, 37.55, 14.89, 23.15 mW
     - 10.56, 37.49, 14.73, 23.15 mW
   * - mean ``clk`` arrival at the registers, slow
     - 2.881 ns
     - 2.538 ns
     - 2.592 ns
   * - clock skew and port skew, slow
     - 0.484 and 0.175 ns
     - 0.906 and 0.491 ns
     - 0.388 and 0.242 ns
   * - clock pin slew, typical
     - 81.8 ps
     - not recorded here
     - 117.7 ps
   * - setup and hold WNS
     - +0.151 and +0.066 ns
     - -0.244 and +0.074 ns
     - +0.168 and +0.078 ns
   * - ``shift`` setup
     - +0.993 ns
     - not recorded here
     - +0.457 ns
   * - static IR drop on VDD
     - 0.527%
     - 0.516%
     - 0.532%
   * - supply electromigration, highest share
     - 54.3%
     - 41.9%
     - 42.0%
   * - cells and cell area in the final layout
     - 42,898 and 729,075 um2
     - 43,681 and 697,374 um2
     - 43,966 and 697,463 um2
   * - utilization routed
     - 58.6%
     - 57.6%
     - 57.6%
   * - mutants caught, all and control
     - 30 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
   * - verdict of the whole sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` on ``equiv``, ``rtl`` and ``slack``
     - ``SIGNOFF PASS``

The power goal holds with 20.07 mW to spare.
The delay cells and the longer tree added 0.30 mW to the clock network
over the first build.
``runs/power_1_3_groups.txt`` is the power report by design unit and
register group of the release run, written by
``scripts/reports/power_groups.py``.

Arrivals at the tree stage and on the final extraction
------------------------------------------------------

Each region's mean slow-corner arrival of ``clk``, from the tree stage's
and the final stage's ``clock_arrival.txt``:

.. list-table::
   :header-rows: 1

   * - Region
     - Planned
     - Tree stage
     - Final extraction
     - Difference
   * - centre band
     - 2.876 ns
     - 2.849 ns
     - 2.720 ns
     - -0.129 ns
   * - preset delay line
     - 3.076 ns
     - 3.073 ns
     - 2.949 ns
     - -0.124 ns
   * - program delay line
     - 3.076 ns
     - 3.075 ns
     - 2.940 ns
     - -0.135 ns
   * - keyer 1's delay line
     - 3.076 ns
     - 3.036 ns
     - 2.901 ns
     - -0.135 ns
   * - keyer 2's delay line
     - 3.076 ns
     - 3.054 ns
     - 2.988 ns
     - -0.066 ns
   * - keyer 3's delay line
     - 3.076 ns
     - 3.081 ns
     - 2.911 ns
     - -0.170 ns
   * - keyer 4's delay line
     - 3.076 ns
     - 3.057 ns
     - 2.908 ns
     - -0.149 ns

The two do not agree within 50 ps.
About 80 ps of every difference is common to all registers, since the
clock port's own net was routed at 30 fF, where the trial build's came out
at 49 fF, and the tree stage's estimate matched the latter.
The rest is the estimate of the long trunk wires, which reads the east half
slower than the extraction does (``runs/clock_arrival_plan.rst``).
On the final extraction the channels still trail the centre band by 0.18
to 0.27 ns, and the tree stage's stop holds only on its own estimate.

The two endpoints of the earlier misses
---------------------------------------

``report_checks -format full_clock_expanded`` at the slow corner on the
release run's final database and its own extraction, with the 5% derates:

.. list-table::
   :header-rows: 1

   * - Path
     - Launch clock
     - Capture clock
     - Slack
   * - ``u_settings.reference[1]`` to keyer 1's ``read_pointer[7]``
     - 2.807 ns, west trunk, one ``sg13g2_buf_1`` delay, the settings'
       write gate copy
     - 2.543 ns, east trunk with one ``sg13g2_buf_1`` delay, the channel's
       mouth buffer, a ``sg13g2_dlygate4sd1_1`` delay, keyer 1's gate copy
     - +0.806 ns
   * - keyer 1's ``write_pointer[0]`` to its ``read_enable_low``
     - 2.758 ns, west trunk with two ``sg13g2_buf_1`` delays, one before
       keyer 1's gate copy
     - 2.535 ns, as the path above
     - +0.279 ns

Both capture clocks read earlier than their launch clocks in these reports,
which apply the late derate to the launch clock and the early derate to the
capture clock over the whole path below the first trunk buffer, where the
two clocks part.
The first path's slack, -0.962 ns on the trial build's route, came from a
weak driver of a long wire, which the ECO round buffers.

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
No whole sign-off of that build was run.
Until the release run, ``signoff/pending`` held the setup miss and the
clock trunk piece of the first build, and 54de502 removed both rows.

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

Cause of the first two builds' misses
-------------------------------------

The clock tree's skew between the settings in the centre band and the read
ports in the channels limited both builds.
In the first build the failing path's launch clock came through a copy of
the settings' write gate 0.415 ns after its capture clock, and in the
second build the failing path again ran from the centre band into a
channel.
The balanced tree of ``runs/clock_arrival_plan.rst`` removed that skew.

What failed or went unchecked
-----------------------------

* The first build failed ``equiv``, ``rtl`` and ``slack`` in its whole
  sign-off, and its own checks failed as its record shows.
  The second build ran from a kept placement, and only ``slack`` and
  ``routing`` of the sign-off ran on it.
* The tree stage's arrivals and the final extraction's differ by 66 to
  170 ps per region, and the stage's estimate of the clock wires was not
  refitted.
* Mutant 19 survives in the release run as in the first build.
  The project's own proof finds it not equivalent in a BIST run
  (``runs/mutants.rst``), so the locked bench does not catch a real change.
* A fault in the enable logic of a register clock gate cannot be seen from
  scan, since ``test_mode`` holds every gate open (design review row
  DR-32).
* Power is computed at the typical corner only, and the fast corner has no
  arrival plan of its own.
