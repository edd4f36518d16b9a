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

Macro derates at the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have a typical Liberty view only (TT, 1.80 V, 25 C). At the slow
and the fast corner their delays are that view scaled by a corner factor
``D``: the SRAM compiler's process ratio times the kit's standard cells'
voltage and temperature ratio, with the process held. ``python3
scripts/macro_derates.py`` reads the Liberty files of the kit and prints
every ratio below; its last two lines give ``D``.

.. list-table::
   :header-rows: 1

   * - Part
     - ss_100C_1v60
     - ff_n40C_1v95
     - Source
   * - Process
     - 1.100
     - 0.899
     - The compiler's views of its 32x256 macro, SS_1p8V_25C and
       FF_1p8V_25C against TT_1p8V_25C, clock to dout
   * - Temperature
     - 0.966
     - 1.022
     - Cells: tt_100C_1v80 against tt_025C_1v80 (slow); ff_n40C_1v95
       against ff_100C_1v95, scaled from 140 to 65 C (fast)
   * - Voltage
     - 1.317
     - 0.870
     - Cells: ss_100C_1v40 against ss_100C_1v60 (slow); ff_n40C_1v95
       against ff_n40C_1v76, scaled from 0.19 to 0.15 V (fast)
   * - ``D``
     - 1.41 (1.402, rounded up)
     - 0.79 (0.799, rounded down)
     -

The cell ratios are the mean over 19 cells that the design uses (inverters,
buffers, clkbuf_4 to 16, nand2, nor2, a21oi, o21ai, xnor2, mux2, the clock to
output of sdfxtp and sdfrtp, sdlclkp) at 0.2 ns input slew and 10 fF. Each
pair holds the corner's own process, and the slow one its temperature as
well, so the slow product is the largest and the fast one the smallest of
the pairs that do; the slow voltage ratio from ss_n40C_1v60 against
ss_n40C_1v76 gives the same 1.317. The compiler's own 1.7 V and 1.9 V views
(1.059 and 0.948 of typical) slope less than the cells (1.08 to 1.15 and
0.91 to 0.93 for each 0.1 V), so the cells' ratio is the safer one. Its
temperature views are not used: TT_1p8V_0C gives 0.765 and TT_1p8V_100C 13.2
times typical, where the cells give 1.01 and 0.97. Its setup and hold tables
are the same in all seven views.

Both modes' constraints apply ``D`` to the SRAMs' Liberty cells within a band
of 10% for the typical view, never inside the band that typical timing
takes: late delays and setup checks by the larger of 1.10 and 1.10 ``D``,
early delays by the smaller of 0.90 and 0.90 ``D``. That is 1.55 late and
0.90 early at ss_100C_1v60, 1.10 and 0.90 at tt_025C_1v80, and 1.10 late
and 0.71 early at ff_n40C_1v95. A session that times one corner names it,
as sign-off does; the layout steps, which load both corners in one session,
take 1.55 late and 0.71 early throughout, which is the same at the checks
that bind (setup at the slow corner, hold at the fast one) and harsher at the
others. Hold checks keep the view's values: the SRAMs' hold times are
negative (-0.056 ns) and the same in every view of the compiler, and a
derate on them under 1, which alone would tighten a negative hold, is taken
by the sign-off SDC check as one that helps. The kit's cells at their own
corners move further than ``D`` (ss_100C_1v60 is 1.63 times tt_025C_1v80,
ff_n40C_1v95 0.69 times), so ``D`` stays an estimate until the macros have
views at the corners.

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
   * - A
     - 7.0 ns
     - 3.1 ns
     - 1.24 ns (run T3)
   * - B
     - 8.5 ns
     - 1.6 ns
     - 1.76 ns (run T3)

Each stage must keep at least 0.3 ns of setup slack at the slow corner after
placement and at global routing, in both revisions. Stage B leaves little
for wires, so the whole loop is placed within a few hundred micrometres in
the kick corridor.

Limiter loop in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds the 16-bit feedback kick ``f`` to the selected 18-bit product
before the saturation, so the loop gains one 18-bit addition. The ECO is a
patch of the routed base, with at most 400 instances added or moved, the
clock tree, macros and pins frozen, and new flops only on existing clock
leaves. The base's routed stages set what is left for it. On the base of run
R8, extracted at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack, base R8
     - Cells and wires, ``d = 10.10 - slack / 1.05``
     - Left for the addition, ``(slack - 0.3) / 1.05``
   * - A (into ``sel_q``)
     - 1.46 ns
     - 8.71 ns
     - 1.10 ns
   * - B (from ``sel_q``)
     - 1.85 ns
     - 8.34 ns
     - 1.48 ns

An 18-bit addition at the slow corner takes 1.6 to 1.8 ns as synthesized
alone for delay (a carry-propagate adder between registers), so it fits
neither stage whole. Placed after the select in stage A (run E1) it missed
by 2.07 ns. The kick, however, is known a clock before the select ends
(``f_q`` loads at the entry edge and holds through the select edge, because
``filter_valid`` is never high in two adjacent clocks). The addition is
therefore split across the stage register:

- Stage A forms, from the selected product ``p`` and the kick ``k``
  (``f_q``, the base's existing kick register, sign-extended), the half sums
  ``p ^ k`` and the generate and propagate of each bit pair. Each is a
  function of two late product bits and early kick bits, two gates deep.
  ``sel_q`` holds the half sums, and 17 new ``sel_generate_q`` and 15 new
  ``sel_propagate_q`` registers hold the pair terms, on leaves of the select
  clock gate and in the scan chain of the nearest select register.
- Stage B resolves the carries in a parallel prefix over the pairs. The
  saturation reads sum bits 15 to 17; the carries into bits 15 and 16 take
  three levels and the carry into bit 17 four, and one exclusive-or gives
  each sum bit. The saturation and the square read the sum exactly as the
  base reads ``sel_q``.

The ``x`` register takes the noise alone, so each product is
``(n * T + 2^14) >> 15`` with ``n`` a 16-bit noise sample and ``T`` an
unsigned 16-bit gain, within -65,536 to 65,535. With the 16-bit kick the sum
lies within -98,304 to 98,302, so 18 bits hold it without a carry out of
bit 17, and the saturation stays exact.

.. list-table::
   :header-rows: 1

   * - Stage
     - Added in the ECO, estimate at the slow corner
     - Slack expected
   * - A
     - two gates (0.6 ns) and a new flop's wire (0.1 ns)
     - 1.46 - 1.05 x 0.7 = 0.72 ns
   * - B
     - four gate levels and one exclusive-or (1.2 ns), 0.1 ns of wire
     - 1.85 - 1.05 x 1.3 = 0.48 ns

The estimate holds only if the new cells sit beside the ``sel_q`` register
of their bit and beside the saturation gates, and if the new flops' clock
pins see the tree's own slew. The routed base leaves no free sites there
(40 um tiles around ``sel_q`` are 55 to 77% full, in pieces too small for a
scan flop), and every cell that the ECO moves counts against its limit.
*Runs* records what the layout gave. On the base of R8 the ECO's cells
landed up to 85 um from their aims, repair buffered the long nets, and the
new flops went to the select gate's leaves at the south edge; both stages
missed (E4: A -0.59 ns, B -0.51 ns). The base therefore keeps a 48 x 72 um
box at the stage register free during global placement (R9), which costs
its own loop nothing (1.70 and 1.73 ns). In it the ECO's cells land within
11 um of their aims, stage A's cone is built two gates deep, the new flops
take the five select leaves within reach, and the loop's cells under 0.1 ns
are sized and buffered. Both stages then keep 0.26 and 0.18 ns at global
routing and meet setup at sign-off, within 256 instances (E7). The base
also builds the select leaves at the room with drive for the new flops,
and the ECO feeds their scan enables from nets with slew to spare
(*Headroom for the ECO* under *Clocks*). On that base the stages keep 0.19
and 0.15 ns at global routing with the loop sized under 0.1 ns (E11).
Sizing and buffering the loop's cells under 0.25 ns leaves 0.40 and
0.42 ns within 352 instances (E13), above the 0.3 ns guard. On release
1.2's base, whose loop has 1.7 ns of headroom, the loop's cells under
0.35 ns are sized first and then buffered, and the stages keep 0.48 and
0.41 ns within 325 instances (E23). On release 1.3's base, with its trunk
and gate copies, they kept 0.47 and 0.38 ns within 358 instances (E29),
and on the servo repair's base 0.63 and 0.53 ns within 243 (E33).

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
     - 5,077.48 x 1,158.72 um, 5.883 mm2 (run R33; release 1.3 5,073.80 um wide)
   * - Core width x height
     - 5.09 x 1.13 mm
     - 5,066.44 x 1,147.84 um, 5.815 mm2 (run R33)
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

Each macro's port 0 clock comes from its own clock gate (*Cocoa-EXC
specification*, *Memories and their clear*). Before global placement the
placement step finds each gate as the driver of its macro's ``clk0`` and
puts it at the east end of the row that holds the pin, against the macro's
halo, 2.3 to 3.7 um from the pin (R23), where it stays while the other cells
spread; the legalizer may then move it by a few sites. The gate's output
net is therefore a few micrometres long, and the gate's enable register,
which the placer draws to it, sits in the gap or at the row's west end.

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
     - At most 70 mW (base) and 65 mW (ECO) since release 1.2
     - 63.3 mW, of which 41.6 mW for the SRAMs (run R33); 56.9 mW for the
       ECO revision (E33); 62.9 and 57.0 mW in release 1.3 (R29, E29), 63.7
       and 57.7 mW in release 1.2 (R23, E23); 96.5 mW, 74 mW for the SRAMs,
       before their clocks were gated (run R5)
   * - Drop on ``VDD`` and ``VSS``
     - 54 mV each
     - 0.47 mV on the worse rail (runs R33 and E33)

Clocks
------

``bunch_clk`` enters at the middle of the west edge, and its tree is
designed from where its sinks are. The clock tree step
(``flow/cts.tcl``) finds the pin, the sinks, the clock gates and the ECO
room's select leaves by query, places and connects the trunk, and hands
each regional tree to the tree builder from its tap; its numbers are the
floorplan's or settings of ``flow/corners.tcl`` whose comments give their
source. ``hclk`` has a small tree of its own at the fabric end, built from
its pin by the tree builder. The two clocks are asynchronous, and only the
register bridge crosses between them.

Where the sinks are
~~~~~~~~~~~~~~~~~~~

Of the 6,314 registers on ``bunch_clk``, 5,239 lie in the west cluster
between x 500 and 1,500 um and 414 more west of x 2,099 um, 661 lie
between x 2,099 um and the macros' east end, and the eight SRAMs are
clocked through their own gates at their port 0 clock pins, at x 2,149 to
4,380 um. x 2,099 um is the macros' west edge (2,159 um) less 60 um, so
that the registers beside the first macros join the SRAM gates' trees.
6,227 of the netlist's 6,418 registers sit behind one of its 159 clock
gates.

Root, drive and trunk
~~~~~~~~~~~~~~~~~~~~~

The constraints, and sign-off's locked limits, take a
``sky130_fd_sc_hd__buf_2`` driving every input pin, the clock pins
included, and every figure below includes it. This is an interface term
of the block (*Cocoa-EXC integration notes*, *Clocks and port timing*):
the chip's clock tree drives ``bunch_clk`` and ``hclk`` with at least that
cell's strength.

The root buffer, a ``clkbuf_16``, stands at the pin, inside the core's
west edge. The trunk runs east from it at the pin's height (y 580.7 um),
on met3, the horizontal one of the two clock layers, under the non-default
rule ``clock_trunk``: default width and three times the spacing. Its
buffers are ``clkbuf_16``, at most 1,300 um apart: at ss_100C_1v60 a
``clkbuf_16`` drives 1,000 um of met3 and a few loads in 0.3 to 0.35 ns
once routed, with the wire's resistance no part of that (about 10 ps
over 1,000 um), so the spacing is set by the loads' capacitance and the
slew at the next buffer. The trunk buffers stand at x 14, 1,005, 2,278
and 3,400 um.

Taps
~~~~

Each tap stands on the trunk at its group's centre of gravity in x,
weighted by the registers behind each sink. The tree builder builds the
regional tree from a tap's buffer, and where the tap has no stage of its
own, the trunk then drives the tree's first level directly and the tap's
buffer is taken out, which saves about 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Tap
     - Group
     - Sinks, registers behind them
     - Tap at x
     - Stages at the tap
   * - West
     - Everything west of x 2,090 um: the fabric end, the west cluster and
       the noise scaler between the cluster and the macros
     - 307, 5,653
     - 1,001 um, on the root's net
     - None
   * - East 1
     - x 2,099 to 2,899 um: bank 0, the mask SRAM, the history's write
       stage
     - 87, 394
     - 2,273 um
     - One
   * - East 2
     - x 2,899 to 3,699 um: banks 1, 2, 4 and 5 and the capture registers
     - 19, 273
     - 3,396 um
     - None
   * - East 3
     - East of x 3,699 um: the gates of banks 3 and 6
     - 2, 2
     - 4,383 um
     - None

The registers between the cluster and the macros (x 1,500 to 2,099 um, 186
of them) take the west tap, because the noise scaler's gates, which clock
most of them, also clock registers in the cluster. East of x 2,090 um the
strip is cut into bands of 800 um, about one macro column (the columns are
743 um apart), each with a tap, so that each regional tree stays within its
band: one east tap reached the gates at x 4,376 um through five levels, 0.8
to 1.0 ns after the west group. East 2 holds the capture registers, whose
gates sit a level deeper than the rest of the east, so east 1 keeps its tap
buffer as one stage to meet it. East 3 holds only the gates of banks 3 and
6, whose SRAM clock pins came 0.22 ns later than without a stage, and
last of all the clock pins (run R32), so it has none.

Balanced, with a planned offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are balanced within about 0.2 ns, with the east groups planned
to run at most that much after the west: sign-off holds every port
register within 0.5 ns of the port registers' mean, and the read issue
registers of the history banks, which the north ports reach, lie in the
east groups. With no stage at any tap the east ran 0.8 ns after the west
and failed that limit (run R26). Every path between the groups is timed
at every corner by the timer in every stage; the clock report gives the
worst of each kind (``make clock-report`` on the layout of R33):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at ss_100C_1v60
     - Hold at ss_100C_1v60
     - Setup at ff_n40C_1v95
     - Hold at ff_n40C_1v95
   * - West to east
     - 2.709 ns
     - 0.748 ns
     - 9.018 ns
     - 0.160 ns
   * - East to west
     - 2.583 ns
     - 0.691 ns
     - 4.742 ns
     - 0.174 ns

Clock gates
~~~~~~~~~~~

A clock gate is placed for its own registers: the step moves each gate to
the centre of the registers that it clocks, and where those registers
spread over more than 300 um it copies the gate, each copy fed from the
same clock, enable and test enable and placed at the centre of its share.
On the layout of R33 that makes 76 copies of 16 gates, 235 gates in
all. The tree builder's own copies are not used: in release 1.2
they made 475 copies, clocked in every clock at 1.28 mW, and a tree without
any copies left the gates a whole tree above their registers, so that the
reset's way into the noise scaler's entry gate lost 1 to 2 ns (runs R19 to
R21). The SRAMs' gates stay at their clock pins and drive them directly.
The ECO's stage register ``sel_q`` keeps a copy of the select gate of its
own, whose leaves are the ECO's (*Headroom for the ECO*).

The trees behind the gates are built first, from ``clkbuf_4`` and
``clkbuf_8``, and held; the trees from the taps and the ``hclk`` pin are
built next, and the tree builder balances them against the gates' built
insertion delays. Where the builder starts a gate's tree with a root
buffer that drives at most eight buffers, the step removes it and the gate
drives them; with four, on the layout of R32, the second east band came
0.3 ns later and a port register in it broke sign-off's limit (runs S6
and S8). The trees' nets below the trunk take the tree builder's own
rule on its upper levels.

Insertion, planned and built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan below was worked out from the kit's Liberty at ss_100C_1v60
before the build, for the mean register of the west cluster, with the
midway latency that the clock report gives (5% derates); the built figures
are the clock report's on the layout of R33.

.. list-table::
   :header-rows: 1

   * - Part
     - Planned
     - Built (R33)
   * - Pin to the root buffer's input, buf_2 into clkbuf_16
     - 0.15 ns
     - 0.15 ns
   * - Root buffer with 1,000 um of trunk to the west tap
     - 0.45 ns
     - 0.48 ns
   * - Tap to the gates, three levels of 0.3 ns
     - 0.9 ns
     - 1.3 to 1.7 ns, three to four levels
   * - Gate
     - 0.35 ns
     - 0.3 to 0.55 ns
   * - Gated tree, two levels of 0.3 ns
     - 0.6 ns
     - 0.4 to 0.8 ns, one or two levels
   * - Mean insertion delay at ss
     - 2.45 ns
     - 3.32 ns

The difference is in the levels between the tap and the gates, where the
tree builder, balancing every register to the deepest gated tree, gives
most registers one level more than the plan and stretches the first
levels' wires over 300 to 500 um, and in the gated trees' smaller cells.

Figures of the built tree
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make clock-report`` on the layout of R33. A latency is taken midway
between the early and the late arrival under the 5% derates, with the
port's driving cell, as the port budgets take it, and x counts from the
west core edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Mean insertion delay, 6,314 registers
     - 3.32 ns
     - 1.80 ns
     - 1.19 ns
   * - West group mean and spread, 5,653 registers
     - 3.31 and 0.34 ns
     - 1.80 and 0.23 ns
     - 1.18 and 0.17 ns
   * - East groups mean and spread, 661 registers and 8 SRAM pins
     - 3.37 and 0.23 ns
     - 1.87 and 0.16 ns
     - 1.25 and 0.12 ns
   * - East mean less west mean
     - 0.05 ns
     - 0.07 ns
     - 0.07 ns
   * - Spread over every register, latest minus earliest
     - 0.34 ns
     - 0.26 ns
     - 0.21 ns
   * - The same with the SRAM clock pins
     - 0.35 ns
     - 0.28 ns
     - 0.22 ns
   * - SRAM clock pins, min to max
     - 3.29 to 3.50 ns
     - 1.83 to 1.96 ns
     - 1.23 to 1.31 ns
   * - Port registers, farthest from the mean
     - 0.05 ns
     - 0.04 ns
     - 0.03 ns
   * - Cells from the pin to a register
     - 6 to 9
     -
     -

.. list-table::
   :header-rows: 1

   * - x (um)
     - Registers
     - ss_100C_1v60, min, mean and max
   * - 0 to 500
     - 228
     - 3.15, 3.30, 3.41 ns
   * - 500 to 1,000
     - 2,617
     - 3.15, 3.30, 3.48 ns
   * - 1,000 to 1,500
     - 2,622
     - 3.19, 3.33, 3.46 ns
   * - 1,500 to 2,000
     - 156
     - 3.20, 3.35, 3.42 ns
   * - 2,000 to 2,500
     - 398
     - 3.25, 3.31, 3.40 ns
   * - 2,500 to 3,000
     - 25
     - 3.25, 3.34, 3.45 ns
   * - 3,000 to 3,500
     - 268
     - 3.41, 3.46, 3.48 ns

No register lies east of x 3,500 um, where only the SRAMs are clocked.
Release 1.2's tree, built by the tree builder from the pin, had a mean
insertion of 4.31 ns at ss, 0.30 ns of spread and 8 or 9 cells from the
pin (R23).

Against the targets of release 1.3, the mean insertion (3.32 ns against
3.0 ns) and the spread (0.34 ns over the registers, 0.35 ns with the SRAM
clock pins, against 0.30 ns) are missed, and so is the clock network's
power (6.74 mW against 6.0 mW, R33); *Runs* (*The bunch clock as a
designed trunk* and *The servo's trims at the turn boundary*) gives the
attempts. Release 1.3's layout gave 3.27 ns, 0.57 ns and 6.84 mW (R29).
The built tree's clock paths at ss show where the west's 3.31 ns go:
0.15 ns at the pin, 0.48 ns in the root buffer and its wire of about 1 mm,
about 0.49 ns in the first regional buffer behind that wire, two or three
more buffers, the gate's 0.29 to 0.55 ns and one or two ``clkbuf_8`` of
0.35 to 0.44 ns each below it.

Both clocks
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bunch_clk``
     - ``hclk``
   * - Registers
     - 6,314
     - 104
   * - Mean insertion delay at ss, tt and ff
     - 3.32, 1.80 and 1.19 ns
     - 1.72, 0.92 and 0.61 ns
   * - Spread over every register at ss, tt and ff
     - 0.34, 0.26 and 0.21 ns
     - 0.06, 0.04 and 0.03 ns

The port registers are the 46 north input and 29 south output registers on
``bunch_clk``, and the 82 registers on ``hclk`` that the AHB-Lite inputs
reach or that drive its outputs. The report measures no slew, which the
sign-off run judges. ``hclk``'s tree is built, like the regional
trees, after the trees behind its gates, five or six cells deep; release
1.2's was two cells and 0.95 ns at ss.

Headroom for the ECO
~~~~~~~~~~~~~~~~~~~~

The ECO revision keeps the tree and hangs its 32 new flops on leaves of the
limiter's select clock gate, the gate of ``sel_q``. The leaves that can take
them are those that clock the stage register from within 150 um of the
room's centre (730, 508 um), and each takes at most seven new flops. A new
flop adds 1.9 fF of clock pin and, at 20 to 140 um from the leaf driver, 2
to 10 fF of wire. The clock slew limit is 150 ps at tt_025C_1v80, and the
aim is 135 ps, which leaves room for the 5 to 8% by which the project's
extraction and sign-off's differ.

The tree builder makes two to five such leaves, as the sinks fall: release
1.1's base had five, release 1.2's first trees two or three, and with 11 or
16 new flops on a leaf the new flops read 207 and 232 ps at sign-off (E18,
and E19 on a tree without copied clock gates). The clock tree step therefore
finds these leaves by that query and splits the one with the most sinks in
two until there are five: a copy of its driver, fed from the same net, takes
the sinks on one side. It then builds the five with clkbuf_16.

On clkbuf_4, as the tree builder first sized them, the five leaves of
release 1.0 reached 144 to 212 ps at tt with the ECO's flops on (E8), and
clkbuf_8 held them to 131 ps (E13). In E10 clkbuf_16 held the slew under
90 ps, but clocked the stage register about 0.2 ns earlier at ss, which moves that
much slack from stage A to stage B; in release 1.1 that took 410 loop
buffers to win back (E10). Since release 1.2 the base's loop has headroom
(below) and stage B is the tighter one, so release 1.2 builds the leaves
with clkbuf_16. Since release 1.3 the stage register has a copy of the
select gate of its own (*Clock gates* above), whose tree the builder makes
from clkbuf_4 and clkbuf_8; the step then splits and rebuilds its leaves at
the room as before. From the clock report of the R33 and E33 layouts
(project's extraction, nominal rules at tt and max rules at ss):

.. list-table::
   :header-rows: 1

   * - Leaf driver at (x, y) um
     - Base sinks
     - ECO flops
     - Pin and wire capacitance with the ECO, at tt
     - Slew at tt, base and with the ECO
     - Slew at ss with the ECO
   * - (674, 469)
     - 5
     - 4
     - 17 and 46 fF
     - 48 and 83 ps
     - 135 ps
   * - (677, 502)
     - 5
     - 7
     - 22 and 45 fF
     - 45 and 87 ps
     - 141 ps
   * - (696, 562)
     - 3
     - 7
     - 19 and 47 fF
     - 48 and 86 ps
     - 138 ps
   * - (712, 467)
     - 3
     - 7
     - 19 and 39 fF
     - 49 and 78 ps
     - 126 ps
   * - (744, 551)
     - 2
     - 7
     - 17 and 44 fF
     - 48 and 81 ps
     - 132 ps

Release 1.3's five leaves read 74 to 89 ps at tt with the ECO (E29).
Release 1.2's five leaves read 76 to 119 ps at tt with the ECO (E23).
Sign-off read 117 ps at the worst new flop in release 1.2 (E23); release 1.1's five
leaves on clkbuf_8 read 93 to 131 ps in the project's report and 127 ps at
sign-off (E13). The leaves' slew at ss is held only by the design's 0.75 ns
transition limit. The base's hold and setup stay closed (R33), and the
ECO's new flops clock within 0.1 ns of ``sel_q``.

Since release 1.2 the base holds two more things for the ECO. Global
placement guides the stage register ``sel_q`` into a soft region 40 um
around the room, because the room is a fixed box and the register's place
otherwise moves with any change to the netlist or the constraints: release
1.2's second layout put it 200 um south of the room, with no select leaf in
reach (R15). And placement and both setup repairs time the paths into the
loop's stage registers (``sel_q``, ``power_q``, ``leak_q``, ``sum_q``,
``carry_q``, ``drive_kick``) against the period less 1.7 ns, by a
``set_max_delay`` in those sessions alone, so that the base's loop keeps
the 1.3 ns or so that the ECO's logic takes, wherever the placement puts
it. Without it the base's loop kept 1.12 ns and the ECO missed its stages
with 865 buffers (R16, E16); with it the loop kept 2.17 and 2.23 ns (R17).
Both setup repairs aim at 0.5 ns everywhere, the loop's headroom counted
from that margin, so that the routed slack is a chosen figure and not what a
repair to zero on estimated wires leaves (R18).

Each group of eight new flops takes its scan enable from a buffer of its
own. The base's enable tree is repaired to the 0.75 ns limit, and the nets
at the room reached 0.37 to 0.59 ns at ss on R10's layout, so a buffer input and a long wire
can take a net over (0.766 ns in E8). The ECO stage therefore feeds each
buffer from the enable net whose driver lies nearest the group, among the
nets with 0.15 ns to spare when timed with the case analysis on
``scan_en`` lifted, and its repair times the enable nets in the same way.
No margin on the base's enable tree is needed for that.

Scan and clock gating
---------------------

The design has full scan in eight chains. Chains 0 to 6 run on
``bunch_clk`` and chain 7 on ``hclk``, so no chain crosses clocks. The flops
are swapped for scan flops after the floorplan and stitched by location after
the first global placement. ``scan_en`` is buffered as a tree. At 24 taps the
seven bunch chains hold 902 flops each and the fabric chain 104.

Clock gates are the kit's latch gate with a test enable
(``sky130_fd_sc_hd__sdlclkp``) behind the ``clock_gate`` wrapper, with
``test_mode`` on the test enable. The coefficient and gain table registers are
gated per entry by their write enable. The registers that move at the slot
rate are gated by the slot phase. They load every other clock, but their
paths are timed as single-cycle paths, without a multicycle exception. Each
SRAM's port 0 has a gate of its own, enabled by a register loaded a clock
ahead, and ``test_mode`` opens it in scan shift and capture like every other
gate, while the chip select stays inactive. The ECO's new flops go on
existing clock leaves and scan chains.
