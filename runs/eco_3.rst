Headroom for the ECO in the base
================================

Release 1.0 left the ECO revision with two sign-off misses and an open
guard (runs E8 and E9): 212 ps of clock-pin slew at tt_025C_1v80 on the
five select leaves that take the 32 new flops (limit 150 ps), 0.766 ns of
slew on one scan enable net at ss_100C_1v60 (limit 0.75 ns), and loop
stages 0.26 and 0.18 ns at global routing against the plan's 0.3 ns. Runs
E10 to E13 and R11 build the base for the ECO and apply it again, and R12
to R13 and E14 to E15 sign both revisions off for release 1.1. Each
ECO run is judged first at global routing with ``eco/stage_report.tcl``,
and the clock and electrical checks are read from sign-off.

E10: select leaves on clkbuf_16
-------------------------------

The clock tree step found the select gate's leaves that clock ``sel_q``
from within 150 um of the room's centre (five, the same five as in E8) and
built them with clkbuf_16. A what-if on E8's routed layout with sign-off's
typical parasitics had given the choice:

.. list-table::
   :header-rows: 1

   * - Leaf cell
     - Worst clock-pin slew at tt over the five leaves, E8's wires
   * - clkbuf_4 (E8 as built)
     - 144 to 212 ps
   * - clkbuf_8
     - 91 to 130 ps
   * - clkbuf_16
     - 66 to 88 ps

With clkbuf_16 the stage register's clock arrived earlier, so the stage A
capture edge moved from 4.93 ns (E8) to 4.75 ns at ss_100C_1v60, and the
loop repair found 702 cells under its 0.1 ns margin and added 410 buffers,
past the limit on its own. Stage A ended at 0.13 ns and stage B at 0.31 ns.
The run was stopped there.

E11: select leaves on clkbuf_8, enable sources with slew to spare
-----------------------------------------------------------------

The base was built again with clkbuf_8 on the same five leaves (commit
3c0f738). The ECO stage now feeds each of its four enable buffers from the
scan enable net whose driver lies nearest the group of eight new flops,
among nets with 0.15 ns to spare under the 0.75 ns limit, timed with the
case analysis on ``scan_en`` lifted, and its repair times the enable nets
the same way (commit 8a44710). E8 had taken the nearest flop's net, whose
driver stood up to 150 um away.

The four sources had drivers 75 to 148 um from their groups and 0.17 to
0.36 ns of slew. With the loop margin at 0.1 ns, the loop repair added 39
buffers, and the ECO added 270 instances. Sign-off's clocks and electrical
checks, run alone on that layout (``--only clocks,electrical``), passed:
the worst new flop read 127 ps at tt, and no enable net was over the limit.
Both checks failed only on their now empty pending rows, which were
removed. The stages kept 0.19 (A) and 0.15 ns (B) at global routing.

R11: the base, make signoff from a clean checkout
-------------------------------------------------

``make signoff`` at 8a44710 in a clean checkout gave SIGNOFF PASS on the
base (29 passed, record within 2% of R9) and every own check passed. The
ECO part of that run was stopped after the base, since E12 below changed
the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R11
   * - Setup slack at ss_100C_1v60
     - 1.70 ns
     - 1.82 ns
   * - Hold slack
     - 0.073 ns
     - 0.090 ns
   * - Power on the workload
     - 97.0 mW
     - 97.3 mW
   * - Cell area
     - 554,793 um2
     - 557,950 um2

E12: the loop margin
--------------------

The loop repair sizes and buffers the cells on paths into either stage
with less than its margin. On R11's layout (global routing, from
``eco/stage_report.tcl``, instances by ``make eco-count`` where the run
was finished):

.. list-table::
   :header-rows: 1

   * - Margin
     - Cells under it
     - Resized, buffers added
     - Stage A, stage B
     - Instances added
   * - 0.1 ns (E11)
     - 46
     - 7, 39
     - 0.186, 0.148 ns
     - 270
   * - 0.2 ns
     - 279
     - 52, 84
     - 0.275, 0.277 ns
     - not finished
   * - 0.25 ns
     - 356
     - 78, 121
     - 0.396, 0.419 ns
     - 352
   * - 0.3 ns
     - 457
     - 77, 145
     - 0.407, 0.378 ns
     - 376

0.25 ns is the least margin of these that leaves both stages above the
plan's 0.3 ns, with 48 instances to spare, and the ECO stage now uses it
(commit 8c1c601). The ``eco_loop_margin`` row was removed with it.

E13: the ECO revision on R11
----------------------------

``make eco-signoff`` on R11's layout with the ECO stage of 8c1c601 gave
SIGNOFF PASS on ``cocoa_exc_eco`` (31 passed). Every own check passed, and
both proof steps were decided (the patched RTL against the ECO's
synthesis, and that against the final netlist).

.. list-table::
   :header-rows: 1

   * - Figure
     - E8
     - E13
   * - Verdict
     - SIGNOFF FAIL (electrical; clocks open)
     - SIGNOFF PASS
   * - Setup slack at ss_100C_1v60
     - 0.26 ns
     - 0.42 ns
   * - Hold slack
     - 0.074 ns
     - 0.090 ns
   * - Clock-pin slew at tt_025C_1v80, worst register
     - 212 ps
     - 127 ps
   * - Loop stages A and B at global routing
     - 0.26 and 0.18 ns
     - 0.40 and 0.42 ns
   * - Instances added, moved, removed, resized
     - 256, 0, 131, 0
     - 352, 0, 87, 0
   * - Power on the workload
     - 90.7 mW
     - 90.9 mW

The mutants check still names survivor 93 in both revisions, which the
bench notes argue no functional run can reach; the leaky-sum mutant that
survived in E8 is now caught by ``limiter_extremes``.

R12 and E14: both revisions from a clean checkout
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 55ec06a in a clean checkout
built both revisions and judged them in 64 minutes on eight threads. The
layouts are those of R11 and E13, byte for byte in the DEF. The record in
``runs/signoff.csv`` comes from this run.

::

    SIGNOFF PASS cocoa_exc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: own checks check-floorplan scan-sim xcheck measure pins-check, status 0
    SIGNOFF PASS cocoa_exc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    count_eco: PASS, 352 instances added and moved, limit 400
    eco-own-checks: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure, status 0

Both proof steps were decided equivalent: the patched RTL against the ECO's
synthesis, and that against the final netlist (``make eco-equiv-synth``,
``make eco-equiv-final``).

The lock check is not applicable in a checkout that has no locked limits
beside it; in the working checkout it passed (E13).

R13 and E15: the release runs
-----------------------------

``signoff run --release`` at 96d5470, in the same checkout and on the
layouts of R12 and E14, passed on both revisions, each within 2% of the
record (28 and 26 minutes on eight threads). In the ECO revision the
frozen check found no change of pins, outline or clock tree beyond the 32
new flops that it allows; the macros are held by the project's own macro
check (E14).

::

    SIGNOFF PASS cocoa_exc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  clocks       16 of 16 items passed, 313 s      (cocoa_exc_eco)
    PASS  electrical   19 of 19 items passed, 199 s      (cocoa_exc_eco)
    PASS  frozen       4 of 4 items passed, 322 s        (cocoa_exc_eco)
    SIGNOFF PASS cocoa_exc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The locked limits were compared in the working checkout at the same
content, where the lock check passed on both revisions.
