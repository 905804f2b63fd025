Chongqing-PCS plan
==================

Chongqing-PCS is a four-lane QSGMII/QUSGMII PCS bank for a 16-port
industrial access switch, built in IHP SG13G2 at 125 MHz. Each of four
identical partitions terminates one 5 Gbaud SerDes lane that carries four
1 Gb/s ports. The bank level around them holds the register port, reset and
clock control, the statistics counters and the east-side feedthroughs to the
switch. What you see at the pins and in the registers is specified in
``doc/interface.rst``. This document gives the structure behind it, the
clocking and the floorplan, and derives the main sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Bank (top)
     - ``pcs_bank``
     - 1
     - ``signoff/pcs_bank.toml``
   * - Lane partition (hardened)
     - ``pcs_lane``
     - ``u_lane0`` to ``u_lane3``
     - ``signoff/pcs_lane.toml``

The partition is hardened once and placed four times. Its RTL has no
parameters that the bank overrides.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Level
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - 8.0 ns
     - bank and lanes
     - main clock, also the SerDes transmit clock
   * - ``lane0_rx_clk`` to ``lane3_rx_clk``
     - same
     - 7.999 ns
     - bank
     - CDR clock, asynchronous, stops on loss of lock
   * - ``lane_rx_clk``
     - ``lane_rx_clk``
     - 7.999 ns
     - lane
     - the same clock at the partition
   * - ``reg_clk``
     - ``reg_clk``
     - 20.0 ns
     - bank
     - asynchronous
   * - ``scan_clk``
     - ``scan_clk``
     - 20.0 ns
     - bank and lanes
     - shift mode only

The 7.999 ns lane period covers the +100 ppm end of the CDR clock. Setup
uncertainty is 3% of the period (0.24 ns at 8 ns, 0.6 ns at 20 ns) and hold
uncertainty 0.05 ns. Timing is signed off at the slow corner
(1.08 V, 125 C) for setup and at the slow and fast corners for hold,
recovery and removal, with 5% on-chip variation.

There are two modes. In ``func`` all clocks but ``scan_clk`` run. In
``shift``, ``test_mode`` and ``scan_en`` are 1, every root mux selects
``scan_clk``, every reset is held inactive, and only ``scan_clk`` is
defined. The 10 and 100 Mb/s rates use per-port enables on ``core_clk``, so
there is no divided clock.

Clock roots
~~~~~~~~~~~

Each level muxes its own roots through ``pcs_clock_mux``, a wrapper around
the kit's ``sg13g2_mux2_2``:

- Lane root: ``lane_rx_clk`` into a mux with ``scan_clk`` (select
  ``test_mode``), then the software stop gate ``pcs_clock_gate``
  (``sg13g2_slgcp_1``, test enable ``test_mode``), then the lane tree. The
  gate's enable is the lane's ``run`` bit, synchronized on the ungated lane
  clock.
- Partition core root: ``core_clk`` into a mux with ``scan_clk``.
- Bank roots: ``core_clk`` and ``reg_clk`` each into a mux with
  ``scan_clk``. The bank's core tree drives its own registers, the two
  counter banks and the four partitions' ``core_clk`` pins, balanced against
  the partitions' own insertion from their timing views. The ``scan_clk`` tree
  reaches the bank's muxes and the partitions' ``scan_clk`` pins, balanced the
  same way, so that every register shifts within the flat skew of ``core_clk``.

The partition's trees are built from the kit's buffers and inverters, with
leaf clusters of eight. A tree of buffers alone drew 2.3 mW more in the
partition's workload, over its power goal, and was 17% longer.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - Measured by
   * - lane clocks, ``reg_clk``
     - at most 2.7 ns
     - at most 0.5 ns
     - project script, from the bank port to every sink
   * - ``core_clk``
     - at most 5.1 ns
     - at most 0.8 ns
     - project script on flat timing through all levels

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Released by
   * - core
     - every ``core_clk`` flop of bank and lanes
     - ``core_rst_n``, asynchronously
     - one two-flop synchronizer at the bank, buffered to the bank's core
       logic and to each partition's ``core_rst_n``
   * - reg
     - ``reg_clk`` flops
     - ``reg_rst_n``
     - a synchronizer at the bank
   * - lane datapath
     - a lane's receive datapath
     - core reset, ``lane_lock`` low, ``LANE_CONTROL.reset``, or a software
       stop
     - a two-flop synchronizer on the gated lane clock and a hold counter,
       at least 16 lane cycles after the last source clears
   * - lane alignment
     - boundary and slot map
     - core reset, ``lane_lock`` low or ``LANE_CONTROL.reset``
     - a synchronizer on the gated lane clock
   * - lane pointer
     - write pointer, write enables, committed pointer, heartbeat
     - core reset only
     - its own two-flop synchronizer on the gated lane clock

A reset of one clock domain alone has these effects:

- The core reset clears everything on ``core_clk`` and, through the lane
  resets, each lane's receive path. Transmit sends zeros, ``gmii_tx_ce`` is
  low, no byte is received, and the counters start again with the initial
  sweep. A register request held during it is acknowledged after it ends.
- The register reset clears only the ``reg_clk`` half of the register port.
  The core half finishes the request it holds, and the register half takes
  no new request until the core half's busy level has fallen.
- A lane reset (``lane_lock`` low or ``LANE_CONTROL.reset``) clears the
  lane's receive datapath, boundary and slot map, and is seen by the core
  side as a stop. Transmit, registers, counters and the other lanes go on.
- A software stop (``LANE_CONTROL.run`` cleared) closes the lane's gate and
  then resets its datapath, but keeps its boundary and slot map.

The write pointer and its companions are never cleared by the datapath
reset, so that reset can't make the pointer jump however it falls against
the clock. They sample the datapath reset through their own synchronizer and
stop writing when it arrives. A write becomes visible to the core side
(committed) only three lane cycles after it, and when the synchronized reset
arrives the write pointer returns to the committed value. Entries written
while the asynchronous reset was clearing the write data are therefore never
read.

Receive path
------------

.. list-table:: Lane receive pipeline (gated lane clock)
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - capture of ``rx_word``
   * - 2
     - barrel shift of the capture register and the next word straight from
       the pins; comma search at all 40 positions
   * - 3
     - decode of each slot with its running disparity
   * - 4
     - synchronization of each slot; slot map from K28.1
   * - 5
     - replication removal at 10 and 100 Mb/s
   * - 6
     - QUSGMII stamp flag, idle removal
   * - 7
     - buffer write

The shifter needs the next word's first nine bits at the second stage, so
those bits come from the pins after their hold delay (review R10). Decode
and synchronization run per slot before the slot map is known, so that a
port whose idle gap comes before port 0's first K28.1 is already in sync
when the map is set.

Each port writes one 16-bit entry a code group into its buffer
(``RM_IHPSG13_2P_256x16_c2_bm_bist``, port A on the gated lane clock):

.. list-table:: Buffer entry
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - decoded byte (K28.4 for an invalid group)
   * - 8
     - control
   * - 9
     - code error, while in sync
   * - 10
     - disparity error, while in sync
   * - 11
     - port out of sync
   * - 12
     - an /I2/ pair was removed ahead of this entry
   * - 13
     - QUSGMII stamp byte
   * - 14
     - cut: a /S/ that starts no frame, or the entry at which the write
       side's speed changed inside a frame
   * - 15
     - zero

The stamp bytes are written as received and flagged, so the timestamp
crosses with its frame and adds no lane cycle.

The write side takes each port's speed and a flag of autonegotiation under
way from ``core_clk`` through synchronizers, and sets the cut bit on every
/S/ that it writes while the flag is set. The two cross bit by bit, so the
flag rises in the cycle in which the speed changes at a restart and falls
one cycle after it at completion. No /S/ is then written at the old speed
without either the flag or the speed change that marks it. Such a /S/ queues
no QSGMII stamp, and the reader starts no frame on it, so a frame that a far
end starts before this end completes is dropped even when its /S/ is still
in the buffer at completion.

The core side reads each buffer on ``core_clk`` (port B). It reads one
entry a cycle at 1000 Mb/s, and one a byte slot inside frames at 10 and
100 Mb/s. The read pipeline is the SRAM read, a data register, the receive
function with idle insertion, and the output register, which is four edges
against the limit of five. The write side removes an /I2/ pair when its
fill is at or above 24 entries, and the read side inserts one when its fill
is at or below 8. With the far ends 200 ppm apart the fill drifts one entry
in 5,000 cycles, far below what one idle gap corrects.

Lane clock stop and restart
---------------------------

A 2-bit Gray heartbeat on the gated lane clock counts while the datapath is
out of reset. The core side synchronizes it, and if it does not change for
8 core cycles the lane is flagged stopped. That is within 16 cycles of the
last lane edge, two cycles of synchronizer and at most one partial cycle
included. Because the datapath reset is held at least 16 lane cycles,
every lane reset stops the heartbeat long enough to be seen (review R2).
The flag freezes the lane's core side as the specification states, and
transmit continues. The flag clears on the twelfth heartbeat step after the
stop, and until then each reader follows the synchronized write pointer, so
the groups that were in flight at a clock stop without a reset are skipped.
Each reader then delivers from the next frame start in sync.

Resumption after a loss of lock takes the datapath reset (2 synchronizer
cycles and 16 hold cycles), the boundary, the per-slot synchronization and the
slot map. The boundary moves after three commas at one position, and the slot
that gave them starts its synchronization with two of them counted, so one
idle gap with four commas sets both. The map is set by two K28.1 in a row
in one slot of which only the second must be in sync, so in port 0's slot
the fifth comma sets it. A 12-byte gap holds five commas (after /T/ and
/R/), so the gap that finds the boundary also sets the map, with no comma to
spare. The longest wait is for an idle gap
on every port. With frames of up to 1,522 bytes and a 12-cycle minimum gap,
every port has had a gap within about 1,540 cycles, and each port needs only
its own gap because synchronization runs per slot. Port 0's gap sets the slot
map. Every frame starting after that is delivered, so the 2,000-cycle bound
holds. The first aligner needed four commas for the boundary and three more
for synchronization, more than one gap holds, and the ``stop_restart`` run
showed a port missing the bound after a relock.

Release 1.1 adds recovery from a line slip (Chongqing-PCS interface, section
Line slip) with the same bound. A slot that still decodes valid groups at the
old boundary holds it, and the slip rule moves the boundary on the sixth
counted fire at one offset, which one idle port gives in about 16 words, or
several short gaps together. The wait then follows the restart case above:
each port syncs on its own next gap, and port 0's gap, or that of the port
that a slip by whole code groups moved into its slot, sets the slot map.
``line_slip`` measured at most 1,527 cycles over 45 slips.

Slot map after a slip by whole code groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 clears the slot map when two or more slots err within four code
groups (Chongqing-PCS interface, section Alignment and slot map). It mends
review item S2, where a slip by 10, 20 or 30 bits hands each slot another
port's groups and a frame of another port can reach the wrong port whole for
up to about 1,540 cycles. Every group stays valid after such a slip, so only
the running disparity shows it. A slot whose new port has the other disparity
flags a disparity error once, on the new port's first group whose code
depends on the disparity.

The window comes from the synchronization state machine. A slot in sync that
receives a bad group spends four groups in SYNC_ACQUIRED_2 to
SYNC_ACQUIRED_4A (Clause 36, figure 36-9), so a slot is erring for four words
from its error and two errors in different slots clear the map when they
fall at most three words apart. A slot whose new port sends its comma at the
other parity leaves sync at once instead, so a slot also counts as erring
for the group on which it loses sync. Two slots are needed because one bit
error gives one slot a code or disparity error, and a second one later in
the same slot where it turned the disparity. The rule needs no register of
its own.

The spacing of the slots' first errors was measured on release 1.3's RTL by
the unit bench ``tests/unit/slip_window`` (``make -C tests/unit/slip_window``,
seed 1, 1,000 slips for each amount and class of traffic, counted from the
slip in words of four groups). In the data class every port is inside a frame
of random bytes at the slip, in the idle class every port is in an idle gap.
Where two or more slots flag, the first two errors fall at most one word
apart in 88 to 92% of slips and at most three in 97 to 99%, and the largest
gap seen was 9 words. The table gives the share of all slips that a window of
W words detects, and the share at which the rule fired within 64 words.

.. list-table:: Detection after slips by whole code groups, release 1.3's RTL
   :header-rows: 1

   * - Slip, traffic
     - W = 1
     - W = 2
     - W = 4
     - W = 16
     - Rule fired
     - Fewer than two slots changed
   * - 10 bits, data
     - 42.5%
     - 60.9%
     - 67.4%
     - 68.3%
     - 67.4%
     - 31.7%
   * - 20 bits, data
     - 41.0%
     - 64.1%
     - 69.2%
     - 69.5%
     - 69.2%
     - 30.5%
   * - 30 bits, data
     - 43.2%
     - 65.1%
     - 71.0%
     - 71.6%
     - 71.0%
     - 28.4%
   * - 10 bits, idle
     - 25.0%
     - 25.0%
     - 25.0%
     - 25.0%
     - 11.7%
     - 75.0%
   * - 20 bits, idle
     - 72.9%
     - 100%
     - 100%
     - 100%
     - 38.5%
     - 0%

A window of four words detects all but 0.3 to 0.9% of the slips in data that a
window of 16 would. The rest, about 30% of slips in data, change the
disparity of one slot or none, and the exposure after them stays as in
release 1.3, which the specification states. The table above monitors the
rule on release 1.3's RTL. The same bench on the patched RTL, which also
counts a slot that loses sync, gives the share of slips after which the map
leaves port 0's old slot within 8 words, against release 1.3:

.. list-table:: Map off port 0's old slot within 8 words of the slip
   :header-rows: 1

   * - Traffic
     - Release 1.3, 10 / 20 / 30 bits
     - Release 1.3.1, 10 / 20 / 30 bits
   * - data
     - 0 / 0.2 / 0.2%
     - 67.4 / 67.4 / 72.2%
   * - random moment
     - 10.4 / 10.9 / 10.2%
     - 74.3 / 70.0 / 71.5%
   * - mixed
     - 72.6 / 70.2 / 63.3%
     - 92.5 / 94.2 / 87.8%
   * - idle
     - 100%
     - 100%

Single bit errors 108 to 208 words apart cleared the patched map in none of
2,000 cases.
In idles a slot whose new port sends its idles at the other parity sees its
comma at the wrong parity and leaves sync instead of erring, so the rule
fires less often there. Port 0's slot then carries another port's K28.5
within 5 words, which clears the map by the rule of release 1.1.

False clears were measured by the same bench with no slip. Single bit
errors injected one slot at a time, 108 to 208 words apart, never fired the
rule (2,000 errors). At an error rate of 10^-3 a group in each slot the rule
fired 0.0100 times for each injected error, and at 10^-2 0.094 times, which
is half of 1-(1-r)^21 for the 21 groups of three other slots within three
words, because each firing takes two errors. A working link with a bit error
ratio of 10^-12 has about one error a slot every 800 s, and the chance that
it clears the map is about 10^-10. Bursts are another matter: of 1,000
bursts of 2 to 8 bits, 423 crossed from one slot's group into the next and
265 cleared the map, so a link whose errors come in bursts clears the map on
about a quarter of them. A clear costs every port of the lane its frames
until port 0's next idle gap, at most one frame of 1,522 bytes and its gap.

Synthesis of the patched RTL (``eco/slip_disparity_rtl.patch``) grows the
cone of the map's valid register from 49 to 76 gates and adds no register.
In metal the change takes 21 spare cells of four groups. Each slot forms its
erring term with a nor2 and a nand2 (any of state bits 2 to 0 set) and a
mux2 on the inverse of state bit 3, which picks that term in sync and the
status register (``in_sync``) out of it, so that the group on which the slot
loses sync counts. Three groups hold the slots' terms and count two or more
erring slots, and the fourth, next to the valid register, gates its next
state. Some state bits already drive 8 pins, the fan-out limit, so the fix
takes their function from gates that the release already has: the inverters
of state bits 2 and 3, the NOR of bits 1 and 0 of slot 3, and the AND of bit
1 and the inverse of bit 0 of slot 0. No touched net has more than 8 loads.

.. list-table:: Spares taken by release 1.3.1 in ``pcs_lane``
   :header-rows: 1

   * - Group
     - Place (um)
     - Cells taken
     - Function
   * - 5
     - 258 to 270, 450 to 454
     - 2 nor2, 2 nand2, mux2, inv
     - slot 0 erring, slots 0 and 1 both or either erring
   * - 6
     - 433 to 445, 450 to 454
     - nor2, 2 nand2, mux2
     - slot 1 erring, a pair of slots erring
   * - 1
     - 258 to 270, 257 to 261
     - nor2, 2 nand2, mux2, inv
     - slot 3 erring, slots 2 and 3 both or either erring
   * - 2
     - 432 to 445, 257 to 261
     - nor2, 2 nand2, mux2, a21oi, inv
     - slot 2 erring, two or more erring, next state of the map

The slots' state registers lie 250 to 315 um from the west edge and 355 to
446 um from the south edge, and the map's valid register at (336, 352).
Every driver of the fix reaches its loads. The mux2, nand2 and inverter
outputs run at most about 370 um (reach 570 um), from group 1 to group 6,
and the a21oi output stays inside group 2 (reach 300 um). The released
drivers that the fix taps run at most about 310 um to group 2 (reach 570 um
for the inverters and registers). No spare flop is taken, so no clock leaf,
reset or scan chain changes.

The rule meets the design's mode changes as follows:

* A clear and a set of the map in one cycle leave it cleared, and it is set
  at the next two K28.1 in a row. A map that is already cleared stays so. A
  new slot for port 0 (``remap``) marks the ports out of sync for one group,
  which a clear in the same cycle only prolongs.
* A lane stop or reset holds the slots' state machines in LOSS_OF_SYNC, and
  only a slot in sync can err, so a restart never clears the map that a gate
  stop keeps. A loss of lock clears the map anyway.
* An autonegotiation restart sends configuration sets from each port with
  its own disparity, which gives no error.
* At 10 and 100 Mb/s each byte repeats 10 or 100 times. A slot whose new
  port repeats a byte whose code doesn't depend on the disparity flags only
  at the next byte that does, so errors can fall further apart and fewer
  slips are detected. This was not measured.
* The QUSGMII stamp header is data as any other, and is not affected.
* In ``shift`` the valid register takes its scan input, and the fix changes
  only its functional input, so the chains and their lengths stay. Nothing in
  the fix depends on ``test_mode``.

Faults fixed in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 folds release 1.3.1 into the sources and fixes the faults below
at their cause, with the whole design laid out again at release 1.3's
outlines and pins. Each fault was first shown by a run that fails on release
1.3.1's sources (``runs/release_1_4.rst``).

*Transmit gap (F1).* The transmitter sends a frame only after the previous
frame's /T/, its one or two /R/ and the K28.5 of an idle. After a /T/ in an
even position the line carries /T/ and /R/, then the K28.5, so a first byte
three bytes after the frame's end falls in the odd position that completes
the idle, and is sent as an odd start. After a /T/ in an odd position two
/R/ follow, and the same first byte falls on the K28.5 and is dropped. The
specification gave one bound of three bytes for both alignments and the
model followed it. The RTL is kept and the specification changed, because
the line /T/ /R/ K28.5 D16.2 /S/ ends one frame and starts the next for a
Clause 36 receiver, and dropping the frame would lose it for nothing. The
bound is now two bytes after a /T/ in an even position and three after one
in an odd position. At 10 and 100 Mb/s every byte lasts 10 or 100 cycles,
so no frame is dropped for its gap. The model drops a frame by the parity
of the previous /T/ and the gap, and the ``errors`` run sends gaps of 0 to
4 bytes at both alignments and at the lower speeds.

*QSGMII receive stamp after a new slot map (F2).* In QSGMII format each
port's write side pushes the ``tod`` of every /S/ that it writes in sync into
a small queue, and the read side pops one stamp for each /S/ that it reads.
The reader popped for every K27.7 entry, also one written out of sync. While
the map is cleared every port's buffer takes the groups of its old slot
marked out of sync, so a frame that another port starts in that time leaves
an out-of-sync /S/ in this port's buffer. When this port's own first frame
after the new map has already pushed its stamp, the reader's pop for the
foreign /S/ takes it, and the frame's own pop finds the queue empty and
delivers the queue's stale head, 0 after a reset. The reader keeps the fill
near its low mark, so it reads an entry 15 to 16 cycles after it was
written, and the own /S/ must come within about 12 words of the foreign
one. The map is set 10 to 15 words after port 0's /T/, which gives the
window of 11 to 17 words. The reader now pops only for a /S/ entry written
in sync, which are exactly the entries for which the writer pushes. In
QUSGMII format the stamp comes from the frame's header, and the queue's
head is not used.

*Disparity after a new slot map (W2).* After a slip by whole code groups
each slot keeps its old port's running disparity until the new port's first
group whose code depends on it. Where ports send long runs of groups that
don't depend on it, that group can be their /T/, a thousand words after port
0's idle gap has set the map at the new slot. Two such slots then err within
three words and clear a map that is already right, and the lane waits for
port 0's next gap, up to about 3,100 cycles. Each slot's decoder now also
forgets its disparity when the map is set at a new slot (from cleared, or
moved), and takes it again from its next group that is valid at only one
disparity, or a comma. The same seeding now follows a reset and a boundary
move, where release 1.3.1 waited for a comma. The slot map sets a
registered pulse with the map, so that the decoders' check does not wait on
the marker's compare. The first group re-seeded is that of the second word
after the K28.1 that sets the map. The word between is still checked
against the old disparity, and errors in two slots there clear the map,
which is then set again by port 0's next K28.1 once no slot errs, in the
same gap, or at port 0's next gap.

A slot also keeps its old port's code group parity across the new map, and
the new port's first idle after a long frame can then bring its comma at
the wrong parity. The slot leaves sync on it, which counts as erring, and
two such slots within three words clear the right map again. The same
pulse therefore makes each slot's parity unknown until its next comma,
which then sets the parity in whichever position it comes without a loss
of sync. A slot whose parity is known still leaves sync on a comma at the
wrong parity, so the slip rule of release 1.3.1 is unchanged. A map set again on the same
slot, which each idle gap of port 0 does, changes nothing. No other group
goes unchecked, because a group whose code is the same at both disparities
can't show a disparity error. The erring rule of release 1.3.1 is unchanged,
and a slip's errors before the new map still clear the wrong one.

*One K28.5 in port 0's slot (W6).* Release 1.1 cleared the map on any K28.5
in port 0's slot, since port 0 sends K28.1 only. One bit error turns six
data groups of port 0 into a valid K28.5, which then cut every open frame of
the lane. The map is now cleared on the second of two K28.5 in port 0's
slot within four words, or on a /S/ there within four words after one. A
K28.5 is marked by its bits, at either disparity and in sync or not,
because after a slip the first K28.5 in the slot can be a disparity error
or come at the wrong parity and take the slot out of sync, and the /S/ rule
covers the gap whose last K28.5 is the only one after the slip. Only the
K28.5 pattern is marked. A mark on any comma other than K28.1 would let one
bit error in port 0's K28.1 (bits g, h or j) two or four words before its
/S/ clear the map. Another
port's idles give a K28.5 every second word, its configuration sets one
every fourth, and its /S/ follows an idle's K28.5 by two words, so a slip
that moves them into port 0's slot still clears the map, at most four words
later than release 1.3.1. Port 0's own /S/ follows an idle of K28.1 and
comes at least 13 words after its last data group, so one bit error in its
frame clears nothing. A history of four bits holds the words of the last
four that marked a K28.5. It is emptied by a boundary move and when the map
is set at a new slot, whose marks then belong to another slot, and takes no
mark while the map is cleared or in the three words after a move.

*Boundary moves with a slot out of sync (S1, S4).* The slip rule of release
1.1 moves the boundary on the sixth counted fire at one offset while some
slots are in sync and others are not. A run that restarts a lane while one
port is inside a long frame keeps that port's slot out of sync on a good
boundary until the frame ends, and moved the boundary on every lane: pairs
of repeated bytes on two neighbouring ports (390 pairs of bytes, such as
0x60 and 0x08) and bytes replicated at 10 and 100 Mb/s form a comma at one
position every second word, so every other one counts as spaced. A slot out
of sync on a good boundary decodes valid groups, while after a slip by 1
to 9 bits a slot out of sync decodes groups at a wrong boundary, most of
which are in neither column or in the other one. A fire now counts only
after a code or disparity error in a slot out of sync since the last fire
that counted, which one register in the aligner holds. Code errors alone
were tried first, and a slip of 36 bits while every port sent idles then
left the lane without sync, because its slots had lost sync on disparity
errors. A port whose slot is out of sync and that also receives errors on a
good boundary can still let neighbours' false commas move it, where such
errors keep coming, one between each two counted fires.
The register is cleared by the align reset and by every move. A lane stop,
an autonegotiation restart (whose configuration sets put a comma at the
boundary every fourth word), both formats and every speed leave the rule as
it was, and the register is in the scan chains like the aligner's others.

*Slot map after a relock (X7).* The map is set by two K28.1 in a row in
one slot. Up to release 1.3.1 both had to arrive while the slot was in
sync. When port 0's idle gap is the one that finds the boundary after a
restart, its third comma moves the boundary, the fourth takes the slot to
COMMA_DETECT_3 and the following data group into sync, so only the fifth
K28.1 of a 12-byte gap is in sync, and the map waits for port 0's next gap.
With a long frame after that gap the other ports lose their frames for
up to 2,789 cycles, past the bound of 2,000. The slot map now remembers the
slot of the last K28.1 whether or not that slot is in sync, and still sets
the map only on a K28.1 in sync, so the fourth and fifth commas of the gap
set it. A K28.1 in sync takes precedence when two slots carry one in the
same word. The register that holds the last slot is cleared by the align
reset and by every move, as before, so a lane stop, a loss of lock and an
autonegotiation restart meet the rule as they did. The speeds, the QUSGMII
header and ``test_mode`` don't touch it, and in ``shift`` the two registers
take their scan inputs as before.

The fixes meet the design's mode changes as follows. F1 changes no RTL.

.. list-table:: Release 1.4's receive fixes under mode changes
   :header-rows: 1
   :widths: 16 28 28 28

   * - Change
     - Stamp pop (F2)
     - Re-seed at a new map (W2)
     - K28.5 marks in port 0's slot (W6)
   * - Map cleared
     - Entries written while the map is cleared are out of sync and neither
       push nor pop.
     - No pulse. Errors after a clear are seen as before.
     - No mark is taken while the map is cleared, so the marks run out
       within four words.
   * - Map set
     - The group that ``remap`` marks out of sync neither pushes nor pops.
     - A pulse only for a set from cleared or to a new slot. A set that
       errors in two slots block gives none.
     - The marks are dropped at a set to a new slot.
   * - Boundary move
     - As for a clear.
     - The move clears the map and the pulse and resets the decoders as
       before. Seeding then also takes a group valid at one disparity.
     - The move drops the marks, and ``settle`` keeps new ones out for
       three words.
   * - Lane stop and restart
     - The queue is flushed while the lane is flagged stopped, as before.
     - The datapath reset clears every decoder's disparity and every slot's
       parity flag. A pulse held over a stop acts under that reset.
     - The datapath reset clears the decoders' K28.5 flags, and the slots
       are out of sync for several words after the restart, during which
       the marks run out.
   * - Autonegotiation restart
     - Configuration sets hold no /S/. A start that the reader rejects is in
       sync and still pushes and pops once.
     - Port 0's configuration sets carry K28.1, so a set during
       autonegotiation pulses as with idles. Their commas set the parity.
     - Port 0 sends K28.1 only. Another port's configuration sets in port
       0's slot give a K28.5 every fourth word, within the marks.
   * - 10 and 100 Mb/s
     - The /S/ is written once, and popped once.
     - A repeated byte whose code doesn't depend on the disparity keeps the
       slot unseeded until the port's next group that does.
     - Ordered sets run on code groups, so their spacing holds at every
       speed.
   * - QUSGMII stamp header
     - The stamp comes from the header. The queue runs as in QSGMII and its
       head is unused.
     - Stamp bytes are data groups like any other.
     - No effect.
   * - ``test_mode`` and ``scan_en``
     - No register or gate is added, and the queue's clock gate keeps its
       test enable.
     - One register in the slot map and one in each slot's synchronization
       machine, on the lane clock, in the scan chains. No clock gate.
     - Four mark registers in the slot map and two K28.5 registers in each
       decoder, on the lane clock, in the scan chains. No clock gate.

Synthesis of the changed modules alone, against release 1.3.1's, gives the
cost of the fixes in each partition. The partition's total moves by some tens
of cells from any change, so the modules are compared on their own.

.. list-table:: Cost of release 1.4's fixes, one partition
   :header-rows: 1

   * - Fix
     - Registers
     - Cells
   * - Stamp pop (F2), ``pcs_rx_read``
     - none
     - about 1 a port (the pop takes the start's sync bit)
   * - Re-seed at a new map (W2), ``pcs_rx_slot_map``, ``pcs_rx_decode``, ``pcs_rx_sync``
     - 1 pulse, 4 parity flags
     - about 40 (seeding terms in each decoder, the parity flag's logic in each synchronization machine)
   * - K28.5 marks (W6), ``pcs_rx_decode``, ``pcs_rx_slot_map``
     - 8 K28.5 flags (2 a decoder), 4 marks
     - about 10 (the K28.5 compare in each decoder; the map's clear logic stays at its size)
   * - Slip rule (S1, S4), ``pcs_rx_align``, ``pcs_lane_rx``
     - 1
     - about 6
   * - Slot map after a relock (X7), ``pcs_rx_slot_map``
     - none
     - 10 (257 to 267 cells in the slot map)
   * - Modules together: decoders 4 x 170 to 179 cells (29 to 31 registers), synchronization machines 4 x 66 to 74 (8 to 9), slot map 255 to 267 (55 to 60), aligner 1,848 to 1,841 (345 to 346)
     - 18
     - about 70

Transmit path
-------------

.. list-table:: Transmit pipeline (``core_clk``)
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - capture of the GMII inputs
   * - 2
     - QUSGMII header from ``gmii_tx_ts``, each byte held until the next
       strobe (replication)
   * - 3
     - ordered sets
   * - 4
     - 8b/10b encode with the port's running disparity
   * - 5
     - ``tx_word``, the four ports' code groups in the output register at the
       west edge

Stage 1 is the edge that samples a byte at the pins, so its code group
leaves stage 5 four edges later. The latency is constant, because a frame
whose first byte falls on an odd code group drops that byte instead of
moving the frame (review case C4).

Counters
--------

Each port has 32 counters, 512 in all, held as 32-bit entries in the two
counter banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``, ports 0 to 7 and 8 to
15) behind flop accumulators. A free-running sweep visits every entry of a
bank exactly once every 256 cycles. It reads the entry, adds the
accumulator, writes the sum back and restarts the accumulator from the event
of the visit's cycle. Register reads and clears are served at the visit, so
they never take a sweep slot, and a write-back can never meet a read of the
same entry.

An accumulator of width w holds 2^w - 1 events. Between two visits a counter
sees at most 256 times its highest event rate, so the width must satisfy
256 x rate <= 2^w - 1:

.. list-table:: Counter classes
   :header-rows: 1

   * - Class
     - Counters
     - Highest rate
     - Events in 256 cycles
     - Width
     - Capacity
   * - fast
     - 0 to 9 (octets, code and disparity errors, idle changes, false carriers, transmit frame starts, errors and fragments)
     - 1 a cycle
     - 256
     - 9
     - 511
   * - fragment
     - 10 to 15 (received frames, fragments, error and cut frames, sync losses, autonegotiation starts)
     - 1 in 6 cycles
     - 43
     - 6
     - 63
   * - frame
     - 16 to 31 (frames of 64 bytes or more by length and kind)
     - 1 in 65 cycles
     - 4
     - ``ACC_WIDTH`` (3 to 6)
     - 7 to 63

Received frame starts are at least six cycles apart because a /S/ must follow
an idle (two code groups) and a frame needs /S/, /T/ and /R/. Transmitted
frame starts have no such bound at the east pins, so they count in the fast
class. A frame of 64 bytes or more occupies at least 65 cycles (SFD and
64 bytes), so the frame class sees at most ceil(256/65) = 4 events, which
every accepted ``ACC_WIDTH`` holds.

After the core reset the first sweep writes every entry from its
accumulator alone, because the memories start unknown (review R6). Counter
registers are not acknowledged until it ends, 256 cycles after the reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Port A
     - Port B
   * - Elastic buffer, one a port
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (420 x 137 um)
     - 16, four a partition
     - write, gated lane clock
     - read, ``core_clk``
   * - Counter banks
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (703 x 137 um)
     - 2, at the bank
     - read, ``core_clk``
     - write, ``core_clk``

``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0. The ports
have no conflict handling. The buffer reader never reads an uncommitted
entry, and the counter sweep never reads an entry whose write-back is
pending.

Power grid
----------

Each partition has Metal1 rails, Metal5 straps crossing the SRAMs' Metal4
supply pins, and TopMetal1 straps, with its supply pins on TopMetal1. The
bank adds TopMetal2 straps and joins each partition by a macro grid with
connections only. The rotated counter banks have their Metal4 supply pins
east to west, so their macro grid uses TopMetal1 straps crossing them with
stacked vias (review R11). Static IR drop is at most 1.5% a rail in each
partition and 1.5% at the bank, because the drops of the two levels add and
the requirement allows 3% in all.

Power
-----

Release 1.1 takes 48.24 mW a partition and 241.82 mW for the bank in the
workload run at the typical corner (sign-off's power check on the build of
commit 4f3fdeb, ``runs/power.rst``). Registers take 21.5 mW of a
partition's 48.2, almost all of it in their clock pins: a register that
holds its value still draws about 5.3 uW at 125 MHz, and every one of the
partition's 3,409 registers takes every edge. The four elastic buffers take
16.5 mW and the clock trees 6.7 mW. The bank's own logic takes 48.9 mW, of
which 17.7 mW are the 3,296 accumulator registers and 14.9 mW the two
counter banks. Release 1.2 cuts this by clock gates on register banks that
hold their value for most cycles in the partitions, and by writing a
counter entry back only when its sum changes. The targets are 43.4 mW a partition and 217.6 mW for
the bank, each 10% below release 1.1.

Clock gates
~~~~~~~~~~~

Every gate is ``pcs_clock_gate``, the wrapper of the kit's latch-based
``sg13g2_slgcp_1`` that the lane's stop gate already uses. Its test enable
(``SCE``) is ``scan_en``, so in ``shift`` every gate is open and every gated
register shifts on its chain. In ``func`` ``scan_en`` is 0 and the gate
follows its enable. The gate's latch is open while the clock is low and holds
the enable while the clock is high, so the enable is taken at the rising edge
and the gated clock cannot glitch.

A gate's enable is the OR of the load conditions of every register behind
it, so a gate is open in every cycle in which any of its registers can take
a new value. The enable also holds the gate open while the registers' reset
is asserted. The registers take their asynchronous reset without a clock
edge, but a simulation that starts with the reset already asserted sees no
falling reset edge, and a register behind a closed gate would then keep its
initial value. A register that loads in only some of the cycles in which
its gate is open keeps its own enable in the RTL, so the gate changes its
value neither open nor closed. This holds for every register behind the
stamp queue's gates (each slot loads by its position), the stamp output's gates
(``stamp_pending`` and ``gmii_rx_ts`` load on different conditions), the
autonegotiation gates (each register loads on its own events of the state
machine) and the configuration gate (each register loads on its own
address).

Two registers have no hold path of their own and are held by their gate
alone. From release 1.2.1 the transmit stamp ``stamp`` (32 registers a
port) loads ``gmii_tx_ts`` at every edge that its gate lets through, because
the gate's enable, the last sampled byte lying outside a frame, is exactly
the condition on which release 1.2 loaded it, and the hold multiplexer did
nothing that the gate does not. Taking it out saves 1,922 um2 of standard
cells a partition by the synthesis estimate (273,953 against 275,875 um2).
The lane read data ``csr_rdata`` has loaded at every edge of its gate since
release 1.2, and the gate then leaves it at zero outside a read. Such a
register takes its data input whenever its gate is open, so the gate must
also be open where the register has to take something other than its load
condition: in reset, which the enable's ``!rst_n`` term gives (the
asynchronous reset clears both registers in any case), and in ``shift``,
which the test enable ``scan_en`` gives, so that the register shifts on its
chain. Both gates meet both conditions. In ``shift`` the RTL stamp would
load ``gmii_tx_ts`` where release 1.2 held it, but the stitched netlist
shifts the chain there, so no function changes. The gated partition is
equal register by register to release 1.1 and, from release 1.2.1, to
release 1.2, in both cases from a reset.

A bank gets a gate only if it has at least 16 registers that hold their
value for most cycles of the workload. Below that, the gate, its enable
logic and the tree leaf that it adds cost about as much as they save.

.. list-table:: Gated register banks
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Gates
     - Registers
     - Enable
   * - receive stamp queue (``u_rxcore.g_port[n].u_stamp``)
     - the four stamp slots
     - 4 a partition
     - 512
     - a stamp is stored or taken
   * - receive stamp output (``u_rxcore.g_port[n].u_read``)
     - ``stamp_pending``, ``gmii_rx_ts``
     - 4 a partition
     - 256
     - a frame start or a stamp byte is read, or the SFD leaves
   * - transmit stamp (``u_lane_tx.g_port[n].u_port``)
     - ``stamp``
     - 4 a partition
     - 128
     - the stamp is sampled between frames
   * - autonegotiation (``g_an[n].u_an``)
     - received word, match counts, state, ability, partner, link timer
     - 4 a partition
     - 296
     - a configuration word or idle is received, the state changes, the
       link timer runs, or a restart holds the timer
   * - lane configuration (``u_csr``)
     - lane, link timer, port and advertisement registers
     - 1 a partition
     - 97
     - a register write
   * - lane read data (``u_csr``)
     - ``csr_rdata``
     - 1 a partition
     - 32
     - a read is pending or acknowledged

A partition gets 18 gates in front of 1,321 of its 3,409 registers. Not
gated are the registers that load in nearly every cycle of traffic (the
receive and transmit pipelines, the buffer pointers, the frame length
counters, the event registers ``stat_event`` and the time of day), the lane
clock's registers, which the stop gate already stops as a whole, the
synchronizers, and the registers that must clear themselves in the next
cycle (``an_restart``, acknowledges), because a pulse behind a closed gate
would never end.

The bank gets no clock gate. Its accumulators (3,296 registers, 17.7 mW)
and its register port were gated in three trial layouts, by counter index
across eight ports (60 gates), by port and counter class (48 gates) and by
accumulator (352 gates, each gate driving its five or six registers in
place of a leaf buffer). The kit's only gate cell with a test enable has the
drive of the smallest buffer, so every gated branch needed buffers behind
its gate, and the tree builder delayed every other register of the bank to
match, by about 1 ns at the slow corner. The partitions' event paths and the
bank's ports, whose budgets count from the registers' mean clock arrival,
then took 3,000 to 4,000 hold buffers, and the bank's utilization rose to
56 to 59% against its 54% (``runs/power.rst``). The bank's top power fell
from 48.9 mW to about 20 mW in those layouts, so about 20 mW more could be
had with a stronger gate cell or a hand-built tree behind the gates.

The placer puts each gate beside its registers, since its output net joins
only them before the tree is built. Clock tree synthesis builds a subtree
behind each gate and balances gated and free sinks within the tree targets
of the table above. The gate's setup and hold checks against the clock at
its ``CLK`` pin are timed with every other path, at both corners and in both
modes. The enable must be stable before the rising edge at the gate, as a
register's data input must, but the gate's clock arrives earlier than its
registers' clock by the subtree behind it, so an enable path has that much
less of the period than a register-to-register path.

Counter banks
~~~~~~~~~~~~~

The sweep still reads one entry every cycle and visits every entry once in
256 cycles, and a register access is still served at the visit of its
entry. The write-back of a visit is skipped when its sum equals the entry,
which is when the accumulator held zero and no clear is served, so the
memory keeps the same value. The first sweep after the core reset writes
every entry, because the entries start unknown. A register read returns the
same value as before, because it takes the sum and never the memory. Nothing
that software can see changes. The read cannot be skipped the same way: the
sweep reads an entry one cycle before its visit, and knowing then whether
the accumulator is zero takes a 256-way select of per-entry flags in each
bank (about 1.4 points of the bank's utilization), which the bank's area
band cannot take.

The elastic buffers already enable each port of their memory only for an
access, so they are not changed.

Checks
~~~~~~

- The equivalence checker proves the partition's synthesized netlist equal
  to release 1.1's RTL from a reset, register by register, which shows that
  no gate changes what a register holds. From release 1.2.1 it also proves
  the netlist equal to release 1.2's RTL, which shows that the transmit
  stamps lost nothing with their hold multiplexers. Sign-off's own checks
  prove each level's netlists equal to its RTL.
- A property check proves that a counter write-back is skipped only after the
  first sweep, with a zero accumulator and no clear served, and that the sum
  then equals the entry.
- An assertion beside each gate whose enable is not a term of every load
  condition checks that no register behind the closed gate would have taken a
  new value. The transmit stamp's assertion checks instead that its gate's
  enable is ``!stamp_hold`` outside reset, which restates the enable's
  assignment (the equivalence with release 1.2's RTL shows that this is
  release 1.2's load condition), and a second one checks that the stamp is
  unchanged after every cycle in which it was held. The simulator runs them in a bench build with assertions on,
  because sign-off's bench runs leave them out.
- The scan flush shifts through every chain with the gates open, and the
  four-state reset check runs on the RTL and the routed netlists.
- The flat clock tree report gives the sinks behind gates and the skew
  between gated and free sinks of each clock.
- The power of the workload run is a goal of each level's sign-off
  configuration (43.4 mW and 217.6 mW), and utilization stays a project check.

Floorplan
---------

The four partitions are stacked as 2:1 stripes from north (``u_lane0``) to
south (``u_lane3``), 30 um apart, with the bank logic in a strip along the east
edge and 30 um margins on the west, north and south edges. Inside a partition
data flows west to east, with two buffer SRAMs on the north edge at R0 and two
on the south edge at MX, their pins facing the middle band. The counter banks
stand turned in the bank strip, one beside lanes 0 and 1 and one beside lanes 2
and 3, with their pins toward the accumulators. ``doc/floorplan.rst`` derives
every outline, keep-out, pin pitch and grid pitch, and ``doc/constraints.rst``
derives the partition's port budgets from the bank's.

From release 1.3 each level also holds 20 groups of spare cells (280 cells,
3,628.8 um2), placed on a lattice of 300 um with 212 um over the lane logic and
the bank's control end, for fixes in metal alone (``doc/floorplan.rst``,
section Spare cells, and ``doc/metal_eco.rst``). They change no function, take
no part in scan, and count in each level's utilization.

Sizes and RTL freeze
--------------------

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test. The specification's outline limits, set at the freeze, are
1,013,000 um2 for the partition and 5,449,500 um2 for the bank. The figures
below come from the release build (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Standard-cell area after routing
     - Utilization
     - Core
     - Die
   * - ``pcs_lane``
     - 15,659
     - 365,308 um2
     - 52.0% (target 52%)
     - 1398.72 x 699.30 um (978,125 um2)
     - 1417.92 x 714.42 um (1,012,990 um2)
   * - ``pcs_bank``
     - 19,017 of its own
     - 493,989 um2 of its own
     - 54.4% (target 54%)
     - 1800.00 x 3001.32 um
     - 1809.60 x 3008.88 um (5,444,869 um2)

In release 1.2 the partition synthesizes to 15,654 cells and routes at
52.6%, and the bank to 19,032 of its own and 55.1% (``runs/power.rst``). In
release 1.2.1 the partition synthesizes to 15,393 cells and routes at 52.1%,
and the bank, whose die is 1803.84 x 3008.88 um (5,427,538 um2), routes at
54.4% (``runs/hold_repair.rst``). In release 1.3, with 280 spare cells
(3,628.8 um2) in each level, the partition routes at 52.4% (51.9% without its
spares) and the bank, whose die is 1804.32 x 3008.88 um (5,428,982 um2), at
53.7% (53.3% without), release build of commit ca0b664 (``runs/spares.rst``).
In release 1.6 the partition, synthesized at the highest effort, has 15,166
cells and routes at 52.3% (51.8% without its spares), and the bank, whose die
is 1803.84 x 3008.88 um (5,427,538 um2), routes at 54.2% (53.8% without),
release build of commit 4eb4d45 (``runs/release_1_6.rst``). In release 1.7
the partition has 15,356 cells and routes at 52.3% (51.8% without its
spares), and the bank, whose die is 1805.28 x 3008.88 um (5,431,871 um2),
routes at 54.1% (53.7% without), release build of commit bbce0f4
(``runs/release_1_7.rst``).

Utilization is the standard-cell area after routing, fill, decap and tap cells
excluded, over the placeable area. The placeable area is the core less the
macros with their halos, and at the bank also less the partitions and the
channels. All levels together hold 79,696 cells in release 1.6 against the planned
78,500 (``make cell-counts``).

Scan
----

Chains use ``sg13g2_sdfrbpq_1`` and never mix clock trees, so no lockup
latch is needed. Each partition has two lane chains and two core chains on
its ``scan_in[3:0]``, and the bank has three core chains and one register
chain on ``scan_in[19:16]``. Bank scan ports 4n to 4n+3 belong to lane n. No
chain ends on a synchronizer's first stage, and ``scan_en`` gets a buffer
tree.
