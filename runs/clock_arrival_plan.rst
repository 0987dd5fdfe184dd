Clock tree balanced to planned arrivals
=======================================

The tree stage of f2d5e56 put every register of a clock at the same depth,
but not at the same arrival.
On its own placement it spread the registers of ``clk`` from 2.327 to
3.076 ns at the slow corner with placement parasitics, and the first build
of release 1.3 missed setup by 0.244 ns where a settings register in the
centre band launched 0.415 ns after a read pointer in its channel captured.
Three things made the spread.
A gate copy is slower than the branch buffer it replaces, so gated leaves
came later than free ones.
A register behind nested gates sits behind a chain of two copies, so the
BIST engines' registers came last.
Each buffer was sized towards the mean arrival of the registers at its own
depth, and a channel's registers sit one buffer deeper, so no step ever
compared the channels with the centre band.

Fix
---

The physical plan's clock arrival plan section gives the plan and the
stage's steps.
A channel's registers are planned 0.20 ns after the centre band's, since
the paths from the centre band into the read ports are the short ones.
The centre band's arrival comes from the latest leaf buffer, so that delay
is only ever added, and every region must end within 0.10 ns of its plan at
the slow corner, or the stage stops.
Delay goes in at the top of an early subtree, from the root down, as a
delay cell in front of the cell's input.

Trials on the placement of f2d5e56
----------------------------------

Each trial ran the tree stage at eight threads on the same placed database,
which the release build's placement matches cell for cell
(41,359 cells, 56.6%, setup +0.051 ns with ideal clocks).

.. list-table::
   :header-rows: 1

   * - Trial
     - Planned centre band
     - Delay cells
     - Result at the slow corner, placement parasitics
   * - fixed plan of 3.00 and 3.20 ns
     - 3.000 ns
     - 353
     - stopped, centre band 2.866 to 3.233 ns, and ``reg_clk`` delayed to
       3.01 ns since its registers had been planned too
   * - plan from the latest leaf, ahead of the macros' drivers
     - 2.833 ns
     - 259
     - stopped, centre band 2.658 to 3.009 ns, since the macros' drivers
       and the size steps on the mean, both after the delays, moved
       subtrees past the tolerance
   * - plan after the macros' drivers
     - 2.876 ns
     - 287
     - stopped, centre band 2.758 to 3.058 ns, since the size steps still
       came after the delays, and a ``sg13g2_buf_1`` was too long a step for
       the leaves early by less than 0.15 ns
   * - size steps first, each checked on the latest register, and delay
       cells taken back where they overshoot (trial build)
     - 2.876 ns
     - 334
     - passed, centre band 2.779 to 2.955 ns, channels 2.993 to 3.118 ns

The stop fired on the first three trials, which is the check failing on a
bad tree.
A trial between the second and third stopped on a Tcl error, since the walk
below a tree net went on through the macros' outputs once their clock
drivers were in place, and now follows only the clock pins of tree cells.

Placement parasitics against extraction
---------------------------------------

The trial build took the passing tree through routing, the ECO round and
the final stage.
The mean slow-corner arrival of each region at the tree stage and on the
final extraction:

.. list-table::
   :header-rows: 1

   * - Region
     - Tree stage
     - Detailed route
     - Difference
   * - centre band
     - 2.859 ns
     - 2.820 ns
     - -0.039 ns
   * - preset delay line
     - 3.073 ns
     - 3.033 ns
     - -0.040 ns
   * - program delay line
     - 3.076 ns
     - 3.048 ns
     - -0.028 ns
   * - keyer 1's delay line
     - 3.035 ns
     - 2.980 ns
     - -0.055 ns
   * - keyer 2's delay line
     - 3.053 ns
     - 3.030 ns
     - -0.023 ns
   * - keyer 3's delay line
     - 3.077 ns
     - 2.971 ns
     - -0.106 ns
   * - keyer 4's delay line
     - 3.054 ns
     - 2.989 ns
     - -0.065 ns

Keyer 3's and keyer 4's channels came out 65 and 106 ps earlier, against
about 40 ps for the centre band.
Their registers hang on the east half of the trunk.
Stage by stage along the clock path of keyer 3's read pointer, the estimate
read the east trunk buffers and the wire from the channel's mouth buffer to
its group buffer 17 to 40 ps slower each than the extraction, while the
west trunk into the settings agreed within 30 ps.
The estimate's one clock wire resistance, the platform's, stands in for a
trunk that is routed at double width on Metal3 to Metal5, and on the west
trunk it covers detours that the east one does not have.
Halving that resistance put the east path within 21 ps but the west one
85 ps early, so the estimate stays as it is, and the channels' offset of
0.20 ns keeps them after the centre band on the extraction.
A second routing of the same tree at four threads showed the whole tree
80 ps earlier than the first, since the clock port's own net came out at
30 fF in place of 49 fF; that shift is common to every register.

Clock paths of the two endpoints
--------------------------------

On the trial build's detailed route, the path from ``u_settings.reference[1]``
to keyer 1's ``read_pointer[7]`` launches through the west trunk, one
``sg13g2_buf_1`` delay, the settings' write gate copy and a leaf at
2.921 ns, and captures through the east trunk, one ``sg13g2_buf_1`` delay on
the trunk, the channel's mouth buffer, a ``sg13g2_dlygate4sd1_1`` delay and
keyer 1's gate copy at 2.634 ns, both with the 5% derates.
The path from keyer 1's ``write_pointer[0]`` in the centre band to its
``read_enable_low`` launches at 2.851 ns and captures at 2.619 ns.
The derates take about 0.27 ns from every path whose clocks part at the
root's first trunk buffer, and the channel offset gives most of it back.
The first path read -0.962 ns on the route's extraction, since a
``sg13g2_xnor2_1`` in the centre band drove 238 fF into the channel, and
the ECO round's buffer beside that driver repaired it.

ECO round
---------

On the trial build the ECO round first stopped with GRT-0703 while the
resizer removed a buffer and merged the global routes of its two nets.
With buffer removal left out, it strung 28 ``rebuffer`` cells, each a
``sg13g2_buf_1`` driving only the next, on the settings path into keyer 2's
read pointer, which read -0.764 ns on the round's own final extraction.
The round now takes such chains of three or more out again and repairs
setup once more by sizing alone.

.. code-block:: text

   new buffers in chains 28
   [INFO RSZ-0026] Removed 28 buffers.
   [INFO RSZ-0098] No setup violations found
   before: setup 1 hold 0 electrical 23
   after: setup 0 hold 0 electrical 0
   slow: setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.211 ns, TNS 0.000 ns
   fast: setup WNS 2.868 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

``signoff run --only slack,clocks,electrical`` on that final database gave
setup +0.148 ns, hold +0.065 ns, clock skew 0.370 ns and port skew
0.213 ns, with ``clocks`` and ``electrical`` passing, and ``slack`` failing
only on the then stale pending row.

Tree links across rows
----------------------

A delay cell and the cell it feeds, and a chain of gate copies, stand at
one place, and their net carries the trunk rule.
After legalization 29 of these links had their two cells in adjacent rows,
where the router draws the upright run at the default width.
Placing each load beside its driver and legalizing again left 28, and the
search of the driver's row for a free stretch within 20 um then left 7.
The trunk check passed on the trial build's final database without the
links moved (718 trunk nets) and on a routing of the moved links at four
threads (742 trunk nets).

What was not checked
--------------------

The trial build was not a whole sign-off: power, IR drop, equivalence,
DRC and LVS were not run on it, and the release build gives those figures.
The estimate of the clock wires was not refitted to the extraction, so the
tree stage's table and the extracted one still differ by up to 106 ps per
region.
The fast corner has no plan of its own, and the stage does not stop on it.
