Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below
was shown with a failing case. A second review of the plan, also by reading
only, added cases C1 to C6. The table gives each case, its severity, the fix
that the plan now carries and the test or run that covers it. Runs of the
testbench are named by their ``+test`` argument (see
``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A burst of invalid code groups gives one symbol-error event a cycle
       on each port of a bank. A 4-bit accumulator holds 15 events, but the
       sweep returns only every 256 cycles or more. Back-to-back fragments
       ask for more octet adds than a bank has slots.
     - high
     - Three counter classes with their own accumulator widths: fast
       (9 bits), fragment (6 bits) and frame (``ACC_WIDTH``). The sweep
       visits every entry exactly every 256 cycles and register accesses use
       the visit, so no slot is ever taken away. The plan shows the sum for
       each class.
     - ``errors`` (symbol-error burst on all eight ports of a bank,
       back-to-back fragments, every counter against the model); unit test
       of the counter bank; overflow assertions in the RTL
   * - R2
     - A software lane reset or a one-cycle ``lane_lock`` low in mid-frame.
       The heartbeat keeps counting, no stop is flagged, and the reader
       splices the frame to later bytes with no error.
     - high
     - The heartbeat counts only while the datapath is out of reset, and the
       datapath reset is held at least 16 lane cycles, so every lane reset is
       seen as a stop.
     - ``stop_restart``, ``resets`` (the cut frame ends with
       ``gmii_rx_er``, nothing spurious follows)
   * - R3
     - A port at the low fill mark is stopped mid-frame. Writes end up to
       19 cycles before the flag, and the reader empties the buffer inside
       the frame.
     - medium
     - The reader never reads at or past the synchronized write pointer.
       Reaching it inside a frame ends the frame with ``gmii_rx_er`` and
       the port restarts from the next frame.
     - ``stop_restart`` at both ppm extremes
   * - R4
     - The lane reset asserts while the gated clock still runs. The write
       enable falls at a random phase and the Gray pointer can jump.
     - high
     - Write pointer, write enables and heartbeat are never cleared by the
       datapath reset. They stop on the synchronized reset or freeze with the
       clock. A software stop closes the gate before the reset asserts.
     - ``stop_restart`` on RTL and on the routed netlist from random start
       states; assertion that the committed pointer moves by at most one
   * - R5
     - Pointer and heartbeat flops were released by the core reset on
       ``core_clk``, at an arbitrary lane phase.
     - medium
     - A lane pointer reset, asserted by the core reset alone and released
       by its own synchronizer on the lane clock.
     - sign-off crossings and recovery and removal slack at both corners;
       ``resets`` (core reset alone in mid-traffic)
   * - R6
     - The counter memories are never cleared, so a read in the first cycle
       after reset returns the power-up word.
     - medium
     - An initial sweep after the core reset writes every entry from its
       accumulator alone. Counter accesses wait until it ends.
     - ``resets`` (counter read in the first cycle after the core reset) on
       RTL and on both netlists from random starts
   * - R7
     - ``reg_rst_n`` pulses during a counter read, and the old acknowledge
       answers a new request.
     - medium
     - The core half holds a busy level until its acknowledge falls, and the
       register half takes no request after its reset until that level is
       low. A cut request may or may not take effect.
     - ``resets`` (``reg_rst_n`` during a counter read, then a read in the
       first cycle after it ends)
   * - R8
     - Ports at +100 and -100 ppm sit at different fill levels, and a stamp
       taken after the buffer differs by the fill.
     - medium
     - The QSGMII stamp is the ``tod`` at which the frame's /S/ was written,
       through a start-of-frame toggle, so its offset from the west pin is
       fixed within one cycle.
     - ``speeds_stamps`` at both ppm extremes
   * - R9
     - A gate stop reset the slot map, which then waited behind a
       1,518-byte frame on port 0, and resumption took over 3,000 cycles.
     - medium
     - A gate stop keeps the boundary and the slot map. Resumption is
       defined per port, and the bound holds for 1,522-byte frames after a
       loss of lock (see C3).
     - ``stop_restart`` with maximum-length frames and both kinds of stop
   * - R10
     - At a boundary offset of 3 the aligned word needs bits of the next
       word, which made eight stages to the buffer write.
     - medium
     - The shifter takes the next word straight from the pins, after their
       hold delay, so the aligned word is complete at the second stage.
     - ``latency`` at every bit offset; ``tests/latency``; placed timing of
       the pin-to-shifter path at the slow corner
   * - R11
     - The rotated counter banks have their Metal4 supply pins east to west,
       parallel to Metal5 and TopMetal2, so the planned grid can't reach
       them.
     - medium
     - Their macro grid uses TopMetal1 straps with stacked vias, and the
       GMII feedthroughs cross them on Metal5 only.
     - the bank floorplan's supply check in CI; sign-off grid and IR drop at
       the bank
   * - R12
     - The first symbol after reset came from the aligner's reset offset,
       so about half the ports seeded the wrong disparity.
     - low
     - Each slot seeds its running disparity from the comma on which it
       acquires sync, and again after every loss and regain.
     - ``errors`` (no error counted on a restart of a clean stream)
   * - C1
     - Port 0 sent K28.1 only in idles. Two blocks that start with
       autonegotiation send only configuration sets, so neither can find its
       slot map and the link never comes up.
     - high
     - Port 0 sends K28.1 in place of K28.5 in configuration sets as well as
       in idles, and the receiver accepts it in both.
     - ``autoneg`` (both ends negotiate from the start)
   * - C2
     - Data of two ports can form an exact K28.5 across their code groups
       (D21.3 at positive disparity followed by D23.0 at negative
       disparity). An aligner that follows any comma takes a wrong boundary
       and the lane hangs.
     - high
     - The boundary moves only while no slot of the lane is in sync, and
       only after three commas at the same bit position, each at most four
       words after the one before. The slot map is cleared when it moves.
       The first version had only a four-comma rule, and the workload run
       showed false commas moving a good boundary when all four ports were
       inside frames.
     - ``errors`` (false comma across two ports)
   * - C3
     - With 1,522-byte frames, port 1's idle gap fell before port 0's first
       K28.1 after a loss of lock. Port 1 could sync only at its next gap,
       after about 3,060 cycles.
     - medium
     - Synchronization and running disparity run per slot as soon as the
       boundary is known, and move with the slot to its port when the slot
       map is set. When the boundary moves, every slot starts with the commas
       already counted at its position (at most two), so one idle gap of five
       commas sets the boundary and syncs its port. Without that credit the
       ``stop_restart`` runs showed ports missing the 2,000-cycle bound.
     - ``stop_restart`` (losses of lock with maximum-length frames)
   * - C4
     - A frame whose first byte falls on an odd code group either shifts the
       whole frame by a cycle or loses a preamble byte and with it the
       QUSGMII stamp.
     - medium
     - The transmitter drops the first byte, as in Clause 36. The stamp
       follows the /S/ directly and at least five bytes precede the SFD, so
       it always fits and the latency stays constant.
     - ``speeds_stamps`` (odd start in QUSGMII); unit test of the transmit
       path
   * - C5
     - A lane reset clears the write data at once while the write enable and
       pointer run on for two edges. Two entries of byte 0x00 are delivered
       as good bytes before the stop flag.
     - high
     - A write is committed to the core side only three lane cycles after
       it, and the write pointer returns to the committed value when the
       synchronized reset arrives.
     - ``stop_restart`` and ``resets`` (no corrupted or spurious byte)
   * - C6
     - 8-byte fragments every 28 cycles overflow frame accumulators that were
       sized for one frame per 84 cycles.
     - medium
     - Every counter that a fragment can increment is in the fast or
       fragment class. The fragment class is sized for one frame start every
       six cycles, which Clause 36 allows at most.
     - ``errors`` (fragments every 28 and every 6 cycles)

Line slip change (release 1.1)
------------------------------

The change to the specification for release 1.1 (the aligner's slip rule,
the slot map's K28.5 check and the bound after a line slip) was reviewed in
the same way, from the specification and the change alone, with cases
worked by hand and with a small model of the text. The reviewed text had a
simpler slip rule (the eighth comma at one position, whatever the sync
state) and cleared the slot map on two K28.5 in a row. The table gives the
findings and what the released change does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - No slip. Ports 1 and 2 send frames of the repeated byte 0x68, which
       forms a comma at bit 16 of every word. With no idle on any port the
       eighth comma moved a good boundary while every slot was in sync, and
       false K28.1 at the new boundary set a wrong slot map.
     - high
     - The slip rule acts only while some slots are in sync and others are
       not, so a boundary on which every slot is in sync never moves. It
       counts only commas that did not also come at that position in the
       word before. The slot map is set only from a slot in sync.
     - ``speeds_stamps``, ``workload`` and ``errors`` runs of the ECO's
       bench (no boundary move without a slip); open: no run sends frames of
       one repeated byte on two neighbouring ports
   * - S2
     - Slip by 10 bits. Port 1's later frames reach port 2's GMII whole,
       with a good frame check sequence, until port 0 or the port now in
       port 0's slot sends an idle gap (up to about 1,520 words). A frame
       open at the slip can close on the neighbour's /T/ with no error.
     - high
     - No fix: every code group stays valid and only K28.1 marks a slot.
       The map is now cleared by the first K28.5 in port 0's slot. The
       specification states both cases as exceptions to the byte rule and
       bounds the exposure by one frame and its gap.
     - ``line_slip`` (slips by 10, 20 and 30 bits; such frames are counted
       and printed apart)
   * - S3
     - Slip by 30 bits under load. A slot whose new port sends idles at the
       other parity sees only cgbad commas, loses sync in the gap and can't
       acquire again from the one comma left, so the port is out of sync
       until about 3,050 cycles.
     - high
     - A slot in sync that sees a comma at the wrong parity starts
       acquisition from that comma, so one 12-byte gap suffices. The
       specification states the bound for 1000 Mb/s, 1,522-byte frames and
       gaps of at least 12 bytes.
     - ``line_slip`` (``FIGURE slip_resync_max_cycles``)
   * - S4
     - Slip by 1 to 9 bits while two neighbouring ports send frames of
       0x00, 0x55 or 0xFF. Old-boundary slots stay in sync on the payload,
       the third-comma rule can't act and the eighth comma doesn't come in
       one 12-byte gap. A frame starting 2,052 cycles after the slip was
       lost.
     - high
     - Counted fires add up across idle gaps while no comma comes at the
       current boundary, so several short gaps move the boundary. The
       specification states that while every slot stays in sync at the old
       boundary the aligner doesn't move.
     - ``line_slip`` (random payloads only); open: no run slips under
       repeated-byte payloads, and a lane whose every slot stays in sync
       after a slip is outside the bound
   * - S5
     - "On its third comma" could mean that the count becomes three or that
       it is three or more, and the two give different move times.
     - medium
     - The specification says that a position fires when its count is three
       or more.
     - ``line_slip``, ``stop_restart``
   * - S6
     - The status list left out false carriers, promised one sync loss per
       slip where there can be two, and a slip during a long stop could not
       meet a bound counted from the slip.
     - low
     - The specification lists false carriers, gives one or two sync losses
       per port, and counts the bound from the restart for a slip during a
       stop.
     - ``line_slip`` (status after each recovery, one or two sync losses
       per slip and port); false carrier counts are not checked

Power change (release 1.2)
--------------------------

The plan's section Power (clock gates on register banks and the skipped
counter write-back) was reviewed in the same way, from the specification
and the plan alone, against the cases of a synchronous clear behind a closed
gate, a gate closed in shift or in the four-state reset check, a counter
event or register access at a skipped write-back, a gate on the lane clock,
a stop or slip while a gate closes, and enable timing at both corners. None
of these showed a fault in the plan. The table gives what did, and what the
release does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The bank's utilization leaves its band. At release 1.1's 54.4% only
       about 900 um2 is left below 54.5%, and 67 gate cells with their
       enable logic add 4,300 to 5,600 um2.
     - high
     - The bank gets no clock gate. Three trial layouts with gated
       accumulators took 56 to 59% (mostly hold buffers behind a later
       tree), and a fresh layout of release 1.1 takes 53.0%, so the band is
       missed either way (``signoff/pending``).
     - utilization check, trial layouts in ``runs/power.rst``
   * - P2
     - The bank's gates get no equivalence proof, because the skipped
       write-back changes a memory pin and a check against release 1.1 then
       fails at the bank.
     - medium
     - The bank has no gate. The partition's netlist is proved equal to
       release 1.1's RTL from a reset, and the skip by a property check.
     - ``equiv-lane-gates``, ``check-counter-skip``
   * - P3
     - The accumulator gates of the receive and transmit octet counters
       never close while one of their eight ports carries traffic, so they
       cost a gate's load and save nothing.
     - low
     - The octet accumulators were left free in the trial layouts, and the
       bank has no gate in the release.
     - trial layouts in ``runs/power.rst``
   * - P4
     - The plan said that the gate's enable is latched while the clock is
       low. The kit's latch is open while the clock is low and holds while
       it is high.
     - low
     - The plan's wording is corrected.
     - none needed
   * - P5
     - The 10% targets were stated, not derived. With every gated register
       stopped a partition saves at most 7.0 mW against the 4.84 mW needed,
       and on a lane that sends only idles the transmit stamp and
       autonegotiation gates open often.
     - low
     - The saving of each gate is taken from how often its enable is open
       in the workload run, and the power goals stand in each level's
       sign-off configuration.
     - ``workload`` power run, goals in ``signoff/pcs_lane.toml`` and
       ``signoff/pcs_bank.toml``

Utilization change (release 1.2.1)
----------------------------------

The changes of release 1.2.1 (the transmit stamps without their hold
multiplexers, the bank's tree balanced to the partitions' port registers,
the trim of the partitions' ``core_clk`` pins as first built, the hold
margins and the narrower outline) were reviewed from the specification and
the plan, against the cases of scan shift and capture through the stamp
registers, a core reset asserted and released mid-frame behind the stamp
gate, a lane stop and restart, setup at the slow corner after a trim
computed at the fast corner, ``scan_clk`` at the trimmed pins, the level skew
of the port budgets, an integrator of release 1.2 taking the new outline,
and the power grid of the narrower strip. The stamp, the outline, the grid
and the integration cases showed no fault. The table gives what did.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The trim only adds delay and stops below +0.02 ns, with no lower
       bound. One ``sg13g2_buf_1`` adds 0.03 to 0.07 ns at the fast corner,
       so a lane at +0.025 ns ends further off on the other side, and after
       four cells the loop ends without a word.
     - low
     - The trim is taken out (commit a60491b).
     - ``make level-skew`` on the release build
   * - U2
     - The trim counted the port registers' insertion at zero input slew,
       about 0.04 ns short of what they see at a pin with 0.1 ns of slew, so
       trimmed lanes ended late. Flat timing of the build of commit 32b97de
       put lanes 1 and 2 0.15 and 0.21 ns after the bank's registers at the
       slow corner, past the level skew of 0.10 ns.
     - low
     - The trim is taken out. The tree view still takes the port registers'
       insertion at zero slew, and the tree builder lands every lane within
       0.082 ns of the bank's registers at both corners.
     - ``make level-skew`` (``runs/hold_repair.rst``)
   * - U3
     - ``a_stamp_gate`` restates the assignment of the gate's enable and is
       disabled in reset, so it proves nothing about the stamp's load
       condition: with ``stamp_hold`` changed it still proves.
     - low
     - None in the RTL. The documents no longer claim it; the equivalence
       with release 1.2's RTL shows that the enable is release 1.2's load
       condition, and ``a_stamp_held`` that the stamp holds.
     - ``equiv-lane-release-1-2``, ``check-gate-assertions``

Spare cells (release 1.3)
-------------------------

The plan for spare cells (``doc/floorplan.rst``, section Spare cells, and
``doc/metal_eco.rst``) was reviewed from the specification and the plan,
against the group's area, pin count and tie fanout, the reach of each output
from the slow Liberty and the platform's wire values, the distance of every
register from its nearest group in the trial layout SP4, a saturation fix on
an accumulator and a fix needing the other clock, the hold-repair change, the
scan and equivalence cases of extra flops, a metal-only fix through the frozen
check, and the utilization at both levels. The group, the tie fanout, the
partition's lattice, the handling of the spares through the repairs and the
tree, power and the antenna repair by jumpers showed no fault. The table
gives what did.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The bank's lattice covered only the strip, and 50 bank registers stood
       in the west margin, 1.5 to 1.7 mm from any group. A saturation fix
       reading ``event_q[77]`` at (19.4, 791.9) into the a21oi of group 8
       needs about 2 mm of wire, 0.35 pF on a flop output whose limit is
       0.3 pF.
     - high
     - The bank's place stage moves every cell that global placement left
       west of the strip, port buffers aside, to the strip's west edge before
       legalizing, so no logic lands in the margin. ``make check-spares``
       fails on any register farther than the weakest reach from a group.
     - trial SP5 (farthest register 225 um), ``make check-spares``
   * - V2
     - The buffer's reach of 2,880 um counted the wire's load but not its
       resistance: 3.6 mm of wire holds 7.5 kohm, and the far end's slew
       reaches 3.5 ns.
     - medium
     - Every reach is taken from an RC ladder with the output fitted to its
       Liberty slew: 300 um Manhattan for the weakest outputs (330 before),
       1,120 um for the buffer. ``spare_reach`` is 300 um.
     - ``doc/floorplan.rst``, section Reach and pitch
   * - V3
     - ``make check-spares`` fails on any spare that a metal-only fix takes,
       so the next release's sign-off would fail until the frozen check
       script changes.
     - medium
     - The check reads a list of taken spares (``--taken``,
       ``SPARES_TAKEN_LANE`` and ``SPARES_TAKEN_BANK``) and holds those to
       their cell and place alone.
     - ``check-spares-bad`` (a taken spare that moved still fails)
   * - V4
     - A spare flop moved to the other clock needs a leaf with room. 143 of
       the partition's 146 ``core_clk`` leaves hold 8 sinks, and the nearest
       with room lies 474 and 558 um from the lane-clock flops of groups 4 and
       15, where the added wire breaks the clock slew limit of 150 ps.
     - low
     - None in the layout. ``doc/metal_eco.rst`` bounds a moved clock pin by
       the slew limit and takes the flop of a neighbouring group on the right
       tree instead.
     - ``doc/metal_eco.rst``, section Spare flops
   * - V5
     - The reach table did not hold for SRAM inputs, whose slew limit is
       0.60 ns at the slow corner.
     - low
     - A column of reach to an SRAM input is added (220 um for the weakest
       outputs).
     - ``doc/floorplan.rst`` and ``doc/metal_eco.rst``
   * - V6
     - The documents gave release 1.2.1's bank outline, a partition headroom
       of 2,800 um2 where 2,607 um2 is right, a run record that did not yet
       exist, no word on the partition's routed hold margin, and a dense
       factor of two where the bank's strip gives 1.4.
     - low
     - The figures are corrected, the bank's outline comes from the release
       build, and ``runs/spares.rst`` records the trials.
     - ``doc/floorplan.rst``, ``runs/spares.rst``

A fix that takes spare cells was not made, so the incremental route, the
frozen check with ``base_layers`` and equivalence with a spare flop in place
of a new register stay untried. The gate count of a slip-rule fix was not
derived from the RTL.

Slot map rule (release 1.3.1)
-----------------------------

The change for release 1.3.1 (the specification's clear of the slot map
when two or more slots err, the plan's section Slot map after a slip by
whole code groups, the RTL patch and the metal-only fix) was reviewed from
the specification, the plan and the requirements, with cases worked cycle
by cycle on the patched receive path in a bench of its own: slips by 10, 20
and 30 bits in frames, idles and mixed traffic, single and burst errors,
the rules of release 1.1, mode changes and the spares' reach. The erring
term, the order of a clear and a set, boundary moves, stop and restart, the
scan input of the map's register, the spare counts and reaches and the
false-clear arithmetic showed no fault. The table gives what did.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Slip by 10 bits with port 0 and 1 in frames and port 2 idle with
       its commas at the other parity. Slot 0 errs at the slip, slot 1 sees
       port 2's K28.5 at the wrong parity and leaves sync without erring, so
       the map stays on the old slot for 967 words and six whole frames of
       port 2 reach port 1.
     - high
     - A slot that loses sync counts as erring for that group (RTL patch,
       and a mux2 on the inverse of state bit 3 in each slot's spares).
       Slips where a slot leaves sync a word or more before the other
       slot's first error still go unseen.
     - ``line_slip`` (new rule check), ``tests/unit/slip_window`` on the
       patched RTL (map off the old slot within 8 words)
   * - W2
     - Slip by 10 bits while ports 1 and 2 send 1,300-byte frames of
       bytes whose code doesn't depend on the disparity, port 0 idle. The
       map is set right 7 words after the slip, and the two ports' /T/,
       their first errors, clear it again 1,000 words later. Port 0 is then
       in a 1,522-byte frame, and the lane resumes after 2,525 cycles.
     - high
     - No fix in metal: re-seeding every slot's disparity at a new map
       takes about ten more spares and leaves errors unseen after every
       set of the map. The specification states the exception and its
       bound of about 3,100 cycles.
     - not covered by a test: the benches send random payload
   * - W3
     - At 10 and 100 Mb/s the write side keeps one group of each byte's copies
       inside a frame, so configuration sets that a far end starts inside a
       frame without a /T/ never reach autonegotiation. The frame ends with
       ``gmii_rx_er`` on the K28.5, the port stays in its link state, and
       the next frame is counted as a false carrier, because no idle reached
       the reader.
     - high
     - Clause 36 lets a far end leave a frame for configuration sets
       without /T/. The write side ends a frame on a K28.5 as on /T/, so
       the sets reach autonegotiation whole. The frame ends with
       ``gmii_rx_er`` and counts in ``rx_error_frames``, and the next frame
       arrives (Frames).
     - ``tests/unit/lane_core`` (``partner_restart``,
       ``partner_restart_down``)
   * - W4
     - A frame open at the slip is written ending with the other port's
       /T/, with no error, one word before the second slot errs.
     - medium
     - The specification's exception says that a frame open at the slip may
       end with the new port's /T/ before the clear.
     - ``line_slip``
   * - W5
     - State bit 1 of slot 0 and bit 3 of slots 1 and 2 already drive 8
       pins, and the first fix gave each a ninth. The sign-off failed the
       fan-out limit of 8 on all three.
     - medium
     - The fix takes those terms from gates of the release: the AND of bit
       1 and the inverse of bit 0 of slot 0, and the inverters of bit 3.
     - sign-off ``electrical`` of ``pcs_lane_eco``
   * - W6
     - One bit error turns port 0's D3.2 at positive disparity into a valid
       K28.5 in port 0's slot, which clears the map by the rule of release
       1.1 and cuts every port's open frame. Six data groups can do so,
       about one clear in eight days a lane at a bit error ratio of 10^-12.
     - medium
     - No fix in metal: asking for the K28.5 twice takes a spare flop on the
       lane clock. The specification states it.
     - ``tests/unit/slip_window`` (clears by the release rule counted)
   * - W7
     - A clear while port 0 runs at 10 Mb/s stops every port of the lane
       until port 0's next idle gap, about 153,000 cycles for a 1,522-byte
       frame.
     - medium
     - The specification gives the cost of a clear by port 0's speed.
     - not simulated
   * - W8
     - The specification had erring start from the group after the bad one,
       and left open which groups of the clearing word reach the ports.
     - low
     - The specification states that a slot errs from its bad group, and
       that the map is cleared after the word in which two slots err.
     - ``line_slip`` (errors three words apart clear, four apart don't)

Faults fixed in release 1.4
---------------------------

Release 1.4's plan (the plan's section Faults fixed in release 1.4 and the
specification's changes to Alignment and slot map, Decode and
synchronization, Line slip and Transmit) was reviewed from the requirements
and the plan, with cases worked word by word and run on the receive lane's
unit bench against release 1.3.1's RTL and the first version of the fixes.
The stamp fix, the re-seed timing, the list of data groups that one bit
error turns into a K28.5, the transmit rule against the RTL and the Clause 36
receive state machine showed no fault. Rows F1 to S4 are the faults that the
release fixes, rows X1 to X9 what the review and the testing of the fixes
found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A frame after a gap of three bytes that follows a /T/ in an even
       position is sent by the transmitter (/T/ /R/ K28.5 D /S/, an odd
       start), and the specification and the model drop it.
     - medium
     - The specification changes, because that line is a normal end, idle
       and start for a Clause 36 receiver. The bound is two bytes after a
       /T/ in an even position, three after one in an odd position, and no
       bound at 10 and 100 Mb/s.
     - ``errors`` (gaps of 0 to 4 bytes at both alignments),
       ``speeds_stamps`` (the same at 100 and 10 Mb/s),
       ``tests/unit/lane_tx_gaps``
   * - F2
     - In QSGMII format a port's first frame 11 to 17 words after port 0's
       /T/ that sets a new map gets ``gmii_rx_ts`` 0: the reader pops a stamp
       for another port's /S/ written out of sync while the map was cleared.
     - high
     - The reader pops only for a /S/ written in sync, the entries for which
       the writer pushes.
     - ``line_slip`` (28 slips with frames of every port across the window,
       both formats), ``tests/unit/lane_rx_faults`` (``stamp_sweep``)
   * - W2
     - Row W2 of release 1.3.1: after a slip under payload whose code
       doesn't depend on the disparity, two ports' /T/ clear a map that was
       set right, and the lane resumes after 2,654 cycles.
     - high
     - Each slot's disparity becomes unknown at a new map and is seeded by
       its next group valid at only one disparity, or a comma.
     - ``line_slip`` (the W2 slips on lanes 0 and 3),
       ``tests/unit/lane_rx_faults`` (``w2``)
   * - W6
     - Row W6 of release 1.3.1: one bit error that makes a K28.5 of a data
       group of port 0 clears the map and cuts every open frame of the lane.
     - medium
     - The map is cleared on the second K28.5 in port 0's slot within four
       words, or on a /S/ there within four words after one (X1).
     - ``line_slip`` (one such error on every lane; slips that bring idles
       or configuration sets into port 0's slot),
       ``tests/unit/lane_rx_faults`` (``w6``)
   * - S1, S4
     - Rows S1 and S4 of release 1.1: a lane restarted while one port is in a
       long frame keeps that slot out of sync on a good boundary, and false
       commas every second word across two neighbours' repeated or
       replicated bytes moved the boundary on every lane.
     - high
     - A fire counts toward a slip only after a code or disparity error in
       a slot out of sync since the last fire that counted (X6).
     - ``speeds_stamps`` (boundary holds at 1000, 100 and 10 Mb/s and mixed)
   * - X1
     - With the second-K28.5 rule alone, a slip that leaves one K28.5 of the
       new port's gap in port 0's slot before its /S/, or whose first K28.5
       is a disparity error or falls at the other parity and takes the slot
       out of sync, lets that port's frame reach port 0 whole. In a sweep of
       16 slips 3 frames did, and the map stayed wrong for 84 to 91 words.
     - high
     - A K28.5 is marked by its bits, at either disparity and in sync or
       not, and a /S/ within four words after a mark clears the map too.
     - ``tests/unit/lane_rx_faults`` (``gap_slip``, ``gap_slip_odd``)
   * - X2
     - The re-seed mends the disparity but not the code group parity. After
       the new map the new port's first idle after a long frame brings its
       comma at the wrong parity, the slot leaves sync, which counts as
       erring, and two such slots clear the right map: 2,680 words in the
       review's case with port 0's frame starting 1,150 words after the
       slip.
     - high
     - The new map's pulse also makes each slot's parity unknown until its
       next comma, which sets it without a loss of sync.
     - ``tests/unit/lane_rx_faults`` (``w2late``), ``line_slip`` (W2 slips)
   * - X3
     - The plan left out the model and bench changes for F1, so the model
       would still drop the frame after a gap of three bytes.
     - medium
     - The plan states them, and the model drops by the parity of the /T/.
     - ``errors``
   * - X4
     - A frame whose first byte arrives just after configuration sets stop
       has no stated outcome: the set in progress is finished, and the frame
       is dropped until an idle's first group has been sent.
     - low
     - The specification states the rule.
     - ``tests/unit/an_tx_stop`` (stop at every group of /C1/ and /C2/, first
       byte 6 cycles before to 16 after it, frames running when sets begin)
   * - X5
     - The specification did not say at which word a new map makes the
       disparity unknown, the plan said that a cleared map is set again two
       words later, the transmit rule named K28.5 where port 0 sends K28.1,
       and the plan said that a clear empties the marks.
     - low
     - Each is stated as the RTL does it: the second word after the K28.1
       that sets the map, the first K28.1 of port 0 once no slot errs, K28.1
       on port 0, and marks that run out within four words.
     - ``tests/unit/lane_rx_faults`` (``burst_reset``)
   * - X6
     - Found while testing the fixes. With every comma but K28.1 marked, one
       bit error in bit g, h or j of port 0's K28.1 two or four words before
       its /S/ cleared the map (24 of 24 flips). With code errors alone
       counting toward a slip, a slip of 36 bits while every port sent idles
       left the lane without sync, because its slots lost sync on disparity
       errors.
     - high
     - Only the K28.5 pattern is marked, and code and disparity errors both
       count toward a slip.
     - ``tests/unit/lane_rx_faults`` (``marker_flip``), ``line_slip``
   * - X7
     - Found while testing the fixes, present since release 1.1. The map
       needs two K28.1 in a row in one slot, both in sync. When port 0's
       12-byte gap is the one that finds the boundary after a restart, only
       its fifth K28.1 is in sync, so the map waits for port 0's next gap:
       with a long frame between, the other ports lose their frames for up
       to 2,789 cycles after the restart, against the bound of 2,000.
     - high
     - The first of the two K28.1 may come while the slot acquires sync.
       The K28.1 that sets the map must still be in sync.
     - ``tests/unit/lane_rx`` (relock at shift 7), ``tests/unit/lane_rx_faults``
       (``relock_bound``)
   * - X8
     - Found in the review of X7. Ports 1 and 2 repeating 0x63 and 0x28 (one
       of 95 such pairs) form K28.1 and D24.1 at offset 6 across their slots.
       After a lane reset inside frames, 10 such bytes moved the boundary to
       offset 6 and set the map there (``slot0`` 1, the line has 0). Port 0
       showed sync for about 10 words and counted a code error, a loss of
       sync and in one trial a false carrier. With X7's rule five false
       K28.1 suffice, against six before.
     - low
     - None. A 12-byte gap holds five commas, so a rule that sets the map
       within the restart bound can't ask for more. No byte is delivered, and
       the specification now states the case.
     - ``tests/unit/lane_rx_faults`` (``false_idle``, 25 of 25 restarts in
       both formats since the fix of X9)
   * - X9
     - Found in the review of X7, present since release 1.1. False commas
       that move the boundary while no slot is in sync keep clearing the comma
       counts at the real offset, so a real gap can't reach its third comma.
       With ports 1 and 2 sending 880 bytes of 0x60 and 0x08 across a lane
       reset and port 0's gap followed by a 1,514-byte frame, the lane was in
       sync 2,147 cycles after the restart on release 1.4's RTL and before
       X7's fix. With random payload 2 of 2,160 restarts lost a gap this way.
     - medium
     - A comma at the current boundary restarts the counts and stops the
       fires only while the boundary is trusted: some slot is in sync, or no
       slot out of sync has erred since the last move. A position never fires
       at the current boundary, and with no slot in sync a fire moves a
       locked boundary only once a slot out of sync has erred on it. The
       slip rule is unchanged. The fix leaves one case: 190 of the 390
       comma-forming byte pairs give a valid K28.1 or K28.5 and a D24 group,
       a slot syncs on them (row X8) and holds the boundary while the pattern
       lasts, so with 1,500-byte frames of 0x6D and 0x48 on ports 1 and 2 the
       lane resumes up to 2,992 cycles after a restart. ``signoff/pending``
       lists it.
     - ``tests/unit/lane_rx_faults``: ``false_comma_restart`` (worst 822
       cycles, 2,189 before), ``false_idle`` (25 of 25 in both formats) and
       ``false_comma_pairs`` (24 lock losses under repeated pairs, 7 over the
       bound in each format, every one with a slot in sync on the pattern)

Release 1.5
-----------

Release 1.5 fixes six faults that simulation at the bank's pins found in
release 1.4 (rows P1 to P6). Each has a case that fails on release 1.4's RTL
and passes on release 1.5's. Rows W1 to W5 are weaknesses that the work on
the fixes found, and W6 is the miss of the foreign frames goal. W1, W3 and W6
are mended in release 1.6, and their cases ``false_comma_speeds``,
``local_restart`` and ``parity_slip`` fail on release 1.5's RTL. Rows W7 to W11
are weaknesses that the work on release 1.6 found. W7 is mended in release
1.7, and its case ``early_partner`` fails on release 1.6's RTL. No check
fails on W2, W4, W5 and W8 to W10. W11 fails the receive fault bench's case
``slip_an_links``, which is left out of the bench's default list.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The lane clock stops for 100 cycles with ``lane_lock`` high, 1 to 6
       lane edges after the capture of a word that holds a /S/. The groups in
       the lane's pipeline are written only after the restart, after the
       reader has taken the write pointer, so the /S/ starts a frame that is
       spliced to the bytes after the restart and delivered as good.
     - high
     - The stop flag clears on the twelfth heartbeat step after a stop, and
       the readers follow the write pointer until then, so the groups in
       flight are skipped, and their stamp toggles dropped.
     - ``stop_restart`` (clock stops with ``lane_lock`` high, every lane in
       each run), ``tests/unit/lane_rx_faults`` (``clock_stop_splice``)
   * - P2
     - False commas from neighbours' repeated bytes move the boundary after
       a loss of lock, and each comma at that boundary clears the counts of
       port 0's real commas: restarts took up to 8,249 cycles.
     - high
     - The count rule of X9, and the synchronization rule of W1 for the byte
       pairs on which a slot could sync.
     - ``tests/unit/lane_rx_faults`` (``false_comma_pairs``,
       ``false_comma_restart``, ``false_idle``)
   * - P3
     - One short lane clock pause in each 500-byte frame with one-idle gaps:
       the reader inserted one pair for each idle, so the buffer underran
       inside the next frame and 44 to 47 of 48 frames were cut.
     - medium
     - At 1000 Mb/s the read side inserts pairs after an idle for as long as
       its view stays at or below 8 entries. At 10 and 100 Mb/s it inserts
       once an idle.
     - ``tests/unit/lane_rx_faults`` (``pause_gaps``)
   * - P4
     - At 10 and 100 Mb/s errors in the copies of a byte that are not kept
       were dropped with them and never counted.
     - medium
     - The write side holds up to 31 errors of each kind from the dropped
       copies and adds one of each to every later entry that has none of its
       own.
     - ``tests/unit/lane_rx_faults`` (``copy_errors``, up to 22 errors in the
       copies of one byte)
   * - P5
     - ``gmii_tx_er`` on the byte that /S/ replaces, or on the dropped first
       byte of an odd start, never reached the line.
     - medium
     - The error goes with the code group after the /S/, which carries /V/.
       The latency is unchanged.
     - ``tests/unit/lane_tx`` (``start_errors``)
   * - P6
     - The boundary offset and slot of ``LANE_RX_STATUS`` crossed one
       synchronizer a bit, so a read could return offsets 10 to 15 or a slot
       that never existed.
     - low
     - They cross as one word held on the lane clock, with a toggle and its
       answer, declared as such in the partition's crossing configuration.
     - ``tests/unit/lane_status`` (synchronizers that resolve a random cycle
       late)
   * - W1
     - 190 byte pairs form a valid K28.1 or K28.5 followed by a D24 group
       across two slots. Repeated through a long frame after a loss of lock,
       they let a slot acquire sync and hold the false boundary while the
       pattern lasted. With 1,500-byte frames of 0x6D and 0x48 on ports 1 and
       2 the lane resumed up to 2,992 cycles after the restart at 1000 Mb/s,
       and with those ports at 100 or 10 Mb/s ports 0 and 3 delivered their
       first frame up to 15,158 or 133,566 cycles after it.
     - high
     - A comma counts toward acquisition only when D5.6, D16.2, D21.5 or
       D2.2 follows it, and COMMA_DETECT_1 to COMMA_DETECT_3 fall to
       LOSS_OF_SYNC on any other group. Every path into sync passes
       COMMA_DETECT_3, so the aligner's credit after a move, the re-acquire
       at the wrong parity and the slot map's K28.1 rule take the check too.
     - ``tests/unit/lane_rx_faults`` (``false_comma_speeds`` at 100 and
       10 Mb/s, ``false_comma_pairs``, ``false_idle``)
   * - W2
     - A port keeps sync with errors in about one group in five. At 10 and
       100 Mb/s the held errors of P4 drain one an entry, so a long frame
       with errors in more dropped copies than it has bytes can fill the hold
       of 31 and lose counts.
     - low
     - None. The specification states when errors are lost. With 20 errors
       in each of 8 bytes at 10 Mb/s a port counts 38 of 160 a frame.
     - ``tests/unit/lane_rx_faults`` (``copy_errors_full``)
   * - W3
     - A restart of autonegotiation at 10 or 100 Mb/s sets the write side's
       speed to 1000 Mb/s outside the link state, so a frame open at that
       moment may be delivered with its copies as bytes or cut by an
       underrun. The frame is not cut by the restart itself.
     - high
     - The write side marks the entry at which its view of the speed
       changes inside a frame, or a /S/ that meets the change, and the
       reader cuts the frame there and at its own change. The open frame
       ends with ``gmii_rx_er`` and counts in ``rx_cut_frames``, and no copy
       is delivered as a byte (Counters). The transmit side keeps the speed
       of a running frame to its end.
     - ``tests/unit/lane_core`` (``local_restart``),
       ``tests/unit/an_tx_stop`` (restart inside 100 Mb/s frames)
   * - W4
     - The port speed crosses to the lane clock one synchronizer a bit, so
       for one lane cycle after a change it can read 00 or 11.
     - low
     - None. The speed field is changed only while the port is idle (Lane
       registers), and a change inside a frame from a restart of
       autonegotiation cuts the frame at its first cycle (row W3).
     - none
   * - W5
     - While the lane clock is stopped, bits 7:0 of ``LANE_RX_STATUS`` keep
       the last word that crossed, so a loss of lock that stops the clock
       shows there only when the clock runs again.
     - low
     - None. The specification states it.
     - ``tests/unit/lane_status``
   * - W6
     - After a slip by whole code groups in which one slot or none errs,
       ports whose slots trade places exchange whole frames with a good
       frame check sequence until port 0's next idle gap. ``line_slip``
       delivered 101 such frames against the goal of 98: 15 after slip 11
       (20 bits, lane 2, ports 0 and 2 inside 1,530-byte frames) and 2 after
       each of 43 slips of short frames.
     - medium
     - A slot whose checked parity changes over two commas of idles or
       configuration sets holds a parity change, and a comma at the checked
       parity in another slot then clears the map. A loss of an odd number
       of whole words moves every slot and clears nothing. One register a
       slot and one a lane.
     - ``line_slip`` (61 frames, 1 after slip 11 and none after slips by
       20 bits), ``tests/unit/lane_rx_faults`` (``parity_slip``,
       ``word_loss``)
   * - W7
     - A far end that completes autonegotiation at 10 or 100 Mb/s before this
       end does, and sends frames while this end still waits in its idle
       detect state, is received at 1000 Mb/s, so those frames arrive with
       their copies as bytes. Only the frame open when this end's speed
       changes is cut. With the far end's link timer of 300 to 800 cycles
       against a ``LINK_TIMER`` of 3,000, 22 of the 29 frames that it
       started in its lead in 8 negotiations arrived with their copies as
       bytes on release 1.6's RTL, and 7 were cut.
     - serious
     - Release 1.7: while autonegotiation is on and not complete a /S/
       starts no frame, as in Clause 36. The write side marks every /S/
       that it writes while autonegotiation is under way, and the reader
       starts no frame on a marked /S/. All 29 frames are dropped.
     - ``tests/unit/lane_core`` (``early_partner``), ``autoneg_early``
   * - W8
     - At 10 and 100 Mb/s a bit error that forms a K28.5 in any copy of a
       byte inside a frame now ends the frame with ``gmii_rx_er`` (row W3 of
       release 1.3.1), and the rest of the frame counts as one false
       carrier. Before release 1.6 only a K28.5 in the kept copy did so.
     - low
     - None. The specification states it, and that a comma at an odd
       position takes the slot out of sync.
     - ``tests/unit/lane_rx_faults`` (``copy_comma``)
   * - W9
     - The parity rule of W6 can clear the map after a loss of whole words
       when a slot that was out of sync at the loss syncs again and has its
       parity checked before another slot's change is held, or when a bit
       error forms a comma at the checked parity while a change is held.
     - low
     - None. A clear costs the frames in flight and sets the map again at
       port 0's next gap.
     - ``tests/unit/lane_rx_faults`` (``word_loss`` for the plain loss;
       ``word_loss_unsynced`` for the first case: 4 of 12 losses cleared by
       the rule alone; ``word_loss_comma`` for the second: cleared in each
       of the 4 of 24 trials whose loss gave no error burst)
   * - W10
     - After a stop, the reader resumes at the write pointer that it has
       seen, a few entries behind the writes whose stamp pushes the stop
       flag flushed. A /S/ among them is read and its pop meets an empty
       stamp queue. In QSGMII format the frame carries its own stamp only
       because the flushed push still wrote the queue's first slot. The
       sign-off's surviving mutant ``!empty`` stuck at 1 had been argued
       unreachable within the specification.
     - low
     - None. The stamp stays right while at most one push of a port falls
       in that window, which a frame's minimum length ensures; no proof.
     - ``tests/unit/lane_rx_faults`` (``slip_stopped`` catches the mutant;
       a probe of ``clock_stop_splice``: 14 such pops in 12 seeds, every
       stamp within its offset)
   * - W11
     - A slip by whole code groups during another port's configuration sets
       takes every port of the lane out of sync, so each restarts
       autonegotiation. A port whose slot carries the other port's groups
       until the map moves syncs on them, completes the acknowledge on the
       other port's word and, once its own idles arrive, completes on that
       word. A far end that sends no configuration sets, as one with
       autonegotiation off, leaves the port at the other port's speed.
     - low
     - None in release 1.6. A far end that answers the restart with
       configuration sets restarts the port again when they arrive, which
       is not run.
     - ``tests/unit/lane_rx_faults`` (``slip_an_links``, run by name: one
       port complete on another port's word in 1 of 64 slips in each
       format; fails)

Release 1.7
-----------

Release 1.7 mends row W7 of the release 1.5 table (serious). The change was
worked through the cases at its edges against the RTL:

- The speed and the flag of autonegotiation under way cross to the write
  side bit by bit, so either may arrive a cycle before the other. The flag
  rises in the cycle in which the speed changes at a restart and falls one
  cycle after it at completion. A /S/ written while only the speed has
  changed is marked as a speed change, so no /S/ is written unmarked at the
  old speed. The speed now changes in the cycle in which completion is
  flagged, so ``PORT_STATUS`` never shows completion with the old speed.
- A /S/ still in the elastic buffer at completion keeps its mark, because the
  reader never looks at autonegotiation.
- A marked /S/ pushes no QSGMII stamp and pops none, so the queue stays in
  step.
- At 1000 Mb/s a frame open at a local restart goes on, because the mark
  falls only on a /S/.
- The flag's synchronizer is cleared by the lane pointer reset, which only
  the core reset asserts. A lane stop leaves it running with the clock, and
  the datapath reset of at least 16 lane cycles covers its two stale cycles
  after a restart.
- The bank's testbench found the speed one cycle behind completion in
  ``PORT_STATUS`` on the first version of the change (``autoneg_early``,
  seeds 9 to 11 of 20), as in release 1.6. The speed is now taken from the
  next state.

No fault was found. The cases are ``early_partner`` and ``early_buffered`` of
``tests/unit/lane_core`` and ``autoneg_early`` of the bank's testbench, each
failing on release 1.6's RTL.

