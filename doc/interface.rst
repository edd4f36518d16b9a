Cocoa-EXC interface
===================

This document gives what you see at the ports and in the registers of
Cocoa-EXC, fully enough to verify the block from it. The functions behind
the registers are in *Cocoa-EXC specification*.

Ports
-----

Every north and south port is registered right at its pin, on ``bunch_clk``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Dir
     - Meaning
   * - North
     - ``filter_kick``
     - 16
     - in
     - Feedback kick, two's complement
   * - North
     - ``filter_tag``
     - 12
     - in
     - Slot number of the kick, 0 to 3563
   * - North
     - ``filter_valid``
     - 1
     - in
     - A sample is present in this clock. Never high in two adjacent clocks
   * - North
     - ``filter_position``
     - 16
     - in
     - Bunch position of the slot, two's complement
   * - North
     - ``filter_turn``
     - 1
     - in
     - Marks the sample of slot 0. Read only while ``filter_valid`` is high
   * - South
     - ``drive_kick``
     - 16
     - out
     - Output kick, two's complement. Holds its value between kicks
   * - South
     - ``drive_tag``
     - 12
     - out
     - Tag of the output kick. Holds its value between kicks
   * - South
     - ``drive_valid``
     - 1
     - out
     - High for one clock with each output kick
   * - West
     - ``bunch_clk``, ``bunch_rst_n``
     - 1 each
     - in
     - Bunch clock, 80.16 MHz, and its reset, active low
   * - West
     - ``hclk``, ``hresetn``
     - 1 each
     - in
     - Fabric clock, 50 MHz, and its reset, active low
   * - West
     - ``ahb_hsel``, ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     -
     - in
     - AHB-Lite subordinate inputs, on ``hclk``
   * - West
     - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     -
     - out
     - AHB-Lite subordinate outputs, on ``hclk``
   * - West
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     -
     - in
     - Test mode, scan shift enable and chain inputs. 0 in functional use
   * - West
     - ``scan_out[7:0]``
     -
     - out
     - Chain outputs

Kick path timing
~~~~~~~~~~~~~~~~

A sample captured by the input register at edge ``E`` leaves the output
register at edge ``E + 4 + 2D``, where ``D`` is the applied delay, so
``drive_valid`` is high in the clock after that edge. The block takes one
sample every two clocks and gives one kick for each valid sample that is not
dropped. Kicks leave in the order the samples came. A kick is dropped only by
a delay change, by a relock that moves the slot phase, or by a bunch reset.

``drive_tag`` is the sample's own tag, whether or not it matched its noise.

AHB-Lite access
---------------

The subordinate takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait
OKAY. Transfers of 8, 16 and 32 bits are accepted, aligned to their size. A
write changes only the byte lanes that its size and address select, and a
read returns the whole word. Bits without a field read 0 and ignore writes.
A write to a read-only register completes with OKAY and changes nothing. A
mask write that leaves out byte lane 0 completes with OKAY and makes no SRAM
access. A class write marks its amplitude as written only if it covers byte
lane 0 or 1. A counter that is cleared in the clock of an event reads 1.

The fabric registers answer with no wait state. A bunch-domain access crosses
the register bridge, so the data phase has wait states until the bunch side
has answered and the acknowledge has come back through its synchronizer. ERROR is the two-cycle
response: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. A
transfer answered with ERROR changes nothing. These transfers get ERROR:

- a size over 32 bits, or an address not aligned to the size,
- an unmapped address,
- a bunch-domain address while the bunch domain is in reset or clearing its
  memories (``FABRIC_STATUS.bunch_ready`` is 0),
- a write to a staging register or to ``COMMIT`` while ``STATUS.commit_busy``
  is 1.

Register map
------------

Addresses are byte offsets. *Staged* registers take effect at the turn
boundary after a commit. *Fabric* registers are in the ``hclk`` domain. All
others are in the bunch domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO, fabric
     - 0x434F4341
     - Block identifier
   * - 0x004
     - ``FABRIC_STATUS``
     - RO, fabric
     - 0 during a bunch reset
     - [0] ``bunch_ready``: the bunch domain is out of reset and its
       memories are cleared, as seen through a synchronizer on ``hclk``.
       ``hresetn`` alone does not clear it
   * - 0x040
     - ``COMMIT``
     - RW
     - 0
     - Write [0] = 1 to commit the staged settings. A write with [0] = 0
       does nothing. Reads [0] as ``commit_busy``
   * - 0x044
     - ``STATUS``
     - RO
     - 0
     - [0] ``ready``, [1] ``locked``, [2] ``commit_busy``, [3]
       ``servo_pending``, [11:8] applied delay
   * - 0x048
     - ``RELOCK_COUNT``
     - RW
     - 0
     - [15:0] relocks, holds at 65535. Any write clears it
   * - 0x04C
     - ``TAG_MISMATCH_COUNT``
     - RW
     - 0
     - [15:0] tag mismatches, holds at 65535. Any write clears it
   * - 0x050
     - ``DELAY``
     - RW, staged
     - 0
     - [3:0] delay in slots
   * - 0x054
     - ``LIMITER``
     - RW, staged
     - 0
     - [4:0] ``k``, values over 17 are stored as 17. [13:8] ``s``
   * - 0x058
     - ``PRBS_SEED``
     - RW, staged
     - 1
     - [30:0] seed. Loaded by a commit only if written since the last one
   * - 0x060, 0x064, 0x068
     - ``CLASS1`` to ``CLASS3``
     - RW, staged
     - 0
     - [15:0] amplitude, loaded by a commit only if written since the last
       one. [16] filter: 0 blow-up, 1 gap cleaning
   * - 0x070
     - ``SERVO_CONTROL``
     - RW
     - 0
     - [0] enable, [5:4] servo class (0 counts no slot)
   * - 0x074
     - ``SERVO_TARGET_LO``
     - RW
     - 0
     - [31:0] emittance target, low bits
   * - 0x078
     - ``SERVO_TARGET_HI``
     - RW
     - 0
     - [11:0] emittance target, bits 43:32
   * - 0x07C
     - ``SERVO_STEP``
     - RW
     - 0
     - [15:0] amplitude step
   * - 0x080
     - ``SERVO_LIMITS``
     - RW
     - 0xFFFF0000
     - [15:0] lowest amplitude, [31:16] highest amplitude
   * - 0x084
     - ``SERVO_SUM_LO``
     - RO
     - 0
     - [31:0] sum of the last closed turn, low bits
   * - 0x088
     - ``SERVO_SUM_HI``
     - RO
     - 0
     - [11:0] bits 43:32 of the same sum
   * - 0x08C
     - ``SERVO_AMPLITUDE``
     - RO
     - 0
     - [15:0] applied amplitude of the servo class
   * - 0x100 + 4j
     - ``GAIN[j]``, j = 0 to 31
     - RW, staged
     - 0x8000
     - [15:0] gain table entry, unsigned Q1.15
   * - 0x200 + 4i
     - ``COEF0[i]``, i = 0 to ``TAPS`` - 1
     - RW, staged
     - 0
     - [15:0] blow-up filter coefficient, signed
   * - 0x300 + 4i
     - ``COEF1[i]``, i = 0 to ``TAPS`` - 1
     - RW, staged
     - 0
     - [15:0] gap-cleaning filter coefficient, signed
   * - 0x1000 + 4b
     - ``MASK[b]``, b = 0 to 1023
     - RW
     - 0 after the clear
     - [7:0] classes of slots 4b to 4b + 3, two bits each, slot 4b in [1:0]

``STATUS.ready`` reads 1 whenever ``STATUS`` can be read, because the bunch
domain answers ERROR until its clear has ended. Poll
``FABRIC_STATUS.bunch_ready`` to wait for the end of a bunch reset.

``SERVO_SUM_LO`` and ``SERVO_SUM_HI`` are read separately, so a turn can
close between the two reads. Read ``HI``, ``LO`` and ``HI`` again, and repeat
if the two ``HI`` values differ.

With the reset values every kick leaves unchanged: the gain is 1.0 at every
index and every slot is off.

Where requests meet
-------------------

AHB access and the slot read on the mask SRAM
   They never share a clock. The slot read has its fixed clock, once every
   four slots, and an AHB access takes the next free clock. A mask write
   takes effect from the next slot read of that byte. A slot read in
   progress uses the old byte. An AHB read after an AHB write of the same
   byte returns the new value.

Servo update against an AHB write or commit of the same amplitude
   A write changes only the staging register. At a turn boundary, a commit
   that loads the amplitude of the servo class applies the written value and
   discards a pending servo result. A commit that does not load it, or no
   commit, lets a pending result apply. A result computed after a boundary
   waits for the next one. ``STATUS.servo_pending`` rises 4 bunch clocks
   after a turn closes. A trim or a committed class amplitude is taken in
   the clock in which the noise pipeline starts slot 0, and
   ``SERVO_AMPLITUDE`` and ``servo_pending`` change 1 bunch clock later. It
   reaches the scaler with slot 0, 13 bunch clocks after that start.

Staged settings against the turn boundary
   A commit is taken at the clock in which the noise pipeline starts slot 0
   of a turn, if the bunch side has registered the ``COMMIT`` write by the
   clock before. Otherwise it is taken one turn later. ``STATUS.commit_busy``
   returns to 0 when the limiter has loaded, so software that needs to know
   the turn polls it. Staging writes meanwhile get ERROR, so every unit loads
   the same values.

Transfers in flight when a reset asserts
   ``bunch_rst_n``: a transfer waiting on the bridge completes with ERROR
   at the fifth ``hclk`` edge after ``bunch_rst_n`` asserts, or the sixth
   where the assertion falls within the ready synchronizer's setup window:
   two edges of synchronizer, then the two-cycle ERROR. A write that the
   bunch side had already made is erased by the reset and the memory clear,
   so no write survives a bunch reset.

   ``hresetn``: the AHB transfer is abandoned with the manager, which is in
   reset too. A write whose request had reached the bunch side's
   synchronizer before ``hresetn`` asserted is taken, up to two bunch clocks
   later, and lands whole. Any other write in flight never lands. No write
   lands in part, because the bridge's address and data registers have no
   reset and do not change during the reset, and the bunch side copies a
   request when it takes it. After ``hresetn`` ends, the next transfer may
   start while a taken one is still in the bunch domain, and it is served
   after it.

   Both together: nothing lands.

Accesses during the memory clear
   Every bunch-domain access completes with ERROR. The fabric registers
   answer normally.

Relock
   See *Cocoa-EXC specification*, section *Slot timing*. ``RELOCK_COUNT``
   counts each relock. The first lock after reset is not counted.

Tag mismatch
   The kick leaves with zero noise and ``TAG_MISMATCH_COUNT`` adds one.

Delay change
   At the turn boundary the line is flushed once: the samples in it are
   dropped, and the next ``D`` slots leave empty.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
     - After it ends
   * - ``bunch_rst_n`` alone
     - Every bunch register: settings to their reset values, power sum to
       0, counters, servo, slot timer unlocked, delay line and limiter
       empty. ``drive_valid`` is 0 during the reset
     - 4 ``bunch_clk`` cycles, for the two-stage reset synchronizer and the
       bridge's view of the reset
     - Two clocks of synchronizer, then the memory clear of 1,024 clocks.
       The first sample taken is the one presented at the third rising edge
       of ``bunch_clk`` after ``bunch_rst_n`` rises, or at the fourth where
       the release falls within the synchronizer's recovery window before
       the first edge. Samples at the edges before it are lost.
       Kicks pass with zero noise from the first sample. Bunch-domain AHB
       accesses get ERROR until ``FABRIC_STATUS.bunch_ready`` is 1
   * - ``hresetn`` alone
     - The AHB front end and the bridge's fabric side. The bunch domain and
       the kick path run on
     - 4 ``hclk`` cycles, so that the fabric side's synchronizers hold
       settled values of the bunch side's acknowledge and ready
     - A transfer in the first cycle is taken. A bunch-domain transfer waits
       until the bunch side's acknowledge is 0
   * - Both
     - All of the above
     - The longer of the two
     - As for ``bunch_rst_n``

While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and
no transfer is taken. While the bunch domain is in reset or clearing, no
bunch-domain transfer is taken. Every clock must run during a reset.

The bunch side takes a new request only after it has seen the request low
since its own reset, so a request left high across a bunch reset is never
taken twice or after its ERROR.
