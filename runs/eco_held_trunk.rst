ECO round with a held clock trunk
=================================

The ECO round of the release build destroyed and rerouted all 347 trunk
nets, because the detailed router reads a routed wire back at the default
width and without its non-default rule, flags the rule's nets and rips up
their tiles.
The round described here keeps each trunk wire as routed and reroutes only
the trunk nets that it has to.
It was run three times on a copy of the release 1.0 build's routed
database, with ``make -C flow eco`` at four threads and ``-o`` on the routed
database, so that no earlier stage ran again, and once as the flow's round
on the routed database of release 1.1.

Cause of the earlier failures
-----------------------------

The router keeps a net that it has read as FIXED fixed for the rest of the
session and never routes it again.
A held net whose wire was cut, by a diode or by a release, was therefore
left open.
It also reads a held wire at the default width, so a rerouted net can be
placed at the default spacing from a segment that is twice as wide.

The first run of the new round stopped with ``Signal 11`` in
``odb::dbWireEncoder::begin`` after its second routing round, while it
encoded a held wire that was no longer there.
That routing round had left one marker between ``_20069_`` and the held net
``clknet_1_1_2_clk``, after an antenna repair that had placed 34 diodes on
10 nets.
A held net had most likely been reached by that repair, although the
per-net antenna check had found all 328 held nets clean.
A repair on a database with held wires and no router session, run apart,
left every held wire as it was, so the cause is not proven.

Fix
---

* Trunk nets beside a new or resized cell, and those that break an antenna
  rule, are routed afresh. The others are held as FIXED wires.
* For the router's first read, each wide segment of a held wire also gets a
  patch of its true extent, so that other nets keep their spacing to it.
* Each held net has a spare net with the same rule, made before the router
  first runs. A release moves every pin to the spare, removes the held
  wire and runs an incremental global route, and the spare is routed in the
  next round and takes the net's name at the end.
* After each routing round, a held net is released if its wire changed, if
  it breaks an antenna rule or if it is the nearest held net to a marker
  within 2 um. At most four rounds run.
* Held nets are marked special while antenna repair runs, so that the
  repair reaches only nets that the round routed.
* Slew, capacitance and fanout are counted on the routed layout's own
  extraction, at the libraries' limits, with ``scan_en`` and ``test_mode``
  free and antenna diodes left out. A second repair without margin and a
  reroute of the nets it changes follow, and the final extraction is
  counted again. Extraction drops the router's patches, so every wire is
  copied to its net's global wire and back around it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time at 4 threads
   * - 1
     - stopped after routing round 2 with ``Signal 11``
     - 1,906 s
   * - 2
     - complete
     - 3,550 s
   * - 3
     - same figures and the same extraction as run 2, byte for byte past
       the SPEF date, then stopped on its last line
     - 3,092 s

Run 3 carried the final script but for the breakdown line of the trunk
figures.
That line was edited while run 3 was running, and the Tcl reader, which
reads the script as it goes, stopped at line 691 with ``Ambiguous command
name "r"``.
Make then deleted its ``eco.odb``.
The edited line was run alone in ``tclsh``.

Lines from run 2:

.. code-block:: text

   trunk nets checked for antenna rules before holding: 328, 0 in violation
   trunk nets held: 328
   routing round 1: 0 markers, 0 held trunk nets to release
   [INFO GRT-0015] Inserted 34 diodes.
   routing round 4: 0 markers, 0 held trunk nets to release
   electrical violations at the sign-off limits on the routed layout: 8
     slew _56170_/A2 _18271_
     slew _56168_/Y _18271_
   trunk nets held in place 328, released 19 (19 beside new or resized cells, 0 for antenna rules, 0 nearest router markers)
   router rounds 6, markers left 0
   electrical violations at the sign-off limits: 45 before the round, 8 after its routing, 0 on the final extraction

Checks of run 2, each by ``signoff run --only`` on the ECO build:

.. code-block:: text

   routing opens pass 0 of 42870 signal nets open
   routing rules pass 0 violations
   routing shorts pass 0 shorts
   antenna nets pass 0 nets break an antenna rule
   CLOCK TRUNK PASS clk 339 nets, 74898.0 um in 5923 segments, 1374 pin tapers of 2099.9 um in all; reg_clk 3 nets, ...
   PASS  drc          3 of 3 items passed, 1722 s (862 KLayout rules, 0 markers)
   FAIL  electrical   28 of 29 items passed: nothing fails under the pending row donousa_me:electrical:slew/*
   OPEN  slack        58 of 60 items passed: setup -0.17682 ns, 3 of 11447 endpoints, u_settings.keyer_delay[7] to B_MEN
   PASS  clocks       24 of 24 items passed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build's ECO round
     - Held-trunk round, run 2
   * - trunk nets rerouted
     - 347 of 347
     - 19 of 347
   * - nets rerouted
     - 785
     - 468
   * - flow's extraction, setup WNS slow
     - -0.273 ns
     - -0.266 ns, TNS -0.702 ns
   * - flow's extraction, hold WNS fast
     - +0.044 ns
     - +0.050 ns
   * - sign-off setup slack, ``func`` slow
     - -0.184 ns on 2 endpoints
     - -0.177 ns on 3 endpoints
   * - sign-off hold slack, fast
     - +0.078 ns
     - +0.079 ns
   * - sign-off clock latency and skew, ``clk`` slow
     - 2.881 and 0.518 ns
     - 2.882 and 0.511 ns
   * - slew, capacitance and fanout at the sign-off limits
     - 2 slew pins in sign-off
     - 0 in the flow's final count and in sign-off
   * - router markers, routing rules, KLayout DRC
     - 0, pass, pass
     - 0, 0, 0
   * - trunk check
     - 2 trunk nets miss
     - pass
   * - round time
     - 1,082 s at 8 threads
     - 3,550 s at 4 threads, 6 routing rounds

Round on the release 1.1 routed database
----------------------------------------

The final script then ran as the flow's round on a checkout of the release
1.1 commit with only ``flow/eco.tcl`` and ``flow/timing.tcl`` changed, at
eight threads.
Its build folder held copies of the release build's stages up to routing,
whose input hashes matched, so ``make -C flow all`` ran the ECO round and
the later stages only.
Clock tree and routing were built again once, when ``flow/timing.tcl``
entered their hashes, and their summaries came out identical to the
release build's.

.. code-block:: text

   trunk nets checked for antenna rules before holding: 343, 0 in violation
   routing round 3: 0 markers, 0 held trunk nets to release
   electrical violations at the sign-off limits on the routed layout: 2
     slew {u_preset_delay.u_ram_low.u_macro/A_DIN[26]} net11835
     slew {u_preset_delay.u_ram_high.u_macro/A_DIN[26]} net11835
   electrical violations at the sign-off limits: 36 before the round, 2 after its routing, 0 on the final extraction
   trunk nets held in place 343, released 36 (36 beside new or resized cells, 0 for antenna rules, 0 nearest
        router markers, 0 whose wire changed)
   router rounds 5, router violations 0

The two pins that the release run of 2196dfc failed in sign-off are the two
that the round found on its routed layout, and its second repair cleared
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 ECO round, 2196dfc
     - Held-trunk round on the same routed database
   * - trunk nets rerouted
     - every one
     - 36 of 343
   * - flow's extraction, setup WNS slow
     - +0.069 ns
     - +0.074 ns
   * - flow's extraction, hold WNS fast
     - +0.043 ns
     - +0.050 ns
   * - slew, capacitance and fanout at the sign-off limits, final count
     - not counted, 2 slew pins in sign-off
     - 0
   * - cells
     - 42,896
     - 42,898
   * - round time at eight threads
     - 1,214 s
     - 1,716 s

``make signoff`` then ran on that build.
Its flow step found every stage up to date, and the whole sign-off run
ended as below.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 207 s
   PASS  slack        60 of 60 items passed, 223 s
   PASS  routing      6 of 6 items passed, 334 s
   PASS  lvs          10 of 10 items passed, 573 s
   PASS  drc          3 of 3 items passed, 1949 s
   SIGNOFF PASS donousa_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.151 ns in ``func`` and hold +0.066 ns, and the worst slew was
0.578 ns against 0.595 ns on keyer 4's ``A_DIN[7]``.
The project's own checks that ``make signoff`` runs after it all passed.

.. code-block:: text

   clock-trunk passed: CLOCK TRUNK PASS clk 372 nets, 87998.2 um in 6758 segments, 1498 pin tapers of 2312.4 um in
        all; reg_clk 3 nets, 413.8 um in 105 segments, 38 pin tapers of 57.0 um in all
   electromigration passed: ELECTROMIGRATION PASS 599243 segments of VDD VSS, 49606 inside cells' supply pins not
        judged (largest 0.1383 mA), highest 54.3% of the DC limit on Metal1 at 1.25 times the workload's current
   0 of 15 steps failed

``signoff run signoff/donousa_me.toml --release`` on the same build, from
a945e4a, which holds that run's ``runs/signoff.csv`` and an empty
``signoff/pending``, took 644 s.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS donousa_me: 30 passed; not applicable: frozen, rebuilt, levels, faults

This build is release 1.2, which the README describes.
It was not built from an empty folder: the stages up to routing are copies
of the release 1.1 build's, with the same input hashes.

Failed or not checked
---------------------

* The release of a held net onto its spare, and the renaming of the spare,
  did not run in any of the three runs, since no held net needed a release.
  The same steps were run by hand on the routed database, with 379 signal
  nets unrouted and two trunk nets released, and ``signoff run --only
  routing,antenna`` and the trunk check passed on the result.
* The cause of the first run's stop is inferred, not shown.
* The setup miss on the settings register to keyer 1's ``B_MEN`` remains.
* LVS was not run on the new layout.
* The pending row for slew of release 1.0 matched nothing on that run.
