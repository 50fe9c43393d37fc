==============================
Clock tree and routing, first
==============================

The first runs of the back-end stages (``flow/cts.tcl``, ``flow/route.tcl``, commit
``17db486``) on the database of run *place 2*. Setup is at SS and hold at FF, with parasitics
estimated from placement or global route, not extracted.

Clock tree
==========

The clock tree step takes the sixteen SRAM clock pins off the gated engine clocks, builds the
``clk`` and ``ring_clk`` trees from LVT buffers with the M5 wire RC, and then hangs each SRAM
pin on the leaf of the flops it talks to: ``rclk`` on the leaf of its read-data capture flops,
``wclk`` on the leaf of the flops that launch its write port. It then reads the SDC again with
the tree built and repairs setup and hold at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS / TNS (ps)
     - +58.4 / 0
     - +58.3 / 0
   * - hold WNS (ps)
     - -78.3 on 3,896 endpoints
     - +14.7
   * - hold buffers
     -
     - 8,723
   * - cell area, utilization
     - 11,213 um², 53%
     - 11,982 um², 56%
   * - step time
     -
     - 378 s

Most hold endpoints were scan inputs (SI) and input ports. Their data arrive early against
about 470 ps of insertion delay at SS with the 5% early derate. The hold buffers cost 5.6% of
area. A trial of the same script put the ``clk`` register pins at 435 to 548 ps at SS and 240
to 302 ps at FF, and ``ring_clk`` at about 100 ps and 58 ps.

Global route
============

.. code-block:: text

                            after global route   after repair at global route
   overflow (total)         0                    0
   setup WNS, SS (ps)       -60.2                +6.76  (u_passthrough.stage1_data[147]_reg/D)
   setup TNS (ps)           -94.0                0.00
   hold WNS, FF (ps)        +9.45                +10.56

Layer use after repair was M2 38%, M3 44% and M4 to M7 4 to 15%. The first pass overflowed
and twelve further iterations cleared it.

Detailed route
==============

Detailed routing stopped in its first iteration after 961 s:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_engine3.corr_read_data\[3\] in worker
   of routeBox ( 95760 103740 ) ( 99750 107730 ).
   Error: route.tcl, 128 DRT-0255

All ten failing nets lie beside the two lane 3 SRAMs, and the router's log names their pins
(``u_engine3.u_alpha_ram.u_macro/rdata_out[9]`` and others). A first guess, the M5 strap vias
next to the macros, was tested by keeping cells out of that strip, and the route failed the
same way. We then took the pin grid for the cause. The macros' 24 nm M4 pins need a V3 via
from an M3 track, and M3 tracks lie at 9 nm plus multiples of 36 nm. The mirrored lane 1 macros have
their pin centres 5 nm from a track and route. The lane 3 macros, also mirrored, sit 13 nm off,
and no via lands on them.

The floorplan now steps each macro away from its lane's strip, a site (54 nm) at a time,
until its pin column lies within 6 nm of an M3 track. One site moves the phase by 18 nm, so
lane 3 comes to 5 nm like lane 1. The floorplan stops with an error if no such site is found
within four steps.

The second run, on the track-aligned floorplan (commit ``b9f2f6c``), gave these figures
before detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 2
     - Global route 2
   * - setup WNS / TNS at SS (ps)
     - +44.5 / 0
     - +46.4 / 0
   * - hold WNS at FF (ps)
     - -64.2 before repair, +14.0 after
     - +10.1
   * - hold buffers
     - 7,688
     -
   * - overflow
     -
     - 0
   * - cell area with macros, utilization
     - 11,903 um², 56%
     - 11,910 um², 56%
   * - step time
     - 443 s
     - 373 s

Its detailed route then stopped exactly as the first one did, in the same column of route
boxes beside the lane 3 SRAMs:

.. code-block:: text

   Failed to find a path between pin u_engine3.u_alpha_ram.u_macro/rdata_out[9] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_engine3.corr_read_data\[3\] in worker
   of routeBox ( 95760 103740 ) ( 99750 107730 ).
   Error: route.tcl, 128 DRT-0255

So the track phase was not the cause, or not the only one. The lane 3 pin column now lies
5 nm from an M3 track (x = 97.394 um), like lane 1's, and lane 1 routes. The ten failing
boxes all lie in the one column x = 95.76 to 99.75 um, over the full height of both lane 3
macros. The M5 strap pairs run every 5.4 um, at 94.2 and 99.6 um around that column, and at
40.2 um right over lane 1's pin column, so their position alone does not explain the
difference either. The next step is to compare the pin access points of lanes 1 and 3 and to
route lane 3's macro nets alone in a small region, before any further full run. The step
onto the track grid was kept at the time, on the belief that it puts every macro pin where a V3
via can land. That belief was wrong, because M3 is blocked over the whole macro, and the record
*Macro pin access* gives the cause that was found next. ``flow/eco.tcl`` is not written yet,
and the shift mode and the sign-off command were not run on the back end.
