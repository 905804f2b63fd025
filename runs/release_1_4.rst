Release 1.4: faults fixed at their cause
========================================

Release 1.4 is a base-layer respin of release 1.3.1. Release 1.3.1's patches
are folded into ``rtl/``, ``tb/`` and ``model/`` (commit 738a3f7), and six
faults that no check failed on are fixed at their cause, each shown first by a
run that fails on release 1.3.1's sources. The causes and fixes are in
``doc/plan.rst`` (section Faults fixed in release 1.4) and the review of the plan
in ``doc/design_review.rst`` (section Faults fixed in release 1.4).

Runs that fail on release 1.3.1
-------------------------------

The testbench and model committed with this section add the cases below without
changing a rule of the specification. Run by the sign-off's bench on release
1.3.1's RTL (commit ed276d4), seed 1 (``signoff run signoff/pcs_bank.toml --only
design,bench``), three runs failed and nine passed::

    FAIL  bench        18 of 21 items passed, 547 s
        fail run/test=speeds_stamps,seed=1: BENCH FAIL at 123120.000 ns: port 9 frame 290 (158 bytes) from cycle 15366 cut with rx_er after 23 bytes, on a lane that was not stopped, ...
        fail run/test=errors,seed=1: BENCH FAIL at 79808.000 ns: port 13 transmit cycle 9975: expected K28.5, tx_word carries K27.7 (GMII en 1 er 0 byte 55, latency 5), ...
        fail run/test=line_slip,seed=1: BENCH FAIL at 251400.000 ns: port 15 frame 33959: rx_ts 00000000, -28565.54 cycles from the /S/ at the west pins, ...

.. list-table:: Cases and their failures on release 1.3.1
   :header-rows: 1
   :widths: 8 14 40 38

   * - Fault
     - Run
     - Case
     - Failure
   * - F1
     - ``errors``, ``speeds_stamps``
     - Port 13 at 1000 Mb/s sends a frame whose /T/ falls in an even or an
       odd position, then a frame after 0 to 4 bytes (10 cases); the same
       gaps at 100 Mb/s (port 6) and 10 Mb/s (ports 2, 7, 8 and 13)
     - ``port 13 transmit cycle 9975: expected K28.5, tx_word carries K27.7``
       and ``counter 7 of port 13 reads 75, expected 74``: after a /T/ in an
       even position and a gap of three bytes the transmitter sends the frame
       that the specification drops
   * - F2
     - ``line_slip``
     - 28 slips steered to two erring slots, after each of which every port
       of the lane starts a frame 11 to 17 words after port 0's /T/, in
       QSGMII (lanes 0 and 3) and QUSGMII (lanes 1 and 2)
     - 27 QSGMII stamps of 0, the first ``port 15 frame 33959: rx_ts
       00000000, -28565.54 cycles from the /S/ at the west pins``; none in
       QUSGMII
   * - W2
     - ``line_slip``
     - Slip by 10 bits on lanes 0 and 3 while ports 1 to 3 are at byte 300
       of 1,300-byte frames of bytes whose code doesn't depend on the
       disparity and port 0 is idle, then a 1,522-byte frame on port 0
     - ``port 13 resumes 2638 cycles after slip 182`` and seven more, and
       ``resumption 2654 cycles after a slip, limit 2000``
   * - W6
     - ``line_slip``
     - One bit error turns D3.2 (positive) or D12.5 (negative) of port 0's
       frame into a valid K28.5 in port 0's slot on every lane, all four
       ports inside frames; slips that bring another port's idles or
       configuration sets into port 0's slot
     - ``lane 1 LANE_RX_STATUS 00000295 shows the slot map cleared by errors
       in one slot`` and every open frame of the lane cut, ``port 13 frame
       36259 (160 bytes) from cycle 41797 cut with rx_er after 62 bytes, on
       a lane that was not stopped``; the slips pass
   * - S1, S4
     - ``speeds_stamps``
     - Each lane restarts while one port is inside a long frame, so that its
       slot stays out of sync on a good boundary, and two neighbouring ports
       send frames of repeated bytes (0x68, 0x00, 0x55, 0xFF, 0x67, 0x77,
       pairs 0x60/0x08 and 0x61/0x17) or random bytes, at 1000, 100 and 10
       Mb/s and mixed
     - Every lane moved its good boundary, the first ``lane 2
       LANE_RX_STATUS 00000221, was 0000020b: the boundary moved at cycle
       15461 while port 11 was out of sync``, and cut the frames of the
       ports in sync

A pair of one repeated byte on two ports at 1000 Mb/s forms a comma at one
position in every word, which the slip rule does not count. The fires that
counted came from bytes replicated at 10 and 100 Mb/s, where a code that
depends on the disparity alternates between its two forms and the comma
comes every second word, from pairs of different repeated bytes (390 pairs
of bytes form a comma every second word at both disparities), and from the
out-of-sync port's own replicated bytes next to a repeated byte.

The unit bench ``tests/unit/lane_rx_faults`` drives the receive lane and its
core side alone, in QSGMII and QUSGMII. On release 1.3.1 its ``stamp_sweep``
gave 15 stamps of 0 in 887 QSGMII frames, ``w2`` left the map cleared for
2,531 words after 13 of 48 slips, ``w2late`` (the review's case, port 0's
1,522-byte frame from 1,150 words after the slip) for 2,681 words, ``w6``
cleared the map on 40 of 40 single bit errors, and ``gap_slip`` in QUSGMII
left the map wrong for 86 words after slips 1 and 5 words before another
port's /S/. ``tests/unit/lane_tx_gaps`` drives the transmit port alone and
gives the gaps that it sends and drops.

A seventh fault (review row X7) was found while the older unit bench
``tests/unit/lane_rx`` was mended. It is older than release 1.3.1 and fails
there in the same runs:

.. list-table:: X7 on release 1.3.1 and on release 1.4 before its fix
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Release 1.3.1 (RTL of ed276d4)
     - Release 1.4 before the fix (RTL of 892d528)
   * - ``tests/unit/lane_rx``, relock at shift 7
     - 4 checks fail: ``relock: port 0 not in sync at the end of its gap``,
       the same for ports 1 to 3
     - the same 4 checks
   * - ``tests/unit/lane_rx_faults``, ``relock_bound`` (76 restarts, both
       formats)
     - 32 restarts over the bound, worst 2,789 cycles against 2,000, 60
       frames of ports 1 to 3 lost
     - the same

The case ``relock_bound`` reads a register of release 1.4's aligner for a
count that it prints, so it ran on release 1.3.1 from a scratch copy without
that line.

Causes and fixes
----------------

*F1.* The transmitter sends a frame once the previous /T/, its /R/ and the
K28.5 of an idle are on the line. After a /T/ in an even position that takes
three positions, so a first byte three bytes after the frame's end is an odd
start, while after a /T/ in an odd position a second /R/ follows and the same
byte falls on the K28.5. The specification gave one bound for both. The RTL
stays, because /T/ /R/ K28.5 D /S/ is a normal end and start for a Clause 36
receiver, and the specification and the model now drop by the parity of the
/T/.

*F2.* ``pcs_rx_read`` popped the QSGMII stamp queue for every /S/ entry, while
``pcs_rx_port`` pushed only for a /S/ written in sync. While the map was
cleared another port's /S/ reached this port's buffer out of sync, and its
pop took the stamp of this port's next frame, which then read the queue's
stale head. The reader now pops only for a /S/ in sync.

*W2.* A slip by whole code groups leaves each slot with its old port's
running disparity and code group parity. Where the new ports send groups
whose code doesn't depend on the disparity, their first errors, or their
first commas at the wrong parity, came long after port 0's gap had set the
map right, and two of them within three words cleared it again. The slot map
now pulses ``reseed`` when it is set at a new slot, each decoder forgets its
disparity and seeds it from the next group valid at only one disparity or a
comma, and each synchronization machine takes the parity of its next comma
without leaving sync.

*W6.* The map was cleared on any K28.5 in port 0's slot, which one bit error
in a data group of port 0 can make. It is now cleared on the second of two
K28.5 there within four words, or on a /S/ within four words after one, with
the K28.5 marked by its bits at either disparity and in sync or not (review
item X1), and only the K28.5 pattern marked (X6).

*S1, S4.* The slip rule counted spaced fires while some slot was out of sync,
and a slot can be out of sync on a good boundary for as long as its port's
frame lasts, while neighbours' repeated or replicated bytes give a false
comma every second word. The aligner now counts a fire only after a code or
disparity error in a slot out of sync since the last fire that counted,
which a slot at a wrong boundary gives and one at a good boundary does not.
Code errors alone were tried first and left an idle lane without sync after a
slip of 36 bits in ``line_slip``, because its slots had lost sync on disparity
errors (X6).

*X7.* The slot map is set by two K28.1 in a row in one slot, and both had
to arrive in sync. When port 0's 12-byte gap is the one that finds the
boundary after a restart, its third comma moves the boundary and its fourth
and the data group after it take the slot into sync, so only its fifth
K28.1 was in sync. The map then waited for port 0's next gap, which came
after a frame of up to 1,522 bytes. The slot map now remembers the slot of
the last K28.1 in sync or not, and sets the map on a K28.1 in sync whose slot
carried the one before, so the fifth comma sets it. The review of the fix
found no fault in it, and two older weaknesses of the aligner on false commas
(rows X8 and X9, section Open below).

The unit bench on the final RTL, in QSGMII and QUSGMII:

.. list-table:: ``tests/unit/lane_rx_faults``
   :header-rows: 1

   * - Test
     - Release 1.3.1
     - Release 1.4
   * - ``stamp_sweep``
     - 15 of 887 QSGMII stamps 0 (fail)
     - 0 of 888, offsets 8.34 to 9.34 cycles (pass)
   * - ``w2``
     - map cleared for 2,531 words after 13 of 48 slips (fail)
     - map valid for good within 15 words of every slip (pass)
   * - ``w2late``
     - 2,681 words (fail)
     - within 14 words (pass)
   * - ``w6``
     - 40 of 40 single bit errors clear the map (fail)
     - none does; slips clear it within 14 words (pass)
   * - ``gap_slip``, ``gap_slip_odd``
     - QUSGMII map wrong for 86 words after two slips (fail)
     - no foreign frame, cleared within 14 words, 83 when the slip falls on
       the /S/ itself (pass)
   * - ``marker_flip``
     - 0 of 24 bit errors in K28.1 clear the map (pass)
     - 0 of 24 (pass); 24 of 24 with every comma but K28.1 marked
   * - ``burst_reset``
     - map set again 4 or 5 words after a clear by two slots' errors (pass)
     - the same (pass)
   * - ``comma_hold``
     - not run
     - boundary holds with a slot out of sync, false commas every second word
       and 63 single errors in a slot in sync (pass)
   * - ``idle_slip``
     - not run
     - eight slips by 1 to 9 bits while every port sends idles; every port in
       sync within 27 words (pass)

``tests/unit/slip_window`` on the final RTL, seed 1, 1,000 slips a class and
amount, gives the share of slips after which the map leaves port 0's old slot
within 8 words (release 1.3.1 in brackets): data 70.3 / 67.2 / 70.1% (67.4 /
67.4 / 72.2%), mixed 91.0 / 93.3 / 88.1% (92.5 / 94.2 / 87.8%), random 72.0 /
73.9 / 69.8% (74.3 / 70.0 / 71.5%), idle 100% (100%), for slips by 10, 20
and 30 bits. The traffic after the first slip differs once the two RTLs
behave differently, so only the first slips of a class are compared one for
one. False clears: none of 2,000 isolated single errors (none), 44 at an
error rate of 10^-3 a group (54), and 274 of 1,000 bursts of 2 to 8 bits
(249 on release 1.3.1 in the same run, 265 in its record), every one by
errors in two slots.

The older unit bench ``tests/unit/lane_rx`` failed 12 of its checks on
release 1.3.1 (shifts 3, 5 and 15, the long run at shift 17 and the relock
case at shift 7) and 14 on release 1.4's RTL before X7's fix. Ten were
faults of the bench: it expected the map valid at the end of runs in which
its own injected errors fell in two slots within three words, its runs with
resets read up to 60 words past their streams into the previous run's data,
and it checked the two injected disparity errors that the re-seed takes as
seeding groups. The bench now pads those runs and follows each slot's
synchronization and the slot map word by word. The other four were X7. On
release 1.4's RTL it passes (``UNIT PASS``); on release 1.3.1's it fails 6,
the two seeding groups and X7's four.

The receive unit bench also runs what the bank's testbench does not:

.. list-table:: Further cases of ``tests/unit/lane_rx_faults`` and ``tests/unit/an_tx_stop`` on release 1.4's RTL
   :header-rows: 1

   * - Case
     - Result
   * - ``relock_bound``
     - 76 restarts, worst resumption 1,555 cycles, no frame lost (pass)
   * - ``slip_100``, ``slip_10``
     - 16 slips each, worst resumption 15,213 and 151,946 cycles against
       20,000 and 200,000, no frame lost (pass)
   * - ``slip_an``
     - 16 slips during configuration sets, worst resumption 1,296 cycles,
       configuration words of another port taken before the map moves in 2
       (QSGMII) and 5 (QUSGMII) cases (pass, no bound stated)
   * - ``slip_stopped``
     - 12 slips while stopped, stop flag within 13.8 cycles, worst
       resumption 1,535 cycles from the restart (pass)
   * - ``an_tx_stop`` (X4, transmit)
     - 18,849 checks over every stop group and first byte 6 cycles before to
       16 after the stop, 1000 and 100 Mb/s (pass)

A line slip in the bank's testbench can fall in the word that carries a
port's /T/ at the pins. For a port whose groups begin in the next word at
the old shift, that /T/ reaches the receiver after the slip, so the frame is
still open there and continues with another port's groups, as the
specification allows. The testbench took such a frame as ended before the
slip and failed it: the four-state run of ``line_slip`` in the gate
assertion check of the build of commit 1605761 failed on ``port 11 frame
from cycle 24420 ends without rx_er and carries bytes not sent on the port``,
and the sign-off's bench on X7's fix on ``port 3 frame from cycle 23800``.
The testbench now counts such a frame as open (commit 68380f6). The same
testbench passes in the sign-off's simulator on the RTL before X7's fix (the
bank's 21 runs) and after it (the partition's 17). The unit bench
``tests/unit/lane_core`` did not build on either release, because its file
list lacked ``pcs_clock_gate.sv``. With the file added it passes its four runs
on release 1.4's RTL.

Layout
------

Both levels were laid out again from synthesis at release 1.3's outlines,
pins and supply straps (``make check-lane-lef`` and ``make check-bank-pins``
pass, and the bank's die is 1804.32 x 3008.88 um as in release 1.3). The
spare stage placed the groups again with the same mix: every spare has its
release 1.3 name, master and place at both levels.

*Hold padding.* About 190 of the partition's hold buffers and 96 of the
bank's sat on paths that meet hold without them. Timed on the tree stage's
own estimates and again on the routed extraction, the partition's were placed
by the tree stage's margin of 0.05 ns on top of the constraints, on estimates
that were right (the shift inputs from the east ports read -0.010 / 0.012 ns
worst / mean without their buffers on the estimates and -0.004 / 0.015 ns
routed), and the bank's by estimates that read the feedthroughs from the east
ports 0.05 to 0.12 ns worse than the routed wires, plus the same margin. No
later stage takes a buffer out. The partition's tree stage now repairs hold to
the constraints alone and global route to the routed margin of 0.02 ns, and
counts its shift inputs from the register nearest the mean early
``scan_clk`` arrival at the fast corner, as the sign-off does. The bank's tree
stage repairs only misses deeper than 0.1 ns and global route to the
constraints.

*Level skew and flat shift hold.* The first layouts of release 1.4's RTL put
the partitions 0.09 to 0.16 ns before the bank's registers at the slow corner
(L2), past the allowance of 0.10 ns, because the bank's tree was balanced on
estimates that left out the routed wires' corner spread and most of the vias'
resistance. The tree stage now balances on estimates with both. Flat shift
hold then bound on two sides within a few hundredths of a nanosecond: lane
1's ``stat_event`` into an accumulator clocked 0.26 ns after it, and the east
inputs into lane 3 behind a trim cell that landed 0.05 ns later than timed.
The east inputs now take a shift margin of 0.02 ns from global route on, the
trim leaves out the weak buf_1, is judged at the fast corner, where shift hold
binds, and aims the partitions 0.03 ns after the bank's timing of them (L4 to
L7 of ``runs/README.rst``).

.. list-table:: Release 1.3.1's flow on the folded sources (L1) and release 1.4 (L7), the flow's own figures
   :header-rows: 1

   * - Figure
     - L1
     - L7
   * - Hold buffers, partition (tree / global route)
     - 627 (580 / 47), 186 on paths that meet hold without them
     - 535 (450 / 85), 17 on such paths
   * - Hold buffers, bank (tree / global route / ECO)
     - 450 (424 / 26 / 0)
     - 347 (175 / 159 / 13), 48 on such paths, 35 of them the east inputs' shift margin
   * - Flat hold, func, slow / fast
     - 0.243 / 0.069 ns
     - 0.136 / 0.044 ns
   * - Flat hold, shift, slow / fast
     - -0.017 / -0.081 ns (fails)
     - 0.121 / 0.014 ns
   * - Flat setup, func, slow
     - 0.903 ns
     - 0.823 ns
   * - Level skew, fast / slow
     - -0.010 to -0.042 / -0.031 to -0.109 ns
     - -0.010 to -0.034 / -0.027 to -0.086 ns
   * - Flat ``core_clk`` insertion / skew, slow
     - 2.505 / 0.258 ns
     - 2.822 / 0.236 ns
   * - Utilization, partition / bank
     - 52.50% / 53.48% (both out of the band)
     - 52.41% / 53.40% (bank under the band)

The bank's hold buffers by path in L7 (``make hold-classes``): 167 from its
registers into the counter SRAMs, 128 from the north ports, 35 from the east
ports into the partitions, 13 into the north ports and 4 between its own
registers, 299 of them on paths that miss hold without them. In release 1.3.1
(build of b0c8f71) the bank held 439, of which 96 sat on paths that meet hold
without them. The partition's (``make lane-hold-classes``): 173 on the shift
inputs from the east ports, 89 on the transmit words, 88 and 30 into the
buffer SRAMs' data and address on the lane clock, 87 on the receive words and
39 into the SRAMs on the core clock, with 518 of the 535 on paths that miss
hold without them.

*Sign-off's parasitics.* The release build of commit 78d7d66 (L7) passed the
sign-off at both levels, but the flat timing check, which takes the sign-off's
extraction where it is newer than the netlists, read flat shift hold at -0.007
ns on four east inputs into lane 0, whose trim cell had landed 0.013 ns past
its target. The flow's extraction had read 0.014 ns there. The east inputs now
take 0.04 ns of shift margin from global route on, and flat shift hold reads
0.018 ns on the sign-off's parasitics (L8). The same build's gate assertion
check failed on the ``errors`` run in the four-state simulator: errors of ports
12 and 15, both in lane 3, fell within four words of each other there and
cleared the slot map. The testbench now sends port 15's frames after port
12's, and the run passes in both simulators.

*Utilization.* Up to L9 the bank routed at 53.40 to 53.47%, under its band,
with about 2,000 um2 fewer cells than release 1.3.1 (53.7%) once the padding
came out. A layout with an outline one site narrower (L3) came to 54.04% and
was not taken, because the outline stays release 1.3's.

*Partition tree and power (L10, L11).* The first build with X7's fix (commit
781ecde) failed the partition's sign-off on its power goal, 44.05 mW against
43.4. The tree builder had kept the partition's trees to buffers alone, with
412 buf_8, where the build of commit 1605761 had mixed buffers and inverters
(its log line is in ``tools/logs``). The leaves alone drew 1.8 mW more. The tree stage now
names the kit's buffers and inverters, and the partition draws 41.70 mW with
0.288 ns of setup slack. A try that kept buffers and made buf_4 drive the
leaves put the partition at 52.7%, out of its band, and was not taken.

The new tree is shorter: the port registers' ``core_clk`` insertion fell by
0.03 ns at the fast corner and their ``scan_clk`` insertion by 0.13 ns. The
bank's tree stage left lanes 1 to 3 up to 0.018 ns later than its timing of
them, and its global route and ECO gave the east inputs into the partitions
372 hold buffers at their shift margin of 0.04 ns, against 122 in the build
of commit 1605761; 164 of them are needed without the margin. The bank now
routes at 54.01%, in its band, through these buffers, not through any cell
added for it.

.. list-table:: Hold buffers by class, build of commit f352fb3 (``make hold-classes``)
   :header-rows: 1

   * - Class
     - Buffers
     - Needed without them
     - Placed at tree / global route / ECO
   * - bank register to counter SRAM
     - 163
     - 163
     - 132 / 26 / 5
   * - east port to partition
     - 372
     - 164
     - 6 / 148 / 218
   * - north port to bank register
     - 94
     - 90
     - 20 / 70 / 4
   * - bank register to north port
     - 38
     - 38
     - 26 / 0 / 12
   * - bank register to bank register
     - 2
     - 0
     - 0 / 2 / 0

The partition holds 498 hold buffers (416 from the tree stage, 82 from
routing), 462 of them on paths that miss hold without them: 175 on the shift
inputs from the east ports, 87 on the receive words, 80 on the transmit
words, 78 and 21 into the buffer SRAMs' data and address on the lane clock,
33 into the SRAMs' read address on the core clock, and the rest on scan
inputs and into the SRAMs in shift.

*Level skew.* On the sign-off's parasitics the partitions' port registers
are clocked +0.014 to +0.103 ns after the bank's registers at the slow corner
and +0.029 to +0.064 ns at the fast one, lane 0 at the slow corner 0.003 ns
past the allowance of 0.10 ns. On the flow's own extraction the same layout
reads -0.056 to +0.055 ns: the sign-off reads the bank's registers about 0.1
ns earlier. Flat timing passes across the levels. The item stands in
``signoff/pending``.

*Partition setup.* Up to L9 the partition's setup slack at the slow corner
was 0.054 to 0.075 ns, on the reader's path from its entry register to the
issue pointer on ``core_clk``. With the shorter tree of L11 it is 0.288 ns.

Release build
-------------

A clean clone of commit f352fb3 was built on this machine with ``make signoff
SIGNOFF_FLAGS="--record -j 12"``, then ``signoff run signoff/NAME.toml
--release`` for each level and ``make handoff``. The layout is the same as the
build of commit fb3c98c, which the four-state run of ``resets`` failed on a
testbench fault (the read of port 8's status right after lane 2's software
restart expected the sync bit clear; the lane keeps its boundary and map
through a software reset, and the testbench now leaves that bit out, commit
d26f060). The earlier build of commit 1605761 failed the four-state run of
``line_slip`` on the testbench fault of a /T/ in the word of a slip (commit
68380f6)::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    check-gate-assertions: PASS, 12 runs with every assertion held
    utilization: PASS pcs_bank 54.0% against the target 54% (within 0.5 point)
    flat_timing: shift fast hold  WNS   0.022 ns  TNS     0.000 ns  met
    signoff: every level and check ran, none failed

.. list-table:: Slack by mode and corner, build of commit f352fb3 (ns)
   :header-rows: 1

   * - Level
     - Setup func slow / typ / fast
     - Hold func slow / typ / fast
     - Hold shift slow / typ / fast
   * - partition
     - 0.288 / 1.118 / 1.582
     - 0.163 / 0.117 / 0.059
     - 0.163 / 0.108 / 0.049
   * - bank
     - 1.042 / 2.690 / 3.110
     - 0.187 / 0.150 / 0.087
     - 0.187 / 0.149 / 0.087
   * - flat (slow and fast)
     - 0.912 / - / 3.010
     - 0.130 / - / 0.038
     - 0.125 / - / 0.022

The release runs gave ``SIGNOFF PASS pcs_lane: 30 passed`` and ``SIGNOFF
PASS pcs_bank: 31 passed``, and ``make handoff`` ``handoff: PASS, every check
of both levels`` with 22 files in its manifest
(``runs/pcs_lane_signoff_excerpt.txt``, ``runs/pcs_bank_signoff_excerpt.txt``).

Release 1.3.1's ECO folder is retired. A clean clone of its commit b0c8f71 ran
``make pnr eco-pnr eco-picture`` on this machine to its ECO databases, views
and pictures (exit 0); its sign-off was not run again.

Open
----

``signoff/pending`` lists three items, none of which a check of ``make
signoff`` fails on: the restart bound under false commas (X9, 2,189 cycles
against 2,000 in ``false_comma_restart``), lane 0's level skew at the slow
corner on the sign-off's parasitics (0.103 ns against 0.10), and the slip
detection in data at 20 bits (66.0% against release 1.3.1's 67.4%, within
the bench's spread). X8 is a weakness that the specification states. The
bank's 208 hold buffers on the east inputs that meet hold without them are
recorded above and in the README.

