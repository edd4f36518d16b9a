Sign-off from a clean checkout
==============================

R5 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone at d2365b2, with an empty build
folder. The flow rebuilt everything from synthesis to the GDS and the hand-off views in about 2 minutes,
the sign-off command took 29 minutes, and the project's own checks followed::

   PASS  slack        48 of 48 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 447 s
   PASS  electrical   19 of 19 items passed, 251 s
   PASS  drc          3 of 3 items passed, 1700 s
   PASS  lvs          11 of 11 items passed, 1000 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cocoa_exc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   check_floorplan: PASS
   scan_shift: PASS, 8 chains flushed
   power_up: PASS, no control output unknown in 1200 bunch clocks after reset
   measure: PASS at the slow corner
   measure: PASS at the fast corner
   pin_order: PASS

The record failed only because the pending list still held its row while ``--record`` wrote the figures
in place of comparing them. The figures went into ``runs/signoff.csv`` and the row left the pending list.
R6 then ran ``make signoff`` again in the same clone at 6416a8d. Every stage was up to date, so only
the sign-off command and the own checks ran::

   PASS  slack        48 of 48 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 405 s
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  drc          3 of 3 items passed, 1862 s
   PASS  lvs          11 of 11 items passed, 1033 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cocoa_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: own checks check-floorplan scan-sim xcheck measure pins, status 0

.. list-table:: Main figures of R5
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack, ss_100C_1v60
     - 1.063 ns
     - 9.564 ns
   * - Setup slack, tt_025C_1v80
     - 4.380 ns
     - 10.972 ns
   * - Setup slack, ff_n40C_1v95
     - 4.734 ns
     - 11.533 ns
   * - Hold slack, ss, tt and ff
     - 0.233, 0.141 and 0.084 ns
     - 0.233, 0.141 and 0.084 ns

Other figures of R5: 39,245 cells at synthesis, 536,687 um2 of cells routed, 48.1% utilization, clock
insertion 5.04 ns on the mean with 0.23 ns of skew and the port registers within 0.13 ns of the mean,
clock-pin slew 110 ps at typical, 96.5 mW on the workload with 74 mW for the SRAMs, and 0.85 mV (0.05%) of
static drop on the worse rail.

The SRAM timing views are typical only, so every path through a macro is an estimate at the slow and the
fast corner. The ``rtl`` check rests on 20,000 random cycles for 793 of its 19,377 compare points, as its
note says. Three drawn mutants survived, and the testbench's own notes list them.

R7 ran ``make signoff`` once more in the same clone at 225fb77, after the testbench gained the checks that
catch two of the surviving mutants. The layout was up to date, so the sign-off command and the own checks
ran alone, and both passed again::

   SIGNOFF PASS cocoa_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: own checks check-floorplan scan-sim xcheck measure pins, status 0


Release 1.3 at its release commit
---------------------------------

R31 and E31 ran ``make signoff THREADS=8`` in a fresh clone at d302336, the release commit of release 1.3,
with an empty build folder, an empty home folder and the locked limits beside the clone, so that the lock
check ran. The record was not written again: its figures are R29's and E29's, at 31184f0, which d302336
adds to without changing what the build reads. The whole run took 117 minutes. Excerpts of its log, the
base first::

   PASS  lock         3 of 3 items passed, 3 s
   PASS  slack        48 of 48 items passed, 511 s
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  power        4 of 4 items passed, 789 s
   PASS  lvs          11 of 11 items passed, 2016 s
   PASS  drc          3 of 3 items passed, 3275 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=62.858 period_ns=12.475 setup_slack_ns=0.92185 hold_slack_ns=0.091567 ...
   SIGNOFF PASS cocoa_exc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_floorplan: PASS
   scan_shift: PASS, 8 chains flushed
   power_up: PASS, no control output unknown in 1200 bunch clocks after reset
   measure: insertion delay at the port registers 3.350 ns mean, 3.300 to 3.408 ns
   measure: port register skew 0.057 ns from their own mean
   measure: PASS at the slow corner
   measure: PASS at the fast corner
   pin_order: PASS, both edges match doc/pins
   signoff: own checks check-floorplan scan-sim xcheck measure pins-check, status 0

and the ECO revision, applied to that run's final database::

   figures: ... power_mw=57.021 period_ns=12.475 setup_slack_ns=0.35152 hold_slack_ns=0.091567 ...
   SIGNOFF PASS cocoa_exc_eco: 31 passed; not applicable: rebuilt, levels, faults
   count_eco: 358 added, 0 moved, 55 removed, 0 resized
   count_eco: PASS, 358 instances added and moved, limit 400
   eco-own-checks: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure, status 0
   signoff: base and ECO revisions, status 0

Both proof steps, the patched RTL against the ECO's synthesis and that synthesis against the final
netlist, were decided equivalent within ``eco-signoff``. Every figure of the record matched (17 of 17 items). E32 then ran ``signoff run signoff/cocoa_exc_eco.toml
--release -j 8`` in the same clone::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  slack        48 of 48 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 544 s
   PASS  frozen       4 of 4 items passed, 608 s
   PASS  lvs          11 of 11 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 3054 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cocoa_exc_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 51 minutes. With R30, both revisions pass the release run at d302336.
