Bank clock tree and routing
===========================

These runs took the bank ``pcs_bank`` from detailed placement to a routed database and a
GDS with the routed partitions merged in. Every run is ``make pnr-pcs_bank-gds`` with the
stages of ``flow/pcs_bank/stages.mk``: clock trees (``7_cts``), global route with the
partition diodes and repair (``8_grt``), fill, detailed route and routed hold repair
(``9_route``), and the final checks, extraction and outputs (``final``). A whole flow from
the floorplan takes about three minutes on six threads. The partition views and GDS were
those of the routed partition of the same day.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Overflow (tracks)
     - Violations
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
   * - 1
     - placement as committed
     - ``8_grt`` failed
     - 11,668
     - not routed
     - 0.24
     - 0.10
   * - 2
     - margins over the partitions kept free, north pins above the strip, port buffers,
       placement density 0.70
     - ``8_grt``
     - 309
     - not routed
     - 1.13
     - 0.10
   * - 3
     - clocks propagated in every stage behind the tree
     - ``final``
     - 133
     - 0
     - 0.70
     - 0.07
   * - 4
     - counter bank keep-out to the east edge, growth allowance 22%, pin edge on the
       routing grid, layer adjustments
     - ``final``
     - 0
     - 0
     - 0.70
     - 0.02
   * - 5
     - netlist of the make flow instead of an earlier one
     - ``final``
     - 45
     - 0
     - 0.70
     - 0.03
   * - 6
     - placement density 0.75
     - ``final``
     - 0
     - 0
     - 0.70
     - -0.05
   * - 7
     - hold repaired on the extracted routes, counter bank pin-side keep-out 30 um
     - ``final``
     - 0
     - 0
     - 0.70
     - 0.09
   * - 8
     - every stage in the layout mode
     - ``final``
     - 0
     - 0
     - 0.61
     - 0.09
   * - 9
     - partitions' ``scan_clk`` pins on a tree of their own, global routing adjustments
       apart from the placer's
     - ``final``
     - 0
     - 0
     - 0.61
     - 0.10
   * - 10
     - a buffer put back on each port that had lost it, and every port buffer kept
     - ``final``
     - 0
     - 0
     - 1.28
     - 0.10
   * - 11
     - extraction with the technology LEF's via resistance, slew and load repaired on the
       routes
     - ``final``
     - 0
     - 0
     - 0.48
     - 0.10

Slack is the flow's own in the layout mode, which also times the test controls, on the
extracted routes (runs 1 and 2 after the tree and on global routes). Overflow is counted
against the adjusted capacity; from run 2 on every overflowing edge still had free tracks.
The hold miss of run 6 was on ``test_mode`` into reset pins, a path that only the layout
mode has.

Congestion in the margins
-------------------------

Run 1 failed in global routing (GRT-0116) with 11,668 tracks of overflow, up to 450% of
capacity near (1396, 2937) um. The congestion report placed it in the 30 um margin above ``u_lane0``: the
164 north pins were spread along the whole edge, and the placer had filled the north and
south margins with time-of-day and accumulator logic, all of which had to reach the strip
along a band of about 140 tracks.

The north pins were gathered above the strip (from 65 um west of it to the corner keep-out),
and hard keep-outs now cover the north and south margins over the partitions. At the
placement density of 0.62 global routing still failed, now in the west margin, where
accumulator logic of ``u_counter_bank0`` stood 1.4 mm from its loads. Global placement ends
with 10% density overflow, part of it over the partitions, and legalizing moves that logic
to the nearest rows, in the west margin. With the make flow's netlist (run 5) this left 514
cells there and 45 tracks of overflow; at a density of 0.75 only 17 cells besides the port
buffers landed there (run 6).

Counter bank corners
--------------------

With the margins cleared, the overflow moved to the corners of the counter banks, where
vertical wires on Metal2 and Metal4 must turn around a bank. The placer had put
accumulator logic in the 25 um gap east of each bank, whose wires could reach the
accumulators only around the corners. The bank's keep-out now runs to the east edge, and
the GMII ports beside a bank cross it on Metal5 to their buffers west of it. The growth
allowance of the floorplan went from 15% to 22%, which is what the tree, the repairs, the
port buffers and the partition diodes added to the scan netlist, and the die widened from
1754.88 to 1788.96 um. The last tracks of overflow stood in a routing cell that the bank
cut short at its corner (capacity 5, demand 6, at (1605.6, 1879.2) um). Placing the bank's
pin edge on a routing cell boundary, a pin-side keep-out of 30 um and adjustments of 0.15
on Metal2 and Metal3, 0.1 on Metal5 and 0.05 on Metal4 and TopMetal1 for global routing
cleared it.

Ideal clocks behind the tree
----------------------------

After run 2 the global-route stage reported -0.051 ns on ``lane1_rx_word[2]``, with
``clock network delay (ideal) -1.249``. The stage read the constraints again and left the
clocks ideal, so its repairs worked against the wrong clock arrivals. Every stage behind the
tree now sets ``::clock_tree_built`` before it reads the constraints and propagates the
clocks.

Hold on the routed wires
------------------------

On extracted routes the fast-corner hold fell from 0.10 ns at global route to 0.016 ns.
The route stage now extracts once, scales the capacitance of each corner by the spread that
the sign-off gives its rules (1.12 slow, 0.88 fast), repairs hold to a margin of 0.05 ns,
and routes the changes again, which took the fast-corner hold to 0.107 ns with no router
violation.

Scan clock at the partitions
----------------------------

The flat timing check (``scripts/flat_timing.tcl``) failed shift-mode hold by 4.1 ns, from
``u_tod.lane_tod[103]`` to ``u_lane3/u_rxcore.g_port[0].u_stamp.slot[1][7]``:

::

   0.860    3.311 ^ rebuffer3081/X (sg13g2_buf_2)
   1.253    4.565 ^ rebuffer6298/X (sg13g2_buf_1)
   1.090    5.655 ^ rebuffer3082/X (sg13g2_buf_2)
            7.623   clock network delay at the capture flop
   -4.103   slack (VIOLATED)

The placement stages ran in the functional mode, where ``scan_clk`` is a plain net, and
repair had buffered it into a 3.2 ns chain to the partitions. All stages now time the
layout mode, which the constraints provide for this. The rest, 0.76 ns, came from the
tree: the partition views carry no ``scan_clk`` insertion, so the tree delayed the
partitions' ``scan_clk`` pins as far as the bank's registers behind the core clock mux, and
each partition's own tree of about 1.6 ns came on top. The clock-tree stage now takes these
four pins off the scan tree while it is built and gives them a tree of their own from the
port, which reaches them at about 1.0 ns. Flat shift hold then met with 0.110 ns (slow) and
0.010 ns (fast).

Port buffers
------------

The sign-off's ``electrical`` check failed on run 9 with ``2 ports meet logic with no buffer
or pad between: reg_req, scan_out[16]``. The placement stage buffers every port, but
timing-driven global placement dropped the buffer of ``reg_req``, and the scan stitch,
which hands the last flop of a chain to its port, removed the buffer of ``scan_out[16]``.
The global-route stage now puts a buffer on every port that meets logic and marks all port
buffers ``dont_touch`` so that later repairs keep them. It added three, and the check then
passed with 19 of 19 items.

Slew on a long net
------------------

The whole sign-off run on run 10 failed ``electrical`` on one pin,
``u_tod.lane_tod[96]$_DFF_PP0_/D``, with a slew of 2.599 ns against 2.507 ns at the slow
corner. That net takes bit 0 of the time of day from its capture register at the north end
to the copy register of ``u_lane3`` 2.9 mm south. Sign-off extracted 0.451 pF and 5,178 ohm
on it, the flow 0.443 pF and 1,361 ohm, so the flow had seen a slew of 0.92 ns. The flow
sources the platform's wire estimates, which give each via 2 ohm, and its extraction took
the vias at that value, where the technology LEF gives 20 ohm a cut on Via1 to Via4. The route stage now sets
the LEF's cut resistances before every extraction and repairs slew and load on the
extracted routes before hold. The flow's setup slack fell from 1.28 to 0.48 ns with the
real via resistance, and the flat checks still pass.

Results
-------

.. list-table:: Final run (11)
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1800.48 x 3024.00 um, around partitions of 1425.60 x 718.20 um
   * - Global route overflow
     - 0
   * - Router violations, antenna violations
     - 0, 0
   * - Signal wire length
     - 2,298 mm, 78 mm of it on TopMetal1
   * - Signal wire over the counter banks
     - 83.1 mm east to west on Metal5, 10.6 mm north to south on TopMetal1
   * - Flow setup WNS, slow and fast
     - 0.484 ns, 3.066 ns
   * - Flow hold WNS, slow and fast
     - 0.285 ns, 0.104 ns
   * - Sign-off setup and hold slack (partition views)
     - 0.670 ns, 0.110 ns
   * - Flat setup WNS, func, slow and fast
     - 0.982 ns, 3.072 ns
   * - Flat hold WNS, func, slow and fast
     - 0.234 ns, 0.075 ns
   * - Flat hold WNS, shift, slow and fast
     - 0.069 ns, 0.059 ns
   * - Flat recovery and removal WNS (run 10)
     - 1.268 ns (slow), 0.285 ns (fast)
   * - ``core_clk`` insertion and skew, slow
     - 2.605 ns, 0.308 ns (limits 5.1 and 0.8)
   * - Lane clock insertion and skew, slow
     - 1.344 ns, 0.065 ns (limits 2.7 and 0.5)
   * - ``reg_clk`` insertion and skew, slow
     - 0.814 ns, 0.061 ns (limits 2.7 and 0.5)
   * - Static IR drop, VDD and VSS (whole sign-off run on run 10)
     - 0.13% and 0.08% (limit 1.5%)
   * - Utilization, bank and partition
     - 53.0% and 50.4% (targets 54% and 52%)

Flat timing and the clock figures were read with the partition's final netlist and its
router-extracted parasitics of the same build. The sign-off slack of run 11 comes from
``--only electrical,slack``, in which ``electrical`` passed all 19 items.

What was not checked
--------------------

The whole sign-off run was made on run 10. Its DRC had not finished when this record was
written, so no DRC figure is given for the bank. The IR drop was fed over every TopMetal2
pin of the bank, with the partitions' power taken from their views only, so it is an
estimate. The partition was rebuilt during the work, and run 11 uses partition views that
are one build older than the partition GDS merged into it. Nothing here checks the strict
antenna deck of the kit on the merged GDS.
