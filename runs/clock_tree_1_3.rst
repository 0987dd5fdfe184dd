Clock tree of release 1.3
=========================

Release 1.3 must draw 10% less than release 1.2 at the peak workload, and
the clock network drew 37.1 of release 1.2's 118.06 mW.
This record gives the cause of the release 1.2 tree's depth and the tree
that ``flow/cts.tcl`` now builds from the floorplan, both judged at the
clock tree stage.
Every run here is the clock tree stage alone, at four threads, and its
figures come from ``scripts/reports/clock_tree_levels.tcl`` on the stage's
database with placement parasitics, and from the stage's own summary and
log for slack and hold buffers.
No run was routed, and no sign-off run was made.
The report runs from the repository's root on any stage's database, with
``SPEF`` naming a folder of ``slow``, ``fast`` and ``typ`` extractions where
there is one::

    INPUT=build/cts/cts.odb openroad -no_init -no_splash -threads 4 -exit \
        scripts/reports/clock_tree_levels.tcl

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What was run
   * - A
     - the clock tree database of the release 1.2 build (d9ae064), read
       only, with its stage log
   * - A'
     - the final database of that build with its own extraction
       (``SPEF`` set to the build's final folder)
   * - B
     - ``flow/cts.tcl`` of this change on the placement of the release 1.2
       build
   * - C
     - the same script on a placement of the RTL with the 25 added clock
       gates and the spare cells (31 gates in all), made before those
       commits
   * - D, E
     - the tree of 0a23bb4, an earlier state of this script, on the
       placements of runs B and C
   * - 1 to 18
     - earlier states of this script on the placement of run B, in the
       order they ran

Cause of the depth
------------------

The release 1.2 stage ran ``clock_tree_synthesis`` with clusters of 8 sinks
and 100 um between buffers.
The tree builder split the clock in two trees and balanced them.
The six clock gates were the sinks of a tree of their own (depth 4), each
with its own tree below it, and the 2,358 free registers, clustered into
371 leaves, hung on a separate buffer (``clkbuf_regs_0_clk``).
Its H-tree halves the sink region at every level, so six levels of fanout 2
reached the 371 leaves, where three levels of fanout 8 would have done:

.. code-block:: text

   [INFO CTS-0019]  Total number of sinks after clustering: 371.
       Sinks per sub-region: 186
       Sinks per sub-region: 6
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0102]  Path depth 14 - 15

The H-tree's segments run from the centre of all free registers, the whole
core, out to each region and back, 86 wire units of 18 um from the root to a
leaf region.
The distance between buffers put a repeater on them about every 190 um, 71
of them in all and three in a row on the first branch.
The latency balancer then added 23 delay buffers, 2 in front of the free
registers and 21 in front of the gates, and 342 dummy loads evened the loads
of the tree's nets, 309 of them on leaf nets.
Every buffer but 58 was ``sg13g2_buf_16``, since the characterization
chose it for the sinks and for every segment, and the clock port's own net
ran 1,440 um at the default width to the root at the centre of the core.
A free register sat 17 or 18 cells below the port, a gated one 13 to 19.

The report of run A names these cells by level and by cause:

.. code-block:: text

   delay            23  23 sg13g2_buf_16
   split             1  1 sg13g2_buf_16
   repeater         71  71 sg13g2_buf_16
   dummy load      342  61 sg13g2_buf_16, 2 sg13g2_buf_2, 48 sg13g2_buf_8, 63 sg13g2_inv_1, ...
   4 delay buffers from delaybuf_17_clk at level 2: gated branch held back to the free registers
   2 delay buffers from delaybuf_21_clk at level 1: free registers held back to the gated branches
   tree cell           count   total (mW)  internal (mW)
   sg13g2_buf_16        1240       40.711         26.607

None of the tree builder's options changes the halving.
With ``-clk_nets`` on taps of an own trunk, it still builds its H-tree below
each tap, behind a root buffer of its own that the tap drives alone, and it
does not balance gated branches, as the sign-off command's notes on closing
say.
The stage therefore builds the tree itself.

The tree
--------

Every net of the tree has at most 8 loads, the Liberty fanout limit, and
every register of a clock sits at the same depth within the centre band or
within the channels.
From the registers up:

* Leaf buffers drive at most 8 registers of one clock gate and one region
  (a channel or the centre band), within 120 um.
* Branch buffers drive at most 8 leaves within 400 um. Where the leaves are
  gated, a copy of their gate drives at most 8 leaves within 120 um instead,
  with the gate's own enables, so that the gate's weak output drives a short
  wire and gated and free registers sit at the same depth. The gate itself
  serves its first group. Gates and registers are found from the port's net
  by query.
* Group buffers drive at most 8 branches of one region.
* A channel's groups hang on a buffer at the mouth of the gap beside the
  channel, which carries the wire through the gap.
* The trunk along the centre line is an H-tree that halves the groups west
  and east at each level, once more than the fanout limit needs.
* The root buffer stands at the port's end of the centre band, so the port's
  own net is about 350 um long.

A register behind nested gates gets a chain of copies, one of each gate.
A clock of at most 8 leaves and no gate hangs them on its root, as
``reg_clk`` does in run B.
The trunk rule goes to every net above the leaves before the buffers are
sized, and the placement parasitics read it, so each buffer takes the
smallest size whose slew at the slow corner stays within 0.18 ns on a leaf
net and 0.25 ns or 0.20 ns above it.
Two passes then move each buffer a size towards the mean arrival of the
registers at its depth.
Applied to the leaves alone (run 14), they left 0.76 ns between the earliest
and latest register of the centre band, and applied from the trunk down (run
15), 0.56 ns.

Macro lead
----------

A pair's own path from the root is a copy of its gate, a repeater, a second
repeater at the mouth of the gap for a far channel, and a buffer beside the
pins, up to 2.1 mm from the port.
It reaches the pins at 1.3 to 1.6 ns at the slow corner, so the channel's
registers must sit at about 2.5 ns.
With the trunk at the fanout limit's own depth and no mouth buffers (run 6),
keyer 3's pair led its registers by 0.82 ns, with the extra halving alone
(run 11) by 0.84 ns, with the mouth buffers alone (run 10) by 0.89 ns, and
with both (run 12) by 1.07 ns.
The mouth buffer adds a cell above a channel's registers and the extra
halving one above every register, and each of them also serves as a
repeater over its distance.
The channels' registers now sit 0.34 ns later than the centre band's on
average.
Each pair still hangs on the deepest net that leads its channel by 1.05 ns
when its driver is built, the trunk rule on the driver's nets included, and
the stage stops if any pair leads by less than 1 ns once all drivers are in
place.
A root of its own beside the register tree's serves a pair that no net of
the tree can feed, and is removed when no pair takes it.

Failed runs
-----------

Eighteen earlier runs of the stage led to this script.
Run 1 left every gated register on the free clock, because the leaf level
lost the gate of its items, and the report showed no gate below the port.
Runs 1 and 2 sized every buffer to ``sg13g2_buf_2``, in run 1 because the
clocks were still ideal and in run 2 because a resized cell's nets lost
their parasitics until estimated again.
Run 3 also showed that one gate driving leaves spread over the centre band
reached 1.27 ns of slew, hence the span limits.
Run 8 moved leaves up to ``sg13g2_buf_16`` to balance them and reached 1.2 ns
of skew, since each larger leaf slowed the gate copy above it, so leaves now
stop at ``sg13g2_buf_4``.
Run 13 stopped on a lead of 0.920 ns for keyer 3's pair, measured before
the drivers' nets had the trunk rule; the same tree led by 1.065 ns at the
end of the stage, and the drivers' nets now take the rule as they are built.
Run 18 stopped in its reports because the script was replaced while the
stage read it, and its figures are not used.

Before and after
----------------

Latencies and the lead are at the slow corner, hold at the fast corner,
slew at the typical corner, and power from ``report_power`` at the typical
corner with the clocks' activity and the default activity on data.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2, run A
     - This tree, run B
     - 31 gates, run C
   * - cells from the port to a ``clk`` register
     - 17 to 18 free, 13 to 19 gated
     - 8 in the centre band, 9 in the channels
     - 9 and 10
   * - tree cells
     - 1,539: 1,240 ``buf_16``, 56 ``buf_8``, 2 ``buf_2``, 231
       inverters, 10 gates
     - 1,075: 10 ``buf_16``, 38 ``buf_8``, 135 ``buf_4``, 547
       ``buf_2``, 185 ``buf_1``, 160 gates
     - 1,276: 11 ``buf_16``, 34 ``buf_8``, 187 ``buf_4``, 511
       ``buf_2``, 276 ``buf_1``, 257 gates
   * - delay buffers, dummy loads, fanout-1 buffers
     - 23, 342, 71
     - 0, 0, 9
     - 0, 0, 10
   * - clock wire, of it double width
     - 24.5 pF, 11.2 pF on 379 nets
     - 19.0 pF, 8.8 pF on 273 nets
     - 19.8 pF, 9.6 pF on 392 nets
   * - ``clk`` latency at the registers, min, mean, max
     - 2.941, 3.186, 3.410 ns
     - 2.055, 2.453, 2.883 ns
     - 2.327, 2.629, 2.864 ns
   * - ``clk`` latency at the macro pins
     - 2.065 to 2.341 ns
     - 1.418 to 1.632 ns
     - 1.387 to 1.612 ns
   * - skew, slow and fast
     - 0.469 and 0.271 ns
     - 0.828 and 0.339 ns, 0.561 ns in the centre band
     - 0.537 and 0.215 ns
   * - worst clock pin slew
     - 90 ps
     - 120 ps
     - 121 ps
   * - least macro lead, slow and fast
     - 1.011 and 0.382 ns
     - 1.092 and 0.377 ns
     - 1.065 and 0.363 ns
   * - setup WNS and hold WNS after the stage's repair
     - -0.022 and +0.042 ns
     - +0.051 and +0.053 ns
     - +0.051 and +0.052 ns
   * - hold buffers of the stage's repair
     - 566
     - 255
     - 265
   * - clock power, all tree cells
     - 41.8 mW
     - 13.7 mW
     - 14.8 mW
   * - total power at the default data activity
     - 231 mW
     - 202 mW
     - 207 mW

Runs D and E, the tree of 0a23bb4, sized its leaves alone for skew and did
not give the macro drivers' nets the trunk rule while choosing their feed.
On run B's placement it had 0.924 ns of skew at the slow corner, a mean
latency of 2.562 ns, 285 hold buffers and 14.0 mW, and on run C's 0.984 ns,
2.742 ns, 333 hold buffers and 15.1 mW.

The extraction of the release 1.2 build (run A') put its registers at 2.778
to 3.292 ns and its macro pins at 1.856 to 2.144 ns, 0.13 ns and 0.20 ns
earlier on average than the placement estimate of run A.

Nested gates
------------

Runs C, D and E left every register behind a delay line's own gate on that
gate alone, without the keyer's gate above it.
The stage named each item's key by a loop over its gates whose loop variable
was the item's own list of gates, so only the innermost gate reached the
branch level.
The first build of release 1.3 on the tree of 0a23bb4 showed it: sign-off's
``equiv`` found 192 registers of the keyers' delay lines whose next state
differs from the synthesized netlist, and ``rtl`` found the same registers
(``runs/release_1_3_first_build.rst``).
The bench and the gate-level simulation passed, since every keyer is on in
their runs.
With the loop variable renamed, the stage on run C's placement (run F) gave
each of those registers a chain of a keyer gate copy and a copy of its own
gate, and ``signoff run --only equiv,rtl`` on that clock tree database
passed both.
Run F's registers sit at 2.327, 2.635 and 3.076 ns (minimum, mean and
maximum at the slow corner), 0.75 ns of skew, since a register behind a
chain sits one gate deeper, and the stage's repair met setup at +0.051 ns
and hold at +0.049 ns.

What was not checked
--------------------

No tree of this record was routed, extracted or signed off.
The peak-workload power of the first build of release 1.3, whose tree is
that of 0a23bb4, is in its own record.
The clock trunk check needs routed wires, and only the rule's assignment
was seen, on every net above the leaves and on no leaf, macro pin or port
net.
No clock net of runs B and C has more than 8 loads.
The gate copies of run F passed sign-off's ``equiv`` and ``rtl`` on the
clock tree database, and were not put through its structure or crossing
checks.
The skew of run B is larger than release 1.2's, by design between the
channels and the centre band, and the stage's own repair met setup and
hold with fewer hold buffers; the routed timing was not seen.
Sign-off holds the registers on port paths within 0.5 ns of the mean arrival,
and release 1.2's worst was a channel register.
The channels' latest registers sit 0.43 ns after the mean at the slow corner
in run B and 0.24 ns in run C, so a port register there has as little as
0.07 ns in hand; the port skew itself was not measured.
