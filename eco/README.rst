Limiter ECO
===========

The ECO revision of the power limiter attenuates only the excitation. The kick
becomes ``y = sat16(f + ((n * T[idx] + 2^14) >> 15))``, and the power sum and
the gain lookup stay as in the base revision (Cocoa-EXC specification,
Arithmetic). The base RTL is frozen, so the ECO is kept as a patch of
``rtl/power_limiter.sv`` and applied to a copy under ``build/eco``.

What the patch changes
----------------------

The 32 multipliers now take the noise alone, and the feedback kick is added
after the gain table lookup in stage A. Stage B saturates and squares the kick
as before. The sum of a kick and a scaled noise lies within -98302 to 98300,
so ``sel_q`` keeps its 18 bits.

.. list-table::
   :header-rows: 1

   * - Register or net
     - Base revision
     - ECO revision
   * - ``x_q`` (17 bits)
     - ``f + n``
     - ``n``, sign-extended
   * - ``f_d_q`` (16 bits)
     - none
     - ``f_q``, loaded with the products on the same clock gate
   * - ``sel_q`` (18 bits)
     - ``prod_sel``
     - ``prod_sel + f_d_q``, sign-extended
   * - ``f_q``, ``n_q``, ``prod_sel``
     - kept, unread
     - kept, ``f_q`` read by ``f_d_q``

Every other register keeps its name and its function.

Building the ECO revision
-------------------------

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies
``eco/power_limiter.patch`` without fuzz, so the patch fails if the base RTL
has moved. The rest of the checkout is linked beside the copy, and the base's
own rules then run in ``build/eco``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Output
   * - ``eco-synth``
     - Synthesizes the patched RTL with the base's script and settings
     - ``build/eco/build/synth/cocoa_exc.v``
   * - ``eco-equiv``
     - Proves the ECO's final netlist equal to the patched RTL
     - ``build/eco/equiv/passed``
   * - ``eco-count``
     - Counts the instances that differ from the base netlist, against the
       limit of 400
     - ``build/eco/changes.txt``
   * - ``eco-place``
     - Runs the base's floorplan and placement steps on the ECO netlist
     - ``build/eco/build/place/3_place.odb``
   * - ``eco-timing``
     - Reports the worst path into stage A and stage B of both revisions at
       placement
     - ``build/logs/stage_timing.log`` and its ECO twin
   * - ``eco-cases``
     - Writes the testbench's directed cases from the reference model of the
       ECO revision
     - ``build/eco/tests/cases``
   * - ``eco-layout``
     - Patches, places and routes the ECO on a copy of the base's final
       database
     - ``build/eco/final/cocoa_exc.{odb,def,v}`` and ``scan_chains.rpt``
   * - ``eco-gds``
     - Merges the GDS of the ECO layout
     - ``build/eco/final/cocoa_exc.gds``

``eco-count`` matches registers and other named cells by name. Every other
cell is matched by its fan-in cone back to named nets, then by its fan-out
cone forward to them, so a resized cell counts once as removed and once as
added. ``eco-equiv`` takes the base's synthesis stages in
``build/synth/stages`` as hints and fails without them. The equivalence
settings and their reasons are in ``tools/``, which also says which tool runs
each step.

Trial results
-------------

The trial ran on the full design at the slow corner with the base's synthesis
script, and placed each revision anew. Stage slack at placement is from
``make eco-timing``, with wires estimated from the placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Limit
   * - Stage A slack at placement
     - 1.24 ns
     - 1.06 ns
     - 0.3 ns
   * - Stage B slack at placement
     - 1.76 ns
     - 2.42 ns
     - 0.3 ns
   * - Cells after synthesis
     - 39,253
     - 39,849
     -
   * - Changed instances (``make eco-count``)
     -
     - 58,504
     - 400
   * - Equivalence of that synthesized netlist to the patched RTL
     -
     - proved
     -

At placement stage A of the ECO has 0.18 ns less slack than the base, and
both loop stages of both revisions keep more than the 0.3 ns that the
Cocoa-EXC physical plan asks of them (Limiter loop).

The count of changed instances fails. A second synthesis of the whole design
draws its cells anew, so 11,264 of the changed instances lie outside the
limiter, although only its RTL has changed. Only the cones that end at
``x_q``, ``f_d_q`` and ``sel_q`` need to change, and the ECO must be applied
as a patch of the base netlist's own cells. ``make eco-layout`` now applies
that patch to the routed base, as the sections below describe.

A trial patch of the base netlist, made by a throw-away script outside the
flow, removed the 109 cells of the ``x_q`` adder, added the 16 ``f_d_q`` flops
and the 179 cells of the new adder cone taken from the ECO netlist, and
rewired ``x_q`` and ``sel_q``: 304 changed instances, all inside the limiter.
Its equivalence run against the patched RTL ended undecided (no answer, with
the synthesis stages of the base and of the ECO as hints), which is the fault
that the design review's R8 row foresees. It is not counted as a proof.

The patch on the routed database
--------------------------------

``make eco-layout`` runs ``eco/route_eco.tcl`` on a copy of
``build/final/cocoa_exc.odb``. The base is rebuilt by its own rules, so the
script finds every register, net and master by name and never by instance
number. It makes these changes, in this order:

#. Each ``x_q[i]`` D pin joins the net that drives ``n_q[i]`` D
   (``x_q[16]`` joins that of ``n_q[15]``), and the cells that fed ``x_q``
   alone are swept back to the registers, with their antenna diodes.
#. Sixteen ``f_d_q`` flops of the master of ``f_q`` are added, D from the
   ``f_q`` Q nets.
#. The adder cone of the ECO netlist between ``prod_sel``, ``f_d_q`` and the
   ``sel_q`` D pins (``eco/kick_cone.py``) is copied in under new names.
#. The adder is aimed at the mean of the cells on its nets and each
   ``f_d_q`` at its adder loads. The new cells take the free sites nearest
   their aims, with every other cell left in place, and the fill under them
   is removed.
#. Each ``f_d_q`` hangs on the nearest leaf net below the GCLK pin of
   ``u_limiter.u_cg_product``, takes the scan enable of its nearest flop on
   that leaf, and the sixteen are put in bit order into the chain link that
   ends at the nearest product register. Every chain is then traced from its
   scan input to its scan output into ``build/eco/final/scan_chains.rpt``.
#. The touched nets lose their wires and are routed globally. Repair then
   runs with every other net and cell held by dont_touch, the cells that it
   adds or resizes are legalized the same way, and the router finishes the
   changed nets. Antenna repair runs only if the routed check finds a fault.

Results on the routed base
--------------------------

The figures below are from one run on the routed 24-tap base
(``make eco-layout`` and ``make eco-gds``), counted against the base's final
DEF. Slack is at the corners of the base's final report, with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Limit
   * - Setup slack at ss_100C_1v60, bunch_clk
     - 1.35 ns
     - -2.07 ns
     - 0
   * - Setup TNS at ss_100C_1v60
     - 0
     - -20.98 ns
     - 0
   * - Hold slack at ss_100C_1v60 and ff_n40C_1v95, bunch_clk
     - 0.42 ns, 0.09 ns
     - 0.42 ns, 0.09 ns
     - 0
   * - Router violations and antenna faults
     - 0, 0
     - 0, 0
     - 0
   * - Cells added (sign-off ``cells_added``)
     -
     - 282
     -
   * - Cells moved (``cells_moved``)
     -
     - 12
     -
   * - Added and moved together
     -
     - 294
     - 400
   * - Cells removed and resized (``cells_removed``, ``cells_resized``)
     -
     - 129, 23
     -
   * - Nets rerouted (``nets_rerouted``)
     -
     - 1,594
     -
   * - Fill cells removed and added
     -
     - 532, 419
     -
   * - Chain 1 length
     - 888
     - 904
     -

The cell counts are the sign-off's frozen figures against the base's final
DEF, fill and taps aside. The added cells are the 179 adder cells, the 16
flops, 59 buffers that repair put on the long ``f_q`` nets and on the adder
and 28 hold buffers. The moved cells are existing cells that repair resized
and that then shifted to a free site. The router rerouted neighbours of the
touched nets as well.

``signoff run signoff/cocoa_exc_eco.toml --only lock,design,bench,frozen,equiv``
passed design, bench (15 runs on the ECO cases, which ``make eco-cases``
writes first), frozen (pins, outline and the clock tree, with the sixteen
``f_d_q`` flops excepted) and equiv (the final netlist against the patched RTL
synthesized again, with ``scan_en`` at 0).

Stage A misses setup. ``prod_sel`` reaches the adder about 1 ns before the
``sel_q`` setup edge, and the adder takes 3.1 ns behind the base's selection
mux::

   u_limiter._29892_/Y (sky130_fd_sc_hd__nand4_2)          15.628
   u_limiter.kick_sum_169/Y (sky130_fd_sc_hd__xnor2_2)     19.095
   u_limiter.sel_q[16]$_DFF_P_/D                   slack   -2.071

A second synthesis of the whole revision meets stage A with 1.06 ns to spare
because it rebuilds the index and the selection around the addition. That
cone holds far more than the 400 instances that the ECO may add, so the miss
stays open.

``make eco-equiv`` ended undecided (exit 2), so it fails. The check took
9 minutes on four threads with the base's synthesis stages as hints, and
again with ``cloned_gates: allow``::

   diagnosis: registers without partner (clock gates): candidate
     clone_10_u_scaler_u_cg_entry_u_cell, ... and 244 more
   diagnosis: 334 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof

The points left open lie in the register file and the noise scaler, behind
clock gates that the base's clock tree step cloned, and not in the limiter.
Whether the base's own final netlist is decided under this job was not run.
