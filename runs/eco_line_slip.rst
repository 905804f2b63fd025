Line slip ECO (release 1.1)
===========================

Release 1.1 is a functional ECO on the signed-off databases of release 1.0.
It lets a lane find its code groups again after a line slip, a shift of the
CDR's word boundary while ``lane_lock`` stays high. Release 1.0's RTL,
testbench and flow scripts are unchanged. The RTL and testbench changes are
the patches ``eco/line_slip_rtl.patch`` and ``eco/line_slip_tb.patch``,
which ``make eco-source`` applies to a copy in ``build/eco/src``, and the
layout change is a script on release 1.0's routed and repaired partition.
The figures below come from the clean build named under Sign-off.

The failing run
---------------

The new run ``line_slip`` (Verification, section Release 1.1: line slip)
slips three lanes at a time by every bit position. Run by the simulator on
release 1.0's RTL with the ECO's final testbench, it failed with 327
failures. The first came from one slip: after a 36-bit slip of lane 0 with
every port idle, the boundary never moved, the ports stayed out of sync, and
``LANE_RX_STATUS`` kept the old offset. Every failure that the run prints is on lane 0,
whose boundary stayed wrong through the following rounds::

    BENCH FAIL at 51292.000 ns: port 0, idle, not in sync at the new boundary and slot map within 2000 cycles of slip 3 (round 1, lane 0, 36 bits, shift 7 to 3, cycle 4075, running, idle), phase 2589 ps
    (the same for ports 1, 2 and 3)
    BENCH FAIL at 51540.000 ns: lane 0 LANE_RX_STATUS 0000021f after the resumption from slip 3 (round 1, lane 0, 36 bits, shift 7 to 3, cycle 4075, running, idle)
    BENCH FAIL at 74464.000 ns: port 2 frame at cycle 9191 matches no frame sent (next expected frame 3477 of 105 bytes): 116 bytes ...
    BENCH FAIL: 327 failures in line_slip

An earlier version of the run, with 13 rounds, failed on release 1.0 with 11
failures from the same slip, among them ``rx_sync_losses`` of ports 1 to 3
reading one event fewer than the slips of their lane.

Diagnosis
---------

With every port idle, the four ports of a lane send the same code groups in
the same words. After the slip, the groups decoded at the old boundary are
pieces of neighbouring idles, which form valid data groups in one slot and
not in the others. That slot stayed in sync, and release 1.0's aligner moved
only while no slot was in sync, so the commas at the new position could
never move it. The specification of release 1.0 allowed this, and the
README listed it as a weakness.

The patch
---------

The specification was changed first (Chongqing-PCS interface, sections
Alignment and slot map, Decode and synchronization and Line slip) and
reviewed from the specification and the change alone. The review found four
high faults in the first text, among them a good boundary moved by repeated
payload bytes (S1) and a recovery of about 3,050 cycles after slips by whole
code groups (S3). Design review, section Line slip change, lists all six
with their fixes. The patch that followed changes four modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``pcs_rx_align``
     - A comma count holds once it has seen two and restarts on a comma at
       the boundary rather than while a slot is in sync. While some slots are
       in sync and others are not, fires at one offset whose commas did not
       also come in the word before are counted a word late, and the next
       such fire after five moves the boundary. New registers ``held`` (10),
       ``slip_select`` (10), ``slip_count`` (3) and ``sync_partial`` (1).
   * - ``pcs_lane_rx``
     - Passes the state of all four slots to the aligner.
   * - ``pcs_rx_sync``
     - A slot in sync that sees a comma at an odd position acquires again
       from that comma.
   * - ``pcs_rx_slot_map``
     - K28.1 counts only from a slot in sync, and a K28.5 in port 0's slot
       clears the map.

Each new register is reset by the aligner's reset, as the registers beside
it are, and joins a scan chain right after a register of its module.

How the ECO is made
-------------------

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it
from three netlists: release 1.0's routed partition, release 1.0's
synthesis and the synthesis of the patched RTL. It simulates both
syntheses on 1,024 random values of every register output and input, and
takes every register of the four changed modules as a candidate. A
candidate keeps its logic where the solver (z3) proves its new D function
equal to the one in the routed netlist. For the others, the new logic is
copied from the new synthesis, and every net of it whose function the
routed netlist already carries is taken from there instead, each such match
proved by the solver. Gates that then drive only the replaced logic are
removed. From the clean build's ``build/eco/patch/patch.log``::

    eco_patch: 432 registers to check, 24 of them new
    eco_patch: 269 registers of the changed modules keep their logic, 163 take new logic, 24 of them new
    eco_patch: 473 of 473 nets of the start database proved equal
    eco_patch: 829 cells of new logic, 497 nets into it, 473 of them taken from the start database's logic
    eco_patch: 735 cells of the start database drive only the replaced logic

.. image:: ../doc/images/pcs_lane_eco.png
   :width: 500

The picture shows the ECO's partition with the nets of the patch
highlighted, beside the aligner in the west band (``make eco-picture``).
The layout stage ``flow/pcs_lane/eco_patch.tcl`` loads release 1.0's
``final.odb``, leaves the cells and nets on every port untouched, applies
the patch, places each new cell at the middle of what it connects to, and
legalizes it with every released cell locked. The tree's leaves were full
at a fanout of 8, so 12 new leaf buffers of the leaf's own cell take the new
flops with the nearest old sinks. The stage then buffers and sizes the new
logic on estimated wires (setup margin 0), reroutes the 2,234 nets whose
pins changed, fills and routes in detail with no marker left. It saves its
database under the routed stage's name, so release 1.0's own ECO and finish
stages run on it unchanged, from a tree of links whose build folder is
``build/eco``. That ECO stage found -0.281 ns of setup on the extracted
wires and added 32 buffers and resized 5 cells. ``eco_cells.rpt`` and
``9_eco_changes.rpt`` list every cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Bank
   * - Cells added (sign-off's frozen check)
     - 970
     - 0
   * - Cells removed
     - 735
     - 0
   * - Cells resized
     - 350
     - 0
   * - Cells moved
     - 34
     - 0
   * - Nets rerouted
     - 3,343
     - 0
   * - Kept as released (frozen check)
     - ports, pins, pin order, outline, wires on TopMetal1 (the supply
       straps)
     - ports, netlist, clock tree, logic, placement, base layers, pins, pin
       order, outline, wires on Metal1 to TopMetal2 (16 items)

The bank needed no ECO stage. The partition's LEF is byte for byte release
1.0's (``make eco-check-lef``), and the bank timed with the partition's new
views met setup and hold at both corners in both modes, so the bank keeps
release 1.0's database. The ECO saves it as its own with one comment line
that names it, because the frozen check refuses a start that is the final
layout itself. Its GDS merges the new partition.

Tries on the way
----------------

Runs E1 to E4 in ``runs/README.rst`` give the figures. The first patch,
with the slip rule on the eighth comma at one position whatever the slots'
sync, made a small ECO (52.12% utilization, setup +0.075 ns on the router's
view) but moved good boundaries on repeated payload bytes (review S1) and
was withdrawn. The reviewed patch first missed setup by 0.633 ns on the
tracker's path through the lowest-offset choice, and counting fires a word
late took it off that path. Sizing the new logic at a setup margin of 0.1 ns
then gave 52.54%, which the project's utilization check (52% within half a
point) fails, and a margin of 0 gave 52.44% but missed setup by 0.098 ns on
the slip count's reset by the move. Resetting the slip count a word after a
move took that path off the move logic. The last changes, which keep the
ports' cells untouched and split full clock leaves, gave 52.44% and +0.051
ns on the router's view, and 0.225 ns at sign-off.

Before and after
----------------

Release 1.0 figures are from its release build (``runs/release.rst``), the
ECO's from the clean build named under Sign-off. Setup is the worst setup or
recovery slack at the slow corner and hold the worst hold or removal slack
over both corners, both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Partition setup slack
     - 0.234 ns
     - 0.225 ns
   * - Partition hold slack
     - 0.083 ns
     - 0.086 ns
   * - Partition cell area, utilization
     - 365,308 um2, 52.0%
     - 368,069 um2, 52.4%
   * - Partition registers
     - 3,385
     - 3,409
   * - Partition power, static drop
     - 47.6 mW, 0.18%
     - 48.2 mW, 0.19%
   * - Bank setup slack
     - 0.771 ns
     - 0.763 ns
   * - Bank hold slack
     - 0.098 ns
     - 0.098 ns
   * - Flat setup, hold (func); hold (shift)
     - 1.298, 0.089; 0.032 ns
     - 0.150, 0.090; 0.032 ns
   * - Flat lane clock insertion, skew (slow)
     - 1.488, 0.068 ns
     - 1.694, 0.275 ns
   * - Worst resumption after a slip
     - none: lane 0 stayed out of sync after a 36-bit idle slip
     - 1,527 cycles over 45 slips (limit 2,000)

The flat setup fell to 0.150 ns on the aligner's credit path inside the
partition (from ``offset_select`` through the lowest-offset choice to
``credit_seen``). Release 1.0's synthesis and full flow left that path more
than 1.2 ns of slack; the ECO's copy of it, placed in the free space beside
the aligner and sized by the ECO's repair alone, leaves 0.150 ns. The lane
clock's flat skew rose from 0.068 to 0.275 ns, within 0.5 ns, because the
new leaf buffers put some flops one stage deeper.

Sign-off
--------

The build is a clean clone of commit 22b555f, built and signed off by
``make signoff SIGNOFF_FLAGS="--record -j 14"`` in 115 minutes on 15 cores.
Before the ECO's sign-off runs began, the clone was brought to commit
25bdc77, which changes only ``eco/line_slip_tb.patch`` (two idle rounds of
``line_slip``) and the size goals of the ECO's configurations, and the
patched sources were made again; nothing in the layout depends on either,
and the ECO's synthesis, patch and layout are byte for byte those of
22b555f. ``runs/signoff.csv`` holds that run's figures. The last lines of
each sign-off::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pcs_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level and check ran, none failed

The project's checks on the ECO's netlists all passed: the four-state reset
simulation on the patched RTL and on the ECO's netlists, the scan flush
through the partition's 4 chains (480, 457, 1,236 and 1,236 flops, the 24
new flops in the first two) and the bank's 20, flat clock trees of every
clock in both modes, flat timing of both modes at both corners, utilization
(52.4% and 54.4%), the floorplan check on the ECO's routed partition, and
the comparison of the partition's LEF with release 1.0's. On the same build,
``make handoff`` then wrote and checked 22 views of each release, release
1.1's in ``build/eco/handoff``. Of release 1.1's views, the bank's netlist,
LEF and SPEF and the partition's LEF are byte for byte release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcs_lane_eco``
     - ``pcs_bank_eco``
   * - Mutants, all and control logic
     - 28 of 30, 16 of 20
     - 26 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.3%, 98.7%
   * - Testbench time, twelve runs
     - 40.1 s (42.1 and 45.1 s in the release runs)
     - 42.7 s (40.8 s in the release run)
   * - ``FIGURE slip_resync_max_cycles``, ``slip_autoneg_cycles``
     - 1,527, 536
     - 1,527, 536
   * - Resumption and stop flag (``stop_restart``)
     - 1,570, 14 cycles
     - 1,570, 14 cycles
   * - Power, static drop
     - 48.2 mW, 0.19%
     - 241.8 mW, 0.13%

The testbench times are the sign-off's, with 14 cores busy; release 1.0's
eleven runs took 34.4 and 36.3 s in the same build, and the ECO's twelve
took 34.3 s of processor time on a quiet machine.

On the same build the two ECO configurations were then run with the release
bars (``runs/pcs_lane_eco_signoff_excerpt.txt`` and
``runs/pcs_bank_eco_signoff_excerpt.txt``). The partition's release run was
repeated at commit 6e45d5f, which adds the partition's TopMetal1 straps to
its frozen table and changes nothing else that the run reads::

    SIGNOFF PASS pcs_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcs_bank_eco: 32 passed; not applicable: rebuilt, faults

In these runs the testbench took 42.1 and 45.1 s (partition, first run and
repeat) and 40.8 s (bank), and the record check found every recorded figure
within 2% of the ``--record`` run's.

Not run, or weak
----------------

- The functional patch rests on the solver's proofs for every reused net
  and every kept register. Registers outside the four changed modules are
  compared by random simulation alone, and the sign-off's equivalence
  check of the final netlist against the new synthesis stands behind both.
- ``line_slip`` does not cover slips at 10 and 100 Mb/s, a second slip
  during a recovery, long frames right after a slip, or payloads of one
  repeated byte on two neighbouring ports with a slot out of sync, which can
  move a boundary (review S1, S4).
- After a slip by whole code groups a frame can continue with another port's
  groups, carrying ``gmii_rx_er`` at the splice but ending with a clean /T/,
  and whole frames of another port can be delivered until an idle gap of
  port 0 or the port in its slot (review S2). The specification states both.
- The partition's utilization stands 0.06 point inside the project's
  tolerance, so a larger ECO in this outline would fail it.
- The strict antenna deck and metal density were not run, as for release
  1.0.
