Release notes
=============

Release 1.0 of Cocoa-EXC delivers two revisions of the same block,
``cocoa_exc``, for the damper's beam-processing chip. The base revision is
signed off. The ECO revision, which attenuates only the excitation, ships
for integration because it awaits machine-protection approval, and is not
signed off: it meets setup and hold at every corner, but the clock slew at
its new flops and the slew of one scan enable net are over their limits.
Both come from commit 3a1a241, built from a clean checkout by ``make
signoff``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Function of the limiter
     - Sign-off
     - Runs
   * - Base
     - ``y = sat16(((f + n) * T[idx] + 2^14) >> 15)``
     - SIGNOFF PASS (R9 with --record; R10 with --release, 29 passed)
     - R9 (``--record``), R10 (``--release``)
   * - ECO
     - ``y = sat16(f + ((n * T[idx] + 2^14) >> 15))``
     - SIGNOFF FAIL (E8 with --record: electrical failed, clocks open; E9 with --release: clocks and electrical failed, 28 passed)
     - E8 (``--record``), E9 (``--release``)

The RTL of the base is frozen as of commit 69017a4. The ECO is the patch
``eco/power_limiter.patch`` on that RTL, and its layout is the base's final
database with the patch's logic placed and routed into it: 256 instances
added, none moved, 131 removed and none resized, against the limit of 400
added or moved. Outline, pins, supply straps, macros and the clock tree are
the base's.

What each revision delivers
---------------------------

``make handoff`` and ``make eco-handoff`` write each revision's views, and
``scripts/check_views.py`` checks them: the GDS, the LEF abstract, Liberty
and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each from a
session with that corner alone), the netlist with and without supply pins,
and an SDC for each of the modes ``func`` and ``shift``. *Integration notes*
gives the pin orders, supplies, clocks, resets, scan and what rests on
estimates.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Verdict of the sign-off command
     - SIGNOFF PASS (R9 with --record; R10 with --release, 29 passed)
     - SIGNOFF FAIL (E8 with --record: electrical failed, clocks open; E9 with --release: clocks and electrical failed, 28 passed)
   * - Own checks (floorplan, scan shift, power-up, measure, pins)
     - PASS
     - PASS, with the instance count, macros and both proofs
   * - Setup slack at ss_100C_1v60
     - 1.70 ns
     - 0.26 ns
   * - Hold slack
     - 0.073 ns
     - 0.074 ns
   * - Power on the workload
     - 97.0 mW
     - 90.7 mW
   * - Equivalence
     - placed netlist with the RTL (CI); the sign-off command's equiv and
       rtl checks
     - patched RTL with the ECO's synthesis, and that with the final
       netlist (both decided); the sign-off command's equiv check

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ECO: clock slew at the new flops
     - 212 ps at tt_025C_1v80, limit 150 ps
     - The frozen tree gives the 32 new flops only the select clock gate's
       five clkbuf_4 leaves near the stage register; the gate's other leaves
       lie at the south edge, and no clock buffer may be added.
   * - ECO: slew on a scan enable net
     - 0.766 ns at ss_100C_1v60, limit 0.75 ns, 24 pins
     - The base's enable tree is built to the limit, so the load of one of
       the ECO's four enable buffers takes its net over, and the ECO's
       repair does not see the enable nets' slew, which case analysis
       holds.
   * - ECO: limiter loop margin at global routing
     - stage A 0.26 ns, stage B 0.18 ns, plan 0.3 ns
     - Each buffer that would add margin counts against the limit of 400
       instances; buffering to 0.3 ns took 314 buffers (*Runs*, run E7).
   * - ECO: direct proof of the final netlist against the patched RTL
     - undecided
     - The base's clock tree step copies the clock gates; the two-step
       chain stands in and is decided.

Nothing is open for the base revision.
