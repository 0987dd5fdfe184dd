Macro inputs from the channels
==============================

The release 1.0 run missed setup by 0.184 ns on two endpoints, both from
``u_settings.keyer_delay[7]`` to the ``B_MEN`` pin of keyer 1's high macro.
The fourth build met the same path and the release build missed it by
0.184 ns, with the one change between them being which registers end the
scan chains.
A path that an unrelated change moves by half a nanosecond had no design
margin.

Cause
-----

The 100 worst setup endpoints of the release run's sign-off timing
(``func``, slow corner), grouped by ``scripts/reports/worst_endpoints.py``,
showed the cause.
The delay line formed the read address and both read enables of its macros
without a register from the ``delay`` setting and the write pointer.
The settings' active delay registers sat in the centre band, the 9-bit
subtraction and the ``delay != 0`` test followed them, and the macros'
clock leads the channel registers by about 1 ns.
Eighteen of the hundred endpoints were macro read pins fed from a settings
register, and two more came from the program line's write pointer through
the subtraction.

.. code-block:: text

   count   worst    best  startpoints  ->  endpoints
       4  -0.184   0.673  u_settings.keyer_delay[*]/Q  ->  g_keyer[*].u_delay_line.u_ram_high.u_macro/B_MEN
       3  -0.009   0.234  u_settings.keyer_delay[*]/Q  ->  g_keyer[*].u_delay_line.u_ram_low.u_macro/B_MEN
       3   0.140   0.717  u_settings.keyer_delay[*]/Q  ->  g_keyer[*].u_delay_line.u_ram_high.u_macro/B_REN
       1   0.187   0.187  u_program_delay.write_pointer[*]/Q  ->  u_program_delay.u_ram_high.u_macro/B_MEN
       1   0.223   0.223  u_settings.preset_delay[*]/Q  ->  u_preset_delay.u_ram_low.u_macro/B_MEN
       1   0.305   0.305  u_preset_delay.u_bist_engine.compare_expected/Q  ->  u_program_delay.u_bist_engine.bist_fail/D
       7   0.475   0.820  u_settings.fill_source[*]/Q  ->  u_crosspoint.path_word[*]/D

The other settings paths among the hundred end at registers inside the
centre band.
The fill and key source selects drive the crosspoint's 16-to-1 multiplexers,
whose registers the placer put in the west of the band beside the selects,
and the reference and gain paths end in the settings block itself.
They were left as they are.

The BIST engine row above showed a second cause.
Synthesis had merged the equal registers of the program and preset lines,
the port enable and the BIST broadcast registers, into one flop each, so a
register of one line drove the other line's macros.

Fix
---

* The delay line registers its read pointer, a copy of its delay, a flag
  for a delay above 0 and all four port enables.
  They load at every edge from the delay that the active bank holds after
  that edge, so the settings export the swap strobe and the shadow delays.
  Port behaviour is unchanged to the cycle, and the latency stays at 25.
  The specification's delay line section, the design review rows DR-18 to
  DR-25, the bench runs and ``make delay-line-proof`` cover the change.
* Synthesis keeps the BIST engines apart until they are mapped, so that
  each line has its own.
* Placement moves every register that drives a macro input directly to the
  middle of the pins that it drives, before legalization.
  A first version that also moved buffered registers with their buffers
  made the global router run two rounds of 50 extra iterations, and it took
  the trunk rule off a keyer 3 clock net, so that version was dropped.

Placement
---------

``scripts/reports/macro_input_paths.tcl`` times the worst path into each of
the 1,208 timed macro inputs on the placed database and finds where its
startpoint stands.

.. list-table::
   :header-rows: 1

   * - Placed database
     - Worst macro input slack
     - Functional inputs from the centre band
     - BIST inputs from the centre band
     - Worst start
   * - release 1.0, 6edb793
     - 2.464 ns
     - 508
     - 148
     - ``u_settings.program_delay[0]``, 36.9 um into the band
   * - registered read pointer, enables from the BIST engine's port
       enable, no move
     - 4.476 ns
     - 400
     - 0
     - keyer 2's ``port_enable``, 6.7 um into the band
   * - new RTL, direct and buffered registers moved
     - 5.261 ns
     - 0
     - 0
     - every start in a channel, global route overflowed
   * - new RTL, direct registers moved, 2196dfc
     - 5.054 ns
     - 324
     - 8
     - ``u_preset_delay.u_bist_engine.macro_read_enable``, 21.8 um into
       the band

On 2196dfc, the 324 functional inputs that still start in the centre band
are the write data pins of 162 write registers, up to 237 um into the band,
whose worst slack is 5.73 ns.
No read address, read enable, write address or write enable starts in the
centre band.

Detailed route
--------------

The 20 worst setup endpoints of sign-off's ``func`` view at the slow corner,
before and after, are below, with register names shortened by their cell
suffix.
Before is the release 1.0 run of 6edb793 and after is the whole sign-off
run of 2196dfc.

.. code-block:: text

   release 1.0, 6edb793, slack ns, endpoint <- startpoint
      -0.184  g_keyer[0].u_delay_line.u_ram_high.u_macro/B_MEN  <-  u_settings.keyer_delay[7]/Q
      -0.009  g_keyer[0].u_delay_line.u_ram_low.u_macro/B_MEN  <-  u_settings.keyer_delay[7]/Q
       0.140  g_keyer[0].u_delay_line.u_ram_high.u_macro/B_REN  <-  u_settings.keyer_delay[7]/Q
       0.187  u_program_delay.u_ram_high.u_macro/B_MEN  <-  u_program_delay.write_pointer[0]/Q
       0.223  u_preset_delay.u_ram_low.u_macro/B_MEN  <-  u_settings.preset_delay[6]/Q
       0.230  g_keyer[1].u_delay_line.u_ram_low.u_macro/B_MEN  <-  u_settings.keyer_delay[15]/Q
       0.234  g_keyer[3].u_delay_line.u_ram_low.u_macro/B_MEN  <-  u_settings.keyer_delay[29]/Q
       0.273  g_keyer[3].u_delay_line.u_ram_high.u_macro/B_MEN  <-  u_settings.keyer_delay[29]/Q
       0.305  u_program_delay.u_bist_engine.bist_fail/D  <-  u_preset_delay.u_bist_engine.compare_expected/Q
       0.314  g_keyer[0].u_delay_line.u_ram_low.u_macro/B_REN  <-  u_settings.keyer_delay[7]/Q
       0.341  u_preset_delay.u_ram_high.u_macro/B_MEN  <-  u_settings.preset_delay[6]/Q
       0.381  u_bist_sequencer.u_enable_synchronizer.first_stage/D  <-  test_mbist_enable
       0.394  g_keyer[1].u_delay_line.u_ram_high.u_macro/B_MEN  <-  u_settings.keyer_delay[15]/Q
       0.475  u_crosspoint.path_word[76]/D  <-  u_settings.fill_source[0]/Q
       0.548  u_preset_delay.u_ram_low.u_macro/B_REN  <-  u_settings.preset_delay[6]/Q
       0.554  g_keyer[1].u_delay_line.u_ram_low.u_macro/B_REN  <-  u_settings.keyer_delay[15]/Q
       0.569  u_program_delay.u_ram_low.u_macro/B_MEN  <-  u_program_delay.write_pointer[0]/Q
       0.583  u_program_delay.u_ram_high.u_macro/B_REN  <-  u_program_delay.write_pointer[0]/Q
       0.602  u_compositor.u_divide_out.g_channel[0].remainder_1[2]/D  <-  u_compositor.g_keyer[3].u_blend.composite_key_out[1]/Q
       0.607  u_compositor.g_keyer[1].u_keyer.fill_y[10]/D  <-  u_compositor.g_keyer[1].u_keyer.key_scale[6]/Q

.. code-block:: text

   2196dfc, slack ns, endpoint <- startpoint
       0.149  u_bist_sequencer.u_enable_synchronizer.first_stage/D  <-  test_mbist_enable
       0.248  g_keyer[0].u_delay_line.read_pointer[3]/D  <-  g_keyer[0].u_delay_line.write_pointer[0]/Q
       0.488  u_compositor.g_keyer[0].u_keyer.fill_c[8]/D  <-  u_compositor.g_keyer[0].u_keyer.key_chroma[7]/Q
       0.505  u_compositor.g_keyer[2].u_keyer.scaled_key[11]/D  <-  u_settings.gain[24]/Q
       0.517  u_preset_delay.read_enable_high/D  <-  u_settings.reference[1]/Q
       0.526  g_keyer[3].u_delay_line.read_enable_high/D  <-  u_settings.reference[1]/Q
       0.526  g_keyer[3].u_delay_line.read_pointer[5]/D  <-  u_settings.reference[1]/Q
       0.533  u_preset_delay.read_enable_low/D  <-  u_settings.reference[1]/Q
       0.533  g_keyer[2].u_delay_line.read_pointer[3]/D  <-  u_settings.reference[1]/Q
       0.540  u_program_delay.read_enable_high/D  <-  u_settings.reference[1]/Q
       0.541  u_preset_delay.read_pointer[7]/D  <-  u_settings.reference[1]/Q
       0.565  g_keyer[3].u_delay_line.read_enable_low/D  <-  u_settings.reference[1]/Q
       0.583  u_compositor.g_keyer[0].u_keyer.fill_c[9]/D  <-  u_compositor.g_keyer[0].u_keyer.key_chroma[7]/Q
       0.586  g_keyer[2].u_delay_line.read_enable_high/D  <-  u_settings.reference[1]/Q
       0.590  u_program_delay.read_enable_low/D  <-  u_settings.reference[1]/Q
       0.597  u_compositor.g_keyer[3].u_keyer.fill_y[10]/D  <-  u_compositor.g_keyer[3].u_keyer.key_luma[5]/Q
       0.598  g_keyer[0].u_delay_line.read_enable_high/D  <-  g_keyer[0].u_delay_line.write_pointer[0]/Q
       0.624  ANTENNA_104/A  <-  test_mbist_enable
       0.632  g_keyer[3].u_delay_line.read_pointer[8]/D  <-  u_settings.reference[1]/Q
       0.637  g_keyer[0].u_delay_line.read_pointer[8]/D  <-  g_keyer[0].u_delay_line.write_pointer[0]/Q

No macro pin is among the 100 worst endpoints of 2196dfc.
The paths from the swap decode in the settings to the new read-port
registers of the delay lines follow at 0.517 ns and above, as design review
row DR-25 expected.
On the final database with its own extraction, ``macro_input_paths.tcl``
finds the worst macro input at 4.561 ns, a BIST pin, and the worst
functional one at 4.784 ns, keyer 3's ``B_MEN`` from its read enable
register in the channel.
As on the placed database, 324 write data pins and 8 BIST pins have a
worst path that starts in the centre band.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off ``func`` at the slow corner
     - Release 1.0, 6edb793
     - 2196dfc
   * - setup WNS
     - -0.184 ns
     - +0.149 ns
   * - worst endpoint at a macro pin
     - -0.184 ns
     - not among the 100 worst (4.561 ns in the flow's extraction)
   * - macro pins among the 100 worst endpoints
     - 18
     - 0
   * - setup endpoints
     - 11,880
     - 12,283

Not checked
-----------

* The write data pins still start from registers in the centre band. Their
  slack is over 4.9 ns, but two of them, ``A_DIN[26]`` of the preset line,
  missed the macros' slew limit by 6.4 ps in sign-off.
* The crosspoint's source selects were not given local copies, and their
  worst path has 0.799 ns.
