Release 1.2 run from an empty build folder
==========================================

Release 1.2 is the layout of d9ae064, whose ECO round keeps the clock trunk
and repairs slew, capacitance and fanout on its own extraction
(``runs/eco_held_trunk.rst``).
It was first signed off on a build that reused the release 1.1
build's stages up to routing, as ``runs/eco_held_trunk.rst`` describes.
This run builds it once more from nothing, so that the release rests on one
``make signoff`` of one commit.

The run is ``make signoff`` in a clean clone of 7e8eecb with its build
folder linked to a new, empty folder, at the flow's eight threads.
7e8eecb is release 1.2's record commit with two documentation commits on
top.
Since d9ae064 it changes only ``README.rst``, ``runs/`` and an empty
``signoff/pending``, none of which a stage reads, so every stage of this run
has the input hashes of d9ae064's and its layout is release 1.2's.
The run took 111.5 minutes: 68 minutes to the GDS and views, 36 for the
whole sign-off with ``--record`` and 7 for the project's own checks.

Result
------

Every stage gave what the first release 1.2 build gave.
The summaries of placement, clock tree, routing, ECO round and final
database are identical, and so are the final DEF and netlist, byte for
byte.
The GDS differs only in the date stamps that each of its structures
carries.
``--record`` wrote a ``runs/signoff.csv`` equal to the committed one, so
the commit that records this run leaves that file as it is.

.. code-block:: text

   signoff-run passed: SIGNOFF PASS donousa_me: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock-trunk passed: CLOCK TRUNK PASS clk 372 nets, 87998.2 um in 6758 segments, 1498 pin tapers of 2312.4 um in all; ...
   electromigration passed: ELECTROMIGRATION PASS ... highest 54.3% of the DC limit on Metal1 at 1.25 times the workload's current, bar 60%
   check-views passed: VIEWS PASS 27 checks
   0 of 15 steps failed

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time (s)
   * - synthesis
     - 39,377
     -
     -
     -
     - 28
   * - placement, ideal clocks
     - 39,775
     - 56.0%
     - +0.027
     - -0.269
     - 187
   * - clock tree
     - 41,886
     - 58.2%
     - -0.022
     - +0.042
     - 283
   * - detailed route, extracted
     - 42,607
     - 58.5%
     - -0.229
     - -0.097
     - 1,621
   * - ECO round, extracted
     - 42,898
     - 58.6%
     - +0.074
     - +0.050
     - 1,756

The whole sign-off ran in 36 minutes, the kit's DRC deck taking 1,919 s of
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First release 1.2 build
     - This run
   * - verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 29 passed
   * - setup WNS, slow, ``func`` and ``bist``
     - +0.151 and +0.246 ns
     - +0.151 and +0.246 ns
   * - hold WNS, fast
     - +0.066 ns
     - +0.066 ns
   * - ``shift`` setup WNS, slow
     - +0.993 ns
     - +0.993 ns
   * - power at the peak workload
     - 118.06 mW
     - 118.06 mW
   * - IR drop, VDD
     - 0.527%
     - 0.527%
   * - cell area
     - 729,075 um2
     - 729,075 um2
   * - supply electromigration
     - 54.3%
     - 54.3%
   * - trunk nets, pin tapers
     - 372, 1,498
     - 372, 1,498

Release run of the sign-off
---------------------------

``signoff run signoff/donousa_me.toml --release`` then ran on the same
build from 964ce7a, the commit that records the run, and ended with
``SIGNOFF PASS donousa_me: 30 passed``, ``record`` among them with 18 of 18
figures equal to the recorded ones.
Release 1.2's own ``signoff/pending``, at faafe69, is empty.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Check
     - State
     - Note
   * - ``lock``, ``design``, ``size``, ``structure``, ``crossings``
     - pass
     -
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``goals``
     - pass
     - no mutant survives
   * - ``equiv``, ``rtl``
     - pass
     - compared with ``scan_en`` and ``test_mode`` low
   * - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``
     - pass
     -
   * - ``drc``, ``lvs``
     - pass
     - the SRAMs are black boxes, not checked inside
   * - ``power``, ``ir``
     - pass
     - typical corner, activity without cell delays
   * - ``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained``,
       ``exceptions``, ``slack``, ``electrical``
     - pass
     -
   * - ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - not applicable
     - no ECO configuration, hierarchy or fault list
   * - ``record``
     - not applicable in the whole run, pass in ``--release``
     - the whole run wrote the figures, ``--release`` compared them
   * - scan shift, four-state reset, netlist BIST and their planted faults
     - pass
     -
   * - electromigration and its bad inputs
     - pass
     -
   * - clock trunk and its planted faults
     - pass
     -
   * - views, density, reports, and their planted faults
     - pass
     -

Open items
----------

The write data pins of 162 write registers, and the BIST read enables of
two engines, start in the centre band, up to 237 um from their channel,
with at least 4.918 ns and 4.529 ns of slack in the release run.
The block is one flat level, so flat timing across a hierarchy has nothing
to judge.

Not checked
-----------

The run checks nothing that the first release 1.2 run did not.
Stuck-at fault coverage and scan capture, dynamic drop, the SRAMs' own
grids, power at other corners, trunk spacing and the supply segments inside
cell pins stay unchecked, as the README says.
