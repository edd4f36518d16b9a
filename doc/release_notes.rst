Release notes
=============

Since release 1.3
-----------------

These changes are on the main line after release 1.3 and are not yet a
release. Both revisions are laid out again and signed off from commit
6aa3f17 with ``make signoff`` and ``--record`` from a clean checkout (runs
R35 and E35; *Runs*, *The servo's trims at the turn boundary*): SIGNOFF
PASS on both, with every own check and both ECO proof steps. The layouts
are those of runs R33 and E33 byte for byte.

- The emittance servo takes the class, its amplitude, enable, step, target
  and limits in the clock of a turn's close. The class amplitudes are
  decided at the noise pipeline's turn boundary, where the commit is taken,
  and a trim computed after a boundary waits for the next one. A sample of
  slot 0 that comes one clock late closes no second turn.
  ``SERVO_AMPLITUDE`` and ``STATUS.servo_pending`` now change one bunch
  clock after the boundary, where they changed 13 clocks after it
  (*Cocoa-EXC interface*, *Where requests meet*).
- Three new bench runs check the three faults that this repairs. They are
  the sign-off configuration's extra bench, since the bench holds twelve
  runs at most.
- The locked bench case ``corner_cases`` checks turn 15's early close with
  the present take: the trim of the turn that the marker closes, four
  slots after the boundary, waits for the next boundary.
- The clock tree step removes a gate's root buffer up to eight loads (four
  before) and keeps no stage at the last east tap. Mean insertion at ss is
  3.32 ns (3.27), spread 0.34 ns (0.57), clock network 6.74 mW (6.84),
  setup slack 1.29 ns (0.92), power 63.29 mW (62.86).
- The outline is 3.68 um wider, 5,077.48 by 1,158.72 um, because the
  floorplan sizes the core from the cell area of the new synthesis. The
  north and south pins keep their positions, and the pin placer set 93 of
  the 109 west pins and the two supply pins anew (the LEF gives them).
- The ECO adds 243 instances and removes 89, with none moved or resized.
- The locked limits plan 36,000 cells, so synthesis may hold 54,000. The
  base synthesizes to 39,143 cells and the ECO to 40,208.

Release 1.3
-----------

Release 1.3 of Cocoa-EXC delivers the same two revisions of ``cocoa_exc``
as release 1.2, with the same function, RTL, pins, outline, bench and
limits, and a bunch clock tree designed from the data flow: a root at the
pin, a trunk along the strip and a tap for each group of sinks. Only the
clock tree step and what follows it change. Both revisions come from
commit 31184f0, built from a clean checkout by ``make signoff`` with
``--record`` (runs R29 and E29). The release is commit d302336, which adds
to 31184f0 that run's record, the pictures and documents, none of which the
build or the sign-off reads. One clean-checkout ``make signoff`` at d302336
gives SIGNOFF PASS on both revisions, with every own check and both proof
steps, its figures equal to the record (runs R31 and E31, 30 and 31
passed). Both revisions pass ``signoff run --release`` at d302336 (R30, 29
passed; E32, 31 passed).

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off
     - Runs
   * - Base
     - SIGNOFF PASS (R29 with --record, 28 passed; R31, 30 passed; R30 with --release, 29 passed)
     - R29 (``make signoff`` with ``--record`` at 31184f0), R31 (``make signoff`` at d302336), R30 (``--release`` at d302336)
   * - ECO
     - SIGNOFF PASS (E29 with --record, 29 passed; E31, 31 passed; E32 with --release, 31 passed)
     - E29 and E31 (the same ``make signoff`` runs as R29 and R31), E32 (``--release`` at d302336)

The ECO is the patch ``eco/power_limiter.patch`` applied to R29's final
database: 358 instances added, none moved, 55 removed and none resized, against the limit of 400 added or moved.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree step alone changes (*Cocoa-EXC physical plan*, *Clocks*;
*Runs*, *The bunch clock as a designed trunk*):

- A ``clkbuf_16`` root at the pin drives a trunk of ``clkbuf_16`` along the
  strip at the pin's height, at most 1,300 um apart, on met3 under a rule
  of three times the spacing. The west tap hangs on the root's net at
  x 1,006 um; east of the macros' west edge less 60 um the strip is cut into
  800 um bands with a tap each.
- Clock gates stand at the centre of their own registers and are copied
  where those spread over 300 um (119 copies, 277 gates), in place of the
  tree builder's 475 copies. The SRAMs' gates stay at their pins and drive
  them directly.
- The trees behind the gates are built first, from ``clkbuf_4`` and
  ``clkbuf_8``, and held; the trees from the taps are built next and
  balanced against them. Root buffers that only add a stage are taken out.
- The ECO's stage register keeps a copy of the select gate of its own, and
  its five leaves at the room are split and built with ``clkbuf_16`` as
  before; the ECO hangs its 32 flops on them.

Clock tree, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Base revision, ``make clock-report`` and ``scripts/power_breakdown.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (R23)
     - Release 1.3 (R29)
   * - Mean bunch_clk insertion at ss_100C_1v60
     - at most 3.0 ns
     - 4.31 ns
     - 3.27 ns (missed)
   * - Spread over every register and SRAM clock pin at ss
     - at most 0.30 ns, or a planned offset with its paths timed
     - 0.30 ns
     - 0.57 ns (missed): 0.34 ns within the west group and
       0.40 ns within the east groups, which run 0.19 ns after
       the west, every path between them timed
   * - Port registers from the mean at ss
     - within 0.5 ns
     - 0.08 ns
     - 0.07 (75 port registers of the clock report); sign-off reads 0.32 ns
   * - Clock network: tree buffers and clock gates
     - at most 6.0 mW
     - 7.69 mW (5.83 and 1.86)
     - 6.84 (5.89 and 0.95) mW (missed)
   * - Total power, base
     - not above release 1.2's
     - 63.67 mW
     - 62.86 mW
   * - Total power, ECO
     - not above release 1.2's
     - 57.75 mW
     - 57.02 mW
   * - Setup and hold slack, base
     - kept
     - 1.159 and 0.098 ns
     - 0.922 and 0.092 ns
   * - Setup and hold slack, ECO
     - kept
     - 0.472 and 0.098 ns
     - 0.352 and 0.092 ns
   * - ECO loop stages A and B at global routing
     - at least 0.3 ns each
     - 0.482 and 0.410 ns
     - 0.473 and 0.380 ns
   * - Clock-pin slew at the ECO's new flops, tt_025C_1v80
     - at most 150 ps
     - 117 ps at sign-off
     - 74 to 89 ps in the clock report; 107 ps at the worst register at sign-off (E29)
   * - ECO instances added and moved
     - at most 400
     - 325
     - 358 added, 0 moved, 55 removed
   * - Cells from the pin to a register
     -
     - 8 or 9
     - 6 to 8

The mean insertion, the spread and the clock power miss their targets and
stand in ``signoff/pending`` as the project's own rows, with the attempts in
*Runs*. The mean rests on the west cluster, where 5,574 of the 6,225
registers are, at 3.25 ns: the root buffer and its wire of about 1 mm take
0.67 ns, the first buffer behind its slow edge 0.54 to 0.60 ns, and the
gate and the three ``clkbuf_8`` below it about 1.3 ns. The east groups lie
2.3 to 4.4 mm from the pin and arrive 3.44 ns; a trial after this release's
build with a second root for the west (K38) brought them to 3.21 ns and the
spread to 0.41 ns, but left the west as it was; removing the gates' root
buffers up to eight loads (K42) brought the mean to 3.08 ns, for 0.6 mW
more in all. Neither is in this release. The full-rate part of the
tree, from the pin to the 277 gates, takes 3.6 mW. The clock network's
power here counts the trunk's and the taps' buffers, which the power
breakdown first counted with the combinational cells (6.47 mW before the
correction). The base's setup slack is 0.92 ns, 0.24 ns less than release 1.2's: its
worst path is again the limiter's multiplier, from ``x_q`` to ``prod_q``,
whose launching register is clocked 0.49 ns after the capturing one at ss,
within the west group's spread.

Open items
~~~~~~~~~~

``signoff/pending`` holds three rows of the project's own, none of them a
sign-off check: the mean insertion, the spread and the clock network's
power (above). ``tb/pending`` is the locked one. The open items of release
1.2 below remain: the ECO's direct proof is undecided, the hand-off SPEF
carries more capacitance than sign-off's extraction (1.073 times at
ss_100C_1v60 on R29's and E29's layouts, *Integration notes*), mutant survivor 3, and the SRAMs'
corner factors are estimates. The views that each revision delivers are
those that release 1.2 describes below.

Release 1.2
-----------

Release 1.2 of Cocoa-EXC delivers the same two revisions of ``cocoa_exc``
as release 1.1, with the same function, pins, bench and limits and an
outline 3.2 um wider, at 63.7 mW (base) and 57.7 mW (ECO) on the workload,
where release 1.1 took 97.3 and 90.9 mW. Both come from commit 418a344,
built from a clean checkout by ``make signoff`` with ``--record`` (runs R23
and E23). The release is commit 35193d7, which adds to 418a344 that run's
record, the pictures, documents, the power breakdown script and the
``macro-paths`` target, none of which the build or the sign-off reads. Both
revisions pass ``signoff run --release`` at 35193d7 (runs R24 and E24), and
one clean-checkout ``make signoff`` at 35193d7 gives SIGNOFF PASS on both,
with every own check and both proof steps, each within the record (runs R25
and E25, 29 and 30 passed).

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Function of the limiter
     - Sign-off
     - Runs
   * - Base
     - ``y = sat16(((f + n) * T[idx] + 2^14) >> 15)``
     - SIGNOFF PASS (R23 with --record, 28 passed); SIGNOFF PASS (R24 with --release, 29 passed); SIGNOFF PASS (R25, make signoff at the release commit, 29 passed)
     - R23 (``make signoff`` with ``--record``), R24 (``--release``), R25 (``make signoff`` at 35193d7)
   * - ECO
     - ``y = sat16(f + ((n * T[idx] + 2^14) >> 15))``
     - SIGNOFF PASS (E23 with --record, 29 passed); SIGNOFF PASS (E24 with --release, 30 passed); SIGNOFF PASS (E25, make signoff at the release commit, 30 passed)
     - E23 (``make signoff`` with ``--record``), E24 (``--release``), E25 (``make signoff`` at 35193d7)

The ECO is the patch ``eco/power_limiter.patch`` on the base's RTL, and its
layout is the base's final database with the patch's logic placed and routed
into it: 325 instances added, none moved, 57 removed and none resized, against the limit of 400 added or moved. Outline, pins,
supply straps, macros and the clock tree are the base's.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The function of both revisions is unchanged. The RTL changes only in the
SRAM wrappers and in what generates their enables, for power (*Cocoa-EXC
specification*, *Memories and their clear* and *RTL freeze*):

- Each SRAM's port 1 clock is tied low, and port 0 is clocked through a
  clock gate of its own, opened only in the clocks that select the macro:
  a history bank in its clear, its slot's read and its write-back, the
  mask SRAM in its clear, its slot reads and its register accesses. Each
  enable is a register loaded a clock ahead. In scan shift every gate is
  open through its test input and every chip select inactive.
- The constraints derate the SRAMs at each corner from a stated basis
  (*Cocoa-EXC physical plan*, *Macro derates at the corners*): 1.41 at
  ss_100C_1v60 and 0.79 at ff_n40C_1v95, from the compiler's process ratio
  and the kit's cells' voltage and temperature ratio, applied to delays and
  setup checks within a 10% band. Release 1.1 took 0.90 and 1.10 at every
  corner.

The layouts change with them (*Cocoa-EXC physical plan*, *Headroom for the
ECO*; *Runs*, *Power at the SRAM clocks*):

- Each SRAM clock gate stands at its macro's clock pin. The tree is 8 or 9
  cells deep where it was 12 to 14, with a mean insertion of 4.31 ns at
  ss_100C_1v60 (4.99 ns in 1.1).
- The base keeps the ECO's needs by construction: the stage register is
  guided to the ECO's room, the limiter loop is placed and repaired with
  1.7 ns of headroom, both setup repairs aim at 0.5 ns, and the clock tree
  step splits the select leaves at the room until there are five and builds
  them with clkbuf_16.
- The ECO's loop repair sizes before it buffers and aims at 0.35 ns, the
  plan's guard and 0.05 ns more.

Power
~~~~~

Sign-off's power check on the workload run, by part
(``scripts/power_breakdown.py`` on each run's instance table; the SRAMs'
5 mW each of the specification is in their rows):

.. list-table::
   :header-rows: 1

   * - Part
     - Base, release 1.1 (R13)
     - Base, release 1.2 (R23)
     - ECO, release 1.2 (E23)
   * - Seven history banks
     - 66.13 mW
     - 36.43 mW
     - 36.43 mW
   * - Mask SRAM
     - 8.02 mW
     - 5.21 mW
     - 5.21 mW
   * - Clock tree buffers
     - 6.65 mW
     - 5.83 mW
     - 5.85 mW
   * - Clock gates
     - 1.74 mW
     - 1.86 mW
     - 1.86 mW
   * - Sequential cells
     - 5.30 mW
     - 5.35 mW
     - 5.04 mW
   * - Combinational cells
     - 9.47 mW
     - 8.98 mW
     - 3.35 mW
   * - Total (target: 70 mW base, 65 mW ECO)
     - 97.31 mW
     - 63.67 mW
     - 57.75 mW

The SRAMs' Liberty power fell from 34.15 to 1.65 mW: it is paid at
each clock edge whatever the chip select, and each bank is now clocked in
its own slots only. The tree is shallower, because the SRAMs' clock pins no
longer pull its last buffers to the east end. The next largest part, the
clock tree with its gates, was tried without the copies of clock gates that
the tree builder makes (R19 to R21): 1.7 to 2.0 mW less, but the gates'
enables then got 1 to 2 ns less time and the reset's way into one of them
fell to 0.21 ns in one build, so the copies stay.

What each revision delivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make eco-handoff`` write each revision's views, and
``scripts/check_views.py`` checks them: the GDS, the LEF abstract, Liberty
and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each from a
session with that corner alone), the netlist with and without supply pins,
and an SDC for each of the modes ``func`` and ``shift``. *Integration notes*
gives the pin orders, supplies, clocks, resets, scan, each revision's power
and what rests on estimates. The pin orders are those of release 1.1
(``make pins-check`` against ``doc/pins``). The die is 3.2 um wider than
release 1.1's (5,073.8 x 1,158.7 um), since the floorplan sizes the core
from the synthesized cell area.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base, run R23 (release 1.1, R12)
     - ECO, run E23 (release 1.1, E14)
   * - Verdict of the sign-off command
     - SIGNOFF PASS (R23 with --record, 28 passed); SIGNOFF PASS (R24 with --release, 29 passed); SIGNOFF PASS (R25, make signoff at the release commit, 29 passed)
     - SIGNOFF PASS (E23 with --record, 29 passed); SIGNOFF PASS (E24 with --release, 30 passed); SIGNOFF PASS (E25, make signoff at the release commit, 30 passed)
   * - Own checks (floorplan, scan shift, power-up, measure, pins)
     - PASS
     - PASS, with the instance count, macros and both proofs
   * - Power on the workload (target)
     - 63.7 mW, at most 70 (97.3 mW)
     - 57.7 mW, at most 65 (90.9 mW)
   * - Setup slack at ss_100C_1v60
     - 1.16 ns (1.82 ns)
     - 0.47 ns (0.42 ns)
   * - Hold slack at ff_n40C_1v95
     - 0.098 ns (0.090 ns)
     - 0.098 ns (0.090 ns)
   * - Limiter loop stages at global routing (guard 0.3 ns)
     -
     - 0.48 and 0.41 ns (0.40 and 0.42 ns)
   * - Clock-pin slew at tt_025C_1v80, worst register
     - 109 ps (114 ps)
     - 117 ps, at a new flop (127 ps)
   * - ECO instances added or moved (limit 400)
     -
     - 325 added, 0 moved (352, 0)
   * - Equivalence
     - placed netlist with the RTL (CI); the sign-off command's equiv and
       rtl checks
     - patched RTL with the ECO's synthesis, and that with the final
       netlist (both decided); the sign-off command's equiv check

The base's setup slack is 0.66 ns below release 1.1's. Release 1.1's 1.82 ns
was what a setup repair to zero slack on estimated wires happened to leave;
release 1.2 repairs to a margin of 0.5 ns, and its worst path is again the
limiter's multiplier.

Open items
~~~~~~~~~~

Nothing stands in ``signoff/pending`` or ``tb/pending``. These remain, and
none is a sign-off check:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ECO: direct proof of the final netlist against the patched RTL
     - undecided
     - The base's clock tree step copies the clock gates. The two-step
       chain stands in and is decided.
   * - Hand-off SPEF against sign-off's extraction
     - 7% more capacitance at ss_100C_1v60, 0.14 to 0.18 ns less setup
       slack
     - The project's extractor counts via landing pads and the cells' own
       metal that sign-off's does not, and no setting leaves them out.
       *Integration notes* says which parasitics to time the chip with.
   * - Mutant survivor 3
     - survives in both revisions
     - Holding the history banks' clock enable on changes only power; the
       locked bench measures no power (*Testbench*).
   * - The SRAMs' timing at the corners
     - estimate
     - The corner factors rest on the compiler's process ratio and the
       kit's cells; the macros have no views at the corners.

Release 1.1
-----------

Release 1.1 (commit 96d5470) signed both revisions off at 97.3 mW (base)
and 90.9 mW (ECO), with setup slack 1.82 and 0.42 ns and hold slack
0.090 ns (runs R12 to R13 and E14 to E15). It built the select leaves at
the ECO's room with clkbuf_8, fed the ECO's scan enables from nets with
slew to spare, and sized and buffered the ECO's loop to 0.25 ns.

Release 1.0
-----------

Release 1.0 (commit b150246) shipped the base signed off and the ECO
revision with 212 ps of clock slew at its new flops and 0.766 ns of slew on
one scan enable net. Its runs gave three verdicts on the ECO revision, for
one layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Why
   * - E8, ``make eco-signoff`` with ``--record`` at 3bc92ce
     - SIGNOFF FAIL (electrical failed, clocks open)
     - At 3bc92ce ``signoff/pending`` listed the clock slew but not the
       enable net's slew, which E8 found. An unlisted failure fails the
       run.
   * - E9, ``signoff run --release`` at 3a1a241
     - SIGNOFF FAIL (clocks and electrical failed, 28 passed)
     - A release run accepts no pending row, so both listed misses fail.
   * - ``make signoff`` from a clean checkout at b150246
     - SIGNOFF OPEN, exit 0
     - At b150246 both misses were listed in ``signoff/pending``. By the
       sign-off command's rule, a plain run whose every failure is listed
       is open, not failed, and exits 0.

The layout and its figures are the same in all three (setup 0.26 ns, hold
0.074 ns, 212 ps and 0.766 ns), and only the pending list and the kind of
run differ. The README and the notes of 1.0 quoted E8's FAIL. No run of
this project's records was made at b150246 itself.
