Fourth build
============

The third build lost its placed setup slack between placement and routing.
It went from +0.043 ns at placement to -1.376 ns on the global routes and
-2.456 ns once extracted, and the ECO round could only bring it back to
-0.221 ns.
The fourth build looked for the cause in the parasitics and the routing
before changing any repair setting.

Cause
-----

The nets of the worst paths were compared at three points of the third
build: the placement estimate, the global routes and the kit's extraction of
the detailed routes.
On the hundred nets with the largest extracted load among the nets of the
300 worst paths of each path group, the extracted load was a median 1.34 times the placement
estimate and 1.27 times the global route's.
The worst were nets from a channel to the centre band, such as ``_16091_``,
whose driver and load lie 257 um apart and whose load read 48 fF placed,
137 fF on the global routes and 342 fF extracted.

Two things made up the difference.
The macros block Metal1 to Metal4 and Metal5 runs east and west, so a net
from a channel reaches the centre band only through a gap between the
columns.
The global router also sent many of these nets round the farther gap, since
the nearer one overflowed.
The second was the wire model.
A least-squares fit of the extracted capacitance and resistance of 13,598
routed nets against their length on each layer (``make correlation``)
gave these values.

.. code-block:: text

   13598 nets of 30 um or more
   layer      ohm/um    fF/um
   Metal2      0.439   0.1280
   Metal3      0.441   0.1468
   Metal4      0.435   0.1486
   Metal5      0.441   0.1823
   via         20.07   0.1035  (ohm and fF per via)
   nets of 300 um or more: 1543, median 0.936 ohm/um and 0.1679 fF/um with their vias

The platform's estimate gives Metal5 0.086 fF/um, half the extracted value,
and Metal2 and Metal3 2.5 and 1.5 ohm/um, several times theirs.
The long channel nets run mostly on Metal3 and Metal5, so the global routes
read their load low, and the setup repair on them found little to do.

The global router needed 107 extra iterations and took the trunk rule off
one trunk net before its overflow cleared.
In the fourth build's first runs it took the rule off nets of the delay
lines' gated trees, which run in the channels, and off a trunk net of the
register tree.

Fixes
-----

* ``flow/kit.tcl`` sets the fitted resistance and capacitance for each layer
  and via, and the median of the long nets for placement.
* The route stage repairs slew, capacitance and setup on the global routes,
  with a setup margin of 0.25 ns, before detailed routing.
* Every electrical repair keeps 20% of each slew and capacitance limit in
  hand, for the routed growth of a buffer's load (``load_slew14411`` went
  from under 300 fF to 407 fF) and for the antenna diodes that come after
  the last repair.
* The trunk rule keeps double width and drops double spacing, which the
  requirements do not ask for.
* The clock tree stage gives the trunk rule to the nets whose other loads are
  the tree builder's dummy inverters, which the ECO round used to add.

Two attempts failed on the way.
A region adjustment of 0.15 on Metal2 over the gaps, meant to free Metal2
there, cut the gaps' capacity further, since the router applies a region's
adjustment on top of the layer's.
The global router then took the trunk rule off five nets in 280 extra
iterations over 40 minutes, and the run was stopped.
Placing antenna diodes ahead of the repairs on the global routes stopped the
stage with ``EST-0104 inconsistent parasitics state``, so antenna repair
stays after them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Third build
     - Fourth build
   * - placement, setup WNS, ideal clocks
     - +0.043 ns, 55.7%
     - +0.244 ns, 55.7%
   * - clock tree, setup and hold WNS
     - +0.050 and +0.050 ns
     - +0.071 and +0.050 ns
   * - global route, extra iterations
     - 107, trunk rule taken off one net
     - 9, none taken off, 29 s
   * - global route, setup WNS before and after repair
     - -1.376 and -1.376 ns
     - -1.091 and +0.171 ns
   * - detailed route, extracted setup and hold WNS
     - -2.456 and -0.040 ns
     - -0.351 and -0.048 ns
   * - route stage time
     - 2,523 s
     - 1,472 s

The extracted slack still fell 0.52 ns short of the repaired global routes.
The worst path starts at a settings register, ``u_settings.keyer_delay[7]``,
whose ``sdfrbpq_1`` drives 170 fF and an ``inv_1`` after it 215 fF, on to a
delay line's read enable.
Neither stage broke a slew limit on the global routes, so the electrical
repair left them, and the setup repair saw the path with 0.17 ns to spare.

ECO round
---------

The ECO round found 85 slew, 24 capacitance and 8 fanout violations on the
extracted routes, 11 setup endpoints and 197 hold endpoints.
It inserted 29 buffers in the electrical repair, resized 12 cells for setup
and inserted 187 hold buffers, then rerouted 865 nets, every trunk net among
them, in 1,163 s.
Its own extraction read setup -0.045 ns and hold +0.045 ns.
``signoff run --only slack,electrical,clocks,routing,antenna`` on the final
database of this build passed slack, clocks, routing and antennas, and left
the electrical misses below.

.. code-block:: text

   wire14680/X        300.000000  474.522125 -174.522095 (VIOLATED)
   wire14682/X        300.000000  395.530853  -95.530846 (VIOLATED)
   load_slew14681/X   300.000000  391.740509  -91.740501 (VIOLATED)
   load_slew14679/X   300.000000  386.110535  -86.110504 (VIOLATED)
   fanout14673/X      300.000000  313.371124  -13.371113 (VIOLATED)
   place9984/A          2.507400    3.039809   -0.532409 (VIOLATED)

Every capacitance miss is on a buffer that the ECO round inserted itself.
``wire14680`` is a ``buf_1`` in the centre band whose eight loads lie in the
south channels, 1.4 mm apart, and the round sized it on the placement
estimate, which does not see the detour through the macro gaps.
The same happened to ``load_slew14411`` in the third build.
The slews are on the loads of ``wire14680`` and ``wire14682``.

The round's log began with ``EST-0027 no estimated parasitics. Using wire
load models.``
The round read the extracted parasitics without a placement estimate behind
them, so every net that its repair created had no wire at all in the
resizer's view.
With ``estimate_parasitics -placement`` ahead of the extracted parasitics,
the same round on the same routed database gave the figures below in its
own extraction.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Setup WNS, slow
     - Hold WNS, fast
     - Electrical violations
   * - without a placement estimate
     - -0.045 ns
     - +0.045 ns
     - 26, worst 474.5 fF on ``wire14680/X``
   * - with it
     - +0.081 ns
     - +0.045 ns
     - 4, worst 2.54 ns on ``_65817_/Y`` and 301 fF on ``_63270_/X``

Why a repair on the routed layout opened trunk nets
---------------------------------------------------

The targeted ECO trial after the third sign-off run tore up 192 trunk nets.
Its cause was traced on the final database of a42feab.
When the detailed router reads back a routed database, it drops each
segment's non-default rule, so every piece of a kept trunk net comes in at
the default width and its pin tapers and pin vias are held to the rule's
spacing.
Two iterations of the router on the untouched database found 1,386
markers, every one on a trunk net, over 295 of the 349 trunk nets, and the
second iteration cleared none of them.
The router's fourth iteration rips up every net of each tile, and in the
trial it rebuilt 340 trunk nets from their narrowed copies, 83 of them with
more than a fifth of their wire missing (``clknet_0_clk`` went from 57.9 um to
14.7 um).
The rule itself reaches the router, and the incremental global route rerouted
only the 15 nets whose pins had changed.

The flow's ECO round avoids this by destroying and rerouting every trunk
net, at the cost of moving clock arrivals.
A round that keeps the trunk was tried in two steps.
Each kept trunk wire was re-encoded with the path type FIXED for the router
and set back to ROUTED after it, and a trunk net was routed afresh where a
new or resized cell lay within 1 um of its Metal1 or Metal2 wire.
On the database of a42feab, with the trial's seven resized cells, that round
changed none of the 347 kept trunk nets, the router's markers fell from 210
to 0 in four iterations, and ``signoff --only routing`` found none of the
42,389 signal nets open, with setup at +0.076 ns and hold at +0.070 ns.
Without the second step, one short and eight spacing faults between
``clknet_0_bist_clk`` and rerouted nets beside a resized cell remained, which
the router had not reported.

As the flow's round on the routed databases of a42feab and of this build, it
failed.
On a42feab, antenna repair placed a diode on a kept trunk net and destroyed
its wire, which the router, once it has read a net as FIXED, does not route
again.
On this build, with trunk nets that broke an antenna rule routed afresh
before detailed routing, the router stopped at three markers beside the kept
wires through six iterations after the antenna round, and the run was
stopped.
The flow therefore keeps the round that reroutes every trunk net, and the
script of the held round was not committed.

The trunk check on the final database of this build found two nets with one
single-width Metal2 piece each, 2.1 um from a pin, against the 2 um it allows
for tapers.
The routed database before the ECO round had three such pieces, at 2.1 and
2.2 um.
The router tapers a rule's wire inside the box of a pin's access points
grown by three Metal1 pitches and carries the taper one grid line further,
and neither ``detailed_route`` nor ``create_ndr`` sets that distance.
The clock trunk taper record measures the two pieces against that region.
