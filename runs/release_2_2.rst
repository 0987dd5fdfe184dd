Release 2.2 mends
=================

Release 2.1 has two faults that need a new layout.
A register read in flight when ``rst_n`` asserts can return 0x0000, and the
nets of the ``clk`` and ``reg_clk`` ports run at single width from the pin
to the root buffer, against the requirements' double-width clock trunk.
This record gives the causes, the mends in the RTL, the flow and the trunk
check, and the runs made so far.
No layout with both mends has been built to sign-off yet, so release 2.1
stays the signed-off block.

Every flow run below ran ``make -C flow`` or ``make signoff`` at eight
threads in a clean clone.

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

The same run read setup -0.742 ns and TNS -20.470 ns on the global routes
after repair, against +0.083 ns in the run of 50ce91c.
The worst path runs from ``u_settings.reference[1]`` into keyer 0's
``read_enable_low``, the path class that bound releases 2.0 and 2.1, and
its launch and capture clocks stand within 0.02 ns of the plan.
Of its 9.878 ns of arrival, 1.164 ns is one ``sg13g2_nand4_1``,
``_38659_``, driving 0.074 pF at a slew of 1.362 ns, which the repair at
global route did not resize.
The cause of that placement has not been traced.
Its detailed routes read setup -0.868 ns, TNS -22.819 ns and hold
+0.016 ns at the fast corner, with no DRC marker, and the trunk check
passes on them:

.. code-block:: text

   CLOCK TRUNK PASS clk 737 nets, 69270.4 um in 8395 segments, 2504 pin tapers of 3104.3 um in all;
   reg_clk 5 nets, 902.4 um in 89 segments, 20 pin tapers of 26.6 um in all

The run was left there, before the ECO round.

What is open
------------

* No layout with both mends has reached sign-off, and no release run was
  made.
* The run of 7c307be misses setup by 0.868 ns on its detailed routes, and
  no run with both mends reached the ECO round or a final layout.
* The tree stage still estimates the port nets with release 2.0's model of
  a single-width port net.
* A core reset that asserts at the ``clk`` edge of an access itself can
  leave that edge's acknowledge and read data unresolved, as at any
  register beside an asynchronous reset assertion. The RTL probe does not
  model it.
* The probes ran in zero-delay RTL simulation only, with no port reset and
  no source traffic.
