Power of release 1.2 at the peak workload
=========================================

Release 1.3 must draw 10% less than release 1.2 at the peak workload.
This record is its starting point, and it divides the 118.06 mW of release
1.2 by design unit, by kind of cell and by register group.
Every figure in it comes from one run, the whole sign-off run of the
release 1.2 build, commit d9ae064, which ``make signoff`` made and
``runs/signoff.csv`` records.
No simulation, power run or sign-off was run again for this record.

The power check of that run computed each instance's power with OpenSTA in
mode ``func`` at the typical corner (1.20 V, 25 C).
It read the final database with its typical extraction, the kit's typical
Liberty of the standard cells and of the SRAM, and the toggle rate and duty
of every pin from the bench's sustained workload (``+test=workload``) on
the final netlist.
That simulation covered 155,127.8 ns, or 21,720 cycles of ``clk``, with
every source valid in 90.23% of them and the settings in place from cycle
1,592 on.
All four keyers, the mix and the divide-out were on, so every clock gate but
the BIST gate was open from then on, and the gated clocks saw 92.8% of the
``clk`` edges.

``scripts/reports/power_groups.py`` made the tables below from that run's
folder.
It reads the instance power (``power/instances.tsv``), the activity
(``activity/activity.tcl``), the netlist that the run wrote from the final
database (``layout/final.v``, which is the build's ``final/final.v``
without its filler cells), ``report.json``, and the pin directions from the
libraries that the power run read.
It stops on any line of the table, the activity file or the netlist that it
cannot read, and on any sum that differs from the sign-off's own figures.
``runs/power_1_2_groups.txt`` is its complete output on that run, with
every design unit and all 259 register groups.

.. code-block:: text

   total          118.06 mW at the workload in 42,910 instances, and 101,225 physical cells without power
   kinds          clock 37.09, flops 42.43, combinational 15.40, macros 23.15 mW
   sg13g2_sdfrbpq_1 on clk: 43.3 fJ a cycle, 6.06 uW at 140.0 MHz, 320 registers
   clock pins of 5263 of 5263 registers at these energies and their clock's edges: 30.14 mW of their 42.43 mW
   POWER GROUPS 118.06 mW in 27 units and 259 register groups, 137 holding groups of 806 flops draw 4.60 mW
        and 3.27 mW of leaf buffers

How the power is divided
------------------------

The clock network is traced back from every clock pin of a register, a
macro or a clock gate, through buffers, inverters and clock gates, to the
``clk`` or ``reg_clk`` port.
The tree builder's dummy loads, whose outputs are open, belong to it as
well.
A leaf buffer is a clock buffer that drives register and macro clock pins
only, and its power is charged to the design units of those pins in equal
shares.
The rest of the network (root, trunk, clock gates and dummy loads) forms a
row of its own.
Registers and macros belong to the unit that their hierarchical name
gives.
A combinational cell is split equally over the pins that it drives, and each
share follows its pin through further logic until it reaches a register, a
macro, a clock gate or a port.
Logic that ends only on reset and scan enable pins forms its own row.

The four kinds of cell add up to the sign-off's groups (clock, sequential,
combinational and macro) to within 0.001 mW.
The split of leaf buffers and combinational cells between units is this
rule of equal shares, not a measurement.

Design units
------------

.. list-table::
   :header-rows: 1

   * - Design unit
     - Flops
     - Clock (mW)
     - Flops (mW)
     - Logic (mW)
     - Macros (mW)
     - Total (mW)
     - Share
   * - clock tree above the leaves, gates and dummy loads
     -
     - 16.34
     -
     -
     -
     - 16.34
     - 13.8%
   * - crosspoint
     - 436
     - 1.62
     - 4.67
     - 1.91
     -
     - 8.19
     - 6.9%
   * - delay line, keyer 3
     - 235
     - 0.92
     - 1.81
     - 1.08
     - 3.69
     - 7.50
     - 6.4%
   * - delay line, keyer 4
     - 235
     - 0.91
     - 1.80
     - 0.97
     - 3.69
     - 7.38
     - 6.3%
   * - delay line, keyer 2
     - 235
     - 1.14
     - 1.77
     - 0.58
     - 3.69
     - 7.18
     - 6.1%
   * - delay line, keyer 1
     - 235
     - 1.11
     - 1.81
     - 0.54
     - 3.69
     - 7.15
     - 6.1%
   * - keyer 4
     - 532
     - 1.86
     - 4.29
     - 0.82
     -
     - 6.97
     - 5.9%
   * - program delay line
     - 191
     - 0.87
     - 1.47
     - 0.33
     - 4.19
     - 6.86
     - 5.8%
   * - preset delay line
     - 185
     - 0.88
     - 1.41
     - 0.36
     - 4.19
     - 6.83
     - 5.8%
   * - divide-out
     - 441
     - 1.68
     - 3.45
     - 0.89
     -
     - 6.02
     - 5.1%
   * - keyer 3
     - 424
     - 1.42
     - 3.45
     - 0.90
     -
     - 5.77
     - 4.9%
   * - keyer 2
     - 316
     - 1.16
     - 2.60
     - 0.87
     -
     - 4.63
     - 3.9%
   * - source input
     - 264
     - 0.93
     - 2.76
     - 0.84
     -
     - 4.53
     - 3.8%
   * - settings
     - 423
     - 1.85
     - 2.58
     - 0.01
     -
     - 4.44
     - 3.8%
   * - keyer 1
     - 208
     - 0.97
     - 1.76
     - 0.90
     -
     - 3.63
     - 3.1%
   * - mix
     - 160
     - 0.59
     - 1.46
     - 0.74
     -
     - 2.79
     - 2.4%
   * - blend 4
     - 92
     - 0.42
     - 0.82
     - 0.92
     -
     - 2.16
     - 1.8%
   * - blend 3
     - 92
     - 0.40
     - 0.83
     - 0.93
     -
     - 2.16
     - 1.8%
   * - blend 2
     - 92
     - 0.43
     - 0.85
     - 0.87
     -
     - 2.15
     - 1.8%
   * - blend 1
     - 82
     - 0.36
     - 0.72
     - 0.69
     -
     - 1.76
     - 1.5%
   * - BIST engines
     - 168
     - 0.66
     - 1.03
     - 0.05
     -
     - 1.75
     - 1.5%
   * - compositor timing and transport
     - 83
     - 0.35
     - 0.72
     - 0.03
     -
     - 1.09
     - 0.9%
   * - output
     - 33
     - 0.12
     - 0.27
     - 0.12
     -
     - 0.51
     - 0.4%
   * - register port
     - 60
     - 0.07
     - 0.06
     - 0.00
     -
     - 0.13
     - 0.1%
   * - reset synchronizers
     - 4
     - 0.03
     - 0.01
     - 0.00
     -
     - 0.04
     - 0.0%
   * - BIST sequencer, and reset and scan enable distribution
     - 37
     - 0.02
     - 0.02
     - 0.03
     -
     - 0.07
     - 0.1%
   * - total
     - 5,263
     - 37.09
     - 42.43
     - 15.40
     - 23.15
     - 118.06
     - 100%

A keyer's delay line holds its two macros and its channel registers, while
its BIST engine is counted with the BIST engines and its clock gates with
the clock tree.
A keyer holds the transport registers on its clock and the registers in
which its result waits for its blend.
Keyer 4 waits six cycles with 318 of these registers, and keyer 1 does not
wait.

Clock network
-------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Role
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``sg13g2_buf_16``
     - leaf buffers
     - 782
     - 14.81
     - 5.83
     - 20.63
   * - ``sg13g2_buf_16``
     - above the leaves
     - 397
     - 7.86
     - 6.52
     - 14.39
   * - ``sg13g2_buf_16``
     - dummy loads
     - 61
     - 1.17
     - 0
     - 1.17
   * - ``sg13g2_buf_8``
     - dummy loads
     - 48
     - 0.47
     - 0
     - 0.47
   * - ``sg13g2_inv_4``
     - dummy loads
     - 101
     - 0.13
     - 0
     - 0.13
   * - ``sg13g2_buf_8``
     - leaf buffers of the macros' clock pins
     - 6
     - 0.06
     - 0.06
     - 0.11
   * - ``sg13g2_slgcp_1``
     - clock gates
     - 10
     - 0.04
     - 0.04
     - 0.08
   * - ``sg13g2_buf_8``
     - above the leaves
     - 2
     - 0.00
     - 0.01
     - 0.02
   * - ``sg13g2_inv_1``, ``inv_2``, ``inv_8``, ``buf_2``, antenna diodes
     - dummy loads
     - 136
     - 0.09
     - 0
     - 0.09
   * - total
     -
     - 1,543
     - 24.63
     - 12.46
     - 37.09

Of the netlist's 1,247 ``sg13g2_buf_16``, 1,240 are in the clock network and
draw 36.19 mW.
They are 782 leaf buffers, 397 buffers above the leaves (the six macro clock
repeaters among them) and 61 dummy loads.
The other seven are placement repair buffers that draw 0.14 uW together.
Internal power of the clock cells is 24.63 mW of the network's 37.09 mW,
and the switching of the clock wires and of the pins that they drive is
12.46 mW.
The 782 leaves of ``sg13g2_buf_16`` drive the clock pins of all 5,263
registers, 6.7 each, and draw 26.4 uW each.

A register whose data pins stand still takes 43.3 fJ a cycle at its clock
pin, 6.06 uW at 140 MHz (the median over the 320 such ``sg13g2_sdfrbpq_1``
on ``clk``).
At that energy and its own clock's edges, the clock pins of the 5,263
registers take 30.14 mW of their 42.43 mW.
Clocking thus takes about 67.2 mW, 57% of the total, when the network and
the registers' clock pins are counted together.

Register groups
---------------

A register group is every flop of one register name, with its bits and its
keyer, channel or stage index folded.
Toggles are the transitions of Q in a cycle of the group's clock, the mean
over its flops.
The share of cycles in which the group can change at all is at most the sum
of those toggles over the group, and a group holds when that bound is below
1%.
Own leaves are the leaf buffers that drive this group's flops and nothing
else, and the leaf share charges every leaf buffer to its flops in equal
shares.
The table gives the 15 largest holding groups and the 10 largest of the
others, by their flops' power and leaf share together.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Toggles a cycle
     - Change at most
     - Flops (mW)
     - Own leaves
     - Own leaves (mW)
     - Leaf share (mW)
   * - ``u_settings.shadow_gain[]``
     - 48
     - 0.0000
     - 0.04%
     - 0.290
     - 0
     - 0
     - 0.188
   * - ``u_settings.keyer_delay[]``
     - 36
     - 0.0000
     - 0.02%
     - 0.227
     - 9
     - 0.239
     - 0.246
   * - ``u_settings.gain[]``
     - 48
     - 0.0000
     - 0.04%
     - 0.295
     - 1
     - 0.027
     - 0.173
   * - ``u_settings.shadow_clip[]``
     - 40
     - 0.0000
     - 0.06%
     - 0.242
     - 0
     - 0
     - 0.165
   * - ``u_settings.clip[]``
     - 40
     - 0.0000
     - 0.06%
     - 0.242
     - 0
     - 0
     - 0.152
   * - ``u_settings.shadow_keyer_delay[]``
     - 36
     - 0.0000
     - 0.02%
     - 0.219
     - 0
     - 0
     - 0.145
   * - ``u_compositor.g_keyer[].on_stage[]``
     - 36
     - 0.0000
     - 0.17%
     - 0.218
     - 1
     - 0.027
     - 0.144
   * - ``g_keyer[].u_delay_line.line_delay[]``
     - 36
     - 0.0000
     - 0.02%
     - 0.206
     - 0
     - 0
     - 0.155
   * - ``g_keyer[].u_delay_line.u_bist_engine.macro_read_address[]``
     - 32
     - 0.0000
     - 0.00%
     - 0.191
     - 0
     - 0
     - 0.144
   * - ``g_keyer[].u_delay_line.u_bist_engine.macro_write_address[]``
     - 32
     - 0.0000
     - 0.00%
     - 0.188
     - 0
     - 0
     - 0.110
   * - ``u_settings.key_source[]``
     - 16
     - 0.0000
     - 0.04%
     - 0.094
     - 0
     - 0
     - 0.077
   * - ``u_settings.fill_source[]``
     - 16
     - 0.0000
     - 0.02%
     - 0.103
     - 1
     - 0.027
     - 0.068
   * - ``u_settings.shadow_fill_source[]``
     - 16
     - 0.0000
     - 0.02%
     - 0.097
     - 0
     - 0
     - 0.065
   * - ``u_settings.shadow_key_source[]``
     - 16
     - 0.0000
     - 0.04%
     - 0.097
     - 0
     - 0
     - 0.066
   * - ``u_settings.read_data[]``
     - 13
     - 0.0000
     - 0.06%
     - 0.079
     - 0
     - 0
     - 0.071
   * - 122 other holding groups
     - 345
     -
     -
     - 1.818
     - 3
     - 0.034
     - 1.297
   * - holding groups
     - 806
     -
     -
     - 4.604
     - 15
     - 0.353
     - 3.265
   * - ``u_compositor.g_keyer[].g_wait.wait_stage[]``
     - 636
     - 0.3321
     - 100%
     - 5.013
     - 55
     - 1.410
     - 2.072
   * - ``u_crosspoint.path_word[]``
     - 172
     - 0.4192
     - 100%
     - 1.626
     - 6
     - 0.163
     - 0.649
   * - ``u_crosspoint.transport_y[]``
     - 120
     - 0.4993
     - 100%
     - 1.514
     - 5
     - 0.137
     - 0.466
   * - ``g_keyer[].u_delay_line.write_word[]``
     - 128
     - 0.3899
     - 100%
     - 1.277
     - 19
     - 0.471
     - 0.596
   * - ``u_source_input.bus_y[]``
     - 120
     - 0.4993
     - 100%
     - 1.376
     - 4
     - 0.111
     - 0.430
   * - ``u_crosspoint.transport_c[]``
     - 120
     - 0.4994
     - 100%
     - 1.375
     - 2
     - 0.055
     - 0.414
   * - ``u_source_input.bus_c[]``
     - 120
     - 0.4994
     - 100%
     - 1.236
     - 2
     - 0.056
     - 0.415
   * - ``g_keyer[].u_delay_line.capture_low[]``
     - 128
     - 0.1909
     - 100%
     - 0.840
     - 9
     - 0.323
     - 0.701
   * - ``g_keyer[].u_delay_line.word_out[]``
     - 120
     - 0.4157
     - 100%
     - 1.035
     - 2
     - 0.051
     - 0.442
   * - ``g_keyer[].u_delay_line.bypass_word[]``
     - 120
     - 0.4158
     - 100%
     - 1.028
     - 0
     - 0
     - 0.437
   * - 112 other groups that change
     - 2,673
     -
     -
     - 21.508
     - 87
     - 2.332
     - 10.748
   * - all groups
     - 5,263
     -
     -
     - 42.433
     - 206
     - 5.463
     - 20.634

Holding registers
-----------------

The 137 holding groups hold 806 of the 5,263 flops.
Their flops draw 4.60 mW and their leaf share is 3.27 mW, 7.87 mW together
or 6.7% of the total.
Nearly all of their flops' power is that of their clock pins, which take
4.51 mW of it at 43.3 fJ a cycle.
Eighty leaf buffers drive holding flops alone and draw 1.95 mW, and only 15
of them (0.35 mW) serve a single register group.
The other 1.32 mW of the holding groups' leaf share is on leaf buffers that
also clock registers that change.

.. list-table::
   :header-rows: 1

   * - Holding groups in
     - Groups
     - Flops
     - Flops (mW)
     - Own leaves (mW)
     - Leaf share (mW)
   * - settings
     - 32
     - 423
     - 2.584
     - 0.293
     - 1.847
   * - BIST engines
     - 42
     - 168
     - 1.032
     - 0
     - 0.663
   * - keyers' delay lines
     - 7
     - 60
     - 0.347
     - 0
     - 0.246
   * - keyers
     - 1
     - 36
     - 0.218
     - 0.027
     - 0.144
   * - divide-out
     - 3
     - 20
     - 0.120
     - 0
     - 0.076
   * - mix
     - 1
     - 11
     - 0.065
     - 0
     - 0.043
   * - preset delay line
     - 11
     - 11
     - 0.060
     - 0
     - 0.068
   * - program delay line
     - 11
     - 11
     - 0.058
     - 0
     - 0.048
   * - compositor timing and transport
     - 1
     - 8
     - 0.052
     - 0.025
     - 0.058
   * - BIST sequencer
     - 19
     - 37
     - 0.021
     - 0
     - 0.019
   * - output
     - 3
     - 3
     - 0.020
     - 0
     - 0.011
   * - register port
     - 2
     - 14
     - 0.015
     - 0.008
     - 0.015
   * - reset synchronizers
     - 4
     - 4
     - 0.014
     - 0
     - 0.028
   * - total
     - 137
     - 806
     - 4.604
     - 0.353
     - 3.265

Every one of the 423 settings registers holds.
The active bank loads from the shadow bank at the frame boundary and the
shadow bank at a host write, so both change in at most 0.06% of the cycles
of this run.
Their flops draw 2.58 mW, nearly all of it at their clock pins, and their
leaf share is 1.85 mW, of which 11 leaf buffers (0.29 mW) each serve a
single settings register group alone.

The six BIST engines hold all 168 of their flops in functional mode and draw
1.03 mW with 0.66 mW of leaf share, on no leaf of their own.
The engines of the keyer lines run on the keyer clocks, whose gates are open
during the workload, and those of the program and preset lines on the
free-running clock.
The BIST sequencer is behind its own gate, which stays closed in functional
mode, so its 37 flops draw 0.02 mW.

The delay lines keep a registered copy of their delay.
In the keyer lines, ``line_delay`` (36 flops) and six one-bit flags of each
line hold, 60 flops with 0.35 mW and 0.25 mW of leaf share.
The program and preset lines add 22 holding flops with 0.12 mW and 0.12 mW.
The keyers' on bits on their way to the blends (``on_stage``, 36 flops), the
divide-out bits (``divide_stage``, 12 flops) and the mix's registered scale
(``mix_scale``, 11 flops) are further copies of settings that hold.

The register port runs on the 25 MHz ``reg_clk``, and its 60 flops draw
0.13 mW in all.
Its 13 read data flops and its write flag hold in this run, and the rest
change in 1% to 14% of the ``reg_clk`` cycles, because the run makes 45
transfers.

Of the groups that change, the keyer results that wait for their blends
(``g_wait.wait_stage``, 636 flops in keyers 2 to 4) are the largest, with
5.01 mW in their flops and 2.07 mW of leaf share.

What the figures leave out
--------------------------

* Glitches. The activity comes from a simulation without cell delays, so
  the combinational 15.40 mW has no glitch power in it.
* Every corner but the typical one. The leakage of 0.012 mW is at 25 C,
  and no power was computed at the slow or fast corner.
* Other workloads and modes. The figures are of the bench's sustained
  workload alone, scan shift and BIST were not analyzed, and the first
  1,592 cycles, in which the gates were still closed, are part of the
  averages.
* The change shares are bounds from the toggle counts of whole groups, not
  counts of the cycles in which a group changed.
* The split of leaf buffers and combinational cells between units and
  groups follows the equal-share rule above.

The bad inputs of ``tests/reports/run.sh`` (``make check-reports-faults``)
ran on the same run folder and final database.
The clean inputs gave all four reports, and a cut activity file, an
instance table without its leakage column, an activity file with a line
that is not an activity setting and an empty run folder each failed
``power_groups.py`` with their own message.
