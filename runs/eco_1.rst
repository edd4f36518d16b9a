ECO on the routed base
======================

E1 applied the limiter ECO to the routed 24-tap base with ``make eco-layout`` and ``make eco-gds``, on
four threads. The script ``eco/route_eco.tcl`` reconnected ``x_q`` to the noise, swept the old ``x_q``
adder, added the sixteen ``f_d_q`` flops and the 179-cell adder cone of the ECO netlist before ``sel_q``,
placed the new cells on free sites beside the product registers and routed only the touched nets. The
whole run took 66 s::

   route_eco: 179 adder cells and 16 flops added
   route_eco: 131 cells swept
   route_eco: 195 cells placed, farthest 35.7 um from its aim, 282 fill cells removed
   route_eco: chain 1 on bunch_clk, 904 flops
   route_eco: repair added 87 cells and resized 109
   route_eco: 0 router violations

Placement and repair
--------------------

The base's detailed placer refused the new cells (DPL-0036 on all 195, and DPL-0038 with 550,642 sites
short once the other cells were free to move), so the script places them itself on the free sites nearest
their aims and removes the fill under them. A first aim at the mean of all neighbours put the adder
between ``f_q`` at the north edge and ``sel_q``, and the ``prod_sel`` drivers then drove up to 79 fF, for a
setup slack of -4.02 ns. Aiming the adder at ``prod_sel`` and ``sel_q`` alone, with ``f_d_q`` beside it,
left the long wire on the early path from ``f_q``.

A repair of the whole design on the global routes resized 772 cells, rebuilt 171 cones and added 429 cells.
Repair now runs with every net and cell outside the ECO held by dont_touch, without pin swaps, logic
rebuilds or cell moves, and added 59 buffers and 28 hold buffers. An antenna repair on the global routes
bridged 408 nets that the base's routing had already mended, so it runs only where the routed check finds
a fault. None was found.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - First aim
     - E1
   * - Setup slack, ss_100C_1v60, bunch_clk (ns)
     - 1.35
     - -4.02
     - -2.07
   * - Setup TNS, ss_100C_1v60 (ns)
     - 0
     - -57.11
     - -20.98
   * - Hold slack, ss and ff, bunch_clk (ns)
     - 0.42, 0.09
     - 0.42, 0.09
     - 0.42, 0.09
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells added, moved, removed (sign-off frozen figures)
     -
     -
     - 282, 12, 129
   * - Cells resized, nets rerouted
     -
     -
     - 23, 1,594

Sign-off and proof
------------------

``signoff run signoff/cocoa_exc_eco.toml --only lock,design,bench,frozen,equiv`` gave SIGNOFF PARTIAL with
design, bench (15 runs on the ECO cases), frozen and equiv passed and lock not applicable::

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  frozen       4 of 4 items passed, 192 s
           note: clock_tree: frozen.except allows 16 changes

``make eco-equiv`` (the final netlist against the patched RTL, with the base's synthesis stages as hints)
ended undecided after 9 minutes, and again with ``cloned_gates: allow``. The 334 registers without a partner
sit behind the 248 clock gates that the base's clock tree step cloned, in the register file and the noise
scaler.

Open
----

Stage A misses setup by 2.07 ns. ``prod_sel`` arrives 1.04 ns before the setup edge of ``sel_q``, and the
adder behind it takes 3.1 ns at ss_100C_1v60. The ECO cannot close this within its 400 instances, because
the resynthesized revision meets stage A only by rebuilding the index and selection around the addition.
The slew limit is met to 0.00 ns at ``load_slew20726``. The proof by ``make eco-equiv`` is undecided,
so it fails. Not run: the whole sign-off of the ECO, the scan shift simulation on the ECO netlist with
``build/eco/final/scan_chains.rpt``, and the proof of the base's final netlist under the same job.

E2 on the signed-off base
-------------------------

E2 ran ``make eco-layout eco-gds THREADS=4`` on the layout of R5, in the clean clone that gave R6. The
script found every register, leaf and chain by query as before, and placed its 195 cells, but the repair of
the ECO's nets resized cells where the rows were full ("233 sites short"), and the final placement check
stopped the run::

   u_limiter.kick_sum_54 (sky130_fd_sc_hd__nor2_2) overlaps u_limiter._35497_ (sky130_fd_sc_hd__xnor2_1)
   u_limiter.kick_sum_177 (sky130_fd_sc_hd__o21ai_2) overlaps TAP_TAPCELL_ROW_178_16543 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [WARNING DRT-9910] 7 violations are left after 11 rounds; this layout does not close.

Setup TNS at the slow corner was -31.46 ns before the stop. The ECO stage therefore does not yet run on the
signed-off base: the upsized cells need legal sites, and stage A's timing (review row F4) is open as before.

