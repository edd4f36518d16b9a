Release notes
=============

Release 1.1 of Cocoa-EXC delivers two revisions of the same block,
``cocoa_exc``, for the damper's beam-processing chip, and both are signed
off. The ECO revision, which attenuates only the excitation, ships beside
the base because it awaits machine-protection approval. Both come from
commit 55ec06a, built from a clean checkout by ``make signoff`` (runs R12
and E14), and both pass ``signoff run --release`` at commit 96d5470
(runs R13 and E15), which adds only that run's record, the pictures and
documents to 55ec06a.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Function of the limiter
     - Sign-off
     - Runs
   * - Base
     - ``y = sat16(((f + n) * T[idx] + 2^14) >> 15)``
     - SIGNOFF PASS (R12 with --record, 28 passed); SIGNOFF PASS (R13 with --release, 29 passed)
     - R12 (``make signoff`` with ``--record``), R13 (``--release``)
   * - ECO
     - ``y = sat16(f + ((n * T[idx] + 2^14) >> 15))``
     - SIGNOFF PASS (E14 with --record, 29 passed); SIGNOFF PASS (E15 with --release, 30 passed)
     - E14 (``make signoff`` with ``--record``), E15 (``--release``)

The RTL of the base is frozen as of commit 69017a4. The ECO is the patch
``eco/power_limiter.patch`` on that RTL, and its layout is the base's final
database with the patch's logic placed and routed into it: 352 instances
added, none moved, 87 removed and none resized, against the limit of 400
added or moved. Outline, pins, supply straps, macros and the clock tree are
the base's.

Changes from release 1.0
------------------------

The function of both revisions is unchanged. The layouts change:

- The base's clock tree step builds the select clock gate's leaves that
  clock the stage register from within 150 um of the ECO's room with
  clkbuf_8 in place of clkbuf_4 (*Cocoa-EXC physical plan*, Headroom for
  the ECO). Setup slack at ss_100C_1v60 moves from 1.70 to 1.82 ns and hold
  slack from 0.073 to 0.090 ns, and the mean insertion of ``bunch_clk`` is
  4.99 ns at ss (the clock report of R12).
- The ECO stage hangs its 32 new flops on those leaves, seven or fewer a
  leaf, which gives 127 ps of clock-pin slew at tt_025C_1v80 where release
  1.0 gave 212 ps. It feeds its four scan enable buffers from the nets
  whose drivers lie nearest among those with 0.15 ns of slew to spare,
  and repairs the enable nets with the case analysis on ``scan_en``
  lifted, so no enable net is over the limit (0.766 ns in 1.0). It sizes
  and buffers the loop's cells under 0.25 ns, which leaves both loop
  stages at 0.40 and 0.42 ns at global routing, above the plan's 0.3 ns,
  within 352 instances.
- ``limiter_extremes`` gains a turn at a window shift of 1 with small
  kicks, which catches the leaky-sum mutant that survived in the ECO
  revision. The bench notes argue why the one remaining survivor, in the
  delay line's hold branch, can change no output in functional mode.
- ``make parasitics-compare`` measures the hand-off SPEF against
  sign-off's extraction, and *Integration notes* states the difference and
  which parasitics the chip should time with.

What each revision delivers
---------------------------

``make handoff`` and ``make eco-handoff`` write each revision's views, and
``scripts/check_views.py`` checks them: the GDS, the LEF abstract, Liberty
and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each from a
session with that corner alone), the netlist with and without supply pins,
and an SDC for each of the modes ``func`` and ``shift``. *Integration notes*
gives the pin orders, supplies, clocks, resets, scan and what rests on
estimates.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base, run R12
     - ECO, run E14
   * - Verdict of the sign-off command
     - SIGNOFF PASS (R12 with --record, 28 passed); SIGNOFF PASS (R13 with --release, 29 passed)
     - SIGNOFF PASS (E14 with --record, 29 passed); SIGNOFF PASS (E15 with --release, 30 passed)
   * - Own checks (floorplan, scan shift, power-up, measure, pins)
     - PASS
     - PASS, with the instance count, macros and both proofs
   * - Setup slack at ss_100C_1v60
     - 1.82 ns
     - 0.42 ns
   * - Hold slack
     - 0.090 ns
     - 0.090 ns
   * - Clock-pin slew at tt_025C_1v80, worst register
     - 114 ps
     - 127 ps
   * - Power on the workload
     - 97.3 mW
     - 90.9 mW
   * - Equivalence
     - placed netlist with the RTL (CI); the sign-off command's equiv and
       rtl checks
     - patched RTL with the ECO's synthesis, and that with the final
       netlist (both decided); the sign-off command's equiv check

Open items
----------

Nothing stands in ``signoff/pending``. These remain, and neither is a
sign-off check:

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
     - 8% more capacitance at ss_100C_1v60, 0.17 to 0.19 ns less setup
       slack
     - The project's extractor counts via landing pads and the cells' own
       metal that sign-off's does not, and no setting leaves them out.
       *Integration notes* says which parasitics to time the chip with.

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
