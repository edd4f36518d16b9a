The servo's trims at the turn boundary
======================================

The emittance servo got three cases wrong with legal input, each at a race
with the turn's close:

- A write of ``SERVO_CONTROL.class`` that the bunch side took one or two
  clocks after a close put a trim computed from the new class's amplitude on
  the class that the close saw. The compare stage, two clocks after the close,
  read the amplitude of the live class.
- A close between the noise pipeline's turn boundary and the clock in which
  slot 0 reached the scaler, 12 clocks later, computed its trim from the
  amplitude before the boundary, and the scaler's late take of that boundary
  then took the new result, so the step of the earlier close was lost (with a
  commit of the class at that boundary, the close's own trim was lost).
- A sample of slot 0 one clock late, in phase 1, relocked the timer at count
  0 and closed a second turn, one clock long, whose empty sum replaced the
  turn's trim.

The repair:

- ``rtl/slot_timer.sv`` gives the turn boundary (``turn_start``, where the
  pipeline starts slot 0) and the servo's close (``turn_close``), which a
  sample in phase 1 of slot 0 no longer gives.
- ``rtl/noise_scaler.sv`` decides the class amplitudes at the boundary, as
  the commit is taken, into ``next_amp_q``: a written amplitude of the commit
  taken there, else the pending trim of its class. The servo and
  ``SERVO_AMPLITUDE`` read them from the next clock on, and the scaler's
  ``amp_q`` loads them when slot 0 reaches it, so the noise of every slot is
  unchanged. A pending trim clears at the boundary, and a result computed
  after it waits for the next one.
- ``rtl/emittance_servo.sv`` takes the class, its amplitude, enable, step,
  target and limits in the clock of the close, and clamps there; the compare
  stage only compares the closed sum with the target taken at the close.
  ``STATUS.servo_pending`` still rises 4 clocks after the close.

Synthesis gives 39,151 cells and 6,418 registers (release 1.3: 39,342 and
6,329): 89 more registers (the target, three clamped results and the three
boundary amplitudes, less the old compare stage's operands) and 191 fewer
cells, since the scaler no longer selects between the staged amplitude and
the servo's result at slot 0.

The model (``model/cocoa_exc_model.py``) took the amplitudes five slots after
the boundary, as the design did; it now takes them at the boundary. With that
change every case but ``corner_cases`` came out byte for byte as committed.

Cases
-----

Three new runs, one for each fault (*Testbench*, *Servo races with the turn's
close*), and ``corner_cases_take``. Each of the four fails on the RTL before
the repair and passes after it (``make extra-bench``, and with the RTL of
137911f through ``EXTRA_DESIGN``):

.. code-block:: text

   before the repair (RTL of 137911f)      after it
   servo_class_race FAIL (exit 1)          servo_class_race PASS
   servo_relock_take FAIL (exit 1)         servo_relock_take PASS
   servo_late_slot0 FAIL (exit 1)          servo_late_slot0 PASS
   corner_cases_take FAIL (exit 1)         corner_cases_take PASS

Before the repair the reads show the faults as the cases describe them:
class 3 at 10,800 where 24,800 is due (``servo_class_race``), 19,700 in the
relock's turn where 19,000 is due (``servo_relock_take``), and ``SERVO_SUM``
at 0 with the amplitude at 20,700 where the turn's sum and 19,300 are due
(``servo_late_slot0``).

The race write of ``servo_class_race`` is timed on the bench's clocks: its op
starts 7 slots before slot 1 of the turn, with a fine delay of 92 ns. A probe
of the class register against the close (a display in a copy of the RTL, not
kept) put the take one clock after the close for the class 0 write and two
clocks after it for the class 1 write from 84 to 100 ns; 70 and 80 ns put it
before the close, and 104 ns three clocks after, where the design before the
repair compares first and passes.

The bench holds twelve runs at most (the sign-off's design check fails at
13), and the twelve of ``design.json`` are the locked cases, so the four runs
are the sign-off configuration's extra bench. The locked ``corner_cases``
fails on the repaired design (*Testbench*, *Corner cases*), and it stays in
the bench as a listed miss in ``signoff/pending``, with the coverage and
mutants checks, which stop on a failing run, and its gate simulations. The
ECO revision takes its cases from the model, so its ``corner_cases`` carries
the present expectations.

S1: the function checks with ``corner_cases_take`` in its place
----------------------------------------------------------------

A copy of the base's configuration and design description, outside the
tree, with ``corner_cases_take`` in the place of the locked ``corner_cases``
and the three servo runs as its extra bench, run with ``--only
design,bench,coverage,mutants`` on the repaired RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
           note: lines: 99.1% by the design's own bench alone, which is what binds at a release
           note: branches: 98.2% by the design's own bench alone, which is what binds at a release
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 3 (all): rtl/history_store.sv:157: u_history.write_ahead stuck at 1 ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): rtl/kick_delay.sv:83: u_history.u_cg_write_word.enable stuck at 0 ...

This run is not the sign-off: it shows what the coverage and mutants checks
give on the repaired RTL once no run fails. The survivors are the two that
*Testbench* argues.

In the base's own configuration (runs of the same day, ``--only``): bench 15
of 16 items (``run/test=corner_cases`` fails at its ``STATUS`` read at slot
59112, expected ``servo_pending`` 0, read 1), coverage and mutants stop on
that run, and the gate simulation passes 22 of 24 items, failing only
``corner_cases`` on the synthesized and the final netlist at the same read.
