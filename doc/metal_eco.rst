Metal-only fixes
================

From release 1.3 both levels carry 20 groups of spare cells in their base layers,
placed and tied off by the spare stage of the layout (Floorplan, section Spare cells). A
metal-only fix builds a small logic change from these spares by changing metal and via
layers alone, and the masks of the base layers are reused as released.

Use one for a change of a few gates and at most one register at each place it touches.
A group holds two nand2, two nor2, two inverters, a mux2, an a21oi, an xor2, a buf_4
and a scan flop. A change that needs more cells than the spares within reach, a wider
register or a new pin cannot be made in metal. It takes an ECO that places new cells,
which changes the base layers, or a new release.

Starting point
--------------

A fix starts from the routed database of the level (``build/pnr/LEVEL/final.odb``), the
spare list of the same build (``build/pnr/LEVEL/spares.txt``) and the release's commit,
from which ``make`` rebuilds both. The released RTL, constraints and flow scripts stay
as they are. The fix is a script on the released database. It writes a stage database
under a new name in the ECO's build folder (for example
``build/eco/pnr/pcs_lane/metal_eco.odb``), then ``final.odb``, ``final.def``,
``final.v``, ``final_<corner>.spef`` and ``final.gds`` beside it. The released files
stay in place, because the sign-off compares the fix with them. The scripts, make targets
and sign-off configurations of the fix are new files.

A change of function is written as patches in ``eco/`` to the RTL, and to the testbench
and model where they change, and ``make`` applies them to a copy of the released
sources. Synthesis of the patched copy gives a netlist that is only a reference and is
not placed. You read from it which gates the change takes and wire those gates from
spares, and the sign-off proves the routed netlist of the fix equal to it.

What must not change
--------------------

.. table::

   ===========================  ============================  ===============================
   Item                         ``pcs_lane``                  ``pcs_bank``
   ===========================  ============================  ===============================
   Cells and fill               kept                          kept
   Outline, pins and pin order  kept                          kept
   Supply straps                TopMetal1, kept               TopMetal2, kept
   Signal wires and vias        Metal1 to Metal5, may change  Metal1 to TopMetal1, may change
   ===========================  ============================  ===============================

Each cell keeps its master, place and orientation, and none is added or removed. The
script must therefore not place, size or legalize a cell. Leave out
``detailed_placement``, ``remove_fillers``, ``filler_placement``, ``repair_design``,
``repair_timing``, ``insert_buffer`` and antenna repair with diodes. The repair stage of
the flow (``flow/LEVEL/eco.tcl``) runs most of them and cannot serve as the fix.

Choosing spares
---------------

``spares.txt`` has one line for each spare: name, master, lower left corner in um,
orientation, group, kind, and the tile that placed the group. Spares are named
``spare_gNN_<kind>_<i>`` and tie nets ``spare_gNN_low_K``. To list the xor2 spares
nearest the point (420, 380) of the partition, for example::

    awk -v x=420 -v y=380 '$7 == "xor2" {
        print ($3 > x ? $3 - x : x - $3) + ($4 > y ? $4 - y : y - $4), $1 }' \
        build/pnr/pcs_lane/spares.txt | sort -n | head -3

The list does not show what an earlier fix took. Before you take a spare, check in the
database that its inputs are still on the tie nets of its group.

Take each spare nearest the logic it joins, and keep the pins it drives within the reach
of its output. A reach is a Manhattan distance, the routed wire at whose far end the
slew reaches 1.0 ns at the slow corner, or 0.60 ns at an SRAM input (Floorplan, section
Reach and pitch), with routed wires 1.25 times their Manhattan length.

.. table::

   =======  ====================  ========  =====================  ======  ========  ==========
   Kind     Cell                  In group  Inputs                 Output  Reach     SRAM input
   =======  ====================  ========  =====================  ======  ========  ==========
   nand2    ``sg13g2_nand2_1``    2         A, B                   Y       570 um    320 um
   nor2     ``sg13g2_nor2_1``     2         A, B                   Y       300 um    220 um
   inv      ``sg13g2_inv_1``      2         A                      Y       570 um    320 um
   mux2     ``sg13g2_mux2_1``     1         A0, A1, S              X       570 um    320 um
   a21oi    ``sg13g2_a21oi_1``    1         A1, A2, B1             Y       300 um    220 um
   xor2     ``sg13g2_xor2_1``     1         A, B                   X       300 um    220 um
   buf      ``sg13g2_buf_4``      1         A                      X       1,120 um  750 um
   flop     ``sg13g2_sdfrbpq_1``  1         D, SCD, SCE, RESET_B   Q       570 um    320 um
   tie      ``sg13g2_tielo``      3         none                   L_LO    in group  in group
   =======  ====================  ========  =====================  ======  ========  ==========

Every register of either level lies within 300 um of a group (``make check-spares``
fails otherwise), so a load beyond a spare's reach is taken through the group's buf_4,
or through a spare of a group nearer the load. The existing driver of a net that the
fix taps also takes the new wire, and its own reach counts from the same table. Each
touched net must also stay within the fanout limit of 8 that the constraints set.
Where a design net already has 8 loads, take the signal from a net of the same buffer
tree that has room.

Connecting a spare
------------------

Gates, tie cells and tie nets are ``dont_touch``, and odb refuses to connect or
disconnect a pin of a ``dont_touch`` instance or net. Clear the flag on the spare and its
tie net, take the inputs off the tie net, and connect them and the output::

    set block [ord::get_db_block]
    set spare [$block findInst spare_g05_nor2_0]
    [$block findNet spare_g05_low_1] setDoNotTouch 0
    $spare setDoNotTouch 0
    [$spare findITerm A] disconnect
    [$spare findITerm B] disconnect
    [$spare findITerm A] connect $source_a
    [$spare findITerm B] connect $source_b
    [$spare findITerm Y] connect [odb::dbNet_create $block $new_net_name]

Inputs that the fix does not use stay on the tie net (an a21oi with B1 held low is a
NAND, and a mux2 with A0 held low an AND). When the fix takes every load of a tie net,
keep the net with its tie cell alone on it. A tie cell left with no net at all counts as
a removed cell in the frozen check (``cells_removed`` was 2 in the first routing of
release 1.3.1). The spares that the fix does not take stay tied, ``dont_touch`` and with
their outputs open.

Spare flops
-----------

Each spare flop has its CLK on a leaf net of the tree of the register nearest it, and
held in reset it never changes state. Connect RESET_B to the reset net of the flop's
clock domain, D to the new logic and Q to its loads. If the fix needs another clock,
move CLK in metal to a nearby leaf net of that clock with fewer than 8 sinks, because the
fanout limit binds the clock tree too. The sign-off holds clock slew at the registers to
150 ps at the typical corner, which about 250 um of added clock wire on a leaf already
uses up. Most leaves hold 8 sinks (143 of the partition's 146 ``core_clk`` leaves in
the trial layout), so a spare flop in the west of the partition, on the lane clock, may
have no ``core_clk`` leaf with room within that distance. Such a fix takes a spare flop
of a neighbouring group that already sits on the right tree.

Scan can be handled in two ways:

* Keep the flop out of the chains. SCE and SCD stay tied and scan does not test the
  flop, which the release notes must state.
* Put it into a chain of the flop's clock by metal. SCD takes the previous flop's Q, SCE
  goes on ``scan_en``, and Q drives the next flop's SCD. The chain grows by one, and the
  fix writes ``reports/scan_chains.rpt`` with the new length, which the scan flush check
  compares with the chain it traces.

Routing the fix
---------------

Make the connection edits inside an incremental global route, destroy the wires of each
touched net, and route again::

    global_route -start_incremental
    # connection edits
    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [flow_report_file metal_eco_drc.rpt]

Touched nets are those that gained or lost a pin, tie nets and clock leaf nets included.
Keep the routing layers that the settings of the level give, and stop on any violation
in the routing report. The router may also move wires of nets that the fix did not
touch, clock trunks included, which a metal-only fix allows; marking wires fixed or
``dont_touch`` does not stop it. Lowering the top routing layer on the routed database
is not possible, because the router stops at the old guides. If the router stops on a
pin that has no access point, on a net that the fix did not touch, destroy that net's
wires as well and route again.

Run ``check_antennas`` next. A diode is a new cell, so a violation is mended by routing,
with a jumper to a higher metal layer (``repair_antennas -jumper_only``) and another
``detailed_route``. In the partition the jumper must stay on Metal5 or below. A long
rerouted net can break the rule again after that route: repeat the check, the jumper
repair and the route until the check is clean.

Write ``final.odb``, ``final.def`` and ``final.v`` before extraction, which drops the
router's patches from the database. Then extract, write the parasitics of each corner as
the finish stage of the level does, and time setup and hold at each corner in ``func``
and ``shift``. A miss cannot be repaired with new cells. Mend it with another spare or a
shorter route, or for hold with a spare inverter pair or buf_4 on the path. Last, write
the GDS from the new DEF with the GDS script of the level.

Sign-off
--------

Each level that the fix changes takes a sign-off configuration, a copy of the level's
under ``signoff/`` (for example ``signoff/pcs_lane_eco.toml``) that includes the same
limits file. Its ``[files]`` name the netlist of the patched copy as ``synth`` and the
DEF and GDS of the fix, and where the RTL changes ``design`` names a design file of the
patched sources. The ``[frozen]`` table compares the fix with the release::

    [frozen]
    start = "build/pnr/pcs_lane/final.def"
    keep = ["base_layers", "pins", "pin_order", "outline"]
    layers = ["TopMetal1"]

``base_layers`` holds each instance with its master, place and orientation, fill
included. ``layers`` names the layers whose wires and vias must stay as released, here
the supply layer. Add ``except`` only with a written ``reason``. The goals are
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at a maximum
of 0, a bound on ``nets_rerouted`` set from the size of the fix, the power goal of the
level, and a testbench figure for the behaviour that the fix mends. Run it with the
release bars, which must give SIGNOFF PASS::

    signoff run signoff/pcs_lane_eco.toml --release

Bank after a partition fix
--------------------------

A partition fix keeps the pins and outline of the partition, and its new LEF must still
match the pin table of the release (``scripts/lef_pins.py --compare``, as
``make check-lane-lef`` runs it). Its timing views and GDS change. Rebuild the views from the
final database of the fix into a views folder of the ECO, and the bank's GDS and hand-off
views with them.

The bank's database stays as released. Its configuration (``signoff/pcs_bank_eco.toml``)
names the new partition views and GDS under ``[[macro]]``. Its ``[frozen]`` table keeps
``ports``, ``netlist``, ``clock_tree``, ``logic``, ``placement``, ``base_layers``,
``pins``, ``pin_order`` and ``outline``, and the layers Metal1 to TopMetal2. The frozen
check refuses a start that is the final layout itself, so save the bank's DEF as the
ECO's copy with a first comment line that names it. Run the bank's sign-off with
``--release`` too. If the bank misses timing with the new views, it takes a metal-only
fix under the same rules, with ``layers = ["TopMetal2"]``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - On the fix
   * - Spares (``make check-spares``)
     - The fix writes the names of the spares it took, one a line, and the check reads
       them (``make check-spares SPARES_TAKEN_LANE=FILE``, or ``SPARES_TAKEN_BANK``). It holds those spares to their cell and place alone, and
       every other spare to its ties and open outputs as before. Without the list it
       fails on each spare that the fix took.
   * - Scan flush (``make check-scan-flush``)
     - ``SCAN_LANE_NETLIST`` and ``SCAN_BANK_NETLIST`` set to the new ``final.v`` of
       each level, and ``SCAN_LANE_REPORT`` and ``SCAN_BANK_REPORT`` to its chain reports
   * - Reset simulation (``make check-reset-x-netlist``)
     - ``RESET_X_LANE_NETLIST`` and ``RESET_X_BANK_NETLIST`` set to the new netlists
   * - Flat timing (``make check-flat-timing``)
     - ``FLAT_LANE_NETLIST`` and ``FLAT_BANK_NETLIST`` set to the new netlists, and
       ``FLAT_SIGNOFF_DIR`` to a folder whose ``pcs_lane`` and ``pcs_bank`` entries link
       to the sign-off runs of the fix. The check reads the parasitics of the sign-off
       run named after the level where it is newer than the netlist, and would otherwise
       time the new netlist with the released wires.

What release 1.3.1 found
------------------------

Release 1.3.1 is the first metal-only fix on this design (``runs/metal_eco.rst``). It
took 21 spares of groups 5, 6, 1 and 2 of the partition and no flop, and tapped the
outputs of eight released inverters, a NOR and an AND besides registers. The stage
(``flow/pcs_lane/metal_eco.tcl`` at commit b0c8f71, kept in ``eco/release_1_3_1``) takes
about 5 s, and the release's finish script then extracts and times the result unchanged.

* Fan-out: three state registers that the first form of the fix tapped already drove 8
  pins, and the sign-off's fan-out check failed at 9. Count the loads of every net that
  you tap, and take the same function from a gate of the release where one has none to
  spare.
* The router: the incremental global route and one detailed route rerouted the touched
  nets (50 in the released fix) in under a second. In one attempt its first pass left a
  short on Metal2, which its second pass cleared, and it moved the wires of one data
  net that the fix did not touch. No clock net moved and no pin-access stop was met.
* Antennas: ``check_antennas`` found nothing after any attempt, so no jumper was
  needed, and ``repair_antennas -jumper_only`` is still untried on a real violation.
* The frozen check: ``base_layers``, ``pins``, ``pin_order``, ``outline`` and the
  TopMetal1 layer showed no change. A tie net must keep its tie cell, as said above.
  ``nets_rerouted`` counts every net whose pins or wires changed.
* Equivalence: the sign-off proved the routed netlist equal to the synthesis of the
  patched RTL. No register was renamed, because the fix took no flop, so pairing a spare
  flop with a new register of the RTL is still untried.
* The spare check: with the taken list it holds the taken spares to their cell and
  place and passes, and without it it fails on each of them.
* The partition's LEF came out equal to the release's, byte for byte, and the bank's
  database stayed as released.

Spare places in release 1.4
---------------------------

Release 1.4 is a new base: its RTL holds release 1.3.1's fix and five more,
and both levels were laid out again from synthesis. The spare stage placed
the groups again with the same mix, because the one fix made so far took cells
of four groups and gave no reason for another. At both levels every spare has
the name, master, place and orientation that it had in release 1.3 (the two
builds' ``spares.txt`` agree line for line in these columns), so the lattice,
the group places and the reaches above stand. The 21 cells that release
1.3.1 took are spares again, because its fix is now synthesized logic.

One thing changed: the tree builder can leave a spare flop alone on a clock
leaf of its own, which the spare check fails, because a spare flop must hang
on a clock net of the design. The tree stage of each level now moves such a
flop to the nearest leaf of its clock that clocks design registers and has
room, and takes out the leaf buffer that it leaves without a load
(``spare_join_leaves`` in ``flow/spares.tcl``). The leaf that a spare flop
hangs on is in the database, not in ``spares.txt``. Read it from there before
you take a spare flop.
