Integration notes
=================

Cocoa-EXC is delivered as one hardened level, ``cocoa_exc``, for the
damper's beam-processing chip, which carries four copies, one for each beam
and plane. Each copy sits in the kick path between the feedback filter on
its north edge and the kicker drive on its south edge, on a strip of about
5.07 mm by 1.16 mm (die), see *Cocoa-EXC physical plan*, section
*Outline*. Two revisions ship, the base
and the ECO, with the same outline, pins and supply straps.

Views
-----

``make handoff`` builds the views of the base revision from a clean
checkout under ``build/handoff/``. They are build outputs and are not kept in
the repository. The ECO revision's layout comes from ``make eco-gds`` and has
no hand-off target yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - Full layout, SRAMs merged
     - Built by ``make handoff``
   * - LEF
     - Outline, signal pins, supply pins on met5 and obstructions
     - Built by ``make handoff``
   * - Liberty
     - One file per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
     - Built by ``make handoff``
   * - Netlist
     - Routed gate-level Verilog, with the kit's cells and SRAMs
     - Built by ``make handoff``
   * - SPEF
     - One file per corner (max RC, typical, min RC)
     - Built by ``make handoff``
   * - SDC
     - One file per mode (``func`` and ``shift``)
     - Built by ``make handoff``

The SRAMs have a typical Liberty only, so the block's timing through them at
the slow and fast corners is an estimate. No port path passes through an
SRAM, because every read data bus is registered beside its macro.

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``, which join the cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1``. They are the
block's 42 met5 straps of each net, which run horizontally along its whole
length. Connect your met5 straps to them at the same
positions, which the LEF gives. The block uses met1 to met4 for its signals
and met5 for its grid, so plan no chip signal across it.

The static drop inside the block, from its met5 pins to the cells and
macros, is held within 3% of 1.80 V (54 mV) per rail, with 5 mW taken for
each SRAM. The drop of your grid up to those pins adds to it, so the chip's
own budget must leave room for the block's share.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Supply
     - 1.80 V typical
   * - Drop inside the block, per rail
     - At most 54 mV; 0.85 mV on the worse rail (run R5)
   * - Power, cells and macros
     - 96.5 mW on the workload's activity, 74 mW of it taken for the SRAMs
       (run R5)
   * - Strap pitch and positions
     - In the LEF that ``make handoff`` writes

Pins and neighbours
-------------------

The signal pins are on three edges. The east edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
     - Pins
   * - North
     - Feedback filter
     - ``filter_kick``, ``filter_tag``, ``filter_valid``,
       ``filter_position``, ``filter_turn``
     - 46
   * - South
     - Kicker drive
     - ``drive_kick``, ``drive_tag``, ``drive_valid``
     - 29
   * - West
     - Chip fabric, clocks, resets and tester
     - ``bunch_clk``, ``bunch_rst_n``, ``hclk``, ``hresetn``, ``ahb_*``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 109

The north and south pins lie in one span above and below the kick corridor.
The flow writes a pin order file for each neighbour from the layout, listing
that edge's pins in order with their positions. The files are committed in
``doc/pins/`` together with the script that generates them, and say so in
their first line (``make pins``). The pins of each edge run west to east in
the order of their names and bits, evenly spread over the kick corridor, 10.9
um apart on the north edge and 17.2 um apart on the south edge, all on met2.
The ECO keeps every pin in place, so the same files hold for both revisions.

Port timing
-----------

Every north and south port is registered at its pin. The budgets count from
the mean clock arrival at the block's port registers, so the block's clock
insertion delay, which its Liberty gives, must be included when the chip's
tree aligns the neighbours' clocks with the block's. Every port is
characterized with a ``sky130_fd_sc_hd__buf_2`` driver and a load of 15 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``filter_*`` inputs
     - ``bunch_clk``
     - Input delay 0.0 ns min, 5.0 ns max
   * - ``drive_*`` outputs
     - ``bunch_clk``
     - Output delay 0.0 ns min, 5.0 ns max
   * - ``ahb_*`` inputs and ``hresetn``
     - ``hclk``
     - Input delay 0.0 ns min, 10 ns max
   * - ``ahb_*`` outputs
     - ``hclk``
     - Output delay 0.0 ns min, 10 ns max
   * - ``scan_in``, ``scan_out`` in shift
     - ``bunch_clk`` for chains 0 to 6, ``hclk`` for chain 7
     - 20% of the 50 ns shift period, in and out
   * - ``bunch_rst_n``
     - None
     - Asynchronous

In run R5 the block's own worst setup slack at ss_100C_1v60 is 4.04 ns on
the north inputs, 4.92 ns on the south outputs, 4.92 ns on the AHB inputs
and 8.01 ns on the AHB outputs, and its worst hold slack at ff_n40C_1v95 is
0.22, 0.23, 0.09 and 0.25 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Registers
   * - ``bunch_clk``
     - 80.16 MHz, twice the bunch rate
     - Middle of the west edge
     - All but the fabric side
   * - ``hclk``
     - 50 MHz, asynchronous to ``bunch_clk``
     - West edge, fabric end
     - AHB front end, the bridge's fabric side and the fabric status

In scan shift both clocks run at 20 MHz. In run R5 the mean insertion delay
is 5.04 ns for ``bunch_clk`` and 1.18 ns for ``hclk`` at ss_100C_1v60. Both clocks must run during every reset.

Resets
------

Both resets are active low and asserted asynchronously. ``bunch_rst_n`` is
released through a reset synchronizer inside the block, so its release may
come at any time. ``hresetn`` drives the ``hclk`` registers directly and
must be released synchronously to ``hclk``, as AHB-Lite requires, within the
bus input budget. Either reset may be asserted alone, or both together, in
any order. What each one clears is in *Cocoa-EXC interface*, section
*Resets*.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After it ends
   * - ``bunch_rst_n``
     - 4 ``bunch_clk`` cycles
     - Two clocks of synchronizer and 1,024 clocks of memory clear, about
       12.8 us. Kicks pass with zero noise meanwhile, and every bunch-domain
       access gets ERROR until ``FABRIC_STATUS.bunch_ready`` is 1
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - A transfer is taken in the first cycle
   * - Both
     - The longer of the two
     - As for ``bunch_rst_n``

Configure the block and commit its settings once
``FABRIC_STATUS.bunch_ready`` is 1. The noise starts only after the slot
timer has locked to the first turn marker.

Test mode and scan
------------------

In functional use, tie ``test_mode`` and ``scan_en`` to 0. ``test_mode``
holds every SRAM chip select inactive, enables every clock gate and lets
``bunch_rst_n`` reach the registers directly, so hold both resets high while
you shift and capture. ``scan_en`` selects shift.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 6
     - ``bunch_clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 888 flops in chains 0 to 5 and 889 in chain 6
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 104 flops

The SRAMs are not on the chains. The ECO puts its new flops on existing
chains, so the chain lengths of the two revisions can differ.

Revisions
---------

Both revisions ship, because the ECO awaits machine-protection approval.
They have the same outline, pins, supply straps, clock tree and macro
placement, so either one fits the same place in the chip and the same pin
order files. The ports, the register map and the timing budgets are the same.
Each revision has its own GDS, netlist, SPEF and Liberty, and the chip must be
timed with the Liberty of the revision it carries.

They differ only in the limiter, as *Cocoa-EXC specification*, section
*Arithmetic*, gives bit-exactly.

.. list-table::
   :header-rows: 1

   * - Revision
     - Output kick
     - Power sum
   * - Base, ``cocoa_exc``
     - The gain multiplies feedback plus noise
     - Sum of the squared output kicks
   * - ECO, ``cocoa_exc_eco``
     - Feedback plus the gain times the noise, so the limiter attenuates
       only the excitation
     - Unchanged

The ECO adds or moves at most 400 instances, and its layout must be proved
equivalent to its changed RTL. Neither that proof nor the sign-off of either
revision has run yet.
