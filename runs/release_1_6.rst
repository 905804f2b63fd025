Release 1.6
===========

Release 1.6 is a base-layer respin of release 1.5. Three faults that
simulation at the bank's pins found in release 1.5 are fixed at their cause,
the goal on whole frames of another port after a line slip is met, and both
levels are laid out again from synthesis. The partition keeps release 1.3's
outline and pins. The bank's die is one site narrower (1803.84 um), because
it follows the bank's cells. Each fault has a case that fails on release
1.5's RTL (commit a5e2a13) and passes on release 1.6's. The review table
gives the cases, the fixes and the weaknesses found on the way (rows W1, W3
and W6 to W10 of the release 1.5 table).

Runs that fail on release 1.5
-----------------------------

Each case was committed before its fix and run on release 1.5's RTL.

Restart under false commas at every speed (row W1). Ports 1 and 2 send
1,500-byte frames of 0x6D and 0x48 at 100 or 10 Mb/s while ports 0 and 3 run
at 1000 Mb/s, and the lane loses lock eight times at phases spread over the
pattern. A slot at a false boundary synchronized on K28.1 or K28.5 followed
by a D24 group and held the boundary for as long as the pattern lasted. A
comma now counts toward acquisition only when D5.6, D16.2, D21.5 or D2.2
follows it::

    release 1.5  FALSE speeds 100 Mb/s: ... first whole frame of ports 0 and 3 after
                 15158 13290 11412 9529 7663 5775 3901 2025 cycles, 112 of 266 frames missed
                 FALSE speeds 10 Mb/s: 1,084 of 2,534 frames missed, worst 133,566 cycles
    release 1.6  FALSE speeds 100 Mb/s: 8 restarts, first whole frame of ports 0 and 3 after
                 1636 1700 1753 1802 1868 1912 1003 1059 cycles (worst 1912), 266 frames checked
                 from 2,000 cycles on, 0 misses
                 FALSE speeds 10 Mb/s: ... (worst 1801), 2534 frames checked from 2,000 cycles on, 0 misses
                 FALSE pairs restarts 24 worst 1476 over_bound 0 (7 over, worst 2,992, on release 1.5)

A local restart of autonegotiation at 10 or 100 Mb/s (row W3). The reader took
1000 Mb/s at once and the write side a few lane cycles later, so a frame still
in the elastic buffer was read copy by copy. The write side now marks the
entry at which its view of the speed changes inside a frame, the reader cuts
the frame there and at its own change, and the transmit side keeps a running
frame's speed::

    release 1.5  local_restart: 5 of 24 open frames delivered with their copies as bytes,
                 without rx_er (a 48-byte frame as 477 bytes, a 14-byte frame at 10 Mb/s as 1,396)
                 an_tx_stop, restart inside 100 Mb/s frames: 32 of 32 trials wrong
    release 1.6  local_restart: 24 restarts, 24 open frames ended with rx_er, 0 delivered with
                 extra bytes, 0 whole, 0 later frames lost
                 an_tx_stop: 19137 checks, 0 failed

A far end that restarts autonegotiation inside a frame (row W3 of release
1.3.1). At 10 and 100 Mb/s the write side kept one group in 10 or 100 inside
a frame, so the configuration sets never reached autonegotiation. A K28.5 now
ends a frame as /T/ does::

    release 1.5  partner_restart: neither end completes within 200000 cycles
                 partner_restart_down: the first frame after the renegotiation lost in 12 of 12
    release 1.6  partner_restart: 24 restarts, 24 open frames ended with rx_er, 0 later frames lost
                 partner_restart_down: none lost, the slowest completion after 2,276 cycles

Whole frames of another port after a line slip (row W6). After a slip by whole
code groups in which one slot or none errs, ports whose slots trade places
exchanged whole frames until port 0's next gap: 101 in ``line_slip`` against
the goal of 98, 15 of them after slip 11. A slot whose idles change parity,
answered by a comma at the kept parity in another slot, now clears the map::

    release 1.5  PARITY slips: 72 whole frames of another port in 6 slips
                 FIGURE slip_foreign_frames 101
    release 1.6  PARITY slips: 16 slips by 20 bits, 10 cleared by errors in two slots,
                 0 clean foreign frames, 0 late clears
                 WORDS losses: 16 losses of whole words, 11 cleared by errors in two slots, 0 other clears
                 FIGURE slip_foreign_frames 61

Every case of ``tests/unit/lane_rx_faults`` (25 cases, both formats),
``lane_rx``, ``slip_window``, ``lane_core`` (four sequence runs and three
restart cases), ``an_tx_stop``, ``lane_status``, ``lane_tx_gaps``,
``lane_tx`` and ``bank`` passed on the RTL of the release build, in a clone
of commit bf1d65e, whose RTL is the build's. ``slip_window`` gives 66.0%,
68.3% and 66.0% of slips by 20 bits in data taking the map off port 0's old
slot within 8 words (seeds 1 to 3), against 66.0%, 67.9% and 66.0% on
release 1.5.

Layout
------

The fixes add 33 registers to the partition, and its utilization was already
out of its band in release 1.5 (53.52% against 52% within 0.5 point, with the
outline at the die-area goal). The layouts L17 to L34 (``runs/README.rst``)
took it back, each judged after the flow's own finish:

- The partition is synthesized at the highest effort, 1.2% less routed cell
  area (L17).
- Timing repair gave each constant pin of the SRAMs its own tie cell, 568 in
  all. One tie cell now serves up to eight neighbouring pins, the library's
  fanout limit, and those nets are kept whole: 76 tie cells (L18).
- On the global routes the slack beyond the setup margin is given back to
  area and power, between two hold repairs (L24, L27). Recovery at detailed
  placement, at the tree or in the routed ECO gained nothing more (L22,
  L23, L31).
- The worst path of the partition is the recovery of the lane reset
  synchronizers from ``core_rst_n``, which has about 1 ns from the east pin
  within the crossing bound of 6 ns. With the synchronization rule's RTL the
  placer left them 400 to 800 um from the pin, the reset tree's buffers on
  the way missed by 15 ps, and the area recovery was taken back (L25). The
  synchronizers and the gates of their reset sources now stand beside the
  pin (L26), and hold repair puts no buffer on the pin's net, where one had
  left the path 0.028 ns (L32, L33).
- Placement at a density of 0.70 took the routed wires 6% shorter (918,629
  against 981,739 um) with the global routes at 17% of the tracks and the
  routes clean (L28). 0.75 and 0.80 gained nothing (L30).

The bank's cells took 16.0% over its scan netlist in these layouts, against
the 17.2% that sized its die since release 1.2, and its utilization fell to
53.32 to 53.43% (L32, L33). Its die is sized by the same rule with the new
figure, which takes it one site narrower, where the counter banks' keep-outs
step with the routing grid (L34).

The flat shift hold of the first release build read -0.011 ns on the east
inputs into lane 1, whose ``scan_clk`` registers stood 0.28 ns after the
bank's mean arrival at the fast corner (20 ends, all ``gmii_tx*`` into
``u_lane_tx``). The bank timed those inputs in shift with 0.04 ns of margin.
With 0.08 ns the bank holds 322 hold buffers on them (59 in release 1.5),
routes at 54.20%, and flat shift hold reads 0.026 ns (L35).

Release build
-------------

A clean clone of commit 33e685a was built on this machine with ``make
signoff SIGNOFF_FLAGS="--record -j 12"``. The partition ended SIGNOFF FAIL on
one item alone: ``signoff/pending`` still listed the foreign frames goal,
which nothing failed any more (``fail pending/bench_slip_foreign_frames:
nothing fails under the pending row``). The run was stopped during the bank's
sign-off. Commit b64997c removed that row and the two project rows now met,
and ``make signoff`` ran again in the same clone. Both levels passed, and
two project checks failed:

- ``equiv-lane-gates`` could not build its reference: the reader's new cut
  no longer patched into release 1.1's partition, whose stamp load stands
  between the output registers and ``frame_byte``. Commit 5abd8fb applies
  that hunk without its leading context and checks that it landed. The
  proof then passed on the same build.
- ``check-bank``: flat shift hold -0.011 ns (above). Commit 4eb4d45 raises
  the bank's margin.

``make signoff`` then ran again in the same clone at commit 4eb4d45. Only
the bank's stages ran again, since no input of the partition's changed. Both
levels passed and every project check passed. A clean clone of commit
91a6302, whose commits after 4eb4d45 change only records and documents, was
then built on this machine with one ``make signoff SIGNOFF_FLAGS="--record
-j 12"`` (43 minutes). It gave the same verdicts and figures, and wrote
``runs/signoff.csv`` byte for byte as the build of 4eb4d45 had::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and check ran, none failed
    utilization: PASS pcs_lane 52.3% against the target 52% (within 0.5 point)
    utilization: PASS pcs_bank 54.2% against the target 54% (within 0.5 point)
    flat_timing: func  slow setup WNS   0.958 ns  TNS     0.000 ns  met
    flat_timing: func  fast hold  WNS   0.032 ns  TNS     0.000 ns  met
    flat_timing: shift fast hold  WNS   0.026 ns  TNS     0.000 ns  met
    clock_tree: core_clk      slow   14341     2.681     5.100   0.226 0.800  ok
    clock_tree: scan_clk      slow   18578     3.697     5.100   0.488 0.800  ok
    equiv-lane-gates: PASS
    equiv-lane-release-1-2: PASS

.. list-table:: Slack by mode and corner, build of commit 4eb4d45 (ns)
   :header-rows: 1

   * - Level
     - Setup and recovery func slow / typ / fast
     - Hold and removal func slow / typ / fast
     - Hold shift slow / typ / fast
   * - partition
     - 0.215 / 1.071 / 1.553
     - 0.098 / 0.113 / 0.051
     - 0.157 / 0.113 / 0.051
   * - bank
     - 1.127 / 2.647 / 3.060
     - 0.176 / 0.154 / 0.083
     - 0.176 / 0.154 / 0.083
   * - flat (slow and fast)
     - 0.958 / - / 3.024
     - 0.123 / - / 0.032
     - 0.123 / - / 0.026

The partition's worst setup path is the recovery of
``u_lane_reset.u_datapath_sync`` from ``core_rst_n`` (0.215 ns).

.. list-table:: Release 1.5 and release 1.6 (builds of commits a5e2a13 and 4eb4d45)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup slack, slow corner, partition / bank / flat
     - 0.270 / 0.827 / 1.044 ns
     - 0.215 / 1.127 / 0.958 ns
   * - Hold slack, partition / bank / flat func / flat shift
     - 0.053 / 0.042 / 0.027 / 0.011 ns
     - 0.051 / 0.083 / 0.032 / 0.026 ns
   * - Flat ``core_clk`` insertion / skew, slow corner
     - 2.875 / 0.212 ns
     - 2.681 / 0.226 ns
   * - ``scan_clk`` insertion / skew, slow corner
     - 3.742 / 0.515 ns
     - 3.697 / 0.488 ns
   * - Workload power, partition / bank (goals 43.4 / 217.6 mW)
     - 42.09 / 208.72 mW
     - 42.02 / 208.85 mW
   * - Utilization, partition / bank (52% / 54%, within 0.5 point)
     - 53.52% / 53.59%
     - 52.29% / 54.20%
   * - Registers and synthesized cells, partition; cells in all levels
     - 3,484 and 15,917; 79,515
     - 3,517 and 15,166; 79,696
   * - Mutants caught, partition / bank (control logic)
     - 26 of 30 (16 of 20) / 27 of 30 (18 of 20)
     - 26 of 30 (16 of 20) / 27 of 30 (18 of 20)
   * - Coverage of lines and branches, partition / bank
     - 99.6 and 98.9% / 99.3 and 98.7%
     - 99.0 and 97.6% / 98.8 and 97.5%
   * - Static IR drop, partition / bank
     - 0.14% / 0.15%
     - 0.13% / 0.13%
   * - Stop flag / resumption after a stop, sign-off's runs (16 / 2,000 cycles)
     - 14 / 1,527
     - 14 / 1,527
   * - Resumption after a line slip (2,000 cycles)
     - 1,762
     - 1,762
   * - ``slip_foreign_frames`` (goal at most 98)
     - 101
     - 61
   * - Bank hold buffers, on the east inputs into the partitions
     - 382, 59
     - 619, 322

``make handoff`` wrote and checked the views (``handoff: PASS, every check of
both levels``, 22 files). ``make level-skew`` gives the partitions' port
registers +0.025 to +0.055 ns after the bank's at the slow corner and +0.031
to +0.041 ns at the fast corner, inside the allowance of 0.10 ns. Both gave
the same on the build of 4eb4d45 and on that of the clean clone of 91a6302,
and so did ``make hold-classes`` (619 hold buffers, 322 on the east inputs
into the partitions, 168 of those on paths that miss hold without them).

The release runs, ``signoff run signoff/NAME.toml --release`` for each level
on the build of the clean clone of 91a6302, gave::

    SIGNOFF PASS pcs_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed
    PASS  record       27 of 27 items passed
    SIGNOFF PASS pcs_bank: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  levels       1 of 1 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       27 of 27 items passed

Their whole output is in ``runs/pcs_lane_signoff_excerpt.txt`` and
``runs/pcs_bank_signoff_excerpt.txt``, with the build folder's path
shortened to ``build/`` (the runs of earlier releases are in those files'
history).

Every unit bench passed on the build's RTL (above). Dry runs of CI on clean
clones of commits 91a6302 and 20dabd6, with an empty home folder, passed
every step (``11 passed, 0 failed``, 816 s and 722 s).

Not run or open
---------------

The survivors of the sign-off's draws are the mutants that release 1.5's
draws left. ``tests/unit/lane_rx_faults/survivors.sh`` ran them on release
1.6's RTL in the unit benches (``doc/verification.rst``, section Survivors
of release 1.6's draws), as 11 edits for 13 survivors (two share an edit,
and ``stat_event`` without reset has none): 9 caught, one of them only once
``comma_age`` covered all 40 bit positions, and 2 not caught (the link
timer's bit 1, the configuration gate's clock). ``stat_event`` without
reset is not run. The stamp queue's ``!empty`` survivor, argued before as
unreachable within the specification, is caught by ``slip_stopped``: after
a stop the reader pops for a /S/ whose stamp push the stop flag flushed, and
the frame keeps its own stamp only because that push wrote slot 0. Rows W7
to W9 of the review table are weaknesses that no case runs.
``signoff/pending`` keeps the slip detection in data at 20 bits.

Later unit bench runs on release 1.6's RTL
------------------------------------------

These runs changed no RTL, constraint or layout file, so the build and its
verdicts above stand. Commit 9ec7c7c adds three unit benches for the three
survivors that were not caught: ``an_timer`` catches the link timer's bit 1
(the acknowledge and idle detect then last ``LINK_TIMER`` + 1 ± 2 cycles),
``lane_config`` catches the configuration gate's inverted clock (the
registers change at the falling edge inside the request cycle), and
``lane_reset`` catches ``stat_event`` without its reset (events stay out
after the assertion in 199 of 200 resets). The three benches pass on the
RTL (85, 1,794,503 and 11,971 checks). A run of ``survivors.sh`` on the RTL
of commit ab96e5c, which is release 1.6's, catches all 12 edits (excerpt,
with each list of failing cases cut short)::

    survivors: code_held_bit2: caught (...) by: copy_errors+qusgmii copy_errors
    survivors: disparity_held_write: caught (...) by: copy_errors+qusgmii copy_errors
    survivors: misaligned_stuck0: caught (...) by: false_comma_pairs+qusgmii ...
    survivors: misaligned_inverted: caught (...) by: comma_hold+qusgmii ...
    survivors: disparity_known_inverted: caught (...) by: burst_reset+qusgmii ...
    survivors: comma_age_stuck0: caught (...) by: comma_age+qusgmii comma_age
    survivors: comma_count12_inverted: caught (...) by: comma_age+qusgmii comma_age
    survivors: stamp_shift_stuck1: caught (...) by: burst_reset+qusgmii ...
    survivors: stamp_take_not_empty: caught (...) by: slip_stopped
    survivors: link_timer_bit1: caught (...) by: an_timer
    survivors: config_gate_clock: caught (...) by: lane_config
    survivors: stat_event_no_reset: caught (...) by: lane_reset

The lane core bench's new case ``early_partner`` runs row W7: 29 frames
started in the far end's lead in 8 negotiations, 22 delivered with their
copies as bytes and 7 cut, as the specification's rule of 1000 Mb/s until
completion gives. The receive fault bench's new case ``copy_comma`` runs
row W8: every frame with a K28.5 in a dropped copy ends with
``gmii_rx_er``, in both formats and at both speeds (release 1.5's RTL
delivers the 3 of 8 with the comma at an even position whole). Its case
``word_loss_unsynced`` runs the first case of row W9: with one slot out of
sync at a loss of whole words, the parity rule alone clears the map after 4
of 12 losses. The row's second case, a bit error that forms a comma at the
checked parity while a change is held, is run by ``word_loss_comma``: with
``+trials=48`` the rule clears the map in each of the 4 trials whose loss
gave no error burst, in both formats. The receive fault
bench's case ``parity_slip_odd`` runs ``parity_slip`` with one port's idles
at the odd parity: the map is cleared before the /S/ after port 3's first
gap in each of the 16 slips, with no whole frame of another port, with port
3 at the odd parity in both formats and with ports 0, 1 and 2 in QSGMII
format.

The receive fault bench's case ``copy_errors_full`` runs row W2 of the
release 1.5 table: with a code error in every fifth group of 8 bytes, a
port counts 32 of 32 at 100 Mb/s and 76 of 320 at 10 Mb/s, where each byte
brings 20 errors to the write side's hold of 31, and every frame arrives
whole.

Every unit bench passed on the tree of commit c82f867, whose RTL is release
1.6's: ``an_tx_stop``, ``an_timer``, ``lane_config``, ``lane_reset``,
``lane_status``, ``lane_tx`` (seeds 1 to 3), ``lane_tx_gaps``, ``lane_rx``,
``lane_rx_faults`` (27 cases in both formats), ``lane_core`` (four runs
and four line cases), ``bank`` and ``slip_window`` (seed 1). After commit
b267276 the receive fault bench's 28 cases passed in both formats, with
``copy_errors_full`` its 29, and with ``config_flip`` its 30. That case
puts a K28.5 in place of one of port 0's two last configuration data groups
before a /S/: the /S/ rule clears the map in the 4 trials with the K28.5 in
the low byte and an unbalanced high byte, and port 0's frame is lost in all
16. A dry
run of CI on a clean clone of c82f867, with an empty home folder, passed
every step (``11 passed, 0 failed``, 657 s).

The receive fault bench's case ``slip_an_links``, run by name, adds
autonegotiation on every port behind the read side and slips the line while
some ports renegotiate and the others hold their links, whose far ends then
send no configuration sets. It fails on release 1.6's RTL, which is listed
as review row W11::

    ERROR at 555324000: slip_an_links: port 3 complete on word d811 at word 69415, its partner sends d831
    SLIPS slip_an_links: 35 restarts on the 34 links held through a slip, 29 of 30 renegotiating ports complete on their own word, 1 completions on another port's word
    lane_rx_faults: slip_an_links FAIL, 1 errors

That is QSGMII format. QUSGMII format passes the 16 trials, and with
``+trials=64`` each format has one such completion. The other 30 cases
pass in both formats with the autonegotiation instances in the bench, and
with ``word_loss_comma`` the 31 default cases do. A dry run of CI on a
clean clone of commit ca88b32, with an empty home folder, passed every step
(``11 passed, 0 failed``, 579 s).
