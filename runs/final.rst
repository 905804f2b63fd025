Final build
===========

This is the record of the build before the RTL freeze's outline limits. The release build
that followed is recorded in ``release.rst``.

The final build ran ``make pnr pictures`` on a clean clone of the frozen RTL, then a
whole sign-off of the partition and then of the bank, each with ``--record``, and the
project's own checks. The layout is that of commit 52b7751 (the flow and RTL have not
changed since); the partition's sign-off ran on the testbench of commit 77902fc and the
bank's on the same. The partition's outline was sized with a 12% allowance for the tree
and the repairs, down from 15%, because the routed partition of the build before came out
at 50.1% utilization, and this build reached 52.0%.

Partition sign-off
------------------

::

    SIGNOFF OPEN pcs_lane (not signed off): 27 passed; open: mutants; not applicable:
    frozen, rebuilt, levels, goals, faults, record
    OPEN  mutants      1 of 2 items passed, 754 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  gatesim      22 of 22 items passed, 588 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed, 666 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - 0.241 ns (recovery from ``core_rst_n`` to the lane reset synchronizer)
   * - Hold slack, func, fast / shift, fast
     - 0.126 ns / 0.088 ns
   * - Clock skew at registers, port skew
     - 0.050 ns, 0.029 ns
   * - Die
     - 1417.92 x 714.42 um
   * - Standard-cell area after routing
     - 364,850 um2 (20,120 placed cells; 15,659 cells synthesized)
   * - Utilization, the specification's definition
     - 52.0% (``scripts/utilization.py``)
   * - Wire length
     - 966,611 um, no router violation, DRC and LVS clean
   * - Power, workload at the typical corner
     - 47.6 mW
   * - Static IR drop
     - 0.18% (2.2 mV), against 1.5%
   * - Coverage
     - 99.5% of lines, 98.2% of branches
   * - Mutants (the partition's own draw)
     - 25 of 30, 14 of 20 in control logic

Bank sign-off
-------------

::

    SIGNOFF OPEN pcs_bank (not signed off): 28 passed; open: mutants, levels; not
    applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 807 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  levels       0 of 1 items passed, 0 s
            fail pcs_lane: build/signoff/pcs_lane/report.json says OPEN
    PASS  gatesim      22 of 22 items passed, 406 s
    PASS  drc          3 of 3 items passed, 1414 s

``levels`` is open only because the partition's own run is open on its mutant bar.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - 0.610 ns
   * - Hold slack, func, fast / shift, fast
     - 0.098 ns / 0.098 ns
   * - Clock latency and skew at the bank's registers, port skew
     - 2.955 ns, 0.314 ns, 0.186 ns
   * - Die
     - 1813.92 x 3008.88 um
   * - Standard-cell area after routing, bank's own
     - 494,758 um2 (29,626 placed cells; 19,017 cells synthesized)
   * - Cells of all levels
     - 78,591
   * - Utilization, the specification's definition
     - 53.5%
   * - Wire length
     - 2,406,356 um, no router violation, DRC and LVS clean
   * - Power, workload at the typical corner, partitions included
     - 238.9 mW
   * - Static IR drop
     - 0.13% (1.6 mV), against 1.5%
   * - Coverage
     - 99.2% of lines, 98.0% of branches
   * - Mutants
     - 25 of 30, 17 of 20 in control logic
   * - Bytes a port moves per cycle, worst port and direction
     - 1.0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock trees, flat, from the bank's ports (``scripts/clock_tree.tcl``)
     - pass: ``core_clk`` 2.809 ns insertion and 0.334 ns skew (slow), lane clocks
       1.482 ns and 0.071 ns, ``reg_clk`` 0.597 ns and 0.008 ns
   * - Flat timing, func (``scripts/flat_timing.tcl``)
     - pass: setup 1.063 ns (slow), hold 0.198 ns (slow) and 0.093 ns (fast)
   * - Flat timing, shift
     - **fail**: hold -0.027 ns at the fast corner, 17 endpoints, TNS -0.471 ns
   * - Utilization
     - pass: partition 52.0%, bank 53.5%
   * - Floorplan and scan targets (``scripts/check_floorplan.py``)
     - pass on both levels; the bad input fails with its 11 faults
   * - Scan flush through every chain, stitched netlists
     - pass: 4 chains in the partition (457, 456, 1,236, 1,236 flops), 20 at the bank;
       the cut chain of the bad input is caught
   * - Four-state reset simulation, RTL and routed netlists
     - pass, with and without loopback traffic; the broken synchronizer is caught
   * - Receive latency split (``tests/latency``)
     - pass: 6 lane cycles from the west pin to the buffer write (limit 7), 2 core
       cycles from the buffer read to the east pin (limit 5)

The flat shift hold miss is on the register port's read data outputs
(``reg_rdata[26]`` and others), timed against ``scan_clk`` in shift mode::

    1.068   clock network delay (propagated)      launch at u_reg_slave.reg_rdata[26]
    1.259   data arrival time
    1.236   clock network delay (propagated)      reference pin u_lane0/.../u_macro/B_CLK
    1.286   data required time
   -0.027   slack (VIOLATED)

The output's hold budget counts from the mean ``scan_clk`` arrival at the registers. At
the bank the sign-off takes that mean over the bank's own registers, and its shift hold
passes. Flat, the mean takes in the partitions' registers, which sit behind their own
trees, so it moves 0.17 ns later and the bank's output flops, launched early, miss by up
to 27 ps. A delay cell on each of these outputs in an ECO stage would clear it. It was
not run for lack of time, and the item stands in ``signoff/pending``.

What went unchecked
-------------------

The SRAMs are black boxes to DRC and LVS, and metal density was not checked. The
partition's views carry no ``scan_clk`` insertion, so the bank's tree gives the
partitions' ``scan_clk`` pins a tree of their own. The antenna deck that the kit's
stricter copy applies to the top's GDS was not run.
