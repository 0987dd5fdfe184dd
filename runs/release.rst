Release 1.0 run
===============

Release 1.0, commit 6edb793, was the first hand-off.
Its release run failed setup by 0.184 ns from a settings register to a
macro's read enable, and two slew pins of one net.

The release run is ``make signoff`` in a clean checkout of 6edb793 with an
empty build folder.
It rebuilt the block from synthesis at eight threads, ran the whole
sign-off with ``--record``, which wrote ``runs/signoff.csv``, and then the
project's own checks on the final layout, each followed by its planted bad
inputs.
``signoff run signoff/donousa_me.toml --release`` ran on the same build
beside it, with its own output folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Time (s)
   * - synthesis
     -
     -
     -
     -
     - 32
   * - placement, ideal clocks
     - 39,747
     - 55.7%
     - +0.244
     - -0.241
     - 221
   * - clock tree
     - 41,896
     - 57.9%
     - +0.071
     - +0.050
     - 282
   * - global route, before and after repair
     - 41,896 and 42,316
     - 58.1%
     - -1.159 and +0.174
     - -0.040
     -
   * - detailed route, extracted
     - 42,533
     - 58.1%
     - -0.849
     - -0.033
     - 1,931
   * - ECO round, extracted
     - 42,783
     - 58.3%
     - -0.273
     - +0.044
     - 1,082
   * - final database, GDS and views
     -
     -
     -
     -
     - 153

The global router cleared its overflow in eight extra iterations and kept
the trunk rule on all 347 trunk nets.
The detailed route came out 0.5 ns worse than the fourth build's on the
same path, a settings register of keyer 1's delay to its macro's read
enable, whose ``o21ai_1`` drove 123 fF where it had driven 101 fF.

Sign-off
--------

The whole sign-off run took about 36 minutes, most of it the kit's DRC
deck (1,950 s), and ended as below.

.. code-block:: text

   FAIL  electrical   25 of 29 items passed, 256 s
           fail pending/capacitance/*: nothing fails under the pending row donousa_me:electrical:capacitance/*: remove the row
           fail slew/func/slow_1p08V_125C: 2 pins over; worst _56170_/A2 2.603 ns (at most 2.507), _56168_/Y 2.6 ns (at most 2.507)
   FAIL  slack        58 of 60 items passed, 268 s
           fail setup/func/slow_1p08V_125C: -0.18361 ns (at least 0), u_settings.keyer_delay[7]$_DFFE_PN0P_/Q to
                g_keyer[0].u_delay_line.u_ram_high.u_macro/B_MEN; 2 of 11447 endpoints miss, by 0.1922 ns in all
   PASS  drc          3 of 3 items passed, 1950 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL donousa_me (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt,
        levels, faults, record

The ``shift`` and ``bist`` modes repeat the slew miss, and ``bist`` the
setup miss.
The setup miss is the path that the detailed route had left at -0.849 ns
and the ECO round at -0.273 ns in the flow's own extraction.
The ECO round resized the inverter after the register to ``inv_2`` and left
the register's ``sdfrbpq_1`` driving 209 fF and an ``o21ai_1`` driving
123 fF into the channel.
The capacitance row had been written from the fourth build, and the
release build has no capacitance miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Third sign-off run
   * - setup WNS, slow, ``func``
     - -0.184 ns on 2 endpoints
     - -0.043 ns on 2 endpoints
   * - hold WNS, fast
     - +0.078 ns
     - +0.070 ns
   * - ``shift`` setup WNS, slow
     - +2.169 ns
     - +1.620 ns
   * - clock pin slew, typical
     - 108.4 ps
     - 79.8 ps
   * - slew and capacitance misses
     - 2 and 0 pins
     - 18 and 1 pins
   * - bench active cycles
     - 90.23%
     - 45%, not printed
   * - power at the workload
     - 116.5 mW
     - 96.7 mW
   * - static IR drop, worse rail
     - 0.494% (5.92 mV)
     - 0.49% (5.84 mV)
   * - cell area and utilization
     - 718,038 um2, 58.3%
     - 709,156 um2, 58.0%
   * - wire length
     - 2,382,813 um
     - 2,384,843 um
   * - DRC, LVS, antennas, routing
     - pass
     - pass

``signoff run signoff/donousa_me.toml --release`` ran on the same build
beside the whole run.
It reached the same slack and electrical results, passed the DRC deck
without its extra rules (566 s, as the tool does for a release of more than
10,000 cells) and failed ``record``.

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_active_cycles_pct
           fail excepted_endpoints: 12828, recorded as 12832 (within 0.02)
           fail power_mw: 116.46, recorded as 96.692 (within 1.93)
   SIGNOFF FAIL donousa_me (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen,
        rebuilt, levels, faults

It compared the build with the ``runs/signoff.csv`` of the checkout, which
the third sign-off run had recorded, since the whole run rewrote that file
only after the release run had read it.

With the pending rows rewritten from this run, ``signoff run --only
slack,electrical`` on the same build left both open.

.. code-block:: text

   OPEN  electrical   25 of 28 items passed, 102 s
   OPEN  slack        58 of 60 items passed, 103 s

Power, IR drop and electromigration
-----------------------------------

The peak workload ran for 155.1 us with every source valid in 90.23% of the
cycles.
``make reports`` wrote the hand-off reports from the run.

.. code-block:: text

   POWER 116.46 mW at the workload, 145.57 mW at 1.25 times
   IR DROP VDD 0.494% and VSS 0.480% at the workload's power, 0.617% and 0.600% at 1.25 times, limits 1.6% and 2%
   ELECTROMIGRATION PASS 595561 segments of VDD VSS, 49233 inside cells' supply pins not judged (largest 0.1733 mA),
        highest 52.5% of the DC limit on Metal1 at 1.25 times the workload's current, bar 60%

The clock took 36.46 mW, sequential cells 41.64 mW, the macros 23.15 mW and
combinational cells 15.21 mW.
The largest tap carried 22.35 mA on ``VSS`` at tap 3.
A run of the power and drop checks on the final layout of a42feab with the
peak workload gave 115.4 mW and 54.2% on the same Metal1 rail, so the grid's
pitch stayed at a twentieth of the die's width.

Own checks
----------

.. code-block:: text

   scan-shift passed: SCAN SHIFT PASS measured lengths 722 722 722 722 722 722 722 62, equal to the netlist's chains
   reset-xcheck passed: RESET XCHECK PASS no unknown output in 1482 samples, 1257 clk cycles equal to the RTL's
   bist-netlist passed: BIST NETLIST PASS done at edge a + 1551, kit_model fail 0, own_model fail 0, keyer_pair fail 1,
        program_pair fail 1
   check-own-faults passed: OWN CHECKS BAD INPUTS PASS each of 4 bad inputs failed its check
   check-electromigration-faults passed: ELECTROMIGRATION BAD INPUTS PASS each of 3 bad inputs failed the check
   clock-trunk failed: CLOCK TRUNK FAIL 2 trunk nets miss (clknet_4_1_0_g_keyer\[2\].u_delay_line.clk
        clknet_4_15_0_g_keyer\[3\].u_delay_line.clk)
   check-trunk-faults failed: CLOCK TRUNK BAD INPUTS FAIL 1 of 4 runs not as expected
   check-views passed: VIEWS PASS 27 checks
   check-views-faults passed: 11 passed, 0 failed
   density passed: DENSITY PASS 9 layers under their maximum over the die and in every window
   check-density-faults passed: 7 passed, 0 failed

The trunk check found one single-width Metal2 piece of 0.8 um on each of two
delay lines' trunk nets, 2.1 and 2.2 um from a pin, where it allows 2 um
for the router's taper.
Its planted faults each failed it, and the bad-input test fails as a whole
because the clean database does not pass.
The four-state reset check had failed on the placed netlist of 53f8c21,
whose chain 7 ended on ``u_register_port.write_data[0]``, a register
without a reset, so ``scan_out[7]`` was unknown after reset.
Placement in 6edb793 keeps such registers off the end of a chain.

Not checked
-----------

* Dynamic drop, and the SRAMs' own supply grids, which the drop solve sees
  through their abstracts' Metal4 pins.
* Current inside the cells' own supply pins, 49,233 segments.
* Power at the slow and fast corners, and glitch power, since the activity
  comes from a run without cell delays.
* The kit's extra DRC rules in the ``--release`` run, and density in both
  sign-off runs, which the project's density check covers before fill.
* Spacing of the trunk nets, which sign-off held to the LEF's spacing and
  the project's check does not measure.
* Scan capture and fault coverage, since the project's scan check only
  shifts.
