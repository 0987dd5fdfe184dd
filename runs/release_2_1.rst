Release 2.1
===========

Release 2.1 is release 2.0's block, with the same function, ports,
registers, latency, outline, grid, macros and period of 6.734 ns.
Its flow makes the flow's own timing agree with sign-off's at the final
extraction, at the clock tree stage and between the global and detailed
routes, and its ECO round no longer buffers nets for their antenna diodes.
Its final stage checks that every net extracts whole, and placement orders
the scan chains by region.
The physical plan's sections on timing agreement, wire parasitics and scan
give the changes, and this record gives the runs that led to them.
Release 2.1 is signed off by its release run of a0ba732.

Every build below ran ``make -C flow`` or ``make signoff`` at eight threads.

Flow timing against sign-off
----------------------------

On release 2.0's final layout the flow's final stage read setup -0.067 ns
on the path from ``u_settings.reference[1]`` into keyer 1's
``read_pointer[6]``, and sign-off read +0.056 ns on the same path.
The flow's three SPEF files equal sign-off's byte for byte apart from the
date line, so every net has the same resistance and capacitance in the two
extractions.
Sign-off's logs show that it times the standard cells with the flow
platform's Liberty files, revision 0.1.3, and the flow read the kit's,
revision 0.1.4.
A session that read the platform's files gave +0.0558 ns, sign-off's
figure to the tenth of a picosecond.

The worst path, arc by arc, in the flow of release 2.0 and in sign-off's
revision:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Revision 0.1.4
     - Revision 0.1.3
     - Difference
   * - launch clock at ``reference[1]``
     - 3.0447 ns
     - 3.0158 ns
     - +0.029 ns
   * - data arrival at ``read_pointer[6]/D``
     - 8.8469 ns
     - 8.7349 ns
     - +0.112 ns
   * - capture clock at ``read_pointer[6]``
     - 9.5174 ns
     - 9.5455 ns
     - -0.028 ns
   * - slack
     - -0.0673 ns
     - +0.0558 ns
     - -0.123 ns

Each of the 30 cell arcs of the launch clock and data path is slower in
revision 0.1.4, by 0.0007 to 0.0129 ns, the most on ``_40006_``
(sg13g2_xor2_1), and each of the 11 cell arcs of the capture clock is
faster, by 0.0008 to 0.0062 ns.
The wire arcs, from a driver to a load pin, differ by at most 0.0005 ns.
The loads differ by up to 14% through the pins' capacitance, and the slews
by up to 7%.

A second difference lay in the port budgets.
The constraints pick the register that the budgets count from by the mean
clock arrival of the parasitics in place when they are read, and the flow
read them before any wire.
With revision 0.1.3 alone, the port paths still differed by up to
0.136 ns of setup and 0.042 ns of hold.

``scripts/reports/timing_agreement.py`` compared the flow's slack with
sign-off's on release 2.0's final layout, over the 200 worst endpoints of
each side, with release 2.0's flow, with revision 0.1.3 alone, and with
both changes:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's flow, mean and largest
     - Revision 0.1.3, largest
     - Both changes, largest
   * - setup, ``func``, slow corner
     - -0.220 and -0.340 ns
     - -0.136 ns
     - +0.0001 ns
   * - setup, ``bist``, slow corner
     - -0.221 and -0.340 ns
     - -0.136 ns
     - +0.0001 ns
   * - hold, ``func``, ``bist`` and ``shift``, fast corner
     - -0.025 and -0.046 ns
     - -0.042 ns
     - +0.0001 ns

A negative difference is the flow reading worse than sign-off.
The largest setup differences were on the keyers' ``fill_y`` and
``scaled_key`` paths and the largest hold differences on the output ports.
The ECO round of release 2.0 thus repaired against a setup figure 0.22 ns
too low on average.

Release 2.1's own final layout:

.. code-block:: text

   flow's final slack against sign-off's on the 200 worst endpoints of each, bound 0.020 ns
   mode   check corner           endpoints  flow WNS  sign-off    mean  largest  verdict
   func   setup slow_1p08V_125C        200    0.2126    0.2126 +0.0000  +0.0005  pass
   bist   setup slow_1p08V_125C        200    0.2126    0.2126 +0.0000  +0.0005  pass
   func   hold  fast_1p32V_m40C        200    0.0505    0.0500 +0.0000  -0.0017  pass
   bist   hold  fast_1p32V_m40C        200    0.0505    0.0500 +0.0000  -0.0017  pass
   shift  hold  fast_1p32V_m40C        200    0.0505    0.0500 +0.0000  -0.0017  pass
   5 of 5 checks within 0.020 ns

Tree stage estimate against the extraction
------------------------------------------

On release 2.0's tree, the final extraction's figures for the trunk nets
gave 1.25 ohm/um and a length-weighted capacitance of 1.046 times the leaf
model's, and for the ``clk`` and ``reg_clk`` port nets 0.79 ohm/um and
1.28 times.
The trunk nets that the sg13g2_buf_2 stages drive read 1.12 to 1.33 times,
for example ``clk_trunk_7`` with 51.8 fF against an estimate of 39.0 fF.
The estimate of each region's mean arrival on release 2.0's tree, with
revision 0.1.3, against its final extraction (extraction less estimate),
with the port model and the trunk's 1.25 ohm/um in every row but the
first:

.. list-table::
   :header-rows: 1

   * - Trunk model
     - Slow corner
     - Fast corner
   * - none, the leaf model for every net
     - +0.017 to +0.115 ns
     - -0.031 to -0.003 ns
   * - 1.046 times the leaf capacitance
     - +0.008 to +0.100 ns
     - -0.022 to +0.012 ns
   * - 1.08 times
     - -0.005 to +0.064 ns
     - -0.027 to +0.001 ns
   * - 1.10 times
     - -0.026 to +0.043 ns
     - -0.034 to -0.006 ns
   * - 1.12 times
     - -0.047 to +0.020 ns
     - -0.040 to -0.012 ns
   * - 1.15 times
     - -0.078 to -0.012 ns
     - -0.050 to -0.022 ns

The flow takes 1.10 times.
A first build of the model, which wrote the two models' estimates to SPEF
files and read them back, lost the trunk model wherever the sizing and
delay steps estimated one net again.
Its tree read 0.05 ns later than its plan and the stage stopped outside
the plan.
The stage now estimates every net on the model of its kind, also net by
net.

Release 2.1's tree against its own final extraction:

.. code-block:: text

   mean clock arrival of each region, the final extraction less the tree stage's estimate, bound 0.050 ns
   clock    region                         slow     fast  verdict
   clk      centre                       -0.050   -0.040  fail
   clk      g_keyer\[0\].u_delay_line    -0.022   -0.033  pass
   clk      g_keyer\[1\].u_delay_line    -0.046   -0.036  pass
   clk      g_keyer\[2\].u_delay_line    -0.041   -0.039  pass
   clk      g_keyer\[3\].u_delay_line    -0.061   -0.047  fail
   clk      u_preset_delay               -0.063   -0.049  fail
   clk      u_program_delay              -0.059   -0.044  fail
   reg_clk  centre                       +0.032   -0.013  pass
   4 of 8 regions within 0.050 ns at both corners

The regions now read up to 0.063 ns earlier in the extraction than in the
estimate at the slow corner and up to 0.049 ns at the fast corner, so 4 of
8 regions lie within 50 ps and the bound is missed.
The model fitted on release 2.0's tree overshoots on release 2.1's, whose
trunk the model itself shaped.
Three models were built in all: release 2.0's single model (0.118 ns on its
own tree), the trunk model at 1.046 times (0.100 ns on release 2.0's tree)
and the flow's 1.10 times (0.043 ns on release 2.0's tree and 0.063 ns on
its own).
A fit repeated on release 2.1's own extraction was not made.

In the release run of a0ba732, with the scan order by region, every ``clk``
region again read earlier in the extraction than in the estimate:

.. code-block:: text

   mean clock arrival of each region, the final extraction less the tree stage's estimate, bound 0.050 ns
   clock    region                         slow     fast  verdict
   clk      centre                       -0.064   -0.043  fail
   clk      g_keyer\[0\].u_delay_line    -0.053   -0.041  fail
   clk      g_keyer\[1\].u_delay_line    -0.085   -0.054  fail
   clk      g_keyer\[2\].u_delay_line    -0.011   -0.029  pass
   clk      g_keyer\[3\].u_delay_line    -0.029   -0.037  pass
   clk      u_preset_delay               -0.049   -0.041  pass
   clk      u_program_delay              -0.077   -0.049  fail
   reg_clk  centre                       +0.026   -0.015  pass
   4 of 8 regions within 0.050 ns at both corners

The worst region is keyer 1's channel, 0.085 ns early at the slow corner.
Since the tree stage holds the plan on its estimate, the final arrivals lie
up to 0.193 ns before the planned arrival and at most 0.046 ns after it.
The bound stays missed and stands on the pending list under
``clock-estimate`` with this figure.
No fourth model was built, and the cause of the trunk nets' lower
extracted capacitance on release 2.1's layout was not traced.
``make check-clock-estimate-faults`` now takes release 2.0's estimate and
extraction from ``tests/cases/clock_estimate``, so it judges the check and
passes while the release's own figure fails.

Global against detailed routes
------------------------------

Release 2.0's detailed routes lost 0.416 ns of setup WNS against its global
routes after repair, from -0.017 to -0.433 ns.
The five endpoints that failed had kept +0.36 to +0.79 ns on the global
routes, above the repair's 0.25 ns margin, and lost 0.75 to 0.85 ns each.
The detailed routes followed the global routes' gaps and layers, 2 to 8%
shorter, with resistance within 16%, and only the capacitance differed.
The read pointer arithmetic of keyers 0 and 1 sat in the centre band and
their registers in the channel, so each bit went round a macro through a
gap, about 850 um, driven by an sg13g2_xnor2_1 or sg13g2_xor2_1.
Of such a net's capacitance 47 to 77% is coupling to its neighbours in the
gap, and the slow extraction gave the nets through a gap a median 1.24
times the global routes' estimate.

.. list-table::
   :header-rows: 1

   * - Net, release 2.0
     - Global route
     - Detailed route
     - Stage delay
   * - keyer 0 ``next_read_pointer[1]``, xor2_1
     - 878 um, 10 vias, 578 ohm, 150 fF
     - 853 um, 10 vias, 575 ohm, 223 fF
     - 1.671 to 2.373 ns
   * - keyer 0 ``next_read_pointer[0]``, xnor2_1
     - 871 um, 10 vias, 576 ohm, 149 fF
     - 856 um, 12 vias, 617 ohm, 213 fF
     - 1.584 to 2.203 ns
   * - keyer 0 ``next_read_pointer[3]``, xnor2_1
     - 886 um, 10 vias, 581 ohm, 151 fF
     - 857 um, 10 vias, 577 ohm, 195 fF
     - 1.579 to 1.998 ns
   * - keyer 1 ``_30449_``, xnor2_1
     - 799 um, 15 vias, 492 ohm, 124 fF
     - 751 um, 17 vias, 571 ohm, 168 fF
     - 1.441 to 1.858 ns
   * - keyer 0 ``next_read_pointer[2]``, xnor2_1
     - 850 um, 12 vias, 599 ohm, 141 fF
     - 813 um, 16 vias, 678 ohm, 184 fF
     - 1.492 to 1.900 ns
   * - keyer 1 ``next_read_pointer[6]``, xor2_1
     - 792 um, 14 vias, 610 ohm, 120 fF
     - 731 um, 12 vias, 562 ohm, 145 fF
     - 1.442 to 1.704 ns
   * - keyer 0 ``write_address[0]``, sdfrbpq_1
     - 1,001 um, 16 vias, 597 ohm, 154 fF
     - 944 um, 19 vias, 629 ohm, 178 fF
     - 1.175 to 1.285 ns

Capacitance is at the slow corner.
Pin access at the macros, layer assignment and routing capacity took no
part, and the bound on the settings registers of the physical plan's fourth
fix would not have reached the first three paths, which leave the channel
and come back.

Moving the pointer logic into the channels on release 2.0's tree, and
routing it once, gave -0.015 ns on the global routes after repair and
+0.091 ns on the detailed routes.
Placement now makes that move, and the global routes' capacitance is
scaled by corner.
A repair on the global routes with a slew margin of 40% as well was tried
up to the global routes, and it inserted 414 slew buffers against 165 and
1,235 setup buffers against 948, so it was left out.

Release 2.1's routes, from the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup WNS, global routes after repair
     - -0.017 ns
     - +0.071 ns
   * - setup WNS and TNS, detailed routes
     - -0.433 and -0.844 ns
     - -0.214 and -0.290 ns
   * - loss of setup WNS in detailed routing
     - 0.416 ns
     - 0.285 ns
   * - endpoints failing after detailed routing
     - 5
     - 4
   * - release 2.0's five endpoints, detailed routes
     - -0.433 to -0.012 ns
     - +0.865 to +2.585 ns
   * - longest read pointer D net
     - 1,001 um
     - 68 um

Release 2.0's five endpoints now gain 0.02 to 0.17 ns between the two
stages.
The four that fail are new, all from ``u_settings.fill_source[7]`` into
the crosspoint's ``path_word`` registers, and each loses 0.28 to 0.33 ns.
Placement's scan stitching now joins ``fill_source[7]`` to a register
630 um north, which doubles its load to 0.205 pF, and an sg13g2_nor2_1 and
an sg13g2_inv_1 after it drive nets whose extracted capacitance lies 15 to
20% above the scaled estimate, 62 to 70% of it coupling.
``path_word[117]`` kept +0.116 ns on the global routes, inside the repair's
margin, and the repair did not close it.
The clock nets now extract at a median 0.85 of the scaled global estimate,
so the registers' clocks arrive 0.12 to 0.19 ns earlier on the detailed
routes than on the global routes, and the capture clock of these paths
came 0.05 ns earlier than the launch clock.

The bound of 0.10 ns is therefore missed, with 0.285 ns.
One change was built, the move of the pointer logic, and it removed the
loss on the paths into the delay lines.
The next candidates were a scan order that keeps the settings registers'
chain in the centre band, a global route estimate of the clock nets without
the corner scale, and a larger repair margin on nets through the centre
band's long selects.
The scan order was built, as the section on scan order gives, and in the
release run of a0ba732 the detailed routes lost 0.013 ns, within the bound.
The other two were not built.

ECO round
---------

A trial build of 87acf5d, with revision 0.1.3 and the trunk model but
without the move or the scaled global routes, read -0.117 ns on the global
routes after repair, -0.761 ns on the detailed routes and -0.916 ns after
its ECO round, with a TNS of -26.310 ns.
Its round had also split a net of eight loads and antenna diodes with a new
sg13g2_buf_1, ``fanout14577``, which drove 0.176 pF once routed.

The first build of 037467e routed to -0.214 ns, and its ECO round ended at
-1.024 ns with a TNS of -6.330 ns.
The round's electrical repair had found 14 fanout violations, each a net of
eight loads or fewer that exceeds the library's limit of 8 only with its
antenna diodes, which the resizer counts as loads and sign-off does not.
It split ``net9451``, eight loads and two diodes, with a new sg13g2_buf_1,
which drove 0.209 pF once routed and put 1.080 ns into the path from
``u_settings.reference[1]`` into keyer 3's ``read_enable_high``.
The round now holds such nets from its electrical repair.
The same round on the same routed database then ended at +0.213 ns.

In the release run the round entered with 4 failing endpoints against
release 2.0's 5, and found 28 slew and 19 capacitance violations at its
20% margins against 66 and 36.
Its setup repair worked on 7 endpoints below its margin of 0.05 ns, against
3 in release 2.0, and its hold repair inserted 5 buffers against 3, so the
round did not repair fewer endpoints than release 2.0's.
It ended at +0.213 ns of setup and +0.050 ns of hold at the fast corner on
the flow's final extraction.

First release run
-----------------

.. figure:: routed_2_1_first.png
   :width: 600
   :alt: routed block of the first release run of release 2.1

   Routed layout of the first release run of release 2.1, d704978.

The first release run is ``make signoff`` in a clean clone of d704978 with an
empty build folder, at eight threads, with the locked files beside it.
Its placement and clock tree databases equal those of the first build of
037467e byte for byte, and so does its routed database in its figures.
It took 84 minutes, of which detailed routing took 22 and the whole
sign-off 28.

.. code-block:: text

   signoff-run failed: SIGNOFF FAIL donousa_me (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record
   timing-agreement passed: 5 of 5 checks within 0.020 ns
   clock-estimate failed: 4 of 8 regions within 0.050 ns at both corners
   check-clock-estimate-faults failed: CLOCK ESTIMATE BAD INPUTS FAIL the clean tables do not agree: 4 of 8 regions within 0.050 ns at both corners
   check-views passed: VIEWS PASS 27 checks
   electromigration passed: ELECTROMIGRATION PASS 558955 segments of VDD VSS, 41098 inside cells' supply pins not judged (largest 0.1227 mA), highest 44.7% of the DC limit on Metal1 at 1.25 times the workload's current, bar 60%
   3 of 19 steps failed

Sign-off's parasitics check failed on one net of 43,687:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 43687 loaded nets have no or partial parasitics (unrouted or open?): spare_settings_low_3

``spare_settings_low_3`` is the tie-low net of a centre-band spare group,
one ``sg13g2_tielo`` and eight inputs of three spare gates.
It is routed, LVS passes, and the flow's final SPEF gives it the same two
separate resistor networks as sign-off's, one from the tie cell to one
gate and one through the other two gates.
The routes join where a Metal2 wire meets the middle of a Metal3 wire
through a Via2 at (888.96, 645.54) um, and the extraction cuts the net
there.
That build was therefore not signed off.
The next section gives the cause and the fix.

Every other check of the sign-off passed.
The table in the section on the last release run gives its figures beside
those of the others.

``signoff run --release`` was not run on that build, since its sign-off
failed.
The abstract in its views equals release 2.0's byte for byte.

Nets that extract in pieces
---------------------------

The detailed router writes ``spare_settings_low_3`` as 27 paths of one or
two points each, with no junction, and the routed database of the route
stage holds the same wire as the final one, so the ECO round took no part.
Three of those paths meet at (888.96, 632.94) um on Metal2, decoded from
d704978's final database:

.. code-block:: text

     5 PATH layer Metal3 ROUTED
     7 POINT (884.160, 645.540) layer Metal3
     8 POINT (891.840, 645.540) layer Metal3
    20 PATH layer Metal2 ROUTED
    22 POINT (888.960, 632.940) layer Metal2
    23 POINT (888.960, 645.540) layer Metal2
    35 PATH layer Metal2 ROUTED
    37 POINT (888.960, 629.580) layer Metal2
    38 POINT (888.960, 632.940) layer Metal2
    85 PATH layer Metal2 ROUTED
    87 POINT (888.960, 645.540) layer Metal2
    88 TECH_VIA Via2_YX to Metal3

The extractor orders the wire into trees before it cuts it into resistors.
It joins the Via2 at (888.96, 645.54) um to the Metal3 wire, and a Metal3
point added there by hand left the SPEF unchanged.
It does not join the Metal2 leg that drops from that via to the collinear
piece below it, which meets it end to end at (888.96, 632.94) um in a path
of its own, so the wire falls into two trees:

.. code-block:: text

     8 POINT (888.960, 645.540) layer Metal3
    10 TECH_VIA Via2_YX to Metal2
    12 POINT (888.960, 632.940) layer Metal2
    ...
    39 PATH layer Metal1 ROUTED
    41 POINT (888.960, 629.580) layer Metal1
    42 ITERM spare_settings_o21ai_1_0/A1
    43 TECH_VIA Via1_YY to Metal2
    45 POINT (888.960, 632.940) layer Metal2

The tie cell and ``spare_settings_a21oi_1_0`` form one network, whose node
``*23988:12`` ends at that point, and ``spare_settings_a21oi_1_1`` and
``spare_settings_o21ai_1_0`` form the other.
The extractor gave no warning for the net.
Routing the net again, by an incremental global route and
``detailed_route`` on d704978's final database, took 259 s at four threads
and gave back the same wire, path for path.
Encoding the two Metal2 pieces as one path through (888.96, 632.94) um,
with the metal unchanged, gave one network.

The final stage now checks its own extraction with
``scripts/reports/extracted_nets.py``, which reads the final netlist and
each corner's SPEF and names every net of two or more pins whose resistors
form more than one network, which misses or adds a pin, or which has no
section.
A net so named has its collinear pieces joined into one path and is
extracted again, a net still named is routed again, and the stage stops if
any net is left.
With the check's switch set to leave the nets as routed, the stage stopped
on d704978's ECO database with
``extracted nets not whole, left as routed: spare_settings_low_3``.
Run in full on the same database at four threads, it joined 4 collinear
pieces of the net,
found all 43,687 nets whole in the three SPEF files, and left the timing
summary and clock arrivals as they were.
Sign-off's ``routing``, ``parasitics``, ``lvs``, ``drc`` and ``antenna``
checks then passed on that final layout.
``make extracted-nets`` repeats the check in ``make signoff``, and
``make check-extracted-nets-faults`` plants a split network, a missing pin,
a missing section, an unread line and a missing file, each of which fails
it.

.. list-table::
   :header-rows: 1

   * - Final extraction
     - Nets of two or more pins
     - Split
     - Pin missing or added
     - No section
   * - release 2.0, 4a72fe4
     - 44,433
     - 0
     - 0
     - 0
   * - first release run of release 2.1, d704978
     - 43,687
     - 1, ``spare_settings_low_3``
     - 0
     - 0

No signal or clock net extracted in pieces in either layout.

Scan order
----------

Placement stitched each of chains 0 to 6 from a west-to-east slice in
greedy nearest-neighbour order, from the slice's southernmost register.
The last registers of a slice were left far apart, so every ``clk`` chain
ended in hops of 433 to 693 um, 12 of them over 300 um, and 19 hops
crossed between a channel and the centre band wherever the order happened
to.
In d704978 one such hop joined ``u_settings.fill_source[7]`` to a register
630 um north, which doubled that register's Q load to 0.205 pF, and its
paths into the crosspoint's ``path_word`` registers lost 0.28 to 0.33 ns
each between the global and the detailed routes.

Placement now legalizes the cells after the moves into the channels and
then orders each chain by a plan of its slice, which the physical plan's
section on scan gives with its bound of 364.6 um on a hop.
The order is judged by Manhattan distance from each Q pin to the next SCD
pin, on the same netlist:

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Scan wire, greedy (um)
     - Scan wire, plan (um)
     - Longest hop, greedy (um)
     - Longest hop, plan (um)
   * - 0
     - 745
     - 19,856
     - 16,775
     - 693
     - 286.1
   * - 1
     - 746
     - 18,890
     - 17,013
     - 680
     - 226.7
   * - 2
     - 745
     - 19,183
     - 18,055
     - 671
     - 225.4
   * - 3
     - 746
     - 18,908
     - 16,909
     - 572
     - 212.3
   * - 4
     - 745
     - 19,685
     - 18,173
     - 433
     - 298.9
   * - 5
     - 746
     - 18,568
     - 17,279
     - 629
     - 217.4
   * - 6
     - 746
     - 18,484
     - 17,000
     - 525
     - 226.0
   * - 7, ``reg_clk``
     - 62
     - 1,716
     - 1,363
     - 177
     - 50.5
   * - all
     - 5,281
     - 135,291
     - 122,567
     - 693
     - 298.9

Hops over 200 um went from 32 to 15, and the 21 crossings between a
channel and the centre band, three a ``clk`` chain, now all stand where
the plans put them.
The scan wire falls by only 9% because each scan flip-flop's Q pin lies
14 um east of its SCD pin, so hops to the west, under half of all hops,
carry 61% of the wire.
On the global routes the Q load of ``u_settings.fill_source[7]`` fell from
0.202 to 0.088 pF.
Two crossing hops load their drivers more than before,
``u_settings.program_delay[5]`` with 0.133 pF against 0.010 pF and
``u_preset_delay.u_bist_engine.macro_write_data`` with 0.170 pF against
0.034 pF.

The order was judged at global routing before the release build, on the
same netlist with placement, the tree and the route stage's global routes
and repair:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner setup
     - d704978, greedy order
     - Plan by region
   * - placement
     - -0.229 ns, TNS -0.389 ns
     - +0.047 ns, TNS 0
   * - after the tree
     - +0.052 ns
     - +0.060 ns
   * - global routes after repair
     - +0.071 ns, hold +0.038 ns at the fast corner
     - +0.150 ns, hold +0.029 ns at the fast corner

Most of the gain at placement comes from the legalization before
stitching, not from the order: the same order without it read -0.204 ns at
placement and 123,365 um of scan wire.
Placement with the bound halved stops on chain 0's hop of 258.1 um, and
``tests/flow_faults`` keeps that case.

Release run
-----------

.. figure:: routed_2_1.png
   :width: 600
   :alt: routed block of release 2.1

   Routed layout of release 2.1, from its release run of a0ba732.

The release run is ``make signoff`` in a clean clone of a0ba732 with an
empty build folder, at eight threads, with the locked files beside it.
It took 79 minutes, of which the route stage took 24 and the whole sign-off
24.
A clean run of 7ebaf48 before it built the same databases, views and
figures, the GDS and SPEF files equal apart from their time stamps, and
its sign-off failed only on the pending row of
``parasitics``, under which nothing failed any more:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 176 s
           fail pending/*: nothing fails under the pending row donousa_me:parasitics:*: remove the row

a0ba732 removes that row and changes nothing that the flow reads.
Its steps ended as below:

.. code-block:: text

   signoff-run passed: SIGNOFF PASS donousa_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   timing-agreement passed: 5 of 5 checks within 0.020 ns
   liberty-revision passed: revision 0.1.4: setup +0.018 ns, hold +0.019 ns, measured without a limit
   clock-estimate failed: 4 of 8 regions within 0.050 ns at both corners
   extracted-nets passed: extracted nets: PASS, 43879 nets whole in 3 files
   check-extracted-nets-faults passed: EXTRACTED NETS BAD INPUTS PASS 5 of 5 failed as they must
   scan-shift passed: SCAN SHIFT PASS measured lengths 745 746 745 746 745 746 746 62, equal to the netlist's chains (build/final/final.v)
   electromigration passed: ELECTROMIGRATION PASS 560135 segments of VDD VSS, highest 44.3% of the DC limit on Metal1 at 1.25 times the workload's current, bar 60%
   check-views passed: VIEWS PASS 27 checks
   1 of 22 steps failed

The one failing step, ``clock-estimate``, stands on the pending list with
its figure, as the section on the tree estimate below gives.

Placement pulled 85 cells into the channels, and the global routes had no
overflow.
The route stage read +0.150 ns of setup on the global routes after repair
and +0.137 ns on the detailed routes, a loss of 0.013 ns against the bound
of 0.10 ns, and no endpoint failed after detailed routing.
The worst setup endpoint on the detailed routes is the enable of keyer 2's
BIST engine clock gate, ``g_keyer[2].u_delay_line.u_engine_gate``.
The ECO round found 27 slew and 19 capacitance violations at its 20%
margins and inserted 7 buffers, found no setup endpoint below its margin of
0.05 ns, and inserted 11 hold buffers.
It ended at +0.118 ns of setup and +0.050 ns of hold at the fast corner on
the flow's final extraction.
The final stage found all 43,879 nets whole in its three SPEF files, so it
joined and routed no net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 4a72fe4
     - First release run, d704978
     - Release run, a0ba732
   * - sign-off verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, 28 passed, parasitics failed
     - ``SIGNOFF PASS``, 29 passed
   * - setup slack, ``func`` and ``bist``
     - +0.056 ns
     - +0.213 ns
     - +0.118 ns
   * - hold slack, fast corner, every mode
     - +0.060 ns
     - +0.050 ns
     - +0.049 ns
   * - ``shift`` setup slack
     - +0.561 ns
     - +0.834 ns
     - +0.481 ns
   * - flow's final setup slack against sign-off's
     - -0.067 against +0.056 ns
     - +0.2126 against +0.2126 ns
     - +0.1177 against +0.1177 ns
   * - setup and hold slack with Liberty revision 0.1.4
     - -0.067 ns setup
     - +0.042 ns, +0.018 ns
     - +0.018 ns, +0.019 ns
   * - tree estimate against extraction, worst region
     - 0.118 ns
     - 0.063 ns
     - 0.085 ns
   * - setup WNS, global routes after repair
     - -0.017 ns
     - +0.071 ns
     - +0.150 ns
   * - setup WNS, detailed routes
     - -0.433 ns
     - -0.214 ns
     - +0.137 ns
   * - loss of setup WNS in detailed routing
     - 0.416 ns
     - 0.285 ns
     - 0.013 ns
   * - endpoints failing after detailed routing
     - 5
     - 4
     - 0
   * - setup endpoints repaired by the ECO round
     - 3
     - 7
     - 0
   * - hold buffers inserted by the ECO round
     - 3
     - 5
     - 11
   * - nets extracted in pieces
     - 0
     - 1
     - 0
   * - scan wire, longest scan hop
     - not measured
     - 135,291 um, 693 um
     - 122,567 um, 298.9 um
   * - power at the peak workload
     - 90.64 mW
     - 90.17 mW
     - 90.17 mW
   * - clock, sequential, macros, combinational
     - 10.61, 39.69, 24.33, 16.01 mW
     - 10.86, 39.74, 24.32, 15.24 mW
     - 10.78, 39.70, 24.32, 15.36 mW
   * - static IR drop, ``VDD``
     - 0.420%
     - 0.489%
     - 0.527%
   * - supply electromigration at 1.25 times
     - 47.3%
     - 44.7%
     - 44.3%
   * - clock skew, port skew
     - 0.361 ns, 0.230 ns
     - 0.355 ns, 0.224 ns
     - 0.403 ns, 0.223 ns
   * - mean ``clk`` arrival, slow corner
     - 2.824 ns
     - 2.694 ns
     - 2.690 ns
   * - clock pin slew, typical corner
     - 116.7 ps
     - 129.2 ps
     - 130.2 ps
   * - cells in the final layout
     - 44,416
     - 43,663
     - 43,791
   * - cell area
     - 702,305 um2
     - 695,245 um2
     - 696,800 um2
   * - wire length
     - 2,355,680 um
     - 2,336,525 um
     - 2,326,446 um
   * - logic cells after synthesis
     - 33,503
     - 33,507
     - 33,507
   * - ``clk`` trunk nets
     - 630
     - 651
     - 626

The ``shift`` setup slack fell from +0.834 to +0.481 ns, with its worst
endpoint at ``u_preset_delay.read_enable_low``, and the cause of the change
was not traced.
Clock skew rose from 0.355 to 0.403 ns, under the 0.5 ns limit.

The final layout timed with the kit's standard-cell Liberty files,
revision 0.1.4, in place of sign-off's revision 0.1.3, as
``make liberty-revision`` reports it:

.. code-block:: text

   worst slack of the final layout (ns), setup at the slow corner and hold at the fast corner
   mode   check     0.1.3    0.1.4   change
   func   setup    +0.118   +0.018   -0.100
   func   hold     +0.050   +0.019   -0.031
   bist   setup    +0.118   +0.018   -0.100
   bist   hold     +0.050   +0.019   -0.031
   shift  setup    +0.481   +0.343   -0.138
   shift  hold     +0.050   +0.019   -0.031
   revision 0.1.4: setup +0.018 ns, hold +0.019 ns, measured without a limit

``signoff run signoff/donousa_me.toml --release`` on the release run's
build, run from 969471e, the commit that records the run, ended as below,
with the kit's extra DRC rules not run over 10,000 cells:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS donousa_me: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make check-views`` from that commit on the views of the release run
passed with ``VIEWS PASS 27 checks``, and ``make check-views-faults`` passed
11 of 11, so each of its planted faults failed the check as it must.
The abstract equals release 2.0's byte for byte.

What was not checked
--------------------

The tree estimate misses its bound of 50 ps by region, with 0.085 ns, and
the fast window of the tree stage still rests on the estimate alone.
``make timing-agreement`` compares the 200 worst endpoints of each side,
setup at the slow corner and hold at the fast corner, and no other
endpoints, hold at the slow corner, or the crossings' bounds.
The cause of the lower ``shift`` setup slack was not traced.
The scan order's bound of 364.6 um takes a crossing's sideways move as half
a slice's width, a seventh of the core, while slice 0 is 454 um wide, and
only the stop at placement holds the longest hop to it.
The final stage's procedure that routes a split net again has not run
inside the stage, since no net needed it, and its commands ran in a
separate script on d704978's database.
