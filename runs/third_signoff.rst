Third sign-off
==============

The block was rebuilt from synthesis at 2f7e388 with the RTL of 9fc70fa, TopMetal1 pairs every twentieth of
the die's width, and a clock tree stage that moves every buffer driving registers to the centre of its loads.
The build ran as ``make -C flow all`` at eight threads in an empty build folder, and the ECO round was then
reworked twice, as described below, before the final database of a42feab.
The whole sign-off ran on that database as ``make signoff-run``.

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
     - 192
   * - clock tree
     - 41,695
     - 701,146
     - 57.7%
     - 0.050
     - 0.050
     - 262
   * - global route, repaired
     - 41,815
     - 703,407
     - 57.8%
     - -1.376
     - -0.067
     -
   * - detailed route, extracted
     - 42,064
     - 704,762
     - 57.8%
     - -2.456
     - -0.040
     - 2,523
   * - ECO round, extracted
     - 42,323
     - 709,156
     - 58.0%
     - -0.221
     - 0.038
     - 1,234

The registers' clock arrivals after the tree spread from 2.50 to 2.89 ns at the slow corner, and the macros'
clock pins led their channel registers by 1.03 to 1.10 ns.
Global routing had no overflow, with Metal2 at 39.8% of its resource, Metal3 at 42.7%, Metal4 at 10.2% and
Metal5 at 15.0%.
The worst path after detailed routing ran from ``u_settings.keyer_delay[28]`` to keyer 3's macro ``B_MEN``
through a register output of 1.16 ns slew and an ``o21ai_1`` of 2.93 ns, each driving about 0.2 pF across
the centre band.

ECO round
---------

The ECO round of 2f7e388 held slews to 0.75 ns while it repaired.
That put 273 buffers into 610 nets, many of them at the macros' pins in the channels, and the incremental
global router then found no room there for the trunk nets that the round routes afresh.
It dropped their double-width rule one net at a time and restarted its overflow loop after each, ten nets in
26 minutes, and the round was stopped.
Smaller layer margins (0.45, 0.35 and 0.1) and ten congestion iterations gave five nets in 12 minutes, and
lifting the trunk rule during global routing left the router running for over 20 minutes.
Without the clamp, at the library's limits, the round inserted 14 buffers and 80 hold buffers, rerouted 809
nets and finished in about 25 minutes with setup at -0.121 ns.

The clock trunk check then found eight trunk nets without the trunk rule.
The tree builder hangs dummy inverters on some trunk nets to balance them, and the tree stage took those nets
for leaf nets.
The ECO round now gives the rule to each clock net whose loads are only buffers, clock gates and such
dummies, and routes it afresh with the other trunk nets.
With the eight nets rerouted at double width, the round ended at -0.221 ns.

Two second rounds were tried on the first round's database and its parasitics, and neither was kept.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets rerouted
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Electrical violations
   * - first round, clamp at 0.75 ns
     - stopped in global routing
     -
     -
     -
   * - first round, library limits
     - 809
     - -0.121
     - 0.038
     - 15
   * - second round, trunk routed afresh again
     - 368
     - -0.533
     - 0.048
     - 5
   * - second round, changed nets only
     - 25
     - -1.107
     - -0.069
     - 7
   * - first round with the eight trunk rules (kept)
     - 817
     - -0.221
     - 0.038
     - 21

Both second rounds failed on paths from ``u_bist_sequencer.bist_restart`` to the delay lines' ``word_out``
registers in the channels.
The resizer estimates a new or changed net from its pins, and the routed net detours around the macros, so a
repair that met timing by its estimate missed it by up to 1.1 ns once routed.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL donousa_me (not signed off): 26 passed; failed: clocks; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The one failing check, ``clocks``, failed only on its row of ``signoff/pending`` from the second sign-off,
under which nothing failed any more: clock pin slew at the typical corner was 79.8 ps against 150 ps.
The row is gone, and the pending list now holds what this run left.
The kit's deck, main and extra rules, passed in 1,847 s, and LVS, routing, antennas, equivalence, the RTL
comparison and the gate-level simulations passed.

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
     - -0.043
     - 1.936
     - 2.743
     - 0.260
     - 0.156
     - 0.070
   * - shift
     - 1.620
     - 3.831
     - 5.077
     - 0.260
     - 0.156
     - 0.070
   * - bist
     - -0.043
     - 2.338
     - 2.978
     - 0.260
     - 0.156
     - 0.070

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.042886 ns (at least 0), u_settings.preset_delay[0]$_DFFE_PN0P_/Q to
        u_preset_delay.u_ram_high.u_macro/B_MEN; 2 of 11448 endpoints miss, by 0.06319 ns in all
   fail slew/func/slow_1p08V_125C: 18 pins over; worst ANTENNA_295/A 2.615 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew14411/X 407.5 fF (at most 300)

The failing path starts at a settings register whose output drives 181 fF with a slew of 1.14 ns, and an
``inv_1`` after it drives 182 fF with 1.08 ns, before the read enable logic beside the preset delay line's
macros.
The slew misses are on the ``test_mode`` net to the clock gates' ``SCE`` pins, whose antenna diodes came
with the ECO round's antenna repair.

Power, IR drop and electromigration
-----------------------------------

The workload gave 96.7 mW, of which the clock network took 34.5 mW and the macros 19.0 mW.
The static drop was 0.49% (5.84 mV) on VDD and 0.44% on VSS, against 1.6%.
``make electromigration`` read the run's per-segment currents and passed.

.. code-block:: text

   Metal1  0.1887 mA  0.44 um  0.5361 mA/um  limit 1   53.6%  PASS VDD grid at (224.09, 680.40)-(224.35, 680.40)
   Via1    0.2013 mA  4 cuts   0.0629 mA/cut limit 0.4 15.7%  PASS VSS via via1_2_16000_440_1_4_410_410
   Metal5  0.1985 mA  1 um     0.2481 mA/um  limit 2   12.4%  PASS VDD grid at (1046.42, 696.91)-(1149.26, 696.91)
   ELECTROMIGRATION PASS 589478 segments of VDD VSS, 47932 inside cells' supply pins not judged (largest
   0.1641 mA), highest 53.6% of the DC limit on Metal1 at 1.25 times the workload's current, bar 60%

The segments inside the cells' own supply pins are left to the library.
The largest, 0.164 mA, crosses a 0.26 um pin stub of a scan flip-flop beside a via stack, where the drop
solver's mesh joins the rail through the overlapping pin shapes.

Own checks
----------

On the final netlist and database, the scan shift, four-state reset and netlist BIST checks passed, and
each of their planted faults failed them.
The views check passed 24 checks, and its six planted faults each failed it.
The clock trunk check failed on one net.

.. code-block:: text

   trunk net FAIL clknet_6_1_0_clk_regs (clk): 1 of 27 segments under twice the default width, 0.8 um in
   all, up to 2.6 um from a pin, narrowest 0.200 um on Metal2 at (93.600, 523.740) um

The check allows single-width pieces of up to 4 um within 2 um of a pin as the router's tapers, 1,398 of
them with 2,157 um in all, and this piece lies 2.6 um from its pin.
Its planted faults, a trunk net narrowed, one without the rule and one unrouted, each failed it, but the
bad-input test fails as a whole because the clean database does not pass.

A targeted ECO after the run
----------------------------

A trial script, which is not part of the flow, took the ECO round's database and resized the drivers of
every slew and capacitance miss and every stage over 0.75 ns of slew on a failing setup path, seven cells
from ``buf_1`` to ``buf_2``, ``inv_1`` to ``inv_2`` and the like, legalized them and rerouted the 15 nets
whose pins moved.
``signoff run --only slack,clocks,electrical,routing`` on that database found no setup miss, no capacitance
miss and no slew miss on the ``test_mode`` net, but the trial was not kept.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.030835 ns (at least 0), g_keyer[2].u_delay_line.write_word[11]$_DFF_PN0_/Q
        to u_program_delay.u_bist_engine.bist_fail$_DFF_PN0_/SCD; 3 of 11442 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst g_keyer[1].u_delay_line.u_ram_low.u_macro/A_DIN[8]
        0.6141 ns (at most 0.5952)
   fail opens: 192 of 42389 signal nets open: clknet_0_clk (clkbuf_1_1_0_clk/A on Metal1 at 1545.890
        705.175 um does not reach clkbuf_0_clk/X), ...
   fail rules/Min_Area/Metal3: 201 in routing/violations.txt: clknet_0_clk at 1545.600 704.340 um, ...

The detailed router, run on a routed database, tore up and rebuilt pieces of 192 trunk nets that it had not
been asked to route, and left them open, as in the first sign-off's ECO round.
A repair on the routed layout therefore has to route every trunk net afresh, as the ECO round does, which
moves the clock arrivals and with them hold.

Not checked
-----------

Metal and Activ density were not checked by the deck in this run.
The electromigration check does not judge current inside the cells' pins, and the trunk check does not
measure spacing.
