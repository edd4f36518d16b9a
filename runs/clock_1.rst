The bunch clock as a designed trunk
===================================

Runs C1 to C9, K1 to K36 and R26 to R28 build the bunch clock as *Cocoa-EXC physical plan*, *Clocks*,
designs it: a root buffer at the pin, a trunk along the strip, taps where the regional trees start, and
clock gates placed for their own registers. All start from release 1.2's placed database, which no change
here touches; the clock tree step is the first that differs.

C runs were judged after the clock tree step alone, by the latency of every register's clock pin at
ss_100C_1v60 with placement parasitics. K runs are routed layouts of a copy of the project with the change
named, judged by ``make clock-report`` (ss_100C_1v60, midway latency) and, where a power figure is given,
by sign-off's power estimate on the workload (``signoff run --only power``) and
``scripts/power_breakdown.py``. R runs are layouts of the project itself. "West" and "east" are the clock
report's groups: a register is east if its clock passes a trunk buffer after the root. Offset is the east
mean less the west mean. Clock power is the tree's buffers and the clock gates. The tree's buffers include
the trunk, tap and tap stage buffers that the clock tree step names ``clk_trunk_*`` and ``clk_tap_*``: the
power breakdown first counted those six or seven ``clkbuf_16`` with the combinational cells, 0.2 to 0.4 mW
in each run with a trunk, and every clock power figure here was computed again from the kept sign-off power folders with the
corrected script (K12, K35 and K36 had no figure before). Totals are unchanged.

After the clock tree step
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Mean
     - West
     - East
     - What it showed
   * - C1 (release 1.2's step)
     - The tree builder from the pin, gates copied by the builder
     - 4.29
     - 4.19 to 4.31
     - 4.55
     - Every register balanced to the SRAM gates out at x 4,376 um
   * - C2
     - Trunk of clkbuf_16 at the pin's height, 1,100 um apart; a tap each for the west and east groups;
       the tree builder from each tap and from every gate's net
     - 4.22
     - 4.11 to 4.20
     - 4.91
     - The builder starts every tree with a root buffer of its own, and balances every gate's registers
       to the deepest gated tree, the delay line's 840 registers at 1.4 ns below their gate
   * - C3
     - Gates copied to at most 200 registers within 1,000 um; a root buffer that is a gate's or tap's
       only load removed; trunk 1,300 um apart, so that the root drives the west tap directly
     - 3.60
     - 3.49 to 3.56
     - 4.41
     -
   * - C4
     - Gates to at most 100 registers within 400 um
     - 3.43
     - 3.35 to 3.38
     - 4.12
     -
   * - C5
     - Gates to at most 24 within 150 um
     - 3.38
     - 3.29 to 3.39
     - 3.88
     - 377 copies for 0.05 ns
   * - C6
     - Gates to at most 64 within 300 um, the ECO's select gate left whole
     - 3.30
     - 3.16 to 3.26
     - 4.17
     - The select gate, whose registers span 985 um, stays the deepest gated tree
   * - C7
     - As C6, the ECO's stage register given a part of its own and the rest of the select gate split
     - 3.30
     - 3.22 to 3.30
     - 3.90
     - Five select leaves at the room as before
   * - C8
     - As C7, the tap buffers taken out after the build, the trunk driving each tree's first level
     - 3.03
     - 2.93 to 3.01
     - 3.86
     -
   * - C9
     - As C8, trunk 1,800 um apart
     - 3.05
     - 2.96 to 3.08
     - 3.65
     - The longer stage costs the west what the east gains

Routed
------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Mean
     - West, spread
     - East, spread
     - Offset
     - Clock power, total
     - What it showed
   * - R26
     - C8 routed; sign-off ``--only power,slack,clocks,electrical``
     - 3.33
     - 3.25, 0.36
     - 4.06, 0.21
     - 0.81
     - 7.82 mW, 64.39 mW
     - Clocks FAIL: ``u_history.g_bank[2].read_issued_q``, a port register of sign-off's in the east group,
       0.75 ns from the port registers' mean against 0.5 ns. Electrical FAIL: gates that took their root
       buffer's loads on themselves left 29 leaf inputs at 1.09 ns and 877 register clock pins over 150 ps
       at tt
   * - K1, K2
     - C8 with the tap buffers kept; K2 also 1,800 um apart
     - 3.51, 3.55
     - 3.46, 3.52
     - 3.94, 3.79
     - 0.48, 0.26
     -
     - A tap buffer costs 0.2 ns routed
   * - K3, K4
     - 1,800 um apart, root buffers removed only over at most four buffers; K3 keeps the west tap
     - 3.50, 3.26
     - 3.43, 3.15
     - 4.10, 4.14
     - 0.67, 0.99
     -
     - The east does not move with the trunk's spacing
   * - K5, K6
     - 1,300 um apart, west tap of two (K5) or three (K6) stages
     - 3.67, 3.87
     - 3.62, 3.83
     - 4.13, 4.15
     - 0.51, 0.32
     - 8.35 mW, 64.77 mW (K6, sign-off R27)
     - R27: slack, clocks, electrical and power PASS, setup 1.31 ns, hold 0.078 ns; the west held back to
       the east
   * - K7, K8
     - Trunk rule of default width and three times the spacing; east tap kept; west tap of three (K7) or
       none (K8)
     - 3.77, 3.20
     - 3.74, 3.10
     - 4.03, 4.08
     - 0.30, 0.99
     -
     - The narrower rule helps the west a little
   * - K9, K10
     - Every gate moved to its registers' centre; K9 with no copies
     - 3.83, 3.33
     - 3.73, 3.22
     - 4.73, 4.25
     - 1.00, 1.03
     - 7.57 mW, 64.04 mW (K9)
     - Without copies the gates' trees above reach 1,900 um. (K9 to K18 also moved the SRAM gates off their
       pins, a fault found in K18 and mended from K19)
   * - K11, K12
     - Gates copied to 16 or 24 registers, which they drive without a tree
     - 3.29, 3.40
     - 3.19, 3.30
     - 4.19, 4.24
     - 1.01, 0.94
     - 9.65 mW, 65.96 mW (K11); 9.77 mW, 66.68 mW (K12)
     - 866 gates at the full clock rate cost more than the leaves they replace
   * - K13, K14
     - The east cut into bands of 800 or 1,200 um, each with a tap
     - 3.55, 3.20
     - 3.53, 3.13
     - 3.68, 3.79
     - 0.15, 0.66
     -
     - Bands bring the east nearer the west
   * - K15, K16
     - Copies by spread alone, 600 or 300 um, no count limit
     - 3.45, 3.16
     - 3.37, 3.07
     - 4.14, 3.96
     - 0.77, 0.89
     -
     - 300 um gives the earliest west group
   * - K17, K18
     - K16 with bands of 800 or 1,150 um
     - 3.06, 3.47
     - 3.00, 3.38
     - 3.57, 4.18
     - 0.57, 0.80
     -
     -
   * - K19, K20
     - SRAM gates kept at their pins; the tree's buffers held at their size after the build (K19 as K16, K20
       as K17)
     - 3.40, 3.09
     - 3.27, 3.01
     - 4.44, 3.77
     - 1.17, 0.76
     -
     - Holding the buffers after the build changed nothing: the repairs did not resize them
   * - K21, K22
     - SRAM gates drive their pins without a tree; a tap's buffer takes on up to 12 of the root buffer's
       loads; one east tap (K21) or 800 um bands (K22)
     - 3.26, 3.23
     - 3.17, 3.21
     - 4.09, 3.40
     - 0.92, 0.20
     - 7.44 mW, 63.65 mW (K22)
     - East 2, with the capture registers, is 0.45 ns later than the other bands
   * - K23, K24
     - K22 with no east tap stage (K23), or one stage at east 1 and east 3 (K24)
     - 3.20, 3.19
     - 3.18, 3.17
     - 3.32, 3.30
     - 0.14, 0.12
     -
     - K24 spreads 0.47 ns over all
   * - K25, K26
     - K24 with the leaves of the tap trees from clkbuf_8, or clkbuf_4 and 8
     - 3.21, 3.26
     - 3.21, 3.23
     - 3.23, 3.53
     - 0.02, 0.30
     - 8.53 mW, 64.58 mW (K25); 8.36 mW, 64.80 mW (K26)
     - The builder sized 762 leaves with buf_16 whatever leaf cell it was given
   * - K27, K28
     - K25 with buf cells kept from the builder; K28 also clusters of 40 within 150 um for the gates' trees
     - 3.23, 3.15
     - 3.21, 3.12
     - 3.42, 3.37
     - 0.21, 0.24
     - 8.18 mW, 64.19 mW (K27); 8.27 mW, 64.36 mW (K28)
     - Now 1,136 clkbuf_16
   * - K29
     - Release 1.2's step with no copies of gates (as R19)
     - not measured
     -
     -
     -
     - 5.96 mW, 62.26 mW
     - 918 buffers of three sizes, gates sized down; setup 0.09 ns at global routing
   * - K30
     - K27 with no copies of gates
     - 3.54
     - 3.46, 0.39
     - 4.31, 0.59
     - 0.86
     - 7.57 mW, 63.73 mW
     -
   * - K31, K32
     - K27 with clkbuf_16 barred from the gates' trees (K32 also without copies)
     - 3.31, 3.67
     - 3.28, 3.60
     - 3.52, 4.25
     - 0.24, 0.65
     - 7.99 mW, 64.60 mW (K31); 8.15 mW, 64.24 mW (K32)
     - Still 1,063 clkbuf_16: the build of the trees from the taps resized the gates' trees
   * - K33
     - K31 with the gates' trees held while the trees above are built
     - 3.27
     - 3.25, 0.34
     - 3.44, 0.40
     - 0.19
     - 6.84 mW, 62.86 mW
     - 1,121 clkbuf_8 in the gates' trees; the gated part of the tree falls from 3.3 to 2.25 mW
   * - K34
     - K33 with clkbuf_16 allowed in the gates' trees
     - 3.49
     - 3.51, 0.27
     - 3.34, 0.17
     - -0.17
     - 8.14 mW, 64.14 mW
     -
   * - K35, K36
     - K33 with clkbuf_16 barred from the trees above the gates too (K35), or copies at 600 um (K36)
     - 3.75, 3.49
     - 3.79, 3.51
     - 3.35, 3.30
     - -0.44, -0.21
     - 6.66 mW, 62.71 mW (K35); 6.81 mW, 63.28 mW (K36)
     - Both later in the west
   * - K37
     - K33 with ``repair_clock_tree -max_skew 0.25 -no_timing`` after the build
     - 3.27
     - 3.25, 0.34
     - 3.44, 0.40
     - 0.19
     -
     - The same layout: the repair kept no round
   * - R28
     - The project at K33's settings (its final DEF equal to K33's byte for byte); sign-off ``--only
       slack,clocks,electrical`` and ``--only power``
     - 3.27
     - 3.25, 0.34
     - 3.44, 0.40
     - 0.19
     - 6.84 mW, 62.86 mW
     - Slack, clocks, electrical and power PASS; setup 0.92 ns, hold 0.092 ns

The ECO stage on R28 (E28, ``make eco-layout eco-count``): 358 instances added, none moved, 55 removed; loop
stages 0.473 ns (A) and 0.380 ns (B).

After the release build
-----------------------

K38 to K43 start from release 1.3's flow (K33's settings) after R29, from the reading of the clock paths of
R29's layout at ss_100C_1v60 with sign-off's rules: the root buffer drives 0.357 pF (the wire of about 1 mm
to the trunk's first buffer and to the west tree's three first buffers, which the builder spread over 600 um
in y), its far end sees a 0.64 ns edge, and the west tree's first buffers take 0.54 to 0.60 ns; below each
gate, a root buffer with five to eight loads adds a stage of about 0.32 ns. No run meets a target, none is
in the release, and the ECO was not applied to any of them. The combinational cells took 0.5 to 0.6 mW more
in each measured than in K33, whose cause was not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Mean
     - West, spread
     - East, spread
     - Offset
     - Clock power, total
     - What it showed
   * - K38
     - K33 with a second ``clkbuf_16`` root at the pin that drives the west tree's first buffers, so that
       the first root drives the trunk alone
     - 3.24
     - 3.25, 0.33
     - 3.21, 0.41
     - -0.04
     - 6.81 mW, 63.36 mW
     - The west root's net keeps 0.313 pF, its own wire, so the west is as before; the trunk, relieved of the
       west's load, brings the east 0.23 ns earlier and the spread over all to 0.41 ns. The pin's edge
       slows from 0.20 to 0.27 ns with two loads
   * - K39
     - K38 with clusters of at most 40 registers within 150 um in the gates' trees
     - 3.28
     - 3.29, 0.32
     - 3.22, 0.26
     - -0.07
     - 6.79 mW, 63.32 mW
     - Spread over all 0.35 ns, for 0.04 ns more mean insertion
   * - K40
     - K38 with a root buffer under a gate removed where it drives at most eight buffers (four before); the
       gates are sized for the extra loads by the step's design repair, as before; sign-off ``--only
       power,slack,clocks,electrical``
     - 3.15
     - 3.15, 0.32
     - 3.20, 0.33
     - 0.05
     - 6.84 mW (5.73 and 1.11), 63.36 mW
     - 159 root buffers removed (92), 6.3 cells from the pin to a register (6.9); spread over all 0.33 ns;
       slack, clocks and electrical PASS, setup 1.41 ns, hold 0.097 ns. Larger gates take what the buffers
       gave back
   * - K41
     - K40 with at most sixteen buffers
     - 3.39
     - 3.42, 0.34
     - 3.15, 0.32
     - -0.27
     -
     - A gate with up to sixteen loads is slower than the buffer it replaces
   * - K42
     - K33 (one root) with at most eight buffers, as K40; sign-off ``--only power,slack,clocks,electrical``
     - 3.08
     - 3.06, 0.31
     - 3.25, 0.32
     - 0.19
     - 6.84 mW (5.73 and 1.11), 63.46 mW
     - The lowest mean of the trunk runs; slack, clocks and electrical PASS, setup 1.32 ns, hold 0.095 ns.
       Against K40, the west is 0.09 ns earlier: K38's second root slowed the pin's edge and the west root
       kept its load, so the second root helps only the east
   * - K43
     - K42 with no stage at any east tap (one at east 1 and east 3 before)
     - 3.11
     - 3.10, 0.31
     - 3.28, 0.69
     - 0.19
     -
     - East 1 came to 3.03 ns, but the second and third bands (x 2,500 to 4,000 um) to 3.58 ns: the stages
       hold the bands together, as in K23

What stays missed
-----------------

The targets of mean insertion (3.0 ns), spread (0.30 ns) and clock power (6.0 mW) are missed at R28 with
3.27 ns, 0.57 ns and 6.84 mW, after the attempts above, and stand in ``signoff/pending``:

- Insertion: the mean rests on the west group, 5,574 of the 6,225 registers, at 3.25 ns. Along a typical
  west register's clock at ss (R29): the pin 0.14 ns, the root buffer and its wire of about 1 mm 0.67 ns,
  two or three buffers above the gate 1.1 to 1.4 ns, the first of them 0.54 to 0.60 ns behind the slow edge
  at the far end of the root's wire, the gate 0.30 ns, and three ``clkbuf_8`` below it about 0.97 ns. A
  second root for the west (K38) left its wire and its edge as they were; a tap buffer at the west cluster
  adds a stage of about 0.2 ns more than it saves (K1). Removing the gates' root buffers up to eight loads
  (K42) brought the west to 3.06 ns and the mean to 3.08 ns, for 0.6 mW more in all. The east groups, 2.3 to 4.4 mm from the pin,
  arrived about 3.4 ns however the trunk was spaced (K2 to K4, K13 to K18, K21 to K24) until the trunk's
  root drove the trunk alone (K38, 3.21 ns), and sign-off holds the port registers within 0.5 ns of their
  mean, some of them in the east groups (R26).
- Spread: each tap's tree is balanced by the tree builder alone, within 0.34 and 0.40 ns, and the bands'
  stages are whole buffers of about 0.25 ns. The lowest over all, 0.33 ns, came with K40, where the east
  and the west are within 0.05 ns of each other.
- Power: the full-rate part of the tree, from the pin to the 277 gates and the 87 registers without a gate,
  takes 3.6 mW, and fewer gate copies left the trees behind the gates deeper and the west later (K30, K32,
  K36).
