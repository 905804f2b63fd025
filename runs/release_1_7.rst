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

The release build is described in the section below once it has run.

Not run or open
---------------

- ``tests/unit/lane_rx_faults/survivors.sh`` was not run on release 1.7's
  RTL.
- ``autoneg_early`` fails at seeds 6, 7 and 9 on the bench's receive latency
  limit at 10 Mb/s, which leaves out the reader's start margin. The limit is
  the bench's own, and the check runs seeds 1 to 3.
- ``signoff/pending`` keeps the slip detection in data at 20 bits.
