=========================
Power grid over the SRAMs
=========================

The clean-checkout sign-off at commit ``5402ccc`` failed static IR drop on both rails, worst at
the SRAMs. This record gives the cause, the macro grid that was added with this record, and the
estimates that chose it.

Cause
=====

The sign-off tool's lines for that run:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 3.02e-02 V
   Percentage drop  : 4.32 %
   Net              : VSS
   Worstcase IR drop: 2.63e-02 V
   Percentage drop  : 3.76 %

Two things added up. The locked limits then added 1.5 mW to each SRAM on top of the 4.6 mW that
the kit's Liberty already gives it, so each SRAM counted 6.1 mW. The locked limits now add
nothing, and the Power grid section of the floorplan document explains why 4.6 mW covers the
specification's assumption. The grid itself fed each SRAM from one M5 strap pair of the core
grid over the middle of its body. On the database of that run the strap crossed the 18 VDD
bars with 18 vias, and three M6 straps fed it. All 6.6 mA of the macro ran along 0.12 um of M5
between feeds 10.8 um apart, through three M5-M6 crossings.

Fix
===

The macro grid now lays four M5 pairs at 2.16 um across each SRAM body and joins them to the
M4 bars and to the core's M6 straps (Power grid section of the floorplan document, where the
path is worked through). The power grid stage reports at least 72 VDD and 76 VSS M4-M5 vias on
every macro, against 18 and 19 before. The floorplan places the block pins against the new
grid, as its rules say, since the pins keep clear of every strap of their layer.

Estimates
=========

Both grids were analysed with OpenROAD's ``analyze_power_grid`` on the routed placement of the
``5402ccc`` sign-off, with each cell's power from that run's workload, 4.6 mW in each SRAM,
the sign-off resistances per layer, and the M9 pins as sources. The grid was removed and built
again from the new definition for the second column. The SRAM power rests on the typical-only
Liberty, so all of these figures are estimates.

.. list-table:: Worst static drop (mV)
   :header-rows: 1

   * - Instance
     - VDD, one pair
     - VDD, macro grid
     - VSS, one pair
     - VSS, macro grid
   * - u_engine0.u_alpha_ram
     - 15.9
     - 12.1
     - 14.8
     - 10.7
   * - u_engine0.u_corr_ram
     - 20.0
     - 13.3
     - 17.3
     - 10.6
   * - u_engine1.u_alpha_ram
     - 16.7
     - 11.9
     - 16.1
     - 11.6
   * - u_engine1.u_corr_ram
     - 21.6
     - 13.1
     - 19.3
     - 11.6
   * - u_engine2.u_alpha_ram
     - 17.6
     - 13.0
     - 16.7
     - 12.3
   * - u_engine2.u_corr_ram
     - 22.3
     - 14.3
     - 19.5
     - 12.5
   * - u_engine3.u_alpha_ram
     - 17.6
     - 12.9
     - 16.2
     - 11.6
   * - u_engine3.u_corr_ram
     - 22.1
     - 14.2
     - 18.7
     - 11.8
   * - standard cells
     - 10.8
     - 7.8
     - 9.4
     - 7.7

The limit is 21 mV (3% of 0.7 V). The sign-off figures of the new grid on its own layout are in
the runs table.
