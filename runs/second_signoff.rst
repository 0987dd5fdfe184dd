Second sign-off
===============

The block was rebuilt from synthesis with the changes that the first sign-off record lists: TopMetal1 pairs
every twentieth of the die's width, leaf buffers moved to the centre of their registers before
legalization, and an ECO round that buffers the nets that extraction shows over a limit and routes the trunk
nets afresh.
The RTL was that of 9fc70fa, with the delay line's restart fix, and the placement stage ends no scan chain
on a macro capture register.
The whole sign-off then ran as ``make -C flow signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``, in one run
with every check, and its figures are in ``runs/signoff.csv``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time (s)
   * - placement, ideal clocks
     - 39,786
     - 636,310
     - 55.7%
     - 0.043
     - -0.241
     -
   * - clock tree
     - 41,680
     - 700,903
     - 57.7%
     - 0.064
     - 0.041
     - 431
   * - global route, repaired
     - 41,811
     - 703,394
     - 57.8%
     - -0.899
     - -0.245
     -
   * - detailed route, extracted
     - 42,020
     - 704,532
     - 57.8%
     - -1.736
     - -0.062
     - 2,967
   * - ECO round, extracted
     - 42,246
     - 708,483
     - 58.0%
     - -0.238
     - 0.018
     - 1,412
   * - sign-off
     - 42,246
     - 708,483
     - 58.0%
     - -0.041
     - 0.080
     -

The leaf buffers' move narrowed the registers' arrivals at the slow corner from 2.49 to 2.99 ns to 2.57 to
2.87 ns.
Global routing had no overflow, with Metal2 at 39.9% of its resource, Metal3 at 42.5%, Metal4 at 10.2% and
Metal5 at 15.0%, and the router finished with no marker after two rounds of antenna repair.
The ECO round rerouted 760 nets and left 16 electrical violations of 214.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL donousa_me (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing, drc, lvs,
   parasitics, slack, record; open: clocks, electrical

Every check but slack failed only on rows of ``signoff/pending`` that the first run's faults had left and
under which nothing failed any more: the kit's deck (main and extra rules, 3,200 s), lvs, routing and
parasitics found nothing, and the bench, gate-level simulations, equivalence and the RTL comparison passed.
The pending list now holds what this run left.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - func
     - -0.041
     - 2.019
     - 2.791
     - 0.270
     - 0.157
     - 0.080
   * - shift
     - 2.240
     - 4.205
     - 5.282
     - 0.270
     - 0.157
     - 0.080
   * - bist
     - -0.041
     - 2.201
     - 2.897
     - 0.270
     - 0.157
     - 0.080

The one setup miss, in func and bist, runs from ``u_settings.keyer_delay[0]`` to keyer 1's macro ``B_MEN``.
The settings register drives 0.241 pF with a slew of 1.51 ns, and the inverter after it 0.201 pF, both
within the library's slew limit, so the ECO round did not buffer them.
Clock slew at the typical corner was over on one pin, keyer 2's ``read_bank`` at 166.8 ps, whose tree net
also feeds five leaf buffers, so its buffer had not been moved.
Fourteen pins of the ``test_mode`` net to the clock gates' ``SCE`` pins reached 2.73 ns after the antenna
diodes joined the net, and one buffer drove 378 fF.

The clock latency was 2.53 ns at the slow corner, the registers' spread 0.43 ns and the port registers'
spread 0.15 ns.

Power and IR drop
-----------------

The workload gave 96.6 mW.
The static drop fell from 0.757% to 0.488% (5.85 mV) of the supply, against the specification's 1.6%.
The largest currents in sign-off's per-segment files were:

.. list-table::
   :header-rows: 1

   * - Layer
     - First run (mA)
     - This run (mA)
     - Width (um)
     - Density (mA/um)
     - 48% of the DC limit (mA/um)
   * - Metal1 rail
     - 0.291
     - 0.187
     - 0.44
     - 0.43
     - 0.48
   * - Metal5 strap
     - 0.308
     - 0.307
     - 1.0
     - 0.31
     - 0.96
   * - TopMetal1 strap
     - 10.04
     - 10.11
     - 16.0
     - 0.63
     - 7.2

A via stack from a rail to TopMetal1 carried at most 0.201 mA, which four cuts share.
The grid now keeps every wire under the derated limit at the workload's current, the rails with the least
margin.

Changes since
-------------

* The clock tree stage moves every buffer that drives registers, not only leaf buffers, to the centre of its
  loads.
* The ECO round holds slews to 0.75 ns while it repairs, so long nets with slow edges get buffers before
  they cost setup.
