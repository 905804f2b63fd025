Integrating Chongqing-PCS
=========================

Chongqing-PCS (``pcs_bank``) is a hard block that terminates four 5 Gbaud
QSGMII/QUSGMII SerDes lanes and presents sixteen 1 Gb/s ports to a switch as
GMII, in IHP SG13G2 at 125 MHz. Four placements of the lane partition
``pcs_lane`` are stacked from north (lane 0) to south (lane 3), and the bank
logic with the register port and the two counter banks fills a strip along
the east edge. The SerDes lanes connect on the west edge, the switch's ports
on the east edge, and the register port, time of day, lock status and test
pins on the north edge. What you see at the pins and in the registers is
specified in Chongqing-PCS interface, and how each hand-off file is made and
checked in Hand-off views.

Every figure below that comes from a build names that build. The outline,
pin and supply tables are release 1.7's (release build of commit bbce0f4),
and the other figures release 1.0's (release build of commit e359af7), where
the sections below do not name a later build. Each of these builds gives
SIGNOFF PASS at both levels, with the ``--release`` bars too, the project's
flat clock tree and timing checks pass in both modes, and ``signoff/pending``
lists no open item (see Open items and weaknesses).

Moving from release 1.6 to release 1.7
--------------------------------------

Release 1.7 is a new base: both levels were laid out again from synthesis, so
take every hand-off view anew (``doc/handoff.rst``). The partition's outline,
pins, pin order and supply straps are release 1.3's (``make check-lane-lef``).
The bank's die is three sites wider, 1805.28 x 3008.88 um, because its outline
follows its cells, which now take 17.4% over the scan netlist. The partitions
stand where they stood, and every bank pin keeps its edge, layer, shape and
order. West pins keep their positions, and east and north pins move 1.44 um
east with the north-east corner (``make check-bank-pins``). Registers, port
budgets and clocks do not change. What changes at the pins (Chongqing-PCS
interface, section Autonegotiation):

- While autonegotiation is on and not complete, a /S/ starts no frame. A far
  end whose link timer runs out first may send frames before this end
  completes, and they are dropped without ``gmii_rx_er`` and without a
  count, where release 1.6 delivered them with every copy as a byte at 10
  and 100 Mb/s. At 1000 Mb/s they were delivered whole before. Frames whose
  /S/ comes more than 16 cycles after completion arrive whole, as before.
- ``PORT_STATUS`` shows the new speed in the cycle in which it shows
  completion.

Moving from release 1.5 to release 1.6
--------------------------------------

Release 1.6 is a new base: both levels were laid out again from synthesis, so
take every hand-off view anew (``doc/handoff.rst``). The partition's outline,
pins, pin order and supply straps are release 1.3's (``make check-lane-lef``).
The bank's die is one site narrower, 1803.84 x 3008.88 um, because its outline
follows its cells, which now take 16.0% over the scan netlist against 17.2%
before. The partitions stand where they stood, and every bank pin keeps its
edge, layer, shape and order. West pins keep their positions, and east and
north pins move 0.48 um west with the north-east corner (``make
check-bank-pins``). Registers, port budgets and clocks do not change. What
changes at the pins (Chongqing-PCS interface):

- A comma counts toward a slot's synchronization only when D5.6, D16.2, D21.5
  or D2.2 follows it, so repeated payload on two ports no longer holds a lane
  down after a restart, at any speed (section Decode and synchronization).
- A K28.5 inside a received frame ends it with ``gmii_rx_er`` at every speed,
  so a far end that leaves a frame for configuration sets is answered, and
  the frame counts in ``rx_error_frames`` (section Frames).
- A change of a port's receive speed, as a restart of autonegotiation at 10
  or 100 Mb/s makes, cuts the open frame with ``gmii_rx_er``, also one still
  in the elastic buffer, and delivers no copy as a byte. ``PORT_CONFIG.restart``
  may be set at any time (section Counters).
- The transmit side keeps a running frame's speed to its end.
- A lane clears its slot map when the idle parity of one slot changes and a
  slot whose parity held answers with a comma, which cuts the frames of
  another port delivered after a line slip by whole code groups (section
  Alignment and slot map).

Moving from release 1.4 to release 1.5
--------------------------------------

Release 1.5 was laid out again from synthesis at release 1.3's outlines and
pins, and fixed six faults at the pins:

- After a lane clock stop with ``lane_lock`` high, the groups in the lane's
  pipeline at the stop are dropped, so no spliced frame is delivered
  (section Lane stop and restart).
- The aligner trusts its boundary only while its slots decode without
  error, so false commas hold a lane down for less time after a restart.
- At 1000 Mb/s the read side inserts idle pairs after an idle while its
  fill is at or below 8 entries, so short lane clock pauses no longer cut
  frames (section Elastic buffer).
- At 10 and 100 Mb/s errors in the copies that are not kept are counted.
- ``gmii_tx_er`` on the byte that /S/ replaces sends /V/ after the /S/.
- ``LANE_RX_STATUS`` reads a whole word, never a torn one.

Moving from release 1.3.1 to release 1.4
----------------------------------------

Release 1.4 is a new base: both levels were laid out again from synthesis, so
take every hand-off view anew (``doc/handoff.rst``). The partition's outline,
pins, pin order and supply straps are release 1.3's, and so is the bank's
outline (1804.32 x 3008.88 um) and its pins (``make check-lane-lef``, ``make
check-bank-pins``). Registers, port budgets and clocks do not change. What
changes at the pins:

- A transmitted frame after a gap of three bytes that follows a /T/ in an
  even position is sent, as release 1.3.1 already did, and the specification
  now says so (Chongqing-PCS interface, section Transmit).
- In QSGMII format every frame's ``gmii_rx_ts`` is its own stamp, also for a
  port's first frame after a new slot map, where release 1.3.1 could give 0.
- One bit error that makes a K28.5 in port 0's slot no longer clears the slot
  map. The map is cleared on two K28.5 there within four words, or on a K28.5
  and a /S/ (section Alignment and slot map).
- After a new slot map each slot's running disparity and parity are taken
  afresh, so a lane resumes within 2,000 cycles after a slip followed by
  payload whose code doesn't depend on the disparity (section Line slip).
- False commas on neighbouring ports no longer move a good boundary while a
  port is out of sync on it (section Alignment and slot map).

Moving from release 1.3 to release 1.3.1
----------------------------------------

Release 1.3.1 is a metal-only fix of release 1.3's partition. It clears a lane's
slot map when two or more of its slots err within four code groups, so that after a
slip of the CDR by whole code groups no frame of another port is delivered once two
slots have erred within three words (Chongqing-PCS interface, section Line slip). Only metal and
via layers of the partition change. Its outline, pins, pin order and supply straps,
and the bank's database, are release 1.3's, and the partition's LEF is unchanged.
Take the partition's GDS, netlist, SPEF and timing views, and the bank's GDS, from
release 1.3.1's hand-off (``doc/handoff.rst``). Registers, timing budgets and clocks
do not change.

Moving from release 1.2.1 to release 1.3
----------------------------------------

Release 1.3 adds spare cells to the base layers of both levels and changes no
function. Each level holds 20 groups of 14 cells (280 cells, 3,628.8 um2),
fixed, tied off and out of the scan chains, for later fixes that change only
metal and via masks (``doc/metal_eco.rst``). What you see at the pins and in
the registers, the latencies and the power goals are release 1.2.1's, and the
testbench and reference model are unchanged.

- The partition's outline, pins and LEF are release 1.1's, unchanged
  (``make check-lane-lef``). Its cells, hold buffers and clock tree differ,
  so take its GDS, netlist, SPEF and Liberty views anew.
- The bank's die is 0.48 um wider, 1804.32 x 3008.88 um, because its strip
  now holds its spares. The partitions stand where they stood, and every
  bank pin keeps its edge, layer, shape and order. West pins keep their
  positions, and east and north pins move 0.48 um east with the north-east
  corner (``make check-bank-pins``).

Take every hand-off view of release 1.3 anew. The outline, pin and supply
tables below are release 1.3's.

Moving from release 1.2 to release 1.2.1
----------------------------------------

Release 1.2.1 brings both levels back into the specification's utilization
band and changes no function. What you see at the pins and in the registers,
the latencies and the power goals are release 1.2's, and the testbench and
reference model are unchanged. Two things differ inside:

- In each partition the transmit stamps (32 registers a port) are written
  without their hold multiplexers and are held by their clock gates alone.
  The partition's outline, pins and LEF are release 1.1's, unchanged
  (``make check-lane-lef``).
- The bank's core tree is balanced to the registers behind the partitions'
  data ports instead of to the partitions' latest sinks, so it holds 743
  hold buffers where release 1.2 held 2,566, and the bank's die is 5.76 um
  narrower: 1803.84 x 3008.88 um.

The partitions stand where they stood, the die height is unchanged, and
every bank pin keeps its edge, layer, shape and order. West pins keep their
positions, and east and north pins move 5.76 um west with the north-east
corner (``make check-bank-pins``). If you integrated release 1.2, move your
connections to the bank's east and north pins by that much, and take every
hand-off view of release 1.2.1 anew: GDS, netlists, SPEF, Liberty, LEF and
SDC of both levels. The partition's Liberty views carry its new clock
insertion (its port registers see 0.471 ns early at the fast corner, against
0.412 ns in release 1.2).

Moving from release 1.1 to release 1.2
--------------------------------------

Release 1.2 lowers the power of the workload run and changes no function.
Each partition has 18 clock gates in front of 1,321 of its 3,409 registers,
and each counter bank writes an entry back only when its sum changes. What
you see at the pins and in the registers, the latencies, the counter
timing and read values, and the behaviour in reset, stop, restart and line
slip are release 1.1's, and the testbench and reference model are release
1.1's, unchanged. The partition's pins, pin order and outline are release
1.1's, and its LEF has the same size and pin shapes, so the bank's floorplan
and pin placement stand. Both levels are implemented afresh from the folded
sources, so if you integrated release 1.1 you take every hand-off view of
release 1.2 anew: GDS, netlists, SPEF, Liberty, LEF and SDC of both levels.
The partition's Liberty views now contain the gates' effect on its clock
pins' insertion (``runs/power.rst`` gives the tree figures).

If you run scan, note that ``scan_en`` now also opens every clock gate of the
partitions (the gates' test enable), so it must be 1 for the whole of each
shift, as it already had to be for the scan flops. Release 1.2's bank
outline is 1809.60 x 3008.88 um, and its pins lie 5.76 um further east on the
east and north edges than the tables below give.

Moving from release 1.0 to release 1.1
--------------------------------------

Release 1.1 is release 1.0 with one functional ECO in the lane partition,
which lets a lane find its code groups again after a line slip (the CDR
moves its word boundary while ``lane_lock`` stays high). What changes at
the pins after a slip is specified in Chongqing-PCS interface, sections
Alignment and slot map, Decode and synchronization and Line slip. Registers,
counters, reset and clock behaviour and every other part of the interface
are as in release 1.0.

Nothing outside the partitions changes. The partition keeps its pins, pin
order, outline, SRAMs and power grid, and its LEF is byte for byte release
1.0's, so the bank's floorplan, netlist, routing and clock trees are release
1.0's database unchanged. If you integrated release 1.0, take these files of
release 1.1:

- the merged GDS of the bank and the partition's GDS, which differ inside
  the partition only;
- the partition's netlist and its SPEF files;
- the partition's Liberty views, whose timing at the pins moves by the
  figures in ``runs/eco_line_slip.rst``;
- the bank's Liberty views, written again from the same bank database with
  the new partition views.

The bank's netlist, SPEF, SDC and LEF, and the partition's LEF and SDC, are
release 1.0's. ``make handoff`` writes both releases' views, release 1.0's in
``build/handoff`` and release 1.1's in ``build/eco/handoff``, each with its
checks and its ``MANIFEST.txt``. The figures below that name release 1.0's
build hold for release 1.1 except where ``runs/eco_line_slip.rst`` gives a
figure of its own.

Outline
-------

The origin is the lower left corner of the die. This table and the pin tables
below were written by ``scripts/pin_table.py`` from the routed DEF of the
release build of release 1.7 (commit bbce0f4, ``build/pnr/pcs_bank/final.def``). You can
write them again from any routed build with::

    python3 scripts/pin_table.py build/pnr/pcs_bank/final.def --build "release build" --output pins.rst

.. Generated by scripts/pin_table.py from build/pnr/pcs_bank/final.def, release build of commit bbce0f4

.. list-table:: Outline, release build of commit bbce0f4
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 1805.28 x 3008.88 um, origin (0.00, 0.00)
   * - Core (rows)
     - (4.80, 3.78) to (1800.48, 3005.10) um
   * - Signal pins
     - 1866

The die covers 5,431,871 um2, within the specification's limit of
5,449,500 um2. Utilization by the specification's definition (standard-cell
area after routing, without fill, decap and tap cells, over the placeable
area) is 54.1% against a target of 54%, spare cells included (53.7% without),
from ``scripts/utilization.py`` on the same build. Each partition is
1417.92 x 714.42 um at 52.3% (51.8% without its spares). Floorplan,
sections Lane partition and Bank, derives both outlines.

Pins
----

Every signal pin is a 0.72 x 0.20 um rectangle (0.20 x 0.72 um on the north
edge) centred 0.36 um inside the die edge. West and east pins are on Metal3
or Metal5, and north pins on Metal4. There is no pin on the south edge. Pins
on one layer stand at least 1.68 um apart on the west and east edges and
1.92 um apart on the north edge, and none is closer than 40 um to a corner. A
Metal3 pin and a Metal5 pin can share one position.

.. list-table:: Signal pins by edge, release build of commit bbce0f4
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span, y on west and east, x on north and south (um)
     - Closest pins on one layer (um)
     - Pin shape, x by y (um)
   * - west
     - 324
     - Metal3 (236), Metal5 (88)
     - 326.34 to 2809.38
     - Metal3 1.68, Metal5 1.68
     - 0.72 x 0.20
   * - north
     - 164
     - Metal4 (164)
     - 1384.32 to 1764.48
     - Metal4 1.92
     - 0.20 x 0.72
   * - east
     - 1378
     - Metal3 (932), Metal5 (446)
     - 82.74 to 2948.82
     - Metal3 1.68, Metal5 1.68
     - 0.72 x 0.20

Each lane's SerDes pins lie beside its partition, and the GMII pins of its
four ports lie opposite them on the east edge, so lane n and ports 4n to 4n+3
share one band of the die. The north pins are gathered above the east strip
and reach about 60 um west of it. Place the SerDes, the switch's port logic
and the management and test controllers to match.

.. list-table:: Signal pins by interface, release build of commit bbce0f4
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Direction
     - Layers
     - Span, y on west and east, x on north and south (um)
     - Pitch on each layer, closest / most common (um)
   * - SerDes, lane 0
     - west
     - 81
     - input/output
     - Metal3 (59), Metal5 (22)
     - 2559.06 to 2809.38
     - Metal3 1.68 / 1.68, Metal5 1.68 / 3.36
   * - SerDes, lane 1
     - west
     - 81
     - input/output
     - Metal3 (59), Metal5 (22)
     - 1814.82 to 2065.14
     - Metal3 1.68 / 1.68, Metal5 1.68 / 3.36
   * - SerDes, lane 2
     - west
     - 81
     - input/output
     - Metal3 (59), Metal5 (22)
     - 1070.58 to 1320.90
     - Metal3 1.68 / 1.68, Metal5 1.68 / 3.36
   * - SerDes, lane 3
     - west
     - 81
     - input/output
     - Metal3 (59), Metal5 (22)
     - 326.34 to 576.66
     - Metal3 1.68 / 1.68, Metal5 1.68 / 3.36
   * - time of day
     - north
     - 32
     - input
     - Metal4 (32)
     - 1384.32 to 1714.56
     - Metal4 1.92 / 1.92
   * - scan, lane 1
     - north
     - 8
     - input/output
     - Metal4 (8)
     - 1388.16 to 1453.44
     - Metal4 1.92 / 1.92
   * - scan, lane 0
     - north
     - 8
     - input/output
     - Metal4 (8)
     - 1390.08 to 1436.16
     - Metal4 1.92 / 1.92
   * - scan, lane 3
     - north
     - 8
     - input/output
     - Metal4 (8)
     - 1395.84 to 1430.40
     - Metal4 1.92 / 1.92
   * - scan, lane 2
     - north
     - 8
     - input/output
     - Metal4 (8)
     - 1403.52 to 1457.28
     - Metal4 1.92 / 1.92
   * - test controls
     - north
     - 3
     - input
     - Metal4 (3)
     - 1438.08 to 1633.92
     - Metal4 11.52 / 184.32
   * - lock status
     - north
     - 4
     - input
     - Metal4 (4)
     - 1440.00 to 1445.76
     - Metal4 1.92 / 1.92
   * - register port
     - north
     - 85
     - input/output
     - Metal4 (85)
     - 1459.20 to 1620.48
     - Metal4 1.92 / 1.92
   * - scan, bank
     - north
     - 8
     - input/output
     - Metal4 (8)
     - 1624.32 to 1764.48
     - Metal4 1.92 / 1.92
   * - GMII, ports 0 to 3
     - east
     - 344
     - input/output
     - Metal3 (232), Metal5 (112)
     - 2315.46 to 2948.82
     - Metal3 1.68 / 1.68, Metal5 1.68 / 1.68
   * - core clock and reset
     - east
     - 2
     - input
     - Metal3 (1), Metal5 (1)
     - 2891.70 to 2910.18
     - one pin on each layer
   * - GMII, ports 4 to 7
     - east
     - 344
     - input/output
     - Metal3 (233), Metal5 (111)
     - 1571.22 to 2204.58
     - Metal3 1.68 / 1.68, Metal5 1.68 / 1.68
   * - GMII, ports 8 to 11
     - east
     - 344
     - input/output
     - Metal3 (233), Metal5 (111)
     - 826.98 to 1460.34
     - Metal3 1.68 / 1.68, Metal5 1.68 / 1.68
   * - GMII, ports 12 to 15
     - east
     - 344
     - input/output
     - Metal3 (233), Metal5 (111)
     - 82.74 to 716.10
     - Metal3 1.68 / 1.68, Metal5 1.68 / 1.68

.. list-table:: Clock, reset and test control pins, release build of commit bbce0f4
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - Position (um)
   * - ``lane0_rx_clk``
     - west
     - Metal3
     - (0.36, 2604.42)
   * - ``lane1_rx_clk``
     - west
     - Metal3
     - (0.36, 1860.18)
   * - ``lane2_rx_clk``
     - west
     - Metal3
     - (0.36, 1115.94)
   * - ``lane3_rx_clk``
     - west
     - Metal3
     - (0.36, 371.70)
   * - ``reg_clk``
     - north
     - Metal4
     - (1566.72, 3008.52)
   * - ``reg_rst_n``
     - north
     - Metal4
     - (1580.16, 3008.52)
   * - ``scan_clk``
     - north
     - Metal4
     - (1622.40, 3008.52)
   * - ``scan_en``
     - north
     - Metal4
     - (1438.08, 3008.52)
   * - ``test_mode``
     - north
     - Metal4
     - (1633.92, 3008.52)
   * - ``core_clk``
     - east
     - Metal3
     - (1804.92, 2910.18)
   * - ``core_rst_n``
     - east
     - Metal5
     - (1804.92, 2891.70)

Power
-----

The block has one supply, ``VDD`` (1.2 V nominal), and ground, ``VSS``. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and their ``VSS!`` to
``VSS`` inside the block, so you connect only ``VDD`` and ``VSS``. Their pins
are the block's TopMetal2 straps, which run east to west across the core.

.. list-table:: Supply pins, release build of commit bbce0f4
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres across the straps (um)
     - Extent along the straps (um)
   * - VDD
     - TopMetal2
     - east to west
     - 61
     - 4.00
     - 50.40
     - 6.00 to 2998.00
     - 4.80 to 1522.70; 4.80 to 1800.48
   * - VSS
     - TopMetal2
     - east to west
     - 60
     - 4.00
     - 50.40
     - 16.38 to 2989.98
     - 4.80 to 1800.48

The straps of each net are 50.40 um apart. ``VSS`` straps lie at
y = 16.38 + 50.40k um, and each ``VDD`` strap 25.20 um above a ``VSS`` strap,
at y = 41.58 + 50.40k um. Two more ``VDD`` straps, at y = 6.00 and
2998.00 um, end at x = 1522.70 um. Every strap stops 4.80 um inside the west
and east die edges. Below them lie TopMetal1 straps 76.8 um apart over the
east strip and the margins, TopMetal1 straps 19.68 um apart over the counter
banks, and the partitions' own TopMetal1 supply pins (Floorplan, section Bank
power grid).

TopMetal2 is the top metal of the stack, so nothing can reach the straps from
above. Your grid must join them on TopMetal2 itself, by TopMetal2 straps at
the same y positions that run up to the strap ends, or by a ring whose stubs
enter the 4.80 um margins. No other TopMetal2 shape lies in those margins.
This needs an abstract that leaves the strap ends open, so check the
obstructions in ``pcs_bank.lef`` before you plan the grid.

Connect every strap. The sign-off's static IR analysis feeds each of the 61
``VDD`` and 60 ``VSS`` straps as an ideal supply and finds a drop of 0.13%
(1.57 mV) at the bank level and 0.18% (2.21 mV) inside a partition, against
1.5% for each level (release build of commit e359af7). The drop of your grid
up to the straps comes on top of these. The ``workload`` run draws 239.5 mW at
the typical corner with the partitions included, about 200 mA from 1.2 V
(same build).

Don't route over the block. It routes signals on Metal2 to TopMetal1 and uses
TopMetal2 for its straps, so it has no tracks to spare.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Relation
   * - ``core_clk``
     - 8.0
     - switch clock generator
     - main clock, also the SerDes transmit clock
   * - ``lane<n>_rx_clk``
     - 7.999
     - CDR of lane n
     - asynchronous, 125 MHz +-100 ppm, stops on loss of lock
   * - ``reg_clk``
     - 20.0
     - management subsystem
     - asynchronous
   * - ``scan_clk``
     - 20.0
     - test controller
     - scan shift only

Every clock passes a root mux that selects ``scan_clk`` while ``test_mode``
is 1, and each lane clock then passes the software stop gate (Chongqing-PCS
plan, section Clock roots).

Insertion and skew
~~~~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` times both levels flat with the sign-off's
extracted parasitics and reads the late arrival, with the 5% late derate of
the constraints, at every register and macro clock pin. It times the
functional clocks in ``func`` and ``scan_clk`` in ``shift``, each mode in a
session of its own. The table gives its figures from the block's clock pins.
The earliest arrival is the latest less the skew.

.. list-table:: Flat insertion, release build of commit e359af7
   :header-rows: 1

   * - Clock pin
     - Sinks
     - Slow: earliest / latest / skew (ns)
     - Fast: earliest / latest / skew (ns)
     - Limit: insertion / skew (ns)
   * - ``core_clk``
     - 14,187
     - 2.631 / 3.018 / 0.387
     - 1.065 / 1.221 / 0.156
     - 5.1 / 0.8
   * - ``lane0_rx_clk`` to ``lane3_rx_clk``
     - 917 each
     - 1.420 / 1.488 / 0.068 (lanes 2 and 3 latest 1.487)
     - 0.587 / 0.622 / 0.035
     - 2.7 / 0.5
   * - ``reg_clk``
     - 93
     - 0.656 / 0.666 / 0.010
     - 0.274 / 0.286 / 0.012
     - 2.7 / 0.5
   * - ``scan_clk`` (``shift``)
     - 17,948
     - 3.279 / 3.669 / 0.390
     - 1.305 / 1.475 / 0.170
     - 5.1 / 0.8, those of ``core_clk``, because the specification gives
       none for ``scan_clk``

The ``core_clk`` budgets of the ports count from the mean arrival at the
bank's own registers (see Port budgets). Balance the ``core_clk`` trees of
the block's neighbours, the switch's GMII and time-of-day logic and the
SerDes transmit side, to that mean at each corner. The bank's sign-off
reports it together with the means of ``reg_clk`` and ``scan_clk``:

.. list-table:: Mean arrival at the bank's own registers, bank sign-off of the release build of commit e359af7
   :header-rows: 1

   * - Clock pin
     - Mode
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Skew at the port registers, slow (ns)
   * - ``core_clk``
     - ``func``
     - 2.798
     - 1.735
     - 1.128
     - 0.265
   * - ``reg_clk``
     - ``func``
     - 0.621
     - 0.392
     - 0.263
     - 0.006
   * - ``scan_clk``
     - ``shift``
     - 3.409
     - 2.099
     - 1.353
     - 0.311

The bank's core and scan trees are balanced against the insertion that each
partition adds behind its own ``core_clk`` and ``scan_clk`` pins. The
partition's timing views are written in ``func`` and carry that insertion as
min and max clock tree paths. The ``scan_clk`` pin takes only these two groups,
from a view written in ``shift`` (``flow/pcs_lane/view_insertion.py``), because
full ``scan_clk`` arcs would leave that pin unclocked in the bank's ``func``
mode. At an input transition of 0.097 ns (a point of the views' tables, rising
edge) the views give:

.. list-table:: Insertion behind the partition's pins, views of the release build of commit e359af7
   :header-rows: 1

   * - Partition pin
     - Slow: min / max (ns)
     - Typical: min / max (ns)
     - Fast: min / max (ns)
   * - ``core_clk``
     - 1.007 / 1.095
     - 0.640 / 0.693
     - 0.426 / 0.467
   * - ``lane_rx_clk`` (gate included)
     - 1.157 / 1.250
     - 0.730 / 0.795
     - 0.482 / 0.530
   * - ``scan_clk``
     - 1.738 / 1.858
     - 1.078 / 1.155
     - 0.702 / 0.768

The bank's clock tree stage reads views of both clock sets
(``pcs_lane_tree_*.lib``, written in ``layout``), because the tree builder
counts a pin's insertion only where the pin clocks a check. Every later stage
reads the functional views. The ``scan_clk`` tree reaches the bank's root muxes
and the four partitions' ``scan_clk`` pins and is balanced like ``core_clk``,
so the partitions' registers shift together with the bank's own.

Routing adds more delay to the core tree, through which the bank's own
registers shift, than to the short ``scan_clk`` branches of the partitions.
The bank's ECO stage (``flow/pcs_bank/eco.tcl``) therefore measures, on the
extracted wires at the slow corner, how far each partition's ``scan_clk`` pin
lags its ``core_clk`` pin. The target is the bank's own lag, the ``scan_clk``
arrival at the core mux output less the ``core_clk`` arrival there
(0.634 ns), less the partition's extra ``scan_clk`` insertion (0.762 ns),
which gives -0.128 ns.
The stage adds ``sg13g2_buf_2`` cells to a branch, at most six, until it is
less than 0.04 ns early against that target, and then repairs slew, load,
hold and setup on the extracted wires. Its log
(``build/pnr/pcs_bank/logs/10_eco.log``) gives:

.. list-table:: Trim of the partitions' ``scan_clk`` branches, bank ECO of the release build of commit e359af7
   :header-rows: 1

   * - Partition
     - Lag before the trim (ns)
     - Buffers added
     - Lag after the trim (ns)
   * - ``u_lane0``
     - -0.213
     - 1
     - -0.116
   * - ``u_lane1``
     - -0.320
     - 2
     - -0.124
   * - ``u_lane2``
     - -0.309
     - 2
     - -0.092
   * - ``u_lane3``
     - -0.373
     - 2
     - -0.131

Port budgets
------------

The budgets are the specification's and stand in ``constraints/pcs_bank.sdc``
(Constraints, sections Bank ports and Scan shift). "Mean" is the mean arrival
of the named clock at the bank's own registers, given under Clocks, and "pin"
is the edge at the block's own clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Mode
     - Clock and reference
     - Input max / min (ns)
     - Output max / min (ns)
   * - ``lane<n>_rx_word``
     - west
     - ``func``
     - ``lane<n>_rx_clk``, pin
     - 2.8 / 0.8
     -
   * - ``lane<n>_tx_word``
     - west
     - ``func``
     - ``core_clk``, mean
     -
     - 2.8 / -0.3
   * - ``gmii_txd``, ``gmii_tx_en``, ``gmii_tx_er``, ``gmii_tx_ts``
     - east
     - ``func``
     - ``core_clk``, mean
     - 4.0 / 0.0
     -
   * - ``gmii_rxd``, ``gmii_rx_dv``, ``gmii_rx_er``, ``gmii_rx_ts``, ``gmii_tx_ce``, ``gmii_rx_ce``
     - east
     - ``func``
     - ``core_clk``, mean
     -
     - 4.0 / 0.0
   * - ``tod``
     - north
     - ``func``
     - ``core_clk``, mean
     - 3.6 / 0.0
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - north
     - ``func``
     - ``reg_clk``, pin
     - 9.0 / 0.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - north
     - ``func``
     - ``reg_clk``, pin
     -
     - 9.0 / 0.0
   * - ``lane_lock``
     - north
     - ``func``
     - none
     - bound of 6.0 inside the block, no hold check
     -
   * - ``core_rst_n``, ``reg_rst_n``
     - east, north
     - ``func``
     - none
     - bound of 4.0 inside the block, no hold check
     -
   * - ``scan_in``, ``scan_out``
     - north
     - ``func``
     - none
     - bound of 8.0 inside the block, no hold check
     - bound of 8.0, no hold check
   * - ``test_mode``, ``scan_en``
     - north
     - ``func``
     - held at 0 by case analysis
     -
     -
   * - ``scan_in``, ``scan_out``
     - north
     - ``shift``
     - ``scan_clk``, mean
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - every other input and output but the clocks
     - all
     - ``shift``
     - ``scan_clk``, mean
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - ``test_mode``, ``scan_en``
     - north
     - ``shift``
     - held at 1 by case analysis
     -
     -
   * - ``lane<n>_rx_clk``
     - west
     - ``shift``
     - held at 0 by case analysis
     -
     -

Every input is timed with an ``sg13g2_buf_4`` driver and every output with a
10 fF load, with a fan-out limit of 8. Drive the inputs at least as strongly,
and buffer any output whose wire on your side loads it with more than 10 fF.
In ``shift`` only ``scan_clk`` is defined, and the functional inputs carry a
budget only so that every path is timed, because the tester holds them during
shift. Each lane's receive words are captured against that lane's clock pin,
so route each ``lane<n>_rx_word`` bus with its own ``lane<n>_rx_clk``.

``lane_lock`` is taken by synchronizers inside each partition. Drive it free
of glitches, because a low pulse that a synchronizer catches resets the
lane's receive path and clears its word boundary and slot map, as a loss of
lock does.

Resets
------

Both reset pins are asserted low. Each asserts at once and is released by a
two-flop synchronizer on its own clock inside the bank, so you can release it
at any phase, and the release takes effect two edges later while the clock
runs. The core reset's synchronizer also drives every partition, so all
levels leave reset in the same cycle. The lane resets are made inside each
partition and are released on the lane's gated clock, at least 16 lane cycles
after their last source clears (Chongqing-PCS plan, section Resets).

Bring the block up in this order:

1. Hold ``core_rst_n`` and ``reg_rst_n`` low, and ``test_mode``, ``scan_en``
   and ``scan_clk`` at 0.
2. Start ``core_clk`` and ``reg_clk``. The lane clocks may start at any time.
3. Release ``core_rst_n`` and ``reg_rst_n`` in either order. A register
   request made while the core domain is still in reset is held until that
   reset ends.
4. Every port leaves the core reset at 1000 Mb/s. ``gmii_tx_ce`` rises on
   all 16 ports in one cycle, and ``gmii_rx_ce`` rises on all 16 ports in one
   later cycle, at most 8 ``core_clk`` cycles after the core reset ends
   (Chongqing-PCS interface, section Speeds and replication).
   ``lane<n>_tx_word`` is all zeros during the core reset and for one cycle
   after it. It then carries the D5.6 that ends an idle and one whole idle,
   and then configuration sets, because autonegotiation is on at reset
   (``PORT_CONFIG`` bit 2).
5. The counter banks are written by an initial sweep of 256 cycles, because
   the SRAMs start unknown. ``COUNTER_STATUS`` bit 0 reads 1 when it has ended,
   and counter accesses are held until then.
6. A lane leaves its reset while its clock runs, its ``lane_lock`` is high
   and its ``LANE_CONTROL`` holds ``run`` = 1 and ``reset`` = 0, which is the
   reset value. It then finds its word boundary and slot map from the far
   end's idles. ``LANE_RX_STATUS`` bits 0 and 1 and ``PORT_STATUS`` bit 0 of
   each port report the result.

A reset of one domain alone has the effects below. Chongqing-PCS interface,
sections Resets and Register access, gives them in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What goes on
   * - ``core_rst_n``
     - all ``core_clk`` logic of bank and partitions, the lanes' receive
       paths, boundaries and slot maps, the lane registers and the counters
     - the ``reg_clk`` half of the register port, which holds a request
       until the core side answers it
   * - ``reg_rst_n``
     - the ``reg_clk`` half of the register port
     - Everything else. The port takes no new request until the core side
       has finished the one that the reset cut, which may or may not take
       effect.
   * - ``LANE_CONTROL.reset`` or ``lane_lock[n]`` low
     - lane n's receive path, boundary and slot map, seen as a stop
     - the lane's transmit side, registers and counters, and the other lanes

While ``test_mode`` is 1, every reset is held inactive.

Stopping and restarting a lane
------------------------------

Software can stop a lane's receive side with the lane's clock gate, for
example before the SerDes lane is powered down. Lane n's registers are at
0x2000 + 0x1000n plus the lane address (Chongqing-PCS interface, section Lane
registers), so ``LANE_CONTROL`` is at 0x2003 + 0x1000n and ``LANE_RX_STATUS``
at 0x2002 + 0x1000n.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Effect
   * - 1
     - write ``LANE_CONTROL`` = 0x0 (``run`` = 0)
     - The lane's gate closes and its receive datapath is then reset.
   * - 2
     - read ``LANE_RX_STATUS`` until bit 8 (``stopped``) is 1
     - The specification's bound is 16 ``core_clk`` cycles from the lane's
       last clock edge. Each of the lane's ports ends an open frame with
       ``gmii_rx_er`` and then delivers nothing, and transmit goes on.
   * - 3
     - none
     - Stop the CDR or its clock now, if you need to, and not before. The
       ``run`` bit reaches the gate through a synchronizer on the ungated
       lane clock, so the gate closes only while that clock runs.
   * - 4
     - read ``LANE_RX_STATUS`` until bit 9 (``lane_lock``) is 1
     - Needed only if the CDR was stopped. Its clock runs and it is locked
       again.
   * - 5
     - write ``LANE_CONTROL`` = 0x1 (``run`` = 1)
     - The gate opens. The acknowledge of this write is the restart.
   * - 6
     - read ``LANE_RX_STATUS`` until bit 8 is 0, then ``PORT_STATUS`` bit 0 of
       each port
     - The specification's bound is 2,000 cycles from the restart to data,
       autonegotiation aside, with every port in sync and every frame of up
       to 1,522 bytes that starts from then on delivered. The other lanes are
       not disturbed.

A software stop keeps the word boundary and the slot map, so the restart
needs no relock. If ``lane_lock`` fell while the lane was stopped, both are
cleared and the lane relocks within the same bound. To relock a lane from
scratch, write ``LANE_CONTROL`` = 0x3, which holds the lane in reset and
clears both, and then 0x1. A loss of lock stops the lane in the same way, and
while a software stop and a loss of lock meet, the lane stays stopped as long
as either holds (Chongqing-PCS interface, section Lane stop and restart).

A pause of the lane clock shorter than 6 ``core_clk`` cycles is never
flagged, and loses no data as long as the pauses within one frame add up to
less than 6 cycles. The specification leaves pauses of 6 to 15 cycles open,
so a CDR should either keep its clock or stop it for 16 cycles or more, which
is always flagged.

The ``stop_restart`` runs of the testbench (testbench of commit e359af7, on
the RTL and on both netlists of the release build of commit e359af7) put 16
stops at random phase, four on each lane, into runs of about 21,000 cycles on
two seeds. On every event they check that open frames end within 29 cycles of
the cause (16 to the flag, 5 of read pipeline and 8 of synchronizers and
register path) and that every frame whose start reaches the pins 2,000 cycles
after the restart is whole. Each run also prints the largest stop flag delay
and the largest resumption over its events, and fails if any event takes more
than the specification's 16 or 2,000 ``core_clk`` cycles (Verification,
sections Stop and restart figures and Limits used by the checks). The bank's
sign-off of the release build gives:

.. list-table:: Stop and restart figures, bank sign-off of the release build of commit e359af7
   :header-rows: 1

   * - Figure
     - Seed 1 (cycles)
     - Seed 4 (cycles)
     - Limit (cycles)
   * - ``stop_flag_max_cycles``
     - 14
     - 14
     - 16
   * - ``resume_max_cycles``
     - 1,630
     - 1,685
     - 2,000

The runs on the synthesized and routed netlists print the same figures as
those on the RTL. The report's ``bench_stop_flag_max_cycles`` and
``bench_resume_max_cycles`` hold the seed 1 figures, which its goals check
judges, and ``bench_max_resume_max_cycles`` holds the 1,685 cycles of seed 4.

Scan
----

The block has 20 scan chains of ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2``
flops (3,317 and 68 in each partition and 4,306 and 66 at the bank in the
routed netlists of the release build of commit e359af7). No chain mixes clock
trees, so there is no lockup latch, and no chain ends on a synchronizer's
first stage. The chains are stitched by place after global placement
(``flow/scan.tcl``).

.. list-table:: Chains, release build of commit e359af7
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Level
     - Clock
     - Flops
   * - 4n
     - partition ``u_lane<n>``
     - ``lane<n>_rx_clk`` tree
     - 457
   * - 4n + 1
     - partition ``u_lane<n>``
     - ``lane<n>_rx_clk`` tree
     - 456
   * - 4n + 2
     - partition ``u_lane<n>``
     - ``core_clk`` tree
     - 1,236
   * - 4n + 3
     - partition ``u_lane<n>``
     - ``core_clk`` tree
     - 1,236
   * - 16, 17, 18
     - bank
     - ``core_clk`` tree
     - 1,427, 1,427, 1,425
   * - 19
     - bank
     - ``reg_clk`` tree
     - 93

All chains together hold 17,912 flops, and none inverts. To shift, set
``test_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up to 50 MHz.
``test_mode`` makes every root mux pass ``scan_clk``, opens the lane clock
gates through their test enable and holds every reset inactive. ``scan_en``
is buffered inside the block. Change ``scan_in`` between rising edges, within
the budget under Port budgets, and read ``scan_out`` in the same way.

``make check-scan-flush`` traces the chains through the netlists of both
levels and shifts a pattern through every chain with ``scan_clk`` at 20 ns,
``test_mode`` and ``scan_en`` at 1, the functional clocks at 0, both resets
released and ``lane_lock`` high. It reads the stitched netlists
(``5_stitch.v``) by default, and ``make signoff`` runs it on the routed ones
(``final.v``). On the routed netlists of the release build of commit e359af7
it passed on the partition's 4 chains in 2,532 shift cycles and on all 20
chains of the bank in 2,959, and its bad input (a cut stitch in chain 1 of the
routed partition) was caught.

Only shift is constrained and signed off, and no capture mode is timed.

Memories
--------

The block holds 18 two-port SRAMs from the PDK, four
``RM_IHPSG13_2P_256x16_c2_bm_bist`` elastic buffers in each partition and two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` counter banks at the bank. Their wrappers
tie the test and delay inputs as below (``rtl/pcs_buffer_ram.sv`` and
``rtl/pcs_counter_ram.sv``).

.. list-table::
   :header-rows: 1

   * - Pins
     - Elastic buffer
     - Counter bank
   * - Port use
     - A writes on the gated lane clock, B reads on ``core_clk``
     - A reads, B writes, both on ``core_clk``
   * - ``A_DLY``, ``B_DLY``
     - 1
     - 1
   * - ``A_BIST_*``, ``B_BIST_*`` (CLK, EN, MEN, WEN, REN, ADDR, DIN, BM)
     - 0
     - 0
   * - Read-only port: ``WEN``, ``DIN``, ``BM``
     - B: 0, 0, 0
     - A: 0, 0, 0
   * - Write-only port: ``REN``, ``BM``
     - A: 0, all ones
     - B: 0, all ones
   * - Unused output
     - ``A_DOUT``
     - ``B_DOUT``

The memories have no test access from the block's pins. Their BIST ports are
tied off, and they are not in the scan chains. A memory test at chip level
can only go through the function, the buffers through traffic and the
counter banks through counter reads and clears, and the project has no such
test. The SRAMs are black boxes to the block's DRC and LVS.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal extraction with capacitance x 1.12
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal extraction
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C (the PDK's only fast SRAM view)
     - nominal extraction with capacitance x 0.88

Every mode derates cells and nets by 5% early and late. Setup uncertainty is
3% of the period (0.24 ns on ``core_clk`` and the lane clocks, 0.6 ns on
``reg_clk`` and ``scan_clk``) and hold uncertainty 0.05 ns. The lane period
of 7.999 ns covers the +100 ppm end of the CDR clock.

.. list-table:: What is checked where
   :header-rows: 1

   * - Check
     - Corners
     - Run
   * - Setup, hold, recovery, removal
     - slow, typical and fast, in ``func`` and ``shift``
     - sign-off of each level, the partitions by their views at the bank
   * - Slew, capacitance, fan-out
     - slow, typical and fast, both modes
     - sign-off of each level
   * - Clock slew (150 ps), port register skew
     - typical for the slew, all three for the skew
     - sign-off of each level
   * - Power, static IR drop
     - typical, ``workload`` activity
     - sign-off of each level
   * - Flat timing through both levels
     - slow and fast, ``func`` and ``shift``
     - ``scripts/flat_timing.tcl``
   * - Flat clock insertion and skew
     - slow and fast, ``func`` and, for ``scan_clk``, ``shift``
     - ``scripts/clock_tree.tcl``

The specification asks for setup at the slow corner and hold, recovery and
removal at the slow and fast corners. On the release build of commit e359af7
the sign-off's worst setup slack is 0.234 ns in the partition and 0.771 ns at
the bank (slow, ``func``), and its worst hold slack 0.083 ns in the partition
(fast, ``shift``) and 0.098 ns at the bank (fast, both modes). The flat
timing passes in ``func`` (setup 1.298 ns at slow, hold 0.089 ns at fast) and
in ``shift`` (setup 6.263 ns at slow, hold 0.032 ns at fast and 0.212 ns at
slow).

Hand-off views
--------------

``make handoff`` writes the views below under ``build/handoff/`` from the
routed databases. None of them is committed. Hand-off views describes how each
is made and checked.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``pcs_bank.gds``, ``pcs_lane.gds``
     - merged layout of each level, with the SRAMs as the PDK provides them
   * - ``pcs_bank.lef``, ``pcs_lane.lef``
     - abstract of each level
   * - ``pcs_bank_slow.lib``, ``pcs_bank_typ.lib``, ``pcs_bank_fast.lib``
     - timing view of the block at each corner, written in ``func``, with the
       ``scan_clk`` insertion of a view written in ``shift``
   * - ``pcs_lane_slow.lib``, ``pcs_lane_typ.lib``, ``pcs_lane_fast.lib``
     - timing view of the partition at each corner, made in the same way
   * - ``pcs_bank.v``, ``pcs_lane.v``
     - hierarchical Verilog netlists, the bank's instantiating the partition
   * - ``pcs_bank_slow.spef``, ``pcs_bank_typ.spef``, ``pcs_bank_fast.spef``, and the same for ``pcs_lane``
     - parasitics of each level at each extraction corner
   * - ``pcs_bank_func.sdc``, ``pcs_bank_shift.sdc``, ``pcs_lane_func.sdc``, ``pcs_lane_shift.sdc``
     - constraints of each mode, written for each block's boundary
   * - ``MANIFEST.txt``
     - list of every file of the hand-off

For timing at chip level you need ``pcs_bank`` only, as a macro with its LEF
and Liberty views. The views time the functional mode. Of ``scan_clk`` they
hold only the insertion, so time shift across the block's boundary with the
netlists, parasitics and ``shift`` constraints of the hand-off. The
partition's files are needed for a flat netlist, flat parasitics or a
full-chip LVS.

Open items and weaknesses
-------------------------

``signoff/pending`` lists no open item at commit e359af7. On the release
build the sign-off and the project's own checks show:

.. list-table::
   :header-rows: 1

   * - Item
     - Result, release build of commit e359af7
   * - Mutant bar, both levels
     - 28 of 30 drawn mutants caught at each level, 26 needed. In control
       logic 17 of 20 in the partition and 20 of 20 at the bank, 14 needed.
   * - Flat hold in ``shift``
     - passes with 0.032 ns at the fast corner and 0.212 ns at the slow
       corner (``scripts/flat_timing.tcl``)
   * - Bank ``levels`` check
     - passes, because the partition's own run passes
   * - Outline and stop goals
     - pass. The die is 5,444,869 um2 against 5,449,500 um2, the stop flag
       takes 14 cycles against 16 and the resumption 1,630 cycles (1,685 on
       seed 4) against 2,000 (see Stopping and restarting a lane).

These weaknesses fail no check:

- With every port idle, a slip of the line by a whole code group can leave
  one port out of sync, because the aligner holds the boundary while the other
  slots stay in sync. A CDR normally drops its lock on such a slip.
- Lane clock pauses inside one frame that add up to 6 cycles or more end that
  frame with ``gmii_rx_er``.
- In the sign-offs of the release build the testbench's eleven runs took
  36.9 s (partition) and 38.9 s (bank) of the 40 s allowed, so a slower
  machine can fail the bench check.
- The SRAMs are black boxes to DRC and LVS, metal density was not checked, and
  the PDK's stricter antenna deck for the top level was not run on the bank's
  layout.
- No capture mode is timed.
- The SRAMs have no test access from the pins.
