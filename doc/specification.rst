Cocoa-EXC specification
=======================

Cocoa-EXC adds shaped noise to the kick of the transverse damper. It takes one
feedback kick per bunch slot from the feedback filter on its north edge, adds
blow-up or abort-gap cleaning noise for that slot, limits the average power of
the result and hands the kick to the kicker drive on its south edge. Four
copies sit on the damper's beam-processing chip, one for each beam and plane.

This document is the reference for the RTL, the reference model and the
testbench. The ports, registers and every ordering rule are in
*Cocoa-EXC interface*. The floorplan and its derivation are in *Cocoa-EXC
physical plan*.

Normal operation
----------------

A turn has 3,564 bunch slots. The bunch clock runs at twice the bunch rate,
so a slot lasts two clocks, and the block handles one slot every two clocks.
The feedback filter sends one sample per slot on the first clock of the slot:
kick, slot tag, position and valid, with the turn marker on the sample of
slot 0. ``filter_valid`` is never high in two adjacent clocks.

For every slot the block does the following, in this order.

1. The class of the slot is read from the mask SRAM. Class 0 is off, and
   classes 1 to 3 each select a filter and an amplitude.
2. If the class is not off, the slot is *gated*. The noise generator draws
   one new bit, shifts it into bit 0 of the slot's 32-turn history word and
   writes the word back.
3. Both filters compute their output over the newest ``TAPS`` bits of the
   word, and the class selects one of them.
4. The selected filter output is scaled by the class amplitude. An ungated
   slot gets zero noise.
5. The noise travels through the delay line with the slot's kick, and the
   limiter adds it to the kick, applies the gain and updates its power sum.

Steps 1 to 4 run ``LOOKAHEAD`` = 8 slots ahead of the incoming samples, so
that the noise for a slot is ready when its sample arrives. The look-ahead is
fixed and does not depend on the programmed delay.

Arithmetic
----------

Every value is an integer. ``>>`` is an arithmetic shift (floor division by a
power of two). ``sat16(v)`` clamps ``v`` to -32768 and 32767.

Noise generator
   A 31-bit PRBS-31 register ``S`` with the polynomial x^31 + x^28 + 1. One
   step computes ``b = S[30] xor S[27]`` and sets ``S = {S[29:0], b}``. For
   each gated slot the register advances 32 steps in one clock, and the
   history bit is ``S[0]`` after the 32nd step. After the bunch reset ``S``
   is 1, the reset value of ``PRBS_SEED``. A committed seed is loaded into
   ``S`` when the marked slot reaches the generator, and that slot's bit
   comes from the new seed. A zero seed gives zero bits forever.

History
   Each slot has a 32-bit word ``H``. A gated slot sets
   ``H = {H[30:0], bit}``, so bit ``i`` is the bit of ``i`` turns ago.
   After the bunch reset every word is zero.

Filter
   Filter ``m`` (0 is blow-up, 1 is gap cleaning) has ``TAPS`` signed 16-bit
   coefficients ``C[m][i]``. A history bit of 1 stands for +1 and a bit of 0
   for -1::

      F = sum over i = 0 .. TAPS-1 of ( H[i] ? C[m][i] : -C[m][i] )

   ``F`` fits 21 bits.

Scaling
   Class ``c`` has a 16-bit unsigned amplitude ``A[c]``::

      n = sat16((F * A[c] + 2^15) >> 16)

Limiter, base revision
   ``f`` is the delayed feedback kick, ``n`` the delayed noise after the tag
   check, ``T`` the 32-entry gain table of unsigned Q1.15 values, ``k`` the
   leak shift and ``s`` the index shift. ``P`` is an unsigned 48-bit power
   sum, zero after reset. For each valid kick, in order::

      x   = f + n                                (17 bits)
      idx = min(31, P >> s)
      y   = sat16((x * T[idx] + 2^14) >> 15)
      P   = (P - (P >> k) + y * y) mod 2^48

   The gain of a kick depends only on the kicks before it. An empty slot
   leaves ``P`` unchanged.

Limiter, ECO revision
   The kick becomes feedback plus gain times noise, and the power sum is
   unchanged::

      y   = sat16(f + ((n * T[idx] + 2^14) >> 15))

``k`` is held to 0 to 17. With a full-scale kick the sum settles near
2^(30+k), so 17 is the largest shift at which it stays below 2^48. A larger
written value is stored as 17.

Slot timing
-----------

The slot timer keeps the slot phase and a slot count from 0 to 3563. The
clock in which the input register holds a new sample is phase 0, and the next
clock is phase 1. The count advances at the end of phase 1.

Until the first turn marker after the bunch reset, the timer is unlocked. It
takes the slot phase from ``filter_valid`` and passes every kick with zero
noise. A sample that arrives in phase 1 while unlocked moves the phase to it
and is not counted.

The first turn marker locks the timer: the count becomes 0 for that sample.
From then on a turn marker is expected on the sample of slot 0 in phase 0. A
turn marker at any other count, or a sample of any kind in phase 1, *relocks*
the timer. A relock

- sets the count to 0 for a turn marker and keeps it for a sample without one,
- moves the phase to the sample,
- adds one to ``RELOCK_COUNT``,
- discards the look-ahead slots in the noise pipeline and the slot of the
  sample that causes it: their history words are not written back and they
  get no noise,
- restarts the noise pipeline as after the first lock, and
- if the phase moved, drops the samples in the delay line and the limiter.

A discarded slot has drawn its PRBS bit if it was gated, and the bit is not
taken back. Every slot that the pipeline started before the relock's clock
has drawn its bit, and in that clock it starts only the slot of the new
count, as the restart below gives. The sample that causes a relock gets no
noise and is not counted as a tag mismatch. A relock that starts slot 0
anew, from another count, also closes the servo's turn; a sample in phase 1
of slot 0 keeps slot 0 and closes none.

After a lock or relock at count 0, slots 0 to ``LOOKAHEAD`` - 1 of that turn
get no noise processing: no PRBS bit, no history update and zero noise. The
noise pipeline starts at slot ``LOOKAHEAD``. After a relock that keeps the
count, it starts at the first look-ahead slot whose number is a multiple of
four, because the mask SRAM is read once for each group of four slots. The
same holds when the memory clear ends while the timer is locked.

Tag check
~~~~~~~~~

The noise of a slot carries the slot number that the count gave it. When the
sample and its noise reach the limiter together, the noise is used only if
the sample's tag equals that slot number. Otherwise the noise is zero, and
``TAG_MISMATCH_COUNT`` counts the event. Samples that arrive while no noise is
available (unlocked, or within the first ``LOOKAHEAD`` slots after a lock) are
not counted. A sample reaches the limiter, and its tag is checked, three bunch
clocks before its kick leaves, so a relock that drops it from that clock on
leaves its mismatch counted.

Settings and the turn boundary
------------------------------

Settings that shape the noise or the kick are written to staging registers
and applied together at a turn boundary. They are the filter coefficients,
the class settings, the gain table, ``k``, ``s``, the delay and the PRBS seed.
Software writes them, then writes ``COMMIT``.

The commit is sampled once, at the moment the noise pipeline starts slot 0
of a turn. If a commit is pending then, that slot carries an *apply* mark
through every stage. Each unit loads its staged settings when the marked slot
reaches it, so every slot from slot 0 of that turn on sees the new set in
every unit, and every slot before it the old set. The mark survives a
relock: it keeps its place in the pipeline, and reaches the delay line and
the limiter with the slot that enters the delay line when the discarded slot
would have.
A commit that arrives after the noise pipeline has started slot 0 waits for
the next turn, and so does a commit in a turn whose slot 0 the pipeline never
starts, such as the turn of a relock to 0. The noise pipeline starts no slot 0
before the timer is locked
and the memory clear has ended, so a commit made earlier stays pending, with
``commit_busy`` at 1, until the first slot 0 after the first turn marker.

From the write of ``COMMIT`` until the limiter has loaded, ``STATUS.commit_busy``
is 1, and a write to any staging register or to ``COMMIT`` completes with an
ERROR response and changes nothing. Reads are allowed.

A class amplitude, and the PRBS seed, are loaded by a commit only if software
wrote them since the previous commit. Every other staged setting is loaded at
every commit. A staged value reads back as written, except ``LIMITER.k``,
which reads back as stored.

Delay line
~~~~~~~~~~

The delay line holds 0 to 15 slots of kick, tag, valid, noise and slot
number. Every slot enters it, with or without a sample. With delay ``D`` the
limiter receives the slot that entered ``D`` slots before. When the marked
slot enters with a delay that differs from the current one, the line is
flushed first: the slots in it are dropped, and the next ``D`` outputs are
empty. An unchanged delay does not flush.

Emittance servo
---------------

The servo watches the incoming samples, before the delay line. It adds
``position^2`` of every valid sample whose noise is available, whose tag
matches its noise slot and whose class is ``SERVO_CONTROL.class``. The sum of
a turn closes when slot 0 of the next turn enters the delay line, with or
without a sample, and ``SERVO_SUM`` then shows it. The first lock closes no
turn. With ``SERVO_CONTROL.class`` at 0 a close computes no trim.

If ``SERVO_CONTROL.enable`` is 1 when a turn closes, the servo computes a new
amplitude from the currently applied amplitude ``A`` of the servo class, which
is the amplitude that applies from the latest turn boundary on. It takes the
class, ``A``, the step, the target and the limits in the clock of the close::

   sum < target : A' = min(A + step, max)
   sum > target : A' = max(A - step, min)
   sum = target : A' = A

``A'`` becomes pending and is applied at the next turn boundary of the noise
pipeline, which is the start of the turn after next from the closed turn. A
commit that loads the amplitude of the servo class at that boundary wins: it
applies the written value and discards the pending result. A commit that does
not load it leaves the trim in place. The servo settings are not staged.

A pending trim belongs to the class that it was computed for. It applies to
that class, and only a commit that loads that class's amplitude discards it.
A new result replaces one still pending.

A committed amplitude of 0 discards a pending trim, but an enabled servo
computes its next trim from 0 and can raise the amplitude again one turn
later. To stop the excitation, clear ``SERVO_CONTROL.enable`` as well.

Memories and their clear
------------------------

Seven history banks hold one word per slot: bank ``slot / 512`` at address
``slot % 512`` (bank 6 holds 492 slots). The mask SRAM holds four 2-bit
classes per byte: slot ``4b + j`` is bits ``2j+1`` to ``2j`` of byte ``b``,
and 891 bytes are used. Only port 0 of each macro is used.

After the bunch reset ends, the block writes zero to every history word and
every mask byte, the seven banks in parallel. The history clear takes 512
clocks and the mask clear 1,024. Until the clear ends, ``STATUS.ready`` is 0,
the noise pipeline processes no slot (no PRBS bit and no history update), and
every access to a bunch-domain address, mask included, completes with ERROR.
Kicks pass during the clear, with zero noise.

A history bank reads the coming slot's word in one phase and writes back an
earlier slot's word in the other, so a word is never read and written in the
same clock. The mask SRAM is read once every four slots, in a fixed clock.
AHB accesses to it use the other clocks, so they never meet a slot read. A
mask write takes effect from the next slot read of that byte.

Each macro's port 0 takes ``bunch_clk`` through a clock gate of its own, in
its wrapper, and port 1's clock is tied low. A gate is open only in the
clocks that select its macro:

- a history bank: every clock of the clear, the clock that reads the coming
  slot's word from it, and the clock that writes an earlier slot's word back
  to it;
- the mask SRAM: every clock of the clear, its slot read once every four
  slots, and the clocks in which an AHB access waits for its turn, the
  access's own clock included.

Each gate's enable is a register, loaded one clock ahead from the registers
that set up the macro's select: the clear counter, the slot pipeline's stage
before the read, the noise pipeline's write-back of the clock before, and
the pending AHB access. It is 1 from reset, when the clear starts. In other
clocks a macro sees no clock edge, so it draws no clock power, and its
outputs keep the last read word, which nothing reads.

In scan shift and capture (``test_mode`` at 1) every gate is open through its
test input, so each macro sees every edge of ``bunch_clk`` with its chip
select held inactive: it neither reads nor writes, and its contents survive
the test. The enable registers sit on the scan chains like the others.

Clocks and resets
-----------------

``bunch_clk`` (80.16 MHz) clocks every register but the AHB front end, the
bridge's fabric side and the fabric status register, which run on ``hclk``
(50 MHz, asynchronous). Only the register bridge crosses between them.

``bunch_rst_n`` is asserted asynchronously and released through a two-flop
reset synchronizer in the bunch domain. ``hresetn`` is asserted
asynchronously and released synchronously to ``hclk``, as AHB requires, so it
drives the fabric registers directly and the front end takes a transfer in
the first cycle after it ends. In test mode the bunch reset synchronizer is
bypassed. What each reset does, and its minimum length, is in *Cocoa-EXC
interface*, section *Resets*.

Test
----

The design has full scan with eight chains, seven on ``bunch_clk`` and one on
``hclk``. ``test_mode`` holds every SRAM chip select inactive, enables every
clock gate through its test input and bypasses the reset synchronizer.
``scan_en`` selects shift. In functional mode both are 0.

Sizing
------

``TAPS`` is the number of filter taps, 24 to 32, planned 32. It sets the
filter trees and the number of coefficient registers. The history word stays
32 bits whatever ``TAPS`` is.

RTL freeze
----------

The RTL is frozen as of commit 69017a4, whose tap count and register read
path the first placement decided. The first routed layouts and the whole
sign-off asked for no RTL change. From the freeze on, an RTL change of the
base needs a reason from a report, a review or a failing test, written in
its commit, and the ECO changes the RTL only through its patch.

Release 1.2 changes the SRAM wrappers and the registers that enable their
clocks, for power: the macros' clock pins drew 34 of the 97.3 mW that the
release 1.1 sign-off reported on the workload. The function does not change.
