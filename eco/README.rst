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
     - Proves the ECO netlist equal to the patched RTL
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

``eco-count`` matches registers and other named cells by name. Every other
cell is matched by its fan-in cone back to named nets, then by its fan-out
cone forward to them, so a resized cell counts once as removed and once as
added. ``eco-equiv`` needs the synthesis stages in
``build/eco/build/synth/stages`` and fails without them. The equivalence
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
   * - Equivalence to the patched RTL (``make eco-equiv``)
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
as a patch of the base netlist's own cells. That patch is not yet part of the
flow, so its count, its proof and its timing are still open.

A trial patch of the base netlist, made by a throw-away script outside the
flow, removed the 109 cells of the ``x_q`` adder, added the 16 ``f_d_q`` flops
and the 179 cells of the new adder cone taken from the ECO netlist, and
rewired ``x_q`` and ``sel_q``: 304 changed instances, all inside the limiter.
Its equivalence run against the patched RTL ended undecided (no answer, with
the synthesis stages of the base and of the ECO as hints), which is the fault
that the design review's R8 row foresees. It is not counted as a proof.
