Metal-only fix of the slot map (release 1.3.1)
==============================================

Release 1.3.1 mends review item S2 of release 1.1 as a chip team mends a fault
found after tape-out. After a slip by whole code groups a frame of another port
could reach the wrong port whole for up to about 1,540 cycles. The fix clears
the slot map when two or more slots err within four code groups (Chongqing-PCS
interface, section Alignment and slot map), and it is made in metal on release
1.3's routed partition from the spare cells of its base layers. Release 1.3's
RTL, testbench, model and flow scripts are unchanged. The RTL, testbench and
model changes are the patches ``eco/slip_disparity_rtl.patch`` and
``eco/slip_disparity_tb.patch``, which ``make eco-source`` applies to a copy in
``build/eco/src``, and the layout change is the stage
``flow/pcs_lane/metal_eco.tcl`` on release 1.3's ``final.odb``. The figures
below come from the build named under Sign-off.

The failing run
---------------

The patched ``line_slip`` run predicts from the line, for every slip by whole
code groups, in which word each slot first errs or loses sync, and where two slots
err within three words it fails any frame that ends without ``gmii_rx_er`` after
the clear, any frame open at the slip that doesn't end with ``gmii_rx_er``, and a
``LANE_RX_STATUS`` that still shows the map valid. It adds 100 slips by whole code
groups (35, 34 and 34 by 10, 20 and 30 bits over the whole run), half of them steered
to each disparity case, and prints ``FIGURE slip_foreign_frames``, the whole frames
of another port over all slips. Run by the sign-off's bench on release 1.3's RTL
(``signoff run signoff/pcs_bank_eco.toml -D design=eco/pcs_bank_release_rtl.json
--only design,bench``), it failed with 440 failures, and every other run passed::

    BENCH FAIL at 14800.000 ns: lane 1 LANE_RX_STATUS 000002c7 shows the slot map valid 57 cycles after slip 0 (round 0, lane 1, 10 bits, shift 31 to 1, cycle 1792, running, long), whose disparity errors (1>0:D0,2>1:-,3>2:-,0>3:D0) clear it at word 1
    BENCH FAIL at 19128.000 ns: port 4 frame at cycle 1685 ends without rx_er after a slip whose disparity errors cleared the slot map: 705 bytes ...
    BENCH FAIL at 27132.000 ns: port 4 frame 90, open at slip 0 (...), did not end with rx_er although the disparity errors (1>0:D0,2>1:-,3>2:-,0>3:D0) clear the slot map at word 1
    line_slip: 101 of 103 slips by whole code groups expose a whole frame of another port (0.981), 55 of 57 where the errors clear the map (0.965), 46 of 46 where they do not (1.000)
    FIGURE slip_foreign_frames 208
    FAIL  bench        20 of 21 items passed, 335 s

On the patched RTL the same run passes, with ``FIGURE slip_foreign_frames 98``:
46 of 103 slips by whole code groups expose a frame of another port, none of the
57 where two slots err and all 46 where one or none does. The run also injects
single bit errors into one slot at a time, 24 to 48 words apart and in pairs 4 and
6 words apart, which must never clear the map, and pairs 0 to 3 words apart,
which must, with every port losing its frames until port 0's next idle gap.

.. list-table:: Whole frames of another port in ``line_slip``
   :header-rows: 1

   * - Slips by whole code groups
     - Release 1.3's RTL
     - Release 1.3.1
   * - all 103
     - 101 expose a frame (98.1%)
     - 46 (44.7%)
   * - 57 where two slots err within three words
     - 55 (96.5%)
     - 0
   * - 46 where one slot or none errs
     - 46 (100%)
     - 46 (100%)
   * - ``slip_foreign_frames``
     - 208
     - 98

The errors and counters runs of release 1.3 put code errors into two or more
slots of a lane within four words, which now clears the map as the specification
says, so their frames were lost. The patch keeps their errors in one slot at a
time: the error bursts are spaced 24 bytes apart from port to port, symbol errors
fall in bytes 10 to 20 of a frame, and the counters run's code error moves with
the port. Their checks are otherwise unchanged.

The window
----------

The unit bench ``tests/unit/slip_window`` measured on release 1.3's RTL where
each slot's first disparity error falls after 1,000 slips for each amount and
class of traffic. In frames of random data two slots' first errors fell at most
one word apart in 88 to 92% of slips and at most three in 97 to 99%, and a window
of four words detects 67.4 to 71.0% of slips, against 68.3 to 71.6% for a window
of 16. The rest change the disparity of one slot or none. The plan (section Slot
map after a slip by whole code groups) gives the tables, the false-clear rates
and the choice of four words, which the synchronization state machine gives
without a register.

The spares
----------

The fix takes 21 spares and no flop. Each slot's erring term is a nor2 and a
nand2 (any of state bits 2 to 0 set) and a mux2 on the inverse of state bit 3,
which picks the status register out of sync, so that the group on which a slot
loses sync counts. The distance is from the spare to the farthest pin that its
output drives, in Manhattan um.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares taken
     - Function
     - Farthest load
   * - 5 (258 to 270, 450 to 454)
     - ``nor2_0``, ``nand2_0``, ``mux2_0``, ``nand2_1``, ``nor2_1``, ``inv_0``
     - slot 0 erring; slots 0 and 1 both, neither and either erring
     - 357 um (``inv_0`` to group 2)
   * - 6 (433 to 445, 450 to 454)
     - ``nor2_0``, ``nand2_0``, ``mux2_0``, ``nand2_1``
     - slot 1 erring; both pairs of slots erring
     - 191 um (``nand2_1`` to group 2)
   * - 1 (258 to 270, 257 to 261)
     - ``nand2_0``, ``mux2_0``, ``nand2_1``, ``nor2_0``, ``inv_0``
     - slot 3 erring; slots 2 and 3 both, neither and either erring
     - 368 um (``nand2_1`` to group 6)
   * - 2 (432 to 445, 257 to 261)
     - ``nor2_0``, ``nand2_0``, ``mux2_0``, ``a21oi_0``, ``nand2_1``, ``inv_0``
     - slot 2 erring; two or more erring; next state of the map's register
     - 200 um (``inv_0`` to the map's register)

Every spare output stays within its reach. The outputs that leave their group
are nand2, inverter and mux2 outputs (reach 570 um, at most 368 um here), and
every nor2 and a21oi drives a pin of its own group (reach 300 um, at most 6 um). The
fix taps the released inverters of state bits 2 and 3 of each slot, the NOR of
bits 1 and 0 of slot 3 (``_21597_``), the AND of bit 1 and the inverse of bit 0
of slot 0 (``_21553_``), bits 1 and 0 of slots 1 and 2, bit 0 of slot 0, the
four status registers and the next state of the map's valid register, and no
tapped net has more than 8 loads.

Routing attempts
----------------

Each attempt ran the stage on release 1.3's database and was judged on the
router's report, the antenna check, the sign-off's frozen and electrical checks
and the list of nets whose wires changed (``make eco-check-routes``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - M1
     - 18 spares of groups 5, 1 and 6, slot terms from state bits alone, tie
       nets that lost every load deleted
     - routed clean in two passes of the router (one Metal2 short in the first),
       no antenna violation, one untouched data net moved; frozen check passes but
       counts 2 removed cells, the tie cells left without a net
   * - M2
     - M1 with every tie net kept
     - frozen: 0 cells added, removed, resized or moved, 41 nets rerouted;
       electrical fails the fan-out limit on 3 state registers (9 against 8)
   * - M3
     - terms of the full registers taken from the release's AND and inverters
     - every layout, timing and deck check of the sign-off passes
   * - M4
     - after review finding W1: a slot that loses sync counts, 21 spares of
       groups 5, 6, 1 and 2
     - routed clean in one pass, no antenna violation, no untouched net moved,
       50 nets touched (22 new, 20 design nets that gained a pin, 8 tie nets);
       every layout, timing and deck check passes at both levels

M1 to M3 were routed while the plan was written and under review, to try the
spares' reach, the router and the frozen check on the real database before the
plan named its groups. M4 follows the reviewed plan and is the released fix. The router moved no wire of a net that the fix did not
touch, so no clock trunk changed, and no jumper was needed.

Timing of the fix
-----------------

The fix's own path ends at the slot map's valid register. On the fix's database
with its extracted wires (the router's timer, the release's constraints), its
setup slack is 4.225 ns at the slow corner and its hold slack 0.408 ns at the
fast one. The worst paths of the partition are elsewhere and did not move: the
sign-off gives setup 0.180 ns and hold 0.066 ns, as for release 1.3.

Sign-off
--------

The release build is a clean clone of commit b0c8f71 with ``make signoff
SIGNOFF_FLAGS="--record -j 12"`` (2 hours 1 minute). It built release 1.3 from
synthesis to GDS, then the fix on its databases, and ended::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pcs_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level and check ran, none failed

Release 1.3's routed DEFs came out equal, byte for byte, to those of its own
release build (commit ca0b664), and its sign-off figures equal its record. The
frozen check of ``pcs_lane_eco`` found no change in ``base_layers``, ``pins``,
``pin_order``, ``outline`` or TopMetal1, with 0 cells added, removed, resized
or moved and 49 nets rerouted (goal at most 75). That of ``pcs_bank_eco`` found
no change in any of its 16 items. The sign-off proved the routed netlist equal
to the synthesis of the patched RTL, and its gate simulation ran every run,
``line_slip`` with its slips of both disparity cases among them, on the fix's
synthesized and routed netlists from four starts each. ``signoff run --release`` on the same build, each level with its own
``--out``, gave::

    SIGNOFF PASS pcs_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcs_bank: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pcs_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pcs_bank_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` then wrote and checked 22 views of release 1.3 and 22 of
release 1.3.1 (PASS). The output of the release runs is in
``pcs_lane_signoff_excerpt.txt``, ``pcs_bank_signoff_excerpt.txt``,
``pcs_lane_eco_signoff_excerpt.txt`` and ``pcs_bank_eco_signoff_excerpt.txt``.
A dry run of CI (``.ci/run`` on a clean clone of commit cb7c7a4 with an empty
``HOME``) passed 13 steps and failed none, in 34 minutes beside the release runs.

.. list-table:: Release 1.3 and release 1.3.1 in the same build
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Setup slack, slow corner, partition / bank / flat
     - 0.180 / 1.153 / 1.162 ns
     - 0.180 / 1.153 / 1.162 ns
   * - Hold slack, partition / bank / flat func / flat shift
     - 0.066 / 0.107 / 0.081 / 0.023 ns
     - 0.066 / 0.107 / 0.081 / 0.020 ns
   * - Flat ``core_clk`` insertion / skew, slow corner
     - 2.706 / 0.191 ns
     - 2.706 / 0.190 ns
   * - Partitions' port registers against the bank's, slow corner
     - -0.051 to +0.002 ns
     - -0.051 to +0.002 ns
   * - Workload power, partition / bank
     - 41.37 / 205.69 mW
     - 41.374 / 205.71 mW
   * - Wire length, partition
     - 972,320 um
     - 977,269 um
   * - ``slip_foreign_frames``
     - 208 (release 1.3's RTL with the new testbench)
     - 98
   * - Mutants, partition / bank
     - 27 of 30 and 15 of 20 / 27 of 30 and 19 of 20
     - the same draw and survivors
   * - Coverage, lines and branches, partition
     - 99.6% and 98.9%
     - 99.6% and 98.9%

The project's checks on the fix passed: the spare check with the taken list
(and, without it, the fix's spares fail as they must), the four-state reset on
the patched RTL and the fix's netlists, the scan flush through all 4 and 20
chains, flat clock trees and timing of both modes at both corners, the level
skew, utilization (52.4% and 53.7%), the floorplan check, the partition's LEF
against release 1.1's pin table, and the routing changes (28 nets rerouted, 22
new, no untouched net moved). The flat shift hold slack fell by 3 ps, because
the fix loads registers whose outputs also feed a scan input.

Not run or not checked: the resumption of about 3,100 cycles that the
specification states for stale disparity after a slip (review finding W2),
bursts across two slots and single bit errors that make a K28.5, slips at 10
and 100 Mb/s, and slips while stopped or during autonegotiation under the new
rule. No spare flop was taken, so scan chain lengths and clock leaves did not
change. Jumper repair was not needed and is untried.

