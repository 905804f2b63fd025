Power recovery (release 1.2)
============================

Release 1.2 takes the workload power of release 1.1 down by clock gates in
the partitions and by skipping counter write-backs that change nothing. All
power figures are the sign-off's power check on the ``workload`` run (seed
1, the whole run, 215 us) at the typical corner with the routed parasitics,
unless a row names another source. The sign-off leaves glitch power out, and
the SRAMs' power is the Liberty's energy per access.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - What it is
     - Source of the figures
   * - release 1.1
     - the line slip ECO on release 1.0, clean build of commit 22b555f
     - ``runs/signoff.csv`` at commit 4f3fdeb
   * - fresh 1.1 (W0)
     - release 1.1 folded into the sources (commit 3e193b6) and implemented
       afresh with the release's flow
     - sign-off of timing, layout and power at both levels
   * - release 1.2
     - clean build of commit c02d4b5, ``make signoff``
     - the release runs, ``runs/signoff.csv``

The fresh build separates what a new implementation moves from what the
power changes move. It draws 47.25 mW a partition where the ECO'd partition
drew 48.24 mW, mostly in the clock network (5.72 mW against 6.60 mW), and
its bank has 1,180 fewer repair buffers (53.0% utilization against 54.4%).

Where the power went
--------------------

.. list-table:: Partition, by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Fresh 1.1
   * - Clock network (tree cells and the stop gate)
     - 6.60
     - 5.72
   * - Registers (internal, their clock pins included, and their outputs)
     - 21.47
     - 21.50
   * - Combinational logic
     - 3.71
     - 3.57
   * - SRAM macros (four elastic buffers)
     - 16.45
     - 16.46
   * - Leakage
     - 0.005
     - 0.005
   * - Total
     - 48.24
     - 47.25

.. list-table:: Bank's own cells, by group (mW); the bank's total adds four partitions
   :header-rows: 1

   * - Group
     - Release 1.1
     - Fresh 1.1
   * - Clock network
     - 8.71
     - 8.07
   * - Registers
     - 23.16
     - 23.19
   * - Combinational logic
     - 2.12
     - 1.82
   * - SRAM macros (two counter banks)
     - 14.89
     - 14.89
   * - Leakage
     - 0.006
     - 0.006
   * - Bank's own cells
     - 48.88
     - 47.97
   * - Bank with four partitions
     - 241.82
     - 236.96

.. list-table:: Largest units, fresh 1.1 (mW)
   :header-rows: 1

   * - Partition unit
     - Power
     - Bank unit
     - Power
   * - four elastic buffers (``g_buffer[n].u_ram``)
     - 4 x 4.11
     - accumulators (``u_counter_bank0/1.u_accumulators``)
     - 2 x 10.24
   * - clock network
     - 5.72
     - clock network
     - 8.07
   * - aligner (``u_lane_rx.u_align``)
     - 2.43
     - counter banks (``u_counter_bank0/1.u_ram``)
     - 2 x 7.44
   * - receive core port (``u_rxcore.g_port[n]``), of which ``u_read`` 1.10
     - 4 x 1.89
     - time of day (``u_tod``)
     - 0.87
   * - transmit port (``u_lane_tx.g_port[n]``)
     - 4 x 0.85
     - sweep and sum (``u_counter_bank0/1``)
     - 2 x 0.56
   * - lane registers (``u_csr``)
     - 0.79
     - register port (``u_reg_core``)
     - 0.29
   * - autonegotiation (``g_an[n].u_an``)
     - 4 x 0.41
     -
     -

The groups and units come from ``scripts/power_units.py`` on the sign-off's
table of instance power (``build/signoff/LEVEL/power/instances.tsv``), for
example ``python3 scripts/power_units.py build/signoff/pcs_lane/power/instances.tsv
--depth 3``. Cells that synthesis left without a hierarchical name (1.8 to
3.6 mW of combinational logic) are counted as one unit, and the clock network
is every ``clkbuf`` and ``clkload`` cell and clock gate. The script fails on a
table without the sign-off's columns or with an unparsed figure (tried on an
empty file and on a header alone).

Registers take 44% of a partition's power, almost all of it in their clock
pins. A register that holds its value still draws about 5.3 uW at 125 MHz.
The four elastic buffers are the next largest group (16.5 mW), but they
already enable each port of their memory only for an access, and in the
workload every port writes and reads in nearly every cycle. At the bank the
accumulators (3,296 registers, 20.5 mW with their logic) and the two counter
banks (14.9 mW, read and written in every cycle) lead.

The plan that followed (``doc/plan.rst``, section Power) gates the register
banks of the partition that hold their value for most cycles (the stamp
queues and stamp outputs, the transmit stamps, autonegotiation, and the lane
registers), and writes a counter entry back only when its sum changes.

Windows of the workload and of ``stop_restart``
------------------------------------------------

``make power-windows`` (``scripts/power_window.tcl`` with the bench's
window module ``tests/power/power_window.sv``) simulates the routed
netlists of both levels in the bank's testbench and takes the power of a
window of cycles from the switching activity of that window, at the typical
corner with the nominal extraction of each level. The windows are placed
from the cycle numbers that an RTL run of the same test prints, and the
gate-level run must print the same lines. The idle window runs from 32
cycles after the last frame of the workload run at the GMII pins (cycle
5956) to the first counter read (cycle 6263), 275 cycles in which every port
sends and receives idles. The stopped window takes the longest stop of a lane
clock in ``stop_restart`` (seed 1), a loss of lock of lane 1 whose clock
stops after cycle 5937 and restarts in cycle 6595, from 32 cycles after the
last edge to one cycle before the restart (625 cycles).

.. list-table:: Power by window from ``make power-windows`` (mW, typical corner; the script's own figures)
   :header-rows: 1

   * - Window
     - Cycles
     - Fresh 1.1: bank, lane 0, bank's own
     - Release 1.2: bank, lane 0, bank's own
   * - workload, whole run
     - 26,916
     - 192.34, 38.94, 36.74
     - 172.85, 35.94, 29.17
   * - idle, cycles 5988 to 6263
     - 275
     - 193.45, 39.24, 36.61
     - 174.30, 36.33, 29.04
   * - stopped lane 1, cycles 5969 to 6594
     - 625
     - 161.50; lane 1 12.78 (clock 4.05, registers 7.68, logic 1.04, SRAM 0); lane 0 37.30
     - 139.90; lane 1 9.24 (clock 3.21, registers 4.96, logic 1.07, SRAM 0); lane 0 33.77

The release 1.2 windows come from the release build of commit c02d4b5, the
fresh 1.1 windows from W0, each with 381,592 signal pins annotated and none
missing.

Note that the script's whole-run figures lie 14 to 19% below the sign-off's
for the same build (fresh 1.1: 192.34 against 236.96 mW at the bank; release
1.2: 172.85 against 208.16 mW, 35.94 against 41.94 mW a partition and 29.17
against 40.39 mW in the bank's own cells). Its SRAM and combinational groups
agree with the sign-off within 3%, and the gap is in the internal power of the
registers. Both count two transitions of a clock pin in each cycle at a duty
of 0.50, and they differ in the tables that they charge for each transition.
The clock pin of ``sg13g2_sdfrbpq_1`` has seven state-dependent internal power
tables, each under a ``when`` condition, and a default table whose rise values
are those of the state with D and Q low and whose fall values are those of
the state with both high. The script charges each state-dependent table for
the time that its condition holds, and the default table only for the time
that no condition holds. The sign-off's figures are matched by charging the
default table for the whole run on top of the state-dependent ones, so a
register whose data holds counts two tables for every clock edge. The D, SCD
and SCE pins carry a default table as well and add a little more. This was
found by comparing the sign-off's figures with hand calculations. The
sign-off's own scripts were not read.

A register whose clock runs and whose data holds shows the difference alone
(``u_lane_clock.u_run_sync.g_high.u_first`` in lane 0). Its clock pin sees
0.250 transitions a nanosecond at slews of 28 ps (rise) and 23 ps (fall),
where the state's tables give 0.010784 and 0.010656 pJ. That is 2.680 uW, the
script's figure for the cell. The sign-off gives 5.406 uW, and the state's
table and the default table together give 5.405 uW. On a one-register case at
zero slew the open timer (OpenSTA 3.1.0, as installed) gives 5.461 uW and the
router's timer 2.709 uW.

.. list-table:: Internal power of the registers in the workload run of release 1.2 (mW)
   :header-rows: 1

   * - Level
     - Registers
     - Script
     - Sign-off
     - Gap
     - Default tables charged again
     - Of these, at clock pins
   * - Partition (lane 0)
     - 3,409
     - 9.65
     - 15.75
     - 6.10
     - 5.87
     - 5.27
   * - Bank's own cells
     - 4,374
     - 11.66
     - 22.99
     - 11.33
     - 11.28
     - 11.24

Without the default tables charged again, the sign-off's totals become 36.08
mW a partition, 29.10 mW in the bank's own cells and 173.41 mW at the bank,
within 0.4% of the script's. The rest of the partition's gap (0.23 mW) is in
registers whose data changes at least once in eight cycles, and was not
traced. The model takes the pins' states as independent. The windows are
therefore compared with the same script's whole run, never with the
sign-off's figures, and the power goals are judged on the sign-off's figures,
which are the higher ones. The script's table of cells now keeps six decimals
of a milliwatt, so that one register can be compared, and a rerun on the
release 1.2 build gave the window figures above to the last digit. In an idle
lane the elastic buffers still write and read every idle, and the aligner
sees more commas, so an idle lane draws as much as a busy one. A stopped
lane's buffers draw nothing, and its ``core_clk`` side still draws about a
third of a running lane.

What each change gave
---------------------

.. list-table:: Totals (mW)
   :header-rows: 1

   * - Level
     - Release 1.1
     - Fresh 1.1
     - Release 1.2
     - Goal
     - Change against release 1.1
   * - Partition
     - 48.24
     - 47.25
     - 41.94
     - at most 43.4
     - -6.30 (-13.1%)
   * - Bank with four partitions
     - 241.82
     - 236.96
     - 208.16
     - at most 217.6
     - -33.66 (-13.9%)
   * - Bank's own cells
     - 48.88
     - 47.97
     - 40.39
     -
     - -8.49

.. list-table:: Partition by group, fresh 1.1 and release 1.2 (mW)
   :header-rows: 1

   * - Group
     - Fresh 1.1
     - Release 1.2
   * - Clock network (tree cells, stop gate and 18 gates)
     - 5.72
     - 5.14
   * - Registers
     - 21.50
     - 16.73
   * - Combinational logic
     - 3.57
     - 3.62
   * - SRAM macros
     - 16.46
     - 16.45
   * - Leakage
     - 0.005
     - 0.005

.. list-table:: What each change gave in the workload, fresh 1.1 to release 1.2
   :header-rows: 1

   * - Change
     - Registers behind it
     - Gate open (share of cycles)
     - Saving a partition
     - Saving at the bank
   * - receive stamp queue gates
     - 4 x 128
     - 0.05 to 0.07%
     - 2.75 mW
     - 10.98 mW
   * - counter write-back skip
     -
     -
     -
     - 8.35 mW (counter banks 14.89 to 6.54 mW)
   * - receive stamp output gates
     - 4 x 64
     - 0.09 to 0.12%
     - 1.29 mW
     - 5.15 mW
   * - clock tree behind the gates
     -
     -
     - 0.57 mW
     - 2.30 mW
   * - lane register gates
     - 97 + 32
     - 0.05% and 0.09%
     - 0.68 mW
     - 2.73 mW
   * - transmit stamp gates
     - 4 x 32
     - 87 to 89%
     - 0.08 mW
     - 0.33 mW
   * - autonegotiation gates
     - 4 x 74
     - 100%
     - 0.00 mW
     - 0.00 mW

.. list-table:: Partition by clock domain, registers and named logic (mW)
   :header-rows: 1

   * - Domain
     - Fresh 1.1
     - Release 1.2
   * - ``core_clk`` (receive cores, transmit, autonegotiation, lane registers, events)
     - 14.83
     - 10.04
   * - ``lane_rx_clk`` (aligner, slot map, decoders, buffer write side, resets)
     - 6.68
     - 6.71
   * - logic without a unit's name
     - 3.56
     - 3.61
   * - clock network, SRAMs (apart)
     - 5.72, 16.46
     - 5.14, 16.45

The domains come from ``scripts/power_units.py`` with ``--domain`` prefixes
(``u_lane_rx``, ``u_lane_reset`` and ``u_lane_clock`` for ``lane_rx_clk``,
the other units for ``core_clk``). All of the saving is in ``core_clk``, as
no gate was put on the lane clock beside its stop gate. The bank's own cells
are all on ``core_clk`` but the register port's ``reg_clk`` half (0.20 mW).

The shares of open cycles are the gates' enable duty in the sign-off's
activity of the workload (``build/signoff/pcs_lane/activity/activity.tcl``).
Two gates save almost nothing in this run. The workload writes ``PORT_CONFIG``
with autonegotiation off after the reset has loaded the link timer with
200,000, so the timer counts down through the whole run and keeps that gate
open; on a link whose autonegotiation completes, or that has been off for
1.6 ms, it closes. The transmit stamp is sampled in every cycle between
frames, and the workload's transmit side is outside a frame 88% of the time.

The partition's timing moved little. Its worst setup slack is 0.191 ns
(fresh 1.1: 0.350 ns), on the recovery of the lane reset synchronizers from
``core_rst_n``, which now also holds the gates open in reset, and its worst
hold slack 0.085 ns (0.083 ns). The bank's setup slack is 1.150 ns and hold
0.091 ns. The partition keeps release 1.1's pins, which the floorplan now
places from a table of release 1.1's LEF, because a fresh placement moved
675 of its 678 signal pins; its LEF has release 1.1's size and pin shapes
(``make check-lane-lef``).

.. list-table:: Flat clock trees at the slow corner, insertion / skew (ns), from ``scripts/clock_tree.tcl`` (fresh 1.1: the script run by hand on the W0 build, ``func`` only)
   :header-rows: 1

   * - Clock
     - Limit
     - Fresh 1.1
     - Release 1.2
   * - ``core_clk``
     - 5.1 / 0.8
     - 2.376 / 0.258
     - 2.591 / 0.390
   * - lane clock of lane 0
     - 2.7 / 0.5
     - 1.383 / 0.035
     - 1.462 / 0.060
   * - ``reg_clk``
     - 2.7 / 0.5
     - 0.585 / 0.013
     - 0.641 / 0.005
   * - ``scan_clk``
     - 5.1 / 0.8
     - not run
     - 3.315 / 0.390

Of ``core_clk``'s 14,189 sinks, 5,284 sit behind the 72 gates of the four
partitions. At the slow corner the gated sinks see 2.328 to 2.432 ns and the
free ones 2.201 to 2.591 ns, so the gated sinks' mean is 0.052 ns earlier;
at the fast corner 0.021 ns earlier. The partition's tree builder balanced
the gated branches by moving the whole core tree about 0.3 ns later (the
partition's insertion went from 0.92 to 1.13 ns to 1.15 to 1.45 ns), and the
bank followed, which is what cost the bank its hold buffers (Open items of
the README). Flat timing through both levels meets setup by 1.015 ns and
hold by 0.066 ns in ``func``, and hold by 0.052 ns in ``shift``.


Tried and dropped
-----------------

The bank's accumulators and register port were gated in three trial
layouts. Each built and routed, and each took the bank far past its
utilization band.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates at the bank
     - Core tree (cells, levels, latency at the slow corner)
     - Hold buffers
     - Bank cell area
     - Top power
   * - W0 (fresh 1.1)
     - none
     - 751 cells, 12 levels, 1.08 to 2.19 ns
     - 982
     - 481,721 um2 (53.0%)
     - 47.97 mW
   * - W1
     - 60 by counter index, 3 on the register port
     - 1,821 cells, 16 levels
     - 3,444
     - 519,704 um2 (56.2%, die 3.84 um wider)
     - 20.01 mW
   * - W2
     - 48 by port and class, 3 on the register port
     - 1,094 cells
     - 4,006
     - 530,347 um2 (58.4%)
     - not run
   * - W3
     - 352, one an accumulator of eight registers or fewer, 3 on the register port
     - 1,213 cells, 16 levels, 1.56 to 3.02 ns
     - 3,203
     - 532,156 um2 (58.6%)
     - 31.59 mW
   * - release 1.2
     - none (write-back skip only)
     - 929 cells
     - 2,566
     - 500,167 um2 (55.1%)
     - 40.39 mW

In W1 one gate served the same counter index in eight ports, whose
accumulators are spread over the bank's strip, so each gate needed a tree of
its own across it (clock wire 199,618 um against 72,160). W2 grouped by port
and class, so each gate's registers lay together, and W3 let each gate drive
its five or six registers directly in place of a leaf buffer. In every case
the tree builder delayed the bank's other registers to meet the gated ones,
because the kit's only gate cell with a test enable has the drive of the
smallest buffer and every gated branch needed buffers behind it. The
``reg_clk`` tree, with one gate in front of 81 of its 93 registers, went
from 0.585 ns to 1.69 ns of insertion. The bank's ports count their budgets
from the registers' mean clock arrival, and the partitions' event paths end
on free registers, so both took hold buffers, about 3,000 to 4,000 in all.
The bank therefore has no clock gate in release 1.2 (W4 and the release).
W3's figures show what a gated bank could give: the top's own power fell
from 48 mW to 32 mW, and in W1 to 20 mW, so 15 to 28 mW more could be had
with a stronger gate cell or with a tree built by hand behind the gates,
which the kit and the flow don't offer now.

Release 1.2.1
-------------

Release 1.2.1 brings both levels back into the utilization band without
giving power away (``hold_repair.rst``). The sign-off's power check on the
release build of commit a60491b, workload seed 1, typical corner:

.. list-table:: Power by group, release 1.2 and release 1.2.1 (mW)
   :header-rows: 1

   * - Level
     - Total
     - Clock network
     - Registers
     - Logic
     - SRAMs and partitions
   * - partition, release 1.2
     - 41.94
     - 5.16
     - 16.73
     - 3.60
     - 16.45
   * - partition, release 1.2.1
     - 41.40
     - 4.79
     - 16.72
     - 3.44
     - 16.45
   * - bank, release 1.2
     - 208.16
     - 8.49
     - 23.11
     - 2.25
     - 174.31
   * - bank, release 1.2.1
     - 206.33
     - 8.74
     - 23.20
     - 2.25
     - 172.13

The partition saves 0.54 mW, mostly in its clock network and logic, where
the transmit stamps lost their multiplexers and the tree changed. The bank's
own cells take 40.74 mW (release 1.2: 40.39 mW). Its hold buffers fell from
2,566 to 743, and its clock network took 0.25 mW more, which was not traced
further. The hold repair by class, before and after, from ``make
hold-classes`` on both release builds (``hold_repair.rst`` gives the slacks):

.. list-table:: Bank hold buffers by the path they repair
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.2.1
   * - partition to east output port
     - 1,288
     - 262
   * - partition pin into a bank register
     - 839
     - 151
   * - bank register into a counter SRAM
     - 166
     - 211
   * - north input port into a bank register
     - 144
     - 69
   * - within the bank
     - 69
     - 46
   * - partition to west output port
     - 53
     - 0
   * - east input port into a partition
     - 4
     - 1
   * - to the north ports
     - 3
     - 3
   * - total (area)
     - 2,566 (22,762 um2)
     - 743 (7,436 um2) The power-window figures above are release 1.2's and
were not run again.

What more could be had
----------------------

- Hold the autonegotiation link timer while autonegotiation is off. It
  counts only for the restart that follows, which loads it again, so nothing
  at the pins changes, but the timer's registers then hold a value that
  release 1.1's don't, so the change is no longer proved equal to release
  1.1 register by register. It would close the four gates of a partition in
  this workload, about 1.5 mW a partition, 6 mW at the bank.
- Sample the transmit stamp only in the cycle that a frame starts, not in
  every idle cycle, which needs the start detected one cycle earlier on the
  transmit path. About 0.6 mW a partition in this workload.
- Gate the bank's accumulators, which the trial layouts show at 15 to 28 mW,
  once a stronger gate cell or a hand-built tree keeps the bank's clock from
  moving later.
- Skip the counter banks' reads too. An entry is read one cycle before its
  visit, so the skip needs a per-entry zero flag and a 256-way select in
  each bank, about 1.4 points of the bank's utilization, for about 3 mW.
- Power the elastic buffers down between frames. Their 16.5 mW a partition
  follow the traffic, and only a buffer that stores no idles could save
  more, which changes how idles are inserted and deleted.
