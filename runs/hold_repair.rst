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
T1's view on the narrower outline and is what the flow now does. The clock
stayed met in every trial (worst bank setup slack 0.47 to 1.07 ns at the slow
corner, worst hold 0.08 to 0.09 ns at the fast corner, the flow's extraction).

Outline
-------

With the cause fixed the bank's cells take 17.2% over the scan netlist (T5:
482,469 against 411,539 um2) instead of 20.4%. The floorplan stage now takes
that allowance and chooses the die width, in whole sites, whose planned
utilization comes nearest 54%, counting the step by which the counter banks'
keep-outs grow when the banks move to the next global routing cell boundary.
The die is 1803.84 um wide, 5.76 um narrower than release 1.2's, and the
partitions, their channels and the die height stay. The bank's pins are
placed from a table of release 1.2's LEF (``flow/pcs_bank/pins_release_1_2.txt``),
the east and north pins 5.76 um further west, so every port keeps its edge and
order (``make check-bank-pins``; a fresh pin placement, as in W0, moved them).
