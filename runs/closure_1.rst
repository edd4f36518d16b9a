Closing the layout misses
=========================

R3 took the R1 netlist (*First routed pass*) through the same stages with four changes to placement
repair, the clock tree step, the corners and global routing, and then ran the whole sign-off on eight
cores. Its verdict was::

   SIGNOFF OPEN cocoa_exc (not signed off): 28 passed; open: record; not applicable: lock, frozen,
   rebuilt, levels, faults

``lock`` was not applicable only because the scratch tree had no lock folder beside it. ``record`` is
open until the figures are written with ``--record``.

Causes
------

The kick corridor and the fabric end are placement regions, and the legalizer keeps every cell outside a
region unless the cell is in the region's group. Port buffers, clock buffers and repair buffers are made
after global placement and join no group, so each one that belonged inside a region was put at its edge.
In R1 the buffer of ``filter_kick[9]`` stood at x 1,010 um for a pin at x 743 um, the AHB port buffers at
x 408 um for pins on the west edge (x 5.5 um), and the leaves of ``in_kick_q`` at the corridor's east edge. The root
of the subtree below ``u_regs.g_gain[17].u_cg_gain`` was put there too, 510 um from its gate. These far
cells explain most of the R1 misses. The AHB port buffers only added delay, so setup repair removed them.
The leaves of ``in_kick_q`` came 0.72 ns after the mean arrival. The hclk leaves drove up to 26 registers
over 400 um of wire, and setup repair sized the gain gate down to ``sdlclkp_1`` at the end of its wire.

Two further misses showed up once the regions were gone. First, the flow's timer leaves nets that case
analysis holds alone, so repair never mended the ``test_mode`` tree into the test enables of the 542 clock
gates (the synthesized gates and the copies that the tree builder made). Sign-off measured it, and without
the repair described below the trial gave::

   slew/func/ss_100C_1v60: 645 pins over; worst u_limiter.u_cg_sum.u_cell/SCE 3.778 ns (at most 0.75)

Second, the bunch reset's input buffer now stands at its pin, and the path into the reset synchronizer
became short enough to fail a check that only scan shift has, because functional mode takes no hold check
from ``bunch_rst_n``::

   removal/shift/ss_100C_1v60: -0.42656 ns (at least 0), bunch_rst_n to u_reset_sync.stage1$_DFF_PN0_/RESET_B

Fixes
-----

- Placement repair drops the regions before it buffers the ports, because global placement has already
  put the units in place. It then keeps every port buffer from later removal with ``set_dont_touch``.
- The clock tree step sizes the clock gates with ``repair_design`` right after the tree is built, keeps
  them at that size, and runs ``repair_design`` again after setup repair for the enables.
- Every stage after placement times both modes at the slow and the fast corner (four scenes), so that hold
  repair also covers the paths of scan shift.
- Global routing lifts the case analysis of ``test_mode`` and ``scan_en`` in both modes while
  ``repair_design`` runs, and sets it again afterwards. That call repaired 59 nets with 97 slew violations.
  The same call after the tree found nothing to repair on placement estimates, so it runs only on the
  global routes.

No limit, constraint or exception was changed. Once the regions were gone, the tree builder's own
balance brought the register arrivals within 0.30 ns, and no trim of single leaves was needed.

Results
-------

Figures are from the sign-off reports, at ss_100C_1v60 unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Item
     - R1
     - R3
   * - Pins over the slew limit of 0.75 ns
     - 655, worst 2.00 ns at the gain table's clock gate
     - 0, worst 0.48 ns at an SRAM address pin
   * - Pins over the slew limit at tt and ff
     - 2 and 2, worst 1.20 and 0.81 ns
     - 0 and 0
   * - Pins over their capacitance limit
     - 1, 133.1 fF against 98.9 fF
     - 0
   * - Ports without a buffer
     - 21
     - 0
   * - Port register skew to the mean, func, bunch_clk (ns)
     - 0.72 (ss), 0.41 (tt), 0.24 (ff)
     - 0.11 (ss), 0.05 (tt), 0.03 (ff)
   * - Port register skew to the mean, shift, bunch_clk (ns)
     - 1.88
     - 0.18
   * - Port register skew to the mean, func, hclk (ns)
     - 0.31
     - 0.02
   * - Clock pin slew at tt_025C_1v80
     - 161.9 ps, 86 pins over 150 ps
     - 119.2 ps, none over
   * - Mean bunch_clk arrival and spread of the registers (ns)
     - 5.26 and 2.13
     - 5.01 and 0.30
   * - Worst setup slack (ns)
     - 1.54
     - 1.80
   * - Worst hold slack, ff (ns)
     - 0.067
     - 0.088
   * - Worst removal slack, shift (ns)
     - 0.27
     - 0.26
   * - Placed cells and cell area
     - 50,853 and 550,498 um2
     - 50,689 and 550,955 um2
   * - Power and clock power (mW)
     - 96.7 and 8.1
     - 97.4 and 8.5

DRC, LVS, antennas, the grid, static drop (0.85 mV) and every other check passed as in R1. Global
routing left 920 gcell edges over the adjusted capacity, none over the real one, and detailed routing
ended with no marker. The flow from synthesis to GDS took 80 seconds and the whole sign-off 30 minutes.

R4: the current pin order and scan ends
---------------------------------------

R3 was laid out before the north and south pins were spread over the corridor in the neighbours' order
and before every chain ended on a reset flop. R4 repeated R3's flow with both changes, and
``--only slack,electrical,clocks`` passed: 1.06 ns of setup slack, 0.084 ns of hold at ff, port register
skew 0.07 ns in func and 0.13 ns in shift, and 110.2 ps of clock pin slew at typical. The whole sign-off
was not run on R4.

Notes
-----

The tree builder moves and copies the trunk buffers that the clock tree step places. In R3 the root
buffer stood at x 1,389 um rather than at the pin in the middle of the west edge, as in R1 it stood at
x 1,152 um. The arrivals meet every limit, but the trunk is not the one drawn in the clock plan.
