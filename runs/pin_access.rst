=================
Macro pin access
=================

Detailed routes 1 and 2 stopped on DRT-0255 in the column of route boxes beside the lane 3
SRAMs (record *Clock tree and routing, first*). This record gives the cause that was found on
the databases of run 2 and the floorplan change of commit ``0ce3604``, and the runs on it.

Cause
=====

The SRAM LEF has its signal pins as 24 nm squares on M4 at the macro's edge, one every 144 nm,
and obstructions on M1, M2 and M3 over the whole macro. On M4 the obstruction leaves a strip of
100 nm at the pin edge. A net can therefore leave a pin only by an M4 wire or a V4 via from M5,
never from M3, so the M3 track step of run 2 changed nothing.

Two things then stood out on the database of run 2:

- The pin centres lay 12 nm (α RAM) and 6 nm (correlation RAM) off the M4 tracks in y, and the
  router warned for every pin (DRT-0419, "No routing tracks pass through the center of Term").
  Its pin access tried 16,736 access points on the macros and kept 1,672 via access points,
  none of them planar.
- The lane 3 macros' pin edge lay at x = 97.406 um and their halo ended at 99.566 um. The M5
  strap pair at 99.600 and 99.792 um stood 34 nm outside the halo, over the first site of every
  row, where the grid drops a via stack (V2, V3, V4 with M3 and M4 landings) onto each rail.
  That put a wall of M4 landings every 270 nm right at the mouth of the pins. The failing route
  boxes ended at x = 99.75 um, inside that wall. In lanes 1 and 2 a strap pair fell inside the
  halo, where there are no rows and so no via stacks, and the next pair was more than 3 um into
  the strip. In lane 0 the pair stood 0.42 um outside the halo.

.. code-block:: text

   Failed to find a path between pin u_engine3.u_alpha_ram.u_macro/rdata_out[9] and source aps:
   ( 615 616 3 ) (Idx) / ( 99750 50556 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_engine3.alpha_read_data\[9\] in worker
   of routeBox ( 95760 47880 ) ( 99750 51870 ).

Fix
===

The floorplan now places each macro by two rules (specification, section Lanes and macros):
its origin is a multiple of 48 nm in y, so every pin centre lies on an M4 track, and an M5
strap pair lies inside the halo in front of its pins. The macros moved as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Run 2
     - Run 3
   * - correlation RAMs, y
     - 107.190 um
     - 108.000 um (3 rows away from the band)
   * - α RAMs, y
     - 49.140 um
     - 47.520 um (6 rows away from the band)
   * - lane 0, x
     - 21.492 um
     - 20.412 um (west, 20 sites)
   * - lane 3, x
     - 89.046 um
     - 89.694 um (east, 12 sites)
   * - lanes 1 and 2, x
     - 31.806 and 78.732 um
     - unchanged

The router's pin access on the new floorplan:

.. code-block:: text

   #macroGenAp            = 836
   #macroValidPlanarAp    = 836
   #macroValidViaAp       = 0
   #macroNoAp             = 0

Every macro pin now has a planar M4 exit, no DRT-0419 warning is left, and pin access took
5 min 54 s against 8 min 31 s.

Runs on the new floorplan
=========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 4
     - Clock tree 3
     - Global route 3
   * - setup WNS at SS (ps)
     - +129.1 (ideal clocks)
     - +74.8
     - +35.5
   * - hold WNS, SS and FF (ps)
     - +8.3 (SS, ideal clocks)
     - +14.8
     - +10.4
   * - overflow
     -
     -
     - 0
   * - cell area with macros, utilization
     - 11,213 um², 53%
     - 11,906 um², 56%
     - 11,907 um², 56%

Detailed route 3 on that database ran to the end without an error in 70 min on 8 threads
(pin access 6 min, iteration 0 21 min). The violation count fell from 9,385 after iteration 0
to 1,491, 1,106, 46, 6, 5, 5 and 0 after iteration 7. The routed design has 356,026 um of
signal wire and 660,284 vias, none on M1, M8 or M9, and no antenna violation.

.. code-block:: text

   router DRC violations: 0
   nets over the antenna ratio: 0
   Design area 11907 um^2 56% utilization.

Not checked here: the routed database of this run was built with the clock tree of run 3, not
the one that the flow builds from commit ``811d440`` on. The clean-checkout run of ``make
signoff`` routes that tree (record *First full sign-off*).
