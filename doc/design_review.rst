Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or flow run that
covers it.
Bench runs are named by their plusargs.
Rows DR-13 to DR-17 come from a second reading of the plan against the
requirements, in which nothing was run.
Rows DR-18 to DR-25 come from a review of the registered read port of the
delay line, an architecture change after the RTL freeze.
That review read only the specification, the interface document and the
change, and worked each case edge by edge.
``make delay-line-proof`` is the formal comparison of the delay line with
its former combinational read port described in the specification's
verification section.
Rows DR-26 to DR-32 come from a review of the clock gates of release 1.3,
which put register groups that hold in most cycles behind gates of their
own.
That review read the specification, the interface document and the
change, worked each case edge by edge, and ran the gated RTL beside the RTL
of release 1.2 on the same pins over 20 million random cycles with no
difference at any output.
``make clock-gate-proof`` is the formal comparison of each gated group
with release 1.2 described in the specification's verification section.
Rows DR-33 to DR-40 come from a review of revision 1, the cancel of a
pending commit and the revision in ``IDENTITY``, made in metal on release
1.3.
That review read only the requirements, the interface document and the
plan of the change in the physical design document, worked every case of
the cancel against the swap, update-now and the resets through the planned
gates, and compared the next state of ``commit`` with the interface
document in all 24 legal combinations of its inputs.
Rows DR-41 to DR-50 come from a review of the plan for the 148.5 MHz speed
grade.
The review read only the requirements, the interface document and the plan,
and it worked each case through with the plan's own numbers, checking the
macro figures against the SRAM Liberty files at the slow and fast corners.
Its figures are derived, not measured, so each row names the run that must
confirm it.
Rows DR-51 to DR-58 come from a review of release 2.1's changes to the
flow.
That review read only the requirements, the interface document and the
physical plan with its section on timing agreement, and worked each case
with the plan's own numbers.
Its figures are derived, not measured, and each row gives the result of
release 2.1's release run of a0ba732.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-1
     - serious
     - With luma taken about 0, a shaped fill that is black with key 0
       lifts every background pixel by 64 codes, and the divide-out turns
       a black soft edge white.
     - Luma is taken about black (64) in the keyer, the blends and the
       divide-out, as chroma is taken about 512.
     - ``+test=keyers`` (shaped black fill with key 0 over grey) and
       ``+test=divide_out`` (black soft edge)
   * - DR-2
     - serious
     - The divide-out also divided the mixed background, so black text
       at k = 512 over Y 502 left a grey halo (565).
     - With the divide-out on, the chain starts from black with A(0) = 0.
     - ``+test=divide_out`` (mix in progress, soft-edged fills)
   * - DR-3
     - serious
     - Copying the shadow bank at every frame start let clip and gain,
       written in two transfers, take effect in different frames.
     - Commit bit, taken at the next reference frame start, and
       update-now.
     - ``+test=settings``
   * - DR-4
     - moderate
     - Cb and Cr of one pair keyed with different keys gave a dark green
       sample at a hard red-to-blue edge.
     - Both chroma samples of a pair use the even pixel's key, with the
       phase counted from line start.
     - ``+test=divide_out`` (hard edge on an odd pixel)
   * - DR-5
     - moderate
     - Throughput counted over a whole raster reads 0.888 with no pixel
       lost.
     - ``pixels_per_cycle`` counts output pixels within active lines in
       which every source is valid on every cycle.
     - ``+test=workload`` prints ``FIGURE pixels_per_cycle``
   * - DR-6
     - serious
     - The 16 ns budget lets the request arrive long before the address,
       so the core sampled an unsettled address.
     - Every register port input is registered at the pins, and the core
       samples held copies.
     - ``+test=register_port`` (request early, address and data late) and
       the crossings check
   * - DR-7
     - serious
     - After a core reset the ring holds old words, so a long delay set
       at once returns pre-reset words and X in four-state simulation.
     - A fill count per ring, restarted by reset, by the gate opening and
       by the BIST release, with blank words in place of older ones.
     - ``+test=core_reset`` (delay 300 by update-now after reset)
   * - DR-8
     - serious
     - With every keyer off their clock gates stayed closed in BIST, so
       eight macros were never tested and a stuck bit passed.
     - A keyer's gate is open while the BIST holds the macros, and the
       pair's BIST engine sits behind that gate.
     - ``+test=bist`` (every keyer off) and the stuck-bit simulation,
       which must report fail
   * - DR-9
     - serious
     - A width taken from 56% at 1.6:1 left two 40 um gaps beside three
       macros for about 120 nets each.
     - The macro row sets the width, with gaps of at least 80 um and a
       widened south pin gap. The height follows from 56%.
     - First placement and global route, and the floorplan check in CI
   * - DR-10
     - moderate
     - The arrangement fits four keyers only.
     - For three or five keyers the outline and columns are derived
       again, and the floorplan script takes its columns from
       ``NUM_KEYERS``.
     - Trial synthesis record
   * - DR-11
     - moderate
     - The macro inputs need 1.0 ns of hold at the slow corner, which
       would take hundreds of delay cells.
     - The macros' clock pins are clocked about 1 ns ahead of the
       registers around them.
     - Post-tree timing at the slow and fast corners
   * - DR-12
     - moderate
     - A tap current of 45 mA sized the straps too thin for the derated
       limit.
     - 52 mA a tap at 1.25 times the power (58 mA at 1.08 V). Metal1 and
       Via1 to Via3 are held to the same limit.
     - First IR drop and electromigration run
   * - DR-13
     - serious
     - With the divide-out on, the odd pixel's Cr was keyed with the even
       key but divided by its own composite key, so a key edge starting
       on an odd pixel gave the wrong hue.
     - Both chroma samples of a pair are divided by the even pixel's
       composite key, and luma by its own. The rule for A = 0 applies to
       each with its own divisor.
     - ``+test=divide_out`` (Cr 712, even k 1023, odd k 256 and 0)
   * - DR-14
     - serious
     - A core reset after the acknowledge dropped ``reg_ack`` while
       ``reg_req`` was still high, and the write was performed again after
       the reset.
     - The port latches the acknowledge until ``reg_req`` falls, withdraws
       its request at once and starts no new one until the core's
       acknowledge is low.
     - ``+test=core_reset`` (reset after the acknowledge)
   * - DR-15
     - serious
     - A BIST run stopped by the tester left ones in the rings while the
       fill counts still marked them valid, so false video and frame
       starts left the block.
     - Every path carries the blank word while the BIST holds the macros,
       and every delay line restarts at the release.
     - ``+test=bist`` (stopped run with delay 300)
   * - DR-16
     - serious
     - Turning a keyer off closed the clock that would have cleared its
       key, so a white sample in blanking froze k at 1023 over every
       later frame.
     - Each blend forces k = 0 and a neutral fill from the keyer's on bit,
       outside the keyer's clock gate.
     - ``+test=keyer_gating``
   * - DR-17
     - serious
     - A blank path defined only by code and key still added its fill
       bits when the fill was shaped, either as strong green or as old
       RAM words.
     - The blank word is Y 64, C 512, key 0 and code 00, and the delay
       line outputs all four fields.
     - ``+test=keyer_gating`` (shaped fill, delay 300 by update-now)
   * - DR-18
     - none
     - A delay change at a commit swap, from 4 to 2 and from 2 to 4, on an
       ungated path and on the path of a keyer that is on.
     - No failure. The read at edge s takes the old delay and the read at
       s + 1 the new one, as the Banks section requires.
     - ``+test=delays`` (eight commits on every path),
       ``make delay-line-proof``
   * - DR-19
     - none
     - An update-now in mid-line that raises a delay from 10 to 300 and
       lowers it again.
     - No failure. The path leaves the blank word until the fill count
       passes the new delay.
     - ``+test=delays`` (eight update-nows with words flowing)
   * - DR-20
     - none
     - A restart at a core reset.
     - No failure. The new registers reset to a delay of 0 as the settings
       do, and the port enables drop at once.
     - ``+test=core_reset`` (keyer 1's delay changed while its gate was
       closed, reset with words flowing)
   * - DR-21
     - minor
     - A restart at a clock gate opening after a delay was swapped while
       the gate was closed. At the first gated edge the read address and
       read enables still hold the delay of the last gated edge, so the
       macro reads where the former read port would not.
     - No change. That edge is always a restart, so its word leaves as the
       blank word, and the specification's delay line section states the
       rule.
     - ``+test=keyer_gating`` (eight reopenings, from 100 to 37 up to 256
       to 255), ``make delay-line-proof`` (read pins equal except at that
       edge)
   * - DR-22
     - none
     - A restart at the BIST release.
     - No failure. Every keyer's gate is open through the hold, so the new
       registers are current at the restart edge.
     - ``+test=bist`` (keyer 2's delay changed while closed, stopped and
       complete runs)
   * - DR-23
     - none
     - A swap from delay 0 to 1, 1 to 0, 511 to 0 and 0 to 511 on a full
       line.
     - No failure. The bypass hands over at the swap, and no macro sees a
       read and a write of one address in one cycle.
     - ``+test=delays``, ``make delay-line-proof`` (no such collision at
       any edge)
   * - DR-24
     - minor
     - In scan shift, and at the first capture edge after a scan load, the
       read pointer and the write pointer are free, so a macro can see a
       read and a write of one address, which the former read port never
       gave.
     - No change. Only the word of that read is undefined, and no
       functional check depends on it.
     - Not run. The project has no DFT rule check or ATPG run.
   * - DR-25
     - minor
     - The swap strobe now also loads the read-port registers of all six
       delay lines beside the macros, four of them on gated clocks, and it
       carries the register port's held address and data from ``reg_clk``.
     - No change to the RTL. Its paths are timed like every other
       endpoint, and the register port's crossing covers the new
       endpoints.
     - Sign-off ``slack`` and ``crossings`` of the release 1.1 run
   * - DR-26
     - none
     - A register write acknowledged in the cycle of a commit swap, and
       writes one cycle before and one cycle after it. In the swap cycle
       the write gate and the swap gate are both open. The active bank
       takes the shadow as it stood before the write, and the written
       value waits for the next swap. The earlier write reaches the active
       bank at that swap, and the later one waits.
     - No failure. Each bank register keeps its load condition behind its
       gate, so the outcome is the one that the interface document gives
       for a shadow write in the cycle of a commit swap.
     - ``+test=settings`` (writes swept across the swap of a pending
       commit), ``make clock-gate-proof``
   * - DR-27
     - none
     - An update-now in mid-line. The port gives one access a cycle, so
       the write of that cycle is the update-now itself, and its edge is
       both a write and a swap edge. The delay copy of every delay line
       whose clock runs loads its shadow delay at that edge. A keyer line
       whose gate is closed misses the swap and loads its copy at the
       restart of its first gated edge. An update-now that meets a commit
       swap swaps once.
     - No failure. At edge o - 2 the copy and the flag hold the delay
       sampled there, as the specification's delay line section requires.
     - ``+test=delays`` (update-nows in mid-line), ``make
       clock-gate-proof`` (delay line on the free-running and on a gated
       clock)
   * - DR-28
     - none
     - BIST entry and exit with every keyer off. After a rise at edge a the
       hold rises at a + 2, and at a + 3 every engine gate is open, every
       keyer gate gives its first edge, and each keyer line restarts with
       its delay copy and fill count reloaded. After a fall the hold is
       withdrawn at edge h, every line restarts at h + 1, and the engines'
       port enables return at h + 1. An engine gate closes after h + 1, or
       one edge later where a fail flag must clear. A keyer line whose gate
       closes at h + 1 keeps a set fail flag until its next run, as in
       release 1.2, and the sequencer reads it only within a run.
     - No failure. The broadcast changes only at edges after which the
       hold is high, so no engine register changes behind a closed engine
       gate.
     - ``+test=bist`` (every keyer off, stopped and complete runs, a core
       reset abort), ``make clock-gate-proof``
   * - DR-29
     - none
     - A core reset alone in mid-traffic, with a register write in flight.
       In reset every new gate on ``clk`` is open and every register
       behind it is at its reset value, while the keyer gates stay closed
       as in release 1.2. At the first edge out of reset only the fill and
       engine gates of the program and preset lines are open, so their
       fill counts are 1 and their port enables 1 after it. The transfer
       gate on ``reg_clk`` stays closed, the held write is kept, and the
       write is performed once after the core's request synchronizer sees
       the request.
     - No failure. The registers take their reset values at the clock
       edges of the reset, and the first edges after it load what release
       1.2 loads.
     - ``+test=core_reset`` (reset in mid-traffic with a write in flight,
       a request in the first cycle after the reset)
   * - DR-30
     - none
     - Scan with ``test_mode`` high, ``scan_en`` high and low. SCE holds
       every gate open, since the latch of sg13g2_slgcp_1 takes GATE or
       SCE while the clock is low, and a static ``test_mode`` gives no
       pulse. Every gated register keeps its load condition, so a capture
       edge loads what release 1.2 loads, and the 21 transfer registers on
       ``reg_clk`` shift on chain 7.
     - No failure.
     - Scan shift simulation on the placed netlist of this RTL (chain 7
       of 62 registers and chains 0 to 6 of 745 and 746, each measured
       equal to the netlist). Capture in test mode is not simulated.
   * - DR-31
     - serious
     - The clock tree stage feeds each pair's macro clock pins from the
       tree above the register closest to the pins, through a copy of the
       last clock gate passed on the way up. That register can now sit
       behind the delay line's own engine gate, since placement moves the
       engine's registers beside the BIST pins. In a clock tree stage run
       on the placement of this RTL, the preset pair hangs on a copy of
       ``u_preset_delay.u_engine_gate``, whose enable is low in functional
       operation. Its macros get no clock edge outside reset and BIST, so
       with ``PRESET_SOURCE`` 1, ``PRESET_DELAY`` 10 and ``MIX`` 1023 set
       by update-now the output holds a constant word instead of bus 1's
       pixels. The BIST netlist check and the four-state reset simulation
       pass on that netlist.
     - The clock tree stage takes a gate into its copy only when the gate
       is not one of the delay line's own, so the macros hang on the clock
       of their delay line. On the same placement the preset pair then
       hangs on the ungated tree with a lead of 1.049 ns, and the stage's
       setup and hold slacks are unchanged.
     - Clock tree stage rerun with the fix on the same placement, its
       netlist equal to the RTL at every output over 200,000 random cycles
       with resets and BIST runs. Sign-off ``gatesim`` and ``rtl`` on the
       final netlist, not yet run.
   * - DR-32
     - minor
     - The enable logic of the new gates drives nothing but the gates,
       and ``test_mode`` holds every gate open in scan. A stuck-at-0 at
       the enable of ``u_compositor.u_timing_gate`` therefore passes every
       scan pattern, while in functional operation the timing code stops
       and ``out_valid`` stays low. The comparators of the timing, stage
       and scale gates and the enables of the delay line gates add such
       faults.
     - No change to the RTL. Driving the test enable from ``scan_en``
       instead would change the plan for every gate. The ATPG run that
       DR-24 lacks must list these faults as untestable.
     - Not run. The project has no ATPG run.
   * - DR-33
     - none
     - No failure in the cancel. A cancel in mid-frame, one edge before
       the swap edge, at the swap edge and after it, a cancel with no
       commit pending, with update-now, a commit in the swap cycle, a
       ``REFERENCE`` or shadow write while pending and a commit after a
       cancel each give the interface document's outcome through the
       planned gates.
     - No change.
     - ``+test=settings`` on the patched RTL (a cancel in mid-frame, 16
       cancels swept across a swap edge, a commit after a cancel), and
       sign-off ``equiv`` and ``gatesim`` of the change's final netlist.
   * - DR-34
     - serious
     - The plan gave only the ``B`` inputs of the ``a22oi_1`` that loads
       read data bit 4. If its ``A`` pair carried a decoded read value, a
       low ``B1`` at 0x0F would load the inverse of that value, and
       ``IDENTITY`` would read 0x4D04 + N.
     - The plan now gives the ``A`` pair, the register's inverted output
       and the inverted read access, which are never both high on a
       read. The change script stops unless ``A1`` is the inverted
       output and ``A2`` is the same inverted read access that bit 14
       uses.
     - ``IDENTITY`` check at the start of every bench run on the patched
       RTL, and sign-off ``equiv`` and ``gatesim`` of the change's final
       netlist.
   * - DR-35
     - moderate
     - A four-input decode that is low for 0x0F could be a decode of the
       low nibble alone, so bit 4 would read 1 at 0x1F to 0xFF.
     - The plan gives the decode's inputs, and the change script stops
       unless the decode takes the same high address decode as the
       ``CONTROL`` write.
     - Sign-off ``equiv`` of the change's final netlist with the
       resynthesised RTL. The bench reads unmapped addresses in
       ``+test=settings``.
   * - DR-36
     - moderate
     - Five nets gain an input, and a net already at the library's
       fanout limit of 8 would fail the electrical check.
     - The plan lists each net's inputs before and after, at most 7.
       The and2 at the limit is bypassed by spare cells.
     - Sign-off ``electrical`` on the change's layout.
   * - DR-37
     - minor
     - The net of the inverted update-now loses an input, so the paths
       on it speed up and their hold slack shrinks by a few picoseconds.
     - No change. The net keeps one input, the update-now swap, far from
       its hold bound.
     - Sign-off ``slack`` at the fast corner on the change's layout.
   * - DR-38
     - minor
     - A register port reset during a ``CONTROL`` write could turn a
       write into a cancel if address and data changed while the core's
       access is high.
     - No change. The register port holds direction, address and data
       while its request is high, and a write that the core has started
       lands whole, as in revision 0.
     - ``+test=port_reset``.
   * - DR-39
     - minor
     - Capture values of ``commit`` and read data bit 4 change, so
       stored scan patterns of release 1.3 no longer hold.
     - No change. The change needs no flip-flop and keeps every chain.
     - Scan shift simulation on the change's final netlist. The project
       has no ATPG run.
   * - DR-40
     - minor
     - The interface document still let only update-now or a core reset
       end a commit that waits for a missing frame start, and gave no row
       for commit 0 with update-now.
     - Both rows are in the interface document.
     - ``+test=settings``.
   * - DR-41
     - none
     - SRAM read path. A capture register in the channel has
       6.734 + L - 0.2 - 1.05 x 5.57 - setup - wire at the slow corner, which
       is L + 0.38 ns with the 0.31 ns of setup and wire that the trial shows.
       At the slow floor of L = 1.0 ns this gives +1.38 ns, and the trial had
       +1.634 ns at 1.255 ns.
       At the fast corner the same path keeps about 4.7 ns before setup and
       wire, and the hold of the read data keeps about +1.20 ns, the +1.830 ns
       of ideal clocks less the largest fast lead of 0.628 ns.
     - No change.
       The read side holds at +0.38 ns without any lead, and the lead only
       adds to it.
     - Sign-off setup slack of the macro-to-capture paths at the slow corner
       in func and bist on the final layout, and their hold at the fast
       corner.
       In the release run of release 2.0 the read paths kept +1.611 ns of
       setup at the slow corner and +1.132 ns of hold at the fast corner on
       the flow's final extraction.
   * - DR-42
     - minor
     - SRAM write path setup. A write path from a channel register has
       6.734 - L - 0.2 - clock to output - wire - setup at the slow corner.
       The trial's tightest, the BIST engine's read enable, had +2.877 ns at
       L = 1.688 ns, so setup holds for any lead below about 4.56 ns.
       The plan's macro table reads only the rising tables of the Liberty.
       The falling tables raise the slow-corner setup of the enables to
       +0.97 ns (the plan gives +0.85 ns) and of the address to -0.07 ns (the
       plan gives -0.20 ns), and at the fast corner to +0.51 ns and +0.11 ns.
       The hold of the enables, up to 0.94 ns slow and 0.49 ns fast, is
       missing.
       None of this changes the outcome, because the timer already reads the
       full tables.
     - The physical plan's table now covers both edges and gives the hold
       of the enables.
       The lead keeps far below the 4.5 ns that the write side allows.
     - Sign-off setup slack at every macro input at the slow corner in func
       and bist on the final layout, and the tree stage's macro clock report.
       In the release run the tightest write path, the BIST engine's read
       enable, kept +1.999 ns at the slow corner, and the tree stage's
       largest lead was 1.751 ns.
   * - DR-43
     - moderate
     - Hold at the macro inputs. At the slow corner the hold of address and
       data is 1.03 to 1.07 ns at a clock slew of 0.25 ns, so a lead of
       1.0 ns and a clock to output of about 0.47 ns leave about +0.35 ns
       after the 50 ps uncertainty.
       At the fast corner the trial's slack is the fast lead less 0.24 ns,
       +0.11 ns at the floor of 0.35 ns.
       That floor is held on the tree stage's estimate, but extraction read
       the regions' means 23 to 106 ps earlier than the estimate while the
       macro pins hang on a higher net and move less.
       About 0.04 ns of that shift at the fast corner leaves about +0.07 ns,
       not the 0.1 ns that the plan claims.
       The plan also states that no path from the centre band ends at a macro
       pin, while its placement section leaves write registers that reach
       the macros through buffers where the placer put them, and its region
       table lists centre band paths into the macros.
       Against a centre band register the fast lead is up to 0.15 ns smaller
       under fix 2, which leaves -0.04 ns before the wire through the gap.
     - No change to the floor of 0.35 ns.
       Hold repair at the fast corner covers what extraction takes, and
       the hold slack at the macro inputs on the final layout is the
       measure.
     - Hold at the fast corner at every macro input in func, shift and bist
       on the final layout, and the macro clock report of the tree, detailed
       route and final stages.
       In the release run the tree stage's fast leads were 0.394 to 0.588
       ns, and the macro inputs kept +0.123 ns of hold at the fast corner
       on the flow's final extraction.
   * - DR-44
     - moderate
     - Hold across the clock regions at the fast corner. Fix 2 lets a
       channel's fast mean lie 0 to 0.15 ns after the centre band's, although
       the plan derives only 0.09 ns at the fast corner from the slow offset
       of 0.20 ns.
       The paths from the centre band into the channels have +0.234 ns of
       hold with ideal clocks, and an offset of 0.15 ns leaves +0.084 ns.
       The tolerance of 0.10 ns about each region's plan at the slow corner
       is about 0.045 ns at the fast corner, so an early launch and a late
       capture leave about -0.006 ns.
       The trial's +0.052 ns was measured with the offset near 0.09 ns and
       does not cover the wider window.
       Paths from the channels into the centre band gain from the offset, and
       paths within one channel keep about +0.08 ns of their +0.167 ns.
       The BIST engine of each delay line stands in its channel, so bist mode
       adds no region crossing.
     - The fast window of fix 2 is now 0 to 0.10 ns, which keeps +0.134 ns
       on the paths into the channels before skew and leaves the slow offset
       of 0.20 ns as it is.
     - Hold at the fast corner in func and bist on the final layout, with the
       region crossings listed apart, and the fast-corner means in
       ``clock_arrival.txt`` of the detailed route and final stages.
       In the release run the channels trailed the centre band by 0.063 to
       0.082 ns at the fast corner on the final extraction, and hold kept
       +0.060 ns in every mode.
   * - DR-45
     - none
     - Reset release across the regions. The core reset's second stage stands
       in a channel and reaches its 5,200 registers in every region with
       +1.850 ns of recovery at the slow corner, after the 0.20 ns by which
       the channel's clock is later than the centre band's.
       Removal into the centre band gains from the same offset, and registers
       in other channels share the channel's plan.
       The port reset keeps +0.395 ns of removal at the fast corner, and its
       recovery has the 40 ns period of ``reg_clk``.
       ``rst_n`` reaches the core reset synchronizer with +0.445 ns.
       The plan gives no removal figure for the core reset at the fast
       corner.
     - No change.
       Recovery keeps +1.850 ns, and removal gains from the channel's later
       clock.
     - Recovery at the slow corner and removal at the fast corner for both
       resets in every mode on the final layout, and the bench run that
       asserts each reset alone in mid-traffic and makes an access in the
       first cycle after it ends.
       In the release run the core reset kept +1.259 ns of recovery on the
       flow's final extraction, and ``rst_n`` +0.186 ns.
   * - DR-46
     - none
     - Memory BIST at 148.5 MHz. The macros' BIST clock pins, 24 of the 48,
       take the same lead as the functional ones.
       The BIST engine's read enable is the tightest write path at +2.877 ns,
       and the engine's own paths within a channel have +1.226 ns with ideal
       clocks at 7.142 ns, about +0.82 ns at 6.734 ns.
       Read data reaches the capture registers as in DR-41, and the macro
       clock's minimum pulse width of 0.40 ns is far below the half period of
       3.37 ns.
       ``test_mbist_enable`` reaches its synchronizer with +0.269 ns after the
       input delay of 2.694 ns, the thinnest figure of the mode.
     - No change.
       The enable is asynchronous and passes two synchronizer stages, so its
       bound of one period is a margin in itself.
     - Sign-off setup at the slow corner and hold at the fast corner in bist
       on the final layout, and the BIST netlist simulation of the final
       netlist at 6.734 ns, with a core reset in mid-run that leaves done and
       fail at 0.
       In the release run ``bist`` setup kept +0.056 ns and hold +0.060 ns,
       and the BIST netlist simulation ended at edge a + 1551 with fail set
       only by a stuck bit.
   * - DR-47
     - minor
     - Scan shift with the arrival plan. Shift runs at 40 ns, so setup keeps
       more than 33 ns.
       Chains 0 to 6 cut the core into slices from west to east, so each
       chain passes between the centre band and the channels of its slice.
       A hop is a register's output into the next scan input with no logic.
       At the fast corner the flip-flop's clock to output is about 0.20 ns
       and its scan input hold about -0.09 ns, so a hop within one region
       keeps about +0.24 ns after the 50 ps uncertainty.
       A hop from the centre band into a channel also loses up to 0.15 ns of
       offset under fix 2 and 0.09 ns of spread, which leaves about 0 ns on a
       short hop.
       The plan gives no hold figure for shift.
     - The fast window of DR-44 takes 0.05 ns off the offset, and hold
       repair in the shift mode may delay the scan inputs of the hops into
       the channels, which no functional path uses.
     - Hold at the fast corner in shift on the final layout, and the scan
       shift simulation of the final netlist through every chain.
       In the release run ``shift`` hold kept +0.060 ns, and the scan shift
       simulation passed every chain.
   * - DR-48
     - none
     - Register port crossings. The crossings between ``reg_clk`` and ``clk``
       are bounded to 6.734 ns in func, bist and shift.
       The tightest, the qualified write from the register port through the
       commit logic into the delay lines' read enables, had +0.539 ns at the
       trial's clock tree stage, and the acknowledge and read data into
       ``reg_clk`` have +5.5 ns.
       The request and acknowledge synchronizers keep two stages, so a
       transfer still completes within 12 ``reg_clk`` cycles and the
       handshake is 6% shorter in time.
       In shift the core period is 40 ns, so the bound there is stricter
       than the clock needs.
     - No change.
       The write direction crosses the gap like the settings' paths into the
       read enables, so the route stage's setup margin of 0.25 ns covers it.
     - The sign-off clock-domain crossing check and the crossings' bounds in
       func, bist and shift on the final layout, and the bench run with
       register accesses during traffic and during a BIST run.
       In the release run the register port's write into keyer 1's read
       pointer kept +0.454 ns on the flow's final extraction, and
       ``crossings`` passed.
   * - DR-49
     - moderate
     - Power at 148.5 MHz. Release 1.4's 85.93 mW at the peak workload,
       scaled by 148.5/140, gives 91.15 mW, 14% under the goal of 106.0 mW.
       The plan's own supply section records a peak workload of 116.46 mW in
       the release run, which scales to 123.5 mW and misses the goal by
       17.5 mW.
       The plan does not say which figure the grade starts from.
       Linear scaling also assumes that the sustained run keeps active video
       in 89% of cycles at 148.5 MHz, while 1080p59.94 in real time fills
       only 84% of them.
     - The plan scales from release 1.4's 85.93 mW at the peak workload.
       The supply section's 116.46 mW is release 1.0's, at a workload that
       later releases replaced.
     - The power report at the peak workload from the bench's sustained run
       at 6.734 ns on the final layout.
       The release run drew 90.64 mW at the peak workload.
   * - DR-50
     - minor
     - Supply electromigration and drop at 1.25 times peak. Scaled with the
       current, release 1.4's 42.0% becomes 44.6%.
       Release 1.0's 52.5% on the ``VDD`` Metal1 rail beside tap 1
       becomes 55.7%, and the 53.6% of the third sign-off run's workload
       becomes 56.9%, so the margin under 60% is about 3 points and not 15.
       The largest segment inside a cell's supply pin, 0.173 mA, would reach
       92% of the Metal1 limit at the pin's width of 0.25 um, although the
       requirement judges every power wire.
       The plan gives no static drop to scale against the 2% per rail, and
       the drop grows by about 6% with the current.
     - No change to the check, which takes the release run's currents.
       The segments inside cells' supply pins stay unjudged, as the
       physical plan gives.
     - The electromigration check and the static IR report of each rail at
       1.25 times the peak workload at 148.5 MHz on the final layout.
       In the release run electromigration reached 47.3% and the static
       drop 0.420% on ``VDD``.
   * - DR-51
     - moderate
     - The trunk model takes 1.10 times the leaf model's capacitance at both
       corners (0.1478 against 0.1344 fF/um slow, 0.1162 against 0.1056 fF/um
       fast). The slow corner needed it, but on release 2.0's tree the single
       model already read the fast means within 0.032 ns, and the new model
       reads them only within 43 ps. The fast hold plan (each channel 0 to
       0.10 ns after the centre band) and the fast lead are held on this
       estimate alone, and make clock-estimate accepts 50 ps on each region's
       mean. A channel at the top of the window that reads 50 ps late, beside
       a centre band that reads 50 ps early, lands 0.20 ns after the centre
       band. The centre band to channel paths have +0.234 ns of hold with
       ideal clocks, so they keep +0.034 ns before the derate. The 5% derate
       costs two centre-band registers about 0.16 ns at the slow corner (about
       1.576 ns of own branch each, 2.876 ns less a common trunk of 1.3 ns),
       and scaled
       by the plan's fast-to-slow ratio of 0.35 it costs about 0.055 ns at the
       fast corner, which leaves about -0.02 ns.
     - No change. The tree stage holds the fast window on its estimate as
       before, and sign-off judges hold. A fit of the fast corner on its own
       and a narrower window were not built.
     - Sign-off hold slack at the fast corner in every mode on the final
       layout, and make clock-estimate on the release build with the channel
       offsets at the fast corner.
       In the release run of a0ba732 sign-off read hold +0.049 ns at the
       fast corner in every mode, and ``make clock-estimate`` failed with
       the fast means up to 0.054 ns earlier in the extraction than in the
       estimate. Each channel trailed the centre band by 0.046 to 0.083 ns
       at the fast corner on the final extraction.
   * - DR-52
     - moderate
     - The move puts each delay line's pointers and enables in the middle of its
       channel, where they drive the macro address and enable pins over a short
       wire. The fast lead floor of 0.35 ns rests on the trial, where the macro
       input hold slack was the fast lead less 0.24 ns (+0.192 ns at 0.434 ns),
       measured while part of these registers stood in the centre band and
       reached the pins through the gaps. The macro's fast hold reaches 0.64 ns
       on the address pins, against 0.46 ns on data and 0.49 ns on the enables.
       If the trial's 0.24 ns came from a data pin, a short path into an address
       pin has up to 0.18 ns less, and 0.35 less 0.24 less 0.18 ns gives
       -0.07 ns at the floor, with no delay cell planned at the macros. The lead
       is also outside make clock-estimate, which compares region means only,
       so an estimate error of the size in DR-51 takes from it unchecked.
     - No change. The tree stage of the release run of a0ba732 estimated
       fast leads of 0.430 to 0.590 ns and macro input hold of +0.208 to
       +0.329 ns at the fast corner, so no pair lay near the floor.
     - Sign-off hold slack at every macro input at both corners in every mode on
       the final layout, read against the pair leads of clock_arrival.txt.
       In that run sign-off's ``macros`` and ``slack`` checks passed, with hold
       +0.049 ns at the fast corner over every endpoint, the macro inputs
       included.
   * - DR-53
     - minor
     - The tightest register port crossing, from the register port through the
       commit logic into the delay lines' read enables, had +0.539 ns of its
       6.734 ns bound at the trial's clock tree stage. The commit logic serves
       every delay line and stays in the centre band, while the read enables now
       go to the middle of their channels. From the settings group's centre at
       (907, 638) to the program channel's middle at (339, 1250), through the
       gap at x 703 to 813 um, the route is about 149 plus 593 plus 419, or
       1,160 um, which is about 0.19 pF at 0.168 fF/um. Nets of that size lost
       0.42 ns between global and detailed routes in release 2.0, which would
       leave about +0.12 ns on the crossing. If the bound counts the data path
       alone, the channel's later clock, which helps the settings paths into the
       same registers by 0.20 ns, does not help it.
     - No change. Sign-off's crossings check judges each bound on the final
       layout.
     - Sign-off check of the register port crossing bounds in func, bist and
       shift at the slow corner on the final layout.
       In that run sign-off's ``crossings`` check passed 11 of 11.
   * - DR-54
     - moderate
     - The chains are stitched by placement after global placement, and the plan
       does not say whether that comes before or after the new move. Each delay
       line moves about 20 registers (two 8-bit pointers for its 256-word macros
       and the enables), so about 120 over six lines. If the chains are stitched
       first, each moved register keeps its centre-band neighbours and adds two
       scan nets of up to about 1,160 um through a gap, up to 240 in all, and
       the plan records that doubling the nets through the gaps overflowed the
       channels before. Shift hold also changes. A hop from a centre-band
       register into a channel register is captured 0 to 0.10 ns later at the
       fast corner, or up to 0.20 ns with the tolerance of DR-51, on top of the
       50 ps hold uncertainty. Its only delay is its wire, which is at least the
       macro height of 137 um plus the 20 um blockage at the channel's mouth.
     - The chains are stitched after the move, as the plan now says, so a
       moved register joins the chain of its place.
     - Sign-off hold slack at the fast corner in shift mode on the final layout,
       the scan shift simulation through every chain on the final netlist, and
       the global-route overflow in the gaps.
       In that run ``make scan-shift`` passed on chains of 745 and 746
       registers and 62 on chain 7, ordered by region with no hop over
       298.9 um, sign-off timed ``shift`` with setup +0.481 ns and hold
       +0.049 ns, and the global routes had no overflow.
   * - DR-55
     - moderate
     - The hand-off timing model is now built on Liberty revision 0.1.3, the
       flow platform's, while the kit's own files are revision 0.1.4. On release
       2.0's final layout 0.1.4 read setup 0.22 ns worse on average over the 200
       worst endpoints and up to 0.34 ns worse on the keyers' fill paths, the
       class that was worst at the trial (-0.042 ns). A chip timed with the
       kit's files around a block model of 0.1.3 mixes two revisions. The port
       budgets reference a register that the constraints pick from the
       parasitics present when they are read, so a hand-off SDC that keeps the
       query picks another register when it is read without the block's final
       SPEF, and that choice moved the port paths by up to 0.136 ns of setup and
       0.042 ns of hold before. The interface document gives the budgets
       against the clk edge and does not say that this edge is the clock at
       that register, which arrived 2.876 to 3.076 ns after the port at the slow
       corner in release 1.3. The SPEF is the nominal extraction scaled by
       1.12 at the slow corner and 0.88 at the fast corner, and a slow-corner
       file that a chip flow scales again carries 1.12 times 1.12, or 1.254
       times the nominal capacitance.
     - The hand-off document gives revision 0.1.3 for the timing models. The
       views' constraints are written in a session that reads the final SPEF
       before them, so the reference pin is picked on the final parasitics.
       The SPEF files are scaled and named by corner, as the hand-off document
       says.
     - Timing of the block from its hand-off netlist, SDC and SPEF with the
       named Liberty revision at both corners, matching sign-off's port slacks
       within 20 ps.
       In that run ``make check-views`` passed its 27 checks and
       ``make timing-agreement`` found the flow within 1.1 ps of sign-off on
       the 200 worst endpoints of every check. With revision 0.1.4 the
       final layout read setup +0.018 ns and hold +0.019 ns
       (``make liberty-revision``).
   * - DR-56
     - moderate
     - A channel has about 13 rows (60 um less one 3.78 um row of halo at each
       pin edge) along 702.83 um less 20 um of blockage at each mouth, about
       33,500 um2 for an outer column and 32,600 um2 for the middle one. It
       already holds the write, capture, pointer and BIST registers, their clock
       cells and a spare group of up to 48 by 45 um at its middle, which is
       where the move sends the pointers. The plan gives neither the channel's
       fill nor the count of cells pulled, and the pull follows loads backwards
       without a limit. A keyer's active DELAY register, 9 bits that feed only
       its delay line's read-pointer logic, qualifies with its swap mux. The
       shadow DELAY bits, which also feed the register port's read data, then
       gain a branch into the channel, which is a net from the centre band with
       a new detour, against the plan's statement. The rule pulls no cell that
       drives a macro pin, so each macro input still comes from a channel
       register. Pulled registers take the channel's arrival, 0.20 ns later at
       the slow corner, which their paths back to the centre band absorb within
       +1.267 ns.
     - The pull takes only combinational cells besides the named registers,
       as the plan now says, so no ``DELAY`` register moves. No check of the
       channels' utilization was added.
     - Placed channel utilization, global-route overflow in the channels and
       gaps, and macro_input_paths.tcl on the final layout showing no path from
       the centre band at a macro pin.
       In that run placement pulled 85 cells into the channels, legalization
       and the global routes had no overflow, and sign-off's ``placement``
       and ``routing`` checks passed.
   * - DR-57
     - minor
     - The global routes' layer capacitance is now scaled by 1.12 at the slow
       corner and 0.88 at the fast corner, but the layer table was fitted to the
       kit's extraction of a42feab, and the plan does not say whether that
       extraction was nominal or already scaled. Fitted to a slow-corner file,
       the slow global routes read 1.12 times 1.12, or 1.254 times nominal, and
       the repair on them adds buffers and area that the layout does not need.
       Fitted to the nominal file, the scale is right, but release 2.0's
       weak-gate nets into the read pointers read 20 to 30% light, so 1.12
       leaves them 7 to 16% light (1.20/1.12 and 1.30/1.12). The gain reported
       for release 2.1 therefore rests on the move rather than on the scale.
     - The plan now names the nominal extraction, which ``make correlation``
       fits. The fit was not repeated at each corner.
     - make correlation on the release build at both corners, and the setup
       difference between global and detailed routes on the paths into the
       delay lines.
       In the first release run, of d704978, the slow extraction gave the
       nets through a gap a median 1.11 times the global routes' estimate,
       against 1.24 in release 2.0. The ratio was not measured again in the
       release run of a0ba732, whose detailed routes lost 0.013 ns of setup
       WNS against its global routes after repair.
   * - DR-58
     - minor
     - make timing-agreement compares the 200 worst endpoints of each side for
       setup at the slow corner and hold at the fast corner. The requirements
       also set hold at the slow corner, and the port paths, where the reference
       pin had moved readings by up to 0.136 ns, and the crossing bounds may lie
       outside the 200 worst. A difference there stays unseen. Each re-read of
       the constraints must also restore the clock settings that the stage makes
       after reading them, and the plan names only the parasitics.
     - No change to the check. Its scope is listed among what was not
       checked. Each read of the constraints sets the clocks propagated again
       before the parasitics are read.
     - make timing-agreement on the final layout with the added endpoints.
       In that run ``make timing-agreement`` passed, 5 of 5 checks within
       20 ps.
