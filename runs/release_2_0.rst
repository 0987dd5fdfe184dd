Release 2.0
===========

Release 2.0 is the block at 148.5 MHz, with a period of 6.734 ns in the
``func`` and ``bist`` modes, and with revision 1 in the RTL.
Function, ports, registers, latency, outline, grid and macros are those of
release 1.4.
The flow is release 1.4's with three changes to the clock tree stage, and
the clock tree and ECO stages are split into step files.
The physical plan's section on the speed grade gives the plan and its
fixes, and this record gives the runs that led to them.

Every build below ran ``make -C flow`` or ``make signoff`` at eight threads
from an empty build folder.

Trial of release 1.4's flow
---------------------------

The trial build ran release 1.4's flow unchanged on dea9c2f, which holds
revision 1 in the RTL and the 6.734 ns constraints.
At the clock tree stage one endpoint of 17,342 failed, by 0.042 ns, and 111
lay between 0 and +0.3 ns.
``scripts/reports/path_classes.tcl`` on the stage's database named these
classes below +0.10 ns.

.. list-table::
   :header-rows: 1

   * - Launching unit
     - Capturing unit
     - Worst slack
   * - keyer, ``chroma_key_scale``
     - keyer, ``fill_c``
     - -0.042 ns
   * - settings, ``gain``
     - keyer, ``scaled_key``
     - +0.044 ns
   * - keyer wait line
     - next blend's product stage
     - +0.049 ns
   * - settings, ``reference`` and ``keyer_on``
     - delay line read enables
     - +0.060 ns
   * - mix and blend 3
     - blend 1 and the divide-out
     - +0.075 ns

The failing path carried a chain of nine new buffers, 0.94 ns in all, which
the stage's setup repair had strung between two gates of the product's
adder.
The stage left seven such chains with 37 buffers.
The reset recoveries kept +1.850 ns, the SRAM read paths +1.634 ns, the
macros' input hold at the fast corner +0.192 ns and the register port's
write crossing +0.539 ns.
On the global routes the setup repair took the worst slack from -1.593 ns
to -0.054 ns with 19 endpoints below its margin, and the build stopped in
detailed routing.

Booth multipliers in synthesis made placement worse (-0.096 ns against
-0.040 ns) and were dropped.

Fixes
-----

Three changes went into the clock tree stage, and each was judged at the
tree stage and on the global routes before a build was routed.

#. The stage takes out the chains of three or more new buffers after its
   setup repair and repairs setup again by sizing alone.
#. The stage holds each channel's mean arrival at the fast corner to 0 to
   0.10 ns after the centre band's, and the macros' lead to at least 1.0 ns
   at the slow corner and 0.35 ns at the fast corner, and stops outside
   that plan.
#. The clock wires are estimated with 2.0 ohm/um and 0.1344 fF/um at the
   slow corner and 0.1056 fF/um at the fast corner, fitted to the final
   extraction of a build of da582ea, in place of the platform's 2.486 ohm/um
   and 0.1448 fF/um at every corner.

Build A of 584d87f took the first two.
Build B of 03df491 took all three and ran ``make signoff`` to its end.
The release run of 4a72fe4 builds the same layout as build B, since the
split of the two stages changes no cell and the narrower fast window of
4a72fe4 holds on build B's tree.

.. list-table::
   :header-rows: 1

   * - Slow-corner setup WNS
     - Trial, dea9c2f
     - Build A, 584d87f
     - Build B, 03df491
   * - clock tree stage
     - -0.042 ns
     - +0.044 ns
     - +0.040 ns
   * - repair buffers in chains at the tree stage
     - 37, left in
     - 37, taken out
     - 32, taken out
   * - global routes, before repair
     - -1.593 ns
     - -1.590 ns
     - -1.650 ns
   * - global routes, after repair
     - -0.054 ns
     - -0.063 ns
     - -0.017 ns
   * - detailed routes
     - not reached
     - stopped
     - -0.433 ns, 5 endpoints
   * - final database, flow's extraction
     - not reached
     - not reached
     - -0.067 ns, 1 endpoint
   * - whole sign-off, setup and hold
     - not reached
     - not reached
     - +0.056 ns and +0.060 ns

Build A was stopped in detailed routing, once build B had read better on
the global routes.
After detailed routing, build B's failing endpoints were all in the delay
lines: two pointer paths of keyers 1 and 2 and the settings' reference into
keyer 1's read pointer.
The ECO round repaired them to one endpoint at -0.067 ns on the flow's
extraction, the reference path into keyer 1's read pointer.
Sign-off reads the final layout 0.12 ns better than the flow's extraction,
as in release 1.4, and passed it with +0.056 ns.
The fourth fix of the plan, a placement bound for the settings registers
that feed the delay lines, was not needed.

Clock estimate against the extraction
-------------------------------------

With the platform's clock wire estimate, the final extraction of a build of
da582ea read each region's mean 0.105 to 0.178 ns earlier than the tree
stage's estimate at the slow corner and 0.179 to 0.228 ns earlier at the
fast corner.
On that build's tree, 2.0 ohm/um with 0.12 fF/um scaled by corner brought
every region within 0.040 ns at both corners.

On build B's own tree the fit held at the fast corner and not at the slow
one.
Build B's final extraction against its tree stage, from the
``clock_arrival.txt`` of the two stages:

.. list-table::
   :header-rows: 1

   * - Region
     - Slow corner, mean
     - Fast corner, mean
   * - centre band
     - +0.078 ns
     - -0.012 ns
   * - preset and program channels
     - +0.097 and +0.118 ns
     - -0.011 and -0.005 ns
   * - keyer channels
     - +0.043 to +0.098 ns
     - -0.032 to -0.014 ns

The stages between take no part in it.
The estimate on build B's routed database itself read the same means 0.074
to 0.138 ns early at the slow corner and within 0.020 ns at the fast one.
The extraction gave the clock port's net 70 fF for the estimate's 55 fF, and
the trunk nets behind ``clk_trunk_15_buffer`` and ``clk_trunk_7_buffer``, two
``sg13g2_buf_2`` cells at slews of 0.19 to 0.34 ns, 11% and 30% more
capacitance, so the slow corner's slew-bound stages took 0.093 ns more by
the fourth level.
These are double-width nets, whose capacitance per micron the single clock
wire model does not give.

A trial of 7359be8 with the slow corner's capacitance raised to 0.1465 fF/um,
which zeroes the mean error on build B's tree, built a different tree, and
its route stage read the means 0.014 to 0.114 ns earlier than its estimate
at the slow corner and 0.013 to 0.051 ns earlier at the fast corner.
Its global routes read -0.088 ns and its detailed routes -0.317 ns, so it
was stopped.
The tree stage's estimate is therefore within 50 ps of the final extraction
at the fast corner in every region, and not at the slow corner, where it is
up to 0.118 ns early.
A separate model of the trunk's double-width nets would be needed, and the
flow has none.

Split of the clock tree and ECO stages
--------------------------------------

``flow/cts.tcl`` (1,089 lines) and ``flow/eco.tcl`` (702 lines) became entry
scripts of 16 and 43 lines that source the step files under ``flow/cts``
and ``flow/eco``, of 23 to 298 lines, with the same commands in the same
order.
``tests/flow_split/compare.sh`` compares two output folders of a stage, the
database as DEF and every report.
It fails on a copy with one delay cell moved by a site and on a report with
one character added.

.. list-table::
   :header-rows: 1

   * - Input
     - Stage
     - Unsplit against split, 03df491 at eight threads
   * - placement of release 1.4, a build of da582ea
     - clock tree
     - same, 134,500 DEF lines, 43,355 components, database byte for byte
   * - placement of build B
     - clock tree
     - same, 133,771 DEF lines, 43,018 components, database byte for byte
   * - routed database of build B
     - ECO
     - same, 869,755 DEF lines, 148,275 components, database byte for byte

The release run's clock tree database equals build B's byte for byte.

Own checks of build B
---------------------

Build B failed three steps of ``make signoff`` beside a passing sign-off.

The trunk check failed ``clk_trunk_12`` on one single-width Metal2 piece of
4.18 um at the output pin of ``clk_trunk_12_buffer``, an ``sg13g2_buf_4``.
The piece lies wholly inside the router's taper region of that pin, and
the check failed it only for its length, which it capped at 4 um.
``runs/clock_trunk_taper.rst`` gives the change to the check, and the trunk
fault script, which failed with it, passes on build B's database with the
changed check.

The views fault script expected the wrong period's message to name
7.142 ns.
It now reads the period from ``design.json``, and passes on build B's views.

Release run
-----------

The release run is ``make signoff`` in a clean clone of 4a72fe4 with an
empty build folder, at eight threads, with the locked files beside it.
It took 87 minutes, of which detailed routing took 24 and the ECO round 14.
Its clock tree and final databases equal build B's byte for byte, and so do
its views and its recorded figures, so every figure of build B in this
record is also the release run's.

.. code-block:: text

   signoff-run passed: SIGNOFF PASS donousa_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock-trunk passed: CLOCK TRUNK PASS clk 630 nets, 53197.8 um in 6720 segments, 2074 pin tapers of 2540.9 um in all
   check-trunk-faults passed: CLOCK TRUNK BAD INPUTS PASS the clean database passed, each of 5 bad inputs failed
   check-views passed: VIEWS PASS 27 checks
   check-views-faults passed: 11 passed, 0 failed
   electromigration passed: ELECTROMIGRATION PASS 562543 segments of VDD VSS, highest 47.3% of the DC limit
   0 of 15 steps failed
   exit 0 after 87 min

``signoff run signoff/donousa_me.toml --release`` on the same build, run
from 7515b3f, the commit that records the run, ended with ``SIGNOFF PASS
donousa_me: 30 passed``, with its record check 18 of 18 and the kit's extra
DRC rules not run over 10,000 cells.
``make check-views`` on the views from that commit passed its 27 checks, and
the views fault script on those views passed 11 of 11.

``runs/signoff.csv`` holds the run's figures of ``donousa_me`` and keeps
release 1.4's figures of the retired ``donousa_me_eco1`` configuration.

Release 1.4 against release 2.0, each from its release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, da582ea
     - Release 2.0, 4a72fe4
   * - clock period
     - 7.142 ns
     - 6.734 ns
   * - setup slack, ``func`` and ``bist``
     - +0.168 ns
     - +0.056 ns
   * - hold slack, fast corner
     - +0.078 ns
     - +0.060 ns
   * - power at the peak workload
     - 85.93 mW
     - 90.64 mW
   * - clock, sequential, macros, combinational
     - 10.56, 37.49, 23.15, 14.73 mW
     - 10.61, 39.69, 24.33, 16.01 mW
   * - static IR drop, ``VDD``
     - 0.532%
     - 0.420%
   * - supply electromigration at 1.25 times
     - 42.0%
     - 47.3%
   * - clock skew, port skew
     - 0.388 ns, 0.242 ns
     - 0.361 ns, 0.230 ns
   * - mean ``clk`` arrival, slow corner
     - 2.592 ns
     - 2.824 ns
   * - clock pin slew, typical corner
     - 117.7 ps
     - 116.7 ps
   * - cells in the final layout
     - 43,966
     - 44,416
   * - cell area
     - 697,463 um2
     - 702,305 um2
   * - wire length
     - 2,366,510 um
     - 2,355,680 um
   * - logic cells after synthesis
     - 33,503 in the patched RTL
     - 33,503
   * - ``clk`` trunk nets
     - 741
     - 630

What was not checked
--------------------

The tree stage's estimate is up to 0.118 ns early at the slow corner
against the final extraction, as above.
The narrower fast window of 4a72fe4 was not run on a tree that it would
stop.
The ECO stage's split was compared on build B's routed database only.
