Release 1.5: six faults at the pins
===================================

Release 1.5 is a base-layer respin of release 1.4. Six faults that simulation
at the bank's pins found in release 1.4 are fixed at their cause, and both
levels are laid out again from synthesis at release 1.3's outlines and pins.
Each fault has a case that fails on release 1.4's RTL (commit f352fb3) and
passes on release 1.5's. The review table gives the cases, the fixes and the
weaknesses that the work found (``doc/design_review.rst``, section Release
1.5, rows P1 to P6 and W1 to W5).

Runs that fail on release 1.4
-----------------------------

Each case was committed before its fix and run on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 20 37 37

   * - Fault
     - Case
     - Release 1.4
     - Release 1.5
   * - P1
     - ``stop_restart`` seeds 1 and 4; ``tests/unit/lane_rx_faults``
       ``clock_stop_splice``
     - ``BENCH FAIL at 48024.000 ns: port 13 delivers a spliced frame, its
       first 5 bytes those of frame 548 (499 bytes), the other 319 bytes 180
       to 498 of frame 548``; unit case: 6 of 24 stops spliced in each
       format, 2 false carriers
     - both seeds pass with twenty events (five kinds on each lane); no
       spliced frame, flag at most 14 cycles, resumption at most 1,527 and
       1,699 cycles
   * - P2
     - ``tests/unit/lane_rx_faults`` ``false_comma_pairs``,
       ``false_comma_restart``, ``false_idle``
     - 12 of 24 restarts over 2,000 cycles in QSGMII format (worst 4,406) and
       10 in QUSGMII (worst 6,278); ``false_comma_restart`` 2,189 cycles;
       ``false_idle`` 2 of 25 in QUSGMII
     - 7 of 24 over the bound in each format (worst 2,745 and 2,992, all on
       0x6D and 0x48, row W1, open); ``false_comma_restart`` 822 cycles;
       ``false_idle`` 25 of 25 in both formats
   * - P3
     - ``tests/unit/lane_rx_faults`` ``pause_gaps``
     - 4 missed edges a frame and one-idle gaps: 2 of 48 frames whole, 46 cut
       (the first after 242 bytes); 3 missed edges: 4 of 48; 5 missed edges
       with 6-byte gaps: 2 of 48
     - 48 of 48 frames whole in every setting, no cut counted
   * - P4
     - ``tests/unit/lane_rx_faults`` ``copy_errors``
     - port 0 at 100 Mb/s: 1 of 12 code errors and 1 of 7 disparity errors
       counted; at 10 Mb/s 1 of 31 and 1 of 8
     - every error counted at both speeds, up to 22 in the copies of one
       byte; frames and their marking unchanged
   * - P5
     - ``tests/unit/lane_tx`` ``start_errors``
     - /V/ after /S/ in 0 of 601 frames at 1000 Mb/s
     - /V/ after /S/ in every frame; latency 4 edges unchanged
   * - P6
     - ``tests/unit/lane_status``
     - 11,812 of 200,160 reads returned a value that the lane never had,
       1,956 of them offsets 10 to 15
     - none torn on seeds 1 to 3; the oldest value read is 11 cycles old

Causes and fixes
----------------

*P1.* A clock stop with ``lane_lock`` high resets nothing, and the groups in
the lane's pipeline were written after the clock returned, when the reader
had already taken the write pointer. The stop flag now clears on the twelfth
heartbeat step after the stop (``rtl/pcs_stop_detect.sv``). The last group in
flight is committed by the tenth lane edge, and the readers follow the write
pointer while the flag is set, so they pass those groups, and the stamp
queues drop their toggles. The flag clears 14 to 15 cycles after the restart
instead of 3 to 4.

*P2.* A comma at the current boundary cleared every position's count and
blocked every fire, also while no slot was in sync there. The aligner now
trusts its boundary only while some slot is in sync or no slot out of sync
has erred since the last move, never fires at the current boundary, and with
no slot in sync moves a locked boundary only after such an error
(``rtl/pcs_rx_align.sv``, three registers). The slip rule is unchanged. The
case that stays open (W1) has another cause: 190 byte pairs form a valid
K28.1 or K28.5 and a D24 group across two slots, a slot acquires sync on them
and holds the false boundary while the pattern lasts.

*P3.* An insertion needed an accepted idle since the last one, so a gap gave
one pair for each idle it carried. At 1000 Mb/s the read side now inserts
pairs after an idle for as long as its view stays at or below 8 entries
(``rtl/pcs_rx_read.sv``). At 10 and 100 Mb/s it still inserts once an idle,
because past a /S/ the write side stores one entry a byte and the fill would
stay low. The buffer now settles one pair fuller, so the workload's receive
latency rose from 20.51 to 22.51 cycles (minimum) and from 21.61 to 23.61
(maximum), within the testbench's limit.

*P4.* Inside a frame only the first copy of a byte is written, and its error
flags went with the others. The write side now holds up to 31 errors of each
kind from the dropped copies and adds one of each to every later entry that
has none of its own (``rtl/pcs_rx_port.sv``, ten registers a port).

*P5.* /S/ was sent without looking at the error of the byte it replaces, and
the dropped first byte of an odd start took its error with it. The error now
goes with the code group after /S/, which carries /V/ (``rtl/pcs_tx_port.sv``,
one register a port).

*P6.* The boundary offset and slot crossed one synchronizer a bit. They now
cross as one word held on the lane clock, with a toggle and its answer
(``rtl/pcs_lane_csr.sv``), declared in the partition's crossing configuration.
The crossing check passes with the held word qualified and the toggle and
answer as synchronizers.

Together the fixes add 441 cells and 57 registers to the partition's
synthesized netlist (15,917 cells and 3,484 registers, against 15,476 and
3,427). The bank's RTL is unchanged.

Layout
------

Three layouts were run before the release build, each from ``make pnr`` in a
scratch clone with the flow unchanged unless the row says so.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Partition setup / hold (flow, ns)
     - Utilization partition / bank
   * - L13
     - fixes P1, P3 and P4
     - 0.222 / 0.025
     - 53.22% / 53.50%
   * - L14
     - all six fixes
     - 0.259 / 0.037
     - 53.52% / 53.59%
   * - L15
     - L14, the partition placed with ``-keep_resize_below_overflow 0``
     - 0.108 / 0.021
     - 54.01% / not laid out

The partition's utilization left its band in L13 already. Release 1.4's
partition stood at 52.44%, 0.06 point inside the band, and its outline is at
the specification's die area limit (1,012,990 of 1,013,000 um2), so any added
cell raises the figure. P4's held errors are about 40 of the 57 new
registers. The timing-driven placer keeps 2,427 buffers and resized cells in
the partition, 2,183 of them still in the routed netlist, so L15 placed
without them. Later repair then put back 1,417 larger cells, utilization rose
to 54.01% and setup slack fell to 0.108 ns, so L15 was not kept. The item
stands in ``signoff/pending``.

Release build
-------------

A clean clone of commit a5e2a13 was built on this machine with ``make signoff
SIGNOFF_FLAGS="--record -j 12"``. Both levels ended SIGNOFF OPEN, with one
open item each, and two project checks failed::

    OPEN  goals        5 of 6 items passed, 0 s
        fail bench_slip_foreign_frames: 101 (at most 98) [open: ...]
    SIGNOFF OPEN pcs_lane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF OPEN pcs_bank (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
    utilization: FAIL pcs_lane 53.5% against the target 52% (within 0.5 point)
    utilization: PASS pcs_bank 53.6% against the target 54% (within 0.5 point)
    signoff: failed: check-bank equiv-lane-gates

The bank's ``levels`` check is open because the partition's run is. The
goal ``bench_slip_foreign_frames`` counts the whole frames of another port
after the slips of ``line_slip``. Release 1.4's RTL gives 84 on the same
testbench, and P3 alone gives 103: the read side's insertions move the
traffic by a few cycles, so slip 11 (20 bits, lane 2) lands at cycle 6279
instead of 6181 with one slot erring, and ports 9 and 11 exchange 15 whole
frames before port 0's next gap sets the map again. No frame follows a slip
in which two slots err, and the slip and map rules are unchanged.

``equiv-lane-gates`` failed to build its reference: the patch of the changes
since release 1.3 no longer applied to release 1.1's partition, whose
instance of the lane registers lacks the test enable that the patch's
context holds. Commit 5fc458f wires the lane registers' lane clock into that
reference by hand. Run again in the same build, the proof passed
(``equiv-lane-gates: PASS``). No layout input changed.

Every other project check passed, among them ``check-floorplan``,
``check-lane-lef``, ``check-bank-pins``, ``check-spares``, the scan flush and
four-state reset runs, ``check-gate-assertions`` (12 runs),
``check-gate-proofs`` (5 of 5), ``equiv-lane-release-1-2``, the clock trees
and flat timing::

    clock_tree: core_clk      slow   14261     2.875     5.100   0.212 0.800  ok
    clock_tree: scan_clk      slow   18446     3.742     5.100   0.515 0.800  ok
    flat_timing: func  slow setup WNS   1.044 ns  TNS     0.000 ns  met
    flat_timing: func  fast hold  WNS   0.027 ns  TNS     0.000 ns  met
    flat_timing: shift fast hold  WNS   0.011 ns  TNS     0.000 ns  met

.. list-table:: Slack by mode and corner, build of commit a5e2a13 (ns)
   :header-rows: 1

   * - Level
     - Setup func slow / typ / fast
     - Hold func slow / typ / fast
     - Hold shift slow / typ / fast
   * - partition
     - 0.270 / 1.105 / 1.573
     - 0.129 / 0.116 / 0.053
     - 0.129 / 0.116 / 0.053
   * - bank
     - 0.827 / 2.719 / 3.114
     - 0.184 / 0.086 / 0.042
     - 0.223 / 0.152 / 0.084
   * - flat (slow and fast)
     - 1.044 / - / 3.030
     - 0.115 / - / 0.027
     - 0.115 / - / 0.011

.. list-table:: Release 1.4 and release 1.5 (builds of commits f352fb3 and a5e2a13)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup slack, slow corner, partition / bank / flat
     - 0.288 / 1.042 / 0.912 ns
     - 0.270 / 0.827 / 1.044 ns
   * - Hold slack, partition / bank / flat func / flat shift
     - 0.049 / 0.087 / 0.038 / 0.022 ns
     - 0.053 / 0.042 / 0.027 / 0.011 ns
   * - Flat ``core_clk`` insertion / skew, slow corner
     - 2.625 / 0.268 ns
     - 2.875 / 0.212 ns
   * - ``scan_clk`` insertion / skew, slow corner
     - 3.393 / 0.338 ns
     - 3.742 / 0.515 ns
   * - Workload power, partition / bank (goals 43.4 / 217.6 mW)
     - 41.70 / 207.55 mW
     - 42.09 / 208.72 mW
   * - Utilization, partition / bank (52% / 54%, within 0.5 point)
     - 52.44% / 54.01%
     - 53.52% / 53.59%
   * - Synthesized cells, partition; cells in all levels
     - 15,476; 77,695
     - 15,917; 79,515
   * - Mutants caught, partition / bank (control logic)
     - 27 of 30 (16 of 20) / 27 of 30 (18 of 20)
     - 26 of 30 (16 of 20) / 27 of 30 (18 of 20)
   * - Static IR drop, partition / bank
     - 0.12% / 0.14%
     - 0.14% / 0.15%
   * - Stop flag / resumption after a stop (16 / 2,000 cycles)
     - 14 / 1,720
     - 14 / 1,699
   * - Resumption after a line slip (2,000 cycles)
     - 1,756
     - 1,762
   * - ``slip_foreign_frames`` (goal at most 98)
     - 84
     - 101

The release runs, ``signoff run signoff/NAME.toml --release`` for each level
on the same build, failed on the open goal alone, which a release counts as a
failure::

    SIGNOFF FAIL pcs_lane (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pcs_bank (not signed off): 29 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults

``make handoff`` wrote and checked the views (``handoff: PASS, every check of
both levels``, 22 files). ``make level-skew`` on the sign-off's parasitics
gives the partitions' port registers +0.007 to +0.035 ns after the bank's at
the slow corner and +0.024 to +0.035 ns at the fast corner, inside the
allowance of 0.10 ns (release 1.4: up to +0.103 ns, lane 0 at the slow
corner), so that item left ``signoff/pending``. ``make hold-classes`` counts
382 hold buffers in the bank (669 in release 1.4), 113 of them on paths that
meet hold without them, 59 of those on the east inputs into the partitions
(372 in release 1.4)::

    hold_classes: bank_register>counter_sram        184    2293.4    1.036    1.008    -0.352    -0.267    183  135/40/9
    hold_classes: east_port>partition                59     428.2        -    0.539     0.022     0.061      0  0/59/0
    level_skew: slow u_lane0 port registers 1172, mean 2.471 ns, +0.007 ns against the bank's

A dry run of CI on a clean clone of commit 5ebda45 with an empty home folder
passed every step (``11 passed, 0 failed``).

Open
----

``signoff/pending`` lists the items that stay open: the foreign frames goal
above, the partition's utilization, the restart bound under the byte pairs
of W1 (2,992 cycles against 2,000) and the slip detection in data at 20 bits.
Release 1.5 is not signed off.
