Donousa-ME specification
========================

Donousa-ME is the mix/effects compositing engine of a production switcher.
It selects two backgrounds and a fill and key for each keyer from twelve
frame-synchronous source buses, delays each selected path for re-entry
timing, mixes the backgrounds, blends the keyers over the result in series
and drives 30 bits of video and key at one pixel per cycle.
The block is one flat level in IHP SG13G2 with twelve
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs.
It is clocked at 148.5 MHz (6.734 ns), the sample clock of 1080p60, which
also meets the 140 MHz that the requirements ask for.
The ports and registers are specified in the interface document, and the
floorplan, clocking and power grid in the physical plan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``NUM_KEYERS``
     - 4 (3 to 5 accepted)
     - keyers in series, N below
   * - P
     - 2 + N
     - selected paths: program, preset and one for each keyer
   * - L
     - 17 + 2N
     - fixed latency in cycles beyond the programmed delay (25 for N = 4)

Video format
------------

Each source bus carries 10-bit 4:2:2 BT.709 video, 20 bits a pixel.
Bits [19:10] hold Y and bits [9:0] hold the chroma sample, Cb on even
pixels and Cr on odd pixels.
A source's valid stays high through each active line.
The capture stage turns the three timing inputs of a bus into a 2-bit
timing code, which travels with the pixel through the whole data path.

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
     - Formed when
   * - 00
     - blank
     - valid is low
   * - 01
     - active
     - valid is high, line start and frame start are low
   * - 10
     - line start
     - valid and line start are high, frame start is low
   * - 11
     - frame start
     - valid and frame start are high

A pixel is even when its program code is 10 or 11, and otherwise has the
opposite parity of the pixel one cycle before it.
After a core reset, the word that leaves the delay lines at the first
capture edge is odd unless it is a line start.
Parity is judged at the keyers and again at the divide-out on the
program path's code, which every path shares when the sources are
aligned as intended.

Blank word
----------

The blank word is Y = 64, C = 512, key 0 and code 00.
It is premultiplied black with a zero key, so a blend of a blank word
passes the key below unchanged and the picture below limited by clampY
and clampC, in both the shaped and the unshaped case.
A path carries the blank word wherever no defined pixel exists: while its
fill bus is not valid, while its source select is 12 to 15, while the
delay line has not yet been refilled after a restart, and while the memory
BIST holds the macros.

Data path
---------

Pipeline
~~~~~~~~

Edges are counted from the rising edge n at which a pixel of the program
path is sampled from the source pins.
Every path meets the compositing chain at the same edge, so its own
capture edge is n + d(program) - d(path).

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Registers loaded at edge
   * - input capture at the west edge
     - ``me_source_input``
     - n
   * - crosspoint transport and select
     - ``me_crosspoint``
     - n + 1, n + 2
   * - delay line, fixed part
     - ``me_delay_line``
     - n + 3 to o = n + 6 + d
   * - transport to the compositing chain
     - ``me_compositor``
     - o + 1
   * - clip, gain and shaping of every keyer, background mix
     - ``me_keyer``, ``me_mix``
     - o + 2 to o + 5
   * - blend i, product and sum
     - ``me_blend``
     - o + 4 + 2i, o + 5 + 2i
   * - divide-out
     - ``me_divide_out``
     - o + 6 + 2N to o + 9 + 2N
   * - output register at the east edge
     - ``me_output``
     - E = o + 10 + 2N

The pixel therefore appears on the output pins L + d cycles after it was
on the source pins.
Keyer i's fill and key wait 2(i - 1) cycles after the keyer to meet
blend i.

Arithmetic
~~~~~~~~~~

All video and key values are 10-bit codes, and key 1023 stands for unity.
Luma is taken about black (64) and chroma about its midpoint (512), so a
zero key leaves the picture below unchanged.
The functions below are exact, and the reference model and the RTL
compute them bit for bit.
Division and shifts of negative numbers round towards minus infinity.

.. list-table::
   :header-rows: 1

   * - Function
     - Definition
   * - e(x)
     - x + (x >> 9), the key on a scale of 1024 (0 stays 0, 1023 becomes 1024)
   * - mul(a, x)
     - (a e(x) + 512) >> 10, for signed a
   * - inv(x)
     - 1024 - e(x)
   * - mulinv(a, x)
     - (a inv(x) + 512) >> 10, for signed a
   * - clampY(v)
     - v limited to 64 to 940
   * - clampC(v)
     - v limited to 64 to 960

Crosspoint
~~~~~~~~~~

Each path selects a fill bus and, for a keyer's path, a key bus.
Program and preset have a fill bus only and carry key 0.

* If the fill bus's code is 00 or its select is 12 to 15, the path word
  is the blank word.
* Otherwise the word holds the fill bus's Y, C and code, and as key the
  Y of the key bus.
  A key bus whose code is 00, or whose select is 12 to 15, gives key 0.

Delay line
~~~~~~~~~~

Each path delays its word by its programmed delay d (0 to 511) on top of
the fixed 4 cycles.
The delay is constant in time through blanking.
Two macros form a 512-word ring.
Address bit 8 selects the macro, port A writes and port B reads, and only
the addressed macro's port is enabled.
A delay of 0 is served by a bypass register path of the same latency,
because the macro does not resolve a read and a write of one address in
one cycle.

A delay line restarts at a core reset, when its clock gate opens, and when
the memory BIST releases the macros.
It outputs the blank word in place of every word that entered it before
its last restart, so no word from before a reset, a BIST run or power-up
reaches the output.
The fill count that implements this rule counts the words written since
the restart and saturates at 512.
A path word of pixel n is written when it loads the write register at
edge n + 3.

A restart takes effect at one edge r of the delay line's own clock.
The word that loads the write register at r is the first word written
after the restart, and the fill count is 1 after r.

.. list-table::
   :header-rows: 1

   * - Cause
     - Edge r
   * - core reset
     - the first edge after the core leaves reset
   * - clock gate opening
     - the first edge of the gated clock
   * - BIST release
     - the edge after the sequencer withdraws its hold

For a gate that opens, the restart input is formed in the ungated clock
domain as the gate's enable while the enable was low in the cycle before.
It is therefore high in exactly the cycle that ends with the first gated
edge.

The word that leaves at edge o was read at edge o - 2 with the delay d
sampled there, or taken from the bypass for d = 0, and it loaded the
write register at edge o - 3 - d.
It leaves unchanged when d is less than the fill count of the cycle
before o - 2 and no restart takes effect at o - 2.
Otherwise it leaves as the blank word.
The first word after a restart at r therefore leaves at r + 3 + d.
A word read while the memory BIST holds the macros also leaves as the
blank word.

Every functional input of a macro comes from a register of its own delay
line, with at most one gate between them besides the macro's own BIST
selection.
The write address, write data and write register are registers of the
write side.
The read address, a copy of the delay and a flag for d greater than 0 are
registers that hold, after every edge of the delay line's clock, values
formed from the delay that the active bank holds after that edge, which is
the shadow delay at a swap edge and the active delay otherwise.
The read address is loaded at every edge.
The copy and the flag are loaded only at a swap edge and at a restart,
because the delay changes only at a swap, and swaps hidden by a closed
gate are followed by a restart at the gate's first edge.
At edge o - 2 they therefore hold the delay sampled there, as the rule
above requires, and no macro input depends on a settings register.
Behind a closed clock gate these registers keep the delay of the last
gated edge.
The first gated edge is a restart, so the word read there leaves as the
blank word, and the registers hold the current delay from the next edge
on.

Keyer
~~~~~

Keyer i forms its key from the key field K of its path word.

#. t = K - clip, or 0 where that is negative.
#. k = min(1023, (t gain + 128) >> 8), with the 12-bit gain taken as 4
   integer and 8 fraction bits.
#. The chroma key kc is k on an even pixel and the previous pixel's k on
   an odd pixel, so both chroma samples of a co-sited pair are keyed with
   the even pixel's key.
   Where the previous pixel was taken with the keyer off, its k counts
   as 0, because the keyer's registers did not run for it.
#. An unshaped fill gives F'Y = 64 + mul(Y - 64, k) and
   F'C = 512 + mul(C - 512, kc).
   A shaped fill is passed as it is, F'Y = Y and F'C = C.

A blank word has key 0 and therefore k = 0 for every clip and gain.

Mix
~~~

The mix forms the background from program P and preset S with the 10-bit
mix m: BY = PY + mul(SY - PY, m) and BC = PC + mul(SC - PC, m).
m = 0 gives the program and m = 1023 the preset.

Blend
~~~~~

The chain starts from V0 = B and A0 = 0 with the divide-out off, and from
V0 = (64, 512) and A0 = 0 with it on.
Blend i, for a keyer that is on, forms

* VY(i) = clampY(F'Y + mulinv(VY(i-1) - 64, k)),
* VC(i) = clampC(F'C + mulinv(VC(i-1) - 512, kc)),
* A(i) = min(1023, k + ((A(i-1) inv(k) + 512) >> 10)).

A keyer that is off is taken as k = 0 and F' = (64, 512), which passes
A through unchanged and V limited by clampY and clampC.
The blend forces this from the keyer's on bit in logic outside the
keyer's clock gate, so the keyer's registers never need to be clocked to
clear its contribution.
The first cycle of a blend forms the three products and the second cycle
the sums, clamps and the key update.

Divide-out
~~~~~~~~~~

With the divide-out on, the composite is unshaped.
Luma is divided by its own composite key AY = A(N), and both chroma
samples of a pair by the even pixel's composite key AC (A(N) on an even
pixel, the previous pixel's A(N) on an odd one).

* ``div(a, A) = sign(a) min(1023, (|a| 1024 + (e(A) >> 1)) / e(A))``, with
  the quotient truncated.
* Y = 64 where AY = 0, else clampY(64 + div(VY - 64, AY)).
* C = 512 where AC = 0, else clampC(512 + div(VC - 512, AC)).

With the divide-out off, Y = VY(N) and C = VC(N).
The output key is A(N) in both cases.

Output
~~~~~~

The output takes its timing from the program path's code.
While that code is 00, the output register loads black (Y 64, C 512),
key 0 and all timing outputs low, whatever the keyers hold.
Otherwise ``out_valid`` is high, ``out_line_start`` is high for codes 10
and 11, and ``out_frame_start`` for code 11.

Settings
--------

Banks
~~~~~

Writes go to a shadow bank.
The active bank, which the data path uses, takes the whole shadow bank at
one clock edge, the swap edge s.

* Commit: the host writes the registers of a change and then sets commit.
  The swap edge is the edge after the capture edge of the next frame
  start of the reference bus, and commit clears at it.
  A frame start captured at the edge of the commit's write counts.
* Update-now: a write of the update-now bit swaps at the edge of that
  write, and clears a pending commit.
* Cancel: a write of ``CONTROL`` with commit 0 clears a pending commit at
  the edge of that write, and no swap follows.
  The shadow bank keeps its contents for a later commit or update-now.
  Where the write's edge is the swap edge of the commit, the swap is taken
  and commit clears as it would without the write.
  Revision 0 ignores a write of commit 0 (interface document, section
  Revisions).

A setting sampled at edge X is taken from the active bank as it stood in
the cycle before X, so it is the new value when X > s.
Every setting has one edge at which the data path samples it:

.. list-table::
   :header-rows: 1

   * - Setting
     - Sampled at edge
   * - source selects
     - n + 2 of the path's pixel
   * - delays
     - o - 2
   * - keyer on
     - o, and carried with the pixel to its blend
   * - clip
     - o + 2
   * - gain, mix
     - o + 3
   * - shaped
     - o + 5
   * - divide-out
     - o + 6, and carried with the pixel to the output

The frame-start pixel of the reference bus has its source select sampled
at edge s + 1, so every stage processes it and all later pixels with the
new bank.
A swap can raise a path's delay to 511 while its old source lies up to
511 cycles after the reference, so a vertical blanking of at least 1,024
cycles, which every BT.709 format has, keeps every pixel of a frame on
one bank.
The reference should be the earliest-timed bus and never the re-entered
one.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of the wrapper ``me_clock_gate``, the
kit's sg13g2_slgcp_1, whose latch takes the enable while the clock is low.
The test enable of every gate is ``test_mode``, so in ``test_mode`` every
gate is open.

Keyer i's delay line and keyer are behind one clock gate.
It is open while the keyer is on in the active bank, while a pixel that
was processed with the keyer on is still on its way to blend i, and while
the memory BIST holds the macros.
The divider of the divide-out is behind a gate that is open while the
divide-out is on or a pixel processed with it on is still in the divider.
The BIST sequencer's gate is open while the synchronized
``test_mbist_enable`` is high and until the macros are released.

The other gates serve registers that hold their value in most cycles of
the peak workload.
Each is open in every cycle that ends with an edge at which a register
behind it can take a new value, and all but the read gate are open in
reset.
A register behind one of these gates keeps the load condition that it has
without the gate, so with the gate open in ``test_mode`` it behaves as in
release 1.2.
Their registers take their reset values at the clock edges of the reset,
as ungated registers do, so no simulation depends on a falling edge of
the asynchronous reset.
The gates of a delay line are on the delay line's own clock, so in a
keyer's line they are behind the keyer's gate, and the line's BIST engine
runs whenever that gate is open for the BIST.

The table lists every gate, with the flops behind it after synthesis for
N = 4.
The delay line gates are in ``u_program_delay``, ``u_preset_delay`` and
each ``g_keyer[i].u_delay_line``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
     - Registers
     - Flops
   * - ``g_keyer[i].u_gate``
     - keyer i is on, a pixel keyed with it on is on its way to blend i,
       or the BIST holds the macros
     - keyer i's delay line and keyer, but for those behind the delay
       line's own gates
     - 416 + 106 (i - 1)
   * - ``u_compositor.u_divide_out.u_clock_gate``
     - the divide-out is on, or a pixel with it on is in the divider
     - divider
     - 316
   * - ``u_bist_gate``
     - the synchronized ``test_mbist_enable`` is high, or the sequencer is
       not idle
     - BIST sequencer
     - 35
   * - ``u_settings.u_write_gate``
     - a register write
     - shadow bank, reference bus
     - 205
   * - ``u_settings.u_swap_gate``
     - a swap, by commit or update-now
     - active bank
     - 201
   * - ``u_settings.u_read_gate``
     - a register read
     - read data
     - 13
   * - ``u_fill_gate`` of a delay line
     - a restart, or a fill count below 512
     - fill count
     - 10
   * - ``u_delay_gate`` of a delay line
     - a swap or a restart
     - copy of the delay, flag for d greater than 0
     - 10
   * - ``u_engine_gate`` of a delay line
     - the BIST hold, a low port enable of the engine, or its fail flag
     - BIST engine
     - 28
   * - ``u_compositor.u_timing_gate``
     - a stage of the program timing code differs from the code that it
       takes next
     - timing code
     - 34
   * - ``u_compositor.u_stage_gate``
     - a stage of a keyer's on bit or of the divide-out bit differs from
       the active bank
     - on bits and divide-out bits on their way
     - 44
   * - ``u_compositor.u_mix.u_scale_gate``
     - the mix scale differs from the scale of the active mix
     - mix scale
     - 11
   * - ``u_register_port.u_transfer_gate``, on ``reg_clk``
     - the port accepts a request
     - held direction, address and write data
     - 21

The 25 gates after the first three hold 817 flops, 419 in the settings,
48 in each delay line, 89 in the compositor and 21 in the register port.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port.
Each asserts asynchronously and is released through a two-stage
synchronizer in its own domain.
In ``test_mode`` the internal resets follow the pins directly, so that
scan shift cannot reset a domain.

Core reset
~~~~~~~~~~

While ``rst_n`` is low every core register is at its reset value, except
the read data and the core's side of the register handshake, which have no
reset.
A request that the core acknowledged before the reset stays acknowledged
until it falls, and the read data keeps its value, so the register port
returns a read that the core performed before the reset.
The output goes invalid at once and carries black with key 0.
The settings, both banks and the reference bus return to their defaults,
a pending commit is dropped, and the BIST stops and clears its result.
The core leaves reset at the second rising edge of ``clk`` after
``rst_n`` rises, and the third edge is the first capture edge.
Every delay line restarts.
A register request that arrives during the reset waits unacknowledged and
is served once the core has left reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

While ``reg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are low and the
handshake is idle.
It leaves reset at the second rising edge of ``reg_clk`` after
``reg_rst_n`` rises.
A transfer in flight is abandoned.
The core's settings are kept, and a write that the core has already
started lands whole, because the reset clears only the request and not
the held address and data.
A request that is high when the port leaves reset is served as a new
transfer.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.
Every input is registered at the pins, and the registered request crosses
to the core through a synchronizer.
The port holds the address, direction and data of a transfer in its own
registers from the cycle it accepts the request, and the core reads only
these.
The core performs the access, raises its acknowledge and holds the read
data until the request falls.
The port latches the returning acknowledge, raises ``reg_ack``, withdraws
its request to the core at once and keeps ``reg_ack`` high until
``reg_req`` falls.
It accepts no new request until the synchronized core acknowledge is low
again.
A core reset after the core's acknowledge neither withdraws it nor
repeats the access, so ``reg_ack`` does not drop early, a write is not
repeated and a read returns the data from before the reset.

Memory BIST
-----------

The rising edge of the synchronized ``test_mbist_enable`` starts a run.
While the enable is high the BIST holds every macro, and every path
carries the blank word.
A run applies March C- to all twelve macros at once through their BIST
pins, with port A writing and port B reading:

#. ascending, write 0
#. ascending, read 0 and write 1
#. ascending, read 1 and write 0
#. descending, read 0 and write 1
#. descending, read 1 and write 0
#. ascending, read 0

Each word is read on port B one cycle before port A writes it, so no
cycle reads and writes one address.
One sequencer is shared and broadcasts the address and operation.
Each pair has a local engine, behind its keyer's clock gate where it has
one and behind a gate of its own, that drives the BIST pins and compares
the read data.
The BIST enables of a macro switch only with both ports idle for a cycle
before and after.

``test_mbist_done`` rises when the run is complete, and the sticky
``test_mbist_fail`` is high if any read differed.
Both hold until the hold of the next run rises at a + 2, or a core
reset.
When the enable falls, the BIST releases the macros and every delay line
restarts.
A fall before the run is complete stops it, and ``test_mbist_done`` stays
low.
A core reset during a run is an abort.
An enable that is still high when the core leaves reset starts a new
run, with a at the first capture edge.
The macros' BIST and port enables go low at once, and their contents are
undefined, which the restart of every delay line covers.

Run timing
~~~~~~~~~~

The words written are all zeros or all ones.
A write that follows a read in one element stores the complement of the
value read.
Each element takes 256 cycles, and the first five are each followed by
one idle cycle, so the last write of an element never meets the first
read of the next one.
The broadcast reaches the local engines one cycle after the sequencer
issues it, and each engine registers its comparison one cycle after the
read data is captured.

Edges below are counted from the rising edge a of ``clk`` at which the
synchronizer's first stage takes the new level of ``test_mbist_enable``.

.. list-table::
   :header-rows: 1

   * - Event after a rise at a
     - Edge
   * - the sequencer raises its hold
     - a + 2
   * - macros' BIST enables high
     - a + 5
   * - first blank word out of every delay line
     - a + 6
   * - first March C- access, a write on port A
     - a + 8
   * - ``test_mbist_done`` high, ``test_mbist_fail`` final
     - a + 1551

The run from the hold to ``test_mbist_done`` is 1549 cycles: 2 idle
cycles with the hold, 1 idle cycle with the BIST enables high, the 1541
cycles of the elements, 2 idle cycles with the BIST enables high, 1 idle
cycle after they fall and 2 cycles that collect the last comparisons.
``test_mbist_fail`` can rise during the run.

.. list-table::
   :header-rows: 1

   * - Event after a fall at a
     - Edge
   * - the sequencer withdraws its hold, run complete
     - a + 2
   * - the sequencer withdraws its hold, run stopped
     - a + 7, or earlier for a fall before the first or after the last
       element
   * - every delay line restarts
     - one edge after the hold is withdrawn

A stopped run issues no operation after edge a + 1, then passes through
the same idle cycles as a complete run.
A rise before the last run's hold is withdrawn counts as a rise at the
edge of the withdrawal.
The keyers' clock gates are held open from the hold until the edge at
which the delay lines restart.

Verification
------------

The self-checking testbench drives the source buses and the register port
from its own host and compares every output edge with a predictor built on
the reference model.
Each run is named by its ``+test`` plusarg.
The twelve buses of a run share one raster, each delayed by an offset that
the run sets, and carry random values in blanking.

.. list-table::
   :header-rows: 1

   * - Runs
     - Active pixels
     - Line (cycles)
     - Lines
     - Vertical blanking (cycles)
   * - ``workload``
     - 1,920
     - 2,076
     - 10
     - 560
   * - ``bist``
     - 128
     - 144
     - 8
     - 560
   * - ``crosspoint``, ``settings``, ``register_port``
     - 64
     - 80
     - 2
     - 560
   * - every other run
     - 64
     - 80
     - 4
     - 560

The workload run is the peak workload from which sign-off takes the
block's power, averaged over the whole simulation.
Its line is that of 1080p59.94 at 140 MHz, and the benches run it with the
clock of 148.5 MHz, so that its active pixels take a larger share of the
line than 1080p60's 1,920 of 2,200.
Every source carries a new random pixel on every edge, with the four key
buses over the full 10-bit range.
The four keyers are on with unshaped fills, the divide-out is on and every
path has a delay of 4.
MIX is 300 from the update-now that ends the set-up, and a commit steps it
to 430 at the next frame start.
The raster runs from the first clock edge, so the resets and the register
set-up fall in line 0 of frame 0, and the run ends 400 cycles into frame 1.
The bench counts the edges at which every source is valid over the whole
run and prints the share as ``FIGURE active_cycles_pct``.
The specification's limit for it is 89%.
The workload run measures 19,599 of 21,720 edges (90.23%) in 146.3 us.
Its settings are in place from edge 1,592, and the keyers are off before
it.

Every run reads ``IDENTITY`` after the first reset and checks the revision.
For revision 1 the ``settings`` run also cancels a commit in mid-frame and
checks that no swap follows and that a later update-now or commit takes the
shadow, sweeps 16 cancels across a commit swap edge, each of which must
leave commit at 0 and the output on either the old or the new mix, and
checks that ``IDENTITY`` ignores writes.
The ``bist`` run checks that the composite output is black and not valid
through the whole BIST hold, and that a keyer that was off through the run
changes nothing when it is turned on afterwards.

The delay line's read port is also compared formally with its former
combinational form, which read the settings' active delay at the read
edge.
``make delay-line-proof`` proves by k-induction, on the free-running and on
a gated clock, that the two give the same output word and BIST result at
every edge, the same writes, and the same macro read pins at every edge
but the first gated edge after a closed gate.
It also proves that every functional port is off from the edge after the
BIST's hold is sampled, and that no macro sees a read and a write of one
address in one cycle.
The macros are stand-ins that return a free word for each read, and the
settings are free but for the rule that the active delay takes the shadow
delay at a swap.
The delay line's own clock gates are taken as clock enables of their
registers, as in the clock gate proof below.
The proof must fail on two planted changes, the swap term taken out of the
registered read pointer and a write port left enabled in the hold.

``make clock-gate-proof`` proves by k-induction that every register behind
the gates that follow the first three in the Clock gates table takes the
value at every edge that the RTL of release 1.2 gives it.
Each gate is taken as a clock enable of the registers behind it, and
``test_mode`` is low.
Each module that holds such gates is compared with its form in release
1.2: the settings, a delay line on the free-running and on a gated clock as
in the delay line proof, the compositor with the mix, and the register
port.
The proof stops unless every other module that these use is as in release
1.2.
The settings, the delay line and the register port are compared in every
register, macro pin and output, and the compositor in its gated registers
and the keyers' gate enables, with its settings free at every edge.
The delay line's settings follow the swap rule of the delay line proof.
The proof must fail on two planted changes, each a gate that misses load
cycles: the active bank's gate without the update-now swap, and the delay
copies' gate without the restart, which only the gated clock shows.
