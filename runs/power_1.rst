Power at the SRAM clocks
========================

Release 1.1 signs both revisions off at 97.3 mW (base, R12) and 90.9 mW (ECO,
E14) on the workload. Release 1.2 brings them to 70 and 65 mW at most with the
same function, outline, bench and limits. Runs R14 to R22 and E16 to E22 build
the base and the ECO with the SRAMs' clocks gated and the SRAMs derated per
corner, and R23 to R25 and E23 to E25 sign both off for release 1.2. Power
is sign-off's figure on the workload run (``--only power``), and the table of
parts is ``python3 scripts/power_breakdown.py RUN_FOLDER``, which adds up the
sign-off run's instance table and fails if the parts miss the run's total by
0.1 mW or more.

Where the power went in release 1.1
-----------------------------------

From the sign-off report of R13 (``signoff run --release`` on the layout of
R12, commit 96d5470):

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Of which Liberty
   * - Each of the seven history banks
     - 9.45
     - 4.45
   * - Mask SRAM
     - 8.02
     - 3.02
   * - SRAMs together
     - 74.15
     - 34.15
   * - Clock tree buffers
     - 6.65
     -
   * - Clock gates
     - 1.74
     -
   * - Sequential cells
     - 5.30
     -
   * - Combinational cells
     - 9.47
     -
   * - Total
     - 97.31
     -

The SRAMs take 74.15 mW: 40 mW of the specification's 5 mW per macro and
34.15 mW from their Liberty. Of a bank's 4.45 mW, 4.43 mW is internal power at
its clock pins: the view gives clk0 and clk1 13.81 pJ for each rising and each
falling edge whatever the chip select, and 4 x 13.81 pJ at 80.16 MHz is
4.43 mW. The mask SRAM's view gives 9.39 pJ an edge (3.01 mW). Switching at
the data pins is 1 to 4 uW a macro. The reading that 40 of the macros' power
is the specification's and nearly all the rest their clock pins holds. The
clock gates are the 150 gates of the RTL and 475 copies that the tree builder
makes of them (1.28 mW of the 1.74); the tree's buffers before any gate take
4.44 mW and those behind the gates 2.13 mW.

R14: the SRAMs' clocks gated
----------------------------

Commit dce9e36 ties each macro's clk1 low and clocks clk0 through its own
clock gate, opened a clock ahead in the clocks that select the macro. The
placement step puts each gate at the east end of the row at its macro's
clock pin, 2.3 to 2.8 um from it. With the constraints of release 1.1,
sign-off's power check on this layout read 63.86 mW, and setup 0.97 ns at
ss_100C_1v60 (``--only power,slack,clocks,electrical,sdc``; sdc and clocks
stopped on a constraints file edited during the run). The worst path was the
limiter's multiplier, 0.9 ns longer in its data than in R12: the placement had
moved with the netlist. The clock tree step still found two select leaves
within 150 um of the ECO room.

R15: the derates per corner
---------------------------

With the SRAM derates of *Cocoa-EXC physical plan*, *Macro derates at the
corners*, the placement moved again, and the clock tree step stopped: no leaf
that clocks the stage register ``sel_q`` lay within 150 um of the room. The
register stood 200 um south of it, at y 281 to 322 um. The room is a fixed box
chosen where the register landed in R9, and nothing held the register there.

R16 and E16: the stage register guided to the room
--------------------------------------------------

Global placement now puts ``sel_q`` in a soft region 40 um around the room.
The register landed around it (x 661 to 763, y 432 to 582 um) and the tree
step found three select leaves. The placer spent about 180 iterations at an
overflow of 0.28 with the region, where it had none without (a trial of the
same placement without the region, and one without the gates held in place,
showed which). Setup at the end of the flow was 0.80 ns, and the limiter's
loop kept 1.12 ns at its stage register, against 1.65 ns in R12 (same paths,
0.56 ns longer in their data). The ECO (E16) then found 814 cells under the
0.25 ns loop margin, added 865 buffers, far past its limit of 400, and still
missed: stage A -0.28 ns, stage B -0.07 ns at global routing. The run was
stopped there. The ECO adds about 1.3 ns to each stage (E13), so the base's
loop has to keep that much and more, wherever the placement puts it.

R17 and E17: headroom on the loop
---------------------------------

Placement and the two setup repairs (after the tree and at global routing)
now time the paths into the loop's stage registers against the period less
1.7 ns, by a ``set_max_delay`` on those registers in those sessions alone; the
constraints of sign-off are unchanged. The base's loop kept 2.17 ns (stage A)
and 2.23 ns (stage B) after routing, but the worst path, the multiplier, fell
to 0.53 ns in the flow (0.76 ns at sign-off): repair to zero slack on
estimated wires had left its full adders at the smallest size, where R12's
had needed upsizing. Sign-off: 63.49 mW, hold 0.095 ns; sdc and clocks
passed with the derates per corner. The ECO (E17) kept its stages at 0.49 and
0.31 ns at global routing with 58 loop buffers.

R18 and E18: a setup margin on the repairs
------------------------------------------

Both setup repairs now aim at 0.5 ns everywhere, and the loop's headroom is
counted from that margin (1.7 ns in all). Setup at the end of the flow came to
1.39 ns; sign-off read 1.545 ns at ss_100C_1v60 and 0.095 ns of hold, with
64.23 mW (0.75 mW for the margin's sizing). The ECO (E18) kept its stages at
0.98 (A) and 0.43 ns (B) at global routing; its repair added 84 cells and
resized 25, and the loop repair resized 25 cells and added 9 buffers.

.. list-table::
   :header-rows: 1

   * - Part, R18
     - mW
     - Of which Liberty
   * - Each of the seven history banks
     - 5.18 to 5.24
     - 0.18 to 0.24
   * - Mask SRAM
     - 5.21
     - 0.21
   * - SRAMs together
     - 41.65
     - 1.65
   * - Clock tree buffers
     - 5.79
     -
   * - Clock gates
     - 1.86
     -
   * - Sequential cells
     - 5.35
     -
   * - Combinational cells
     - 9.58
     -
   * - Total
     - 64.23
     -

The SRAM paths at the corners, from ``scripts/macro_paths.tcl`` on each
layout with sign-off's parasitics of that corner (worst slack, ns). The second
column times the release 1.1 layout with release 1.2's derates, so the
derates' share shows apart from the layout's:

.. list-table::
   :header-rows: 1

   * - Check
     - R13, release 1.1 constraints
     - R13, derates per corner
     - R18
     - R23, release 1.2
   * - Setup into the SRAMs, ss_100C_1v60
     - 2.456
     - 2.400
     - 2.671
     - 2.552
   * - Setup from the read data, ss_100C_1v60
     - 3.686
     - 3.511
     - 3.771
     - 3.873
   * - Hold into the SRAMs, ff_n40C_1v95
     - 0.199
     - 0.199
     - 0.267
     - 0.276
   * - Hold from the read data, ff_n40C_1v95
     - 6.443
     - 6.369
     - 6.349
     - 6.334
   * - Setup at the SRAM clock gates, ss_100C_1v60
     - no gates
     - no gates
     - 8.847
     - 8.772
   * - Hold at the SRAM clock gates, ff_n40C_1v95
     - no gates
     - no gates
     - 0.343
     - 0.344

E18 on R18 then showed a miss that the stage report does not: sign-off's
clocks check on the ECO's layout read 207 ps of clock-pin slew at tt at
``sel_q[5]`` (limit 150 ps). The tree builder had made only three select
leaves at the room, so each took 11 new flops, where the plan's budget is
seven a leaf on clkbuf_8.

R19 and E19: clock gates not copied
-----------------------------------

The next largest part after the SRAMs' fixed 40 mW is the clock network
(7.65 mW in R18), and of it the 475 copies of clock gates that the tree
builder makes (1.28 mW in R13) are clocked in every clock. R19 built the tree
of R18's placement without copying gates, in a copy of the project: 158 gates
in place of 651, 151 mm of clock wire in place of 138. Sign-off
(``--only power,slack,clocks,electrical``): 62.23 mW, of which 5.48 mW in
the tree and 0.47 mW in the gates (5.95 mW of clock, against 7.65), setup
1.69 ns, hold 0.091 ns, clock slew 109 ps, all four checks PASS. Its ECO (E19)
kept its stages at 0.99 and 0.53 ns with 304 instances, but the tree had only
two select leaves at the room, and sign-off's clocks check read 232 ps at the
new flops.

R20 to R22 and E20 to E22: five select leaves
---------------------------------------------

The clock tree step now splits the select leaf with the most sinks until five
leaves clock the stage register near the room (*Cocoa-EXC physical plan*,
*Headroom for the ECO*).

- R20 (gates not copied, five leaves on clkbuf_8): 61.94 mW, setup 1.438 ns,
  hold 0.092 ns at sign-off. Its ECO (E20) took 405 instances, five past the
  limit, with 154 loop buffers. With the loop repair sizing first (a new
  size does not count against the limit), 371 instances, but stage B kept
  only 0.308 ns. The new flops launch stage B from the select leaves, and the
  sum registers that end it are clocked 0.57 ns earlier.
- R21 (gates not copied, leaves on clkbuf_16, which clocks the select leaves
  earlier): setup at the end of the flow fell to 0.21 ns, on the reset's way
  from the synchronizer into the noise scaler's entry gate. Without copies
  the gates sit high in the tree, so their enables get 1 to 2 ns less time,
  and that path had read 2.05 ns in R20 with no change of its own. Not
  copying the gates saves 1.7 to 2.0 mW but leaves the gates' enables at the
  mercy of the placement, so the tree keeps its copies.
- R22 (copied gates, five leaves on clkbuf_16): 63.67 mW, setup 1.159 ns,
  hold 0.098 ns, clock slew 109 ps at sign-off; slack, electrical, clocks and
  power PASS. Its ECO (E22) with the loop repair at 0.25 ns kept stage B at
  0.257 ns with sizing alone. At 0.35 ns, the plan's guard and 0.05 ns more,
  the stages kept 0.482 and 0.410 ns with 78 loop buffers and 325 instances
  added, and sign-off read 0.472 ns of setup, 0.098 ns of hold and 117 ps of
  clock slew at the new flops (clocks, slack and electrical PASS).

A derate under 1 on the SRAMs' hold checks, which alone would tighten their
negative hold, was tried once in a copy of the constraints: sign-off's sdc
check failed it ("-early -cell_check: the derate helps, by 10%"), so hold
checks keep the view's values.

R23 and E23: both revisions from a clean checkout
-------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at 418a344 in a fresh clone with an
empty build folder, on eight threads, in 68 minutes. The base's DEF came out
the same byte for byte as R22's in the working checkout, and the ECO's as
E22's.

::

    SIGNOFF PASS cocoa_exc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: own checks check-floorplan scan-sim xcheck measure pins-check, status 0
    count_eco: PASS, 325 instances added and moved, limit 400
    SIGNOFF PASS cocoa_exc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    eco-own-checks: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure, status 0
    signoff: base and ECO revisions, status 0

Both ECO proof steps were decided (EQUIVALENT), every scan chain returned its
pattern at its stitched length (chain 1 of the ECO at 921), and the pin
orders equal those in ``doc/pins``. The mutants check passed in both
revisions with survivors 3 and 93 (*Testbench*, *Mutants that survive*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, R23 (release 1.1, R12)
     - ECO, E23 (release 1.1, E14)
   * - Power on the workload
     - 63.67 mW (97.31 mW)
     - 57.75 mW (90.94 mW)
   * - Setup slack at ss_100C_1v60
     - 1.159 ns (1.824 ns)
     - 0.472 ns (0.420 ns)
   * - Hold slack at ff_n40C_1v95
     - 0.098 ns (0.090 ns)
     - 0.098 ns (0.090 ns)
   * - Loop stages at global routing
     -
     - 0.482 and 0.410 ns (0.396 and 0.419 ns)
   * - Clock-pin slew at tt_025C_1v80, worst register
     - 109 ps (114 ps)
     - 117 ps at a new flop (127 ps)
   * - ECO instances
     -
     - 325 added, 0 moved, 57 removed, 0 resized (352, 0, 87, 0)
   * - Cell area
     - 539,057 um2 (557,950 um2)
     - 541,690 um2 (560,988 um2)
   * - Static IR drop, worse rail
     - 0.47 mV (0.85 mV)
     - 0.47 mV (0.85 mV)

By part, from ``scripts/power_breakdown.py`` on each run's instance table:

.. list-table::
   :header-rows: 1

   * - Part
     - Base, R23
     - ECO, E23
   * - Seven history banks (35 mW of them the specification's)
     - 36.43 mW
     - 36.43 mW
   * - Mask SRAM (5 mW of it the specification's)
     - 5.21 mW
     - 5.21 mW
   * - Clock tree buffers
     - 5.83 mW
     - 5.85 mW
   * - Clock gates
     - 1.86 mW
     - 1.86 mW
   * - Sequential cells
     - 5.35 mW
     - 5.04 mW
   * - Combinational cells
     - 8.98 mW
     - 3.35 mW
   * - Total
     - 63.67 mW
     - 57.75 mW

The ECO's combinational power is 5.6 mW lower than the base's. Its
multiplier takes the noise alone where the base's takes the feedback kick
plus the noise; the cause was not traced further.

R24 and E24: the release runs
-----------------------------

``signoff run --release`` at 35193d7, on R23's and E23's layouts in the same
checkout (35193d7 changes no input of the build), one after the other, in 69
minutes together:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cocoa_exc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cocoa_exc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure equals R23's and E23's: 63.67 and 57.75 mW, setup 1.159 and
0.472 ns, hold 0.098 ns, clock slew 109 and 117 ps.

R25 and E25: make signoff at the release commit
-----------------------------------------------

``make signoff`` at 35193d7 in a fresh clone with an empty build folder and
an empty HOME, without ``--record``, so that the record check compares both
revisions with R23's and E23's record, in 73 minutes. The base's DEF is
R23's byte for byte.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cocoa_exc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: own checks check-floorplan scan-sim xcheck measure pins-check, status 0
    SIGNOFF PASS cocoa_exc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    eco-own-checks: eco-count eco-check-macros eco-check-floorplan eco-pins-check eco-scan-sim eco-xcheck eco-measure, status 0
    signoff: base and ECO revisions, status 0

Both ECO proof steps were decided (EQUIVALENT).
