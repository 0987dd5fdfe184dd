Donousa-ME integration notes
============================

Donousa-ME is handed to the chip as one hard block, with its layout, an
abstract, a netlist, parasitics, a timing model for each corner and the
constraints of each mode.
The views and their files are described in the hand-off views document.
This document gives what the chip's floorplan, supply, clocks, timing and
test must provide for the block.

The block handed over is release 2.2.
It runs ``clk`` at 148.5 MHz, with a period of 6.734 ns in functional
operation and in the memory BIST, and carries revision 1 in its RTL.
Its ports, registers, latency, outline, supply grid and SRAMs are those of
releases 2.1, 2.0 and 1.4.
Its function is that of release 2.0, apart from a register transfer in
flight when ``rst_n`` asserts, as Register port describes.
Release 2.2 has a new layout, in which the nets of the ``clk`` and
``reg_clk`` ports run at double width like the rest of the clock trunk, and
the flow's electrical repair holds every net to a slew of 1.0 ns.
Its abstract is byte for byte release 2.1's, so the chip's floorplan
stands, but the chip must take the timing models and constraints afresh
and make its scan patterns on the new netlist.
The timing models are written with the standard-cell Liberty files that
sign-off reads, revision 0.1.3, as release 2.1's were.
What software sees of revision 1 is given under Register port.

Figures come from the release run of release 2.2, a clean ``make signoff``
of commit 4896ef5 at eight threads with an empty build folder, which built
the block from synthesis on, ran the whole sign-off at the peak workload
and ran the project's own checks on the final layout.
They are those of ``build/reports``, of the views in ``build/views`` and of
those checks.
The whole sign-off of release 2.2 ended with ``SIGNOFF PASS``, 29 checks
passed.
``make signoff`` ran 22 steps, the sign-off and 21 of the project's own,
and every step passed except ``clock-estimate``.
That step holds the clock tree stage's estimate of the arrivals to the
final extraction rather than timing the layout, and it stands on the
pending list, as Clocks and resets describes.

Placement
---------

The abstract of release 2.2 is the macro ``donousa_me`` of class ``BLOCK``,
2,308.8 um wide and 1,406.16 um high, with its origin at the lower left
corner.
It states no symmetry and is placed in R0, which puts the pins on the sides
below and the supply taps where the supply section gives them.
Every pin lies where it lay in releases 2.1 and 2.0, and each group of
pins spans the same edge, layer and range as in release 1.4.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``src_*``
     - west
     - Metal3
     - y = 639.14 to 754.84
   * - ``out_*``
     - east
     - Metal3
     - y = 696.26 to 709.90
   * - ``clk``, ``rst_n``, ``reg_*``, ``scan_*``, ``test_*``
     - south
     - Metal2
     - x = 717.98 to 807.46
   * - ``VDD``, ``VSS``
     - across the block
     - TopMetal1
     - vertical straps, y = 3.56 to 1,402.6

The abstract obstructs Metal1 to TopMetal1 over x = 0 to 2,308.8 um and
y = 0 to 1,402.6 um, so the chip routes no signal across the block below
TopMetal2.
TopMetal2 carries nothing of the block and is free for the chip, which
reaches the supply pins from it through TopVia2.

Supply
------

The block's grid is Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, described in the physical plan.
Its ``VDD`` and ``VSS`` pins are the TopMetal1 straps, 16 um wide, in pairs
every twentieth of the block's width (115.44 um), with ``VSS`` to the west
of ``VDD`` and 4 um between them.
The abstract holds 20 ``VSS`` straps and 19 ``VDD`` straps, since the
easternmost ``VSS`` strap, at x = 2,282.8 um, has no ``VDD`` strap beside
it.
It also lists two 16 um squares of ``VDD`` on TopMetal1 at x = 1,551.64 um,
which are not tap sites.

The chip feeds each rail at five taps on the horizontal centreline,
y = 703.08 um, at the sites x = (i + 0.5) W/5 for i = 0 to 4 and the width
W = 2,308.8 um.
At each site the chip's TopMetal2 straps must reach the ``VDD`` strap in a
16 um square centred 2 um east of the site, and the ``VSS`` strap in a
16 um square centred 18 um west of it, with TopVia2 cuts inside those
squares.
These ten squares are the only sources of the sign-off drop solve.
The two squares of a site lie 4 um apart at the same height, so a strap
that crosses the other rail's square must carry no TopVia2 there.

The block draws 90.64 mW at the peak workload at 148.5 MHz, against the
goal of 106.0 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - At 1.25 times (mW)
   * - clock network
     - 10.95
     - 13.69
   * - SRAMs
     - 24.32
     - 30.40
   * - sequential logic
     - 39.59
     - 49.49
   * - combinational logic
     - 15.78
     - 19.73
   * - total
     - 90.64
     - 113.31

The current of each tap is the sum of the currents in the solve's
segments that leave its square.
In the release run of release 2.2 each rail's five taps add up to the
workload's power over the 1.2 V supply (75.537 mA), against an even share
of 15.107 mA a tap.

.. list-table::
   :header-rows: 1

   * - Tap
     - Site x (um)
     - ``VDD`` square x (um)
     - ``VSS`` square x (um)
     - ``VDD`` (mA)
     - ``VSS`` (mA)
   * - 1
     - 230.88
     - 224.88 to 240.88
     - 204.88 to 220.88
     - 14.458
     - 14.108
   * - 2
     - 692.64
     - 686.64 to 702.64
     - 666.64 to 682.64
     - 14.263
     - 13.950
   * - 3
     - 1,154.40
     - 1,148.40 to 1,164.40
     - 1,128.40 to 1,144.40
     - 16.534
     - 16.655
   * - 4
     - 1,616.16
     - 1,610.16 to 1,626.16
     - 1,590.16 to 1,606.16
     - 15.653
     - 15.637
   * - 5
     - 2,077.92
     - 2,071.92 to 2,087.92
     - 2,051.92 to 2,067.92
     - 14.628
     - 15.187

Every square spans y = 695.08 to 711.08 um.
The currents grow with the power, so the largest tap, ``VSS`` at tap 3,
carries 20.819 mA at 1.25 times the workload's power.
At the block's own bar of 60% of the technology LEF's 10 mA a cut, that tap
needs at least four TopVia2 cuts.

The specification allows 2% of static drop on each rail at 1.25 times the
workload's power, which is 1.6% at that power.
With ideal sources at the squares, the block's own drop in the release run
of release 2.2 takes part of it:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop at the workload's power
     - Drop at 1.25 times
     - Left of the 2% for the chip
     - Worst pin
   * - ``VDD``
     - 7.180 mV, 0.598%
     - 8.975 mV, 0.748%
     - 1.252%, 15.03 mV
     - the input buffer ``input12262`` (``sg13g2_buf_1``) of
       ``src_data[158]`` near the west edge, Metal1 at (16.77, 627.31) um
   * - ``VSS``
     - 4.304 mV, 0.359%
     - 5.380 mV, 0.448%
     - 1.552%, 18.62 mV
     - the hold delay cell ``hold13989`` (``sg13g2_dlygate4sd3_1``) on
       ``src_data[133]`` near the west edge, Metal1 at (13.16, 721.77) um

The chip's own drop from its supply to the squares adds to the block's drop
at every cell, so the chip's grid must hold its drop at the ten squares
within the remainder.
The electromigration check of the release run of release 2.2 judged every
supply wire and via of the block at 1.25 times the workload's current, with
46.6% of the DC limit as its highest share against the bar of 60%.
That share is on the Metal1 of a ``VSS`` via stack at (212.34, 721.98) um,
under the ``VSS`` strap of tap 1 and 10.9 um north of the tap's square.
Every via stayed at or under 14.4%, and every layer above Metal1 at or
under 11.6%.
The chip's TopVia2 and TopMetal2 are not part of that check.

Clocks and resets
-----------------

``clk`` (148.5 MHz) and ``reg_clk`` (up to 25 MHz) are asynchronous to each other.
Every crossing between them passes a two-flop synchronizer or is qualified
by one, so the chip need not relate their phases.

In the final netlist of the release run of release 2.2 the ``clk`` tree
serves 5,219 registers and the 48 clock pins of the SRAMs.
It is built by the project's own clock tree stage, as the physical plan
describes, and runs from the port through a root buffer and a trunk routed
at double width to leaf buffers of at most eight registers.
The port's own net, 346.7 um from the pin to the root buffer, is routed at
double width as well, and so is ``reg_clk``'s, 353.5 um long, apart from a
pin taper of 1.68 um at its root buffer.
Besides the clock gate of each keyer's delay line and keyer, the one of the
divide-out and the one of the BIST engine, gates serve the register groups
that hold in most cycles, as the clock gate section of the specification
lists, and copies of the gates drive the gated leaves.
The tree stage balances it to a planned arrival of each region at the slow
corner, with the channels between the SRAMs 0.20 ns after the centre band,
as the clock arrival plan of the physical plan specifies.
In that run the plan put the centre band at 2.850 ns and the channels at
3.050 ns.
The plan and the flow's arrival reports use the late arrival, with the 5%
derate.
The tree stage holds every region within 0.10 ns of its plan, and it
judges that on its own wire estimate.
On the final extraction at the slow corner the centre band's registers
arrive at 2.637 to 2.852 ns, with a mean of 2.746 ns, and the channels'
registers at 2.848 to 3.056 ns.
Every register therefore arrives between 0.213 ns before and 0.006 ns
after its planned arrival, so the earliest fall outside the stage's
tolerance.
At the fast corner each channel's mean trails the centre band's by 0.051 to
0.094 ns.
Sign-off timed the extracted tree, so the slacks under Port timing include
these arrivals.

The stage's estimate is later than the extraction in every region of
``clk``.
Its trunk and port net models are fitted to release 2.0's final
extraction, in which the port nets were at single width, and how much of
the difference each model accounts for has not been measured.
``make clock-estimate`` compares each region's mean arrival on the
estimate with the final extraction's and allows 0.050 ns.
In the release run of release 2.2 it found 1 of 8 regions within that
bound, the ``reg_clk`` tree, with the extraction up to 0.127 ns earlier
than the estimate at the slow corner and up to 0.056 ns earlier at the fast
corner, so the step failed and stands on the pending list.

The project's trunk check judged 737 nets of the ``clk`` tree and 5 of the
``reg_clk`` tree in the release run of release 2.2, the port nets among
them, and passed them all, with 2,489 and 19 single-width pin tapers.

The SRAMs' clock pins are fed from a higher net of the tree, so they lead
the registers of their channel.
Every functional input of an SRAM is driven by a register of its own delay
line, as the delay line section of the specification describes, so no path
from the settings ends at an SRAM pin.
At the clock tree stage of the release run of release 2.2, on the stage's
wire estimate, each pair's clock pins led the mean arrival of its channel's
registers by 1.339 to 1.622 ns at the slow corner and 0.441 to 0.534 ns at
the fast corner.
``scripts/reports/clock_tree_levels.tcl``, run by hand on the final layout
and extraction of that run, gives a lead of 1.292 to 1.664 ns at the slow
corner and 0.412 to 0.549 ns at the fast corner.

The ``reg_clk`` tree serves the 62 registers of the register port.
The timing model gives each clock port its tree's latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The table gives them for a rising clock edge, from the views of the
release run of release 2.2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min and max (ns)
     - Typical, min and max (ns)
     - Fast, min and max (ns)
     - Port capacitance, slow (pF)
   * - ``clk``
     - 1.094, 2.711
     - 0.696, 1.665
     - 0.464, 1.059
     - 0.050
   * - ``reg_clk``
     - 0.701, 0.843
     - 0.428, 0.521
     - 0.272, 0.334
     - 0.052

The chip's clock tree must take each port as a sink with this latency and
balance it against the chip's registers that drive or capture the block's
ports.
The port budgets below assume that the chip's launching and capturing
registers see the clock edge when the block's registers near the mean of
their tree do.

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own domain, and either may be applied alone.
In ``test_mode`` both take effect straight from the pins.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After release
   * - ``rst_n``
     - The output is invalid and black with key 0. Settings, both banks and
       the reference bus return to their defaults, a pending commit is
       dropped and the BIST stops and clears its result. A register
       request waits unacknowledged.
     - The core leaves reset at the second rising edge of ``clk`` after
       ``rst_n`` rises, and the third edge is the first capture edge. Every
       delay line restarts, so a path is blank until d words have been
       written after the restart. A waiting request is then served, and a
       read returns the default value.
   * - ``reg_rst_n``
     - ``reg_ack`` and ``reg_rdata`` are low and a transfer in flight is
       abandoned. A write that the core has started lands whole, and the
       core's settings are kept.
     - The port leaves reset at the second rising edge of ``reg_clk`` after
       ``reg_rst_n`` rises. A request that is high then is served as a new
       transfer.

A read in flight when ``rst_n`` falls returns the value from before the
reset where the core performed it first, or the default value where the
core serves it after the reset.
A write in flight lands where the core serves it after the reset, and is
lost with the reset where the core performed it first.
A core reset after the acknowledge, with ``reg_req`` still high, keeps
``reg_ack`` high until ``reg_req`` falls and does not repeat the write.
A core reset during a BIST run aborts it, and done and fail read 0.

Port timing
-----------

The budgets are those of the interface document.
In the handed constraints of the release run of release 2.2 each port's
delay is set against a register clock pin near the mean clock arrival of
the layout (``-reference_pin``),
``u_source_input.bus_y[0]$_DFF_PN0_/CLK`` for ``clk`` and
``u_register_port.write_data_pin[9]$_DFF_PN0_/CLK`` for ``reg_clk``.
The pin is picked from each layout's clock arrivals, and both pins differ
from release 2.1's, while the delays stay as the table gives them.
Minimum delays are 0 ns, so hold is met against a pin that changes at the
clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``bist`` (ns)
     - ``shift`` (ns)
   * - ``src_*`` in
     - ``clk``
     - 2.9
     - 16.0
   * - ``out_*`` out
     - ``clk``
     - 3.2
     - 16.0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 16.0
     - 16.0
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]`` in, ``scan_out[6:0]``,
       ``test_mbist_done``, ``test_mbist_fail`` out
     - ``clk``
     - 2.694, 40% of the period
     - 16.0
   * - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``reg_clk``
     - 16.0
     - 16.0
   * - ``rst_n``, ``test_mbist_enable`` in
     - ``clk``
     - 6.734 as a maximum delay, no hold
     - 40.0 as a maximum delay, no hold
   * - ``reg_rst_n`` in
     - ``reg_clk``
     - 40.0 as a maximum delay, no hold
     - 40.0 as a maximum delay, no hold

The crossings between ``reg_clk`` and ``clk`` are bounded to one core
period, 6.734 ns, in every mode, ``shift`` included.
Every input, the clock ports included, is driven by ``sg13g2_buf_2``, and
every output is loaded with 20 fF.
Timing is signed off with 0.2 ns of setup and 50 ps of hold uncertainty and
5% derates, at the slow corner for setup and at the slow and fast corners
for hold.
In the release run of release 2.2 the whole sign-off met setup and recovery
with a worst slack of 0.047 ns at the slow corner in ``func`` and ``bist``,
and hold with a worst slack of 0.041 ns at the fast corner in every mode.
At the slow corner the port registers of ``clk`` arrived within 0.207 ns of
the mean arrival of all its registers, 2.641 ns, against sign-off's bound of
0.5 ns, and those of ``reg_clk`` within 0.102 ns of its mean of 1.006 ns.
The views check holds the handed constraints to the periods of each mode,
as the hand-off views document describes.

Register port
-------------

Software reaches the settings through the register port, whose protocol,
register map and outcomes are given in the interface document.
It tells the revision of a part from ``IDENTITY`` at address 0x0F, whose
bits [15:8] read 0x4D, bits [7:4] the revision and bits [3:0] the keyer
count N.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - ``IDENTITY``
     - With four keyers
   * - 2.2, 2.1 and 2.0
     - 1
     - 0x4D10 + N
     - 0x4D14
   * - 1.4
     - 1
     - 0x4D10 + N
     - 0x4D14
   * - 1.3 and earlier
     - 0
     - 0x4D00 + N
     - 0x4D04

Releases 2.2, 2.1, 2.0 and 1.4 read the same ``IDENTITY``, so software
cannot tell them apart by it.
They behave alike at the register port except where a core reset meets a
transfer in flight, as Clocks and resets gives for release 2.2.
In release 2.1 a read in flight when ``rst_n`` falls can return 0x0000,
and a write that the core performed just before the reset can be
performed again after it, so that it lands.
Releases 2.0 and 1.4 were not simulated for these cases.

In revision 1 a pending commit can be withdrawn.
A write of ``CONTROL`` with commit 0 cancels it, so no swap follows at the
next reference frame start and commit reads 0.
The shadow bank keeps what was written, and a later commit or update-now
takes it.
Revision 0 ignores that write and swaps at the next reference frame start,
so software must read the revision before it relies on a cancel.

A cancel that reaches the core at the edge of the commit's swap comes too
late, and the swap is taken.
The write crosses from ``reg_clk`` through a synchronizer, so the host
cannot place it against a frame start, and a cancel sent near one may land
either way.
The host therefore reads ``CONTROL`` back after a cancel.
Commit 0 shows that nothing is pending, but it reads 0 after either
outcome, so it does not tell whether the shadow bank went to the active
bank.
Where that matters, software writes the wanted values again and takes them
with update-now or a new commit.

Test
----

Full scan uses eight chains, stitched by placement, with ``scan_in[i]``
and ``scan_out[i]`` for chain i.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0, 2 and 4
     - ``clk``
     - 745 each
   * - 1, 3, 5 and 6
     - ``clk``
     - 746 each
   * - 7
     - ``reg_clk``
     - 62

The tester shifts with ``scan_en`` and ``test_mode`` high, both clocks at
25 MHz (40 ns) and in phase, and both resets held high.
No chain crosses a clock, no chain is inverted and none ends on a
synchronizer's first stage.
``test_mode`` opens every clock gate and takes the resets from the pins.
A load takes 746 shift cycles, 29.8 us.
``make scan-shift`` shifted a pattern through every chain of the final
netlist in the release run of release 2.2 and measured these lengths, and
that run's sign-off timed the ``shift`` mode with a setup slack of
0.345 ns at the slow corner and a hold slack of 0.041 ns at the fast
corner.
Release 2.2 is synthesized, placed and stitched afresh, so scan patterns
must be made on its own netlist, and patterns made for release 2.1 do not
apply.

The memory BIST runs March C- on all twelve SRAMs at 148.5 MHz, with
``scan_en`` and ``test_mode`` low and both resets released.

#. Raise ``test_mbist_enable``, which is asynchronous and synchronized in
   the block. Let a be the ``clk`` edge at which the synchronizer first
   takes it.
#. ``test_mbist_done`` rises at edge a + 1551, about 10.4 us later at
   148.5 MHz, and ``test_mbist_fail`` is then final. It is sticky and can
   rise earlier.
#. Read both, then lower ``test_mbist_enable``. The SRAMs are released and
   every delay line restarts. Done and fail hold until the next run or a
   core reset.

A fall of the enable before done stops the run, and done stays low.
During a run the output is black and invalid, and register accesses are
served.
``make bist-netlist`` ran the BIST on the final netlist of the release run
of release 2.2 with every keyer off, as after reset.
It finished at edge a + 1551 with fail low on the kit's SRAM model and on
the project's own model, and raised fail with a stuck bit in a keyer's pair
and in the program pair.

Fill and density
----------------

The block carries no metal or Activ fill, since the chip fills the die as
a whole and density is checked after that fill.
``make density`` measures the block's own density per layer on the final
GDS, over the die and in the kit's windows of 800 um stepped by 400 um, and
writes it to ``build/reports/density.txt``.
The table gives the final GDS of the release run of release 2.2.
No layer reaches its maximum in any window, and most lie under the kit's
minimum, which the chip's fill must bring them to.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the die
     - Highest window
     - Maximum
     - Minimum, for the chip's fill
   * - Activ
     - 33.96%
     - 34.83%
     - 55% (AFil.g1)
     - 35% (AFil.g)
   * - GatPoly
     - 22.68%
     - 26.83%
     - none
     - 15% (GFil.g)
   * - Metal1
     - 26.61%
     - 27.62%
     - 60% (M1.k)
     - 35% (M1.j)
   * - Metal2
     - 18.55%
     - 18.35%
     - 60% (M2.k)
     - 35% (M2.j)
   * - Metal3
     - 22.12%
     - 22.19%
     - 60% (M3.k)
     - 35% (M3.j)
   * - Metal4
     - 18.34%
     - 17.85%
     - 60% (M4.k)
     - 35% (M4.j)
   * - Metal5
     - 20.06%
     - 20.40%
     - 60% (M5.k)
     - 35% (M5.j)
   * - TopMetal1
     - 26.91%
     - 28.04%
     - 70% (TM1.d)
     - 25% (TM1.c)
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 70% (TM2.d)
     - 25% (TM2.c)

Estimates and what was not checked
----------------------------------

These figures are estimates:

* The workload's power, the tap currents, the drop and the
  electromigration shares rest on a power analysis at the typical corner
  alone (1.20 V, 25 C), with the SRAMs' typical Liberty and activity
  from a run without cell delays, which leaves glitch power out.
* The drop solve and the electromigration check see each SRAM through its
  abstract's Metal4 supply pins, so neither covers the SRAM's own grid.

These were not checked:

* The chip's TopVia2 and TopMetal2, and any dynamic drop.
* 42,429 segments of the solve in the release run of release 2.2 that lie
  inside the cells' own supply pins, which the physical plan explains.
* Scan capture and fault coverage, since the project's check only shifts.
* The timing model's scan shift and BIST modes, which it does not describe.
  They are timed at the chip on the netlist, its parasitics and the
  constraints of their mode.
* The chip's access to the pins through the abstract's obstructions, which
  cover the signal pins on their layers and the TopMetal1 straps.
