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
