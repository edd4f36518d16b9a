Integration notes
=================

Cocoa-EXC is delivered as one hardened block, ``cocoa_exc``, for the
damper's beam-processing chip, which carries four copies, one for each beam
and plane. Each copy sits in the kick path between the feedback filter on
its north edge and the kicker drive on its south edge, on a strip of
5,077.48 by 1,158.72 um (die). Two revisions ship, the base and the ECO.
They have the same outline, pins, supply straps, clock tree and macro
placement, so either one fits the same place in the chip.

Revisions
---------

The base revision is built from the RTL in ``rtl/`` through synthesis,
floorplan, placement, clock tree and routing. The ECO revision changes only
the limiter (see *Limiter in the two revisions*). Its RTL is the base RTL
with ``eco/power_limiter.patch`` applied to a copy under ``build/eco/``,
and its layout is the base's final database with the changed limiter cells
patched in, placed and routed. The base's clock tree, macros and pins stay
frozen. Both revisions carry the servo repair made after release 1.3
(*Release notes*, *Since release 1.3*).

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Views
   * - Base
     - ``make gds``, in ``build/final/``
     - ``make handoff``, in ``build/handoff/``
   * - ECO
     - ``make eco-gds``, in ``build/eco/final/``, built on the base's
       final database
     - ``make eco-handoff``, in ``build/eco/handoff/``

``make signoff`` builds the base from a clean checkout to GDS with its
views and judges it, then builds the ECO revision on that base with its own
views and judges it the same way. Both revisions define the same cell,
``cocoa_exc``, so a chip netlist takes the views of one revision. The chip
must be timed with the Liberty of the revision that it carries.

Views
-----

Both revisions are handed over as the same set of views, built by one
recipe from each revision's final database, GDS and netlist. The views are
build outputs and are not kept in the repository. Every file is named after
the block in both folders, so keep the two folders apart.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``cocoa_exc.gds``
     - The final layout with the cells and SRAMs merged, a copy of the GDS
       that ``make gds`` or ``make eco-gds`` writes
   * - LEF
     - ``cocoa_exc.lef``
     - Outline, signal pins, supply pins and obstructions
   * - Liberty
     - ``cocoa_exc_ss_100C_1v60.lib``, ``cocoa_exc_tt_025C_1v80.lib``,
       ``cocoa_exc_ff_n40C_1v95.lib``
     - The block as one cell in functional mode, one file per corner
   * - Netlist
     - ``cocoa_exc.v``, ``cocoa_exc_power.v``
     - The routed gate-level netlist, without and with the supply
       connections, fill and tap cells left out
   * - SPEF
     - ``cocoa_exc_ss_100C_1v60.spef``, ``cocoa_exc_tt_025C_1v80.spef``,
       ``cocoa_exc_ff_n40C_1v95.spef``
     - Parasitics of every net, with the max, nominal and min RC rules
   * - SDC
     - ``cocoa_exc_func.sdc``, ``cocoa_exc_shift.sdc``
     - The block's own constraints for each mode

The LEF has the block's 184 signal pins on met2 (north and south edges) and
met3 (west edge). The supply pins are described under *Supplies*. Every
routing layer from li1 to met5 is obstructed over the whole block, except
around each pin, which is cleared by its layer's minimum spacing. The pins
carry their antenna figures.

Each Liberty file comes from a session that has only its own corner loaded,
so the fast view carries the fast corner's clock-to-output. For
``drive_kick[0]`` it is 4.33 ns at ss_100C_1v60, 2.30 ns at tt_025C_1v80
and 1.48 ns at ff_n40C_1v95 at the first entry of its table (the least
clock slew and load) in the base's views of run R33; it carries the clock
tree's insertion. The view is timed with its corner's
extracted parasitics and the functional constraints, with ``test_mode`` and
``scan_en`` at 0, and without the constraints' port driving cell, which
would otherwise be counted into every arc. Its clock insertion delay is
therefore that of an ideal edge at the pin (see *Clocks and port timing*).

The SPEF files come from the project's own extraction of the final layout
with the kit's rules file for each corner (max at ss_100C_1v60, nominal at
tt_025C_1v80, min at ff_n40C_1v95) and the kit's resistance per via cut.
They do not depend on a sign-off run. Sign-off extracts the same layout
again with its own extractor, from the same rules files and cut
resistances, and times with that result. The project's files carry more
capacitance, as ``make parasitics-compare`` and ``make
eco-parasitics-compare`` show on the final layouts of runs R33 and E33
(measured in the clean checkout of those runs after them).
Capacitance is summed over every signal and clock net, and the slack is the
worst in functional mode at the corner.

.. list-table::
   :header-rows: 1

   * - Revision and corner
     - Hand-off, sign-off capacitance
     - Ratio
     - Setup slack, hand-off and sign-off parasitics
     - Hold slack, hand-off and sign-off parasitics
   * - Base, ss_100C_1v60
     - 582.5, 541.0 pF
     - 1.077
     - 1.113, 1.288 ns
     - 0.429, 0.434 ns
   * - Base, tt_025C_1v80
     - 517.5, 492.7 pF
     - 1.050
     - 4.392, 4.309 ns
     - 0.197, 0.182 ns
   * - Base, ff_n40C_1v95
     - 459.0, 440.9 pF
     - 1.041
     - 4.715, 4.642 ns
     - 0.095, 0.090 ns
   * - ECO, ss_100C_1v60
     - 592.1, 550.2 pF
     - 1.076
     - 0.353, 0.533 ns
     - 0.429, 0.434 ns
   * - ECO, tt_025C_1v80
     - 525.9, 500.8 pF
     - 1.050
     - 4.392, 4.309 ns
     - 0.197, 0.182 ns
   * - ECO, ff_n40C_1v95
     - 466.2, 447.8 pF
     - 1.041
     - 4.715, 4.641 ns
     - 0.086, 0.083 ns

The ratio is about the same on clock and signal nets (1.078 and 1.077 at
ss_100C_1v60). The excess lies on short nets with many vias, so the median
net carries 1.19 to 1.22 times sign-off's capacitance, which is the "about
20%" of the earlier measurement. Release 1.2's layouts (R23, E23) gave 1.072
at ss_100C_1v60 and release 1.1's 1.081; on release 1.2's layouts long
single-layer wires agreed within 7% (not measured again). Trial extractions of the base
at ss_100C_1v60 from edited copies of the kit's cell LEF (run R10's layout)
show where it comes from. Cutting every via's landing pads down to the
width of the wire removed 24 pF, and removing the metal inside the cells
(their li1 and met1 obstructions), which the project's extractor takes as
the surroundings of the wires above them, removed 19 pF. With both, the
totals agreed within 0.1%, and the worst setup slack within 0.03 ns.
No option of the project's extractor leaves the pads or the cells out, so
the hand-off files cannot be brought into agreement by a setting. The two
extractors also split the total differently between ground and coupling,
which does not change the timing here, because the timer counts couplings
as ground.

The block's sign-off verdicts and every slack in these notes rest on
sign-off's extraction. Time the chip with parasitics from that extractor
and the kit's rules, so that the block's paths come out as they were
signed off. Where your flow takes the block's SPEF as delivered, expect
about 0.18 ns less setup slack at ss_100C_1v60 than sign-off gives (R33
and E33), and hold slack at ff_n40C_1v95 within 5 ps of sign-off's.

The SDC files stand alone. They are written out from the constraints in
``constraints/``, with every pattern and procedure resolved into ports,
pins and numbers, and they source nothing. Each port delay refers to the
register whose clock arrival is nearest the mean at all three corners
(``-reference_pin``), so the port budgets keep counting from the mean clock
arrival. On the base layout before run R8, timed alone on the netlist and
SPEF at ss_100C_1v60, they gave the same slack as the project's constraints
within 0.03 ns.

At the end of each build, ``scripts/check_views.py`` checks the folder. It
fails when a view is missing or empty, when a signal pin of the LEF is off
met1 to met4 or a supply pin is not on both met4 and met5, and when a north
or south pin of the LEF lies on another edge, in another order or at another
position than ``doc/pins/north.csv`` and ``doc/pins/south.csv`` give. It
also fails when the clock-to-output of ``drive_kick[0]`` does not fall from
the slow to the fast corner, and when an SDC file sources a file or names a
path on the build machine.

Outline and pins
----------------

The outline is 5,077.48 by 1,158.72 um, 3.68 um wider than release 1.3's,
because the floorplan sizes the core from the cell area of the servo
repair's synthesis. The long edges lie north and
south (*Cocoa-EXC physical plan*, section *Outline*). The signal pins are
on three edges, and the east edge has none.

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

The north and south pins lie in one span above and below the kick corridor,
from about x 510 um. The pins of each edge run west to east in the order of
their names and bits, evenly spread, 10.9 um apart on the north edge and
17.2 um apart on the south edge, all on met2. The pin order for each
neighbour is in ``doc/pins/north.csv`` and ``doc/pins/south.csv``, which
list that edge's pins in order with their positions. ``make pins`` writes
them from the final layout and says so in their first line. The ECO keeps
every pin in place, so the same files hold for both revisions. The pin
placer sets the west pins in each layout, so take their positions from the
LEF: on the servo repair's layout 93 of the 109 moved against release 1.3's,
and the north and south pins did not.

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``, which join the cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1``. In the LEF
each pin is the grid's straps of its net on two layers: 42 horizontal met5
straps that run along the whole length of the block, and 186 vertical met4
straps beneath them at a pitch of 27.14 um. The met4 straps run the full
height west of the SRAMs and only in the channel between the SRAM rows
further east. Connect your met5 straps to the block's at the positions that
the LEF gives. The block uses met1 to met4 for its signals and met4 and met5
for its grid, so plan no chip signal across it.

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
     - At most 54 mV, and 0.47 mV on the worse rail (runs R33 and E33)
   * - Power, cells and macros
     - 63.3 mW on the workload's activity for the base (run R33) and
       56.9 mW for the ECO revision (run E33), 41.6 mW of each for the
       SRAMs, of which 40 mW is the 5 mW per SRAM taken for them
   * - Strap pitch and positions
     - In the LEF

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry
     - Registers
   * - ``bunch_clk``
     - 80.16 MHz, twice the bunch rate
     - Middle of the west edge
     - 6,217 in the base and 6,249 in the ECO, all but the fabric side
   * - ``hclk``
     - 50 MHz, asynchronous to ``bunch_clk``
     - West edge, fabric end
     - 104, the AHB front end, the bridge's fabric side and the fabric
       status

In scan shift both clocks run at 20 MHz. Both clocks must run during every
reset. Each clock has a tree of its own, built from its pin
(*Cocoa-EXC physical plan*, section *Clocks*): ``bunch_clk`` as a trunk
along the strip with a tap for each group of sinks, ``hclk`` as a small
tree at the fabric end.

Every input pin, the clock pins included, is characterized and timed with a
``sky130_fd_sc_hd__buf_2`` driving it, and every insertion delay below
includes that cell's delay into the root buffer at the pin. This is an
interface term: drive ``bunch_clk`` and ``hclk`` with at least that
strength, or time the chip with the weaker driver in place.

The insertion delay below is the mean latency over every register of the
clock, and the spread runs from the earliest register to the latest. The
figures are from the clock report on each revision's final layout of runs
R33 and E33 (``make clock-report`` on a DEF equal to R33's byte for byte,
and ``make eco-clock-report`` in the checkout of E33), with the buf_2 at
the pin. The east groups of ``bunch_clk`` (the registers and SRAMs east of
x 2,099 um) are clocked 0.05 ns after the west group at ss and 0.07 ns at
tt and ff, within the plan's 0.2 ns. The Liberty views take an ideal edge
at the pin and give the clock tree's shortest and longest path from it,
at the least input slew, in the last rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``bunch_clk`` insertion delay
     - Base
     - 3.32 ns
     - 1.80 ns
     - 1.19 ns
   * - ``bunch_clk`` insertion delay
     - ECO
     - 3.33 ns
     - 1.81 ns
     - 1.19 ns
   * - ``bunch_clk`` spread
     - Base
     - 0.34 ns
     - 0.26 ns
     - 0.21 ns
   * - ``bunch_clk`` spread
     - ECO
     - 0.33 ns
     - 0.25 ns
     - 0.20 ns
   * - ``bunch_clk`` at the SRAM clock pins, min to max
     - Both
     - 3.29 to 3.50 ns
     - 1.83 to 1.96 ns
     - 1.23 to 1.32 ns
   * - ``hclk`` insertion delay and spread
     - Both
     - 1.72 and 0.06 ns
     - 0.92 and 0.04 ns
     - 0.61 and 0.03 ns
   * - ``bunch_clk`` clock tree paths in the Liberty view, rising edge
     - Base
     - 2.90 to 3.26 ns
     - 1.55 to 1.82 ns
     - 1.01 to 1.22 ns
   * - ``hclk`` clock tree paths in the Liberty view, rising edge
     - Base
     - 1.36 to 1.42 ns
     - 0.72 to 0.76 ns
     - 0.48 to 0.51 ns

Release 1.3's ``bunch_clk`` insertion was 3.27, 1.78 and 1.18 ns with a
spread of 0.57, 0.35 and 0.25 ns, and its ``hclk`` insertion 1.39, 0.75
and 0.50 ns. ``hclk``'s tree is built after the trees behind its gates,
five or six cells deep.

The ECO's 32 new flops hang on five leaves of the limiter's select clock
gate, which the base splits to five and builds with clkbuf_16 for them.
Their clock-pin slew is 78 to 87 ps at tt_025C_1v80 in the clock report
(E33), within the limit of 150 ps, and the mean of the port registers stays
within 15 ps of the base.

Every north and south port is registered at its pin. The port budgets
count from the mean clock arrival over the block's registers on the port's
clock, so the block's insertion delay cancels. An input delay of 5.0 ns
means that the data may reach the pin up to 5.0 ns after the clock edge
reaches the block's registers. An output delay of 5.0 ns leaves the
neighbour 5.0 ns before the next such edge, from the pin to its register.
Align the neighbours' clocks with the block's insertion delay, from the
Liberty of the revision and corner that you time. The port registers lie
close to the mean, at most 0.07, 0.04 and 0.03 ns from it on ``bunch_clk``
and 0.01, 0.02 and 0.02 ns on ``hclk`` at ss, tt and ff, in both
revisions. Every port is characterized with a ``sky130_fd_sc_hd__buf_2``
driver and a load of 15 fF.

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
you shift and capture. ``scan_en`` selects shift. The SRAMs are not on the
chains.

The design has full scan in eight chains, and no chain crosses clocks. The
lengths are those of the stitching reports, ``build/place/scan_chains.rpt``
for the base and ``build/eco/final/scan_chains.rpt`` for the ECO, which
adds its 32 new flops to chain 1.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Base
     - ECO
   * - 0, 2, 3, 4, 5, 6
     - ``bunch_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 902 flops each
     - 902 flops each
   * - 1
     - ``bunch_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 902 flops
     - 934 flops
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 104 flops
     - 104 flops

Limiter in the two revisions
----------------------------

Both revisions ship, because the ECO awaits machine-protection approval.
The ports, the register map and the timing budgets are the same. The
revisions differ only in how the limiter forms the output kick ``y`` from
the delayed feedback kick ``f``, the delayed noise ``n`` and the gain
``T[idx]`` (*Cocoa-EXC specification*, section *Arithmetic*). The power sum
adds ``y * y`` in both.

.. list-table::
   :header-rows: 1

   * - Revision
     - Output kick
     - Effect
   * - Base
     - ``y = sat16(((f + n) * T[idx] + 2^14) >> 15)``
     - The gain multiplies feedback plus noise
   * - ECO
     - ``y = sat16(f + ((n * T[idx] + 2^14) >> 15))``
     - The limiter attenuates only the excitation

The ECO adds or moves at most 400 instances, and its layout must be proved
equivalent to its changed RTL.

Estimates
---------

The SRAMs have a typical timing view only, so every figure that passes
through an SRAM at ss_100C_1v60 or ff_n40C_1v95 is an estimate. The
constraints scale the SRAMs' delays and setup checks by a factor for each
corner, 1.41 at ss_100C_1v60 and 0.79 at ff_n40C_1v95, within a 10% band
(1.55 late and 0.90 early at ss, 1.10 late and 0.71 early at ff), derived
in *Cocoa-EXC physical plan*, *Macro derates at the corners*; the SDC that
the hand-off writes, from a session with all three corners loaded, carries
1.55 late and 0.71 early at every corner. Time the SRAMs in the chip with
the same factors. No port arc passes
through an SRAM in either revision, because every read data bus is
registered beside its macro, so the Liberty views say this only in a
comment at their head. The static drop rests on 5 mW taken for each SRAM,
not on a model of its current.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off verdict
     - Project checks
     - Equivalence
   * - Base
     - SIGNOFF PASS (R35 with --record, 29 passed)
     - Every own check passed (floorplan, scan shift of all eight chains,
       power-up, measure, pin order, the extra bench's runs), run R35
     - The sign-off command's equiv and rtl checks; the placed netlist
       proved against the RTL in CI
   * - ECO
     - SIGNOFF PASS (E35 with --record, 30 passed)
     - Every own check passed (instance count 243 added and 0 moved,
       macros, floorplan, pin order, scan shift, power-up, measure, the
       extra bench's runs), run E35
     - The sign-off command's equiv check; the patched RTL proved against
       the ECO's synthesis, and that against the final netlist, run E35
