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
