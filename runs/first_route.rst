First routed pass
=================

R1 took the 24-tap netlist (39,245 cells at synthesis) from the placed database through the clock tree,
global and detailed routing, fill and the GDS merge, with ``make gds`` on eight threads. Each stage ran
at ss_100C_1v60 and ff_n40C_1v95 together, with the SRAMs' typical view in both and the kit's maximum RC
rules for the estimates.

Clock tree
----------

The bunch clock's trunk was built as planned: a root buffer at the pin in the middle of the west edge,
then one trunk buffer and one tap buffer per region along the middle of the strip (fabric end, kick
corridor, filter region, west and east half of the macro bank). The tree builder then buffered the
leaves below the taps and below every clock gate. It balanced the gated branches against the plain ones
only coarsely::

   Clock net "bunch_clk" has 6233 sinks.
   Latency 4705.8 - 6746.1 ps, skew 2040.3 ps, largest slew at a register 253.1 ps
   Clock net "hclk" has 104 sinks.
   Latency 2409.7 - 2749.4 ps, skew 339.7 ps, largest slew at a register 270.7 ps

Setup and hold were repaired at both corners after the constraints were read again with the tree built,
with a hold margin of 0.1 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack, ss (ns)
     - Hold slack, ss (ns)
     - Hold slack, ff (ns)
     - Utilization
     - Wall time (s)
   * - Clock tree, after repair
     - 0.79
     - 0.20
     - 0.10
     - 48.1%
     - 15
   * - Global route, after repair
     - 1.32
     - 0.35
     - 0.10
     - 48.3%
     - 11
   * - Detailed route, extracted
     - 1.35
     - 0.32
     - 0.09
     - 48.3%
     - 26

Utilization counts cells and macros over the core, without fill. Global routing with adjustments of
0.45, 0.35, 0.15 and 0.1 on met1 to met4 left 521 gcell edges over the adjusted capacity and none over
the real one; the tightest area, at the north end of the kick corridor, was at 106% of what detailed
routing can fill. Antenna repair put 17 diodes in after global routing and 62 more during detailed
routing. Detailed routing ended with no marker after eight iterations::

   Number of violations = 0.
   Total wire length = 2947286 um.
   ANT-0002 Found 0 net violations.
   check_wiring: 0 faults.

Fill took 391,023 filler cells. The merged GDS carries 268 block pin shapes copied from the pin
datatype to the drawing datatype.

What was not checked here
-------------------------

The flow's own reports time only the functional mode. Clock pin slew at the typical corner, port
register skew and the port buffers were first seen in the sign-off run, *First whole sign-off*.
