Cocoa-EXC physical plan
=======================

Cocoa-EXC is hardened as one flat level, ``cocoa_exc``, on a strip of about
4.5:1 with its long edges north and south. The kick enters on the north edge,
crosses the strip once in the kick corridor near the west end, and leaves on
the south edge. The AHB-Lite port, the clocks, the resets and the scan pins
are on the west edge, and the east edge carries no pins. The eight SRAMs
fill the east end in two rows that face each other across a channel, and the
noise logic lies between them and the kick corridor. The ECO revision,
``cocoa_exc_eco``, keeps this floorplan, its clock tree, macros and pins.

The functions behind the units are in *Cocoa-EXC specification*. A measured
figure names the run that gave it (*Runs*). The flop figures below are
read from the kit's Liberty for a scan flop at ss_100C_1v60, and the macro
sizes from the kit's LEF.

Timing budgets
--------------

The bunch clock period is 12.475 ns (80.16 MHz). Every budget below takes a
setup uncertainty of 0.37 ns and 5% OCV, applied as a late derate of 1.05 on
the launching flop and on the cells and wires of the path. A scan flop has a
clock-to-output of 0.77 ns and a setup of 0.69 ns. The clock tree's own share
of the derate is left to the placed timing.

Limiter loop
~~~~~~~~~~~~

The limiter's loop closes in one slot of two clocks, in two single-clock
stages with no timing exception. Stage A resolves the carry-save power sum,
forms the index, selects one of the 32 precomputed products and forms the
leaked sum. Stage B saturates the kick, squares it and adds it into the
leaked sum in carry-save form. For ``d``, the time of a stage's cells and
wires::

   1.05 x (0.77 + d) + 0.69 + 0.37 <= 12.475 ns
   d <= 10.10 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells, estimate at the slow corner
     - Left for wires
     - Setup slack at placement
   * - A, base
     - 7.0 ns
     - 3.1 ns
     - 1.24 ns (run T3)
   * - A, ECO (one 18-bit addition more)
     - about 8.2 ns
     - about 1.9 ns
     - 1.06 ns (ECO trial)
   * - B
     - 8.5 ns
     - 1.6 ns
     - 1.76 ns in the base, 2.42 ns in the ECO

Each stage must keep at least 0.3 ns of setup slack at the slow corner after
placement, in both revisions. Stage B leaves little for wires, so the whole
loop is placed within a few hundred micrometres in the kick corridor.

The kick takes four clocks from the north input register to the south output
register at zero delay, one under the specification's limit of five. The
``x`` register loads one clock after the input register, the product
registers one clock later, the stage A register one clock after that, and
the output register loads the saturated kick at the same edge as stage B's
sum.

Ports
~~~~~

Port delays count from the mean clock arrival at the port registers, so the
tree's insertion delay cancels and only the skew among the port registers
remains. Every north and south port is registered at its pin.

North inputs have 5.0 ns outside, which leaves 12.475 - 5.0 = 7.475 ns
inside, about 7 ns. From the pin to the input register::

   1.05 x d + 0.69 + 0.37 <= 7.475 ns
   d <= 6.11 ns

South outputs also have 5.0 ns outside. From the output register to the
pin::

   1.05 x (0.77 + d) + 0.37 <= 7.475 ns
   d <= 6.00 ns

The AHB-Lite port has 10 ns outside on the 20 ns fabric clock, in both
directions. The same sums give 8.51 ns from an input pin to its register
and 8.40 ns from a register to an output pin. The fabric registers answer
without a wait state, so their read data takes the output path. ``hresetn``
is timed like the bus inputs, because it resets the ``hclk`` registers
directly. In scan shift both clocks run at 20 MHz, and the scan ports get
20% of the 50 ns period outside, which leaves about 37 ns inside.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Cells and wires inside
     - Slack after routing
   * - North pin to input register
     - 5.0 ns
     - 6.11 ns
     - 4.04 ns setup at ss, 0.22 ns hold at ff (run R5)
   * - Output register to south pin
     - 5.0 ns
     - 6.00 ns
     - 4.92 ns setup at ss, 0.23 ns hold at ff (run R5)
   * - AHB input to register
     - 10 ns
     - 8.51 ns
     - 4.92 ns setup at ss, 0.09 ns hold at ff (run R5)
   * - Register to AHB output
     - 10 ns
     - 8.40 ns
     - 8.01 ns setup at ss, 0.25 ns hold at ff (run R5)

Outline
-------

The SRAMs set the length and the height of the strip.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Count
     - Area
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (history)
     - 683.1 x 416.54 um
     - 7
     - 1.992 mm2
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (class mask)
     - 455.3 x 446.46 um
     - 1
     - 0.203 mm2

The south row holds four history banks with three gaps of 60 um::

   4 x 683.1 + 3 x 60 = 2,912 um

The north row holds three history banks and the mask SRAM::

   3 x 683.1 + 455.3 + 3 x 60 = 2,685 um

The rows are stacked, so the core height is::

   H = 416.54 + 446.46 + channel = 863 um + channel

At 45% utilization of the core by cells and macros, with about 0.4 mm2 of
cells and 2.195 mm2 of macros, at 4.5:1::

   core area = (0.4 + 2.195) / 0.45 = 5.77 mm2
   H = sqrt(5.77 / 4.5) = 1.13 mm,  W = 4.5 x H = 5.09 mm
   channel = 1,132 - 863 = 269 um

The exact outline is set from the cell area of the first synthesis, with the
same utilization and aspect ratio. The core must stay longer than the south
row plus the fabric end, the kick corridor and the filter logic west of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Standard cells
     - About 36,000 cells, 0.4 mm2
     - 39,253 cells, 0.418 mm2 at synthesis (run T3)
   * - ``TAPS``
     - 32
     - 24, the nearest to the planned count (run T3)
   * - Die width x height
     -
     - 5,070.58 x 1,158.72 um, 5.875 mm2
   * - Core width x height
     - 5.09 x 1.13 mm
     - 5,059.54 x 1,147.84 um, 5.808 mm2
   * - Aspect ratio of the core
     - 4.5:1
     - 4.41:1
   * - Utilization by cells and macros
     - 45%
     - 45.0% at the floorplan, 46.6% placed, 48.3% routed (run R1)
   * - Channel height at the mask SRAM
     - 269 um
     - 284.8 um, and 314.8 um between history banks
   * - West end of the south row
     - 2.18 mm
     - 2.209 mm
   * - West end of the north row
     - 2.41 mm
     - 2.437 mm

Macro rows
----------

Both rows are placed from the east core edge westward, 60 um apart, so the
filter region takes whatever length is left. The north row holds three
history banks from the east and the mask SRAM at its west end, in
orientation R0, flush with the north core edge. The south row holds four
history banks in orientation MX, flush with the south core edge. In both
orientations the data pins of port 0 face the channel and those of port 1
face the die edge, so only port 0 is used. The north row's history banks are
30 um shorter than the mask SRAM, so the channel is 299 um high below them.

The channel carries the read and write buses and every bank's interface
registers. Every read data bus is registered beside its macro. That read
path has about 4.5 ns of slack, an estimate because the SRAMs' Liberty is
typical only.

Port 0's clock, chip select, write enable and address pins lie on the
macro's west edge and along its data edge, within 185 um of the data edge.
Each 60 um gap therefore carries a placement blockage from the die-edge side
of the row to 185 um from the channel, and the channel end stays placeable
for the drivers of those pins. The west side of each row's westernmost macro
is open to the filter region.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - x from the west core edge
     - Contents
   * - Fabric end
     - 0 to 0.4 mm
     - AHB front end, register bridge, reset synchronizer, clock entry,
       scan pins
   * - Kick corridor
     - 0.5 to 1.0 mm
     - North input registers, delay line, servo, limiter with its 32
       multipliers, south output registers
   * - Filter region
     - 1.0 mm to the west end of the macro rows
     - Slot timer, PRBS, history controller, both filters, noise scaler
   * - Macro bank
     - West end of the macro rows to the east core edge
     - Both macro rows, the channel and the interface registers

The kick corridor is 0.5 mm by 1.13 mm, or 0.57 mm2 of core. At the planned
0.4 mm2 for 36,000 cells, the limiter's 11,000 multiplier cells need about
0.12 mm2 of it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``filter_kick``, ``filter_tag``, ``filter_valid``,
       ``filter_position``, ``filter_turn``
     - 46
     - Above the kick corridor, 0.5 to 1.0 mm, about 11 um apart
   * - South
     - ``drive_kick``, ``drive_tag``, ``drive_valid``
     - 29
     - Below the kick corridor, in the same span
   * - West
     - Clocks, resets, ``ahb_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 109
     - Along the whole edge, ``bunch_clk`` at its middle
   * - East
     - None
     - 0
     -

The order of the north and south pins is written for the neighbours, as
*Integration notes* describes. Signals route on met1 to met4.

Power grid
----------

The grid has met1 rails along the cell rows, met4 vertical straps and met5
horizontal straps. Over the macros only met5 runs, with vias down to the
macros' met4 ``vccd1`` and ``vssd1`` pins. The block's supply pins are its
met5 straps, on the nets ``VDD`` and ``VSS``.

Static drop is held within 3% per rail, with 5 mW taken for each SRAM::

   3% x 1.80 V = 54 mV on VDD, and the same on VSS
   8 SRAMs x 5 mW = 40 mW, or 22 mA at 1.80 V

The cells' power comes from the workload's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Power of cells and macros
     - None
     - 96.5 mW, of which 74 mW for the SRAMs (run R5)
   * - Drop on ``VDD`` and ``VSS``
     - 54 mV each
     - 0.85 mV on the worse rail (run R5)

Clocks
------

``bunch_clk`` enters at the middle of the west edge. Its trunk runs east
along the middle of the strip and on through the channel, and a leaf tree
hangs from it in every region. Each SRAM's clock pin is balanced with the
interface registers beside it. ``hclk`` has a small tree of its own at the
fabric end. The two clocks are asynchronous, and only the register bridge
crosses between them.

In run R5 the tree builder moved and copied the hand-placed trunk buffers,
so the bunch clock's root stands at x 1,389 um rather than at the west pin,
and the tree balances every register to a mean insertion of 5.04 ns at the
slow corner. Every clock limit of the sign-off is met, but the trunk is not
the one drawn here. The figures below are from run R5.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bunch_clk``
     - ``hclk``
   * - Mean insertion delay at ss, tt and ff
     - 5.04, 2.81 and 1.88 ns
     - 1.18, 0.65 and 0.43 ns
   * - Skew over every register at ss
     - 0.23 ns
     - not reported apart
   * - Port registers, farthest from the mean at ss
     - 0.07 ns (limit 0.5 ns)
     - 0.06 ns (limit 0.6 ns)
   * - Clock-pin slew at tt, worst
     - 110 ps (limit 150 ps)
     - within the same figure

Scan and clock gating
---------------------

The design has full scan in eight chains. Chains 0 to 6 run on
``bunch_clk`` and chain 7 on ``hclk``, so no chain crosses clocks. The flops
are swapped for scan flops after the floorplan and stitched by location after
the first global placement. ``scan_en`` is buffered as a tree. At 24 taps the
seven bunch chains hold 888 or 889 flops and the fabric chain 104.

Clock gates are the kit's latch gate with a test enable
(``sky130_fd_sc_hd__sdlclkp``) behind the ``clock_gate`` wrapper, with
``test_mode`` on the test enable. The coefficient and gain table registers are
gated per entry by their write enable. The registers that move at the slot
rate are gated by the slot phase. They load every other clock, but their
paths are timed as single-cycle paths, without a multicycle exception. The
ECO's new flops go on existing clock leaves and scan chains.
