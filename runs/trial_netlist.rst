Trial netlist
=============

The trial runs took the whole RTL at full size through synthesis, the floorplan, scan swap, global
placement, scan stitching and placement repair, and timed the placed design at ss_100C_1v60 with scan
flops, clock gates, 5% OCV and the specification's 0.37 ns setup uncertainty, with ideal clocks.

T1: synthesis at the full period
--------------------------------

The first placement missed by 0.10 ns on one path, from the bridge's held bus address through the
register file's read select into ``u_regs.bus_rdata``. That select gathers the gain and coefficient
registers, which placement puts beside the limiter and the filters along most of the strip. The
limiter's own synthesis at the full period, timed alone after placement, left stage A with 0.38 ns and
the product registers 0.11 ns short, because synthesis spends all spare time on area.

Two fixes followed. The register file now registers the gain, coefficient and other read selects in a
clock of their own before the final select, so a register read answers one bunch clock later. Synthesis
aims at 88% of the period.

T2 and T3: synthesis aimed at 88%, 32 and 24 taps
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T2, 32 taps
     - T3, 24 taps
   * - Cells at synthesis
     - 41,445
     - 39,253
   * - Registers
     - 6,887
     - 6,321
   * - Standard-cell area (um2)
     - 448,078
     - 418,251
   * - Core (um)
     - 5,117.04 x 1,147.84
     - 5,059.54 x 1,147.84
   * - Utilization, start and placed without taps
     - 45.0%
     - 45.0%, 46.6%
   * - Worst setup slack, whole design
     - 0.71
     - 0.70
   * - Limiter stage A (sel_q, power_q, leak_q)
     - 1.27
     - 1.24
   * - Limiter stage B (sum_q, carry_q, drive_kick)
     - 2.09
     - 1.76
   * - Product registers
     - 0.73
     - 0.70
   * - Worst hold (ideal clocks, slow corner)
     - 0.50
     - 0.50

The specification asks for ``TAPS`` within 24 to 32, set to come nearest the planned 36,000 cells. At 32
taps the count is 41,445 and at 24 it is 39,253, so ``TAPS`` is 24. The count is above the plan because
the limiter's 32 multipliers come to about 22,000 cells, twice the plan's estimate, and no function was
cut to bring it down. Cells and area by unit at 24 taps, from the synthesis report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - power_limiter
     - 25,451
     - 232,245
   * - register_file
     - 4,745
     - 63,279
   * - turn_fir, blow-up and gap cleaning
     - 1,609 and 1,588
     - 24,552 and 24,245
   * - noise_scaler
     - 1,569
     - 16,030
   * - emittance_servo
     - 1,148
     - 10,789
   * - kick_delay
     - 934
     - 18,361
   * - history_store
     - 871
     - 13,328
   * - everything else
     - 1,338
     - 15,420

Both limiter stages keep more than the 0.3 ns that the plan asks for at placement. The ECO revision's
trial is in *Limiter ECO*, section *Trial results*.

Not run here: the clock tree, routing and sign-off timing; hold at the fast corner.
