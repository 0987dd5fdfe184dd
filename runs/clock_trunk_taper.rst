Clock trunk tapers against the router's region
==============================================

The trunk check failed on the final database of the release run of 6edb793
with one single-width Metal2 piece of 0.84 um on each of two delay-line
trunk nets.
It accepted a single-width piece of up to 4 um as a pin taper only where
the sum of its x and y distances to a pin's box was at most 2 um, and the
two pieces lay 2.14 and 2.24 um from the nearest pin by that measure.
Its per-net line named the net's narrowest segment, at (1704.000, 902.580)
um, which was an accepted taper and not one of the failing pieces.

Cause
-----

The detailed router (OpenROAD TritonRoute, ``FlexDRWorker::routeNet_prep``,
``FlexDRWorker::splitPathSeg`` and ``drPin::getAPBbox``) builds a taper box
for every cell pin of a net with a non-default rule.
The box is the bounding box of all the pin's access points in the routing
window, grown by ``TAPERBOX_RADIUS`` (3) pitches of the access points'
layer, which is Metal1 (0.42 um) for the library's cells.
It covers Metal1 and Metal2, since the access points lie on Metal1.
Each edge is snapped to the first routing grid line at or above it, so the
upper edges round up and the lower ones stay inside.
A wire that starts in the box is drawn at the default width up to one grid
line past the box edge, and the rest gets the rule.
The region is therefore a rectangle, not a distance from the pin, and it
reaches one grid step beyond the grown box below and to the left and up to
two above and to the right.

Both pieces continue a trunk wire that leaves an ``sg13g2_buf_16`` input on
Metal2, jogs on Metal3 at double width and comes back down to Metal2 inside
the box.
The router then narrows the Metal2 wire to the grid line beyond the box's
upper edge.
The access points were read from the database's own table, in the pin
access class of each instance (index 1, orientation MX).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clknet_4_1_0_g_keyer[2]``
     - ``clknet_4_15_0_g_keyer[3]``
   * - piece on Metal2, 0.200 um wide
     - x 1641.120, y 842.520 to 843.360
     - x 1968.000, y 525.000 to 525.840
   * - pin
     - ``clkbuf_leaf_58_g_keyer[2]...clk/A``
     - ``clkbuf_leaf_58_g_keyer[3]...clk/A``
   * - pin box
     - (1638.900, 841.090) to (1640.080, 841.420)
     - (1969.140, 523.570) to (1970.320, 523.900)
   * - access points, 15 on Metal1
     - x 1638.960 to 1639.920, y 841.195 to 841.315
     - x 1969.200 to 1970.160, y 523.675 to 523.795
   * - box grown by 1.26 um, in x
     - up to 1641.180, piece at 1641.120
     - from 1967.940, piece at 1968.000
   * - box grown by 1.26 um, upper y
     - 842.575, next track 842.940
     - 525.055, next track 525.420
   * - taper end, one track past the box
     - 843.360, as routed
     - 525.840, as routed

Both pieces lie inside the router's region, so they are router tapers.

Fix
---

The trunk check now takes a single-width piece of at most 4 um as a taper
only when it lies wholly inside the taper region of one pin of its net, on
the region's layers.
It builds the region from the pin's box, which contains the access points,
grown by three pitches of the pin's lowest layer, by one track pitch more
below and to the left and by two more above and to the right.
The track pitch bounds a step of the router's grid, which only adds lines
to the tracks.
Every other rule of the check is unchanged.
A failing net now names its failing piece farthest from a pin.

The bad-input test plants three more cases on ``delaynet_20_clk``, above
``delaybuf_21_clk/A``.
A Metal2 piece of 0.84 um that ends 5 nm past the region's upper edge, with
no other pin's region around it, must fail, and so must the same piece on
Metal3.
The same Metal2 piece ending on the edge must pass as one more ``clk``
taper.
The old check took the piece past the edge for a taper, at 1.3 um from the
pin.

.. code-block:: text

   trunk net FAIL delaynet_20_clk (clk): 1 of 12 segments under twice the default width, 0.8 um in all,
        up to 1.3 um from a pin, farthest 0.200 um wide on Metal2 from (1024.610, 472.245) to (1024.610, 473.085) um
   taper_edge: passed as it must with 1455 clk pin tapers against 1454
   CLOCK TRUNK PASS clk 339 nets, 75075.7 um in 6312 segments, 1454 pin tapers of 2187.6 um in all; reg_clk 3 nets,
        476.8 um in 103 segments, 33 pin tapers of 53.5 um in all

.. list-table::
   :header-rows: 1

   * - Run on the release run's databases
     - Old check
     - New check
   * - ``make clock-trunk``, final database
     - FAIL, 2 nets, 1452 ``clk`` tapers
     - PASS, 1454 ``clk`` tapers of 2,187.6 um
   * - same, ECO database
     - FAIL, 2 nets
     - PASS, 1454 ``clk`` tapers
   * - same, routed database before the ECO round
     - FAIL, 1 net, 1376 ``clk`` tapers
     - PASS, 1377 ``clk`` tapers
   * - ``make check-trunk-faults``, final database
     - FAIL, 1 of 4 runs (the clean one)
     - PASS, 7 of 7 runs
   * - piece 5 nm past the region
     - taken for a taper
     - fails its net

Of the 1,487 tapers that the new check accepts on the final database, 418
reach into the extra grid step below the grown box in y and 308 into the
second step above it, and the closest comes within 0.12 um of the region's
edge.
With one step on the upper side instead of two, 188 trunk nets fail.

Not checked
-----------

* The router's own grid lines were not rebuilt. The check's region is
  larger than the router's wherever the grid is finer than the tracks, and
  by the margin between the pin's box and its access points (0.06 to
  0.16 um for the ``sg13g2_buf_16`` input).
* The check does not test that a taper connects to its pin, and it does
  not check the width of vias.
* The source read is the public OpenROAD repository. The installed build
  was not compared with it line by line, and its taper geometry is only
  borne out by the release database as above.

Taper length at 6.734 ns
------------------------

The check also took a piece for a taper only up to 4 um long, a bound that
the router does not have.
The tree of release 2.0 drives more of its trunk from ``sg13g2_buf_4`` and
``sg13g2_buf_2`` cells, whose output pins run 2.5 um along the cell's
height, and a trunk wire that leaves such a pin upwards on Metal2 stays
narrow to one grid line past the grown box.
In the build of 03df491 that left one piece on ``clk_trunk_12``, 0.200 um
wide on Metal2 from (1092.960, 703.500) to (1092.960, 707.680) um, 4.18 um
long and wholly inside the region of ``clk_trunk_12_buffer/X``.
A trial build with another clock wire estimate left one of 5.5 um on
``clk_trunk_23`` in the same way.

The check now takes the region alone as the bound of a taper.
Both pieces pass as tapers, and the bad-input test still fails each of its
five planted cases and passes the piece on the region's edge, on the final
database of 03df491:

.. code-block:: text

   CLOCK TRUNK BAD INPUTS PASS the clean database passed, each of 5 bad inputs failed and a piece on the edge of
        a taper region passed

