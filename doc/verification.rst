Verification
============

The bank is verified by one self-checking testbench, ``tb/pcs_bank_tb.sv``
(top ``pcs_bank_tb``), against a reference model written from
``doc/interface.rst``, ``model/pcs_model_pkg.sv``. The testbench drives
every pin of ``pcs_bank`` and checks every output in every cycle where the
specification defines it. It never looks inside the design. A separate test
in ``tests/latency/`` probes the elastic buffers to split the receive
latency.

How the testbench works
-----------------------

The model holds the 8b/10b code of IEEE 802.3 Clause 36 (the same code as
the reference document on the USB 3.0 physical layer, section 6.3), built
from the 5b/6b and 3b/4b sub-block tables and the running disparity rules of
the sub-blocks. Decoding classifies a code group as good, as a disparity
error (it is in the column of the other disparity) or as a code error (it is
in neither column). The running disparity after any group, valid or not, is
taken from its sub-blocks.

On the west side, each lane has a far-end transmitter with four ports. Each
port runs the Clause 36 ordered sets one code group a cycle (idles, /C1/ and
/C2/, /S/, /T/, /R/, /V/), sends K28.1 in port 0's idles and configuration
sets, inserts the QUSGMII stamp, repeats bytes ten or a hundred times at 100
and 10 Mb/s, and can put a raw code group in place of any group (code
errors, disparity errors, commas at the wrong position, a data group in place
of an idle's K28.5). The four groups are interleaved and delayed by a line
shift of 0 to 39 bits, so the comma offset is the shift modulo 10 and the
slot of port 0 is the shift divided by 10. The lane clocks run at 7.999 ns
(lanes 0 and 1) and 8.001 ns (lanes 2 and 3), start at random phases, and can
stop and restart at a random phase while the far end keeps sending. The
receive word changes at the falling edge of the lane clock.

On the east side, a switch-side source per port feeds frames into the
transmit GMII. It presents a byte only in a cycle with ``gmii_tx_ce``, drives
random values on ``gmii_txd``, ``gmii_tx_en`` and ``gmii_tx_er`` in every
other cycle, drives ``gmii_tx_er`` at random between frames, and drives a
new random ``gmii_tx_ts`` in every cycle. ``tod`` counts core cycles from a
random start. Inputs are driven and outputs sampled at the falling edge of
``core_clk`` (and of ``reg_clk`` for the register port).

The checks are these:

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``lane<n>_tx_word``
     - Cycle-exact against a reference transmitter fed with the sampled GMII
       stream. The reference locks to the first idle after a reset, finds the
       latency once from the first frame, and from then on predicts every code
       group of every slot (idles, /I1/ or /I2/, K28.1 on port 0, /S/, the
       QUSGMII stamp, data, /V/, /T/, /R/, the dropped first byte of an odd
       start, frames dropped after a short gap, replication). All zeros
       during the core reset, then D5.6 in every slot.
   * - ``gmii_rx_*``
     - Every frame (a run of ``gmii_rx_dv`` at ``gmii_rx_ce``) equals a frame
       sent, with ``gmii_rx_er`` exactly where an error was sent. A frame that
       ends with ``gmii_rx_er`` is accepted only where a stop may cut it, and
       must then be a prefix of a frame sent. Between frames ``gmii_rxd`` is 0
       and ``gmii_rx_er`` is 0, except in a false carrier (0x0E), which must
       have been caused. Frames may be lost only around a stop.
   * - ``gmii_rx_ts``
     - QUSGMII: the stamp that the far end sent. QSGMII: its offset from the
       cycle in which the /S/ starts at the west pins (the capture edge of the
       word holding its first bit) lies within one cycle of a constant, at
       most 16 cycles. A frame whose /S/ reached the pins within the 7 lane
       cycles before a pause of its lane clock, or during it, may be late by
       the length of that pause, and never early. In every cycle the value
       holds from one SFD to the next.
   * - ``gmii_tx_ce``, ``gmii_rx_ce``
     - 1 in every cycle at 1000 Mb/s. At 10 and 100 Mb/s ``gmii_tx_ce`` comes
       exactly every 100 or 10 cycles, and ``gmii_rx_ce`` within one cycle of
       that spacing inside a frame. ``gmii_tx_ce`` and ``gmii_rx_dv`` are 0
       during the core reset. After every core reset, the first included,
       ``gmii_rx_ce`` is 0 or 1 on all 16 ports together, is 1 on all of them
       by the eighth rising edge of ``core_clk`` after ``core_rst_n`` rises,
       and does not fall again within those eight cycles.
   * - Elastic buffer
     - Between two whole frames the idle cycles at GMII differ from the idle
       groups sent by a whole number of /I2/ pairs. The net count bounds the
       insert and delete counters. With a far end 1% faster than
       ``core_clk``, ``BUFFER_FILL`` stays at or below 26 entries, the delete
       mark of 24 and two entries gained inside a 200-byte frame.
   * - ``reg_ack``, ``reg_rdata``
     - Four-phase handshake: no acknowledge without a request, read data
       stable while the acknowledge is high, acknowledge low during the
       register reset, counter accesses answered within 300 cycles.
   * - Counters
     - Every read is compared with the model's count, a range where the
       specification leaves the outcome open (cut frames, events around a
       read or a clear, insertions and deletions).

Runs
----

Each run is selected by ``+test=NAME`` and ``+seed=N``. The sign-off adds
``+period_ns=8``. Every run has a watchdog (``+watchdog_ns``, default 2 ms),
prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. In every
run all four slots of every lane carry frames, and ``tod`` starts 1,000 to
8,000 cycles before it wraps, so that every stamp bit is seen at 1 and at 0.
The register host holds ``reg_req`` for one more cycle after ``reg_ack`` in
about half of the accesses.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review findings and cases
     - Figures
   * - ``workload``
     - All 16 ports at 1000 Mb/s both ways for about 5,000 cycles of traffic,
       random frames of 64 to 1,522 bytes with gaps of 12 bytes, lanes 0 and 2
       in QUSGMII, far ends at +100 ppm (lanes 0 and 1) and -100 ppm (lanes 2
       and 3). All 512 counters are read at the end and compared with the
       model. Gives the activity for power.
     - R8 (stamps at both ppm extremes)
     - ``port_bytes_per_cycle``, ``tx_latency_cycles``,
       ``rx_latency_min_cycles``, ``rx_latency_max_cycles``,
       ``qsgmii_stamp_offset_min``, ``qsgmii_stamp_offset_max``, ``cycles``
   * - ``stop_restart``
     - Sixteen stops at random phase inside frames, four on each lane,
       staggered over the lanes: software stops, software lane resets, losses
       of lock with the clock stopped for 100 to 1,200 cycles and a new line
       shift, and one-cycle ``lane_lock`` pulses with the clock running.
       Frames are mostly 1,522 bytes. Checks detection (open frames end with
       ``gmii_rx_er`` within 29 cycles of the cause, no byte while stopped,
       ``LANE_RX_STATUS.stopped``), resumption (every frame whose /S/ reaches
       the pins 2,000 cycles after the restart is whole, every port in sync,
       boundary and slot map at the new shift) and the other lanes.
     - R2, R3, R4, R9; write data cleared while writes continue; resumption
       with 1,522-byte frames after a loss of lock
     - as above
   * - ``resets``
     - Each reset alone in mid-traffic: ``core_rst_n``, ``reg_rst_n`` during a
       counter read, a software lane reset, a one-cycle ``lane_lock`` low.
       Each is followed by a register access in the first cycle after it
       ends. After the core reset three counters are read back to back, the
       first of them entry 254, which the initial sweep serves last, so its
       acknowledge waits for the end of the sweep. Every port must then
       strobe at 1000 Mb/s, all ports in the same cycle. The reset values of
       the registers are read after that.
     - R5, R6, R7, R2
     - as above
   * - ``speeds_stamps``
     - Forced 10 and 100 Mb/s ports with replication and strobes, one port of
       each speed on every lane and each speed on every slot index across the
       lanes (port 14 at 100 Mb/s as well), QUSGMII headers both ways at all
       speeds, QSGMII stamps at both ppm extremes, frames starting on an odd
       code group in QUSGMII. Port 15 is forced to the reserved speed code 11
       and must run at 1000 Mb/s both ways.
     - R8
     - as above
   * - ``autoneg``
     - Clause 37 on all 16 ports against partner models with a 400-cycle link
       timer. Both ends restart together and lane 0 loses lock while only
       configuration sets flow, so the slot map must come from K28.1 in
       configuration sets. The partners offer 1000, 100 and 10 Mb/s and the
       reserved code 11 (ports 3, 5, 11 and 13, which must run at 1000 Mb/s
       and report it in ``PORT_STATUS``) on every lane, then frames flow each
       way at those speeds. Port 3 is then restarted from ``PORT_CONFIG``
       six times with a link timer of 100 cycles (see below), with a frame
       from the switch aimed at the start of configuration sets in four of
       them. Every partner then
       restarts, and two frames from the switch on every port, started at
       either parity, must be dropped while configuration sets are sent. A
       core reset follows, after which every port strobes at 1000 Mb/s from
       the same cycle.
     - K28.1 in configuration sets, no deadlock, a frame whose first byte
       meets the start of configuration sets
     - as above
   * - ``errors``
     - Code errors, disparity errors and /V/ inside frames; bursts on every
       port of two bad groups in a row, three two apart and three in a row,
       which keep sync, and of four three apart and four in a row, which must
       lose sync and end the frame with ``gmii_rx_er``; a burst on all
       eight ports of the first counter bank; back-to-back fragments every 6
       cycles and 8-byte fragments every 28 cycles on every port; sync loss
       and regain; a false carrier; a /S/ right after /T/ /R/; transmit
       frames after gaps of 1 to 4 bytes; 600 false commas from port 8's
       D21.3 at positive disparity before port 9's D23.0 at negative
       disparity; a /S/ right after a /C1/ and right after a /C2/ on port 6,
       which must start a frame; /V/ in place of the first data group of a
       /C1/ on port 4, which must give one false carrier; the far end of
       lane 3 1% fast for about 4,000 cycles of short frames, with the fill
       of port 15 polled; a lane restart on a clean stream.
     - R1, R12, false comma across two ports
     - as above
   * - ``counters``
     - Every length class, broadcast and multicast, errors, both ways on all
       16 ports, and frames of 2,047 and 2,100 bytes; a link timer of 32,800
       cycles on port 11, during which the port must send only zero
       configuration words; ``PORT_CONFIG`` read back on every port; all 512
       counters read and compared; clears; reads and clears while octets
       arrive every cycle; other registers, unused addresses and read-only
       writes.
     - R1 (revisit), R6
     - as above
   * - ``latency``
     - Relocks every lane at each of the ten bit offsets, each lane at a
       different slot rotation, so that all forty combinations are seen, and
       checks the reported offset and slot, the transmit latency and the
       receive latency. No code or disparity error may be counted on any
       port after the relocks.
     - R10, R12
     - as above
   * - ``pauses``
     - Frames of 64 to 300 bytes on all 16 ports both ways, lanes 1 and 3 in
       QUSGMII, during which every lane clock stops eight times inside
       frames for 1 to 5 core cycles (each length at least once) with
       ``lane_lock`` high. The pauses are at least 400 cycles apart, so no
       frame sees two of them and none may be cut or lose a byte. The QSGMII
       stamps of lanes 0 and 2 are checked with the pause allowance (2 of
       147 frames on seed 1 use it, with offsets of up to 8.17 cycles). All 512
       counters are read and compared at the end.
     - short pauses are never flagged, stamps of paused frames
     - as above

The restarts of port 3 in ``autoneg`` aim a frame at one core cycle. The
register clock is 2.5 core cycles, so a write started in a cycle whose
number ends in 0 (phase 0) or in 5 (phase 1) always crosses with the same
delay, while the code group position of the two phases differs. The first
two restarts carry no frame, and the first /C/ on ``tx_word``, less the
transmit latency, gives the cycle at which configuration sets begin. This
is the cycle of the request in the phase that puts it on an even position
and one cycle later in the other, so the smaller of the two offsets is the
first cycle whose byte is sampled with configuration sets requested. The
testbench fails if the two offsets do not differ by exactly one. The next
four restarts each carry a 64-byte frame:

.. list-table::
   :header-rows: 1

   * - Phase
     - First byte
     - Position of the first byte
     - Expected
   * - request on an odd position
     - one cycle before the request
     - even
     - sent whole, then configuration sets
   * - request on an odd position
     - at the request
     - odd
     - dropped
   * - request on an odd position
     - one cycle after the request
     - even
     - dropped
   * - request on an even position
     - one cycle before the request
     - odd
     - sent without its first byte, then configuration sets

A frame sent must have its /S/ and /T/ at the cycles that the transmit
latency gives, with no comma between them. For a frame dropped the line
carries no /S/ and the first /C/ comes in the cycle that the measurement
gives. ``tx_octets``, ``tx_frames`` and ``tx_frames_64`` of port 3 are then
read and compared with the model, which counts only the octets of the two
frames dropped.

The bench entry for the sign-off is::

    {"top": "pcs_bank_tb", "files": ["model/pcs_model_pkg.sv", "tb/pcs_bank_tb.sv"],
     "inc": [], "data": [], "timescale": "1ns/1ps", "seconds": 40,
     "plusargs": ["+test=workload +seed=1", "+test=stop_restart +seed=1",
                  "+test=resets +seed=1", "+test=speeds_stamps +seed=1",
                  "+test=autoneg +seed=1", "+test=errors +seed=1",
                  "+test=counters +seed=1", "+test=latency +seed=1",
                  "+test=stop_restart +seed=4", "+test=resets +seed=2",
                  "+test=pauses +seed=1"]}

The same list stands in the bench entry of the partition's design file.
Together the eleven runs take 28.5 to 38.6 seconds, depending on the load
of the machine, when the sign-off runs three at a time (``counters`` is the
longest, at 3.8 to 6.8 seconds, and ``pauses`` takes 2.5 to 3.5), so the
margin to the limit of 40 seconds is small. The pause allowance of the stamp check
adds no simulated time. The restarts of port 3 add 43 µs of simulated time
to ``autoneg`` (255 µs in all). To make up for most of it, the traffic of
port 9 during the reads and clears in ``counters`` was cut from 6,000 to
3,000 cycles, which still runs well past the second clear, and ``counters``
now ends at 363 µs instead of 388 µs. The net increase of 18 µs is under 1 % of
the 2,361 µs that all runs simulate. With the sign-off's bench check at two
at a time on a loaded machine the runs took 34.3 seconds (``counters``
5.4, ``errors`` 5.2, ``autoneg`` 3.8), and the same runs on the coverage
build took 37.5 seconds.

Coverage and mutants
--------------------

The figures below are sign-off figures. They come from ``signoff run
signoff/pcs_bank.toml --only coverage,mutants`` on the eleven runs above, all
of which pass on the current RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Lines
     - 99.2 % (1,358 of 1,369)
     - 90 %
   * - Branches
     - 98.0 % (653 of 666)
     - 90 %
   * - Mutants, all modules
     - 25 of 30 caught (fails)
     - 26
   * - Mutants, control logic
     - 18 of 20 caught
     - 14

The mutants over all modules are one short of the limit, so the check
fails. The frames aimed at the start of configuration sets in ``autoneg``
catch ``header_config`` stuck at 0 in the start condition of port 3
(``pcs_tx_port.sv``). That mutant belongs to the control draw, which it
raises from 17 to 18 of 20, and leaves the other draw at 25 of 30. With it
the frame one cycle after the request is sent (its /S/ comes in cycle
21,333 of seed 1) and ``tx_frames`` reads 11 where 10 are due. The frame at
the request itself, on an odd position, is dropped with and without the
mutant. ``pauses`` catches the stop counter bit stuck at 1 on lane 2, which
flags a pause that is too short. The configuration set with a control
group (``errors``, port 4), the /S/ right after /C1/ (``errors``, port 6)
and port 14 at 100 Mb/s (``speeds_stamps``) each catch a mutant as well.
The mutants left alive need these tests:

- The scan clock input of a root clock mux and the test enable of a lane
  clock gate need the scan shift simulation (see below).
- Counting commas per bit position (``pcs_rx_align.sv``, the comma count
  on lane 3 and the comma age and move terms on lane 1) needs relocks at
  more of the forty positions on each lane, with a previous boundary held.
  Relocks after a loss of lock start from a cleared boundary, and slips of
  a running line can hang (see below). The comma count on lane 3 is the
  only survivor of the draw over all modules that a functional run is
  expected to reach, so it is the next test to write.
- The speed of a port that is not reset. The register reloads from its next
  value on every edge, and ``core_clk`` runs through the core reset, so it
  holds 1000 Mb/s before the reset ends. No effect at the pins is known.
- The write side's view of the read pointer on port 15 (bit 1 of its
  binary value flipped for half the pointer values). It moves the delete
  decision by two entries. ``errors`` now holds ``BUFFER_FILL`` to 26, the
  tightest limit the specification supports, but the fill reads 10 to 20
  with and without the mutant. Only a probe of the write side's fill, as
  in ``tests/latency/``, can see it.

Limits used by the checks
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Derivation
   * - Transmit latency
     - at most 8 cycles, the same for every port and frame
     - specification
   * - Receive latency, west pin to east pin
     - 42 cycles at 1000 Mb/s, plus one byte time at 10 and 100 Mb/s
     - 7 + 5 cycles of pipeline, 24 entries of buffer at the high mark,
       3 cycles of commit and 3 of pointer crossing
   * - Stop detection
     - open frames end within 29 cycles of the cause
     - 16 cycles to the flag, 5 of read pipeline, 8 of synchronizers and
       register path
   * - Resumption
     - 2,000 cycles after the restart
     - specification
   * - QSGMII stamp offset
     - spread at most 2 cycles, offset at most 17, plus the pause length
       for a frame whose /S/ was in a paused lane pipeline
     - one cycle either side of a constant of at most 16, and the
       specification's delay by a pause in the 7-cycle pipeline
   * - Buffer fill with a far end 1% fast
     - at most 26 entries
     - delete mark of 24 and two entries gained in a 200-byte frame. The
       read side's view lags the fill by at least the 3-cycle commit, which
       covers the lag of the write side's view of the read pointer.

The restart time is the acknowledge of the register write for software stops
and resets, the rise of ``lane_lock`` for losses of lock, and the end of the
pulse for a one-cycle pulse.

Readings of the specification
-----------------------------

Where the specification can be read two ways, the testbench takes the reading
below. A design that takes the other reading fails the run named.

- ``tx_octets`` and ``rx_octets`` count every byte of a frame, preamble and
  SFD included, as "every byte accepted with ``gmii_tx_en``" and "the bytes
  taken from the buffer" say. Frame lengths for the length classes and
  fragments count the bytes after the SFD. (``workload``, ``counters``)
- At 10 and 100 Mb/s the QUSGMII stamp occupies the four bytes after the /S/
  byte on receive as well as on transmit, each repeated like any byte.
  (``speeds_stamps``)
- ``LANE_RX_STATUS`` reports the line shift as offset (bits 5:2) and slot of
  port 0 (bits 7:6). (every run)
- ``gmii_rx_ce`` stays 1 at 1000 Mb/s while a lane is stopped, because the
  port's core side is not in reset. (``stop_restart``, ``resets``)
- The 8 cycles within which ``gmii_rx_ce`` rises after the core reset are
  counted in rising edges of ``core_clk`` from the rise of ``core_rst_n`` at
  the pin. (every run)
- A port that runs at 1000 Mb/s because of the reserved speed code reports
  10 (1000 Mb/s) as its speed in use in ``PORT_STATUS``. (``speeds_stamps``,
  ``autoneg``)
- A control group in place of a data group of a configuration set is a
  non-idle code group outside a frame, so it is a false carrier.
  (``errors``)
- A pause of the lane clock of N cycles is a gap of N + 1 cycles between
  two rising edges. The longest pause in the runs is 5 cycles, a gap of
  5.9 to 6 cycles. (``pauses``)
- A /S/ is in the lane's receive pipeline during a pause when the capture
  edge of the word holding its first bit is one of the 7 edges before the
  pause or the edge that ends it. Its stamp may then be late by the pause
  as actually applied (the gap less one lane period, in core cycles), and
  by less, because the pipeline may be shorter than 7 cycles. The window
  for the other frames is not widened. (``pauses``)
- Errors are counted while in sync, and the Clause 36 synchronization state
  machine allows at most one bad code group in five without a loss of sync,
  so the burst of R1 has that density, not one a cycle.
- A frame ended by a loss of sync counts as a received frame, an error frame
  and, when it ends before 64 bytes after the SFD, a fragment, but not as a
  cut frame. Its closing cycle may or may not count in ``rx_octets``, and
  the bad group that loses sync may or may not count as a code error.
  (``errors``)
- Configuration sets begin in the cycle in which autonegotiation requests
  them, even when that cycle falls on an odd position and the first /C/
  can only follow one cycle later. A frame whose first byte is sampled in
  that cycle is dropped. (``autoneg``)
- Every port leaves the core reset at 1000 Mb/s, because ``PORT_CONFIG``
  resets to autonegotiation on with a forced 1000 Mb/s and no negotiation
  has completed. All ports of the bank leave the reset in one cycle, so
  ``gmii_tx_ce`` rises on every port in the same cycle and stays 1. The
  same holds for ``gmii_rx_ce``, which rises a few cycles after
  ``gmii_tx_ce`` because of the read pipeline. (``resets``, ``autoneg``)

Running it
----------

The sign-off builds the testbench with Verilator and runs each entry. To run
one entry yourself, build the same files with ``verilator --binary --timing
-DFUNCTIONAL``, the kit's two-port SRAM models
(``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` with the two macro
wrappers) and functional models of the three kit cells that the RTL
instantiates (``tests/unit/lane_core/kit_cells.sv``), then run the binary
with ``+test=NAME +seed=N +period_ns=8``. A build takes about six minutes,
and each run two to four seconds.

``tests/latency/run.sh`` builds and runs the latency split. It relocks every
lane at each bit offset and slot rotation, by a loss of lock on even steps and
by a software lane reset on odd ones. For every port it measures the lane
edges from the capture of the word holding the /S/ to the buffer write of its
entry (at most 7), and the core edges from the buffer read of that entry to
the launch of the byte on ``gmii_rxd`` (at most 5). It also checks that the
write pointer only steps by one, except that after a lane reset it may go back
by at most four entries, those written before their commit (R4). The probe
points are one list of macros at the top of the test. On the current RTL the
worst cases are 6 lane cycles and 2 core cycles, and every one of the 160
relocks rewinds the pointer by four entries.

Open faults
-----------

None. Every run passes on the current RTL. ``stop_restart`` with seed 4,
which left port 11 out of sync after a one-cycle ``lane_lock`` pulse, passes
since the aligner change. ``pauses`` failed only on the QSGMII stamps of two
frames whose /S/ was in a paused pipeline (offsets up to 8.17 cycles), which
the specification now allows.

What is not covered
-------------------

- The scan path, ``test_mode`` and the clock gates' test inputs. The
  functional runs hold ``test_mode`` and ``scan_en`` at 0 and never toggle
  ``scan_clk``, so a fault on the scan input of a root clock mux or on the
  test enable of a lane clock gate is seen only by a scan shift simulation
  through every chain, which is a separate project script.
- A pause of the lane clock of 6 to 15 cycles, which the specification
  leaves open, and pauses that add up to 6 cycles or more inside one frame,
  which may cut it.
- A partner that changes its word during acknowledge, or sends zero words
  in the acknowledge and complete states.
- A configuration set with a control group in place of one of its data
  groups, followed directly by a /S/.
- A frame from the switch at the start of configuration sets after a
  partner's restart. Only restarts from ``PORT_CONFIG`` on port 3 are aimed
  at one core cycle.
- Deletions of idles at the specified 100 ppm, which come once in about
  10,000 cycles. Deletions are checked only with the far end of lane 3 1%
  fast, and the write side's own view of the fill is seen only through
  ``BUFFER_FILL`` and the latency.
- A line slip on a running lane, where the bit position moves while
  ``lane_lock`` stays high. With idles only, the four ports of a lane send
  the same groups in the same words, and after a slip by some positions
  three slots decode valid groups at the old boundary. They stay in sync,
  so the aligner never moves and the fourth port never syncs. This was seen
  on the RTL in about one slip in ten, over 40 random slips on each lane.
  The specification allows it, because the boundary moves only while no
  slot is in sync, so no run slips a running line.
- A register reset within two cycles after the core side takes a request,
  and a core reset just as the core side acknowledges.
- Insertion and deletion counts are bounded, not predicted, because the
  buffer's fill at start-up is the design's own.
- Gate-level and routed netlists are run by the sign-off, not by the project
  scripts here.
- The stop and restart run on the routed netlist with random start states
  (R4's second half) is the sign-off's gate simulation of ``stop_restart``.
