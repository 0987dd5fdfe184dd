Donousa-ME interface
====================

This document specifies what is seen at the ports and registers of
``donousa_me``.
The arithmetic and the pipeline behind them are defined in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 148.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``src_data``
     - in
     - 240
     - ``clk``
     - bus i in bits [20i+19:20i], Y in the upper 10 bits
   * - ``src_valid``
     - in
     - 12
     - ``clk``
     - pixel valid, one bit a bus
   * - ``src_line_start``
     - in
     - 12
     - ``clk``
     - first pixel of a line, with valid
   * - ``src_frame_start``
     - in
     - 12
     - ``clk``
     - first pixel of a frame, with valid and line start
   * - ``out_video``
     - out
     - 20
     - ``clk``
     - composite Y in [19:10] and Cb/Cr in [9:0]
   * - ``out_key``
     - out
     - 10
     - ``clk``
     - composite key
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output pixel valid
   * - ``out_line_start``
     - out
     - 1
     - ``clk``
     - first pixel of a line
   * - ``out_frame_start``
     - out
     - 1
     - ``clk``
     - first pixel of a frame
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, up to 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read, else 0
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: clock gates open, resets from the pins
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``reg_clk``
     - scan chain inputs, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``reg_clk``
     - scan chain outputs, low in the RTL
   * - ``test_mbist_enable``
     - in
     - 1
     - async
     - runs the memory BIST while high
   * - ``test_mbist_done``
     - out
     - 1
     - ``clk``
     - BIST run complete
   * - ``test_mbist_fail``
     - out
     - 1
     - ``clk``
     - sticky BIST failure

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` are
held low.

Timing at the ports
-------------------

Source inputs may change up to 2.9 ns after the ``clk`` edge, and the
outputs are valid 3.2 ns before it.
Register port inputs may change up to 16 ns after the ``reg_clk`` edge,
and ``reg_ack`` and ``reg_rdata`` are valid 16 ns before it.
The request may therefore rise up to 16 ns before its address and data
settle within the same cycle.

The pixel sampled from the source pins at edge n leaves the output pins
after edge n + L - 1 + d, where L = 17 + 2N is the fixed latency and d the
program path's delay.
One pixel leaves every cycle.

Register port protocol
----------------------

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all of them until ``reg_ack`` rises.
#. The block raises ``reg_ack``, with ``reg_rdata`` for a read.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``.

The host may start the next transfer in the cycle after ``reg_ack`` falls.
With both clocks running and both domains out of reset, ``reg_ack``
rises within 12 ``reg_clk`` cycles of the first edge at which ``reg_req``
is high, and falls at the second edge at which ``reg_req`` is low.
``reg_rdata`` is 0 except while ``reg_ack`` is high after a read.

Register map
------------

Registers are 16 bits wide.
Bits not listed read 0 and ignore writes.
Addresses not listed read 0, ignore writes and are acknowledged.
Reads return the shadow bank.
Keyer i, from 1 to N, has its registers at 0x10 i plus the offset given.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Bank
     - Description
   * - 0x00
     - ``CONTROL``
     - [0] commit, [1] update_now
     - 0
     - none
     - commit reads 1 while pending, a write of commit 0 cancels, update_now reads 0
   * - 0x01
     - ``REFERENCE``
     - [3:0] bus
     - 0
     - none
     - reference bus for commit, effective at once, 12 to 15 select none
   * - 0x02
     - ``OUTPUT_CONTROL``
     - [0] divide_out
     - 0
     - shadow
     - divide-out on
   * - 0x03
     - ``MIX``
     - [9:0] mix
     - 0
     - shadow
     - mix m, 0 program, 1023 preset
   * - 0x04
     - ``PROGRAM_SOURCE``
     - [3:0] bus
     - 0
     - shadow
     - program bus, 12 to 15 give the blank word
   * - 0x05
     - ``PRESET_SOURCE``
     - [3:0] bus
     - 0
     - shadow
     - preset bus
   * - 0x06
     - ``PROGRAM_DELAY``
     - [8:0] delay
     - 0
     - shadow
     - programmed delay of the program path
   * - 0x07
     - ``PRESET_DELAY``
     - [8:0] delay
     - 0
     - shadow
     - programmed delay of the preset path
   * - 0x0F
     - ``IDENTITY``
     - [15:8] 0x4D, [7:4] revision, [3:0] N
     - 0x4D10 + N
     - none
     - read only, revision 1
   * - 0x10 i + 0
     - ``KEYER_CONTROL``
     - [0] on, [1] shaped
     - 0
     - shadow
     - keyer on, fill shaped
   * - 0x10 i + 1
     - ``FILL_SOURCE``
     - [3:0] bus
     - 0
     - shadow
     - fill bus
   * - 0x10 i + 2
     - ``KEY_SOURCE``
     - [3:0] bus
     - 0
     - shadow
     - key bus, its Y is the key
   * - 0x10 i + 3
     - ``CLIP``
     - [9:0] clip
     - 0
     - shadow
     - key clip level
   * - 0x10 i + 4
     - ``GAIN``
     - [11:0] gain
     - 0x100
     - shadow
     - key gain, 4 integer and 8 fraction bits
   * - 0x10 i + 5
     - ``DELAY``
     - [8:0] delay
     - 0
     - shadow
     - programmed delay of the keyer's path

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A shadow write in the cycle of a commit swap
     - The active bank takes the shadow as it was before the write.
       The written value waits in the shadow for the next swap.
   * - A write of commit in the cycle of a commit swap
     - Commit stays set, and the shadow is copied again at the next
       reference frame start.
   * - Commit and update-now in one write
     - The update-now swap is taken, and commit reads 0 afterwards.
   * - A write of ``CONTROL`` with commit 0 while a commit is pending
     - The commit is cancelled.
       No swap follows at the next reference frame start, and commit
       reads 0.
       The shadow bank keeps what was written, and a later commit or
       update-now takes it.
   * - A write of ``CONTROL`` with commit 0 in the cycle of a commit swap
     - The cancel comes too late.
       The swap is taken, and commit reads 0 afterwards.
   * - A write of ``CONTROL`` with commit 0 and update-now 1 while a
       commit is pending
     - The update-now swap is taken, and commit reads 0 afterwards.
   * - A write of ``REFERENCE`` next to a frame start on the old
       reference bus
     - The new bus is judged for frame starts captured at the edge of
       the write and later. A frame start of the old bus captured at the
       edge before the write still swaps, at the edge of the write.
   * - A write of ``REFERENCE`` while a commit is pending
     - The pending commit waits for the new reference bus.
   * - A reference bus with no frame start
     - A commit waits until update-now, a cancel or a core reset.
   * - A delay change at a frame start
     - The new delay holds from the swap on.
       Words that entered since the last restart are read at the new
       delay, and the blank word stands for any older word.
   * - A source select change at a frame start
     - The reference bus's frame-start pixel and every later pixel take
       the new select.
   * - A keyer turned on
     - The keyer's clock gate opens and its delay line restarts, so the
       keyer path is blank until d words have been written.
   * - A keyer turned off
     - The keyer's blend passes the picture below, limited to 64 to 940
       for Y and 64 to 960 for C, from the swap on, whatever the keyer's
       registers hold.
   * - A read during a core reset
     - The request waits and is served after the reset with the default
       value.
   * - A read in flight when a core reset asserts
     - The read returns the value from before the reset where the core
       performed it first, or the default value where the core serves it
       after the reset.
   * - A write in flight when a core reset asserts
     - The write lands where the core serves it after the reset.
       Where the core performed it before the reset, the reset returns the
       register to its default value.
   * - A read or write during a register port reset
     - The transfer is abandoned.
       A write that the core has started lands whole.
   * - A core reset after the acknowledge, with ``reg_req`` still high
     - ``reg_ack`` stays high until ``reg_req`` falls, and the write is
       not repeated.
   * - A core reset during a BIST run
     - The run is aborted, and done and fail read 0.
       An enable that is still high when the core leaves reset starts a
       new run.
   * - Register accesses during a BIST run
     - They are served normally, and a pending commit swaps at the
       reference frame start.
   * - Source pixels during a BIST run
     - Every path carries the blank word, and the output is black and
       invalid.

Revisions
---------

``IDENTITY`` bits [7:4] give the revision, so that software can tell
which behaviour a part has.
This document describes revision 1.
Revision 0 differs in two points:

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Revision 0
     - Revision 1
   * - ``IDENTITY``
     - 0x4D00 + N
     - 0x4D10 + N
   * - A write of ``CONTROL`` with commit 0 while a commit is pending
     - The pending commit stays and swaps at the next reference frame
       start.
     - The commit is cancelled.
