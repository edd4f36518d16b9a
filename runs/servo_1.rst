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

Laying the repair out
---------------------

The repair changes 89 registers and the scaler's logic among the 39,000
cells, so both revisions are laid out again with a new run rather than an
ECO on the routed base. The runs below all start from the RTL of the
servo commit.

R32: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of d0edaeb, with release 1.3's flow. Synthesis gave 39,151 cells,
routing no violation and a setup slack of 0.691 ns at global routing. The
sign-off of the base failed one item, and the run was stopped during DRC:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/ss_100C_1v60/bunch_clk: 0.55703 ns (at most 0.5),
           u_history.g_bank[6].read_issued_q$_DFF_PP0_/CLK at 3.74, mean 3.183; 1 of 88 port registers over

Every other check that had finished by then (lock, design, size, structure,
crossings, equiv, placement, grid, parasitics, electrical, corners, slack,
antenna, macros, constrained, exceptions, sdc, power, routing, ir) passed,
and bench, coverage, mutants and gate simulation stood on the pending
list. The scan stitching cuts each clock's flops into strips from west to
east and ends each chain on the last reset flop of its strip. With 6,418
registers the strips moved, and chain 6, the easternmost, now ended on the
read issue register of bank 6, at x 3,448 um in the second east band,
which drives ``scan_out[6]`` and so is a port register. The project's clock
report on this layout: mean insertion 3.17 ns at ss, spread 0.84 ns, the
band x 3,000 to 3,500 um at 3.74 to 3.80 ns, and the SRAM clock pins of
banks 3 and 6, the only sinks of the last east band, whose tap kept a
stage, at 3.72 ns.

The trials below ran from R32's layout or the one stage before it, each in
its own folder, with ``make final`` and the clock report at ss; S4 and S8
also with ``signoff run --only power,slack,clocks,electrical``. Figures are
the clock report's (mean insertion and spread of every register and SRAM
pin at ss_100C_1v60).

.. list-table::
   :header-rows: 1

   * - Run
     - Change against R32
     - Mean, spread (ns)
     - Other figures
   * - S2
     - Each strip walked out along its north half and back along its south
       half, so that both ends of a chain lie at the strip's west end
     - 3.63, 1.11
     - port registers pass; west group 3.61 ns, the tap trees one level
       deeper; setup 1.67 ns at sign-off
   * - S3
     - S2, with gate root buffers removed up to eight loads
     - 3.52, 0.56
     -
   * - S4
     - S2, with gates copied where their registers span over 200 um
     - 3.51, 0.37
     - 64.26 mW, clock network 7.88 mW; setup 1.35 ns
   * - S5
     - S3 and S4 together
     - 3.33, 1.43
     - band x 3,000 to 3,500 um at 4.5 ns: the east 2 tree nine levels deep
   * - S6
     - No stage at the last east tap
     - 3.14, 0.84
     - band x 3,000 to 3,500 um at 3.71 to 3.77 ns; banks 3 and 6's SRAM
       clock pins at 3.49 ns
   * - S7
     - S6, with gates copied at a 200 um span
     - 3.20, 0.68
     -
   * - S8
     - S6, with gate root buffers removed up to eight loads
     - 3.32, 0.34
     - 63.29 mW, clock network 6.74 mW (5.71 tree, 1.03 gates); setup
       1.29 ns, hold 0.090 ns, port registers within 0.152 ns of their mean
   * - S9
     - S8's settings, from the clock tree on at 8 threads in the working
       folder
     - 3.32, 0.34
     - final DEF byte for byte S8's, which ran at 4 threads

In S5 the trace of the latest register of the east 2 band showed how a band
comes late: the tree from the east 2 tap ran through nine buffers (from 2.06
to 3.95 ns) before the gates, since the tree builder balances every sink of
a tap's tree to its deepest gated tree, and how deep it builds depends on
the gated trees below and on their places. On R32's placement, removing the
gates' root buffers up to eight loads gave the east 2 band 3.41 to 3.48 ns
(S8) against 3.71 to 3.77 ns (S6); on S2's placement the same setting, with
gates copied at 200 um, gave S5's nine levels. S8's settings were taken into
the flow on these measured trials; no rule was found that holds for every
placement.

R33 and E33: both revisions signed off
--------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
add3aa2, with an empty build and home folder and the locked limits beside
the checkout; its final DEF is S9's byte for byte. It took 68 minutes.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/ss_100C_1v60/bunch_clk: 0.15242 ns (at most 0.5) ... 0 of 88 port registers over
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF OPEN cocoa_exc (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, rebuilt, levels, faults, record
   signoff: own checks check-floorplan scan-sim xcheck measure pins-check extra-bench, status 0
   SIGNOFF PASS cocoa_exc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco-own-checks: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure eco-extra-bench, status 0
   eco-signoff: status 0
   signoff: base and ECO revisions, status 0

The four open items of the base are the locked ``corner_cases`` run and
the checks that stop on it (``signoff/pending``); every other check of
the base passed. Both ECO proof steps ended EQUIVALENT (exit 0). In the ECO
revision the mutants check passed with survivors 3 and 94, coverage with
99.1% of lines and 98.3% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R33 (release 1.3, R29)
     - ECO, E33 (release 1.3, E29)
   * - Setup slack at ss_100C_1v60
     - 1.29 ns (0.92)
     - 0.53 ns (0.35)
   * - Hold slack at ff_n40C_1v95
     - 0.090 ns (0.092)
     - 0.083 ns (0.092)
   * - Power on the workload
     - 63.29 mW (62.86)
     - 56.91 mW (57.02)
   * - Clock network, tree and gates
     - 6.74 mW (6.84)
     - 6.76 mW (6.86)
   * - Mean insertion at ss, spread over the registers (project's report)
     - 3.32 and 0.34 ns (3.27 and 0.57)
     - 3.33 and 0.33 ns (3.27 and 0.56)
   * - Cells at synthesis, cell area
     - 39,143, 551,921 um2 (39,342, 536,731)
     - 40,208, 553,958 um2 (39,171, 539,537)
   * - ECO instances
     -
     - 243 added, 0 moved, 89 removed (358, 0, 55)
   * - Limiter loop stages at global routing
     -
     - 0.63 and 0.53 ns (0.47 and 0.38)

The cell area grew by 15,200 um2 against release 1.3. A count of the final
DEFs' cells by master puts 6,400 um2 of it in the full adders, of which
2,108 are ``fa_2`` and 2,015 ``fa_1`` where release 1.3 had 393 and 3,625,
and most of the rest in larger buffers and gates (``buf_6``, ``buf_12``,
``inv_8``, ``o221ai_2``, ``nand2_2``) and 253 more ``clkbuf_2``. Which
stage sized them, and why, was not traced. Not run on R33 and E33: ``signoff run --release``, which
accepts no open item and so cannot pass the base while the locked case
fails.

R34 and E34: the same at the record's commit
--------------------------------------------

``make signoff THREADS=8`` from a clean checkout of ae76db5, which holds
R33's record, with an empty build and home folder and the locked limits
beside it (81 minutes). Both final DEFs are R33's and E33's byte for byte.

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN cocoa_exc (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, rebuilt, levels, faults
   signoff: own checks check-floorplan scan-sim xcheck measure pins-check extra-bench, status 0
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cocoa_exc_eco: 31 passed; not applicable: rebuilt, levels, faults
   eco-own-checks: ... eco-extra-bench, status 0
   eco-signoff: status 0
   signoff: base and ECO revisions, status 0

CI (``.ci/run`` in a clean clone with an empty home folder) passed at
ae76db5 in 5 minutes.

R35 and E35: the locked corner cases with the present take
-----------------------------------------------------------

The lock's copies of ``corner_cases.ops.hex`` and ``corner_cases.kick.hex``
now hold the expectations that the model writes for the repaired design:
the ``STATUS`` read that starts at slot 59104 expects ``servo_pending`` at
1, the ``SERVO_AMPLITUDE`` read at slot 62652 expects 0x5A00 (0x5900
before), and 190 kick records follow that trim. Copied unchanged, they
equal what ``make cases`` writes byte for byte, header line included, so
``corner_cases_take`` and its place in the base's extra bench and in ``make
extra-bench`` were taken out, with the five pending rows of the locked run.
A partial sign-off of lock, design and bench on the working tree passed
every bench item (all twelve runs) before the commit.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
6aa3f17, with an empty build folder and the locked limits beside it (77
minutes). No RTL, constraint or flow file changed, and both final DEFs are
R33's and E33's byte for byte; the record that the run writes equals R33's
and E33's, so ``runs/signoff.csv`` is unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.095%, 876 of 884; branches 98.24%, 335 of 341)
   PASS  mutants      2 of 2 items passed   (all 29 of 30; control 19 of 20; survivors 3 and 94)
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS cocoa_exc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: own checks check-floorplan scan-sim xcheck measure pins-check extra-bench, status 0
   SIGNOFF PASS cocoa_exc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco-own-checks: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure eco-extra-bench, status 0
   eco-signoff: status 0
   signoff: base and ECO revisions, status 0

The ECO revision's coverage (lines 99.11%, branches 98.25%) and mutants
(29 of 30, 19 of 20, the same two survivors) are E33's. Both proof steps
gave EQUIVALENT. Not run: ``signoff run --release``. CI (``.ci/run`` in a
clean clone with an empty home folder) passed on the same tree, at a
commit that differs from 6aa3f17 only in its message, in 8 minutes.
