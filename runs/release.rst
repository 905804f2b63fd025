Release 1.0
===========

The release build is a clean clone of commit e359af7. On it ``make signoff
SIGNOFF_FLAGS="--record -j 14"`` built both levels from the RTL to GDS, ran the
sign-off of the partition and then of the bank, and ran the project's own checks, all of
which passed. Commit f1d5192 adds the figures that run recorded (``runs/signoff.csv``)
and the layout pictures, and changes no input of the build. On the same build, checked
out at f1d5192, ``make handoff`` wrote and checked the hand-off views, and
``signoff run signoff/pcs_lane.toml --release`` and then the bank's gave the verdicts
below. The build took 6 minutes to GDS, 27 minutes for the partition's sign-off and 31
for the bank's, at 14 cores, and each ``--release`` run about as long.

Before this build, a clean run of 51b73d4 (bench of 6834283) passed every check of the
partition but two: ``mutants``, whose pending row no longer had anything under it, and
``record``, which lacked the two new stop figures. The bank's run passed its physical and
function checks and failed on the same two, and on ``levels``, which followed the
partition. Those findings cleared the pending list (e359af7).

Verdicts
--------

The ``--record`` run of ``make signoff``::

    SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pcs_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

The ``--release`` runs, which also hold every figure to the record::

    SIGNOFF PASS pcs_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pcs_bank: 31 passed; not applicable: frozen, rebuilt, faults

Their whole output is in ``pcs_lane_signoff_excerpt.txt`` and
``pcs_bank_signoff_excerpt.txt``. ``make stop-restart-record`` and ``make reset-record``
then wrote ``stop_restart.rst`` and ``reset_distribution.rst`` from that build, and the
bad inputs of the hand-off checks, the stop and restart record and the reset record were
each refused.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - 0.234 ns (recovery, ``core_rst_n`` to the datapath reset synchronizer)
   * - Hold slack, func fast / shift fast
     - 0.124 ns / 0.083 ns
   * - Clock skew at registers, port skew
     - 0.058 ns, 0.034 ns
   * - Die
     - 1417.92 x 714.42 um, 1,012,990 um2 (limit 1,013,000)
   * - Standard-cell area after routing
     - 365,308 um2, 52.0% utilization (``scripts/utilization.py``)
   * - Wire length
     - 967,299 um; DRC and LVS clean
   * - Power, workload, typical corner
     - 47.6 mW
   * - Static IR drop
     - 0.18% (2.2 mV)
   * - Coverage
     - 99.5% of lines, 98.2% of branches
   * - Mutants (the partition's draw)
     - 28 of 30, 17 of 20 in control logic

Bank
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - 0.771 ns (``u_core_reset_sync.u_second`` to ``u_lane0/core_rst_n``)
   * - Hold slack, func fast / shift fast
     - 0.098 ns / 0.098 ns
   * - Clock latency and skew at the bank's registers, port skew
     - 3.409 ns, 0.369 ns, 0.311 ns
   * - Die
     - 1809.60 x 3008.88 um, 5,444,869 um2 (limit 5,449,500)
   * - Standard-cell area after routing, bank's own
     - 493,989 um2, 54.4% utilization; 78,591 cells in all levels
   * - Wire length
     - 2,442,114 um; DRC and LVS clean, no shape of the database missing from the GDS
   * - Power, workload, typical corner, partitions included
     - 239.5 mW
   * - Static IR drop
     - 0.13% (1.57 mV) on VDD, 0.12% on VSS
   * - Coverage
     - 99.2% of lines, 98.0% of branches
   * - Mutants
     - 28 of 30, 20 of 20 in control logic
   * - Goals
     - transmit latency 5 cycles (8), stop flag 14 cycles (16), resumption 1,630
       cycles (2,000), 1.0 byte a cycle a port

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock trees, flat (``scripts/clock_tree.tcl``), slow corner
     - pass: ``core_clk`` 3.018 ns and 0.387 ns, lane clocks 1.488 ns and 0.068 ns,
       ``reg_clk`` 0.666 ns and 0.010 ns, ``scan_clk`` 3.669 ns and 0.390 ns
   * - Flat timing, func (``scripts/flat_timing.tcl``)
     - pass: setup 1.298 ns (slow), hold 0.212 ns (slow) and 0.089 ns (fast)
   * - Flat timing, shift
     - pass: hold 0.212 ns (slow) and 0.032 ns (fast)
   * - Utilization
     - pass: 52.0% and 54.4%
   * - Floorplan and scan targets
     - pass on both levels; the bad input fails with its 11 faults
   * - Scan flush, routed netlists
     - pass: 4 chains in the partition, 20 at the bank; the cut chain is caught
   * - Four-state reset simulation, RTL and routed netlists
     - pass; the broken synchronizer is caught
   * - Receive latency split
     - pass: 6 lane cycles to the buffer write, 2 core cycles to the pin
   * - Hand-off views (``make handoff``)
     - pass: LEF against DEF, each Liberty in the timer, GDS top cells and layers

Flat shift hold, before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Flat shift hold, fast
     - Bank alone, shift hold, fast
     - Flat ``scan_clk`` skew, slow
   * - Final build of 52b7751
     - -0.027 ns (TNS -0.471 ns), with a reference taken before the parasitics
     - 0.098 ns
     - not measured
   * - Release build of e359af7
     - +0.032 ns
     - 0.098 ns
     - 0.390 ns

``scan_balance.rst`` gives the runs between the two.

What was not run
----------------

The kit's stricter antenna deck was not run on the bank's GDS, and metal density was not
checked. The SRAMs are black boxes to DRC and LVS. Capture mode is not timed.
