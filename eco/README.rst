Limiter ECO
===========

The ECO revision of the power limiter attenuates only the excitation. The
kick becomes ``y = sat16(f + ((n * T[idx] + 2^14) >> 15))``, and the power
sum and the gain lookup stay as in the base revision (Cocoa-EXC
specification, Arithmetic). The base RTL is frozen, so the ECO is kept as a
patch, ``eco/power_limiter.patch``, applied to a copy under ``build/eco``.

What the patch changes
----------------------

The ``x`` register takes the noise alone, so the 32 multipliers and product
registers keep their form. The kick is added to the selected product
across the limiter's stage register, as *Cocoa-EXC physical plan* (Limiter
loop in the ECO revision) derives:

.. list-table::
   :header-rows: 1

   * - Register or net
     - Base revision
     - ECO revision
   * - ``x_q`` (17 bits)
     - ``f + n``
     - ``n``, sign-extended
   * - ``sel_q`` (18 bits)
     - ``prod_sel``
     - half sums ``prod_sel ^ k``, with ``k`` the sign-extended ``f_q``
   * - ``sel_generate_q`` (bits 0 to 16), new
     - none
     - generate of each bit pair of ``prod_sel`` and ``k``
   * - ``sel_propagate_q`` (bits 2 to 16), new
     - none
     - propagate of each bit pair
   * - ``kick_sum`` (18 bits), new net
     - none
     - ``prod_sel + k`` from a parallel prefix over the pair terms, read by
       the saturation and the square in place of ``sel_q``

``rtl/kick_split.sv`` holds stage A's part and ``rtl/kick_adder.sv`` stage
B's. The sum lies within -98,304 to 98,302, so 18 bits hold it. Every other
register keeps its name and its function.

Building the ECO revision
-------------------------

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies the patch
without fuzz, so the patch fails if the base RTL has moved. The rest of the
checkout is linked beside the copy, with the ECO revision's own file list,
and the base's rules then run in ``build/eco``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Output
   * - ``eco-synth``
     - Synthesizes the patched RTL with the base's script and settings
     - ``build/eco/build/synth/cocoa_exc.v``
   * - ``eco-layout``
     - Patches, places and routes the ECO on a copy of the base's final
       database (``eco/route_eco.tcl``)
     - ``build/eco/final/cocoa_exc.{odb,def,v}`` and ``scan_chains.rpt``
   * - ``eco-gds``
     - Merges the GDS of the ECO layout
     - ``build/eco/final/cocoa_exc.gds``
   * - ``eco-handoff``
     - Writes the ECO revision's views
     - ``build/eco/handoff``
   * - ``eco-cases``
     - Writes the testbench's directed cases from the reference model of the
       ECO revision
     - ``build/eco/tests/cases``
   * - ``eco-own-checks``
     - Counts the changed instances (limit 400 added and moved), holds the
       macros and pins, and runs the floorplan, scan shift, power-up and
       measure checks on the ECO layout
     - ``build/eco/logs/checks``
   * - ``eco-signoff``
     - Runs the sign-off command on ``cocoa_exc_eco`` and then the ECO's own
       checks
     - ``build/signoff/cocoa_exc_eco``
   * - ``eco-place``, ``eco-timing``
     - Lay the ECO netlist out anew to placement, and time both revisions'
       loop stages there
     - ``build/eco/build/place``

``make signoff`` runs ``eco-signoff`` after the base.

The ECO stage on the routed database
------------------------------------

``eco/route_eco.tcl`` finds every register, net and master by name. It
takes the fill out and holds every placed cell, then:

#. loads ``x_q`` from the nets that load ``n_q`` and sweeps the old adder;
#. takes ``sel_q``'s D pins off the select and adds the 32 pair registers,
   on ``sel_q``'s master;
#. copies stage A's cone from ``eco/kick_cells.py`` (kit cells, two gates
   deep) and stage B's from the ECO netlist (``eco/kick_cone.py``), and
   moves every load of ``sel_q`` other than scan links to ``kick_sum``;
#. aims stage A's cells and the new flops at their bit's part of the room
   that the base keeps at the stage register, and stage B's at the mean of
   their neighbours, and lets the detailed placer put them on free sites
   while every other cell stays;
#. hangs the new flops on the select gate's leaves whose drivers lie within
   220 um, shared evenly (the base splits these leaves until there are
   five and builds them with clkbuf_16 for them), drives their scan enables from four buffers of their own, each
   fed from the enable net whose driver lies nearest among the nets with
   0.15 ns of slew to spare, and puts the flops in bit order into the
   chain link of the nearest select register;
#. routes the touched nets globally, repairs only them and the new flops'
   scan enable nets, with the case analysis on ``scan_en`` lifted so that
   the enable nets' slew is seen, sizes the loop's cells under 0.35 ns and
   then buffers what sizing left, and reports both stages;
#. routes on the tracks, mends antennas where the routed check finds them,
   fills and writes the database, DEF and netlists.

With ``ECO_STOP=groute`` it stops after the stage report and writes
``cocoa_exc.groute.odb``, which is how each idea was judged (about 20 s).

Results
-------

*Runs* (Re-planning the ECO's loop, Headroom for the ECO in the base, and
Power at the SRAM clocks) records every attempt. On the base of R23, whose
five select leaves at the room are clkbuf_16 and whose loop has 1.7 ns of
headroom, the committed stage (run E23) routes with no router violation and
adds 325 instances, moves none and removes 57. The loop stages keep 0.48
and 0.41 ns at global routing at ss_100C_1v60, and the ECO revision gives
SIGNOFF PASS with 0.47 ns of setup slack, 117 ps of clock-pin slew at the
worst new flop at tt_025C_1v80 and no net over the slew limit. Release 1.1's
stage (E13, on R11) added 352 instances and kept 0.40 and 0.42 ns.
