First whole sign-off
====================

The sign-off command ran on the R1 layout (*First routed pass*) with every check, on eight cores, in 26
minutes. Its verdict was::

   SIGNOFF FAIL cocoa_exc (not signed off): 26 passed; failed: structure, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - func
     - ss_100C_1v60
     - 1.542
     - 0.266
   * - func
     - tt_025C_1v80
     - 4.641
     - 0.136
   * - func
     - ff_n40C_1v95
     - 4.914
     - 0.067
   * - shift
     - ss_100C_1v60
     - 9.215
     - 0.266
   * - shift
     - tt_025C_1v80
     - 10.787
     - 0.136
   * - shift
     - ff_n40C_1v95
     - 11.395
     - 0.067

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - DRC (KLayout deck) and router markers
     - 0 and 0
   * - LVS
     - 11 of 11 items passed
   * - Static drop on VDD and VSS
     - 0.85 mV and 0.72 mV (0.05% and 0.04%), fed over the met5 pin shapes
   * - Power, with 5 mW for each SRAM
     - 96.7 mW, of which 74.1 mW macros and 8.1 mW clock
   * - Placed cells and cell area
     - 50,853 and 550,498 um2
   * - Clock latency and skew, bunch_clk at ss_100C_1v60
     - 5.26 ns and 2.13 ns
   * - Clock pin slew at tt_025C_1v80
     - 161.9 ps

The drop is that of a grid fed at every met5 pin shape, which is how the top level feeds the block.

Failures and causes
-------------------

``structure`` failed on ``ahb_htrans[0]``, which the RTL never reads, because the subordinate treats SEQ
and NONSEQ alike. It is now listed under ``[[allow]]``, and ``--only structure`` passes.

``electrical`` failed on one clock gate, ``u_regs.g_gain[17].u_cg_gain``::

   slew/func/ss_100C_1v60: 655 pins over; worst clkbuf_0_u_regs__0020_/A 1.999 ns (at most 0.75)
   capacitance/func/ss_100C_1v60: 1 pins over; worst u_regs.g_gain[17].u_cg_gain.u_cell/GCLK 133.1 fF

Its registers lie in two groups about 510 um apart, beside the limiter's products and in the register file. The
tree builder put the root of the gate's subtree beside the far group, and repair after the tree sized the gate
down to ``sdlclkp_1``, which drives the 510 um of wire alone. The same repair removed the buffers that
placement had put at 21 AHB ports (``port_buffers``).

``clocks`` failed on skew and slew::

   port_skew/func/ss_100C_1v60/bunch_clk: 0.72392 ns (at most 0.5), in_kick_q[9]$_DFF_P_/CLK at 5.984, mean 5.26
   port_skew/shift/ss_100C_1v60/bunch_clk: 1.878 ns (at most 1.5), u_regs.g_gain[17].entry[13]$_DFF_PP0_/CLK at 7.138
   slew/func/tt_025C_1v80: 161.9 ps (at most 150), u_ahb.rdata_q[13]$_DFF_PN0_/CLK; 86 of 6321 pins over

The bunch clock's registers arrive over 2.1 ns, because the tree builder balances the branches behind
the 150 clock gates against the plain branches only coarsely. The slow leaves are behind the hclk
gates and drive up to 26 registers each.

``record`` has no row in ``runs/signoff.csv`` yet.

Every open failure stands in ``signoff/pending``.

R2: clock gates at their registers
----------------------------------

In R2 the clock tree step moved every clock gate to the middle of its registers before the tree was
built, gave it the kit's strongest gate (``sdlclkp_4``) and kept it at that size through repair. The
layout routed clean, and ``--only slack,electrical,clocks`` gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Worst setup slack, ss (ns)
     - 1.54
     - 0.78
   * - Worst hold slack, ff (ns)
     - 0.07
     - 0.09
   * - Pins over the slew limit at ss
     - 655, worst 2.00 ns at a clock gate
     - 745, worst 1.18 ns at clock gate enable buffers
   * - Ports without a buffer
     - 21
     - 19
   * - Port register skew, func at ss (ns)
     - 0.72
     - 0.60
   * - Clock pins over 150 ps at typical
     - 86, worst 161.9 ps
     - 29, worst 157.1 ps

The gates' own outputs were mended, but their enables then ran to the moved gates over long nets, and
no step repaired those nets' slew. R2 was not taken into the flow.

What follows
------------

The clock tree step will keep each gate beside its registers and buffer its enable with
``repair_design`` after setup repair, keep the port buffers through setup repair, cap the leaves behind
the hclk gates at fewer registers, and balance the gated branches by inserting delay at the early taps
until the port registers lie within 0.5 ns of their mean. The whole sign-off is run again once
``--only slack,electrical,clocks`` passes.
