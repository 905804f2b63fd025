Chongqing-PCS interface
=======================

Chongqing-PCS terminates four 5 Gbaud SerDes lanes, each carrying four
1 Gb/s ports in QSGMII or QUSGMII format, and presents the sixteen ports to
a switch as GMII with a timestamp sideband. This document gives what you can
see at the pins of the bank (``pcs_bank``) and of a lane partition
(``pcs_lane``), and in the registers. It is written so that a testbench can
be built from it alone. The clocking, floorplan and sizes are in the plan
(``doc/plan.rst``).

Port n of the sixteen is lane n/4, slot n%4 of that lane. Within a lane the
ports are called 0 to 3.

Bank ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``lane<n>_rx_clk``
     - in
     - 1
     -
     - receive word clock of lane n from the CDR, 125 MHz +-100 ppm, may stop
   * - ``lane<n>_rx_word``
     - in
     - 40
     - ``lane<n>_rx_clk``
     - four received code groups, stable 2.8 to 8.8 ns after the clock edge
   * - ``lane<n>_tx_word``
     - out
     - 40
     - ``core_clk``
     - four transmitted code groups
   * - ``gmii_txd``, ``gmii_tx_en``, ``gmii_tx_er``
     - in
     - 128, 16, 16
     - ``core_clk``
     - transmit GMII, port p on bits ``[8p+7:8p]`` and bit p
   * - ``gmii_tx_ts``
     - in
     - 512
     - ``core_clk``
     - transmit timestamp of port p on ``[32p+31:32p]``
   * - ``gmii_tx_ce``
     - out
     - 16
     - ``core_clk``
     - transmit byte strobe of port p
   * - ``gmii_rxd``, ``gmii_rx_dv``, ``gmii_rx_er``
     - out
     - 128, 16, 16
     - ``core_clk``
     - receive GMII
   * - ``gmii_rx_ts``
     - out
     - 512
     - ``core_clk``
     - receive timestamp of port p
   * - ``gmii_rx_ce``
     - out
     - 16
     - ``core_clk``
     - receive byte strobe of port p
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - main clock and its reset (asserted low, asynchronous)
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     -
     - register port clock (50 MHz) and its reset (asserted low, asynchronous)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - register acknowledge and read data
   * - ``tod``
     - in
     - 32
     - ``core_clk``
     - time of day, sampled every cycle
   * - ``lane_lock``
     - in
     - 4
     - none
     - CDR lock of each lane, asynchronous
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1, 1, 1
     -
     - test controls, held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``scan_clk``
     - scan chains; bits 4n to 4n+3 belong to lane n, bits 16 to 19 to the bank

Lane partition ports
--------------------

A partition has the lane's share of the bank's ports with the prefixes and
port indices removed: ``lane_rx_clk``, ``rx_word[39:0]``, ``tx_word[39:0]``,
``gmii_*`` for its four ports (``gmii_txd[31:0]``, ``gmii_tx_ts[127:0]`` and
so on), ``core_clk``, ``core_rst_n`` (released synchronously by the bank),
``lane_lock``, ``tod[31:0]`` (the bank's registered copy), ``scan_clk``,
``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``. It also
has these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 12, 32
     - register request on ``core_clk``
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - register acknowledge and read data
   * - ``stat_event``
     - out
     - 128
     - counter events, one cycle each, bit ``32p+i`` for counter i of port p

``csr_req`` is a one-cycle pulse with ``csr_write``, ``csr_addr`` and
``csr_wdata`` valid in that cycle. The partition answers with a one-cycle
``csr_ack`` two cycles later, with ``csr_rdata`` valid in the same cycle
(zero for a write). The bank sends at most one request until the
acknowledge.

Line coding
-----------

Each lane word holds four 10-bit code groups. Bit 0 of a word is the first
bit on the line, and the code group in bits ``[10k+9:10k]`` carries the bits
a, b, c, d, e, i, f, g, h, j from bit ``10k`` upward. Code groups use the
8b/10b code of IEEE 802.3 Clause 36, which is the code given in the reference
document on the USB 3.0 physical layer, section 6.3.

On transmit, port p always uses code group slot p of ``tx_word``. On
receive, the partition finds the code group boundary (one of ten bit
offsets) from commas and the slot of port 0 from the K28.1 marker, so a
port's code groups may lie in any slot and may straddle two words.

Every port runs the ordered sets of Clause 36 on its own, one code group a
cycle: idles /I1/ (K28.5 D5.6) and /I2/ (K28.5 D16.2), configuration sets
/C1/ (K28.5 D21.5 and two data groups) and /C2/ (K28.5 D2.2 and two data
groups), start /S/ (K27.7), end /T/ (K29.7), carrier extend /R/ (K23.7) and
error propagation /V/ (K30.7). A frame starts only in an even code group
position.

Port 0 marks its slot by sending K28.1 in place of K28.5 in every idle and
every configuration set. Ports 1 to 3 send K28.5. A receiver accepts K28.1
as a comma in any slot and treats it as K28.5 after the slot map is known.

Receive
-------

Alignment and slot map
~~~~~~~~~~~~~~~~~~~~~~

The aligner looks for the comma pattern (0011111 or 1100000 in bits a to
f and i) at each of the 40 bit positions of every word, and counts the
commas at each position. A count goes up for each comma at its position
that comes at most four words after the one before, and restarts after a
longer gap and after every move. A position other than the current
boundary fires when its count is three or more, that is on its third comma
and on every later one.

A comma at the current boundary, in any slot, restarts every count and
stops every fire in its word, but only while the boundary is trusted. The
boundary is trusted while some slot is in sync, or while no slot out of
sync has received a code error or a disparity error since the boundary last
moved. Errors of the groups still decoded at the old boundary after a move
are not taken. On a good boundary the slots out of sync decode valid
groups, so the commas of every idle gap protect it while its slots acquire
sync. On a boundary taken from false commas the slots err within a few
words, and the false commas at that boundary then no longer cancel the
count of a real idle gap.

A fire moves the boundary to its position in two cases:

- while no slot of the lane is in sync, once a slot out of sync has
  received a code error or a disparity error since the boundary last moved,
  or at any time before the first lock after a reset;
- while some slots are in sync and others are not, after a slip (see
  Line slip). A fire counts toward a slip when its comma did not also come
  at that position in the word before, and only when a slot that is out of
  sync has received a code error or a disparity error since the last fire
  that counted. Counted fires at one offset (the
  bit position within the code group, in any slot) add up while no comma
  comes at the current boundary, and the next such fire after five counted
  ones moves the boundary. A fire is counted one word after it occurs, so
  with idles this is the sixth fire, the eighth comma of one idle port.

When several positions fire in one word, the lowest offset is taken. Idles
and configuration sets repeat a comma in their slot every two or four
words, so an idle gap of 12 bytes holds five or six. Data can form a false
comma across two ports' code groups, about three times in a hundred words
when every port is inside a frame, and repeated payload bytes can form one
at the same position in every word or every second word, also at 10 and
100 Mb/s where each byte repeats. Of the 65,536 pairs of bytes that ports 1
and 2 can repeat side by side, 390 (such as 0x60 and 0x08) form a comma
across their slots within every two words, whatever their running
disparities. Of these, 190 form a valid K28.1 (such as 0x63 and 0x28, or
0x6D and 0x48) or K28.5 (such as 0x6E and 0x37) across the two slots, but
the next code group in that slot is D24.1, D24.2, D24.5 or D24.6, so no
slot acquires sync on them (see Decode and synchronization). None of these
false commas can move a boundary on which every slot is in sync, or one on
which the slots that are out of sync decode valid code groups, such as a
port still inside a frame that began before the lane locked. A boundary
taken from them is left again on the next idle gap of any port, because no
slot can sync on it and its slots soon err, and the slot map is not set
there.

The slot map is set when two K28.1 in a row are seen in the same slot, the
second while that slot is in sync. The first may come while the slot is
still acquiring sync, so the idle gap of port 0 that finds the boundary also
sets the map. It is cleared whenever the boundary
moves, and when port 0's slot carries the code groups of another port.
Port 0 sends K28.1 only, so while the map is valid every K28.5 in its slot,
at either running disparity and in sync or not, is marked. The map is
cleared on a marked K28.5 when another was marked in the four words before
it, and on a /S/ in port 0's slot within four words after a marked K28.5. Another port's idles put a K28.5 into the slot every second
word and its configuration sets every fourth, and its /S/ follows an idle's
K28.5 by two words, so they clear the map on their second K28.5 or on the
/S/ after the first. Marks are not taken in the three words after a move of
the boundary, and the marks of the last four words are dropped when the map
is set at a new slot. A single K28.5 in port 0's slot clears nothing. One bit error can make a K28.5 from a data group of port 0
(D3.2, D11.2 and D19.2 at positive disparity, D12.5, D20.5 and D28.5 at
negative), and that error then reaches port 0 alone, inside its frame.
Port 0's own /S/ comes at least 13 words after its last data group, after
an idle of K28.1. A K28.5 can't be made from a K28.1 by a single bit error.

The map is also cleared when two or more slots see code-group errors close
together. A slot in sync that receives a code error or a disparity error
is erring from that group through the next three, and longer while more
errors come, which is the time its synchronization state machine spends in
SYNC_ACQUIRED_2 to SYNC_ACQUIRED_4A (Clause 36, figure 36-9). A slot that
loses sync is erring for the group on which it does. After a word in which
two or more slots are erring, the map is cleared, and it is not set in that
word. The groups of that word still reach the ports as mapped. Single
errors in two slots therefore clear the map when they arrive at most three
words apart, and errors in one slot alone never do. Words here start at the
boundary offset, and slot k holds bits offset + 10k to offset + 10k + 9,
which may run into the next lane word. A burst of bit errors
that runs from one slot's code group into the next gives errors in two
slots and clears the map too.

The map is also cleared when the code group parity of one slot changes and
that of another slot holds. A slot's parity is checked once the slot has
received a comma in sync at the parity it holds. The comma that takes the
parity after a new slot map does not check it, and a loss of sync, a new
slot map or a move of the boundary clears the check. A checked slot that
receives a comma at the wrong parity starts acquisition from it (see Decode
and synchronization). When that acquisition reaches ACQUIRE_SYNC_2, on the
data group after its second comma, the lane holds a parity change from the
second word after that data group. The change is held until the map is
cleared or set at a new slot, or until no slot is checked or in such an
acquisition, and while it is held no slot's parity becomes checked. A comma
that a checked slot receives in sync at its parity while a change is held
clears the map from the word of that comma.

Every port sends its commas in even code group positions. After a slip by
whole code groups, a slot's idles fall at the other parity where its new
port reaches the pins a word earlier or later than its old one, or where
the two ports' positions differ in parity. Whatever parities the ports run
at, one, two or three slots change and the rest hold. A loss of an odd
number of whole words, as across a clock stop with ``lane_lock`` high,
moves all four slots alike, so each acquires sync again on its own and the
map stays. A single bit error can make one comma at the wrong parity, but
the port's own commas then fall at the other parity of the acquisition
that it starts, which ends before a second comma.

A clear costs every port of the lane its frames until the map is set again
at port 0's next idle gap. That is at most one frame of 1,522 bytes and its
gap while port 0 runs at 1000 Mb/s, and 10 or 100 times as long at 100 or
10 Mb/s. Each port ends an open frame with ``gmii_rx_er`` and delivers
again from its first frame start after the map is set. Line slip gives the
reason for the rule.

Decode and synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has its own running disparity and its own synchronization state
machine (Clause 36, figure 36-9), and these run as soon as the boundary is
known, before the slot map. When the boundary moves, every slot starts its state
machine with the commas already seen at its position of the new boundary
counted, at most two, so the slot whose commas moved the boundary acquires
sync on its next comma, and a gap that straddles the move is not lost. A port therefore needs four commas of one idle gap to find
the boundary and sync, and a 12-byte gap holds five. In port 0's slot the
fourth K28.1 is the first of the two that set the map, and the fifth sets
it. Port 0 is then in sync only from the data group after that comma, so a
frame that port 0 starts directly after this gap is lost, as is any frame
that starts before its port is in sync. The state moves with its slot to the port that
the slot map gives.

A slot's running disparity is unknown after a reset, after every move of
the boundary and whenever the slot map is set to a new slot (from cleared,
or to another slot for port 0). After a new map it is unknown from the
second word after the K28.1 that sets the map, and the word between is
still checked against the disparity held before. A map that is set again
on the same slot, as every idle gap of port 0 does, leaves it known. While it is unknown, a
code group that is valid at either running disparity is taken without a
disparity error, and the first code group that is valid at only one of
them, or a comma, seeds it (reference document on the USB 3.0 physical
layer, section 6.3.2, rules 2 and 3). It then updates once a cycle from
each received code group. Groups whose code is the same at both
disparities can't show a disparity error, so only the seeding group goes
unchecked. A new slot map also makes the code group parity of every slot
unknown, from the same word. The slot's next comma then sets the parity in
whichever position it comes, and the slot stays in sync.

The state machine departs from figure 36-9 in three places. First, in
COMMA_DETECT_1, COMMA_DETECT_2 and COMMA_DETECT_3 only the data group of an
idle or a configuration set (D5.6, D16.2, D21.5 or D2.2) moves it on, and
any other code group, a valid data group included, returns it to
LOSS_OF_SYNC. A slot therefore enters sync only on one of these four groups
received directly after a comma. Every port sends one of them after each of
its commas. Second, the parity after a new slot map (above). Third, a slot
in sync whose parity is known and that sees a comma in an odd code group
position leaves sync at once and starts acquisition from that comma, as
from the first comma after a loss of sync, where Clause 36 counts it as one
bad group of four. Inside a frame such a comma ends the frame with an error
either way, and after a slip by whole code groups the commas of the slot's
new port can all fall at odd positions, which Clause 36 would not acquire
from within one short idle gap.

A code group that is in neither column of the code table is a code error. A
code group that is in the column for the other running disparity is a
disparity error. Either kind is replaced by the error code K28.4 and
counted while the port is in sync. Errors are not counted while a port is out
of sync.

At 10 and 100 Mb/s the errors in the copies of a byte that are not kept are
counted too. The write side holds up to 31 of each kind and adds one of each
to every buffer entry that it writes without an error of that kind, so they
are counted a few cycles late. Inside a frame that is one entry per byte.
Errors are lost only when more than 31 of one kind wait, which takes more
such errors than bytes over a stretch of a frame. The copies of one byte
hold at most 23 errors while the port stays in sync.

Frames
~~~~~~

The receive function of Clause 36 maps code groups to GMII:

.. list-table::
   :header-rows: 1

   * - Received
     - ``gmii_rx_dv``
     - ``gmii_rx_er``
     - ``gmii_rxd``
   * - idle or configuration set
     - 0
     - 0
     - 0x00
   * - /S/
     - 1
     - 0
     - 0x55
   * - data code group inside a frame
     - 1
     - 0
     - the byte
   * - /V/, K28.4 or any other control group inside a frame
     - 1
     - 1
     - undefined
   * - /T/ and what follows until the next /S/
     - 0
     - 0
     - 0x00
   * - a non-idle code group outside a frame (false carrier)
     - 0
     - 1
     - 0x0E
   * - a frame cut by loss of sync, lane stop, buffer underrun or a change
       of the port's speed
     - 1
     - 1 in its last cycle
     - undefined

As in Clause 36, a /S/ starts a frame only when it follows an idle or a
configuration set. A /S/ anywhere else outside a frame is a false carrier.
Frame starts are therefore at least six cycles apart on a port.

A K28.5 inside a frame ends it, as in Clause 36. Its cycle carries
``gmii_rx_er`` and is the frame's last. A far end that restarts
autonegotiation inside a frame sends configuration sets without /T/
(Clause 36, figure 36-5), so its frame ends this way at every speed. Such a
frame counts in ``rx_error_frames`` and not in ``rx_cut_frames``, and the
K28.5 cycle counts in ``rx_octets`` but not in the frame's length.

A frame is either delivered whole or ends with ``gmii_rx_er``. Idles
between frames may be added or removed by the elastic buffer, so you can't
rely on the number of idle cycles between two received frames.

Speeds and replication
~~~~~~~~~~~~~~~~~~~~~~

At 1000 Mb/s ``gmii_rx_ce`` rises on every port in the same cycle, at most
8 cycles after the core reset ends, and then stays 1. At 100 Mb/s the
far end repeats each byte of the GMII stream ten times and at 10 Mb/s one
hundred times, idles included. The receiver keeps one copy of each byte and
marks the cycle that carries it with ``gmii_rx_ce``, one cycle in ten (or a
hundred). ``gmii_rxd``, ``gmii_rx_dv`` and ``gmii_rx_er`` are valid only
where ``gmii_rx_ce`` is 1. Copies are counted from the /S/, so the first copy
of each byte is kept. An error in a copy that is not kept doesn't mark the
frame. A port's speed is the one that autonegotiation found,
or the forced speed when autonegotiation is off.

Timestamps
~~~~~~~~~~

``LANE_CONFIG.qusgmii`` selects the lane's format.

In QUSGMII format the four code groups that follow /S/ carry the frame's
32-bit timestamp, least significant byte first, in place of preamble bytes.
The receiver presents them on ``gmii_rxd`` as 0x55 and places the stamp on
``gmii_rx_ts``.

In QSGMII format ``gmii_rx_ts`` carries the value of ``tod`` at which the
frame's /S/ entered the elastic buffer. The offset between the cycle in which
the lane word holding the first bit of the /S/ code group is at the west pins
(the first of the two words where the /S/ straddles them) and the ``tod``
value in the stamp is
the same for every frame, port and buffer fill, within one ``core_clk``
cycle. It is at most 16 cycles. A pause of the lane clock while a /S/ is
in the lane's receive pipeline (the 7 lane cycles from the west pins to the
buffer) delays that frame's stamp by the length of the pause.

In both formats ``gmii_rx_ts`` is valid from the cycle that presents the
SFD (the first byte 0xD5 of the frame) and holds until the SFD of the
port's next frame. For a frame whose SFD cycle carries ``gmii_rx_er``,
``gmii_rx_ts`` may or may not change in that cycle, and it may change at a
later byte 0xD5 of the same frame.

Elastic buffer
~~~~~~~~~~~~~~

Each port has a 256-entry buffer, written on the lane clock and read on
``core_clk``. The write side removes an /I2/ pair when its view of the fill
is at or above 24 entries. The read side inserts /I2/ pairs (two idle cycles
on GMII each) after an idle for as long as its view is at or below 8
entries, so a single idle between two frames refills the buffer. At 10 and
100 Mb/s it inserts at most one pair after each idle, because inside a frame
the write side stores one entry per byte and the view stays low ahead of
every frame start. Neither happens inside a frame or a configuration set.
The read side never reads an entry
that the write side has not committed. A write is committed three lane
cycles after it, so that entries written while a lane reset was reaching the
write pointer are never read.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
     - Measured between
   * - west pin to buffer write
     - 7 lane cycles
     - the ``lane_rx_clk`` edge that captures the word at the pins and the edge that writes the code group's entry
   * - buffer read to east pin
     - 5 ``core_clk`` cycles
     - the edge that reads the entry and the edge that launches its byte on ``gmii_rxd``
   * - east pin to west pin (transmit)
     - 8 ``core_clk`` cycles, constant
     - the edge that samples a byte at the east pins and the edge that launches its code group on ``tx_word``

Lane stop and restart
~~~~~~~~~~~~~~~~~~~~~

A lane stops when ``lane_lock`` falls (the CDR may then stop its clock), when
``LANE_CONTROL.run`` is cleared, when its clock stops for 16 ``core_clk``
cycles or more, or while ``LANE_CONTROL.reset`` holds it. A clock stop with
``lane_lock`` high keeps the boundary and the slot map. Every stop and
every lane reset, however short, is handled the same way:

1. The core side sets ``LANE_RX_STATUS.stopped`` within 16 ``core_clk``
   cycles of the lane's last clock edge. A pause of the lane clock shorter
   than 6 ``core_clk`` cycles is never flagged. A pause of N cycles is a gap
   of N + 1 lane periods between two rising edges. It loses no data when the
   pauses that fall within one received frame add up to less than 6 cycles.
   Otherwise the frame may end with ``gmii_rx_er``, as for a read that
   reaches the write pointer, because the buffer can't be refilled inside a
   frame.
2. From then on each of the lane's ports ends an open frame with
   ``gmii_rx_er``, delivers no bytes, generates no receive counter events
   except those of the cut frame, and keeps its transmit side running.
3. When the lane clock runs again and the lane is out of reset, the core side
   clears ``stopped`` once it has seen 12 lane clock edges, and delivers from
   the next frame start of each port.
   Data resumes within 2,000 cycles of the restart (autonegotiation aside),
   and every frame that starts from then on is delivered, for frames up to
   1,522 bytes, at 10, 100 and 1000 Mb/s. Every port is then in sync, except
   that a port at 10 or 100 Mb/s that is inside a frame at the restart syncs
   on its next idle gap. Other lanes are not disturbed.

A clock stop with ``lane_lock`` high resets nothing on the lane side. The code
groups that are in the receive pipeline, and the word held at the west pins,
reach the buffer only after the restart, directly ahead of groups that the far
end sent much later. Their entries are committed by the tenth lane clock edge
after the restart, and each port skips them while ``stopped`` is still set, as
it skips what the buffer held at the stop. None of these groups is delivered,
stamped or counted, so a frame whose /S/ was among them is lost.

A read that would reach the write pointer inside a frame, before the stop
flag, ends the frame with ``gmii_rx_er`` at once and freezes the port as the
flag does.

When a software stop and a loss of lock meet, the lane is stopped while
either holds, and the boundary and slot map are cleared if ``lane_lock``
was low at any time.

Line slip
~~~~~~~~~

A line slip is a shift of the bit position at which the CDR starts its words
while ``lane_lock`` stays high, by 1 to 39 bits. Code groups then arrive at
another position of the 40, so the boundary, the slot of each port or both
are wrong. A slip by a whole number of code groups (10, 20 or 30 bits)
keeps the boundary and moves every port to another slot.

After a slip that moves the boundary, the slots decode at the old boundary
until the aligner moves. Slots whose ports carry frames of varied data see
code errors and lose sync within a few words. Slots whose ports send idles,
or frames of one repeated byte, may go on decoding valid data groups at the
old boundary and stay in sync, because neighbouring code groups join into
regular patterns, but they see no comma there. The aligner moves on the
slip rule once some slot has lost sync and the commas of an idle port have
fired six times at the new offset (about 16 words of idles), or on the
third comma once every slot has lost sync and a slot out of sync has
received a code error or a disparity error. Counted fires keep adding up
across idle gaps, so the five or six commas of several 12-byte gaps
suffice. While every slot stays in sync at the old boundary, the aligner
doesn't move, and the ports show false carriers and deliver no frame.

After a slip by whole code groups, the boundary stays and each slot
carries another port's code groups. The slot map is cleared by the second
K28.5 of an idle gap or of configuration sets in port 0's old slot, or by
the /S/ that follows the gap's last K28.5, and set again by the second
K28.1 in a row in port 0's new slot, so it follows at the first idle gap of
port 0 or of the port now in port 0's slot. While the map is cleared every
port of the lane is out of sync. A slot whose new port sends its idles at
the other parity sees a comma at the wrong parity and acquires sync again
from that comma, so the commas of one 12-byte gap suffice. That gap holds a
parity change, and the next comma of a port in a slot that kept its parity
clears the map. Once the map is set at the new slot, a slot takes the
parity of its next comma and stays in sync.

A slip by whole code groups also shows in the running disparity. Each slot
keeps its old port's disparity until the new port's first code group whose
encoding depends on it, and that group is a disparity error where the two
ports' disparities differ. The slot follows its new port from then on, so
it flags once. A map set at the new slot makes every slot's disparity
unknown (see Decode and synchronization), so a slot that has not flagged
by then never does. A slip can change the disparity of any number of slots from
none to four, because a slot's new port sends its groups a word earlier or
later than the old one. A slot whose new port sends its idles at the other
parity sees a comma at the wrong parity and loses sync, which counts as
erring too, until the map is set at the new slot. When two slots err at most three words apart, the map is
cleared (see Alignment and slot map) and set again at the next idle gap of
port 0 or of the port now in port 0's slot. Inside frames of varied data
most groups depend on the disparity, so the errors come within a few words
of the slip. A port that sends groups whose code doesn't depend on it (the
preamble, payload of such bytes, or one such byte repeated at 10 and 100
Mb/s) delays its slot's error to its next group that does, at the latest
its /T/.

A move of the boundary or a new slot map puts every port of the lane out of
sync for at least one code group. Each port then ends an open frame with
``gmii_rx_er``, and syncs again on the commas of its next idle gap. At
1000 Mb/s, with frames up to 1,522 bytes, idle gaps of at least 12 bytes
and autonegotiation complete, every port of the lane is in sync and
delivers every frame that starts from then on within 2,000 ``core_clk``
cycles of the slip, as after a lane restart. The exception is a slip while
every slot stays in sync at the old boundary (above). At 10 and 100 Mb/s
a port that lost sync inside a frame waits for its next idle gap, ten or a
hundred times later. For a slip while the lane is stopped, the bound counts
from the restart. The other lanes are not disturbed, and the transmit side
keeps running.

A byte that was not sent on a port is delivered there with ``gmii_rx_dv``
only inside a frame that carries ``gmii_rx_er``, with two exceptions that
can't be told from good data:

- After a slip that moves the boundary, the code groups of a frame open at
  the slip, decoded at the old boundary, may happen to be valid data groups
  followed by a valid /T/ before the port loses sync. The frame check
  sequence of the MAC rejects such a frame.
- After a slip by whole code groups, every code group is still valid, so a
  port's slot carries another port's groups until the slot map is cleared
  or set again. Where two slots err at most three words apart, the map is
  cleared after the second error, and every port of the lane then ends its
  open frame with ``gmii_rx_er``. Until then a frame open at the slip may
  end with the new port's /T/, and a frame that another port starts and
  ends in that time is delivered whole on the wrong port. After a slip that
  shows one such error or none, or errors further apart, a frame open at
  the slip continues with the other port's groups and ends with its /T/.
  Where the two ports' running disparities differ, the first group after
  the slip that depends on the disparity is a disparity error and the frame
  carries ``gmii_rx_er`` there, as any error inside a frame does (see
  Frames). Otherwise only its frame check sequence shows the splice. A
  frame that another port of the lane starts and ends before the slot map
  is cleared is delivered whole, with a good frame check sequence, on the
  wrong port. This lasts until port 0 or the port now in port 0's slot
  sends an idle gap, or until a port whose idles now fall at the other
  parity has sent two commas and a port in a slot that kept its parity
  sends one after them, at most one frame of 1,522 bytes and its gap (about
  1,540 cycles).

Software sees a slip through ``LANE_RX_STATUS`` (a new boundary offset or
slot of port 0, and ``slot map valid`` low while the map is cleared),
``PORT_STATUS.sync`` low on the ports out of sync, and the counters:
``rx_sync_losses`` counts each loss of sync (one or two on each port for a
slip, the second where a slot acquires again from a comma at the wrong
parity), ``rx_error_frames`` the frames ended by it, ``rx_false_carriers``
the data groups decoded outside frames at the old boundary, and
``rx_code_errors`` and ``rx_disparity_errors`` the errors decoded while in
sync. ``LANE_RX_STATUS.boundary locked`` stays 1 and ``stopped`` stays 0,
because the lane clock keeps running.

Release 1.3 and earlier did not clear the map on disparity errors, so every
slip by whole code groups could deliver frames of another port until the
next idle gap of port 0 or of the port in its slot. Release 1.3.1 cleared
the map on a single K28.5 in port 0's slot and kept each slot's disparity
and parity when the map was set at a new slot, so the late errors of a slip
could clear a map that was already right, and the lane then resumed after
about 3,100 cycles.

Release 1.5 and earlier did not clear the map on a change of parity, so
after a slip by 20 bits in which one slot or none errs, the two ports that
trade slots outside port 0's could exchange whole frames until port 0's
next idle gap.

Releases 1.1 to 1.3.1 set the map only from two K28.1 that were both
received in sync. When port 0's gap was the one that found the boundary,
only its fifth K28.1 was in sync, and the map waited for port 0's next gap,
2,789 cycles after a restart in the receive unit bench, when a long frame
followed.

Release 1.0 moved the boundary only while no slot was in sync, set the slot
map from slots out of sync, and never cleared it on K28.5. Its slots lost
sync on commas at the wrong parity as Clause 36 does. A lane of release 1.0
could stay with one port out of sync after a slip while every port sent
idles, until ``lane_lock`` fell.

Transmit
--------

Each port takes one byte a ``gmii_tx_ce`` cycle: every cycle at 1000 Mb/s,
one in ten at 100 Mb/s and one in a hundred at 10 Mb/s. Bytes are sampled in
the cycle in which ``gmii_tx_ce`` is 1, and each byte is sent ten or a
hundred times at the lower speeds. A change of the port's speed reaches
``gmii_tx_ce`` only while the last byte sampled was outside a frame, so a
running frame is taken and sent to its end at the speed at which it
started. ``gmii_tx_ce`` is 0 while the core domain
is in reset, so no byte is accepted then.

A frame is the run of ``gmii_tx_en``. Its first byte must be a preamble byte
and the frame must hold at least seven bytes before the SFD. The transmitter
replaces the first byte by /S/, sends the data, then /T/ and /R/ (and one more
/R/ if needed to end on an even position), then idles. If ``gmii_tx_en``
rises in an odd position, the transmitter completes the idle and drops the
frame's first byte, as in Clause 36, so every byte of the frame still leaves
after the same number of cycles. In QUSGMII format the four bytes after /S/ are replaced by
``gmii_tx_ts``, least significant byte first, sampled in the cycle in which
``gmii_tx_en`` rises. Because at least five bytes follow the /S/ before the
SFD even when a preamble byte is dropped, the stamp always fits.

``gmii_tx_er`` inside a frame sends /V/ in place of the byte, or of the
stamp byte in QUSGMII format. An error on the byte that /S/ replaces, or on
the first byte that an odd start drops, sends /V/ in the code group directly
after the /S/, as Clause 36 does for a start with TX_ER, and the byte (or
stamp byte) of that position is lost. The /S/ keeps its latency and the
frame counts in ``tx_error_frames``. At 10 and 100 Mb/s the later copies of
the byte carry /V/ in any case.

At 10 and 100 Mb/s the stamp replaces the four bytes after the /S/ byte,
and each of them is sent ten or a hundred times like any other byte. All
ports at the lower speeds share one strobe phase, so their frames always
start on an even code group.

Autonegotiation's request for configuration sets takes the transmit
latency, as a byte sampled in its cycle does. A frame whose first byte is
sampled in that cycle, so that its /S/ would fall in the position of the
first /C1/, is dropped, and so is a frame whose first byte is sampled while
configuration sets are requested. A frame whose first byte is sampled before the
request is finished first, and its /T/ and /R/ are followed directly by
/C1/, with no idle between. This holds for an odd start whose first byte is
sampled one cycle before the request, whose /S/ takes the position that the
first /C1/ would otherwise have had. Otherwise configuration sets begin with
/C1/ in the first even position at or after the request's position. When
autonegotiation stops
sending them, the configuration set in progress is completed, and a frame
is sent only when its first byte arrives after that set and the first code
group of an idle. A frame is dropped as well when
its first byte arrives before the previous frame's /T/, the one or two /R/
that end it, and the first code group of an idle (K28.5, or K28.1 on port
0) have been sent, because the latency
is fixed and the frame can't be delayed. At 1000 Mb/s that is a gap of two
bytes or less after a /T/ in an even position, and of three bytes or less
after a /T/ in an odd position. After a gap of three bytes at the even
alignment the frame starts in an odd position and loses its first byte as
above, and the line carries /T/ /R/ K28.5 D16.2 (or D5.6) /S/, with
K28.1 on port 0, which a
Clause 36 receiver takes as the end of one frame, an idle and the start of
the next. At 10 and 100 Mb/s every gap lasts at least 10 cycles and no
frame is dropped for it. A dropped frame
is not counted, except in ``tx_octets``, which counts every byte accepted
with ``gmii_tx_en``, the first byte of an odd start included.
``gmii_tx_er`` outside a frame is ignored.

``tx_word`` is all zeros while the core domain is in reset and for one cycle
after it. The line then carries the D5.6 that ends an idle and one whole
idle, followed by the configuration sets of autonegotiation where it is on,
as it is at reset (``PORT_CONFIG`` bit 2), and by idles where it is off.

Autonegotiation
---------------

Each port runs Clause 37 autonegotiation with the SGMII link timer
(``LINK_TIMER`` cycles, 200,000 by default, which is 1.6 ms). The port sends
``AN_ADVERT`` (default 0x4001) and takes the partner's word into
``AN_PARTNER``. When it completes, the port's speed is taken from bits 11:10
of the partner's word (00 for 10 Mb/s, 01 for 100 Mb/s, 10 for 1000 Mb/s).
The reserved code 11, from the partner or forced in ``PORT_CONFIG``, runs
the port at 1000 Mb/s.
Configuration sets received after completion restart it.

While autonegotiation is on and not complete, a /S/ starts no frame, as in
Clause 36, where a receiver takes no packet until ``xmit`` is DATA (figure
36-7a). The frame is dropped with no ``gmii_rx_er``, no false carrier and
no count, and so is a frame whose /S/ is still in the elastic buffer when
autonegotiation completes. A far end whose link timer runs out first sends
frames before this end completes, and those frames are lost. Frames whose
/S/ reaches the west pins more than 16 cycles after completion are
delivered whole, and one whose /S/ comes within 16 cycles of it, either way,
is either dropped or delivered whole. After a restart of autonegotiation, a
/S/ that reaches the west pins more than 16 cycles later starts no frame.
Section Counters gives what happens to a frame that is open at the restart.

A write to ``AN_ADVERT`` changes the word sent at once. Set
``PORT_CONFIG.restart`` after it, because a negotiation under way may
complete with the old word. When the word changes, one configuration set may
carry the low byte of the old word and the high byte of the new.

Registers
---------

Register access
~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. You hold
``reg_req`` high with ``reg_addr``, ``reg_write`` and ``reg_wdata`` until
``reg_ack`` rises. ``reg_ack`` stays high with ``reg_rdata`` until you lower
``reg_req``, and then falls. A new request may start in the cycle after
``reg_ack`` has fallen. Addresses are word addresses. A read of an unused
address returns 0 and a write to it is acknowledged and ignored.

While the core domain is in reset, a request is not acknowledged until that
reset ends. After ``reg_rst_n`` has been asserted, the port takes no request
until the core side has finished the request that the reset cut. A request
cut by ``reg_rst_n`` may or may not take effect.

Bank registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5043_5301
     -
   * - 0x0001
     - ``COUNTER_STATUS``
     - RO
     -
     - bit 0: the initial sweep has ended
   * - 0x1000 + 32p + i
     - counter i of port p
     - RC
     - 0
     - read: the count; write: clear
   * - 0x2000 + 0x1000n + a
     - lane n register a
     -
     -
     - see the lane registers

Lane registers
~~~~~~~~~~~~~~

Address a is the partition's ``csr_addr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``LANE_CONFIG``
     - RW
     - 0x0
     - bit 0 ``qusgmii``
   * - 0x001
     - ``LINK_TIMER``
     - RW
     - 200000
     - bits 17:0, link timer in ``core_clk`` cycles
   * - 0x002
     - ``LANE_RX_STATUS``
     - RO
     -
     - bit 0 boundary locked, bit 1 slot map valid, bits 5:2 boundary offset, bits 7:6 slot of port 0, bit 8 stopped, bit 9 ``lane_lock`` (synchronized)
   * - 0x003
     - ``LANE_CONTROL``
     - RW
     - 0x1
     - bit 0 ``run``: the lane may run, bit 1 ``reset``: the lane is held in reset
   * - 0x010 + 0x10p
     - ``PORT_CONFIG``
     - RW
     - 0x6
     - bits 1:0 forced speed, bit 2 autonegotiation on, bit 3 restart (reads 0)
   * - 0x011 + 0x10p
     - ``PORT_STATUS``
     - RO
     -
     - bit 0 sync, bit 1 autonegotiation complete, bit 2 partner link, bits 4:3 speed in use
   * - 0x012 + 0x10p
     - ``AN_ADVERT``
     - RW
     - 0x4001
     - bits 15:0
   * - 0x013 + 0x10p
     - ``AN_PARTNER``
     - RO
     - 0
     - bits 15:0
   * - 0x014 + 0x10p
     - ``BUFFER_FILL``
     - RO
     -
     - bits 8:0, the read side's view of the fill

In ``LANE_RX_STATUS``, bits 5:2 give the bit of the lane word at which port
0's code group starts, modulo 10, and bits 7:6 give that bit divided by 10.
Bits 7:0 of ``LANE_RX_STATUS`` cross from the lane clock as one word, so a
read returns a boundary offset, slot and flags that the lane had together
at some time in the last 12 cycles. While the lane clock is stopped they
keep the last word that crossed, so a loss of lock that stops the clock
shows in them only when the clock runs again. Bit 9 and ``PORT_STATUS`` bit
0 are synchronized bit by bit.

Change ``LANE_CONFIG`` only while the lane's frames are idle both ways, and
the speed and autonegotiation fields of ``PORT_CONFIG`` only while the
port's frames are. A frame in flight at the change may be cut, lose or repeat
bytes, or carry a wrong stamp. ``PORT_CONFIG.restart`` may be set at any
time, with the forced speed rewritten while autonegotiation stays on. Section
Counters gives what happens to a received frame open at the restart.

Counters
--------

Every port has the 32 counters below. A counter is 32 bits and wraps. Each
one belongs to a class that sets how many events it can see between two
visits of the sweep (see the plan for the sizes).

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Class
     - One event for each
   * - 0
     - ``rx_octets``
     - fast
     - byte delivered with ``gmii_rx_dv`` (and ``gmii_rx_ce``)
   * - 1
     - ``tx_octets``
     - fast
     - byte accepted with ``gmii_tx_en``
   * - 2
     - ``rx_code_errors``
     - fast
     - code error while in sync
   * - 3
     - ``rx_disparity_errors``
     - fast
     - disparity error while in sync
   * - 4
     - ``rx_idle_inserts``
     - fast
     - /I2/ pair inserted by the read side
   * - 5
     - ``rx_idle_deletes``
     - fast
     - /I2/ pair removed by the write side
   * - 6
     - ``rx_false_carriers``
     - fast
     - false carrier
   * - 7
     - ``tx_frames``
     - fast
     - rise of ``gmii_tx_en``
   * - 8
     - ``tx_error_frames``
     - fast
     - transmitted frame with ``gmii_tx_er``
   * - 9
     - ``tx_fragments``
     - fast
     - transmitted frame with fewer than 64 bytes after the SFD
   * - 10
     - ``rx_frames``
     - fragment
     - /S/ received that starts a frame
   * - 11
     - ``rx_fragments``
     - fragment
     - received frame with fewer than 64 bytes after the SFD
   * - 12
     - ``rx_error_frames``
     - fragment
     - received frame with ``gmii_rx_er``
   * - 13
     - ``rx_cut_frames``
     - fragment
     - received frame cut by a stop, an underrun or a change of speed
   * - 14
     - ``rx_sync_losses``
     - fragment
     - loss of sync
   * - 15
     - ``an_restarts``
     - fragment
     - start of autonegotiation after the one at the core reset
   * - 16 to 22
     - ``rx_frames_64``, ``_65_127``, ``_128_255``, ``_256_511``, ``_512_1023``, ``_1024_1518``, ``_oversize``
     - frame
     - received frame without error, by the number of bytes after the SFD
   * - 23
     - ``rx_broadcast``
     - frame
     - received frame of 64 bytes or more without error, destination all ones
   * - 24
     - ``rx_multicast``
     - frame
     - the same with the group bit set and not broadcast
   * - 25 to 31
     - ``tx_frames_64`` to ``tx_oversize``
     - frame
     - transmitted frame without ``gmii_tx_er``, by the number of bytes after the SFD

The byte counts and length classes count the bytes after the SFD up to the
end of the frame, with the frame check sequence. A frame without an SFD has
length zero. A frame of fewer than 64 bytes counts as a fragment, with or
without an error, and never in a length class. ``rx_octets`` counts the bytes
taken from the buffer; the closing cycle of a frame cut by a stop, an
underrun or a change of speed carries no byte and is not counted.
A change of the port's speed ends the frame open on the port, one whose /S/
is still in the elastic buffer included, with ``gmii_rx_er`` as an underrun
does. No copy received at the other speed is delivered as a byte, and the
rest of that frame is dropped without a false carrier. At 10 and 100 Mb/s a
restart of autonegotiation is such a change, because it returns the port to
1000 Mb/s until autonegotiation completes. At 1000 Mb/s the open frame goes
on. The closing cycle of a frame
ended by a loss of sync counts in ``rx_octets`` but not in the frame's
length. A loss of sync inside a frame
makes it an error frame, not a cut frame. While a lane is stopped its ports
count no receive event and no start of autonegotiation, the cut frames
aside. The write side removes at most one /I2/ pair between two written
entries, so every removal is counted.

Counter events cross to the bank as one-cycle pulses on ``stat_event``.
A sweep visits each of a counter bank's 256 entries once every 256
``core_clk`` cycles. At its visit the entry is read, the accumulator is added
to it and written back, and the accumulator restarts from the event of that
cycle. Register accesses to a counter are served at its visit:

- a read returns the entry plus the accumulator as they stand before the
  visit, so it counts every event up to the cycle before the visit;
- a write clears the counter: the entry is written as 0 and the
  accumulator restarts from the event of the visit's cycle, so events in
  and after that cycle are counted and earlier ones are not;
- an event is never lost, whatever it meets.

A counter access is acknowledged at most 300 ``core_clk`` cycles after it
reaches the core domain. After the core reset, the first sweep writes every
entry from its accumulator alone, because the memories start unknown, and
counter requests wait until it ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What keeps running
   * - ``core_rst_n``
     - all ``core_clk`` logic of bank and lanes, the lanes' receive paths, boundaries and slot maps, the counters (which restart with the initial sweep), the lane registers
     - the ``reg_clk`` half of the register port, which holds a request until the core side answers it
   * - ``reg_rst_n``
     - the ``reg_clk`` half of the register port
     - everything else; a request in the core domain finishes
   * - ``LANE_CONTROL.reset`` of lane n
     - lane n's receive path, boundary and slot map, as a stop
     - the lane's transmit side, registers and counters, and the other lanes
   * - ``lane_lock[n]`` low
     - lane n's receive path, boundary and slot map, as a stop
     - the same

Every reset asserts at once and is released synchronously to its own clock.
The first register access after ``core_rst_n`` or ``reg_rst_n`` ends is
served normally. Counter accesses wait for the initial sweep.
