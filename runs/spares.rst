Spare cells and area recovery, release 1.3
==========================================

Release 1.3 puts 20 spare groups into each level (280 cells, 3,628.8 um2,
``doc/floorplan.rst``, section Spare cells). The partition's outline is held
from release 1.1 and had 2,607 um2 below the band's upper edge of 52.5%, so
the spares did not fit without area coming back. The bank's die could follow
its cells within the die-area goal. This record gives the trial layouts that
settled the spare stage and the area, and the release build.

Every trial ran the whole flow of both levels, or of the level named, from a
clone of the commit named, with the partition at 8 threads (SP3 at 7) and the
bank at 6. Figures are the flow's own after the finish unless marked as the
sign-off's. Utilization is ``scripts/utilization.py``, hold buffers are the
cells named ``hold*``, and global routing overflow was 0 on every layer in
every trial.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition area (um2), utilization
     - Partition hold buffers
     - Bank area (um2), utilization
     - Bank hold buffers
   * - R1.2.1
     - release 1.2.1, no spares (build of a60491b)
     - 365,883, 52.13%
     - 820
     - 483,441, 54.38%
     - 743
   * - SP1
     - spares, flops' clock pins left open
     - 373,148, 53.16%
     - 820
     - not run
     -
   * - SP2
     - spare flops on the clock net of their nearest register
     - 369,419, 52.63%
     - 875
     - not run
     -
   * - SP3
     - partition: SRAM pins' extra hold margin 0, routed margin 0.02 ns
     - 367,510, 52.36%
     - 683
     - 497,557, 55.27%
     - 1,550
   * - SP4
     - every hold repair without the router's padding (d9f6c6c)
     - 367,708, 52.39%
     - 686
     - 488,458, 54.26%
     - 514
   * - SP5
     - bank: logic moved out of the west margin before legalizing (4d4b6b8)
     - as SP4
     - as SP4
     - 483,307, 53.69%
     - 439

SP1. The first spare stage tied every input whose LEF type is ``SIGNAL``. Once
the Liberty files are read the router gives a flop's clock pin the type
``CLOCK``, so the 20 spare flops' clock pins were left open. The tree builder
then kept to buffers alone (``CTS-0934``) and built 870 clock cells where
release 1.2.1 had 598, 3,625 um2 more, and the sign-off failed two checks on
the spares::

    FAIL  structure    6 of 7 items passed
            fail undriven: 20 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g00_flop_0.CLK, ...
    FAIL  constrained  16 of 19 items passed
            fail clock/func: 20 register clock pins have no clock: spare_g00_flop_0/CLK, ...
            fail registers: 20 registers are clocked in no mode: spare_g00_flop_0/CLK, ...

Tying the clock pins to the group's tie cells was tried in the timer on the
same layout: ``check_setup -no_clock`` still listed the 20 pins, and neither
case analysis nor disabled arcs took them off, while ``[[allow]]`` serves
only the structure check. The spare flops were therefore put on the clock net
of their nearest register of a main clock net.

SP2. With the spare flops clocked the tree came back to release 1.2.1's (605
cells), but the partition routed at 52.63%, 0.13 point over the band.

SP3. The partition's hold buffers were classified for the first time
(``make lane-hold-classes``). Of release 1.2.1's 820 buffers, 575 sit on paths
that miss hold without them (the SRAM inputs, ``rx_word``, ``tx_word`` and the
``gmii`` inputs in shift). The rest came from margins: the SRAM clock pins'
extra 0.1 ns, which left them 0.20 ns over the sign-off's hold at the fast
corner, and the routed repair's 0.05 ns, where the router also pads the ends
that meet the margin narrowly (121 buffers at the ECO). Dropping the SRAM
margin and taking the bank's routed margin of 0.02 ns brought the partition
to 52.36%. The bank routed on that partition took 1,550 hold buffers, 825 of
them in its ECO for 2 ends that missed: the router padded the paths out of
the partitions, which now met hold by 0.07 to 0.14 ns without a buffer
(``make hold-classes``: 649 buffers to the east ports, 422 into bank
registers).

SP4. Every hold repair now runs just below zero with its margin as session
uncertainty (``flow_repair_hold``), which the router takes as leave not to
pad. The margins themselves are unchanged: 0.05 ns at the tree and global
route at both levels, 0.02 ns in the routed repair, 0.05 ns more at the
counter banks' clock pins. The bank's ECO then added 3 buffers and its global
route none, and the bank routed at 54.26%. The partition's sign-off in this
trial (a whole run, DRC aside) passed with hold at 0.066 ns and setup at
0.180 ns. At the bank 50 registers stood in the west margin, 1.5 to 1.7 mm
from the nearest spare group (review finding V1).

SP5. Global placement left about 150 bank cells over the partitions, and
legalizing took those over a partition's west half into the west margin, a
partition's width from their loads. The bank's place stage now moves the 392
cells that stood west of the strip, port buffers aside, to the strip's west
edge before legalizing. Every bank register then lies within 225 um of a
group, the bank's wire fell from 3.18 to 2.89 m at global route (usage 29.3%
to 26.1%), setup slack rose from 0.69 to 1.18 ns, and hold buffers fell to
439. Of these, 343 repair paths that miss hold without them (196 into the
counter banks, 146 from the north ports, 1 to a north port); the bank's
padding of release 1.2.1 (495) is down to 96, most placed at the tree stage
on estimated wires.

The pictures below show the routing demand estimated from the placed wires
of the release build, with the spare groups highlighted (``make
spare-demand-pictures``). In the partition no hot spot lies at a group, and
the densest demand is in the middle of the band, east of the dense box. At
the bank the strip's west column, beside the partitions' pins where the
accumulators sit, carries the highest demand along its whole height, and the
western groups stand in it. Global routing still had no overflow there, and
the router left no violation.

.. image:: images/pcs_lane_spares_demand.png
   :width: 560

.. image:: images/pcs_bank_spares_demand.png
   :width: 400

Release build
-------------

The release build is a clean clone of commit ca0b664 with ``make signoff
SIGNOFF_FLAGS="--record -j 12"``. A first such build (57 minutes) passed
every level and project check, and ``make reset-record`` and ``make
stop-restart-record`` ran on it, but its ``--release`` runs were cut off when
the machine was replaced, and the build folder was lost with it. A second
clean clone of ca0b664, built the same way (about 55 minutes), passed every
level and project check again, and wrote the same sign-off record
(``runs/signoff.csv``) and the same six layout pictures, byte for byte, as
the first. That clone was then checked out at commit d1b6343, whose changes
since ca0b664 are documents, records and the width of the demand pictures,
and ``make handoff`` (PASS, 22 views written and checked), ``signoff run
... --release`` for each level with its own ``--out``, ``make reset-record``
and ``make stop-restart-record`` ran on it. The reset record came out equal
to the first build's but for its build folder and commit, and the stop and
restart record unchanged. The build gave the layouts of SP4 (partition)
and SP5 (bank) again, cell for cell.

At global route the partition stood at 367,708 um2 with setup 0.184 ns and
hold 0.058 ns (flow's figures), and the bank at 482,676 um2 with setup
0.946 ns and hold 0.101 ns, with no overflow at either level (usage 18.0%
and 26.1%). The tree stages placed 637 and 420 hold buffers and global
route 49 and 19. Routing in detail and the ECO added none at either level.

::

    check_spares: pcs_lane: 3409 registers: the farthest 234 um from a group (...), 95% within 200 um, reach 300 um
    check_spares: PASS pcs_lane: 20 groups, 280 cells, 3628.8 um2, all in place, tied, clocked with the design and open, every register in reach
    check_spares: pcs_bank: 4374 registers: the farthest 225 um from a group (...), 95% within 181 um, reach 300 um
    check_spares: PASS pcs_bank: 20 groups, 280 cells, 3628.8 um2, all in place, tied, clocked with the design and open, every register in reach
    utilization: pcs_lane spares 280, area 3629 um2, counted above; without them 51.87%, with them 52.39%
    utilization: pcs_bank spares 280, area 3629 um2, counted above; without them 53.29%, with them 53.69%

.. list-table:: Release 1.2.1 (build of a60491b) and release 1.3 (build of ca0b664), sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - Partition utilization, with / without spares
     - 52.13% / no spares
     - 52.39% / 51.87%
   * - Bank utilization, with / without spares
     - 54.38% / no spares
     - 53.69% / 53.29%
   * - Bank die
     - 1803.84 x 3008.88 um (5,427,538 um2)
     - 1804.32 x 3008.88 um (5,428,982 um2)
   * - Hold buffers, partition / bank
     - 820 / 743
     - 686 / 439
   * - Setup slack, partition / bank / flat (slow)
     - 0.173 / 1.249 / 1.135 ns
     - 0.180 / 1.153 / 1.162 ns
   * - Hold slack, partition / bank / flat func / flat shift
     - 0.095 / 0.100 / 0.055 / 0.036 ns
     - 0.066 / 0.107 / 0.081 / 0.023 ns
   * - Partition clock latency / skew (sign-off)
     - 1.916 / 0.240 ns
     - 1.874 / 0.108 ns
   * - Flat ``core_clk`` insertion / skew (slow)
     - 2.907 / 0.485 ns
     - 2.706 / 0.191 ns
   * - Level skew, slow / fast
     - +0.003 to +0.082 / not given
     - -0.051 to +0.002 / -0.005 to +0.016 ns
   * - Workload power, partition / bank
     - 41.40 / 206.33 mW
     - 41.37 / 205.69 mW
   * - Bank signal wire
     - 2.64 m
     - 2.30 m
   * - Static IR drop, partition / bank
     - 0.13% / 0.14%
     - 0.11% / 0.14%

The second build's ``make signoff`` gave::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and check ran, none failed

and of its ``--release`` runs, which also hold every figure to the record::

    SIGNOFF PASS pcs_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcs_bank: 31 passed; not applicable: frozen, rebuilt, faults

Their output is in ``pcs_lane_signoff_excerpt.txt`` and
``pcs_bank_signoff_excerpt.txt``.

Not run or not checked: no metal-only fix was made with the spares, so the
incremental route, the frozen check and the taken-spare list of the spare
check are untried on a real fix. The reaches are estimates (``doc/floorplan.rst``).
``runs/stop_restart.rst`` was written again from the release build's runs and
came out unchanged. The demand pictures were drawn from the first build; the
second build was not drawn again.
