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
of an idle's K28.5). Port 0 can also send K28.5 in place of K28.1 for a
while, as if the slot marker were lost. The four groups are interleaved and
delayed by a line shift of 0 to 39 bits, so the comma offset is the shift
modulo 10 and the slot of port 0 is the shift divided by 10. The lane clocks run at 7.999 ns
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

In test mode (``test_mode`` high, ``scan_en`` low) every clock root of the
bank takes ``scan_clk``. The testbench then stops ``core_clk``, ``reg_clk``
and the lane clocks low, raises ``test_mode`` and runs ``scan_clk`` at
20 ns. The far ends send one word a ``scan_clk`` cycle, and every input and
output is driven and sampled at the falling edge of ``scan_clk``. Latencies
and QSGMII stamp offsets are not measured there, because they are given in
functional cycles.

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
       during the core reset, then D5.6 in every slot. The latency found is
       the figure ``tx_latency_cycles``, counted from the falling edge that
       drives a byte to the falling edge that samples its code group. That is
       one cycle more than the specification's count from the edge that
       samples the byte to the edge that launches the group (5 against 4).
   * - ``gmii_rx_*``
     - Every frame (a run of ``gmii_rx_dv`` at ``gmii_rx_ce``) equals a frame
       sent, with ``gmii_rx_er`` exactly where an error was sent. A frame that
       ends with ``gmii_rx_er`` is accepted only where a stop may cut it, and
       must then be a prefix of a frame sent, except after a clock stop with
       ``lane_lock`` high, where it may hold bytes from both sides of the
       stop. Between frames ``gmii_rxd`` is 0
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
       read or a clear, insertions and deletions). ``rx_idle_deletes``
       must count at least the /I2/ pairs removed between whole frames at
       the east pins, which the receive check measures.
   * - ``LANE_RX_STATUS``, ``PORT_STATUS``
     - After every restart, a port may report sync only once its far end
       has sent three commas since the restart. The slot map stays
       invalid until two K28.1 have been seen in one slot.
   * - All outputs in test mode
     - Every output holds from a quarter to three quarters of each
       ``scan_clk`` cycle, so it moves only after the rising edge.

Runs
----

Each run is selected by ``+test=NAME`` and ``+seed=N``. The sign-off adds
``+period_ns=8``. Every run has a watchdog (``+watchdog_ns``, default 2 ms),
prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. In every
run all four slots of every lane carry frames, and ``tod`` starts 1,000 to
8,000 cycles before it wraps, so that every stamp bit is seen at 1 and at 0.
The register host holds ``reg_req`` for one more cycle after ``reg_ack`` in
about half of the accesses. Frames end with /T/R/ or /T/R/R/ depending on
the parity of their length, so every run receives both, and the runts of
``errors`` (a /S/ and one preamble byte) are frames without an SFD.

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
     - Twenty stops at random phase inside frames, five on each lane,
       staggered over the lanes, each lane seeing every kind once in a
       random order: software stops, software lane resets, losses of lock
       with the clock stopped for 100 to 1,200 cycles and a new line shift,
       one-cycle ``lane_lock`` pulses with the clock running, and clock
       stops of 16 to 400 cycles with ``lane_lock`` high (see below). Frames
       are mostly 1,522 bytes. After each restart the lane's ports go on with
       frames of 64 to 200 bytes for about 2,000 cycles, so that the first
       good byte shows when the port is ready again, and the lane's next
       event follows 100 to 400 cycles after the resumption check, inside
       a 1,522-byte frame of port 0 again. Checks detection (open
       frames end with ``gmii_rx_er`` within 29 cycles of the cause, no byte
       while stopped, ``LANE_RX_STATUS.stopped``), the sync of every port 150
       cycles after the restart against the commas sent since, resumption
       (every frame whose /S/ reaches the pins 2,000 cycles after the
       restart is whole, every port in sync, boundary and slot map at the
       new shift) and the other lanes. Prints one line for each event (see
       below).
     - R2, R3, R4, R9; write data cleared while writes continue; resumption
       with 1,522-byte frames after a loss of lock; a frame spliced across a
       clock stop with ``lane_lock`` high
     - as above, ``stop_flag_max_cycles``, ``resume_max_cycles``
   * - ``resets``
     - Each reset alone in mid-traffic: ``core_rst_n``, ``reg_rst_n`` during a
       counter read, a software lane reset, a one-cycle ``lane_lock`` low.
       Each is followed by a register access in the first cycle after it
       ends. After the core reset three counters are read back to back, the
       first of them entry 254, which the initial sweep serves last, so its
       acknowledge waits for the end of the sweep. Every port must then
       strobe at 1000 Mb/s, all ports in the same cycle. The reset values of
       the registers are read after that. The first read after the core
       reset is requested before the reset ends and must find
       ``BUFFER_FILL`` at 0, and the first read after the software lane
       reset finds the port out of sync at 1000 Mb/s. Port 3 then runs
       autonegotiation with a link timer of 100 cycles and no partner while
       lane 0 is stopped by software for 100 cycles, and its
       ``an_restarts`` must not count the restart that the stop causes.
       Last, lane 0 is stopped by software, its four ports enter 400-byte
       frames, and the bank enters test mode for about 1,200 ``scan_clk``
       cycles. Lane 0 must run again, no port of it may report sync before
       its far end has sent three commas, and every port carries traffic
       both ways.
     - R5, R6, R7, R2; test mode
     - as above
   * - ``speeds_stamps``
     - Forced 10 and 100 Mb/s ports with replication and strobes, one port of
       each speed on every lane and each speed on every slot index across the
       lanes (ports 0 and 14 at 100 Mb/s as well), QUSGMII headers both ways
       at all speeds, QSGMII stamps at both ppm extremes, frames starting on
       an odd code group in QUSGMII. At 100 Mb/s one frame of every port
       carries a /V/ in all ten copies of one byte, which must reach GMII
       as one byte with ``gmii_rx_er``. Port 15 is forced to the reserved
       speed code 11 and must run at 1000 Mb/s both ways.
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
       /C1/ on port 4, which must give one false carrier; the far ends of
       lanes 0 and 3 1% fast for about 3,000 cycles of short frames, with
       the fill of ports 0 and 15 polled and the removals of ports 0 to 3
       and 15 compared with the counters; a lane restart on a clean stream.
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
       port after the relocks. In three relocks one port sends idles while
       the other ports of its lane are inside 800-byte frames: port 12 at
       bit position 1 of lane 3 (offset 1), port 5 at position 6 of lane 1
       (offset 6) and port 4 at position 18 of lane 1 (offset 8). Its
       commas alone must give the boundary, and for ports 12 and 4, which
       are port 0 of their lanes, also the sync and the slot map, so their
       next frame must be delivered. At offset 4, port 0 of lane 0 (slot 0)
       sends K28.5 in place of K28.1 through the relock, then a single
       K28.1, after which the slot map must still be invalid.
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

A clock stop with ``lane_lock`` high stands for a CDR that stops its clock
while it stays locked, and its words are lost. The lane clock is held low
for 16 to 400 core cycles, so the stop is always flagged, while the far end
goes on sending. The stop is placed 1 to 6 lane clock edges after the edge
that captures the word holding the /S/ of port 1, 2 or 3, with port 0 inside
a frame, so that the /S/ and a few bytes of that frame are in the receive
pipeline. The lane's ports send frames of 200 to 600 bytes with gaps of 12 to
20 bytes around the stop. The restart keeps the line shift and comes at a
random phase, at the first word from which the aimed port's next whole code
group is sent at the running disparity that its last group before the stop
left. The line code then shows nothing of the lost groups, and only the stop
flag can tell the core side that the stream has a gap. A stop of 60 cycles or
more reads ``LANE_RX_STATUS`` during the stop, which must show ``stopped``
with ``lane_lock`` high. The run fails on a frame delivered without a final
``gmii_rx_er`` that is not a frame sent, whole, and names the frame when it
is the start of one frame followed by bytes of the same or a later one
(spliced) or the start of a frame alone. A frame that ends with
``gmii_rx_er`` after the stop is accepted and printed, whatever it holds.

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
All runs together simulate 2,368 µs, about what they did before test mode,
the stop and restart figures and the relocks from one port were added
(2,361 µs). To make room, the events of ``stop_restart`` now follow each
other 100 to 400 cycles after the resumption check instead of 1,600 to
1,800, which brings each run from 209 to 168 µs, the fast far ends of
``errors`` were cut from 4,000 to 3,000 cycles of traffic, and the restart
of lane 3 on a clean stream in ``errors`` waits for the lane to be ready
instead of the full 2,000 cycles. The clock stops later made
``stop_restart`` twenty events long. They take 16,827 and 18,204
cycles on seeds 1 and 4, under the 50,000 that the specification's exit
criteria allow for sixteen.

The time that the sign-off's bench check (``signoff run
signoff/pcs_bank.toml --only lock,design,bench``) measures depends on the
load of the machine. The eleven runs used 34.5 to 38.0 seconds of processor
time in two such checks, with 47.0 and 51.8 seconds on the clock under a
load of 9 to 13 from other work, and 38.8 seconds when run one after the
other under a load of about 11. The bench logs of the final build show
35.1 seconds of processor time and 38.1 on the clock, so the margin to the
limit of 40 seconds is as small as it was. The three runs that read all 512
counters spend about 20,000 cycles each on the reads, which follow the
sweep one register round trip apart and can't be made faster.

The clock stops add about 0.3 seconds of processor time to each
``stop_restart`` run. Run one after the other twice under a load of about 3,
seed 1 took 1.95 seconds before and 2.33 after, and seed 4 1.96 and 2.24.
All twelve runs took 31.7 and 32.9 seconds before and 33.1 and 34.4 after in
the same two passes. No run was shortened for it. The sign-off's bench check,
with three runs at a time beside other work, gave these totals:

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL
     - Result
     - Runs in all
   * - before the clock stops
     - release 1.4
     - pass
     - 42 s
   * - with the clock stops
     - release 1.4
     - both ``stop_restart`` runs fail
     - 42 s
   * - with the clock stops
     - with the held stop flag
     - pass
     - under 40 s (not printed)

Stop and restart figures
------------------------

Each ``stop_restart`` run prints one line for each of its twenty events
before its result, for example::

    stop_restart: event 4 lane 0 cycle 5793 phase_ps 6628 kind lock flag_cycles 12 resume_cycles 147,165,287,278 other_lane_bytes 2893

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``event``
     - number of the event, 0 to 19, in the order in which they start
   * - ``lane``
     - lane stopped
   * - ``cycle``
     - core cycle in which the event starts
   * - ``phase_ps``
     - phase of the lane clock at the restart: the time from the rising
       edge of ``core_clk`` to the first rising edge of the lane clock after
       the restart, in ps
   * - ``kind``
     - ``gate`` for a software stop (``LANE_CONTROL.run`` cleared),
       ``reset`` for a software lane reset, ``lock`` for ``lane_lock`` low
       with the lane clock stopped, ``lock_pulse`` for a one-cycle
       ``lane_lock`` low with the clock running, ``clock_stop`` for the lane
       clock stopped with ``lane_lock`` high
   * - ``flag_cycles``
     - F, defined below
   * - ``resume_cycles``
     - R of ports 0 to 3 of the lane, defined below, or ``-`` for a port
       that delivered no whole frame before the lane's next event because
       it had no traffic
   * - ``other_lane_bytes``
     - bytes delivered with ``gmii_rx_dv`` on the other three lanes from the
       start of the event to the latest first good byte of its ports
       (2,000 cycles after the restart if there is none), every one of them
       checked against the frames sent

F is the number of ``core_clk`` cycles from the lane's last clock edge to
the core side's stop flag. The flag freezes the lane, and every open frame
of the lane ends with ``gmii_rx_er`` from then on. Each event starts inside
a frame of port 0, so the testbench sees the flag at the east pins as the
latest cycle that carries such a ``gmii_rx_er`` on the lane. That cycle
follows the flag by the read pipeline, so F can only be larger than the
flag's own delay. For ``lock`` and ``lock_pulse`` the last edge is the last
rising edge of the lane clock pin before ``lane_lock`` falls, because the
lane reset asserts with it. For ``clock_stop`` it is the last rising edge
before the stop, and only frames whose first byte left the east pins before
the restart time the flag, because a short stop may end before its flag
cuts them. For ``gate`` and ``reset`` the lane clock stops,
or the datapath resets, inside the bank, where the pins can't show it. F
then counts from the acknowledge of the ``LANE_CONTROL`` write, by which the
write has taken effect, and it is negative when the lane froze before the
acknowledge reached the pins. A read of ``LANE_RX_STATUS`` can't time the
flag, because one read takes about 28 cycles.

R is the number of ``core_clk`` cycles from the first rising edge of the
lane clock after the restart to the first byte, at the east pins, of the
first frame that the port delivers whole after the restart. The restart is
the acknowledge of the write that sets ``LANE_CONTROL`` back to 1 for
``gate`` and ``reset``, the rise of ``lane_lock`` for ``lock`` and
``lock_pulse``, and the release of the clock for ``clock_stop``.
Autonegotiation is off in this run.

``FIGURE stop_flag_max_cycles`` is the largest F of the run and ``FIGURE
resume_max_cycles`` the largest R, both printed before the result. The run
fails when any event has F above 16 or R above 2,000, the specification's
bounds.

``make stop-restart-record`` runs ``scripts/stop_restart_record.py``, which
reads the logs of both ``stop_restart`` runs of the bank's sign-off, on RTL
and on the synthesized and routed netlists from every start, and writes
``runs/stop_restart.rst``. It fails on a missing log, an event line it
can't read or a count other than twenty, and ``make
check-stop-restart-record-bad`` shows that on the logs in
``tests/cases/stop_restart_record_bad``.

Coverage and mutants
--------------------

The figures below are sign-off figures. They come from ``signoff run
signoff/pcs_bank.toml --only coverage`` and from ``signoff run
signoff/NAME.toml --only mutants`` for both levels, on the eleven runs
above, all of which pass on the current RTL. The partition's mutants are
drawn in ``u_lane0`` and simulated through the bank's bench.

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
   * - Mutants of the bank, all modules
     - 28 of 30 caught
     - 26
   * - Mutants of the bank, control logic
     - 20 of 20 caught
     - 14
   * - Mutants of the partition, all modules
     - 28 of 30 caught
     - 26
   * - Mutants of the partition, control logic
     - 17 of 20 caught
     - 14

These survivors of the earlier draws are now caught:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Run
     - Seen as
   * - bank
     - comma count of bit position 1 of lane 3 never leaves 0
     - ``latency``
     - no boundary from port 12's idles alone at offset 1
   * - bank
     - comma count of position 6 of lane 1 always cleared (move stuck at 1)
     - ``latency``
     - no boundary from port 5's idles alone at offset 6
   * - bank
     - comma age test of position 18 of lane 1 inverted
     - ``latency``
     - no boundary from port 4's idles alone at offset 8
   * - bank
     - scan clock inverted at the core root mux of lane 1
     - ``resets``
     - in test mode the outputs of lane 1 change at the falling edge of
       ``scan_clk``
   * - bank
     - test enable of the stop gate of lane 0 inverted
     - ``resets``
     - in test mode lane 0 stays stopped
   * - partition
     - sync state of slot 2 never reset
     - ``resets``
     - test mode releases the lane reset with no clock edge inside it, so
       the slot keeps its sync from before the stop, and its port reports
       sync inside a frame
   * - partition
     - bit 2 of ``BUFFER_FILL`` inverted in the register read
     - ``resets``
     - 4 in the first read after the core reset
   * - partition
     - ``an_restarts`` of port 3 counted while stopped
     - ``resets``
     - one restart too many across the stop of lane 0
   * - partition
     - a pending removal ignored in the delete decision of port 3
     - ``errors``
     - two /I2/ pairs removed for one count, fewer removals counted than
       seen between frames
   * - partition
     - /T/ compare inverted in the write side's frame tracking of port 0
     - ``speeds_stamps``
     - a /V/ at 100 Mb/s ends the frame on the write side, so its copies
       are written as bytes
   * - partition
     - slot map set after one K28.1
     - ``latency``
     - slot map valid after the single K28.1 at offset 4

The survivors left have no effect at the pins in any case that the
specification defines, or need a case it doesn't define:

- The negotiated speed of a port not reset (bank, ``pcs_an.sv``). The
  register reloads from its next value on every edge, which is 1000 Mb/s
  while the state machine is held in its restart state, and ``core_clk``
  runs through the core reset, which the bank's synchronizer holds for at
  least two edges. ``test_mode`` holds the reset inactive, so test mode
  doesn't reach it either.
- The write side's view of the read pointer of port 15 (bank, bit 1 of its
  binary value flipped for half the pointer values). It moves the delete
  decision by two entries. The specification gives the marks but not the
  lag of either side's view of the fill, so the cycle of a removal can't be
  predicted at the pins, and ``BUFFER_FILL`` reads 10 to 20 with and
  without the mutant. Only a probe of the write side's fill, as in
  ``tests/latency/``, can see it.
- The restart of slot 0's decoder while the boundary is not locked
  (partition, ``pcs_lane_rx.sv``). The boundary is unlocked only from a
  reset of the aligner, which always comes with the datapath reset that
  clears the decoder, and every boundary move restarts the decoder again.
- ``stat_event`` not reset (partition, ``pcs_lane.sv``). It reloads from the
  events on every edge, which are 0 while the core reset holds the logic
  behind them, and the bank's counters are held in the same reset.
- The SFD test of port 0 taking any later 0xD5 as well (partition,
  ``pcs_rx_read.sv``). It reloads ``gmii_rx_ts`` with the frame's stamp,
  which stays the same through the frame once its header has been read, so
  nothing at the pins changes.
- Two comma count terms of the aligner (partition, ``pcs_rx_align.sv``): a
  count that restarts at 1 instead of 0 after a move, a boundary hit or a
  slot in sync, and a count that never restarts after three words without a
  comma. Both let the aligner move earlier, never later. The bank's
  testbench shows neither. The receive unit bench's ``comma_age`` catches
  the second, which lets spaced commas fire before the first lock.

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
   * - Stop flag
     - F at most 16 cycles in every event
     - specification
   * - Resumption
     - 2,000 cycles after the restart, and R at most 2,000 cycles in every
       event
     - specification
   * - Sync after a restart
     - not before three commas from the far end since the restart
     - Clause 36, figure 36-9
   * - Removal count
     - ``rx_idle_deletes`` grows at least by the /I2/ pairs removed between
       whole frames
     - the specification's "every removal is counted"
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
and resets, the rise of ``lane_lock`` for losses of lock, the end of the
pulse for a one-cycle pulse, and the release of the clock for a clock stop
with ``lane_lock`` high.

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
- ``BUFFER_FILL`` reads 0 when the read is served in the first cycle after
  the core reset, because both pointers of the buffer restart from 0 and
  no write can have been committed by then. (``resets``)
- Every stop and every lane reset restarts the lane's receive path, so
  after the restart a port is in sync only once its far end has sent the
  three commas that Clause 36 (figure 36-9) needs. The commas are counted
  from the restart write for software stops and resets, from the return of
  the clock for losses of lock, and from the fall of ``lane_lock`` for a
  pulse. (``stop_restart``)
- A stop of the lane clock of 16 cycles or more with ``lane_lock`` high is
  none of the three stops that the specification lists, but it is flagged,
  so items 2 and 3 of its lane stop and restart apply. Because the lock
  holds, the lane may keep its boundary, slot map and sync through it. The
  sync check 150 cycles after the restart is left out, and each port may
  count one code or disparity error and show false carriers as the groups
  after the stop meet those before it. A frame that ends with
  ``gmii_rx_er`` may join bytes from both sides of the stop, and it takes
  its first 0xD5 as the SFD for the stamp. A frame without a final
  ``gmii_rx_er`` must be a frame sent, whole. The specification now drops
  the groups in flight at such a stop, so that none is delivered, stamped
  or counted, and these allowances are looser than that. (``stop_restart``)
- A port whose lane stops loses sync, which restarts its autonegotiation.
  That start comes while the lane is stopped, so ``an_restarts`` does not
  count it. (``resets``)
- At 10 and 100 Mb/s a /V/ from the far end fills every copy of its byte
  and reaches GMII as one byte with ``gmii_rx_er``. (``speeds_stamps``)
- The sentence "a port therefore needs four commas of one idle gap to find
  the boundary and sync" holds for any one port of a lane whose other ports
  are inside frames. Once ``LANE_RX_STATUS.stopped`` has cleared after a
  loss of lock, 40 cycles of idles from that port must have given the
  boundary at its position. For port 0 its own K28.1 also give the slot
  map, so a frame that it starts then must be delivered. (``latency``)
- In test mode (``test_mode`` high, ``scan_en`` low) every clock root of
  the bank and its lanes passes ``scan_clk``, the lane's stop gate stays
  open and every reset is held inactive, as the plan's clocking section
  gives for the roots and the gate. A lane stopped by software therefore
  runs again and delivers from the next frame start. Its reset is then
  released at once rather than through its synchronizer, so the first
  groups may show as a false carrier for up to 150 cycles. Every output
  changes only after a rising edge of ``scan_clk``. (``resets``)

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

Release 1.1: line slip
----------------------

The line slip ECO of release 1.1 changed this testbench and its model
through a patch, which release 1.2 has folded into ``tb/`` and ``model/``.
The patch added the run ``line_slip`` (the twelfth) and shortened some of
the others, so that all twelve stayed within 40 s in release 1.1. The
figures in this section are from the simulator runs named in
``runs/eco_line_slip.rst``.

``line_slip`` has 15 rounds. In each, three lanes slip within about 20
cycles of each other and the fourth lane runs untouched as the witness,
with its bytes checked exactly. The first 39 slips use every bit position
from 1 to 39 once, in a shuffled order and at random phases against
``core_clk``. Rounds 13 and 14 slip every lane once more by 36 bits with
every port idle. That slip left three slots of lane 0 of release 1.0 in sync
at the old boundary, where only the new slip rule moves it. The rounds were
added after a mutant that disabled the slip rule of lane 3 survived a draw
on the ECO's RTL, and ``line_slip`` now catches it. Which other lanes reach
the same state in these rounds was not measured.
A slip changes the far end's bit shift between two words while ``lane_lock``
stays high and the lane clock runs. Round 0 carries frames of up to 1,522
bytes, rounds 1, 5 and 9 slip with every port of the slipping lanes idle,
rounds 2, 6 and 10 with some ports idle, and the others with frames of 64
to 400 bytes. Round 3 is set up for a whole frame of another port (the
second exception of the byte rule), round 4 slips during autonegotiation
and round 7 during a software stop.

For each slip and port, R is the number of ``core_clk`` cycles from the slip
to the first byte at the east pins of the first frame that the port
delivers whole and whose /S/ reached the west pins after the slip, with
every later frame of the port delivered whole, as ``stop_restart`` measures
resumption. For the slip during a stop R counts from the restart, and the
slip during autonegotiation is printed apart (``FIGURE
slip_autoneg_cycles``) because the bound holds with autonegotiation
complete. Any R over 2,000 fails the run, and ``FIGURE
slip_resync_max_cycles`` gives the largest. An idle port must be in sync at
the new boundary within 2,000 cycles.

A frame that matches nothing sent on its port after a slip is judged by the
byte rule. A frame that ends with ``gmii_rx_er`` may carry anything. A frame
that carries ``gmii_rx_er`` only inside must be exactly what the port's old
slot decodes at the old boundary, which the testbench computes from the
words it drove at the pins. A frame without ``gmii_rx_er`` must be one of the
specification's two exceptions: the old boundary's decode ending in a valid
/T/, or, after a slip by whole code groups, a whole frame of the port whose
groups took the slot. Each such frame is printed with its slip, and any
other frame fails. ``LANE_RX_STATUS`` is polled during every recovery
(boundary locked, not stopped) and read after it, ``PORT_STATUS`` shows sync
on all four ports, and at the end ``rx_sync_losses`` of every port lies
between one and two for each slip of its lane.

The sign-off draws its mutants on the patched RTL of the ECO's design
files. On the clean build of release 1.1 the partition caught 28 of 30 and 16
of 20 in control logic, and the bank 26 of 30, the bar exactly, and 20 of 20
(``runs/eco_line_slip.rst``). The partition's survivors are release 1.0's
four kinds above (the decoder's restart while unlocked, ``stat_event`` not
reset, the SFD test of port 0, and a comma count that never restarts after
three words without a comma, drawn twice) and one new one: the slot map
taking a K28.1 as the second in a row when it is the first after a clear,
which sets the map one K28.1 early and only in slot 0. It can set a wrong
map only from a single false K28.1 in slot 0 of a slot in sync, which no run
makes. The bank's survivors are release 1.0's two (the negotiated speed not
reset, the write side's view of a read pointer) and two new ones. One
inverts the saturation of a comma count, so that a position fires on its
second comma; like the release 1.0 survivors of the count, it moves a
boundary earlier, never later, and only from commas at a new position. The
other lets a K28.5 in port 0's slot clear the map while that slot is out of
sync. Such a slot has just restarted acquisition, and the map is cleared on
its next K28.5 in sync either way, so only the clear's cycle moves. A first
draw on the ECO's RTL at the bank also left the slip count of lane 3 with a
bit stuck at 0, which disables its slip rule. Rounds 13 and 14 were added for
it (above), and on the clean build ``line_slip`` catches it.

The first version of the run failed on the patched RTL with five frames of
one kind: frames open at a slip that carry ``gmii_rx_er`` at the splice (a
disparity error where two ports' streams join after a slip by whole code
groups, or a code error after a slip by 2 bits) and end with a clean /T/.
The specification then said that such bytes may appear only in a frame that
ends with ``gmii_rx_er``. After the review of the change (item S2) it says
that they may appear only in a frame that carries ``gmii_rx_er``, as GMII
marks a bad frame, and the run checks these frames against the old slot's
decode instead of failing them. A receiver that also ended such frames with
``gmii_rx_er`` would need a change in the core side's reader, which the ECO
does not make.

Shortenings of the older runs in the ECO's testbench, each of which keeps
every check:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs
     - What it gives up
   * - Progress waits in steps of 500 cycles instead of 2,000
     - ``workload``, ``pauses``, ``speeds_stamps``, ``autoneg``, ``errors``, ``counters``
     - up to 1,500 idle cycles after the traffic
   * - The drain ends 100 cycles after the traffic instead of 200
     - all
     - nothing, 100 cycles is over twice the receive latency
   * - End-of-run counter reads in sweep order
     - ``errors``, ``resets``, ``stop_restart``, ``speeds_stamps``
     - nothing, the same counters and ranges are read
   * - Traffic of 3,000 cycles a port instead of 5,000
     - ``workload``
     - about 40% of the frames, and activity for power
   * - Stops and resets of 100 to 700 cycles instead of 100 to 1,200, the first 500 cycles after traffic starts
     - ``stop_restart``
     - stops of 700 to 1,200 cycles
   * - Traffic around the resets of 1,000 cycles instead of 1,500, and 500 before the flush instead of 1,000
     - ``resets``
     - time in traffic between resets; every reset still lands in traffic
   * - Far ends 1% fast for 2,000 cycles instead of 3,000
     - ``errors``
     - about a third of the idle removals
   * - Traffic during the reads and clears of 2,000 cycles instead of 3,000
     - ``counters``
     - a shorter window, in which both clears are still served

The shorter ``resets`` moved the lock pulse of ``resets +seed=2`` between the
last byte of a frame of port 12 and its /T/. Both RTLs then deliver all 155
bytes and the closing ``gmii_rx_er`` cycle, which the specification allows,
and the model's prefix check rejected the closing cycle. The patch corrects
that check in the model copy.

``line_slip`` does not cover slips at 10 and 100 Mb/s, a second slip during
the recovery from the first, a slip together with a loss of lock, slips in
test mode, or long frames right after a slip: the frames that follow a slip
are 64 to 200 bytes, as in ``stop_restart``, so the bound is not tried with a
new 1,522-byte frame on a port that loses sync a second time when the slot
map is set. Only seed 1 runs, because the sign-off allows twelve runs. The
order in which the testbench's processes draw from one random generator
changes with the build, so the slip cycles and phases of a run differ between
builds of the same source. ``rx_code_errors``, ``rx_disparity_errors`` and
the frame counters of slipping lanes are not checked. Frames of one repeated
byte on two neighbouring ports, and replicated bytes at 10 and 100 Mb/s while
a slot is out of sync, can form a comma at one position in every second word
and move a boundary under the slip rule. No run has such traffic with a slot
out of sync.

Release 1.2: clock gates and counter write-back
-----------------------------------------------

Release 1.2 keeps the testbench, the reference model and the twelve runs of
release 1.1, unchanged. The clock gates change no value that a run can see,
so the bench alone can't tell a gate that is open too often from a correct
one, and sees a gate that closes too early only where the register that it
holds is read afterwards. Four more checks cover the new logic:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it shows
   * - Gate assertions
     - ``check-gate-assertions``
     - Beside each partition gate, an assertion checks in every cycle that
       no register behind the closed gate would have taken a new value
       (``a_slot_gate``, ``a_stamp_gate``, ``a_protocol_gate``,
       ``a_read_gate``). The sign-off's bench build leaves the design's
       assertions out, so the twelve runs are repeated in the four-state
       simulator, which checks them. ``check-gate-assertions-bad`` drops the
       take from the receive stamp queue's enable, and the assertion fires
       121 times in ``speeds_stamps`` while that run's own checks still
       pass.
   * - Gate equivalence
     - ``equiv-lane-gates``
     - The equivalence checker compares the synthesized partition of
       release 1.2 with release 1.1's RTL, taken from commit 3e193b6, from a
       reset, register by register.
   * - Write-back skip
     - ``check-counter-skip``
     - A property check of the counter bank proves, from any state, that a
       write-back is skipped only when the sum equals the entry read.
       ``check-counter-skip-bad`` leaves the clear out of the rule, and the
       proof fails on ``a_skip_unchanged``.
   * - Scan and reset
     - ``check-scan-flush``, ``check-reset-x``, ``check-reset-x-netlist``
     - Every chain flushes through the gated registers with ``scan_en`` high,
       and no control output is unknown after reset on the RTL and the routed
       netlists.

On the release build of commit c02d4b5 the partition caught 27 of 30 drawn
mutants and 15 of 20 in control logic, and the bank 27 of 30 and 19 of 20.
Three survivors lie in logic that release 1.2 changed:

- The configuration gate's clock inverted (partition, ``pcs_clock_gate`` in
  ``u_csr``). The lane registers then load on the falling edge of
  ``core_clk``, half a cycle after the write's request cycle and before any
  reader samples them, so every read and every use of ``run``,
  ``qusgmii``, the link timer and the port registers sees the same value a
  cycle later as before.
- The stamp byte condition stuck at 1 (partition, ``pcs_rx_read.sv``).
  ``stamp_pending`` then shifts in every cycle that its gate is open, which
  outside the stamp bytes is only the frame start, where the load of the
  queued stamp takes priority, and the cycle of the SFD, whose edge copies
  ``stamp_pending`` to ``gmii_rx_ts`` before the shift lands. Nothing at the
  pins changes. In release 1.1 the same mutant shifted in every cycle and
  was caught, so this one survives because the gate now holds the register.
- One bit of the link timer's reload inverted (bank, ``pcs_an.sv``). The
  timer loads a value 2 away from ``LINK_TIMER``, which moves the end of
  each timed autonegotiation state by 2 cycles of 8 ns in timers of
  thousands of cycles. The testbench checks that autonegotiation completes,
  not its cycle.

The other survivors are of kinds argued above for releases 1.0 and 1.1:
the decoder's restart while unlocked, ``stat_event`` not reset, the SFD test
of a port taking a later 0xD5, comma count terms of the aligner, the slot
map's last-valid flag, a K28.5 clearing the slot map while its slot is out
of sync, and the write side's view of a read pointer.

Release 1.2.1: transmit stamp without its hold multiplexer
----------------------------------------------------------

Release 1.2.1 takes the hold multiplexer out of the transmit stamp of every
port (``stamp`` in ``u_lane_tx.g_port[n].u_port``, 128 registers a
partition), which now loads ``gmii_tx_ts`` at every edge that its gate lets
through. No other register changes. The testbench, the reference model and
the twelve runs are those of release 1.2. The bench sees the stamp only
through the QUSGMII headers of the transmit stream, which it checks cycle by
cycle, so it would catch a stamp taken in the wrong cycle only where that
changes a header. The checks below cover the stamp:

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - What it shows for the stamp
   * - Equivalence with release 1.2
     - ``equiv-lane-release-1-2``
     - The synthesized partition equals release 1.2's RTL (commit c02d4b5)
       from a reset, every register included, with ``scan_en`` and
       ``test_mode`` held low. With ``test_mode`` free the checker ends
       without an answer on the 128 stamp registers, having found no
       difference. A netlist with one stamp register moved to the free clock
       is refused.
   * - Equivalence with release 1.1
     - ``equiv-lane-gates``
     - The same netlist equals release 1.1's RTL from a reset, with
       ``scan_en`` held low and ``test_mode`` free. Release 1.1 loads the
       stamp through its multiplexer on the free clock, so this also covers
       the stamp in test mode.
   * - Gate property check
     - ``check-gate-proofs`` (task ``transmit_stamp``)
     - ``a_stamp_gate`` is proved from any state: outside reset the gate's
       enable equals ``!stamp_hold``. The gate's enable is assigned from
       ``stamp_hold`` in the same module, so the property only restates that
       assignment and would still prove with ``stamp_hold`` itself changed.
       The equivalence with release 1.2 is what shows that the enable is
       release 1.2's load condition. An enable with one more term fails in
       the first step. The property checks take the gate for a wire, so they
       say nothing about the value that the stamp holds.
   * - Gate assertions
     - ``check-gate-assertions``
     - ``a_stamp_held`` checks in every run, with the kit gate's model, that
       the stamp is unchanged after every cycle in which it was held, and
       ``a_stamp_gate`` is checked as above. With the gate's test enable tied
       high, ``a_stamp_held`` failed 54,949 times in ``workload`` and the
       bench failed on the transmit stream of the QUSGMII lanes.

You can run the four with ``make equiv-lane-release-1-2 equiv-lane-gates
check-gate-proofs check-gate-assertions``, and ``make signoff`` runs them
among its checks. ``scan_en`` is held low in every one of them. In
``shift`` the RTL stamp loads where release 1.2 held it, and only the scan
flush of the routed netlist shows that the chain through the stamp
registers shifts.

Open faults
-----------

None. Every run passes on the current RTL.

Both ``stop_restart`` runs failed on release 1.4's RTL before the stop flag
was held for 12 lane clock edges after a restart. After a clock stop with
``lane_lock`` high the lane resumed with the groups that its receive
pipeline held at the stop, so a /S/ captured just before the stop started a
frame that went on with the bytes received after the restart. It reached a
later /T/ without ``gmii_rx_er`` and was counted as a good frame. Seed 1
failed on one such frame and seed 4 on two:

.. code-block:: text

   BENCH FAIL at 48024.000 ns: port 13 delivers a spliced frame, its first 5 bytes those of frame 548 (499 bytes), the other 319 bytes 180 to 498 of frame 548 (499 bytes), 0 with rx_er, from cycle 5678 without rx_er at its end: 324 bytes     : 55  55  55  55  55  6a  c0  2c  ff  13  98  e0  ... 65  c3  b1  f4
   BENCH FAIL at 32624.000 ns: port 6 delivers a spliced frame, its first 3 bytes those of frame 244 (568 bytes), the other 529 bytes 39 to 567 of frame 244 (568 bytes), 0 with rx_er, from cycle 3545 without rx_er at its end: 532 bytes     : 55  55  55  27  54  b2  75  15  62  6b  47  38  ... 1d  34  cc  90
   BENCH FAIL at 135192.000 ns: port 10 delivers a spliced frame, its first 7 bytes those of frame 1461 (389 bytes), the other 265 bytes 124 to 388 of frame 1461 (389 bytes), 0 with rx_er, from cycle 16626 without rx_er at its end: 272 bytes     : 55  55  55  55  55  55  55  86  e3  9f  ab  49  ... ba  d5  9d  e8

With the held flag the groups in flight are skipped (Chongqing-PCS
interface, section Lane stop and restart), and seeds 1 to 8 of
``stop_restart`` pass with no frame ending in ``gmii_rx_er`` after any of
their clock stops. ``stop_restart`` with seed 4, which left port 11 out of
sync after a one-cycle ``lane_lock`` pulse, passes since the aligner
change. ``pauses`` failed only on the QSGMII stamps of two frames whose /S/
was in a paused pipeline (offsets up to 8.17 cycles), which the
specification now allows.

What is not covered
-------------------

- Scan shift. ``resets`` runs the bank in test mode with ``scan_en`` low,
  which reaches the scan input of every root clock mux and the test enable
  of the lane clock gates, but the shift through the chains is the
  separate scan flush script, and ``scan_en`` stays low in every run.
- A spliced frame that the stop flag lets through is seen only when it
  reaches its /T/ before an underrun or an error at the join ends it with
  ``gmii_rx_er``, and each run has one clock stop a lane. On release 1.4,
  seeds 1, 2, 4, 5 and 7 of ``stop_restart`` fail on a frame named as
  spliced or cut short, and seeds 3, 6 and 8 pass. Stops are aimed only
  at the /S/ of ports 1 to 3, and only restarts without a disparity error
  at the aimed port's join are aimed at.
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
  10,000 cycles. Deletions are checked only with the far ends of lanes 0
  and 3 1% fast, and the write side's own view of the fill is seen only
  through ``BUFFER_FILL`` and the latency.
- A line slip on a running lane, in release 1.0's testbench, where the
  bit position moves while ``lane_lock`` stays high. With idles only, the
  four ports of a lane send the same groups in the same words, and after a
  slip by some positions three slots decode valid groups at the old
  boundary. They stay in sync, so the aligner of release 1.0 never moves
  and the fourth port never syncs. The ECO's testbench has a run for it
  (see Release 1.1: line slip).
- A register reset within two cycles after the core side takes a request,
  and a core reset just as the core side acknowledges.
- The cycle of each insertion and deletion. It follows from the write and
  read sides' views of the fill, which lag the fill by pointer crossings
  that the specification doesn't give, so the testbench can't predict it.
  Insertion counts are bounded by the idles seen at GMII, and deletion
  counts are held from below by the /I2/ pairs removed between frames.
- Gate-level and routed netlists are run by the sign-off, not by the project
  scripts here.
- The stop and restart run on the routed netlist with random start states
  (R4's second half) is the sign-off's gate simulation of ``stop_restart``.

Release 1.3.1: slot map cleared on errors in two slots
-------------------------------------------------------

Release 1.3.1's testbench and model are the patch ``eco/slip_disparity_tb.patch``,
which ``make eco-source`` applies to a copy in ``build/eco/src``; ``tb/`` and
``model/`` stay release 1.3's. The run ``line_slip`` gains these checks:

- For every slip by whole code groups the testbench replays the four slots'
  decoders and synchronization machines from the words it sent, and predicts
  in which word each slot first errs or loses sync and in which word two slots
  err at once. Where they do, a frame that ends without ``gmii_rx_er`` at or
  after that word fails, as does a frame open at the slip that does not end
  with ``gmii_rx_er``, and a ``LANE_RX_STATUS`` read while port 0 is still in
  its frame must show the map cleared.
- 100 more slips by whole code groups, 25 a lane by 10, 20 and 30 bits in
  turn, half of them placed on a word where the prediction gives two erring
  slots and half where it gives one or none. The four ports of a lane start
  frames in the same word, so that frames of another port arrive whole where
  the map stays wrong. The run fails with fewer than 100 such slips or with
  one case missing.
- Single bit errors, one slot at a time and 24 to 48 words apart, and pairs
  in different slots 4 and 6 words apart, each turning a group into a code or
  disparity error with the running disparity unchanged. The map must stay
  valid and every frame arrive whole, with ``gmii_rx_er`` on the flipped byte
  alone. Pairs 0 to 3 words apart must clear the map, and every frame that
  starts before port 0's next /T/ is lost while those that start after its
  idle gap arrive whole.
- ``FIGURE slip_foreign_frames`` counts whole frames of another port over all
  slips.

The model fails a frame that matches nothing and has no final ``gmii_rx_er``
where the errors cleared the map, and keeps the old exception elsewhere. The
``errors`` and ``counters`` runs of release 1.3 put code errors into two or
more slots of a lane within four words, which now clears the map, so their
errors were moved into one slot at a time: the ports of a lane send their
frames in step with each port's error bursts 24 bytes after the previous
port's, symbol errors fall in bytes 10 to 20 of a frame, and the counters
run's code error lies in byte 90 plus 8 times the port's slot.

Not covered: the resumption of about 3,100 cycles after a slip followed by
payload whose code doesn't depend on the disparity, a single bit error that
makes a K28.5 in port 0's slot, bursts across two slots' groups, slips while
stopped or during autonegotiation after the new rule, and 10 and 100 Mb/s.
While the runs were changed, two faults of release 1.3 showed that no check
fails on, and both are listed in the README:

- At one alignment of a frame's /T/, the transmitter sends a frame that follows
  a gap of three bytes, which the specification and the model drop. The
  short-gap part of the ``errors`` run is placed at the other alignment, where
  both agree, so that case is not tested.
- A port's first frame that starts 11 to 17 words after port 0's frame ends,
  just after a new slot map, got ``gmii_rx_ts`` 0x00000000 in QSGMII mode (17
  stamps on release 1.3.1, 12 on release 1.3, in a draft of the new slips).
  The delivered slips start no frame but port 0's in that window, so the
  fault is not exercised.

Release 1.4: faults fixed at their cause
----------------------------------------

Release 1.4 folds release 1.3.1's testbench and model into ``tb/`` and
``model/``. Each fault that it fixes was first shown by a run that fails on
release 1.3.1's RTL (``runs/release_1_4.rst``), and the same runs pass on
release 1.4's. The runs gain these cases:

- ``errors``: port 13 at 1000 Mb/s sends a frame whose /T/ falls in an even
  or an odd position, then a frame after 0 to 4 bytes. ``speeds_stamps``
  sends the same gaps at 100 Mb/s (port 6) and 10 Mb/s (ports 2, 7, 8 and
  13). The model drops a frame by the parity of the previous /T/, and the
  transmit checker compares ``tx_word`` cycle by cycle and the counters.
- ``line_slip``: 28 slips steered to two erring slots, after each of which
  every port of the lane starts a frame 11 to 17 words after port 0's /T/,
  in QSGMII (lanes 0 and 3) and QUSGMII (lanes 1 and 2). Every QSGMII stamp
  is checked as it arrives, where release 1.3.1's bench checked only the
  spread of the offsets at the end.
- ``line_slip``: a slip by 10 bits while ports 1 to 3 send 1,300-byte frames
  of bytes whose code doesn't depend on the disparity and port 0 is idle, on
  lane 0, and the review's case with port 0's 1,522-byte frame starting
  about 1,150 words after the slip, on lane 3. Every port must resume within
  2,000 cycles.
- ``line_slip``: one bit error on every lane that turns D3.2 (positive) or
  D12.5 (negative) of port 0's frame into a valid K28.5, with all four ports
  inside frames. The map must read valid 8 and 40 words later and the other
  ports' frames arrive whole. Eight slips bring another port's idles or
  configuration sets into port 0's slot, and the map must read cleared 24
  words later.
- ``line_slip``: 32 slips 1 to 15 words before the /S/ of the port that then
  reaches port 0's slot, after a 12-byte gap, at both parities of that port.
  No whole frame of another port may be delivered, and from 2 words ahead the
  map must read cleared 8 words after the /S/.
- ``speeds_stamps``: each lane restarts while one port is inside a long frame
  (3,000 bytes at 1000 Mb/s, 300 at 100 Mb/s), so that its slot stays out of
  sync on a good boundary, and two neighbouring ports send frames of
  repeated bytes (0x68, 0x00, 0x55, 0xFF, 0x67, 0x77, the pairs 0x60/0x08
  and 0x61/0x17) or random bytes at 1000, 100 and 10 Mb/s and mixed.
  ``LANE_RX_STATUS`` is read every 16 cycles until that frame ends and must
  not change, and every frame of the ports in sync must arrive whole.

The slip replay of ``line_slip`` now follows the new map's re-seed and
parity, the K28.5 marks and the /S/ clear, and sets the map again after a
clear by errors at port 0's first K28.1 in a word in which at most one slot
errs. In ``run_error_clears`` port 0's frame is 600 bytes, so that it
outlasts a status read queued behind the other lanes' reads.

``tests/unit/lane_rx_faults`` drives the receive lane and its core side alone
in both formats (``make -C tests/unit/lane_rx_faults run``), and
``tests/unit/lane_tx_gaps`` the transmit port alone. Their figures on both
releases are in ``runs/release_1_4.rst``.

``tests/unit/lane_tx`` drives the lane's transmit side against a line model
of every code group (``tests/unit/lane_tx/run.sh``, seeds 1 to 3). Its last
case, ``start_errors``, sends frames whose first or second byte alone carries
``gmii_tx_er``, at 1000, 100 and 10 Mb/s in both formats, and runs alone with
``PLUSARGS=+start_errors``. The code group after /S/ must be /V/ when the
byte that /S/ replaces or the dropped first byte of an odd start carries the
error, the /S/ must keep its latency of 4 cycles at the port, and the frame
must count in ``tx_error_frames``. Each speed and format prints a
``START_ERRORS`` line. Release 1.4 sends data after the /S/ in all 601 such
frames of seed 1 at 1000 Mb/s, and passes at the lower speeds, where the
byte's later copies carry /V/.

``tests/unit/lane_status`` reads ``LANE_RX_STATUS`` in every cycle for
200,000 cycles while the boundary offset, the slot of port 0 and the locked
and valid bits change at random lane edges, a third of the moves between
offsets 7 and 8 (``make -C tests/unit/lane_status run``). It replaces the
synchronizer cell by a model whose first stage takes a change one cycle late
at random, each cell on its own draw, as a first stage that resolves slowly
does. Every read must return a value of bits 7:0 that the lane had in the
last 40 cycles, and the lane's last value once it holds still. Release 1.4
returns 11,812 values that the lane never had in 200,160 reads, 1,956 of
them with offsets 10 to 15. With the status crossed as one word none is
torn, and the oldest value read is 11 cycles behind the lane.

Three small benches check what the sign-off's surviving mutants showed to be
unchecked. Each runs with ``make -C tests/unit/NAME run``.

- ``an_timer`` drives one port's autonegotiation with a scripted partner at
  14 values of ``LINK_TIMER`` (every value of bits 1:0 at 16 to 19, 301 to
  304 and 4,097 to 4,100, the default 200,000 and the largest, 262,143). It
  restarts by request and by a loss of sync, and by the partner's word 0
  from idle detect. Word 0 after a restart, the acknowledge and idle detect
  must each last ``LINK_TIMER`` + 1 cycles, counted from the rising edge
  that enters the state. The timer loads on that edge and the state ends at
  the edge after the one that brings it to 0. 85 checks.
- ``lane_config`` sends 20,000 register requests to the lane registers
  alone, at random addresses among those of the register table and unused
  ones, and compares every read with a model of the table. It drives each
  request 1 ns after a rising edge, as the bank's registers do, and checks
  every configuration output 1 ns after each rising edge and 1 ns before the
  next. A write must change its register at the rising edge that ends the
  request cycle, and a restart bit must give a pulse of one cycle.
- ``lane_reset`` runs the whole partition with 1,000-byte frames on every
  port, so that ``stat_event`` carries ``tx_octets`` events in almost every
  cycle. It asserts ``core_rst_n`` 200 times, at random phases between two
  rising edges, and checks 0.1 ns later and before each edge of the reset
  that ``stat_event``, ``tx_word``, ``gmii_tx_ce``, ``gmii_rx_dv``,
  ``gmii_rx_er``, ``csr_ack`` and ``csr_rdata`` are 0. It reads
  ``LINK_TIMER`` in the first cycle after each reset ends and needs its
  reset value, and it needs ``tx_word`` at 0 in that cycle and the next.

The receive unit bench also slips the line where ``line_slip`` does not. In
``slip_100`` and ``slip_10`` every port runs frames of random bytes at the
lower speed, in ``slip_an`` one to four ports send configuration sets of
their own word while the others run frames, and in ``slip_stopped`` the line
slips while the lane is stopped by clearing ``run`` (the clock gated), by a
loss of lock (the clock stopped) or by a lane reset (the clock running).

.. list-table::
   :header-rows: 1

   * - Case
     - Slips
     - Resumption bound
   * - ``slip_100``, ``slip_10``
     - 16 each, by 10, 20, 30 and ten other bit counts, in the preamble,
       payload, end and gap of one port's frame, two of them in a frame of
       1,522 bytes
     - 20,000 and 200,000 cycles from the slip
   * - ``slip_an``
     - 16, at each of the eight groups of a /C1/ /C2/ pair
     - none stated, measured
   * - ``slip_stopped``
     - 12, with the stop in the preamble, payload, end or gap of a frame of up
       to 1,522 bytes
     - 2,000 cycles from the restart

A frame without ``gmii_rx_er`` must be one sent on its port, whole, or one of
the two exceptions of the byte rule. The lane counts as in sync again from
the first word after which every port stays in sync and the slot map stays
valid, and after a slip by whole code groups no sooner than the map leaves
port 0's old slot. Every frame sent from then on must arrive whole, and each
port must lose sync once or twice for each slip. The bounds at the lower
speeds take the 2,000 cycles of a slip at 1000 Mb/s ten and a hundred times,
as the wait for a port's next idle gap grows (Chongqing-PCS interface,
section Line slip). In ``slip_an`` the configuration words that a port takes
after the sync must be its own partner's. In ``slip_stopped`` the stop flag
must rise within 16 cycles of the last lane edge, and while it is set no new
byte is delivered, an open frame ends with ``gmii_rx_er`` and no receive
event but the cut frame's is counted. Each case prints a ``SLIPS`` line with
its slips, worst resumption, frames checked and misses.

``slip_an_links`` runs review row W11 and is run by name, because it fails
on release 1.6's RTL (``make -C tests/unit/lane_rx_faults run
TESTS=slip_an_links``). The bench then runs Clause 37 autonegotiation on
each port from the words that the read side takes, with a link timer of
300 cycles. Every port first completes on its partner's word, which the far
ends send with the acknowledge bit. Each of 16 trials then slips the line,
as ``slip_an`` does, while one to three ports renegotiate and the others
hold their links. A far end that holds its link sends frames and idles only
and doesn't answer a restart, as one with autonegotiation off does. No port
may ever be complete on another port's word. Every slip takes every port
out of sync, so every held link restarts (35 restarts on 34 held links in
QSGMII format). In QSGMII format port 3 completes on port 1's word after
the 20-bit slip of trial 10. With ``+trials=64`` each format gives one such
completion in 64 slips, and 116 of the 120 renegotiating ports end the
trial complete on their own word.

Four cases restart the lane inside frames while ports 1 and 2 repeat bytes
that form false commas across their slots, and each prints a ``FALSE`` line.
In ``false_idle`` they send 8 to 12 bytes of one of five of the 95 pairs
that form K28.1 and a D24 group (0x63 and 0x28 among them) just after the
restart. The pattern must never set the slot map or show a port in sync, and
no port may deliver a byte or count an error, a loss of sync or a false
carrier before the map is set again at the lane's own boundary. The boundary
and the map must come back in port 0's gap, the first of the lane after the
pattern, and every frame sent after it must arrive whole. In
``false_comma_restart`` they send 880 bytes of 0x60 and 0x08 across the
restart and port 0's gap, which a frame of 1,514 bytes follows, and the
restart bound of 2,000 cycles applies. Both cases use a lane reset.

``false_comma_pairs`` drops ``lane_lock`` for 100 cycles 24 times and brings
the CDR back at a random bit. In the first twelve restarts ports 1 and 2
send frames of 1,500 bytes with 12-byte gaps, in which every byte after a
four-byte tag is 0x6D on port 1 and 0x48 on port 2, and ports 0 and 3 send
frames of 946 bytes. These restarts are spread over the pattern's period. The other
twelve draw a pair from the 390 that form a comma within every two words
(see Chongqing-PCS interface, section Alignment and slot map) and use random
frame lengths. Each restart must resume within 2,000 cycles, with every
frame sent from then on delivered whole, no other frame without
``gmii_rx_er`` and no byte delivered before the map is set at the line's own
boundary and slot. The case prints the worst resumption, the restarts over
the bound and those in which a slot was in sync at a false boundary.

``false_comma_speeds`` sends the traffic of the first twelve restarts of
``false_comma_pairs`` (0x6D and 0x48 in frames of 1,500 bytes on ports 1 and
2, frames of 946 bytes on ports 0 and 3) with ports 1 and 2 at 100 Mb/s and
then at 10 Mb/s, while ports 0 and 3 stay at 1000 Mb/s. Run it alone with
``make -C tests/unit/lane_rx_faults run TESTS=false_comma_speeds``. At each
speed ``lane_lock`` falls for 100 cycles at eight phases spread over the
pattern's frame, and the CDR comes back at a random bit. Every frame of
every port that starts 2,000 cycles or more after the restart must arrive
whole, each port must have such a frame, and no byte may be delivered before
the map is set at the line's own boundary and slot. The case prints, for
each speed, when ports 0 and 3 deliver their first whole frame after each
restart and the restarts that lose a frame.

.. list-table:: Restarts under repeated byte pairs, release 1.5's RTL and the sync rule of review row W1
   :header-rows: 1

   * - Case
     - Release 1.5
     - With the sync rule
   * - ``false_comma_pairs``, QSGMII / QUSGMII
     - 7 of 24 over the bound, worst 2,745 / 2,992 cycles, a slot in sync at
       a false boundary in 18
     - none over, worst 1,476 cycles, no slot in sync at a false boundary
   * - ``false_comma_speeds``, 100 Mb/s
     - 7 of 8 restarts lose frames (112 of 266), first whole frame of ports
       0 and 3 up to 15,158 cycles after the restart
     - no frame lost, first whole frame at most 1,912 cycles after it
   * - ``false_comma_speeds``, 10 Mb/s
     - 7 of 8 restarts lose frames (1,084 of 2,534), first whole frame up to
       133,566 cycles after the restart
     - no frame lost, first whole frame at most 1,801 cycles after it
   * - ``false_idle``
     - map set on the pattern in 19 of 25 restarts, a port shown in sync in 19
     - never

Both formats give the same figures for ``false_comma_speeds`` and
``false_idle``. ``false_comma_restart`` resumes after at most 822 cycles on
both RTLs.

``comma_age`` resets the lane 360 times and then puts single commas, of both
polarities in turn, at one bit position of a line of alternating bits (each
of the 40 positions of the lane word in turn, since each has its own count),
with gaps of 2 to 6 words. Before the first lock, ten commas 5 or 6 words apart, or pairs
2 or 4 words apart with gaps of 6 or 5 between the pairs, must never move the
boundary, while a run of three with gaps of at most four words must move it
to that position on the run's third comma, 4 words later at the pins, and
the case prints an ``AGE`` line. With the comma count's ageing stuck at 0
(the restart on ``comma_age[p] == 2'd3`` removed), a mutant that the bank's
testbench leaves alive, all 160 spread trials move and 80 of the 200 runs
move early, 240 errors in each format. With bit 0 of position 12's count
inverted in its update, a survivor of release 1.6's bank draw, runs at that
position move on their second comma, 7 errors in each format.

``clock_stop_splice`` stops the lane clock low for 100 cycles without a
reset, as a CDR with ``lane_lock`` high may do, 1 to 6 lane edges after the
capture of a word that holds one port's /S/. Its 24 stops take each pair of
port and edge count once. Every port sends frames of 200 to 600 bytes with
gaps of 12 to 20 bytes, the far end's words of the stop never reach the pins,
and the clock restarts at a random phase with the same alignment. A frame
without ``gmii_rx_er`` must be one sent on its port, whole, and the stop rules
of ``slip_stopped`` apply. The flag must rise within 16 cycles of the last
lane edge and clear after the restart, and from a frame that starts within
2,000 cycles of the restart every frame of every port must arrive whole. Two
``CLOCKSTOP`` lines give the spliced frames, the false carriers counted and
the flag and resumption figures. On release 1.4's RTL 6 of the stops deliver
a spliced frame in each format (301 bytes on port 1 in stop 9, beginning 55
55 55 55 55 ab 51 6c 29) and 2 false carriers are counted. With the fix there
are none, and the flag clears 14 to 15 cycles after the restart.

Three mutants of the sign-off's draws in logic that release 1.4 added survive
the bank's testbench, and the unit bench catches each of them in both formats:

- ``slot_misaligned`` counting errors of slots in sync instead of slots out of
  sync (the bank's draw). In ``speeds_stamps`` the boundary holds flip a bit
  every 6 cycles in a port in sync at 1000 Mb/s, 132 and 110 flips on lanes 1
  and 2, and the mutant still holds the boundary there: the one error between
  two counted fires meets fires at several offsets, which restart the count.
  ``comma_hold`` sends 0x60 and 0x08 repeated on two ports, takes a third out
  of sync with four code errors and gives the fourth 63 single errors 5 or 6
  words apart: the boundary holds on the RTL and moves twice on the mutant in
  each of its four trials. ``idle_slip`` catches it too.
- ``slot_misaligned`` stuck at 0, so that no fire counts toward a slip (the
  partition's draw). ``idle_slip`` slips by 36, 4, 33, 7, 39, 1, 31 and 9 bits
  while every port sends idles. After a slip of 36 bits three slots stay in
  sync at the old boundary, and the RTL moves after 18 words with every port
  in sync after 27; the mutant never moves.
- The seeding condition of ``disparity_known`` inverted, so that a group that
  is neither a comma nor valid at only one disparity seeds the disparity (the
  partition's draw). ``w2``, ``w2late`` and ``burst_reset`` fail on it, the
  first two with the map set for good only 2,531 and 2,681 words after the
  slip.

One more survivor of the bank's draw lies in logic that release 1.4 changed
the use of: the stamp queue's ``!empty`` stuck at 1 in ``take``. The other
survivors are of kinds argued above for earlier releases (the comma count's
age, the read pointer's Gray decoding, the link timer's reload, the
configuration gate's clock, and ``stat_event`` without reset). Section
Survivors of release 1.6's draws gives the unit bench runs of those that
remain.

Not covered, or covered only in part:

- No run of the bank's testbench puts ``gmii_tx_er`` on the first two bytes
  of a frame, so the /V/ after /S/ runs only in the transmit unit bench's
  ``start_errors`` case. The crossing of ``LANE_RX_STATUS`` is shown torn and
  whole only in ``tests/unit/lane_status``, because the bank's testbench
  models no synchronizer that resolves late.
- The review's case X4, a frame whose first byte arrives just after
  configuration sets stop, runs only in the transmit unit test
  ``tests/unit/an_tx_stop`` (every stop group, first byte 6 cycles before to
  16 after, 1000 and 100 Mb/s). The model does not apply the rule, and no run
  of the bank's testbench sends such a frame.
- Of the 30 pairs of distance (1 to 15 words) and parity that the X1 slips
  aim at, 24 are reached, because each slip's parity follows the lane's
  current shift.
- The review's late W2 case fails release 1.3.1 in the unit bench in 2 of 12
  slips, and the bank's single slip of that kind passes there, so only the
  unit bench shows that fault on release 1.3.1.
- A bit error in port 0's K28.1 just before its /S/ is run only in the unit
  bench (``marker_flip``), and so is a K28.5 in place of one of port 0's two
  last configuration data groups before a /S/ that directly follows the set
  (``config_flip``, 16 trials, the far end's running disparity unchanged as
  after one bit error in a balanced group). In place of the word's low byte,
  with an unbalanced high byte (0xD8), the /S/ rule clears the map in 4 of 4
  trials. With a balanced high byte (0x4B) the /S/ decodes as a disparity
  error, and in place of the high byte, at an odd position, the K28.5 takes
  port 0 out of sync. The map stays in those 12 trials. Port 0's frame is
  lost in all 16, every frame without ``gmii_rx_er`` is one sent on its
  port, and the lane is back.
- Slips at 10 and 100 Mb/s, during configuration sets and while the lane is
  stopped run only in the receive unit bench, without the transmit side,
  the other lanes or autonegotiation itself. Its stops run at 1000 Mb/s
  only.
- The older unit bench ``tests/unit/lane_rx`` failed 12 of its checks on
  release 1.3.1 and 14 on release 1.4 before X7's fix. Ten were faults of the
  bench (it expected the map valid after errors in two slots, read past its
  streams in the runs with resets, and took the seeding group as a checked
  one), and it now models the slot map word by word. The other four were the
  fault X7 (relock at shift 7), which the slot map fix mends. It passes on
  release 1.4's RTL (``runs/release_1_4.rst``).
- The slip replay of the bank's testbench steps its slots out of
  COMMA_DETECT_1 to COMMA_DETECT_3 on any valid data group, as figure 36-9
  does, so it does not check the rule that only an idle's or a
  configuration set's data group counts there. Restarts under repeated byte
  pairs run only in the receive unit bench.
- The slips during configuration sets show that a port still in sync can
  take another port's configuration word up to three times before the slot
  map moves (``slip_an``, QUSGMII), which a Clause 37 receiver counts as an
  ability match. The bench has no autonegotiation block, so the effect on
  autonegotiation is not run. The specification states no bound for a slip
  during configuration sets, and none for slips at 10 and 100 Mb/s beyond
  the wait for the next idle gap.
- The twelve runs take about 63 s of simulator time, against the aim of
  40 s.

Idle insertion and errors in dropped copies
-------------------------------------------

Two cases of ``tests/unit/lane_rx_faults`` cover the read side's idle
insertion and the error counts at the lower speeds. Run them with
``make -C tests/unit/lane_rx_faults run TESTS="pause_gaps copy_errors"``.

In ``pause_gaps`` the lane clock runs at the core clock's rate, and port 0
sends frames of 500 code groups, each followed by /T/, /R/ and one to three
idles. About 250 groups into every frame the lane clock misses 3, 4 or 5
rising edges. Each setting runs 48 frames, and every frame must arrive
whole, with no cut frame counted and no stop flag.

In ``copy_errors`` every port sends 30-byte frames at 100 Mb/s and then at
10 Mb/s, 12 rounds at each speed. One byte of each frame has a code error,
or its group from the column of the other running disparity, in some of its
copies. In eight rounds that is one copy (any of 0 to 9, or 0 to 99), and in
the other four it is 2 to 4 copies at 100 Mb/s and 2 to 22 at 10 Mb/s, with
copy 0 among them in one round. The ports err five bytes apart, so that no
two slots err in the same word. For each port the code and disparity error
events must equal the errors sent, a frame must end with ``gmii_rx_er``
exactly when its kept copy errs, and no port may lose sync.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4
     - With the fixes
   * - ``pause_gaps``, 3, 4 and 5 missed edges, one idle
     - 44, 46 and 47 of 48 frames cut
     - 48 of 48 whole
   * - ``pause_gaps``, 5 missed edges, two idles
     - 46 of 48 frames cut
     - 48 of 48 whole
   * - ``pause_gaps``, 5 missed edges, three idles
     - 48 of 48 whole
     - 48 of 48 whole
   * - ``copy_errors``, port 0 at 100 Mb/s
     - 1 of 12 code and 1 of 7 disparity errors counted
     - all counted
   * - ``copy_errors``, port 0 at 10 Mb/s
     - 1 of 31 code and 1 of 8 disparity errors counted
     - all counted

Both formats give the same figures.

``copy_errors_full`` runs review row W2 and fills the write side's hold of
31 errors. Each port in turn sends a 30-byte frame at 100 Mb/s and then at
10 Mb/s, twice at each, with a code error in every fifth group of bytes 12
to 19, never in a kept copy, which keeps the port in sync. That is 2 errors
a byte at 100 Mb/s, where every one must be counted, and 20 at 10 Mb/s,
where the hold drains one an entry and the count may fall short. Every
frame must arrive whole, with no error frame and no loss of sync. On
release 1.6's RTL each port counts 32 of 32 at 100 Mb/s and 76 of 320 at
10 Mb/s, in both formats.

``copy_comma`` runs review row W8 at the same speeds, 8 rounds at each. In
each round every port sends a 30-byte frame with a K28.5 in place of one
copy of one byte, never the kept one, and then a clean frame. The copy is
1, 2, 3, 5, the last, the one before it, or one of the two in the middle,
so 5 of each port's 8 commas fall at odd positions. The specification gives
the outcome: the frame ends with ``gmii_rx_er`` and counts as an error
frame and not a cut one, the rest of it is one false carrier after a comma
at an even position, and a comma at an odd position takes the slot out of
sync until the next idle gap. Every clean frame must arrive whole. On
release 1.6's RTL every port of both formats gives 8 error frames, 3 false
carriers and 5 losses of sync at each speed, and no frame with the comma
arrives whole. On release 1.5's RTL the 3 frames with the comma at an even
position arrive whole.

Parity change after a slip
--------------------------

Two cases of ``tests/unit/lane_rx_faults`` cover the slot map's parity rule
(Chongqing-PCS interface, section Alignment and slot map). Run them with
``make -C tests/unit/lane_rx_faults run TESTS="parity_slip word_loss"``.

In ``parity_slip`` the line slips by 20 bits 16 times while ports 0 and 2
are inside 1,000-byte frames and ports 1 and 3 end a short frame and then
send six 64-byte frames behind 12-group gaps. Port 3's groups reach their
new slot a word late, so its idles fall there at the other parity, while
port 1's keep theirs. No whole frame of another port may be delivered, and
the map must read cleared before the /S/ that follows port 3's first gap.
In ``word_loss`` the line loses 1, 3 or 5 whole words 16 times while every
port is inside a frame, and the map must not be cleared other than by
errors in two slots.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5
     - With the parity rule
   * - ``parity_slip``
     - 72 whole frames of another port in the 6 slips that errors in two
       slots do not clear
     - none, the map cleared 41 to 49 words after the slip
   * - ``word_loss``
     - no other clear, 11 of 16 cleared by errors in two slots
     - the same

A parity rule without the second slot's comma cleared the map in 8 of the
16 losses of ``word_loss``. Both formats give the same figures.

``parity_slip_odd`` runs ``parity_slip`` with port 3's idles at the odd
parity, or those of the port that ``+odd_port=N`` names. Whatever parities
the ports run at, a slip by 10, 20 or 30 bits changes the parity of one,
two or three slots. The four slots' changes add up to the number of slots
that take their groups from the next word, which is odd at 10 and 30 bits.
At 20 bits slots 0 and 2 trade ports, one of them across a word boundary,
so the two always differ, as do slots 1 and 3. On
release 1.6's RTL every one of the 16 slips clears the map before the /S/
after port 3's first gap, and no whole frame of another port arrives, with
port 3 at the odd parity (10 clears by errors in two slots, both formats)
and with ports 0, 1 and 2 (14, 12 and 12, QSGMII format).

``word_loss_unsynced`` runs the first case of review row W9. The line loses
1, 3 or 5 whole words 12 times while port 1, 2 or 3 is out of sync, after
four code errors in a row inside a 100-byte frame, and the other ports are
inside frames of 400 to 500 bytes. That port syncs again in its next gap,
before the others end their frames. The case counts the clears, and needs
the lane in sync with the map set 2,500 words after each loss. Every frame
without ``gmii_rx_er`` must be one sent on its port, except one frame open
at the loss on each port, which can lose the words as after a slip. On
release 1.6's RTL the map is cleared after all 12 losses, in 8 by errors in
two slots as in ``word_loss`` and in 4 by the parity rule alone. 6 frames
open at a loss arrive without ``gmii_rx_er`` and short of the lost words.
Both formats give the same figures.

``word_loss_comma`` runs the second case of row W9. The line loses 1, 3 or
5 whole words while every port is inside a frame. Port 2's frame ends soon
after, so that its idles at the other parity start an acquisition and the
lane holds a change, while port 1 is still inside a frame of 600 bytes and
checked at its old parity. A K28.5 then takes the place of one group of
port 1's frame, 12 or 13 groups after port 2's frame ends, in turn. The case
counts the clears that no error burst, stray K28.5 or move explains, and
needs the lane back 2,500 words after each loss. With ``+trials=48``, in
both formats, every one of the 24 trials at 12 groups has an error burst.
At 13 groups 20 have one, and the parity rule clears the map in each of
the other 4. The default run of 12 trials has one such clear.

Autonegotiation restarts inside frames
--------------------------------------

Three cases of the lane core bench (``tests/unit/lane_core``) and one of the
transmit stop bench (``tests/unit/an_tx_stop``) cover restarts of
autonegotiation inside frames. In the lane core cases the port writers take
code groups from a far end on port 0 in place of the bench's writer model,
so the write side, the reader and autonegotiation run together. The far end
negotiates as in Clause 37 with a link timer of 300 to 800 cycles, against
a ``LINK_TIMER`` of 300. It sends frames of 20 to 80 bytes (12 to 20 at
10 Mb/s) with every byte repeated at 10 and 100 Mb/s, and gaps of 12 to 16
bytes. Each trial queues three frames and acts at a random byte of the
second. Both ends must then complete within 200,000 cycles, and every later
frame must arrive whole.

- ``local_restart`` runs 12 trials at 100 Mb/s and 12 at 10 Mb/s. Software
  writes ``PORT_CONFIG`` = 0xC as the far end sends the first copy of the
  chosen byte, and the far end restarts once that frame has ended. The frame
  must end with ``gmii_rx_er`` after a run of its first bytes, and count in
  ``rx_cut_frames``.
- ``partner_restart`` runs at the same speeds. The far end leaves the frame
  at the next even position for configuration sets, word 0 first, with no
  /T/. The frame must end with ``gmii_rx_er`` after a run of its first bytes,
  and count in ``rx_error_frames``.
- ``partner_restart_down`` runs 12 trials from 1000 Mb/s. The far end leaves
  the frame in the same way and renegotiates 100 and 10 Mb/s in turn, and
  returns to 1000 Mb/s from idle before the next trial.

At the end of each case ``rx_frames``, ``rx_error_frames``,
``rx_cut_frames`` and ``rx_octets`` must match the frames seen, with no false
carrier, code error or loss of sync. ``tests/unit/lane_core/run.sh`` runs
the cases after its four sequence runs, and ``CASES`` picks some of them (an
empty list skips them). You can also run the bench's binary with
``+case=NAME``.

The transmit case sends a 32-byte frame at 100 Mb/s on each port, 8 times,
and moves the port to 1000 Mb/s with the configuration request 3 to 24 bytes
into it, as a restart of autonegotiation does. Every byte of the frame must
be sampled 10 cycles after the one before, and the sets must follow its /T/
and /R/.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5
     - With the fixes
   * - ``local_restart``
     - 5 of 24 open frames delivered with their copies as bytes and without
       ``gmii_rx_er`` (a 48-byte frame at 100 Mb/s as 477 bytes, a 14-byte
       frame at 10 Mb/s as 1,396 bytes)
     - 24 of 24 cut, no false carrier
   * - ``partner_restart``
     - neither end completes within 200,000 cycles after the first restart
     - 24 of 24 complete, the slowest after 2,398 cycles
   * - ``partner_restart_down``
     - the first frame after the renegotiation lost without ``gmii_rx_er`` in
       12 of 12 trials, with 12 false carriers
     - none lost, the slowest completion after 2,276 cycles
   * - ``tests/unit/an_tx_stop``, restart inside 100 Mb/s frames
     - 32 of 32 trials wrong, up to 29 of 31 bytes taken one a cycle
     - 32 of 32 right

On release 1.5 the 5 local restarts that failed came at byte 0 or 1, while
the frame's /S/ was still in the buffer. The later ones already ended with
``gmii_rx_er``, by an underrun, because the reader drained the buffer at
1000 Mb/s before the write side changed speed. With the fixes the write
side's mark cuts such a frame, and a bench with the mark taken out fails the
same 5 trials.

A fourth case, ``early_partner``, runs review row W7. Its far end's link
timer of 300 to 800 cycles runs against a ``LINK_TIMER`` of 3,000, and in
idle detect the far end also waits for this end's idles, as Clause 37's
idle match does. The far end therefore completes first and sends frames
while this end waits in idle detect. The case negotiates 4 times at
100 Mb/s and 4 times at 10 Mb/s, each from a local restart on an idle line
with 16 frames queued at the far end. A frame that starts before this end
completes, or within 20 cycles after, may be dropped, arrive whole or end
with ``gmii_rx_er`` after a run of its bytes, and a copy delivered as a byte
fails the case. Every later frame must arrive whole, and the counters must
match.

.. list-table::
   :header-rows: 1

   * - ``early_partner``
     - Release 1.6
     - Release 1.7
   * - frames started in the far end's lead (4 to 7 at 100 Mb/s, 1 or 2 at
       10 Mb/s)
     - 29
     - 29
   * - delivered with every copy as a byte
     - 22
     - 0
   * - cut after a run of copies
     - 7
     - 0
   * - dropped
     - 0
     - 29
   * - verdict
     - FAIL (29 errors)
     - PASS

A fifth case, ``early_buffered``, aims one frame of such a far end at this
end's completion, from 31 cycles before it to 14 after, 8 times at 100 Mb/s
and 8 times at 10 Mb/s, so that some /S/ are written before completion and
read after it. The bench counts the marked /S/ entries that the reader takes
after completion, and the case fails when there are none. On release 1.6's
RTL 7 of the 16 frames arrive with their copies as bytes and 4 are cut. On
release 1.7's RTL the 11 aimed up to 1 cycle before completion are dropped,
the 5 aimed 2 to 14 cycles after arrive whole, and 8 marked /S/ are read
after completion.

The bank's testbench runs no restart inside a frame. A far end that
completes first at 1000 Mb/s is not run.

Far ends that complete first at the pins
----------------------------------------

The testbench's test ``autoneg_early`` runs review row W7 at the bank's
pins. Every port runs autonegotiation twice. Each round draws a
``LINK_TIMER`` of 1,500 to 3,000 cycles for each lane and a link timer of
300 to 800 cycles for each far end, which offers 10 or 100 Mb/s (two ports of
each on every lane, lanes 0 and 1 in different formats). The first round
restarts from this end and the second from either end. A far end holds its
frames until its own link and then sends frames of 8 to 40 bytes after the
SFD with gaps of 12 to 16 bytes. The bench reads each port's
``PORT_STATUS`` from 200 cycles before its link timer runs out and brackets
the completion between the last read of 0 and the first read of 1. A frame
whose /S/ reaches the west pins more than 16 cycles before the bracket must
be dropped, one more than 16 cycles after it must arrive whole and in order,
and one between may do either. A frame delivered with its copies as bytes
fails the test wherever it falls, as it does in every other test, because
the receive checker looks for such copies in every frame that matches
nothing. Six receive counters are checked after each round and all 512 at
the end.

The sign-off's bench holds twelve runs at most, so ``make
check-autoneg-early`` runs the test in the four-state simulator at seeds 1,
2 and 3, in ``make signoff`` and in CI. ``make check-autoneg-early-bad`` runs
it with the write side's mark taken off the /S/ and must see it fail on
frames with their copies as bytes.

.. list-table:: ``autoneg_early`` in the four-state simulator
   :header-rows: 1

   * - Seed
     - Frames started before completion (near the bracket)
     - Dropped / whole / as copies / cut
     - Later frames whole
   * - 1, release 1.6's write side
     - 109 (6)
     - 0 / 4 / 87 / 18
     - 122 of 122
   * - 1
     - 109 (6)
     - 105 / 4 / 0 / 0
     - 122 of 122
   * - 2
     - 103 (2)
     - 103 / 0 / 0 / 0
     - 117 of 117
   * - 3
     - 103 (3)
     - 100 / 3 / 0 / 0
     - 125 of 125

The first row is the check's bad case. On release 1.6's whole RTL (commit
51ed9ed) seed 1 gave 104 frames before completion in Verilator, 77 of them
with their copies as bytes and 26 cut. Seeds 1 to 3 also pass in Verilator.
Of seeds 4 to 20 in Verilator, seeds 6, 7 and 9 fail on the bench's receive
latency limit at 10 Mb/s (142.6 to 148.7 cycles against 142.0), because
that limit, 42 cycles and one byte time, leaves out the reader's 16-cycle
start margin at 10 Mb/s. No other check fails at those seeds. The test
brackets completion within 63 to 205 cycles, so 2 to 6 frames of a run fall
in the window where either outcome is allowed. No frame is open at a
restart, because the far ends send idles first, and the speeds do not
change between the rounds.

Survivors of release 1.6's draws
--------------------------------

The sign-off's draws on release 1.6's build leave 4 of 30 mutants (4 of 20
in control logic) in the partition and 3 of 30 (2 of 20) in the bank.
``tests/unit/lane_rx_faults/survivors.sh`` applies each to a copy of
release 1.6's RTL and runs a unit bench on it: the receive fault bench in
both formats, or ``an_timer``, ``lane_config`` or ``lane_reset`` for the
three mutants outside the receive path. The script can also run the lane
core bench (``tests/unit/lane_core``), which catches none of those three. An edit is applied to every instance of
its module, where the draw changed one instance or one bit, and the script
stops if an edit does not change its file. Run it with
``bash tests/unit/lane_rx_faults/survivors.sh [NAME...]``; it writes
``build/unit/survivors/``. It is not part of CI. With a sed expression that
matched nothing it printed ``ERROR, the edit did not apply`` and failed.

.. list-table:: Hand runs of the survivors, release 1.6's RTL
   :header-rows: 1

   * - Survivor (draw)
     - Script name
     - Result
   * - held copy code error count, bit 2 of the increment inverted (partition)
     - ``code_held_bit2``
     - caught by ``copy_errors``, both formats
   * - held copy disparity error count, ``~write`` stuck at 1 (bank)
     - ``disparity_held_write``
     - caught by ``copy_errors``, both formats
   * - ``slot_misaligned``, ``~slot_groups[13 * s + 12]`` stuck at 0
       (partition)
     - ``misaligned_stuck0``
     - caught by ``idle_slip``, ``slip_100``, ``slip_10``, ``slip_an``,
       ``slip_stopped``, the four false comma cases and ``relock_bound``
   * - ``slot_misaligned``, the same term inverted (bank)
     - ``misaligned_inverted``
     - caught by ``comma_hold``, ``idle_slip``, the slip and false comma
       cases and ``relock_bound``
   * - seeding condition of ``disparity_known`` inverted (partition)
     - ``disparity_known_inverted``
     - caught by ``w2``, ``w2late`` and ``burst_reset``, both formats
   * - comma count's ageing, ``comma_age[p] == 2'd3`` stuck at 0 (partition,
       two draws)
     - ``comma_age_stuck0``
     - caught by ``comma_age``, both formats
   * - one position's comma count, bit 0 inverted in its update (bank)
     - ``comma_count12_inverted``
     - caught by ``comma_age``, both formats, once the case covers all 40
       bit positions (it covered 4 before, and the mutant was not caught)
   * - stamp shift condition stuck at 1 (partition)
     - ``stamp_shift_stuck1``
     - caught in every case, by the assertion ``a_stamp_gate``
   * - stamp queue's ``!empty`` stuck at 1 in ``take`` (bank)
     - ``stamp_take_not_empty``
     - caught by ``slip_stopped`` in QSGMII format: frames of port 3 then
       carry stamp 0
   * - link timer's reload, bit 1 inverted (bank)
     - ``link_timer_bit1``
     - caught by ``an_timer``: the acknowledge and idle detect last 2 cycles
       more or less than ``LINK_TIMER`` + 1, by bit 1 of the value
   * - configuration gate's clock inverted (partition)
     - ``config_gate_clock``
     - caught by ``lane_config``: written registers change at the falling
       edge inside the request cycle, and the check 1 ns before the rising
       edge sees them
   * - ``stat_event`` never reset (partition)
     - ``stat_event_no_reset``
     - caught by ``lane_reset``: the events out at the assertion stay until
       the next rising edge, in 199 of the 200 resets

The lane core bench does not tell the first two from the correct design.
Its far ends use link timers of 300 to 800 cycles and check only
that autonegotiation completes, and its register accesses are read back
cycles after the write. The inverted gate clock loads the registers half a
cycle early, before any reader in the partition samples them, so only a
check of the outputs between the edges tells it apart in zero-delay
simulation. Two-state simulation starts ``stat_event`` at 0, and the
register takes its input at the first edge of a reset, so the missing reset
shows only between the assertion and that edge.

The stamp queue's ``!empty`` is reached after a stop. The stop flag flushes
the queue, and while it is set the reader follows the write pointer that it
has seen, which lags the writes by more than the stamp's toggle does. A /S/
written in the last few cycles before the flag clears is therefore read
after the restart, although the flag flushed its push, and its pop meets an
empty queue. The flushed push still wrote its stamp into slot 0, which the
empty queue presents, so the frame carries its own stamp. With the mutant
the pop takes from the empty queue, the count wraps, and later frames carry
stamp 0. A probe of ``clock_stop_splice`` with 12 simulator seeds and up to
66 stops each, on an instrumented copy of the RTL that printed each pop on
an empty queue, found 14 such pops, 8 of them starting a frame; every stamp
checked stayed within 7.50 to 8.50 cycles of its /S/, and the first frame
of port 0 after the first such pop had 7.54. ``slip_stopped`` has one such
pop in each format. The stamp is right only while at most one flushed push
of a port lands in that window, which holds because a frame is at least 64
bytes long; no proof covers it.

