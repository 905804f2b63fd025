Floorplan
=========

The bank is built in two levels. The lane partition ``pcs_lane`` is hardened once and
placed four times (``u_lane0`` to ``u_lane3``) as 2:1 stripes stacked from north to
south. The bank level ``pcs_bank`` places its own logic in a strip along the east edge
and in narrow margins on the west, north and south edges. Every outline below is derived
from the synthesized cell area by the floorplan stage of each level
(``flow/pcs_lane/floorplan.tcl`` and ``flow/pcs_bank/floorplan.tcl``), which writes the
figures to ``build/pnr/LEVEL/reports/floorplan.rpt``. Setting ``core_size`` in a level's
settings freezes its outline.

.. image:: images/pcs_lane_placed.png
   :width: 560

.. image:: images/pcs_bank_placed.png
   :width: 400

Sizing rule
-----------

Utilization is standard-cell area over placeable area, where placeable area is the core
less every placement keep-out (macros with their halos and, at the bank, the partitions
and the channels between them). The targets are 52% in the partition and 54% at the bank,
measured after routing. The floorplan stage therefore sizes the core for the area that
the cells will have after routing, not for the synthesized area:

* the scan swap is counted exactly, as the area of each flop's scan twin less its own
  (``sg13g2_dfrbpq_1`` is 49.0 um2, ``sg13g2_sdfrbpq_1`` 63.5 um2);
* the clock tree, timing repair, hold buffers and port buffers are allowed 12% on top
  in the partition, which is what they added in its routed layouts, and 17.2% at the
  bank, which also takes the diodes at the partition pins. The bank's figure is what a
  routed trial of the bank measured once its tree was balanced to the partitions: 482,469
  um2 of cells against 411,539 um2 after the scan swap.

Rows are 3.78 um high and sites 0.48 um wide, so every outline is rounded up to whole
rows and sites.

Lane partition
--------------

Data flows from west to east. The four buffer SRAMs (``RM_IHPSG13_2P_256x16_c2_bm_bist``,
419.95 x 136.97 um) stand in two pairs, side by side on the north edge at R0 and on the
south edge at MX. Their pins, all on one long edge, then face the middle band. Each pair
is centred east to west, so that the write logic in the west and the read logic in the
east reach the pins equally. The lane logic settles in the west of the band and the core
logic in the east, pulled there by the SerDes pins on the west edge and the GMII pins on
the east edge.

Each SRAM has a hard keep-out of 20 um on its pin side, where its 212 signal pins leave
on Metal2 at about 2 um spacing, and 10 um on its ends. The two SRAMs of a pair stand
20 um apart, which is two end halos. A pair with its keep-outs is therefore
2 x 419.95 + 20 + 2 x 10 = 879.9 um wide and 136.97 + 20 = 157.0 um high.

.. list-table:: Lane partition outline
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Synthesized cell area
     - 274,114 um2
     - netlist of the final build
   * - Scan swap
     - 49,134 um2
     - 3,389 flops at 14.5 um2 each
   * - Planned cell area
     - 362,038 um2
     - (274,114 + 49,134) x 1.12
   * - Placeable area needed
     - 696,227 um2
     - 362,038 / 0.52
   * - Keep-outs
     - 276,240 um2
     - 2 pairs of 879.9 x 157.0 um
   * - Core
     - 1398.72 x 699.30 um
     - 2:1 over 972,467 um2, rounded to whole rows and sites
   * - Die
     - 1417.92 x 714.42 um
     - core with 9.6 um (x) and 7.56 um (y) margins
   * - Placeable area
     - 701,885 um2
     - planned utilization 51.6%; 52.0% after routing

The outline is close to the first estimate of 1,380 x 690 um. The margin between core and
die keeps the first TopMetal1 strap and its via stack clear of the edge pins.

Global placement aims at a density of 0.70, where the global routes take under a fifth of
the tracks. After it, the three lane reset synchronizers and the gates that combine their
reset sources are moved beside the ``core_rst_n`` pin on the east edge, because the
crossing bound leaves about 1 ns from that pin to their reset pins, while their outputs have
a whole lane cycle to the lane logic.

Partition pins
~~~~~~~~~~~~~~

The 81 SerDes pins (``lane_rx_clk``, ``rx_word``, ``tx_word``) are on the west edge and
the other 597, scan included, on the east edge. All are on Metal3 and Metal5, at least
1.68 um apart (four tracks of 0.42 um) and 15 um from the corners. The east edge then
offers 2 x (714.42 - 30) / 1.68 = 814 places, of which 73% are used. The supply pins are
the TopMetal1 straps of the grid.

Partition power grid
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - upright straps, VDD and VSS, supply pins
     - 2.2 um
     - 76.8 um (offset 19.2 um)
   * - Metal5
     - straps over each SRAM only
     - 2.0 um
     - 15.12 um (offset 3.78 um)

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4, with
``VDD!`` only in the lowest 47 um of the macro. A Metal5 pitch of four rows puts at least
three VDD straps across every ``VDD!`` pin, and each Metal5 strap meets five or six
TopMetal1 straps over the macro. The rails are not what limits the pitch. A rail of
0.44 um on Metal1 (0.135 ohm per square) has 0.31 ohm/um, and its drop midway between
straps is i r p^2 / 8. With p = 76.8 um it stays under 5 mV for any row current below
22 uA/um, far above what the cells draw. The pitch is chosen instead to meet each SRAM
with several straps and to keep the via stacks, which block a little of Metal2 to Metal5,
sparse. The static drop is judged by the sign-off at 1.5% a rail.

Signals route on Metal2 to Metal5. Metal1 carries only the rails and the cells' own pins.

Bank
----

The four partitions stand at R0 in a column 30 um from the west edge, with 30 um between
them and 30 um margins on the north and south edges. The channels have no rows and a hard
keep-out, so they hold no cells. Each partition has a 5 um keep-out along its east edge
for access to its pins. The bank logic fills the strip east of the partitions and the
margins, where the port buffers sit.

The two counter banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um) are
turned R270, so that their pins face west toward the accumulators beside the
partitions' east edges. One is centred on the channel between lanes 0 and 1, the other
on the channel between lanes 2 and 3. Each has a keep-out of 20 um on its pin side and
10 um elsewhere, and a 30 um margin east of it holds the GMII port buffers.

.. list-table:: Bank outline
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Synthesized cell area
     - 348,049 um2
     - cells besides the partitions and SRAMs, 4,374 flops
   * - Scan swap
     - 63,490 um2
     - 4,374 flops at 14.5 um2 each
   * - Spare cells
     - 3,629 um2
     - 20 groups of 181.44 um2 (section Spare cells)
   * - Planned cell area
     - 486,775 um2
     - (348,049 + 63,490) x 1.174 + 3,629
   * - Die height
     - 3008.88 um
     - 4 x 714.42 + 3 x 30 + 2 x 30, rounded to rows
   * - Keep-outs
     - partitions with their east halos, channels, counter banks with halos
       to the east edge
     - the counter banks stand on a 7.2 um global routing cell boundary, so
       their keep-outs grow by a cell's width at every step of that grid
   * - Die width from area
     - 1805.28 um
     - the width in whole sites whose planned utilization comes nearest 54%
       within the die-area goal: 53.99% over 901,674 um2, the first width at
       or below 54% (1803.84 um would give 54.75% over 889,025 um2)
   * - Die width from structure
     - 1719.89 um
     - 30 + 1417.92 + 5 + 60 (accumulators) + 30 + 136.97 + 10 + 30
   * - Die
     - 1805.28 x 3008.88 um
     - the larger width, core 4.8 um (x) and 3.78 um (y) inside;
       5,431,871 um2 against the specification's limit of 5,449,500 um2
   * - Placeable area
     - 901,674 um2
     - by the specification's definition, which counts the margins as
       placeable; 823,534 um2 without the margins

The growth allowance of 17.4% is what the routed bank took over its scan
netlist in release 1.7's layout trials (``runs/release_1_7.rst``, trial L43),
where the partitions' views ask more hold of the east inputs. It was 16.0%
in release 1.6, which gave a die one site narrower (1803.84 um), and 17.2%
from release 1.2 to 1.5, from trial T5 of ``runs/hold_repair.rst``. The
counter banks' keep-outs step with the routing grid, so the blocked area and
the placeable area change unevenly with the width. The stage only widens the die while it stays within the die-area
goal. The partitions, their channels and the die height are unchanged. If
the bank logic shrinks below the structural width, the strip keeps its
structural width and the utilization falls below 54%.

Bank pins
~~~~~~~~~

The 324 SerDes pins are on the west edge, the 1,378 GMII, ``core_clk`` and ``core_rst_n``
pins on the east edge, and the 164 register, time-of-day, lock and test pins on the north
edge, gathered above the strip from about 60 um west of it to the corner keep-out, so that
their wires don't cross the margin over ``u_lane0``. West and east pins use Metal3 and
Metal5, north pins Metal4, all at least 1.68 um apart and 40 um from the corners. The
east edge offers 2 x (3008.88 - 80) / 1.68 = 3,487 places, of which 40% are used. The GMII wires cross the strip from east to west over the
counter banks on Metal5, since the banks block Metal1 to Metal4 and TopMetal1 runs north
to south.

From release 1.2.1 the floorplan places every signal pin from a table of release 1.2's
LEF (``flow/pcs_bank/pins_release_1_2.txt``, written by ``scripts/lef_pins.py``). West
pins keep their positions, and east and north pins keep their distance from the
north-east corner, so they move west with the narrower die. ``make check-bank-pins``
compares the routed bank's pins with the table, edge by edge and in order, and its bad
case swaps two north pins in a copy of the table.

Bank power grid
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails on every row
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - upright straps over the strip and margins
     - 2.2 um
     - 76.8 um (offset 19.2 um)
   * - TopMetal2
     - straps across the whole die, supply pins
     - 4.0 um
     - 50.4 um (offset 12.6 um)
   * - TopMetal1
     - straps over each counter bank only
     - 2.2 um
     - 19.68 um (offset 4.92 um)

Each partition is joined to the TopMetal2 straps that cross it by a macro grid that holds
only a TopMetal1 to TopMetal2 connection, so every full crossing of a partition's supply
pin with a strap of its net gets a via. A strap that only grazes the end of a pin gets
none, and the grid stage reports each such end. The turned counter banks have their
Metal4 supply pins running east to west, parallel to Metal5 and TopMetal2, so their own
grid lays TopMetal1 straps across them and joins Metal4 to TopMetal1 with stacked vias.
Signals route on Metal2 to TopMetal1.

Spare cells
-----------

From release 1.3 both levels carry spare cells in their base layers, so that a later
fix can be wired from them by changing metal and via masks alone. Spares are placed in
groups. Each group holds the cells that one small logic fix takes, with the tie cells
that hold their inputs, and the groups lie on a lattice over each level's
standard-cell area. ``doc/metal_eco.rst`` gives the procedure for a metal-only fix.

Mix
~~~

The mix follows the fixes that this design is most likely to take, which are those
that the listed weaknesses point at.

.. list-table::
   :header-rows: 1

   * - Likely fix
     - Where
     - What it takes
   * - Slot map clear after a slip by whole code groups, when a whole frame is
       delivered on another port
     - lane, slot map (west of the middle band)
     - a term in the clear condition (a two-input gate and an inverter) and a flop
       that remembers the slip
   * - Slip rule on repeated-byte payloads and 10/100 replication
     - lane, aligner and replication removal (west of the band)
     - a qualifier on the slip decision (an and-or-invert or a multiplexer) and an
       exclusive-or on the compared byte
   * - Autonegotiation link timer running with autonegotiation off
     - lane, core side
     - one gate on the timer's enable
   * - Register port, reset and lane control
     - bank, north end of the strip
     - a decode term (two-input gates), a read-back multiplexer, a flop for a new
       control bit
   * - Counter accumulators
     - bank, beside each partition
     - a carry or saturation term (exclusive-or, and-or-invert)

A fix of this kind takes one to four two-input gates or inverters, at most one
multiplexer, one and-or-invert, one exclusive-or and one flop, and a buffer where its
wire is long. A group holds exactly that:

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - Cell
     - Area (um2)
     - Use
   * - 2
     - ``sg13g2_nand2_1``
     - 14.52
     - two-input gate, and with an inverter the AND
   * - 2
     - ``sg13g2_nor2_1``
     - 14.52
     - two-input gate of the other polarity, and the OR
   * - 2
     - ``sg13g2_inv_1``
     - 10.89
     - inversion, or a second gate level
   * - 1
     - ``sg13g2_mux2_1``
     - 18.14
     - select, or a hold multiplexer in front of the flop
   * - 1
     - ``sg13g2_a21oi_1``
     - 9.07
     - and-or-invert for a condition of three terms
   * - 1
     - ``sg13g2_xor2_1``
     - 14.52
     - compare or toggle
   * - 1
     - ``sg13g2_buf_4``
     - 14.52
     - drives a long ECO wire
   * - 1
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - the design's own flop, with its asynchronous reset and scan input
   * - 3
     - ``sg13g2_tielo``
     - 21.77
     - hold the group's 23 inputs, at most 8 each (the fanout limit)
   * - 14
     -
     - 181.44
     -

The gates are the smallest drive of each kind, because a fix drives one or two loads
within its group's reach. The flop is the scan flop that the scan swap gives every
register, so a fix can put it into a chain by metal alone.

Reach and pitch
~~~~~~~~~~~~~~~

A spare must reach its source and its load without a new buffer. At 125 MHz the wire's
delay is not what limits it. The limit is the edge. An output slew of 1.0 ns at the slow
corner keeps a receiving gate's delay within about 0.5 ns of its nominal and far from
the libraries' table edge of 2.5 ns. The SRAMs' inputs allow 0.60 ns.

The reach below is the routed wire at whose far end the slew reaches the limit, on an RC
ladder of the platform's average signal wire (2.07 ohm and 0.173 fF a micron) with two
input pins at the end. Each output is a resistance fitted to its slew of 1.0 ns at the
load that the slow Liberty gives (input slew 0.33 ns, rising). Routed wires run about
1.25 times their Manhattan length.

.. list-table:: Reach of each spare output, slow corner (estimate)
   :header-rows: 1

   * - Spare output
     - Load at 1.0 ns
     - Routed wire to 1.0 ns
     - Manhattan reach
     - Manhattan reach to an SRAM input (0.60 ns)
   * - ``nor2_1``, ``a21oi_1``, ``xor2_1``
     - 0.078 pF
     - 380 um
     - 300 um
     - 220 um
   * - ``nand2_1``, ``inv_1``, ``mux2_1``, ``sdfrbpq_1``
     - 0.158 pF
     - 720 um
     - 570 um
     - 320 um
   * - ``buf_4``
     - 0.631 pF
     - 1,400 um
     - 1,120 um
     - 750 um

The wire's resistance costs the weakest outputs little, 36 um against their load
alone, but the buffer its third: its 0.631 pF would be 3.6 mm of wire. On a square
lattice of pitch p with a group near the middle of each tile, no point lies farther than
p from its tile's group, so the pitch is 300 um, the weakest reach. A register then has
a group within 300 um and, on average, two within that distance. Where the likely fixes
land, a fix may take four groups' cells (the slot map and slip rule act on four slots in
parallel), so the lattice there is denser by a factor of two in area: 300 / sqrt(2) =
212 um. Each level's settings hold the weakest reach (``spare_reach``, 300 um), and
``make check-spares`` fails on any register of the routed level farther than that from
a group.

Places
~~~~~~

The spare stage (``flow/spares.tcl``, run by ``flow/LEVEL/spares.tcl`` after the scan
stitch) lays the lattice by query. It reads the core, the rows as cut around the
macros, the placement keep-outs and the macro outlines, and keeps a band along every
edge that carries pins free for the port buffers. Each region is divided into
tiles no wider or taller than the pitch, and each tile gets one group at the free
place of two abutting rows nearest its centre. Tiles of the general lattice whose
centre lies in a dense box give way to the dense box's own tiles. A tile with no room
(inside a macro keep-out) gets none. The stage stops if the count differs from the
plan's (``spare_groups`` in each level's settings).

.. list-table::
   :header-rows: 1

   * - Level
     - General lattice
     - Dense box
     - Groups
   * - ``pcs_lane``
     - the core, 5 x 3 tiles of 279.7 x 233.1 um, pin bands of 20 um on the west
       and east edges
     - the west of the middle band, from the core's west edge to the buffer SRAMs'
       centre line (x 9.6 to 709.4 um) and between the SRAMs' keep-outs
       (y 164.5 to 549.9 um), 4 x 2 tiles of 175.0 x 192.7 um
     - 12 general (3 give way) and 8 dense: 20
   * - ``pcs_bank``
     - the strip east of the partitions, 2 x 11 tiles of about 173 x 273 um, pin
       bands of 30 um on the north, east and south edges
     - the strip north of the north counter bank's keep-out (y 2610.9 to 3005.1 um),
       2 x 2 tiles
     - 16 general (2 give way, 4 lie in the counter banks' keep-outs) and 4 dense: 20

The bank's strip is only about 346 um wide, so its general lattice already needs two
columns of 173 um, and its tiles are 1.9 times as dense as the nominal pitch gives. Its
dense tiles (173 x 197 um) are 2.6 times the nominal density and 1.4 times the strip's
own.

Each level therefore holds 20 groups: 280 cells and 3,628.8 um2. In the routed trial
layout SP4 of ``runs/spares.rst`` every partition register lay within 234 um of a group
(95% within 200 um, the second nearest within 334 um for 95%). At the bank 50 registers
then lay in the west margin, 1.5 to 1.7 mm from any group, because legalizing took the
cells that global placement had left over a partition's west half there. The bank's
place stage now moves those cells to the strip's west edge before legalizing, and in
trial SP5 the farthest bank register lay 225 um from a group (95% within 181 um).

.. image:: images/pcs_lane_spares.png
   :width: 560

.. image:: images/pcs_bank_spares.png
   :width: 400

Handling
~~~~~~~~

* The groups are created after global placement and the scan stitch, at fixed places.
  Detailed placement then moves the design's cells off them.
* Every input of a gate, and the flop's data, scan data, scan enable and reset, is tied
  low by its group's ``sg13g2_tielo`` cells. Outputs are open. Gates, tie cells and
  the tie nets are ``dont_touch``, so repairs neither resize, remove nor use them.
* The flops are not ``dont_touch``, because the tree builder stops on such a flop. A
  flop with a tied or open clock pin counts as unconstrained at the sign-off (its
  ``check_setup`` reports an unclocked register, and ``[[allow]]`` does not cover
  that), and with open clock pins the tree builder kept to buffers alone and built
  272 more cells. Each spare flop's clock pin is therefore put on the clock net of the
  nearest register of a main clock net (one that clocks a tenth of the level's
  registers or more), and the tree builder gives it a leaf like any register. Held in
  reset with its data tied, it never changes state. The scan stitch runs before the
  spares exist, so no spare flop is in a chain.
* A fix that takes a spare flop keeps its clock if the flop already sits on the right
  tree, or moves the clock pin in metal to a nearby leaf net of the right clock.
* The project's check (``make check-spares``) holds the routed database and the netlist
  to the plan of the build: every planned cell there, of its planned cell, fixed at its
  planned place, inputs on its group's ties, flop clocks on the design's clock nets, and
  outputs open.

Area
~~~~

The spares are counted in each level's utilization. The partition's outline is held
from release 1.1, which left 368,490 - 365,883 = 2,607 um2 below the band's upper edge
of 52.5%, less than the 3,629 um2 of spares. The area came back from the partition's
hold buffers (``runs/spares.rst``): the SRAM pins' extra hold margin of 0.1 ns, which
ended 0.2 ns over the sign-off's hold, is dropped, the partition's routed repair keeps
0.02 ns beyond the constraints as the bank's does (0.05 ns before), and no hold repair
at either level pads ends that already meet its margin (the router's narrow-hold
padding). Later fixes added logic, and the partition's area is held inside the band by
three steps besides the placement density above. The partition is synthesized at the highest effort. The detailed
placement stage lets one tie cell serve up to eight neighbouring constant pins of an
SRAM, the library's fanout limit, where timing repair gives each pin its own (568 tie
cells for the four SRAMs' test and delay pins, against 76 shared). On the global routes,
after setup repair, the slack beyond the setup margin is given back to area and power. At
the bank the die
follows the cells within the die-area goal, and the floorplan stage counts the
planned spares into the cells it sizes the strip for.

Scan
----

Flops are swapped for their scan twins (``sg13g2_sdfrbpq_1``, or ``sg13g2_sdfrbp_1``
where ``Q_N`` is used) after the floorplan and before the grid. Until the stitch each
flop's scan input is looped to its own output, so that no input floats. After the first
global placement the flops of each clock are split into chains by height and ordered as a
loop from the east edge, west through the upper half of the chain's flops and back east
through the lower half, in columns of 40 um. No chain ever holds two clocks, and none ends
on a synchronizer's first stage. ``scan_en`` is buffered by the design repair that
follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - ``pcs_lane``
     - two on ``lane_rx_clk``, two on ``core_clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``pcs_bank``
     - three on ``core_clk``, one on ``reg_clk``
     - ``scan_in[19:16]``, ``scan_out[19:16]``

Bank ports ``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` connect to lane n.

Building the layout
-------------------

Each level runs as seven stages, each a script under ``flow/LEVEL`` that reads the previous
stage's database and writes its own database and DEF under ``build/pnr/LEVEL``. A stage
runs again only when the content of one of its inputs changes (its scripts, the
settings, the constraints, the netlist or the previous stage's DEF), and you can restart
the flow at any stage with its own target.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Database
   * - ``pnr-LEVEL-floorplan``
     - outline, macros, keep-outs, pins
     - ``1_floorplan``
   * - ``pnr-LEVEL-scan_swap``
     - scan flop swap
     - ``2_swap``
   * - ``pnr-LEVEL-pdn``
     - power grid
     - ``3_pdn``
   * - ``pnr-LEVEL-place``
     - global placement
     - ``4_place``
   * - ``pnr-LEVEL-scan_stitch``
     - scan chains
     - ``5_stitch``
   * - ``pnr-LEVEL-spares``
     - spare cells, and the build's plan of them (``spares.txt``)
     - ``5_spares``
   * - ``pnr-LEVEL-detail_place``
     - design repair, setup repair, detailed placement
     - ``6_detail_place``

Behind the seven placement stages come the clock tree (``7_cts``), routing
(``8_route`` in the partition; ``8_grt`` and ``9_route`` at the bank, with global and
detailed routing apart) and the finish (``final``: checks, ``final.odb``, ``.def`` and
``.v``, and parasitics for each corner), then the GDS merge (``pnr-LEVEL-gds``). Their
settings and the reasons for them are recorded in ``runs/pcs_lane_route.rst`` and
``runs/pcs_bank_route.rst``.

``make views-pcs_lane`` writes the partition's abstract (``build/views/pcs_lane.lef``)
and one timing view a corner (``pcs_lane_slow.lib``, ``_typ``, ``_fast``), each from a
session with that corner alone and from the constraints without their driving cells, so
that no view carries the slow corner's buffer into its arcs. The bank's stages need them.
``make pnr`` builds both levels and the views, and ``make ci-flow`` runs the partition
through global placement.

Every stage stops with an error when the constraints name an object that the design
lacks, or leave an endpoint, a register clock or a loop untimed in a mode. Scan ports
and scan data pins count as timed when the shift mode times them. The floorplan, placement stages and detailed placement stop on an illegal
macro, and the grid and later stages on a supply pin off its net or a grid that is not
connected. The timing at the slow corner, with the derates and uncertainties of the
constraints and ideal clocks, is written to ``build/pnr/LEVEL/reports``.

Checking a placed level
-----------------------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on both placed levels. It
holds each to the figures above: utilization, keep-outs and empty channels, macro edges
and orientations, partition supply vias, pin sides and layers, routing layers against
the level's limits, and the chains traced through the netlist with the clock of every
flop. ``make check-floorplan-test`` runs it on the faulty placement in
``tests/cases/check_floorplan_bad`` and passes only if the check reports the faults
listed there.
