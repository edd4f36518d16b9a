Re-planning the ECO's loop
==========================

Run E1 showed that the feedback kick's 18-bit addition does not fit stage A
after the product select. Runs E3 to E7 tried the directions that the review
of F4 named, each judged at global routing with ``ECO_STOP=groute`` (about
20 s on four threads), and E4 was routed to the end. Slack is at
ss_100C_1v60 on the global routes, from ``eco/stage_report.tcl``.

E3: half sums in stage A, carries in stage B
--------------------------------------------

On R7's layout, stage A formed the half sum and the half carry of each bit
(one gate after the select), held in ``sel_q`` and 17 new flops, and stage B
resolved the carries in a five-level prefix ahead of the saturation. The
cones came from the ECO netlist. The patch of this run was replaced by E4's
and is not kept.

.. list-table::
   :header-rows: 1

   * - Variant
     - Stage A
     - Stage B
     - Cells added by repair
   * - Cells aimed at the mean of their neighbours
     - -0.85 ns
     - -1.05 ns
     - 87
   * - Stage A's cells aimed at the ``sel_q`` of their bit, repair free to rebuild logic
     - 0.41 ns
     - -0.50 ns
     - 395
   * - The same with the narrow repair and the loop's cells sized
     - 0.09 ns
     - -0.90 ns
     - 51

The first variant put the half-sum cells between ``f_q`` and ``sel_q``, and
the late product nets then drove long wires through slew buffers. The
second met stage A but its repair added 395 cells, over the limit on its
own. In stage B the new flops landed up to 50 um from their aims, shared
one leaf six at a time (0.41 ns of clock slew at the flop, 1.03 ns
clock-to-output), and the small cells of the prefix drove long wires::

   u_limiter.sel_carry_q[3]$_DFF_P_/CLK (sdfxtp_4)   slew 0.41      5.55
   u_limiter.sel_carry_q[3]$_DFF_P_/Q                        1.03  6.58
   ...
   u_limiter._28957_/X (o31a_1)                               0.67  9.15
   u_limiter.sum_q[10]$_DFF_PP0_/D                   slack  -0.50

E4: pair generate and propagate in stage A
------------------------------------------

The kick is early, so stage A can form the generate and propagate of each
bit pair as well, two gates after the select, and stage B needs only three
prefix levels to the carry into bit 15. This is the committed patch
(``kick_split`` and ``kick_adder``), on the base of R8. New flops are now
shared out evenly over the select gate's leaves, at most four on each.

.. list-table::
   :header-rows: 1

   * - Cones
     - Stage A
     - Stage B
     - Farthest from aim
     - Cells added by repair
   * - From the ECO netlist (committed)
     - -0.59 ns
     - -0.51 ns
     - 85 um
     - 115
   * - Synthesized alone at 1.5 ns, for delay
     - -0.66 ns
     - -0.86 ns
     - 85 um
     - 113
   * - Synthesized alone at 1.2 and 1.8 ns
     - -0.94 ns
     - -1.31 ns
     - 85 um
     - 113

Synthesized alone, the cones were no faster: synthesis estimated 1.4 ns for
stage B's prefix between registers, against 1.2 ns planned, and the
layout lost more than that to placement. The committed variant was routed
to the end in 2 minutes with no router violation. ``make eco-count``
counted 303 instances added, 0 moved, 137 removed and 0 resized (limit 400
on added and moved).

E5: room for the ECO in the base
--------------------------------

Two ways of keeping room in the base beside the loop were tried on copies of
R8's flow, each rebuilt from placement (about 2 minutes):

.. list-table::
   :header-rows: 1

   * - Room kept in the base
     - Base stage A
     - Base stage B
     - ECO stage A
     - ECO stage B
     - Farthest from aim
   * - None (R8)
     - 1.46 ns
     - 1.85 ns
     - -0.59 ns
     - -0.51 ns
     - 85 um
   * - One site on each side of the 2,900 to 3,600 loop cells
     - 1.14 ns
     - 1.52 ns
     - -0.78 ns
     - -0.86 ns
     - 60 um
   * - 28 sites beside each ``sel_q`` flop and 8 beside its gates
     - 0.47 ns
     - 0.94 ns
     - -0.68 ns
     - -0.82 ns
     - 15 um

Single free sites between the loop's cells take no ECO cell, since every
cell of the cones is wider. Room beside the stage register did place the
ECO's cells within 15 um, but it spread the base's own loop, whose stages
lost 1.0 and 0.9 ns. Neither was kept, and the base flow is R8's.

E6: cones built from kit cells at the planned depth
---------------------------------------------------

The cones of the ECO netlist were deeper than planned (stage B six levels
from a pair register to a sum bit, where the plan has four), so a
throw-away generator built both from ``xor2_2``, ``and2_2`` and ``a21o_2``
cells at the planned depth: two levels in stage A and four (five for bit 17)
in stage B. A bit-level simulation of the two cones matched ``p + f`` modulo
2^18 on 3,000 random pairs. On R8's base:

.. list-table::
   :header-rows: 1

   * - Variant
     - Stage A
     - Stage B
     - Cells moved
   * - Cells held in place
     - -0.54 ns
     - -1.33 ns
     - 0
   * - Cells within 6 um of each new flop's aim free to move
     - -0.47 ns
     - -0.90 ns
     - 49
   * - Cells within 12 um free to move
     - -0.35 ns
     - -0.83 ns
     - 128

The shallower cones saved gate delay but each ``a21o_4`` drove a long wire
(0.5 ns a level), and the new flops launched stage B late: their clock pins
saw 0.63 ns of slew and an arrival 0.66 ns after ``sel_q``'s, for 1.02 ns of
clock-to-output::

   u_limiter.sel_generate_q[10]$_DFF_P_/CLK (sdfxtp_2)  slew 0.63      6.01
   u_limiter.sel_generate_q[10]$_DFF_P_/Q                        1.02  7.03
   u_limiter.kick_b_18/X (a21o_4)                                0.52  7.55
   ...
   u_limiter.kick_b_77/X (xor2_4)                                0.50  9.64
   u_limiter.sum_q[17]$_DFF_PP0_/D                       slack  -1.33

Freeing the cells around the flops' aims moved them closer, at the price of
49 to 128 moved cells, and stage B still missed by 0.8 ns. The generator was
not kept.

E7: room at the stage register, compact cones, near leaves
----------------------------------------------------------

The runs above show where the time goes: cells far from their aims, slew
buffers on the long nets, and new flops clocked from leaves half a
millimetre away. E7 mends each cause, on a base (R9) whose global
placement keeps a 48 x 72 um box at the stage register free (a hard
blockage during global placement only, opened again before repair). The
base's loop keeps 1.70 and 1.73 ns there, against 1.46 and 1.85 ns in R8.
Then, on R9:

.. list-table::
   :header-rows: 1

   * - Change, cumulative
     - Stage A
     - Stage B
   * - The E4 stage, on a base with a 36 x 54 um box instead (base loop 1.69
       and 1.81 ns)
     - -0.22 ns
     - -0.40 ns
   * - sel_q moved into the room as well (18 moved)
     - -0.04 ns
     - -0.33 ns
   * - New flops on the select leaves whose drivers lie within reach (they
       went to the south edge before)
     - -0.03 ns
     - -0.02 ns
   * - Stage A's cone built from kit cells, two gates deep (E6's generator)
     - 0.37 ns
     - 0.06 ns
   * - The loop's cells under 0.1 ns sized and buffered after the ECO's
       repair
     - 0.23 ns
     - 0.17 ns
   * - sel_q left in place, at most seven new flops a leaf, scan enable
       buffers of their own, fed from flops' enable nets other than
       sel_q's (committed)
     - 0.26 ns
     - 0.18 ns

Sizing and buffering the loop at a margin of 0.2 ns reached 0.27 and 0.33
ns, but with 202 buffers, over the instance limit; 0.35 ns took 374.
Putting the propagate registers on the ungated clock, where leaves have
room, moved their capture a gate's delay earlier and cost stage A 1.1 ns.

The committed stage routes in 33 s with no router violation and adds 256
instances (none moved, 131 removed). The sign-off command's extraction
gives the ECO layout 0.28 ns of setup and 0.074 ns of hold slack, and the
electrical check passes once the enable buffers are fed from nets other than
``sel_q``'s (0.76 ns of enable slew against 0.75 ns before). Fed at first
from clock gates' SCE pins, which carry ``test_mode``, three of the buffers
left 24 flops off ``scan_en``: the floorplan check and the final-netlist
proof both caught it, and the buffers now take flops' enable nets only. Two limits
still fail: the five select leaves, with seven new flops each,
reach 180 ps of clock slew at the typical corner (limit 150 ps), and the
loop stages keep less than the 0.3 ns at global routing that the plan asks.

E8: the ECO revision's recorded sign-off
----------------------------------------

E8 is the ECO revision as ``make signoff`` builds it from a clean checkout
on R9's base, judged with ``--record``. Feeding the enable buffers from
flops' enable nets only (a clock gate's SCE pin carries ``test_mode``)
took the stage to 256 instances, and the buffer and net names were set
apart after the frozen check could not read a netlist in which both were
called ``u_limiter.eco_scan_enable_0``. The verdicts and figures are in
the release notes. Two limits fail:

- 212 ps of clock slew at tt_025C_1v80 on the five select leaves (41 pins,
  limit 150 ps);
- 0.766 ns of slew on the scan enable net that feeds one enable buffer
  (24 pins, limit 0.75 ns). Feeding the buffers one level up the enable
  tree took another net to 0.77 ns, and a 10% slew margin in the ECO's
  repair to 0.83 ns: the repair does not see the enable nets' slew, since
  ``scan_en`` is held by case analysis. Neither change was kept.

What limits the loop
--------------------

The select gate has five leaves within reach of the stage register, all
clkbuf_4 with two to five sinks, and the frozen tree may not gain a buffer.
Thirty-two new flops on them exceed the clock slew limit, and fewer flops
would need the propagate terms formed in stage B, a level deeper. Each
stage keeps between 0.26 and 0.18 ns at global routing, against 0.3 ns in the plan, because every buffer
that would add more counts against the limit of 400.
