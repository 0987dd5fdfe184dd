First build of release 1.3
==========================

Release 1.3 is to draw at least 10% less than release 1.2's 118.06 mW at the
peak workload, at most 106.0 mW, with the block signed off at every other
target.
Its first build is ``make signoff`` in a clean clone of 0a23bb4 with an
empty build folder, at the flow's eight threads.
0a23bb4 holds the three changes of the release: clock gates for the register
groups that hold (``runs/power_1_2.rst`` finds them), a clock tree that the
clock tree stage builds from the floorplan (``runs/clock_tree_1_3.rst``),
and spare cells.
The power goal passed at 85.85 mW, 27.3% below release 1.2.
The whole sign-off ended with ``SIGNOFF FAIL`` on ``equiv``, ``rtl`` and
``slack``, so the build is no release.

The ``equiv`` and ``rtl`` failures are a fault of the clock tree stage.
It keyed each register by a loop over its gates whose loop variable was the
register's own list of gates, so a register behind a delay line's own gate
hung on a copy of that gate alone, without the keyer's gate above it.
``equiv`` found 192 registers of the four keyers' delay lines whose next
state differs from the synthesized netlist, exactly the 48 flops of each
line behind its fill count, delay copy and BIST engine gates:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 408 s
           fail registers: 192 of 5292 registers' next states differ from the synthesised netlist:
           g_keyer[0].u_delay_line.fill_count[0], ... and 187 more
   FAIL  rtl          4 of 6 items passed, 704 s
           fail registers: 305 of 5340 registers' next states differ from the RTL: ...
           fail macros: 32 of 3696 macro inputs differ from the RTL: g_keyer[3].u_delay_line.u_ram_low.u_macro/A_BIST_CLK, ...

The bench, coverage and the gate-level simulation passed, since every keyer
is on in their runs, and a register behind an open keyer gate sees the same
edges with or without it.
0349685 renames the loop variable, and sign-off's ``equiv`` and ``rtl`` on
the clock tree database of the corrected stage passed both.
The sign-off run did not show why ``rtl`` also named the keyers' macro clock
pins and the BIST sequencer's registers; they were not looked into apart
from the fault above.

``slack`` failed setup by 0.244 ns in ``func`` and ``bist`` at the slow
corner, on one endpoint, from a register of the settings' reference bus to
keyer 1's read pointer in its channel.
The path's launch clock arrives at 2.874 ns, through a copy of the
settings' write gate, and its capture clock at 2.459 ns, so the tree's
skew takes 0.415 ns from it.
The tree of 0a23bb4 spread the registers' clock arrivals over 0.906 ns
(sign-off's ``clock_skew_ns``), and its port registers came within 9 ps of
sign-off's limit of 0.5 ns from their mean.
The ECO round repaired the route stage's -0.482 ns to -0.295 ns in its own
timing and stopped with ``RSZ-0062``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time (s)
   * - synthesis
     - 40,762
     -
     -
     -
     - 28
   * - placement, ideal clocks
     - 41,359
     - 56.6%
     - +0.051
     - -0.265
     - 187
   * - clock tree
     - 43,034
     - 57.3%
     - +0.049
     - +0.051
     - 255
   * - detailed route, extracted
     - 43,620
     - 57.6%
     - -0.482
     - +0.031
     - 1,609
   * - ECO round, extracted
     - 43,681
     - 57.6%
     - -0.404
     - +0.053
     - 1,449

Power
-----

``scripts/reports/power_groups.py`` on the two whole sign-off runs gives
the power at the peak workload by kind of cell.
Release 1.2's figures are those of its run from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 7e8eecb
     - First 1.3 build, 0a23bb4
   * - power at the peak workload
     - 118.06 mW
     - 85.85 mW
   * - clock network
     - 37.09 mW
     - 10.26 mW
   * - registers
     - 42.43 mW
     - 37.55 mW
   * - combinational logic
     - 15.40 mW
     - 14.89 mW
   * - macros
     - 23.15 mW
     - 23.15 mW
   * - register groups that hold, their flops and their own leaves
     - 806 flops, 4.60 and 3.27 mW
     - 824 flops, 0.57 and 0.13 mW
   * - clock network cells
     - 1,539, 1,240 of them ``sg13g2_buf_16``
     - 1,297: 257 gates, 884 leaf and 134 other buffers, 22 diodes
   * - mean ``clk`` arrival at the registers, slow
     - 2.881 ns
     - 2.538 ns
   * - clock skew, slow
     - 0.484 ns
     - 0.906 ns
   * - port skew against 0.5 ns
     - 0.175 ns
     - 0.491 ns
   * - setup WNS and hold WNS
     - +0.151 and +0.066 ns
     - -0.244 and +0.074 ns
   * - static IR drop, VDD
     - 0.527%
     - 0.516%
   * - cells in the final layout, cell area
     - 42,898, 729,075 um2
     - 43,681, 697,374 um2
   * - utilization placed and routed
     - 56.0% and 58.6%
     - 56.6% and 57.6%
   * - mutants, coverage of lines and branches
     - 30 of 30 and 20 of 20, 98.7% and 97.6%
     - 29 of 30 and 20 of 20, 98.7% and 95.8%

The clock network fell by 26.8 mW, of which the buffers of the new tree
take most: 1,240 ``sg13g2_buf_16`` drew 36.2 mW in release 1.2, and the
whole network of 1,297 cells draws 10.3 mW.
The gates saved 4.9 mW on the registers, whose holding groups now draw
0.70 mW with their own leaves instead of 7.87 mW.
The spare cells add 432 cells, which never switch.

What failed or went unchecked
-----------------------------

``equiv``, ``rtl`` and ``slack`` failed, as above.
Every other check of the whole sign-off passed, the kit's DRC deck in
2,404 s, ``lvs``, ``electrical``, ``clocks``, ``power``, ``ir`` and
``goals`` with the power goal among them.
The project's own checks ran after the sign-off step in the same
``make signoff``, and five of its fifteen steps failed besides the
sign-off step:

.. code-block:: text

   scan-shift passed: SCAN SHIFT PASS measured lengths 745 746 745 746 745 746 746 62, ...
   check-own-faults failed: OWN CHECKS BAD INPUTS FAIL 1 of 4 bad inputs passed a check (build/final/final.v)
   electromigration passed: ELECTROMIGRATION PASS ... highest 41.9% of the DC limit on Metal1 at 1.25 times
   the workload's current, bar 60%
   clock-trunk failed: CLOCK TRUNK FAIL 1 trunk nets miss (u_compositor.u_divide_out.u_clock_gate.u_cell_copy_54_clock);
   clk 373 nets, 60787.1 um in 6564 segments, 1 with 1 narrow segments of 4.2 um in all, up to 0.2 um from a pin, ...
   reports failed: POWER GROUPS FAIL clock net spare_blend0_low_6 is driven through spare_blend0_tielo_6, a sg13g2_tielo, ...
   check-reports-faults failed: REPORTS BAD INPUTS FAIL 1 of 14 cases went wrong
   6 of 15 steps failed

Scan shift, the four-state reset and the netlist BIST passed, and so did the
views, density and electromigration checks with their bad inputs.
The planted closed keyer gate no longer failed the netlist BIST, because it
closed only the gate itself, and the tree had copied that gate to 39 places.
The fault now closes every gate whose enable comes from the target's enable
through buffers, and on this build's netlist the BIST check then fails with
4 of 4 runs wrong, since keyer 3's line then sees no clock at all.
The clock trunk check found one trunk net of a divide-out gate copy with a
single-width piece 4.2 um long at a pin, longer than the 4 um that the check
accepts inside the router's taper region, and its bad-input test failed as a
whole, since it needs a clean database that passes.
That piece was not looked into further.
The power group report stopped on the spare flip-flops, whose clock pins are
tied, and so did its clean case among the report faults; 687ae0f gives the
spare cells a unit of their own, and the report and its ten bad inputs then
passed on this build's sign-off run.
The supply electromigration fell from 54.3% to 41.9% of the limit with the
power.
