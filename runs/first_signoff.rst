First sign-off
==============

The whole sign-off was run once on the GDS and database of the first route record, in all three modes at
the slow, typical and fast corners.
All groups but ``drc`` ran as ``signoff run signoff/donousa_me.toml --only
function,logic,timing,layout,lvs,project --out build/signoff/full``, and ``drc`` ran beside it with its own
``--out build/signoff/drc``.
The verdict was ``SIGNOFF FAIL``: 17 checks passed, and bench, coverage, mutants, gatesim, structure, routing,
lvs, parasitics, slack, clocks, electrical, record and drc failed.
Every failing item stands in ``signoff/pending``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - func
     - slow
     - -0.072
     - keyer 4 ``capture_bank`` to ``word_out[31]``
     - 0.157
     - keyer 4 ``scaled_key[17]`` to ``on_stage[8]/SCD``
   * - func
     - typical
     - 2.208
     -
     - 0.060
     -
   * - func
     - fast
     - 2.921
     - ``test_mbist_enable`` to its synchronizer
     - -0.013
     - keyer 4 ``scaled_key[17]`` to ``on_stage[8]/SCD``
   * - shift
     - slow
     - 2.309
     - ``u_register_port.address[7]`` to ``u_settings.keyer_delay[33]``
     - 0.157
     - as in func
   * - shift
     - fast
     - 5.367
     - ``u_register_port.address[2]`` to ``u_settings.shadow_gain[5]``
     - -0.013
     - as in func
   * - bist
     - slow
     - -0.072
     - as in func
     - 0.157
     - as in func
   * - bist
     - fast
     - 2.975
     - ``rst_n`` to the core reset synchronizer
     - -0.013
     - as in func

Two endpoints missed setup and two missed hold, in every mode.
The setup misses end on a net of 0.32 pF that runs from a gate in keyer 4's channel through the gap to the
register that it feeds in the centre band, with a slew of 4.75 ns.
The mean clock arrival was 2.33 ns at the slow corner and 0.99 ns at the fast corner, the spread of the
registers' arrivals 0.54 ns, and the port registers' spread 0.27 ns.

Clock slew at the typical corner reached 186.8 ps against 150 ps on 49 pins.
The worst, keyer 3's ``capture_low[21]``, is one of eight registers in the north channel whose leaf buffer
the tree builder placed at y = 1054.6 um, in the centre band below the macro, so the leaf net detours through
the gap.

Electrical
----------

221 pins were over their slew limit at the slow corner (32 at typical, 10 at fast), and 9 drivers over
300 fF.
They are the long nets between channels and the centre band that the first route record describes.

Layout
------

The ECO round left 162 clock nets with the trunk rule open, which routing, lvs and parasitics each report.

.. code-block:: text

   fail opens: 162 of 41942 signal nets open: g_keyer[0].u_delay_line.macro_clock_trunk
        (g_keyer[0].u_delay_line.macro_clock_repeater/X on Metal1 at 1518.660 697.415 um does not reach
        g_keyer[0].u_delay_line.macro_clock_buffer/A)
   fail rules/Min_Area/Metal3: 163 in routing/violations.txt: clknet_0_clk_regs at 1188.000 701.820 um

The routing stage's own extraction of the same nets before the ECO round was complete.

The kit's deck, main and extra rules, took 3,799 s and found the same damage and nothing else.

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (58.18, 554.61)
   fail rule/M2.d: 86 of 'Min. Metal2 area (um2) = 0.144'
   fail rule/M3.d: 163 of 'Min. Metal3 area (um2) = 0.144'
   fail rule/M4.d: 21 of 'Min. Metal4 area (um2) = 0.144'

Antennas, the grid, the macros and placement passed, with 41,768 placed cells, 701,215 um2 of cell area and
57.7% utilization.

Global routing before detailed routing had no overflow: Metal2 at 38.6% of its resource, Metal3 at 41.4%,
Metal4 at 9.8% and Metal5 at 14.1%.

Power and IR drop
-----------------

The workload gave 94.9 mW: 76.0 mW internal, 18.9 mW switching and 0.01 mW leakage, of which 33.1 mW is in
the clock network and 19.0 mW in the macros.
The static drop was 9.09 mV, 0.757% against the specification's 1.6%, with the five taps a rail as the only
sources.

Sign-off's per-segment currents (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) put the largest currents
at these places:

.. list-table::
   :header-rows: 1

   * - Layer
     - Largest current (mA)
     - Width (um)
     - Density (mA/um)
     - 48% of the DC limit (mA/um)
   * - Metal1 rail
     - 0.291
     - 0.44
     - 0.66
     - 0.48
   * - Metal5 strap
     - 0.308
     - 1.0
     - 0.31
     - 0.96
   * - TopMetal1 strap
     - 10.04
     - 16.0
     - 0.63
     - 7.2

The via stacks from the rails to TopMetal1 carried up to 0.351 mA, which is under the limit of 0.192 mA a cut
for the four cuts of each Via1 to Via4 array but was not checked cut by cut.
Only the Metal1 rails beside the via stacks were over the derated limit.
The rails reach the grid only under the TopMetal1 pairs, so the pairs' pitch was halved from a tenth to a
twentieth of the die's width, which halves the length of rail that each via stack serves.
Every fourth pair still stands on a tap site.
The Metal5 straps, at a third of their limit, were left at 1 um.

Other failures
--------------

The bench's run ``test=keyer_gating`` failed on the RTL of this run, and with it coverage, mutants and the
gate-level simulations of that run.
Structure found ``reg_rdata[12]``, ``[13]`` and ``[15]`` constant and ``reg_wdata[12]`` to ``[15]`` unread,
as the interface document defines them, and the configuration now lists them with that reason.
The record check cannot pass until a whole run is recorded.

Changes since
-------------

* The clock tree stage moves each leaf buffer to the centre of its registers before legalization.
* The ECO stage buffers each net that the extracted parasitics show over a limit beside its driver, and
  routes every net with the trunk rule afresh in a round.
* The power grid's TopMetal1 pairs stand every twentieth of the die's width.
