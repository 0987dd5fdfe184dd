Donousa-ME physical plan
========================

The block is placed flat.
Its twelve SRAMs stand in two bands along the north and south edges, and the
logic fills the centre band between them, following the data flow from the
sources on the west edge to the output on the east edge.
The flow in ``flow/`` builds this plan from queries on the netlist, and
``scripts/check_floorplan.tcl`` holds the placed design to it.

Outline
-------

Utilization is standard-cell plus macro area over core area.
The macro row sets the width, and the height follows from the 56% target.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - macro
     - 702.83 x 136.97 um
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - macro area
     - 1,155,200 um2
     - twelve macros
   * - core width
     - 2,299.2 um
     - three macros, the south pin gap of 110 um and one gap of 80 um,
       rounded up to ten sites
   * - channel between a pair
     - about 60 um
     - write, capture, pointer and BIST registers of the pair
   * - centre band
     - 730 um
     - the logic at 56%
   * - core height
     - 1,398.6 um
     - two bands and the centre band, in whole rows
   * - die
     - 2,308.8 x 1,406.16 um
     - the core inset by ten sites and one row
   * - aspect ratio
     - 1.64
     - core width over height

Macros
------

From west to east the columns hold the program and preset paths, keyers 1
and 2, and keyers 3 and 4, with the first path of each column in the north
band and the second in the south band.
Each column is one path's pair, stacked with both pin edges facing the
shared channel, so the upper macro is R0 and the lower one MX.
R0 and MX keep the macros' Metal4 supply pins upright, so that Metal5 straps
cross them.
The outer columns are flush with the core edges.
The macros carry a halo of 10 um at their sides and one row at their pin
edges.
The gaps beside the columns hold no rows, and soft blockages 20 um deep keep
the mouths of the channels and gaps free for the nets that turn there.
The floorplan script takes the number of columns from ``NUM_KEYERS``.

After global placement, every register that drives a macro input directly
is moved to the middle of the macro pins that it drives, and legalization
puts it into the channel.
The timing-driven placer had left some of them in the centre band beside
their other loads.
Registers that reach the macros through buffers stay where the placer put
them.
Most of these are write registers, which also feed the bypass register in
the centre band, so moving them with their buffers doubled the nets through
the gaps, and the global router then overflowed the channels.
``scripts/reports/macro_input_paths.tcl`` reports, for each timed macro
input, its worst path and whether that path starts in the centre band.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``src_*``
     - west
     - within the centre band
   * - ``out_*``
     - east
     - within the centre band
   * - ``clk``, ``rst_n``, ``reg_*``, ``scan_*``, ``test_*``
     - south
     - within the widened gap after the first column

Pins on the north and south edges may use Metal2 or Metal4, and pins on the
west and east edges use Metal3.
In the final layout of a42feab, every pin on the south edge is on Metal2.

Clocks
------

The ``clk`` tree serves about 5,200 registers and the 48 clock pins of the
macros, and the ``reg_clk`` tree serves the register port.
Each keyer's delay line and keyer sit behind their own clock gate, and the
divider of the divide-out and the BIST sequencer behind one each.
Register groups that hold in most cycles sit behind gates of their own, as
the clock gate section of the specification lists, and in a keyer's delay
line these are behind the keyer's gate.

The tree is built by the clock tree stage's own script from the floorplan,
and no net of it has more than 8 loads, the library's fanout limit.
Leaf buffers drive at most 8 registers of one clock gate within 120 um, and
branch buffers at most 8 leaves.
Where the leaves are gated, a copy of their clock gate, with the gate's own
enables, drives them in place of the branch buffer, so that gated and free
registers sit at the same depth and the gate's weak output drives a short
wire.
A register behind nested gates gets a chain of copies, one of each gate.
Group buffers gather the branches of one channel or of the centre band, and
a channel's groups hang on a buffer in the centre band at the mouth of the
gap beside the channel.
The trunk is an H-tree on the centre line of the centre band that halves the
groups west and east at each level, fed by a root buffer at the port's end
of the centre band.
Each buffer takes the smallest size that keeps its slew at the slow corner
within 0.18 ns on a leaf net and 0.25 ns above it, then moves a size
towards the mean arrival of the registers at its depth.
The tool's own tree builder is not used, since its H-tree halves the sink
region at every level and reached the registers of release 1.2 through 17
or 18 cells, as ``runs/clock_tree_1_3.rst`` shows.

The trunk, from the clock port's pin to the level above the leaf buffers,
is routed at double width, which the derating of the requirements calls
for, and at the default spacing.
With double spacing as well, the global router overflowed the channels and
took the rule off delay lines' trunk nets.
The clock tree stage gives the rule to the nets that feed only buffers and
clock gates, the nets of the ``clk`` and ``reg_clk`` ports among them.
The detailed router draws a trunk wire at the default width near each cell
pin (OpenROAD TritonRoute, ``FlexDRWorker::routeNet_prep`` and
``FlexDRWorker::splitPathSeg``).
Its taper region is the box of the pin's access points grown by three
Metal1 pitches on Metal1 and Metal2, with the upper edges rounded up to the
next line of the routing grid, and one grid line beyond that box on every
side.
The trunk check accepts a single-width piece only inside that region, with the pin's box for the access points and a track pitch for
a grid step, so the region reaches 1.26 um and one track pitch below and to
the left of the pin, and 1.26 um and two track pitches above and to the
right.
Along a buffer's output pin, 2.5 um high, a piece inside the region can be
about 6 um long.

The macros' clock pins are taken off the tree before it is built and are
driven afterwards from a higher net of their clock's tree, so that they lead
the registers of their channel by at least 1 ns at the slow corner.
That lead meets the macros' input hold of about 1.0 ns at the slow corner
without delay cells, and gives the macro read path the same nanosecond.
It takes the same nanosecond from every path into a macro input, so each
of those inputs comes from a register of its own channel, with at most one
gate between, and no path from the centre band ends at a macro pin.
A keyer's pair hangs on a copy of the keyer's clock gate, the gate of the
macros' own clock net, fed from the ungated trunk above it, and never on an
inner gate of its delay line.
The trunk halves once more than the fanout limit needs, and a channel's
registers sit a buffer later than the centre band's and are planned 0.20 ns
after it, so every pair keeps that lead without delay cells at the macros.

Clock arrival plan
~~~~~~~~~~~~~~~~~~

The tree brings every register of ``clk`` to a planned arrival at the slow
corner that depends only on the register's region.
The channel between the two macros of a delay line is a region of its own,
and the rest of the core is the centre band.
The ``reg_clk`` tree has no plan, since its 62 registers form one group.

The regions exchange data as the table shows, with the worst slack of each
direction on the placement with ideal clocks, from
``scripts/reports/region_paths.tcl`` on the placed database of the release
build.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Register groups
     - Setup slack
     - Hold slack
   * - centre band
     - channel
     - the settings' reference into each delay line's read enables, path and
       bypass words into the write and capture registers
     - +0.076 ns
     - +0.234 ns
   * - channel
     - centre band
     - captured words into the bypass and output registers, the core reset's
       second stage
     - +1.267 ns
     - +0.250 ns
   * - channel
     - channel
     - pointers, banks and the BIST engine of one delay line
     - +1.226 ns
     - +0.167 ns
   * - macro
     - channel
     - read data into the capture registers
     - +0.959 ns
     - +1.830 ns
   * - centre band or channel
     - macro
     - write data, addresses, enables and BIST inputs
     - +4.778 ns
     - -0.265 ns

The paths into the read ports are the short ones, and the paths back from
the channels have more than a nanosecond to spare.
A channel's registers are therefore planned 0.20 ns after the centre
band's.
That gives the paths into the read ports 0.20 ns at the slow corner and
takes it from the paths back, and at the fast corner it takes about 0.09 ns
from the hold slack of the paths into the channels.
The macros lead their channel's registers by at least 1 ns, and the later
channel helps that lead.
Every port register stands in the centre band, so the port skew stays
within the centre band's tolerance and its offset from the mean of all
registers.

The tree stage sets the centre band's planned arrival from its latest leaf
buffer, the mean arrival of that leaf's registers less the channel offset
where the leaf is in a channel, so that delay is only ever added.
It keeps that value in the database as the property
``planned_clock_arrival``, and every later stage reports against it.
Every region's registers must arrive within 0.10 ns of their planned
arrival at the slow corner, and the stage stops where they do not.
In the release run of release 1.3 the stage set the centre band's planned
arrival to 2.876 ns, and so the channels' to 3.076 ns.

The stage reaches the plan in three steps.
Each buffer first moves a size towards the mean arrival of the registers at
its depth, as before.
It then moves up to three sizes towards the plan, and a step is taken back
where it would take the subtree's latest register past 0.07 ns.
Last, the cells of the tree are visited from the root down, and a cell
whose registers are all early gets a delay cell in front of its input, a
``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1``
or ``sg13g2_buf_1`` by the delay still missing.
An early subtree thus takes its delay once at its top, and not at every
leaf.
A subtree whose earliest register lies more than 0.07 ns early takes the
largest delay cell that keeps its latest register within 0.07 ns, since
legalization and timing repair move single registers by up to 0.03 ns.
A delay cell that takes the subtree's latest register past 0.07 ns is taken
out again.

The stage writes ``clock_arrival.txt`` with the earliest, mean and latest
arrival of each region, gated and free registers apart, at the slow and the
fast corner.
The detailed route and the final stage write the same report on extracted
parasitics.
The tree stage estimates clock wires with 2.0 ohm/um and 0.1344 fF/um at
the slow corner and 0.1056 fF/um at the fast corner, fitted to the final
extraction of release 1.4's layout, on whose tree it met every region's
mean within 0.040 ns at both corners.
On the tree of release 2.0 the final extraction read the means within
0.032 ns of the estimate at the fast corner, and 0.043 to 0.118 ns later at
the slow corner, where the trunk's double-width nets carry more capacitance
than the one clock wire model gives.

A delay cell, a chain of gate copies and the cell it feeds stand at one
place, and their net is a trunk net at double width.
Where the two cells land in adjacent rows, the router draws the upright run
between them at the default width, since it lies in the taper regions of
both pins, and the trunk check fails it.
After the last legalization the stage therefore puts the load of such a
link beside its driver in the driver's row and legalizes again, up to three
times.
A load still in another row then goes to the nearest free stretch of its
driver's row within 20 um, or else the driver to the load's row, on the
row's sites and in its orientation, and the stage reports the links left
across two rows.

Wire parasitics
---------------

Every stage before extraction estimates wires with the resistance and
capacitance per layer in ``flow/kit.tcl``.
These are fitted by least squares to the kit's extraction of the routed
layout of a42feab, over the 13,598 nets of 30 um or more, and
``make correlation`` repeats the fit on the current build.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - Platform's estimate (ohm/um, fF/um)
   * - Metal2
     - 0.44
     - 0.128
     - 2.54, 0.169
   * - Metal3
     - 0.44
     - 0.147
     - 1.54, 0.183
   * - Metal4
     - 0.44
     - 0.149
     - 0.63, 0.166
   * - Metal5
     - 0.44
     - 0.182
     - 0.68, 0.086
   * - via
     - 20 a cut
     - 0.10 a via
     - 2 a cut

The platform's values put Metal5 at half its extracted capacitance.
The long nets between the channels and the centre band run mostly on
Metal5 and Metal3, so the global routes read their load low and the setup
repair missed them until extraction.
Placement, which does not know the layers, uses the median of the nets of
300 um or more, 0.94 ohm/um and 0.168 fF/um with their vias.

Every channel's nets reach the centre band through the gaps between the
columns, since the macros block Metal1 to Metal4 and Metal5 runs east and
west.
The route stage therefore repairs slew, capacitance and setup again on the
global routes, with a setup margin of 0.25 ns.

Every electrical repair holds each net to a slew of 1.0 ns, about 15% of
the period, and keeps a fifth of that in hand.
The library's own limit of 2.51 ns lets a ``sg13g2_nand4_1`` drive a long
wire at a slew above 1 ns, and the timing repair has no larger size of it
and did not buffer the net.
The library's limits come back after each repair, so that every report and
count judges them as sign-off does.

The ECO round repairs the routed layout with the route stage's extraction
and routes again only the nets that it changed.
It keeps each clock trunk wire as routed and holds it fixed, since the
detailed router reads a routed wire back at the default width and would
otherwise rip up every trunk net.
A trunk net beside a new or resized cell, one that breaks an antenna rule,
and the held net nearest a marker that the router leaves are routed afresh
with their rule.
After routing, the round counts slew, capacitance and fanout on its own
extraction at the sign-off limits, repairs what it finds with no margin,
routes the changed nets again and counts once more on the final
extraction.
The resizer counts antenna diodes as loads, which sign-off does not, so the
round holds every net that exceeds the fanout limit of 8 only by its diodes
from its electrical repairs.

The final stage extracts the layout and checks that every net of two or
more pins has one resistor network in each corner's SPEF, joining all its
pins.
The detailed router writes each segment of a wire as a path of its own, and
the extractor leaves apart two collinear pieces of one net that meet end to
end in separate paths, so a connected route can extract as two networks.
The stage encodes such pieces again as one path through all their points,
which leaves the metal as it is, and extracts again.
A net that still does not extract whole is routed again with the trunk
wires held as in the ECO round, and the stage stops if any net is left.
``make extracted-nets`` repeats the check on the final SPEF files.

Speed grade of 148.5 MHz
------------------------

Release 2.0 runs ``clk`` at 148.5 MHz, the sample clock of 1080p60, with a
period of 6.734 ns in functional operation and in the memory BIST.
That also serves 1080p59.94 at 148.35 MHz and the specification's
140 MHz.
Function, ports, registers, outline, grid and macros are those of release
1.4, and the latency stays 17 + 2N cycles, 25 at four keyers, so no
pipeline stage is added.
A fix may retime logic within a unit's cycle count, restructure logic, or
change placement, sizing or the clock arrival plan.
Scan shift stays at 40 ns.

Trial of release 1.4's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial build ran release 1.4's flow unchanged on dea9c2f, which holds
revision 1 in the RTL and the 6.734 ns constraints, through placement and
the clock tree stage at eight threads.
``scripts/reports/path_classes.tcl`` groups the endpoints by the unit that
launches and the unit that captures, with the macros named by their delay
line, and reads the reset recoveries, the register port crossings and the
SRAM paths at both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS (slow)
     - Hold WNS (fast)
   * - placement, ideal clocks
     - 41,179
     - -0.040 ns, -0.040 ns
     - -0.245 ns, before the tree
   * - clock tree stage
     - 43,049
     - -0.042 ns, -0.042 ns
     - +0.052 ns

At the clock tree stage one endpoint of 17,342 fails and 112 lie below
+0.30 ns.
The histogram of setup slack has 1 endpoint below zero, 111 from 0 to
+0.3 ns, 218 from +0.3 to +1.0 ns and 17,012 above.
The classes below +0.10 ns at the clock tree stage are these.

.. list-table::
   :header-rows: 1

   * - Launching unit
     - Capturing unit
     - Worst slack
     - Cause
   * - keyer, ``chroma_key_scale``
     - keyer, ``fill_c``
     - -0.042 ns
     - a chain of nine new buffers, 0.94 ns, from the stage's setup
       repair, and a ripple carry in the product's final adder
   * - settings, ``gain``
     - keyer, ``scaled_key``
     - +0.044 ns
     - the gain multiplier's ripple carry
   * - keyer wait line, blend
     - next blend's product stage
     - +0.049 ns
     - the blend multiplier's ripple carry, 18 of its 38 stages
   * - settings, ``reference``, ``keyer_on``
     - delay line read enables and words
     - +0.060 ns
     - wire into the channel through the gap beside it
   * - mix, blend 3
     - blend 1, divide-out
     - +0.075 ns
     - multiplier and divider carries

The capturing register also loses the clock derate on its own branch of the
tree.
At 5% on both sides and a common trunk of about 1.3 ns, two registers of the
centre band lose about 0.16 ns of every period to the derate alone.

The reset and test inputs keep their input delay of 40% of the period,
which is now 2.694 ns.
``rst_n`` reaches the core reset synchronizer with +0.445 ns of its 6.734 ns
bound and ``test_mbist_enable`` its synchronizer with +0.269 ns, both after
that input delay.
The core reset's second stage reaches its 5,200 registers in every region
with +1.850 ns of recovery at the slow corner, and the port reset its
registers with +0.395 ns of removal at the fast corner.

Register port crossings
~~~~~~~~~~~~~~~~~~~~~~~

The crossings between ``reg_clk`` and ``clk`` are bounded to one core
period, 6.734 ns, in ``func``, ``bist`` and ``shift``.
The tightest is the qualified write direction from the register port
through the commit logic into the delay lines' read enables, +0.539 ns at
the trial's clock tree stage.
The acknowledge and the read data into ``reg_clk`` have +5.5 ns.
The request and acknowledge synchronizers keep their two stages, so the
port's handshake time in core cycles is unchanged and in time it shortens
by 6%.

SRAM budget and the macro lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro's Liberty sets the floor of the grade.
Each range covers the rising and the falling tables over every slew and
load.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow corner
     - Fast corner
   * - clock to read data
     - 5.15 to 5.57 ns
     - 1.87 to 2.03 ns
   * - setup of address
     - -1.27 to -0.07 ns
     - -0.54 to +0.12 ns
   * - setup of data and byte mask
     - -1.09 to -0.34 ns
     - -0.36 to +0.02 ns
   * - setup of memory, read and write enables
     - -0.61 to +0.97 ns
     - -0.30 to +0.51 ns
   * - hold of address
     - 0.17 to 1.38 ns
     - -0.01 to 0.64 ns
   * - hold of data and byte mask
     - 0.45 to 1.20 ns
     - 0.08 to 0.46 ns
   * - hold of memory, read and write enables
     - -0.17 to 0.94 ns
     - -0.14 to 0.49 ns

The macros' clock leads the registers of their channel by a lead L.
A read register in the channel then has a setup slack of
T + L - 0.2 - 1.05 x 5.57 - setup - wire, about L + 0.38 ns at
T = 6.734 ns, so the read side needs no lead at this period.
A write path from a channel register has T - L - 0.2 - clock to output -
wire - setup, and in the trial the tightest, the BIST engine's read enable,
had +2.877 ns at L = 1.688 ns, so the write side takes a lead of up to about
4.5 ns.
Hold at the macro inputs is the bound that sets the lead.
At the fast corner the lead is about 0.35 times its slow-corner value, and
the trial's hold slack at the macro inputs was the fast lead less 0.24 ns
(+0.192 ns at 0.434 ns).

The plan keeps the slow-corner lead of at least 1.0 ns, and adds a
fast-corner lead of at least 0.35 ns, which keeps 0.1 ns of hold at every
macro input with no delay cell.
In the trial the leads were 1.255 to 1.688 ns at the slow corner and 0.434
to 0.628 ns at the fast corner, the read paths had +1.634 ns and the macro
input hold +0.192 ns.

Blend chain
~~~~~~~~~~~

Each blend takes two cycles.
Its product stage multiplies the picture below by the inverse key and
rounds, and its sum stage adds the held fill and clamps.
The product stage reads the previous blend's output, or the mix for the
first blend, and a keyer's fill and key through its wait line, so its path
is a long wire into a multiplier.
The sum stage is an adder and a clamp, with more than 1.5 ns to spare.
Retiming work from the product stage into the sum stage is the fix that the
cycle count allows, and it is held back while the blend classes keep
positive slack after the clock tree stage.

Fixes
~~~~~

Each fix is judged at placement or at the clock tree stage before it goes
into a routed build.
Booth multipliers (``synth -booth``) were tried first against the ripple
carries of the multiplier paths, and made placement worse, with setup WNS
and TNS of -0.096 ns and -0.832 ns against -0.040 ns and -0.040 ns and the
keyer's gain product the worst class, although the cells fell from 41,179
to 39,814.
Synthesis therefore keeps its multipliers.

#. The clock tree stage takes out the chains of three or more new buffers
   that its setup repair strings, and repairs setup once more by sizing
   alone, as the ECO round already does.
#. The clock tree stage holds the tree to a hold plan at the fast corner as
   well as to the arrival plan at the slow corner.
   Each channel's mean arrival at the fast corner lies 0 to 0.10 ns after
   the centre band's, and each pair's lead is at least 1.0 ns at the slow
   corner and 0.35 ns at the fast corner.
   The stage stops where the tree leaves either plan.
#. The clock tree stage estimates the clock wires with a resistance and
   capacitance fitted to the arrivals of release 1.4's final extraction,
   as the clock arrival plan gives.
#. Placement keeps the settings registers that feed the delay lines on the
   side of the centre band nearest the channels' gaps, if the paths into the
   read enables miss after global routing.

No RTL change is planned.
An RTL change is made only where a report of a later stage calls for it,
and the record names that report.
The release run of release 2.0 met the period with the first three fixes
and no RTL change, and ``runs/release_2_0.rst`` gives each fix's effect.

Power
~~~~~

Release 1.4 drew 85.93 mW at the peak workload at 140 MHz.
Dynamic power scales with the clock, so 148.5 MHz gives about 91 mW, under
the goal of 106.0 mW.
Supply electromigration, 42.0% of the limit at 1.25 times that power in
release 1.4, scales with the current to about 45%, under 60%.
The release run of release 2.0 drew 90.64 mW and reached 47.3% of the
limit on a Metal1 rail.

Timing agreement
----------------

Release 2.1 is release 2.0's block, with the same function, ports,
registers, latency, outline, grid, macros and period of 6.734 ns.
It makes the flow's own timing agree with sign-off's at three places, the
final extraction, the clock tree stage's estimate and the step from global
to detailed routes, so that the repairs of each stage work on figures that
the layout later shows.

Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final extraction and sign-off's are the same.
Both run OpenRCX with the kit's nominal rules and scale the capacitance by
1.12 at the slow corner and 0.88 at the fast corner, and on release 2.0's
final layout the two SPEF files differ only in their date line.
Every net therefore has the same resistance and capacitance in both.

The difference lay in two places.
The flow timed the standard cells with the kit's Liberty files, revision
0.1.4, and sign-off with the flow platform's, revision 0.1.3, whose pin
capacitances and delay tables differ.
On release 2.0's final layout the older revision read setup 0.22 ns better
on average over the 200 worst endpoints, and up to 0.34 ns on the keyers'
fill paths.
The flow now reads revision 0.1.3 in every stage, synthesis and the
timing models of the hand-off included.

The port budgets count from a register near the mean clock arrival, which
the constraints pick from the parasitics in place when they are read
(``-reference_pin``).
The flow read its constraints before any wire, so it picked a register
whose arrival lay away from the mean, and read the port paths up to
0.136 ns of setup and 0.042 ns of hold off sign-off.
The stages after the clock tree now read the constraints again once their
parasitics are in place, on the global routes and on each extraction, set
the clocks propagated again and read the parasitics once more after them.

``make timing-agreement`` times the final layout with the flow's own
settings in every mode and compares each endpoint's slack with sign-off's,
over the 200 worst endpoints of each side, for setup at the slow corner in
``func`` and ``bist`` and for hold at the fast corner in every mode.
It fails where one endpoint differs by more than 20 ps or is missing on
one side.

Tree stage wire models
~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage estimates wires from the placement.
The leaf nets keep the single clock wire model of release 2.0.
The trunk nets, routed at double width, and the nets of the ``clk`` and
``reg_clk`` ports have models of their own, fitted to release 2.0's final
extraction.
Every estimate of the stage, of the whole tree or of one net after a cell
is sized or a delay cell is added, takes the model of the net's kind.

.. list-table::
   :header-rows: 1

   * - Nets
     - Resistance (ohm/um)
     - Capacitance, slow (fF/um)
     - Capacitance, fast (fF/um)
   * - leaf
     - 2.0
     - 0.1344
     - 0.1056
   * - trunk
     - 1.25
     - 0.1478
     - 0.1162
   * - port
     - 0.79
     - 0.172
     - 0.1351

The trunk's resistance and the port nets' figures are those of the
extraction divided by the estimated length.
The trunk nets carry 1.05 times the leaf model's capacitance, weighted by
length, but the nets of 250 to 400 um that the slew-bound sg13g2_buf_2
stages drive carry 1.12 to 1.33 times, and they set most of the
arrival's error.
A capacitance of 1.10 times the leaf model put the estimated mean arrival
of every region within 43 ps of the final extraction at both corners on
release 2.0's tree, where the single model had been 43 to 115 ps early at
the slow corner.
``make clock-estimate`` compares the tree stage's mean arrival of each
region with the final extraction's at both corners and fails beyond 50 ps.

Global and detailed routes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 lost 0.42 ns of setup between the global routes after repair
and the detailed routes, all on the paths into the delay lines' read
pointers and read enables.
The placer had left the pointer registers and the logic that computes
their next value partly in the centre band and partly under the macros, so
each bit left its channel through a gap and came back through another.
Weak gates, such as an sg13g2_xnor2_1, drove these nets of up to 0.2 pF,
and the global routes read them 20 to 30% lighter than the extraction did.

Placement now moves each delay line's read and write pointers and read and
write enables into the middle of its channel, and then pulls into the
channel every cell whose loads are all registers of that channel or cells
already pulled, without a port among its loads.
Only the named registers and combinational cells move, never another
register, so a keyer's ``DELAY`` register stays in the centre band.
Legalization places them in the channel's rows, and the scan chains are
stitched afterwards, so each moved register joins the chain of its place.
Each macro input still comes from a register of its own channel.
On release 2.0's tree the same move took the global routes after repair to
-0.015 ns and the detailed routes to +0.091 ns.

The global routes' layer capacitance is also scaled by corner as the
extraction is, so that the repair on the global routes sees the slow
corner's loads.
The layer table is fitted to the nominal extraction, which ``make
correlation`` reads, so the scale is not counted twice.

Scan
----

Eight chains are stitched by placement, on legal places after the moves
into the delay lines' channels.
Chains 0 to 6 hold the ``clk`` domain in seven slices of the core from west
to east, of 745 or 746 registers each, and chain 7 holds the 62 registers
of the ``reg_clk`` domain.
No chain crosses a clock, so no lockup latch is needed.
No chain ends on a synchronizer's first stage, on a register that captures
a macro's read data, or on a register without a reset.

Order of a chain
~~~~~~~~~~~~~~~~

A slice reaches from the channels of the south band through the centre band
to the channels of the north band.
A scan wire between a channel and the centre band goes round a macro
through a gap between the columns, so each chain visits the regions of its
slice in a fixed plan, and only the hops between the parts of that plan
join two regions.
The crossing side of a slice is its west or east side, whichever is nearer
a gap.

.. list-table::
   :header-rows: 1

   * - Part
     - Order
   * - south channels
     - one sweep along the channel towards the crossing side
   * - centre band
     - an odd number of row bands of about 30 um, each swept the other way
       from the one below it, from the crossing side, less the top band
   * - north channels
     - two row bands, out from the crossing side and back
   * - top band of the centre band
     - one sweep from the crossing side

The top band comes last because a chain may not end on a capture register,
and in some slices the part of a north channel holds nothing else.
Chain 7 visits the regions that its registers occupy in the same order of
parts, with its centre band part in two row bands and no top band.
A 2-opt pass then shortens each part, with the chain's end free, and never
moves a register from one part to another.

A crossing climbs from a channel over its macro to the centre band, at most
the channel's 59.6 um, the macro's 136.97 um and its halo row of 3.78 um,
200.3 um in all.
Both parts meet at the crossing side, so the crossing moves sideways within
half a slice, 164.2 um of the 328.5 um that is a seventh of the core's
width.
A hop within a part steps to a neighbouring row band or along one band, and
is shorter.
No hop may therefore exceed 364.6 um, and the placement stage stops on a
longer hop, or on a chain whose regions do not follow its plan, after its
macro checks.
It writes ``scan.txt`` with each chain's clock, register count, scan wire
and longest hop, the wire measured in Manhattan distance from each Q pin to
the next register's SCD pin.

.. list-table::
   :header-rows: 1

   * - Order
     - Scan wire
     - Longest hop
     - Hops over 200 um
     - Crossings between a channel and the centre band
   * - nearest neighbour from the southernmost register
     - 135,291 um
     - 693 um
     - 32
     - 19
   * - plan by region
     - 122,567 um
     - 299 um
     - 15
     - 21

The greedy order's figures are those of the placement of d704978, and the
plan's are those of the same netlist placed by the current stage.
The greedy order's longest hop in a ``clk`` chain was 433 to 693 um, and
in the layout of d704978 one of them doubled the Q load of
``u_settings.fill_source[7]`` to 0.205 pF, which cost its paths into the
crosspoint's ``path_word`` registers 0.28 to 0.33 ns between the global and
the detailed routes.
Every scan flip-flop has its Q pin 14 um east of its SCD pin, so a hop to
the west is 28 um longer than the same hop to the east.
The hops to the west are under half of all hops and carry 61% of the scan
wire.

Spare cells
-----------

The block carries spare cells so that a later functional change can be made
in the metal layers alone.
They stand in eighteen groups beside the logic that such a change would most
likely touch, twelve in the centre band and one in the channel of each delay
line.
Each group holds the same 24 cells and the tie cells that hold their inputs.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a group
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_inv_4``
     - 1
   * - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_nand2_1``
     - 3
   * - ``sg13g2_nand3_1``
     - 1
   * - ``sg13g2_nor2_1``
     - 3
   * - ``sg13g2_nor3_1``
     - 1
   * - ``sg13g2_and2_1``
     - 1
   * - ``sg13g2_a21oi_1``
     - 2
   * - ``sg13g2_o21ai_1``
     - 2
   * - ``sg13g2_a22oi_1``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_xnor2_1``
     - 1
   * - ``sg13g2_mux2_1``
     - 2
   * - ``sg13g2_sdfrbpq_1``
     - 2
   * - ``sg13g2_tielo``
     - 8, for the group's 60 inputs

The eighteen groups hold 432 spare cells and 144 tie cells.
The spare cells are 1.0% of the 42,898 cells in the final layout of
release 1.2.
A spare cell is named ``spare_GROUP_CELL_N``, with the kit's cell name
less its ``sg13g2_`` prefix (``spare_blend2_nand2_1_0``), and a tie net
``spare_GROUP_low_N``.

The placement stage adds the groups after global placement and the scan
stitching, and before the first electrical repair.
A group in the centre band goes to the centroid of the instances whose
names begin with its hierarchy.
A channel group goes to the centroid of its delay line's instances between
the two macros of its pair.
The keyers are found from the compositor's instance names, so the number of
groups follows ``NUM_KEYERS``.
Legalization then spreads each group over at most 48 by 45 um.
The centres below are those of the placement run with spare cells, the
placement stage on release 1.2's power grid database.

.. list-table::
   :header-rows: 1

   * - Group
     - Logic
     - Centre (um)
   * - ``settings``
     - ``u_settings``
     - (907, 638)
   * - ``mix``
     - ``u_compositor.u_mix``
     - (651, 851)
   * - ``keyer0`` to ``keyer3``
     - ``u_compositor.g_keyer[i].u_keyer``
     - (1075, 899), (1184, 548), (1613, 902), (1617, 471)
   * - ``blend0`` to ``blend3``
     - ``u_compositor.g_keyer[i].u_blend``
     - (1047, 823), (1349, 686), (1705, 775), (1830, 629)
   * - ``divide_out``
     - ``u_compositor.u_divide_out``
     - (2105, 690)
   * - ``output``
     - ``u_compositor.u_output``
     - (2260, 697)
   * - ``program_delay``
     - ``u_program_delay`` in its channel, west column, north band
     - (339, 1250)
   * - ``preset_delay``
     - ``u_preset_delay`` in its channel, west column, south band
     - (346, 173)
   * - ``keyer0_delay`` to ``keyer3_delay``
     - ``g_keyer[i].u_delay_line`` in its channel
     - (1166, 1248), (1168, 180), (1944, 1251), (1949, 168)

Every input of a spare cell is tied low by a ``sg13g2_tielo`` of its own
group, the flip-flops' data, scan input, scan enable, clock and reset
included, so a spare flip-flop is held in reset at 0.
A tie cell drives at most eight inputs.
Its Liberty pin sets no limit of its own, so the library's default fanout
limit of 8 binds it, and eight inputs a few microns away stay far below the
default capacitance limit of 300 fF.
Every output is left open, and the spare flip-flops are on no scan chain.

The stage connects the spare cells' supply pins, then marks the cells and
their tie nets dont_touch in the database, because ``global_connect`` skips
a dont_touch cell.
After its last detailed placement the spare cells are FIRM.
``repair_design``, ``repair_timing`` and ``remove_buffers`` neither resize,
remove nor buffer a dont_touch cell or net, and the legalization of the
clock tree, routing and ECO stages moves no FIRM cell.
In the clock tree stage run on the placement with spare cells, every spare
cell kept its cell, place, orientation and ties.
A metal-only change clears the mark on the cells and nets that it uses.

The timer lists a register whose clock pin is tied as unclocked.
The placement stage's check of constrained timing therefore accepts a list
of unclocked register pins that holds the spare flip-flops' clock pins and
nothing else.
Sign-off's ``constrained`` check passed on the placement with spare cells in
an early run, and its ``structure``, ``equiv`` and ``gatesim`` checks passed
on the clock tree database that followed it.

The floorplan check counts the spare cells by group and cell against the
placement script's list.
It fails a group that lacks a cell, a spare cell that is not FIRM or not
dont_touch, an input that is not tied by a tie cell of the group, a tie cell
over the fanout limit, an output on a net, or a group spread over more than
100 um.
It also needs a group in every channel and spare cells between 0.8% and
1.5% of the cells.

The spare and tie cells take 7,283 um2, which the utilization counts.
In the placement run with spare cells the placed utilization was 56.2%,
against 56.0% in release 1.2's placement, and the placed setup slack was
unchanged at +0.027 ns.
The spare cells never switch, so their share of the workload's power is
their leakage, 0.08 uW at the typical corner by the library's state tables
with every input low.


Release 1.4 made revision 1 in metal on release 1.3 with four spare cells of
the ``settings`` group, as ``runs/release_1_4.rst`` records.
Release 2.0 carries revision 1 in the RTL, so all 432 spare cells are free
again.

Power grid
----------

Signals use Metal1 to Metal5.
The grid is Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with Metal5 stripes across the macros' Metal4 supply pins.
TopMetal2 belongs to the chip and carries nothing of the block.

The chip feeds each rail at five taps on the horizontal centreline, at
x = (i + 0.5) W/5 for a die width W, and these taps are the only sources in
sign-off.
A TopMetal1 pair, 16 um wide with 4 um spacing, stands every twentieth of the
die's width, so every fourth pair serves a tap site.
At every tenth, the first routed layout drew 0.29 mA from a Metal1 rail beside
a via stack, 0.66 mA/um against the 0.48 mA/um allowed at the workload's
current, and the pitch was halved.
Current leaves a tap on its TopMetal1 strap and reaches the other pairs over
the Metal5 straps, which run every five rows.

Supply electromigration
-----------------------

Every supply wire and via must stay under 60% of the technology LEF's DC
limit at 1.25 times the workload's current, which is 48% of the limit at
that current.

.. list-table::
   :header-rows: 1

   * - Layers
     - DC limit
     - Allowed at the workload's current
   * - Metal1
     - 1 mA/um
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.96 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.192 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.672 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 7.2 mA/um

``scripts/electromigration/check_em.py`` reads the per-segment currents of
the sign-off drop solve at the workload's power and finds each segment's
shape in the final database.
It divides the segment's current at 1.25 times by the shape's width, or by
the cut count of a via.
A segment from one shape of the grid to another is judged at the narrower
of the two, and the SRAMs' Metal4 supply pins are judged as wires.
``make electromigration`` runs the check, and ``make reports`` writes its
table by rail, layer and via type to ``build/reports/electromigration.txt``.
In the release run of release 2.0, at the peak workload of 90.64 mW, the
highest share was 47.3% on a ``VSS`` Metal1 rail beside the via stack of
tap 1, 46.2% on the ``VDD`` rail beside it, and no via reached 15%.
In release 1.0's release run, at a workload of 116.46 mW, the same grid had
reached 52.5%, so the pitch of a twentieth of W leaves the rails under the
bar with room.

Segments with an end only inside a standard cell's own supply pin are
counted and not judged, because they belong to the library.
Such a segment lies on the cell's rail inside the cell's own layout, which
the library characterises and draws.
It appears in the solve only because the drop solver's mesh joins the
grid's rail through the pin shapes that overlap it.
The release run of release 2.0 had 41,716 such segments.
The largest carried 0.1248 mA at the peak workload's current, between a
``sg13g2_fill_2`` and a scan flop on the ``VDD`` rail, 0.26 um wide, 30 um
south of tap 1's source.
As a wire of the pin's width it would reach 60.0% of the Metal1 limit at
1.25 times, although the metal there is the rail and the pin together.
The report gives the largest segment of each rail with its cells.
