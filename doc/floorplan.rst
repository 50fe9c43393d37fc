Floorplan
=========

Outline
-------

The die is 1.6 times as tall as it is wide, which the slice row pitch of the DSP sets, and the
core sits inside it with a margin of 2.16 um (eight rows) on every side for the pins and the
edge of the power grid. The core area is the placed area at 52% utilization:

    core area = (standard-cell area after scan + tap cells + macro area) / 0.52

The eight macros take 4 x 234.1 um² (``fakeregfile_64x64``, 8.36 x 28.0 um) and 4 x 280.9 um²
(``fakeregfile_128x64``, 8.36 x 33.6 um), 2,060 um² in all. The floorplan script computes
the outline from the scan netlist's area, so the figures follow the netlist. For the netlist
of run *place 2* (commit ``e78d8ff``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after scan
     - 8,914.2 um²
   * - tap cells
     - 99.6 um²
   * - macros
     - 2,059.9 um²
   * - core area at 52%
     - (8,914.2 + 99.6 + 2,059.9) / 0.52 = 21,296 um²
   * - core
     - 114.588 x 185.760 um (21,286 um², on the row and site grid)
   * - die
     - 118.908 x 190.080 um, 190.080 / 118.908 = 1.5985

The width solves (W + 2m)(1.6) = H + 2m with W H equal to the core area and m the margin,
rounded to whole sites and rows. For the numbers above, W = 114.6 um before rounding, and the
nearest core on the 0.054 um site and 0.270 um row grid gives a die 1.5985 times as tall as
wide. The netlist has not changed since the RTL was frozen, so this is the frozen outline:

.. list-table::
   :header-rows: 1

   * - Outline at RTL freeze
     - Value
   * - die width
     - 118.908 um
   * - die height
     - 190.080 um
   * - die area
     - 22,601.9 um²
   * - height over width
     - 1.5985

Lanes and macros
----------------

Data enter on the north edge and leave on the south edge, so the four lanes are four columns,
lane 0 westmost. In each column the input, reference and branch-metric logic sit at the top and
the output unit and reorder buffer at the bottom, above the LLR pins. The macros have all their
signal pins on one long edge on M4, so in a column of about 24 um they can only face east or
west. Each column places its correlation RAM just above the pass-through band and its α RAM
just below it, unrotated or mirrored so that the pin edge faces a strip of the lane's own
logic. Even lanes place their macros at the east side of the column (R0, pins facing west)
and odd lanes at the west side (MY, pins facing east), so the macros of lanes 0 and 1, and of
lanes 2 and 3, stand back to back and leave each lane's strip in one piece. A keep-out of 2.16 um around each macro leaves room for the pin access and for the
hold buffers that the macro pins need.

The macro pins are 24 nm squares on M4 at the macro's edge, one every 144 nm, and M1 to M3 are
blocked over the whole macro. A net can therefore leave a pin only by an M4 wire, so two rules
fix each macro's exact position:

- The macro origin is a multiple of 48 nm in y, so every pin centre lies on an M4 track. The
  macro moves away from the band a row at a time until it does, at most eight rows (2.16 um).
- An M5 strap pair lies inside the keep-out in front of the pins, at least 0.3 um from its outer
  edge. The macro moves a site at a time, nearest position first, inside its column until one
  does. There are no rows under the keep-out, so that pair has no vias down to the rails, and
  the next pair, with its via stacks at every rail, stands about 3 um into the lane's strip.

With a strap pair just outside the keep-out, its via stacks formed a wall at the mouth of the
pins and the router found no path for the lane 3 macro nets (run record *Clock tree and routing,
first*). The floorplan checks both rules against the power grid that it builds.

Pass-through band
-----------------

The 289 pins of each side of the pass-through bus sit on M6, one per track (0.064 um), in a
band of 20.25 um around mid-height (84.78 to 105.03 um in the core). The west and east pins of a bit are at the same height,
bit 0 southmost and ``pt_in_valid`` above bit 287, so abutting slices line up. Stage 1 of the
bus is a column of flops just inside the west edge and stage 2 a column just inside the east
edge, each held there by a placement region inside the band. The wires between the two columns
cross the die in the band, mostly on M4 and M6.

Each of the 288 data wires from stage 1 to stage 2 has a ``BUFx4`` in a column 3.24 um wide at
mid-width in the band (``u_passthrough.repeater_*``, region ``pass_repeaters``), added by the
floorplan stage. Unbuffered, the wires were up to 129 um long, and because they run side by
side their extracted capacitance reached 0.27 fF/um, against the 0.17 fF/um that placement
assumes. Three of them missed the 320 ps slew limit at SS after routing. With the repeater each
wire is about half as long. The valid bit goes through a gate and is left to the repair.

Other pins
----------

The equalizer link (69 pins) and the ring (20 pins) are on the north edge, each lane's symbol
bits above its own column, and ``clk`` and ``rst_n`` at the middle of the north edge. The LLR
link (49 pins) and the scan ports (17 pins) are on the south edge. The ring logic sits by the
north edge between lanes 1 and 2.

Power grid
----------

The standard-cell rows take M1 and M2 rails. M5, M6 and M7 carry straps, and M8 and M9 form a
mesh whose M9 straps are the block's VDD and VSS pins. Signals route on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pair pitch (um)
     - Direction
   * - M5 (core)
     - 0.12
     - 5.4
     - vertical
   * - M5 (over each SRAM)
     - 0.12
     - 2.16
     - vertical
   * - M6
     - 0.288
     - 10.8
     - horizontal
   * - M7
     - 0.544
     - 10.8
     - vertical
   * - M8, M9
     - 1.6
     - 21.6
     - horizontal, vertical

The static drop limit is 3% of 0.7 V, or 21 mV per rail, with the M9 pins as the sources. The
SRAMs set the grid over the macros. Each one draws about 4.6 mW on the workload (the kit's
Liberty, typical only, so the figures here are estimates), which is 6.6 mA per rail, and it
takes that current on 18 or 19 horizontal M4 bars of 0.096 x 8.17 um across its body. The
path from the pins is M9, M8, the M7 strap beside or over the macro, the three M6 straps that
cross it, the M5 straps over the body, and the M4-M5 vias into the bars. Sheet resistances are
0.487 ohm/sq on M4, 0.463 on M5 and 0.38 on M6, and one V4 or V5 cut is 11.8 ohm.

With the core grid alone, one M5 pair lay over each SRAM. That strap (3.9 ohm/um) carried all
6.6 mA between M6 feeds 10.8 um apart, about 2.2 mA a span, which alone costs about 11 mV, and
the three M5-M6 crossings carried 2.2 mA each. The macro grid therefore lays four M5 pairs at
2.16 um across each body, from 0.72 um inside the pin edge, and joins them to the M4 bars and
to the core's M6 straps. Each span then carries a quarter of the current, there are 12 M5-M6
crossings and at least 72 M4-M5 vias per rail, and the M4 bars are fed every 2.16 um instead
of from their middle. The straps take about 28 of the 174 M5 tracks over a macro, which only
signals that cross the macro vertically use. The pass-through bus and the SRAM nets run
horizontally on M4 and M6 and keep their tracks.

We estimated both grids with OpenROAD's grid analysis on the placement of the clean-checkout
sign-off at commit ``5402ccc``, with the cells' power of its workload, 4.6 mW in each SRAM and
the M9 pins as sources (run record *Power grid over the SRAMs*). The worst drop on an SRAM fell
from 22.3 to 14.3 mV on VDD and from 19.5 to 12.5 mV on VSS.

The specification's limits count each SRAM at the power that its Liberty gives on the workload
plus 1.5 mW, the specification's figure per SRAM, which the sign-off tool adds on top. Each
SRAM therefore counts about 6.1 mW, above the specification's assumption, because the kit's
view already gives 4.6 mW of internal power at 850 MHz and the tool has no way to replace it.
The project's own check (``make ir_check``) counts the Liberty's power alone. On the release
1.0.1 layout (closing sign-off 6) the sign-off tool's check gives 2.78% on VDD at the lane 3
correlation RAM and 2.41% on VSS at the lane 2 one, and the own check 2.08% and 1.80% at the
same SRAMs. The tool's figures are higher by 4.9 mV on VDD and 4.3 mV on VSS, which we take to
come mostly from the 12 mW that it adds over the eight SRAMs, since the two analyses also model
the grid in their own ways. The VDD margin is then 1.6 mV, so any later change near an SRAM (a cell, a strap
or a via over it) must run the IR check again before it is released.

Clock tree
----------

``clk`` enters at the middle of the north edge and feeds the pass-through stage gates, the
four engine gates and the free-running registers. ``ring_clk`` has a small tree of its own by
the north edge. Both trees are built from LVT buffers (``BUFx4`` to ``BUFx12``), with leaves of
at most 10 sinks within 20 um, and their wires are estimated with the M5 resistance, since
clock nets route on M4 and above.

The SRAM clock pins are taken off the engine gates before the tree is built, because the tree
builder would balance them as a tree of their own. Afterwards each clock pin gets a buffer of
its own beside the pin, fed from the net above the leaf that clocks most of the flops it talks
to (the read-data capture flops for ``rclk``, the address and write-data launch flops for
``wclk``). The pin then sees the same arrival as those flops. Hung on the leaf itself, a pin
could be 40 um from the leaf buffer, and its slew reached 90 ps at SS.

A register more than 60 um from its leaf buffer gets a buffer of its own half way, a copy of
the leaf buffer fed from the net above it, so that its arrival stays close to that of its
leaf.
The free-running valid flops of the two pass-through columns are the usual cases, since they
sit alone at the die's edges. In closing sign-off 1 the stage 1 one hung 90 um from its leaf
buffer without it, and its clock slew reached 71.7 ps at TT. In closing sign-off 4 three
registers got such a buffer (at 60.2 to 94.3 um) and the worst clock pin slew was 31.7 ps.

The project holds the built tree to three limits of its own at SS and FF, in both modes, over
every register and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Reason
   * - clock pin slew
     - 60 ps
     - the sign-off tool's bar for ASAP7 clock pins at the typical corner, held at SS and FF too
   * - skew
     - 100 ps
     - the state-metric loop leaves about 280 ps for wire and skew at SS, and skew also sets the
       number of hold buffers
   * - latest arrival
     - 500 ps
     - the 5% derate, late on the launch path and early on the capture path, costs up to 50 ps
       of setup where two 500 ps paths share nothing

Port timing
-----------

Each link's neighbour sits across the slice edge with its own port buffer, so every input,
the clocks included, is driven by a ``BUFx2_ASAP7_75t_L``, and every output is loaded by that
buffer's input pin (0.52 fF at SS) plus about 5 um of wire at 0.19 fF/um, 1.5 fF in all. The port budgets are the
specification's: 470 ps of input delay on the equalizer link, 590 ps of output delay on the LLR
link, 590 ps each way on the pass-through bus and 4 ns each way on the ring, counted from the
mean clock arrival at the registers.
