Runs
====

One row for each run that decided something. Slacks are in ns at ss_100C_1v60 (setup) with 5% OCV and the
specification's uncertainty; before the clock tree the clocks are ideal. Cells are the synthesis count,
area the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - T1 trial, 32 taps, synthesis at the full period
     - before ced5002
     - placement
     - -0.10
     - -0.10
     - 0.53
     - not routed
     - not routed
     - 38,925
     - not kept
   * - T2 trial, 32 taps, synthesis aimed at 88%
     - ced5002
     - placement
     - 0.71
     - 0.00
     - 0.50
     - not routed
     - not routed
     - 41,445
     - 448,078
   * - T3 trial, 24 taps
     - 69017a4
     - placement
     - 0.70
     - 0.00
     - 0.50
     - not routed
     - not routed
     - 39,253
     - 418,251
   * - R1 first routed pass and whole sign-off, 24 taps
     - the commit that adds the routing scripts
     - GDS, sign-off FAIL
     - 1.54
     - 0.00
     - 0.07
     - 0
     - 0
     - 39,245
     - 550,498
   * - R2 trial, clock gates moved to their registers
     - R1 with a changed clock tree step
     - GDS, slack, electrical and clocks only
     - 0.78
     - 0.00
     - 0.09
     - 0
     - not run
     - 39,245
     - not kept
   * - R3 regions dropped after placement, gates and port buffers kept, both modes timed, whole sign-off
     - R1 with changed placement repair, clock tree, corner and global routing steps
     - GDS, sign-off OPEN on the record alone
     - 1.80
     - 0.00
     - 0.09
     - 0
     - 0
     - 39,245
     - 550,955
   * - R4 trial, R3's steps with the pins in the neighbours' order and chains ending on reset flops
     - the commit that spreads the pins in order, with R3's steps
     - GDS, slack, electrical and clocks only
     - 1.06
     - 0.00
     - 0.08
     - 0
     - not run
     - 39,245
     - not kept
   * - R7 whole sign-off of R5's layout with the two new mutant checks in the testbench
     - 225fb77
     - GDS, sign-off PASS, own checks PASS
     - 1.06
     - 0.00
     - 0.08
     - 0
     - 0
     - 39,245
     - 536,687
   * - E1 limiter ECO on the routed base
     - the commit that adds the ECO layout script
     - GDS of the ECO, sign-off of lock, design, bench, frozen and equivalence
     - -2.07
     - -20.98
     - 0.09
     - 0
     - 0
     - 39,245 base, 282 added, 129 removed
     - not kept
   * - R5 whole sign-off from a clean checkout, with --record
     - d2365b2
     - GDS, sign-off FAIL on the record alone (no figures yet), own checks PASS
     - 1.06
     - 0.00
     - 0.08
     - 0
     - 0
     - 39,245
     - 536,687
   * - R6 whole sign-off of R5's layout with the recorded figures
     - 6416a8d
     - GDS, sign-off PASS, own checks PASS
     - 1.06
     - 0.00
     - 0.08
     - 0
     - 0
     - 39,245
     - 536,687
   * - E2 limiter ECO on the signed-off base R5
     - 7aa9369
     - stopped at the ECO's final placement check
     - not timed
     - -31.46
     - 0.08
     - 0
     - 7
     - 39,245 base, 195 added before repair
     - not kept

   * - R8 base with the clock tree built from the pin, whole sign-off without --record
     - e05bf13
     - GDS, sign-off FAIL on the record alone (29 passed), own checks not run
     - 1.65
     - 0.00
     - 0.08
     - 0
     - 0
     - 39,245
     - 550,830
   * - E3 ECO with half sums in stage A, on R7's layout, to global routing
     - not kept
     - global routing
     - -0.50
     - not kept
     - not timed
     - not kept
     - not routed
     - 39,245 base
     - not kept
   * - E4 ECO with pair terms in stage A (kick_split, kick_adder), on R8
     - 03f3d9b
     - GDS of the ECO, own checks, proofs
     - -0.59
     - not kept
     - not timed
     - 0
     - 0
     - 303 added, 0 moved, 137 removed
     - not kept
   * - E5 room in the base, two ways, each with the ECO to global routing
     - not kept
     - global routing
     - -0.86
     - not kept
     - not timed
     - not kept
     - not routed
     - 39,245 base
     - not kept
   * - E6 cones built from kit cells, on R8, to global routing
     - not kept
     - global routing
     - -0.83
     - not kept
     - not timed
     - not kept
     - not routed
     - 39,245 base
     - not kept
   * - E7 ECO on R9 with room at the stage register, partial sign-off
     - c2ef84e
     - GDS of the ECO, sign-off slack and electrical PASS, clocks FAIL (180 ps of slew at tt)
     - 0.28
     - 0.00
     - 0.07
     - 0
     - 0
     - 256 added, 0 moved, 131 removed
     - not kept
   * - R9 base with room for the ECO, make signoff from a clean checkout with --record
     - 293ca92
     - GDS, sign-off PASS, own checks PASS
     - 1.70
     - 0.00
     - 0.07
     - 0
     - 0
     - 39,245
     - 554,793
   * - E8 ECO revision on R9, make eco-signoff with --record in the same checkout
     - 3bc92ce
     - GDS of the ECO, sign-off FAIL (electrical; clocks open), own checks and both proofs PASS
     - 0.26
     - 0.00
     - 0.07
     - 0
     - 0
     - 256 added, 0 moved, 131 removed
     - 557,476
   * - R10 signoff run --release on R9's layout
     - 3a1a241
     - sign-off PASS (29 passed, record within 2%)
     - 1.70
     - 0.00
     - 0.07
     - 0
     - 0
     - 39,245
     - 554,793
   * - E9 signoff run --release on E8's layout
     - 3a1a241
     - sign-off FAIL (28 passed; clocks, electrical)
     - 0.26
     - 0.00
     - 0.07
     - 0
     - 0
     - 256 added, 0 moved, 131 removed
     - 557,476
   * - E10 ECO on a base with clkbuf_16 select leaves at the room, ECO stage only
     - before 3c0f738
     - GDS of the ECO; 410 loop buffers, past the limit
     - 0.13 at global routing
     - 0.00
     - not timed
     - 0
     - not checked
     - over 400 added
     - not kept
   * - E11 ECO on a base with clkbuf_8 select leaves, enable sources with slew to spare, partial sign-off
     - 8a44710
     - GDS of the ECO, sign-off clocks and electrical PASS (127 ps at tt)
     - 0.15 at global routing
     - 0.00
     - not timed
     - 0
     - not checked
     - 270 added, 0 moved, 87 removed
     - not kept
   * - R11 base with clkbuf_8 select leaves, make signoff from a clean checkout (ECO part stopped)
     - 8a44710
     - GDS, sign-off PASS (29 passed, record within 2% of R9), own checks PASS
     - 1.82
     - 0.00
     - 0.09
     - 0
     - 0
     - 39,245
     - 557,950
   * - E12 loop margins 0.2, 0.25 and 0.3 ns on R11, ECO stage only
     - 8a44710 with the margin changed
     - global routing (0.2 ns), GDS (0.25 and 0.3 ns)
     - 0.28 to 0.41 at global routing
     - 0.00
     - not timed
     - 0
     - not checked
     - 352 added (0.25 ns), 376 (0.3 ns)
     - not kept
   * - E13 ECO revision on R11 with the loop margin at 0.25 ns, make eco-signoff
     - 8c1c601
     - GDS of the ECO, sign-off PASS (31 passed), own checks and both proofs PASS
     - 0.42
     - 0.00
     - 0.09
     - 0
     - 0
     - 352 added, 0 moved, 87 removed
     - 560,988
   * - R12 base, make signoff with --record from a clean checkout
     - 55ec06a
     - GDS, sign-off PASS (28 passed), own checks PASS
     - 1.82
     - 0.00
     - 0.09
     - 0
     - 0
     - 39,245
     - 557,950
   * - E14 ECO revision on R12, the same make signoff
     - 55ec06a
     - GDS of the ECO, sign-off PASS (29 passed), own checks and both proofs PASS
     - 0.42
     - 0.00
     - 0.09
     - 0
     - 0
     - 352 added, 0 moved, 87 removed
     - 560,988
   * - R13 signoff run --release on R12's layout
     - 96d5470
     - sign-off PASS (29 passed, record within 2%)
     - 1.82
     - 0.00
     - 0.09
     - 0
     - 0
     - 39,245
     - 557,950
   * - E15 signoff run --release on E14's layout
     - 96d5470
     - sign-off PASS (30 passed, record within 2%)
     - 0.42
     - 0.00
     - 0.09
     - 0
     - 0
     - 352 added, 0 moved, 87 removed
     - 560,988
   * - R14 SRAM clocks gated, release 1.1 constraints, partial sign-off
     - before a87e677
     - GDS; power, slack, clocks, electrical
     - 0.97
     - 0.00
     - 0.09
     - 0
     - not run
     - not read
     - not read
   * - R15 SRAM derates per corner
     - before 397b0bc
     - clock tree step stopped: no select leaf at the ECO room
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - not kept
   * - R16 stage register guided to the room; E16 its ECO
     - before 397b0bc
     - GDS; E16 stopped at global routing (865 loop buffers, stages -0.28 and -0.07 ns)
     - 0.80 at the end of the flow
     - 0.00
     - 0.12
     - 0
     - not run
     - 39,342
     - not read
   * - R17 loop headroom of 1.7 ns, partial sign-off; E17 its ECO
     - before 397b0bc
     - GDS; E17 to GDS (stages 0.49 and 0.31 ns)
     - 0.76
     - 0.00
     - 0.095
     - 0
     - not run
     - 39,342
     - not read
   * - R18 setup repairs at a 0.5 ns margin, partial sign-off; E18 its ECO
     - before 397b0bc
     - GDS; E18 clocks FAIL (207 ps at the new flops)
     - 1.545
     - 0.00
     - 0.095
     - 0
     - not run
     - 39,342
     - not read
   * - R19 clock gates not copied, in a copy of the project; E19 its ECO
     - before 397b0bc
     - GDS; E19 clocks FAIL (232 ps at the new flops)
     - 1.69
     - 0.00
     - 0.091
     - 0
     - not run
     - 39,342
     - not read
   * - R20 five select leaves, gates not copied; E20 its ECO
     - before 397b0bc
     - GDS; E20 405 instances (FAIL), 371 with sizing first (stage B 0.308 ns)
     - 1.438
     - 0.00
     - 0.092
     - 0
     - not run
     - 39,342
     - not read
   * - R21 leaves on clkbuf_16, gates not copied
     - before 397b0bc
     - GDS; not signed off (0.21 ns at the end of the flow)
     - 0.21 at the end of the flow
     - 0.00
     - not read
     - 0
     - not run
     - 39,342
     - not read
   * - R22 copied gates, five leaves on clkbuf_16, partial sign-off; E22 its ECO
     - before 397b0bc, E22 before 418a344
     - GDS; E22 at a loop margin of 0.35 ns: clocks, slack, electrical PASS
     - 1.159; E22 0.472
     - 0.00
     - 0.098
     - 0
     - not run
     - 39,342
     - not read
   * - R23 base, make signoff with --record from a clean checkout
     - 418a344
     - GDS, sign-off PASS (28 passed), own checks PASS
     - 1.16
     - 0.00
     - 0.098
     - 0
     - 0
     - 39,342
     - 539,057
   * - E23 ECO revision on R23, the same make signoff
     - 418a344
     - GDS of the ECO, sign-off PASS (29 passed), own checks and both proofs PASS
     - 0.47
     - 0.00
     - 0.098
     - 0
     - 0
     - 325 added, 0 moved, 57 removed
     - 541,690
   * - R24 signoff run --release on R23's layout
     - 35193d7
     - sign-off PASS (29 passed, record within 2%)
     - 1.16
     - 0.00
     - 0.098
     - 0
     - 0
     - 39,342
     - 539,057
   * - E24 signoff run --release on E23's layout
     - 35193d7
     - sign-off PASS (30 passed, record within 2%)
     - 0.47
     - 0.00
     - 0.098
     - 0
     - 0
     - 325 added, 0 moved, 57 removed
     - 541,690
   * - R25 base, make signoff from a clean checkout at the release commit
     - 35193d7
     - GDS, sign-off PASS (29 passed, record within 2%), own checks PASS
     - 1.16
     - 0.00
     - 0.098
     - 0
     - 0
     - 39,342
     - 539,057
   * - E25 ECO revision on R25, the same make signoff
     - 35193d7
     - GDS of the ECO, sign-off PASS (30 passed, record within 2%), own checks and both proofs PASS
     - 0.47
     - 0.00
     - 0.098
     - 0
     - 0
     - 325 added, 0 moved, 57 removed
     - 541,690
   * - R26 base, first routed trunk (C8), sign-off ``--only power,slack,clocks,electrical``
     - before 5ec132a
     - final layout; clocks and electrical FAIL (port register 0.75 ns from the mean, clock slew)
     - 1.48
     - 0.00
     - 0.065
     - 0
     - not run
     - 39,342
     - not kept
   * - R27 base, trunk with the west tap held back three stages (K6), the same four checks
     - before 5ec132a
     - final layout; slack, clocks, electrical, power PASS, 64.77 mW
     - 1.31
     - 0.00
     - 0.078
     - 0
     - not run
     - 39,342
     - not kept
   * - R28 base, the clock tree step of release 1.3 (K33), ``--only slack,clocks,electrical`` and ``--only power``
     - 5ec132a
     - final layout; slack, clocks, electrical, power PASS, 62.86 mW
     - 0.92
     - 0.00
     - 0.092
     - 0
     - not run
     - 39,342
     - not kept
   * - E28 ECO revision on R28, ``make eco-layout eco-count``
     - 5ec132a
     - ECO layout; 358 added, 0 moved, 55 removed; loop stages 0.473 and 0.380 ns
     - not run
     - not run
     - not run
     - 0
     - not run
     - 358 added, 0 moved, 55 removed
     - not kept
   * - R29 base, ``make signoff`` with ``--record`` from a clean checkout
     - 31184f0
     - GDS, sign-off PASS (28 passed), own checks PASS
     - 0.92
     - 0.00
     - 0.092
     - 0
     - 0
     - 39,342
     - 536,731
   * - E29 ECO revision on R29, the same ``make signoff``
     - 31184f0
     - GDS of the ECO, sign-off PASS (29 passed), own checks and both proof steps PASS
     - 0.35
     - 0.00
     - 0.092
     - 0
     - 0
     - 358 added, 0 moved, 55 removed
     - 539,537

   * - R30 base, ``signoff run --release`` in the clean checkout of R29, moved to the release commit
     - d302336
     - sign-off PASS (29 passed, record within 2%)
     - 0.92
     - 0.00
     - 0.092
     - 0
     - 0
     - 39,342
     - 536,731
   * - R31 base, ``make signoff`` from a clean checkout of the release commit, with the locked limits beside it
     - d302336
     - GDS, sign-off PASS (30 passed, lock and record among them), own checks PASS; 117 minutes
     - 0.92
     - 0.00
     - 0.092
     - 0
     - 0
     - 39,342
     - 536,731
   * - E31 ECO revision on R31, the same ``make signoff``
     - d302336
     - GDS of the ECO, sign-off PASS (31 passed), own checks and both proof steps PASS
     - 0.35
     - 0.00
     - 0.092
     - 0
     - 0
     - 358 added, 0 moved, 55 removed
     - 539,537
   * - E32 ECO revision, ``signoff run --release`` in the checkout of R31 and E31
     - d302336
     - sign-off PASS (31 passed, record within 2%)
     - 0.35
     - 0.00
     - 0.092
     - 0
     - 0
     - 358 added, 0 moved, 55 removed
     - 539,537

   * - R32 base, servo repair, ``make signoff --record`` from a clean checkout, release 1.3's flow
     - d0edaeb
     - GDS, sign-off FAIL on one port register's clock (0.557 ns against 0.5); stopped during DRC
     - above 0, not kept
     - 0.00
     - above 0, not kept
     - 0
     - 0
     - 39,143
     - not kept
   * - R33 base, ``make signoff --record`` from a clean checkout, gate root buffers out up to eight loads
     - add3aa2
     - GDS, sign-off OPEN (25 passed; the locked corner_cases run open in four checks), own checks PASS
     - 1.29
     - 0.00
     - 0.090
     - 0
     - 0
     - 39,143
     - 551,921
   * - E33 ECO revision on R33, the same ``make signoff``
     - add3aa2
     - GDS of the ECO, sign-off PASS (30 passed), own checks and both proof steps PASS
     - 0.53
     - 0.00
     - 0.083
     - 0
     - 0
     - 243 added, 0 moved, 89 removed
     - 553,958
   * - R34 base, ``make signoff`` from a clean checkout of the commit with R33's record
     - ae76db5
     - GDS, final DEF R33's byte for byte, sign-off OPEN (26 passed, record among them; the same four open), own checks PASS; 81 minutes with E34
     - 1.29
     - 0.00
     - 0.090
     - 0
     - 0
     - 39,143
     - 551,921
   * - E34 ECO revision on R34, the same ``make signoff``
     - ae76db5
     - GDS of the ECO, final DEF E33's byte for byte, sign-off PASS (31 passed, record among them), own checks and both proof steps PASS
     - 0.53
     - 0.00
     - 0.083
     - 0
     - 0
     - 243 added, 0 moved, 89 removed
     - 553,958
   * - R35 base, ``make signoff --record`` from a clean checkout, the locked corner_cases with the present take
     - 6aa3f17
     - GDS, final DEF R33's byte for byte, sign-off PASS (29 passed), own checks PASS
     - 1.29
     - 0.00
     - 0.090
     - 0
     - 0
     - 39,143
     - 551,921
   * - E35 ECO revision on R35, the same ``make signoff``
     - 6aa3f17
     - GDS of the ECO, final DEF E33's byte for byte, sign-off PASS (30 passed), own checks and both proof steps PASS
     - 0.53
     - 0.00
     - 0.083
     - 0
     - 0
     - 243 added, 0 moved, 89 removed
     - 553,958
Records: *Trial netlist* (T1 to T3), *First routed pass* (R1 layout), *First whole sign-off* (R1 and R2),
*Closing the layout misses* (R3 and R4), *ECO on the routed base* (E1 and E2), *Sign-off from a clean
checkout* (R5 to R7), *Re-planning the ECO's loop* (E3 to E8) and *Headroom for the ECO in the base*
(E10 to E15, R11 to R13), *Power at the SRAM clocks* (R14 to R25, E16 to E25) and *The bunch clock as a
designed trunk* (C1 to C9, K1 to K43, R26 to R28, E28) and *The servo's trims at the
turn boundary* (S1 to S9, R32 to R35, E33 to E35). R8 to R10, E8 and E9 are summed up in *Release notes*.
