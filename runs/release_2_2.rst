Release 2.2
===========

Release 2.1 has two faults that need a new layout.
A register read in flight when ``rst_n`` asserts can return 0x0000, and the
nets of the ``clk`` and ``reg_clk`` ports run at single width from the pin
to the root buffer, against the requirements' double-width clock trunk.
Release 2.2 mends both, and its flow also holds every net to a slew of
1.0 ns in the electrical repair, which closed a setup miss that the new
netlist met on the settings' reference select.
Release 2.2 is built by ``make signoff`` from commit 4896ef5 and is signed
off.
This record gives the causes, the mends, the flow runs on the way and the
release run.

Every flow run below ran ``make -C flow`` or ``make signoff`` at eight
threads in a clean clone, the trial of 4896ef5 from an earlier synthesis
netlist as the release run gives.

Read in flight at a core reset
------------------------------

``u_settings.read_data`` was cleared by the asynchronous core reset
together with the core's acknowledge.
When the reset came after the port's acknowledge synchronizer had taken the
acknowledge, ``complete`` still fired, and ``reg_rdata`` loaded the cleared
read data.
The bench's ``+test=core_reset`` sweeps a core reset of two ``clk`` cycles
across a read of keyer 1's ``GAIN`` in flight.
On release 2.1's RTL it fails:

.. code-block:: text

   ERROR at 48453.3 ns: a read with a core reset 26 cycles after it was posted returns 0x0000
   ...
   ERROR at 52053.3 ns: a read with a core reset 31 cycles after it was posted returns 0x0000
   FAIL  bench        15 of 16 items passed, 35 s

The first mend took the reset off the read data and kept its clock gate
closed in reset, and the bench then passed 16 of 16 runs.
An RTL probe then swept the reset's start over the whole transfer in 0.25 ns
steps, with pulses of 3, 6.734, 13.5 and 15 ns and 27 phases of ``reg_clk``.
It found a second path to the same hazard.
The reset still cleared the core's request synchronizer and acknowledge,
so the core served the read again after the reset and loaded the default
0x0100 into the read data while the port captured on its old acknowledge.
That load fell from 119.8 ns before to 13.3 ns after the port's capture
edge, the closest 0.078 ns after it.
0x0298 and 0x0100 differ in five bits, so a capture inside the setup window
of ``reg_rdata`` could return any of 32 values, which RTL simulation never
shows.

The core's side of the handshake now has no core reset.
The acknowledge is ``request_sync && (acknowledge || reset_n)``, so in reset
it lets an acknowledged request fall and raises no new one, and an access
needs ``reset_n`` high.
The same probe on afe6792, 116,748 cases at 25 MHz and 13,692 at 10 MHz,
found one service of every read, no change of the read data between that
service and the capture edge, and only 0x0298 or 0x0100.
A read posted during the reset, or whose reset spans its posting, returned
0x0100, and a write with a reset across it either landed or was lost with
the reset.
The bench passes 16 of 16 runs, ``mutants`` 2 of 2 with survivor 19 alone,
and ``coverage`` 3 of 3.
``make clock-gate-proof`` passes, with the same change applied to the
ungated side by ``tests/clock_gate_proof/core_reset_handshake.patch``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Read data without reset
     - Handshake without reset, afe6792
   * - ``+test=core_reset``, 48 offsets
     - fails at offsets 26 to 31 with 0x0000
     - passes
     - passes
   * - loads of the read data between service and capture, RTL probe
     - not probed
     - a second service, 119.8 ns before to 13.3 ns after the edge
     - none in 130,440 cases

Clock port nets
---------------

The tree stage gave the trunk rule only to nets without a port, the ECO
round skipped nets with a port the same way, and the trunk check left the
port's own net out of the trunk that it judged.
The check also counted an antenna diode as a load that ends the trunk, so
it left out ``reg_clk``'s port net, which carries ``ANTENNA_91``, and nine
``clk`` trunk nets with diodes.
The port nets now take the rule in the tree stage, and the check judges
them with the port pin's taper region.
On release 2.1's final layout, rebuilt from 399d588, the check fails:

.. code-block:: text

   trunk net FAIL clk (clk): no non-default rule, 2 of 3 segments under twice the default width, 345.8 um in all, ...
   trunk net FAIL reg_clk (reg_clk): no non-default rule, 3 of 4 segments under twice the default width, 345.9 um in all, ...
   CLOCK TRUNK FAIL 2 trunk nets miss (clk reg_clk); clk 636 nets, 67911.3 um in 7736 segments, ...

The first layout run with the port rule, of 50ce91c, which holds only the
first read data mend, was stopped after detailed routing to free the cores.
Its routed database passes the check:

.. code-block:: text

   CLOCK TRUNK PASS clk 661 nets, 69759.7 um in 8170 segments, 2290 pin tapers of 2940.0 um in all;
   reg_clk 8 nets, 1167.9 um in 135 segments, 33 pin tapers of 37.4 um in all

Both port nets run at 0.4 um from the pin to the root buffer, and only the
last 1.68 um at the root buffer's input pin is at 0.2 um.
The detailed routes had no DRC marker and no antenna violation, setup
+0.090 ns and hold +0.018 ns at the fast corner, against release 2.1's
+0.137 ns and +0.029 ns at the same stage.
The release run's final layout passes the check too:

.. code-block:: text

   CLOCK TRUNK PASS clk 737 nets, 69296.5 um in 8266 segments, 2489 pin tapers of 3041.2 um in all;
   reg_clk 5 nets, 915.9 um in 89 segments, 19 pin tapers of 29.5 um in all;
   narrowest 0.200 um on Metal2 (1.00 times default) in clk_root (build/final/final.odb)

The check passes a piece at the default width only inside a pin's taper
region.

Flow stops on the new netlists
------------------------------

The first run of 9b03b2b stopped in placement on
``scan chain 7 visits u_preset_delay centre, not its plan centre``.
The placer had put a ``reg_clk`` register into the preset delay line's
channel, and chain 7's plan held the centre band alone.
Chain 7 now takes a slice's plan over the regions of its registers.
In the run of 50ce91c it visited the preset channel and then the centre
band, with a longest hop of 323.6 um against the bound of 364.6 um.

The run of 4cf95a0, the netlist with both read mends, stopped in the tree
stage:

.. code-block:: text

   lateness after the plan, centre: -0.098 -0.028 0.062 ns
   lateness after timing repair, centre: -0.101 -0.021 0.065 ns
   Error: cts.tcl, 16 clock arrival outside the plan: centre 2.749 to 2.915 ns

The plan adds a delay cell only where a subtree's mean is early, so single
early registers stood up to 0.098 ns early, and timing repair moved one by
another 3 ps.
A subtree whose earliest register is more than 0.07 ns early now takes the
largest delay cell that keeps its latest register within 0.07 ns.

On 7c307be the tree stage then passed its plan with 344 delay cells, 39
more than before:

.. code-block:: text

   lateness after timing repair, centre: -0.081 -0.017 0.082 ns
   lateness after timing repair, channels: -0.067 -0.003 0.057 ns

Setup at the settings' reference select
---------------------------------------

The run of 7c307be missed setup by 0.868 ns after detailed routing, and
every failing path started at ``u_settings.reference[1]``.
The reference picks the source bus whose frame start swaps the banks, and
the swap decides in the same cycle which delay each delay line applies, so
the path runs from the settings registers through the select into every
delay line's read pointer and read enables.
The select's gates stand at x = 380 to 510 um, towards the source
inputs' ``bus_code`` registers at about x = 290 um, and the settings
registers and the swap logic near x = 800 um, so the path crosses that gap
twice before it turns to the delay lines.
That geometry was the same in the run of 50ce91c, which met setup.

The miss started at placement.
On 7c307be's netlist the select's last ``sg13g2_nand4_1``, ``_38659_``,
stood at (510.2, 733.3) um and its only load at (797.8, 661.5) um, and it
drove that wire itself:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        1  0.063  1.161   1.047   2.384 v _38659_/Y (sg13g2_nand4_1)
        2  0.015  0.093   0.425   2.810 v place9482/X (sg13g2_buf_2)

A slew of 1.161 ns lies well inside the library's limit of 2.51 ns, so the
electrical repair left the net alone, and the timing repair has no larger
``nand4`` and did not buffer the net.
The same gate and wire then read 1.164 ns after global routing, the largest
single delay of the worst path.
In the run of 50ce91c a ``sg13g2_buf_8`` from the electrical repair drove
the same gap.

The timing repair at placement also strung 56 new buffers into chains, 16
of them on the path into keyer 0's ``read_pointer[2]``.
Taking the chains out of 7c307be's placement and repairing again by sizing,
as the tree stage does, moved the worst slack from -0.317 to -0.300 ns only,
so the chains were a symptom and not the cause.

The electrical repair now holds every net to a slew of 1.0 ns, about 15%
of the period, keeps its fifth of that in hand, and sets the library's
limits back after each pass, so that every report still judges the
library's limits.
On 7c307be's placement 311 pins stood over 1.0 ns.
On the same netlist the repair now puts a ``sg13g2_buf_4`` beside
``_38659_``, which then drives 0.011 pF in 0.330 ns:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        1  0.011  0.313   0.330   1.674 v _38659_/Y (sg13g2_nand4_1)
        1  0.055  0.099   0.290   1.964 v wire12550/X (sg13g2_buf_4)
        2  0.015  0.056   0.181   2.144 v place9482/X (sg13g2_buf_2)

The placement is otherwise the same size, 41,033 cells against 40,983.

Release run
-----------

The release run was one ``make signoff`` of 4896ef5 in a clean clone with
an empty build folder, at eight threads.
A trial of the same commit ran ahead of it in another clone, from the
synthesis netlist of the run of 7c307be, whose RTL and synthesis script it
shares.
Its netlist, placement, tree, route, ECO and final databases, DEF and views
equal the release run's byte for byte, and its GDS and SPEF files differ
only in their dates.
The placement, tree and global route figures in this record before the
release run's are the trial's, and so the release run's too.

.. code-block:: text

   SIGNOFF PASS donousa_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock-estimate failed: 1 of 8 regions within 0.050 ns at both corners
   1 of 22 steps failed

``signoff run signoff/donousa_me.toml --release``, run on the release run's
build from 00bb7bf, the commit that records the run, ended
``SIGNOFF PASS donousa_me: 30 passed`` with record 18 of 18.
It leaves the kit's extra DRC rules out above 10,000 cells.

Setup is met by 0.047 ns in ``func`` and ``bist``, on the path from
``u_settings.reference[1]`` into keyer 1's ``read_pointer[8]``, and hold
by 0.041 ns at the fast corner in every mode.
``gatesim`` passed all 24 runs, the twelve bench runs on the synthesized
and the final netlist, ``+test=core_reset`` among them.
The ECO round found no setup or hold endpoint to repair and six electrical
violations, and left none.

Worst setup slack at the slow corner by stage, with hold at the fast
corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.1, rebuilt from 399d588
     - 7c307be
     - 4896ef5, release run
   * - placement, before timing repair
     - not kept
     - -2.324 ns
     - -1.591 ns
   * - placement
     - +0.047 ns
     - -0.317 ns
     - +0.066 ns
   * - clock tree
     - +0.060 ns
     - -0.269 ns
     - +0.040 ns
   * - global routes, before and after repair
     - -3.117 and +0.150 ns
     - -2.758 and -0.742 ns
     - -2.774 and +0.028 ns
   * - detailed routes
     - +0.137 ns
     - -0.868 ns, hold +0.016 ns
     - +0.019 ns, hold +0.033 ns
   * - after the ECO round
     - +0.118 ns
     - not reached
     - +0.047 ns
   * - sign-off
     - +0.118 ns, hold +0.049 ns
     - not reached
     - +0.047 ns, hold +0.041 ns

Other figures of the release run, against release 2.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - cells in the final layout, logic cells after synthesis
     - 43,791 and 33,507
     - 43,938 and 33,278
   * - ``shift`` setup slack
     - +0.481 ns
     - +0.345 ns
   * - clock skew, port skew, mean ``clk`` arrival
     - 0.403, 0.223 and 2.690 ns
     - 0.399, 0.207 and 2.641 ns
   * - power over the workload
     - 90.17 mW
     - 90.64 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.527% and 0.351%
     - 0.598% and 0.359%
   * - supply electromigration
     - 44.3% on Metal1
     - 46.6% on Metal1
   * - branch coverage
     - 95.77%
     - 95.72%
   * - slack with the kit's Liberty revision 0.1.4
     - setup +0.018 ns, hold +0.019 ns
     - setup -0.106 ns, hold +0.006 ns

What failed or was not checked
------------------------------

* ``make clock-estimate`` fails with 1 of 8 regions within 0.050 ns.
  The final extraction reads the ``clk`` regions 0.051 to 0.127 ns earlier
  than the tree stage's estimate at the slow corner and 0.031 to 0.056 ns
  earlier at the fast corner, against 0.085 and 0.054 ns at most in
  release 2.1.
  The tree stage still estimates the port nets with release 2.0's
  single-width model, while they are now drawn at double width.
  How much of the gap that accounts for was not measured.
  The step stands on the pending list.
* With the kit's Liberty revision 0.1.4 the final layout misses setup by
  0.106 ns. Sign-off times with revision 0.1.3, so this is a figure
  without a limit.
* A core reset that asserts at the ``clk`` edge of an access itself can
  leave that edge's acknowledge and read data unresolved, as at any
  register beside an asynchronous reset assertion. The RTL probe does not
  model it.
* The read probes ran in zero-delay RTL simulation only, with no port
  reset and no source traffic. The gate-level runs of the bench cover the
  read at a core reset on the final netlist without cell delays.
* The reference select still crosses the centre band twice, and its path
  is the worst of the release at +0.047 ns. Placing the select beside the
  settings registers was not tried.
