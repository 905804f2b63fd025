Release 1.7
===========

Release 1.7 is a base-layer respin of release 1.6 that mends one fault at
the pins (review row W7 of the release 1.5 table). A far end whose link
timer runs out first sends frames at 10 or 100 Mb/s while this end still
waits in its idle detect state, and release 1.6 received them at 1000 Mb/s,
so each arrived with every copy as a byte and without ``gmii_rx_er``. While
autonegotiation is on and not complete a /S/ now starts no frame, as in
Clause 36. Both levels are laid out again from synthesis. The partition
keeps release 1.3's outline and pins, and the bank's die is three sites
wider (1805.28 um).

Cause and fix
-------------

Autonegotiation set the speed in use to 1000 Mb/s in every state but
LINK_OK and DISABLED, and nothing kept a frame from starting before
completion. Release 1.6's cut acts only at a change of speed, so only the
frame open at completion was cut. Autonegotiation now also flags a
negotiation under way. The write side takes the flag through its own
synchronizer and sets the entry's cut bit on every /S/ that it writes while
the flag is set, so the reader starts no frame on it and the QSGMII stamp
queue takes no stamp for it, also for a /S/ still in the buffer at
completion. The flag rises in the cycle in which the speed changes at a
restart and falls one cycle after it at completion, because the two cross
bit by bit. The first version of the fix (commit 71f713f) kept the flag's
last value on the write side for that cycle. The bank's testbench then found
``PORT_STATUS`` showing completion with the old speed for a cycle, as release
1.6 does (``autoneg_early``, seeds 9 to 11 of 20), and commit 726f335 takes
the speed from the next state and the flag from the state and the next
state, with 4 registers fewer in the partition.

Runs that fail on release 1.6
-----------------------------

Each case was run on release 1.6's RTL (commit 51ed9ed) and on the fix::

    release 1.6  lane_core early_partner: 29 frames started in the far end's lead in 8
                 negotiations: 0 dropped, 0 cut with rx_er, 0 whole, 29 delivered with their
                 copies as bytes (22 whole, 7 cut after their copies); FAIL with 29 errors
                 lane_core early_buffered: 16 frames started around completion: 0 dropped,
                 4 cut with rx_er, 5 whole, 7 delivered with their copies as bytes; FAIL
                 autoneg_early +seed=1 (Verilator): 104 frames started before this end
                 completed: 0 dropped, 1 whole, 77 with copies as bytes, 26 cut;
                 BENCH FAIL: 144 failures
    release 1.7  lane_core early_partner: 29 dropped, 0 cut, 0 whole, 0 as copies; PASS
                 lane_core early_buffered: 11 dropped, 0 cut, 5 whole, 0 as copies;
                 8 marked /S/ read after completion; PASS
                 check-autoneg-early, seed 1: 109 frames started before this end completed
                 (6 near it): 105 dropped, 4 whole, 0 with copies as bytes, 0 cut; 122 frames
                 after completion, 122 whole; seeds 2 and 3 alike; PASS

``early_buffered`` aims one frame at the completion, from 31 cycles before
it to 14 after. The frames aimed 2 to 14 cycles after completion arrive
whole, the earlier ones are dropped, and 8 marked /S/ entries are read after
completion, which runs the case of a /S/ still in the buffer.
``autoneg_early`` is a test of the bank's testbench. The sign-off's bench
holds twelve runs at most, so ``make check-autoneg-early`` runs it at seeds 1
to 3 in the four-state simulator, in ``make signoff`` and in CI, and its bad
case (the write side's mark taken off) fails with 87 of 109 frames as copies.
It passes seeds 1 to 3 in Verilator as well. Of seeds 4 to 20 in Verilator,
seeds 6, 7 and 9 fail on the bench's receive latency limit at 10 Mb/s
(142.6 to 148.7 cycles against 142.0), because that limit leaves out the
reader's 16-cycle start margin at 10 Mb/s. Every
case of ``tests/unit/lane_rx_faults`` (31 cases, both formats), every run and
case of ``tests/unit/lane_core``, ``an_timer``, ``an_tx_stop`` and
``lane_rx`` passed on the RTL of commit 726f335, and ``lane_status``,
``lane_config``, ``lane_reset``, ``lane_tx_gaps``, ``lane_tx``, ``bank``
and ``slip_window`` on that of commit 71f713f, whose write side and reader
are the same but for the flag's register. ``slip_window`` holds the flag low,
and its figure for ``signoff/pending`` was not read again.

Layout
------

The fix adds 12 registers to the partition, whose utilization stood at
52.29% in release 1.6 against 52% within 0.5 point, with its outline at the
die-area goal. The layouts L37 to L45 (``runs/README.rst``) were judged
after the flow's finish:

- The first build (L37) passed the sign-off at both levels, and both levels
  came out over their bands, 52.55% and 54.91%. The partition's core tree
  took 568 buffers against 500 in release 1.6, with leaves of 4 and 5
  registers where release 1.6 had 6 and 8, and its synthesized logic grew by
  about 1,400 um2. The bank's hold buffers rose from 619 to 1,055, 706 of
  them on the east inputs into the partitions, whose views now ask 0.01 to
  0.03 ns more hold on ``gmii_tx*``.
- A skew bound of 0.10 ns on the partition's trees gave 397 leaves, but the
  repairs after the tree added more than the tree saved (L38, 52.85%).
- The leaner flag (L39) took the partition to 52.52%. Synthesis for area
  gave the same netlist (L40), and four synthesis tries a worse layout (L41,
  52.63%).
- The tree stage's hold repair works on placement estimates and padded ends
  that meet hold once routed. The partition's routed ECO now takes those
  buffers out and repairs hold again on the extracted wires: 341 buffers in
  place of 513, and 52.35% (L43). The bank's views then ask more of the east
  inputs, and the bank rose to 54.73%. The same step in the bank's ECO left
  its fast hold at -0.030 ns in the flow and was taken back (L44).
- The bank's die is sized from its cells with a growth allowance. Its routed
  bank in L43 took 17.4% over the scan netlist, and the die for that figure
  is three sites wider, 1805.28 um, at 54.03% (L45).

Release build
-------------

A clean clone of commit 7622320 was built on this machine with ``make
signoff SIGNOFF_FLAGS="--record -j 12"``. Both levels ended SIGNOFF PASS
(29 and 30 checks), and every project check passed but one: the flat shift
hold read -0.001 ns at the fast corner, from ``u_reg_slave.reg_rdata[11]``
to its north pin, timed against the chip's mean ``scan_clk`` arrival, which
the partitions' scan trees had moved later. The bank held its own shift ports
to 0.05 ns more hold than its own timing gives, and commit bbce0f4 raises
that margin to 0.08 ns. In the same clone at bbce0f4 the bank's stages ran
again, since no input of the partition's changed, and then each level's
``signoff run signoff/NAME.toml --record -j 12``, the project checks of
``make signoff`` and the release runs. The commits after bbce0f4 change only
records and documents::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: every check ran, none failed
    utilization: PASS pcs_lane 52.3% against the target 52% (within 0.5 point)
    utilization: PASS pcs_bank 54.1% against the target 54% (within 0.5 point)
    flat_timing: func  slow setup WNS   0.325 ns  TNS     0.000 ns  met
    flat_timing: func  fast hold  WNS   0.018 ns  TNS     0.000 ns  met
    flat_timing: shift fast hold  WNS   0.018 ns  TNS     0.000 ns  met
    clock_tree: core_clk      slow   14357     2.559     5.100   0.312 0.800  ok
    clock_tree: scan_clk      slow   18626     3.912     5.100   0.485 0.800  ok
    check-autoneg-early: PASS at seeds 1 2 3
    equiv-lane-gates: PASS
    equiv-lane-release-1-2: PASS

.. list-table:: Slack by mode and corner, build of commit bbce0f4 (ns)
   :header-rows: 1

   * - Level
     - Setup and recovery func slow / typ / fast
     - Hold and removal func slow / typ / fast
     - Hold shift slow / typ / fast
   * - partition
     - 0.156 / 1.043 / 1.541
     - 0.091 / 0.085 / 0.030
     - 0.145 / 0.085 / 0.030
   * - bank
     - 0.657 / 2.512 / 3.044
     - 0.189 / 0.146 / 0.085
     - 0.189 / 0.146 / 0.085
   * - flat (slow and fast)
     - 0.325 / - / 2.948
     - 0.112 / - / 0.018
     - 0.112 / - / 0.018

The partition's worst setup path is the recovery of
``u_lane_clock.u_run_sync`` from ``core_rst_n`` (0.156 ns), and its worst
hold the write enable into a buffer SRAM at the fast corner (0.030 ns).

.. list-table:: Release 1.6 and release 1.7 (builds of commits 4eb4d45 and bbce0f4)
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup slack, slow corner, partition / bank / flat
     - 0.215 / 1.127 / 0.958 ns
     - 0.156 / 0.657 / 0.325 ns
   * - Hold slack, partition / bank / flat func / flat shift
     - 0.051 / 0.083 / 0.032 / 0.026 ns
     - 0.030 / 0.085 / 0.018 / 0.018 ns
   * - Flat ``core_clk`` insertion / skew, slow corner
     - 2.681 / 0.226 ns
     - 2.559 / 0.312 ns
   * - ``scan_clk`` insertion / skew, slow corner
     - 3.697 / 0.488 ns
     - 3.912 / 0.485 ns
   * - Workload power, partition / bank (goals 43.4 / 217.6 mW)
     - 42.02 / 208.85 mW
     - 42.18 / 209.82 mW
   * - Utilization, partition / bank (52% / 54%, within 0.5 point)
     - 52.29% / 54.20%
     - 52.35% / 54.09%
   * - Registers and synthesized cells, partition; cells in all levels
     - 3,517 and 15,166; 79,696
     - 3,529 and 15,356; 80,456
   * - Mutants caught, partition / bank (control logic)
     - 26 of 30 (16 of 20) / 27 of 30 (18 of 20)
     - 26 of 30 (15 of 20) / 27 of 30 (18 of 20)
   * - Coverage of lines and branches, partition / bank
     - 99.0 and 97.6% / 98.8 and 97.5%
     - 99.0 and 97.6% / 98.8 and 97.5%
   * - Static IR drop, partition / bank
     - 0.13% / 0.13%
     - 0.12% / 0.16%
   * - Stop flag / resumption after a stop / after a line slip
     - 14 / 1,527 / 1,762 cycles
     - 14 / 1,527 / 1,762 cycles
   * - ``slip_foreign_frames`` (goal at most 98)
     - 61
     - 61
   * - Bank's die
     - 1803.84 x 3008.88 um
     - 1805.28 x 3008.88 um

The release runs, ``signoff run signoff/NAME.toml --release -j 10`` for each
level on that build, each with its own ``--out``, gave::

    SIGNOFF PASS pcs_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS pcs_bank: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       27 of 27 items passed

Their whole output is in ``runs/pcs_lane_signoff_excerpt.txt`` and
``runs/pcs_bank_signoff_excerpt.txt``, with the build folder's path
shortened to ``build/``. ``make handoff`` wrote and checked the views
(``handoff: PASS, every check of both levels``, 22 files). ``make
level-skew`` gives the partitions' port registers +0.005 to +0.067 ns after
the bank's at the slow corner and +0.044 to +0.061 ns at the fast corner,
inside the allowance of 0.10 ns, and ``make hold-classes`` counts 1,060 hold
buffers at the bank, 729 on the east inputs into the partitions, 288 of
those on paths that meet hold without them. Dry runs of CI on clean clones of
commits 7622320 and eb9fcee, with an empty home folder, passed every step
(``13 passed, 0 failed``). The commits after eb9fcee change only records and
documents.

Not run or open
---------------

- ``tests/unit/lane_rx_faults/survivors.sh`` was not run on release 1.7's
  RTL.
- ``autoneg_early`` fails at seeds 6, 7 and 9 on the bench's receive latency
  limit at 10 Mb/s, which leaves out the reader's start margin. The limit is
  the bench's own, and the check runs seeds 1 to 3.
- ``signoff/pending`` keeps the slip detection in data at 20 bits.
