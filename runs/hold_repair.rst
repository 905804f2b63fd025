Bank hold repair, release 1.2.1
===============================

Release 1.2's routed bank holds 2,566 hold buffers (22,762 um2, 4.6% of its
cell area), where a fresh build of release 1.1 (W0 in ``power.rst``) holds
981. Together with the growth of the other repairs this put the bank at 55.1%
utilization, outside the band of 53.5 to 54.5%. This record sorts the buffers
by the path that each repairs, finds the cause, and gives the trial layouts
that judged the fix.

Classification
--------------

``scripts/hold_classes.tcl`` (``make hold-classes``) loads the routed bank
with its extracted parasitics, takes for each buffer named ``hold*`` the worst
hold path through it at the fast corner, and sorts it by the path's two ends.
The slack without the buffers is the path's slack less the delay of every hold
cell on it and of the wire that the cell drives, on the same parasitics, so it
is an estimate that ignores the load that a removed buffer takes off its
driver. The clock arrivals are those at the launching and capturing clock pins
at the fast corner. A partition's pin arrival leaves out the partition's own
insertion, which its port registers add on top (0.375 ns early at the fast
corner in W0, 0.412 ns in release 1.2). A port counts from the register
nearest the mean ``core_clk`` arrival, the reference of its budget.

.. list-table:: Hold buffers of release 1.2's routed bank (build of commit c02d4b5), fast corner
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Launch clock (ns)
     - Capture clock (ns)
     - Worst slack without (ns)
     - Mean slack without (ns)
     - Paths that miss without
   * - partition to east output port
     - 1,288
     - 10,003
     - 0.415 + 0.412
     - 0.936
     - 0.032
     - 0.101
     - 0
   * - partition pin into a bank register
     - 839
     - 6,980
     - 0.417 + 0.412
     - 0.933
     - 0.003
     - 0.098
     - 0
   * - bank register into a counter SRAM
     - 166
     - 2,489
     - 0.937
     - 0.932
     - -0.306
     - -0.233
     - 165
   * - north input port into a bank register
     - 144
     - 1,876
     - 0.931
     - 0.540
     - -0.202
     - -0.065
     - 127
   * - within the bank, register to register
     - 69
     - 960
     - 0.891
     - 0.913
     - -0.014
     - 0.286
     - 1
   * - partition to west output port
     - 53
     - 394
     - 0.407 + 0.412
     - 0.936
     - 0.166
     - 0.186
     - 0
   * - east input port into a partition
     - 4
     - 29
     - 0.931
     - 0.411 + 0.412
     - 0.152
     - 0.165
     - 0
   * - to the north ports
     - 3
     - 31
     - 0.238 to 0.423
     - 0.915
     - -0.073
     - -0.002
     - 2
   * - bank register into a partition pin
     - 0
     - 0
     -
     -
     -
     -
     -

Only the counter SRAMs' inputs, whose hold time is long, the north inputs
into the register port's synchronizers and a few paths within the bank need
their buffers. The 2,180 buffers of the three classes that leave a partition
(17,377 um2) sit on paths that meet hold without them. Most of the bank's
buffers came from the flow's hold margins: 1,202 at global route, where repair
aims every end at 0.1 ns, and 936 in the routed ECO, where the router pads the
ends that meet hold by less than its own allowance for coupling (856 ends in
release 1.2, 560 to 794 in the trials below). The W0 build had the same classes, with 366 and 227 buffers.

These paths meet hold narrowly because the bank's registers are clocked late
against the partitions' port registers. At the fast corner the partition's
port registers see 0.415 + 0.412 = 0.827 ns and the bank's registers 0.933 ns,
0.106 ns later, beyond the 0.1 ns of level skew that ``doc/constraints.rst``
allows (W0: 0.781 against 0.843 ns, 0.062 ns). The tree builder balances the
bank's registers against the insertion that the partition's tree view gives
at its ``core_clk`` pin, and that view gave the whole spread of the
partition's sinks, up to the latest (1.235 ns late at the slow corner, against
1.017 ns early for the port registers). Release 1.2's gates moved the latest
sinks by 0.14 ns and the port registers by 0.10 ns at the slow corner, so
the bank followed the former.

The fix therefore belongs at the bank's balance target, not at the partition
or in the budgets:

- The partition keeps its tree. Building its gated branches so that the free
  registers keep release 1.1's insertion would leave the bank balanced to the
  latest sinks, which W0 shows costs about 600 buffers as well.
- The port budgets already count from the register nearest the mean arrival.
  Once the bank's registers match the partitions' port registers, that
  reference lies within the level skew of the flat mean too.
- The tree view now gives ``core_clk`` the early arrival of the partition's
  port registers, the 1,172 registers that launch to or capture from its data
  ports on ``core_clk`` (``flow/pcs_lane/view_balance.py``, run by the views
  rule of ``flow/Makefile.inc``). Only the bank's tree stage reads this view.
  The functional views keep the partition's true insertion for timing.

Trial layouts
-------------

The trials ran the bank from its tree stage (T1) or from its floorplan (T3 to
T5) on release 1.2's routed partition, 6 threads. Hold buffers are counted at
the tree stage (7_cts), at global route (8_grt) and in the routed ECO, and the
bank's registers are compared with the partitions' port registers at the fast
corner. Utilization is ``scripts/utilization.py``.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree view's ``core_clk`` insertion (slow / fast, ns)
     - Outline
     - Hold buffers (tree, global route, ECO = total)
     - Bank registers after port registers (ns)
     - Cell area (um2)
     - Utilization
   * - release 1.2
     - all sinks, 1.004 to 1.197 / 0.406 to 0.499
     - 1809.60 um wide
     - 428 + 1,202 + 936 = 2,566
     - 0.106 to 0.109
     - 500,167
     - 55.1%
   * - T1
     - port registers' early arrival, set by hand, 1.069 / 0.433
     - 1809.60
     - 332 + 57 + 131 = 520
     - 0.02 to 0.03
     - 481,152
     - 53.0%
   * - T3
     - early to late arrival of the port registers, 1.071 to 1.138 / 0.434 to 0.474
     - 1803.84, pins from the table
     - 296 + 159 + 692 = 1,147
     - 0.04 to 0.06
     - 489,716
     - 55.1%
   * - T4
     - midway between T3's, 1.104 / 0.454
     - 1803.84
     - 360 + 416 + 830 = 1,606
     - 0.06 to 0.07
     - 492,802
     - 55.4%
   * - T5
     - port registers' early arrival, 1.071 / 0.434
     - 1803.84
     - 346 + 78 + 154 = 578
     - 0.02 to 0.03
     - 482,469
     - 54.3%

T1 judged the cause: with the view at the port registers' early arrival the
bank's registers came within 0.03 ns of them and the buffers fell to 520. At
53.0% the bank then fell below the band in release 1.2's outline, as W0 had,
so the outline follows the cells (below). T3 and T4 gave the tree builder a
later insertion and it placed the bank's registers 0.04 to 0.07 ns after the
port registers, later than asked, and the ECO's padding came back. T5 repeats
T1's view on the narrower outline, and the flow keeps that view. The clock
stayed met in every trial (worst bank setup slack 0.47 to 1.07 ns at the slow
corner, worst hold 0.08 to 0.09 ns at the fast corner, the flow's extraction).

On the release partition
------------------------

The first clean build with the fix (commit b3808b4, T6 below) took release
1.2.1's partition, whose transmit stamps no longer have hold multiplexers.
Its core tree came out later than release 1.2's (port registers 1.175 ns
early at the slow corner, against 1.017 ns), the tree view followed, and the
bank's registers again landed 0.02 to 0.03 ns after the port registers. The
bank routed with 898 hold buffers and 485,127 um2 of cells, 54.6%, 0.07 point
over the band. This was the second attempt at the band, after release 1.2.

Its classification showed the rest of the cause. With the trees balanced,
the hold repair's margin of 0.1 ns, which the flow applied to every end at the
tree and global route stages for the sake of the counter banks, padded the
paths between the partitions and the east ports that meet hold by 0.0 to
0.1 ns: the east feedthroughs into the partitions when the partitions were
late (T8: 407 buffers), the partitions' outputs when the bank was late. The
trials T7 to T12 ran on that partition from the floorplan, 6 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Die width (um)
     - Hold buffers (tree, global route, ECO = total)
     - Cell area (um2)
     - Utilization
   * - T6
     - first clean build of the fix (b3808b4)
     - 1803.84
     - 363 + 141 + 391 = 898
     - 485,127
     - 54.6%
   * - T7
     - allowance 17.9% as T6 measured, so the next die step
     - 1804.32
     - 308 + 757 + 467 = 1,532
     - 493,880
     - 54.9%
   * - T8
     - T6 with the partitions' ``core_clk`` pins trimmed to the bank's registers
     - 1803.84
     - 477 + 386 + 86 = 952
     - 488,241
     - 54.9%
   * - T9
     - T8 with a margin of 0.05 ns, and 0.1 ns at the counter banks alone
     - 1803.84
     - 229 + 330 + 149 = 711
     - 483,458
     - 54.4%
   * - T10
     - T9 without the trim
     - 1803.84
     - 226 + 121 + 393 = 743
     - 483,441
     - 54.4%
   * - T11
     - T9 on the next die step
     - 1804.32
     - 285 + 590 + 236 = 1,111
     - 489,531
     - 54.4%
   * - T12
     - T10 on the next die step
     - 1804.32
     - 249 + 745 + 628 = 1,622
     - 495,074
     - 55.0%

The trim of T8 delayed the ``core_clk`` pins of lanes 1 and 2 by one
``sg13g2_buf_1`` each, until the tree stage read every partition's port
registers within 0.02 ns of the bank's registers, but with the margin of
0.1 ns the buffers moved to the feedthroughs into the partitions. The margin
is now 0.05 ns at every end, as in the partition, and the counter banks'
clock pins take 0.05 ns more hold uncertainty in the session, so their
margin stays 0.1 ns. T9 and T10 then route at 54.4% with or without the trim.
On the next die step, with 11,155 um2 more placeable area, the bank took 400
to 900 more hold buffers at global route in every trial (T7, T11, T12), so
that outline gives no margin either.

The trim and the level skew
---------------------------

The first release build of release 1.2.1, a clean clone of commit 32b97de
with T9's flow, passed the sign-off and every project check at both levels,
with ``--release`` too (partition 30 checks, bank 31). A review of the
release's changes then showed that the trim added the port registers'
insertion as the partition's view session measured it, with no driving cell
and so at zero input slew, while the pin sees about 0.1 ns of slew, where
the same registers are about 0.04 ns later. The trim therefore delayed lanes
that were already balanced. ``scripts/level_skew.tcl`` (``make level-skew``)
compares, in flat timing of both routed levels, the mean early arrival at
each partition's 1,172 port registers with that at the bank's 4,281
registers:

.. list-table:: Port registers against the bank's registers, flat timing (ns)
   :header-rows: 1

   * - Build
     - Fast corner, lanes 0 to 3
     - Slow corner, lanes 0 to 3
   * - release 1.2 (c02d4b5)
     - -0.058, -0.051, -0.074, -0.064
     - -0.158, -0.149, -0.178, -0.163
   * - T9, trim (32b97de)
     - +0.021, +0.070, +0.090, +0.030
     - +0.014, +0.149, +0.208, +0.037
   * - T10, no trim (a60491b, the release)
     - +0.015, +0.015, +0.035, +0.037
     - +0.003, +0.007, +0.082, +0.047

In release 1.2 the bank's registers were late against every lane by more
than the level skew of 0.10 ns at the slow corner. With the trim, lanes 1 and
2 were late against the bank by 0.15 and 0.21 ns at the slow corner. Without
it the balanced tree view alone keeps every lane within 0.082 ns at both
corners, and the bank routes at the same 54.4% with 743 hold buffers (T10).
The figures come from each build's sign-off parasitics.
Commit a60491b takes the trim out, and its clean build is the release build
of release 1.2.1 (below). The flow of commit a60491b was run on the release
partition from the floorplan before the clean build and gave T10's database
exactly.

Release 1.2.1
-------------

The release build is a clean clone of commit a60491b, on which ``make
signoff SIGNOFF_FLAGS="--record -j 14"`` built both levels and ran the
sign-off and every project check in 62 minutes, with other runs beside it::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every level and check ran, none failed

On the same build and checkout the ``--release`` runs gave::

    SIGNOFF PASS pcs_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcs_bank: 31 passed; not applicable: frozen, rebuilt, faults

Their output is in ``pcs_lane_signoff_excerpt.txt`` and
``pcs_bank_signoff_excerpt.txt``. ``make handoff`` then wrote and checked the
22 views, ``make reset-record`` wrote ``reset_distribution.rst`` anew, and
``make stop-restart-record`` wrote ``stop_restart.rst`` with the same figures
as before, each beside its refused bad input. The build of commit 32b97de,
whose figures ``runs/README.rst`` keeps as R1.2.1a, is superseded.

The bank's layout repeats T10 exactly. It holds 743 hold buffers (7,436 um2,
1.5% of its cell area) and its cells 483,441 um2, 54.4%.

.. list-table:: Hold buffers by class, release 1.2 and release 1.2.1, fast corner
   :header-rows: 1

   * - Class
     - Release 1.2 buffers
     - Release 1.2.1 buffers
     - Release 1.2.1 area (um2)
     - Release 1.2.1 worst / mean slack without (ns)
     - Release 1.2.1 paths that miss without
   * - partition to east output port
     - 1,288
     - 262
     - 1,916
     - 0.126 / 0.158
     - 0
   * - partition pin into a bank register
     - 839
     - 151
     - 1,306
     - 0.101 / 0.155
     - 0
   * - bank register into a counter SRAM
     - 166
     - 211
     - 2,981
     - -0.438 / -0.290
     - 211
   * - north input port into a bank register
     - 144
     - 69
     - 713
     - -0.181 / 0.025
     - 33
   * - within the bank, register to register
     - 69
     - 46
     - 483
     - -0.001 / 0.261
     - 1
   * - partition to west output port
     - 53
     - 0
     - 0
     -
     -
   * - east input port into a partition
     - 4
     - 1
     - 7
     - 0.074 / 0.074
     - 0
   * - to the north ports
     - 3
     - 3
     - 29
     - -0.022 / -0.022
     - 3
   * - total
     - 2,566
     - 743
     - 7,436
     -
     - 248

The buffers that the hold checks need, on paths that miss without them, are
about as many as before (248 against 295). The other 495 pad paths out of
the partitions that meet hold by less than the margins of 0.05 ns at the tree
and global route stages and 0.02 ns in the routed ECO.

Outline
-------

With the cause fixed the bank's cells take 17.2% over the scan netlist (T5:
482,469 against 411,539 um2) instead of 20.4%. The floorplan stage now takes
that allowance and chooses the die width, in whole sites, whose planned
utilization comes nearest 54%, counting the step by which the counter banks'
keep-outs grow when the banks move to the next global routing cell boundary.
That step makes the placeable area jump by 11,155 um2 (1.2 points) between
1803.84 and 1804.32 um, so no outline lies nearer 54% than 54.25% (planned)
or 53.6%, and the trials on the next step routed worse (above). The die is
1803.84 um wide, 5.76 um narrower than release 1.2's, and the partitions,
their channels and the die height stay. The release build measured 17.5%
over the scan netlist, which would choose the next step, so the allowance
stays T5's. The bank's pins are
placed from a table of release 1.2's LEF (``flow/pcs_bank/pins_release_1_2.txt``),
the east and north pins 5.76 um further west, so every port keeps its edge and
order (``make check-bank-pins``; a fresh pin placement, as in W0, moved them).
