Lane partition: clock tree to GDS
=================================

The partition ``pcs_lane`` was taken from detailed placement to a routed database, a GDS
and its views for the bank, with three new stages (``flow/pcs_lane/cts.tcl``,
``route.tcl`` and ``finish.tcl``), a GDS merge in KLayout (``flow/pcs_lane/gds.py``) and
the views of ``flow/pcs_lane/views.tcl`` now written from the routed database. Every stage
after the placement loads the slow and fast corners together in the ``layout`` mode of
the constraints, which times the functional clocks and ``scan_clk`` in one session with
the test controls free. The whole flow, from the netlist to the views, takes about a
minute on 8 threads and gives the same files on every run. The sign-off was run four
times whole and three times in part, on five netlists, because the RTL and its synthesis
changed during the work.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``6_detail_place``
     - now also a buffer on every port, kept through the repairs (663 buffers)
   * - ``7_cts``
     - port budgets from ideal clocks, trees of ``core_clk`` behind its root mux and of
       ``lane_rx_clk`` behind the stop gate (leaf clusters of 8, skew bounded at
       0.15 ns), the constraints read again with the trees built, design repair, setup
       repair with 0.1 ns in hand, hold repair at both corners with 0.05 ns in hand
   * - ``8_route``
     - a diode beside each input port's buffer, global route, setup and hold repair on
       the global routes, antenna repair, fill without decap cells, detailed route
   * - ``final``
     - antenna and placement checks, ``final.odb``, ``.def`` and ``.v``, extraction with
       the capacitance scaled by 1.12 (slow) and 0.88 (fast) as the sign-off does
   * - GDS
     - the routed DEF with the kit's cells and SRAM in KLayout
   * - views
     - ``build/views/pcs_lane.lef`` and one Liberty file for each corner, each written in
       a session of its own from the constraints without driving cells

The SRAMs' clock pins get 0.1 ns more hold uncertainty in the repair sessions only, so
that hold into the buffer SRAMs keeps the margin that IHP's SRAMs need (0.158 ns of hold
slack at an SRAM pin at the fast corner in the third run).

On the last netlist, global routing ended without overflow (16.8% of the Metal2 to
Metal5 capacity used, the tightest gcell at 75%), and detailed routing went from 125
markers in its first pass to none::

    [INFO GRT-9011] Tightest area (129.6, 259.2) (158.4, 288.0) um: 75% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 924925 um.

Failures and fixes
------------------

The first sign-off read none of the layout::

    ERROR constrained  0 of 1 items passed, 3 s
        error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow read the technology LEF of the kit's cell library, whose via rules for TopVia1
and TopVia2 are named ``viaTop1Array`` and ``viaTop2Array``. The sign-off reads the DEF with
the platform's technology LEF, where the same rules are ``viagen56`` and ``viagen67``, so
the grid's vias in the DEF named a rule that it did not know. The partition's stages now
read the platform's technology and cell LEF files, and the picture script reads whatever
LEF files the level's settings name.

The second sign-off passed every layout and timing check. Its failures were all outside
the layout. The bank's bench, which tests the partition where it stands, did not build
because the partition's configuration lacked the counter bank SRAM's model, and power and
static drop need that bench. The entry was added to ``signoff/pcs_lane.toml``.

Before the third sign-off the flow was made independent of the router: the bound on the
trees' skew is passed from the make include, the GDS is merged in KLayout instead of by
the router's own writer, and extraction names its rules file. The flow's check of the
constraints counted the first stage of the lock status synchronizer as unconstrained,
because its only bound is a ``set_max_delay`` from ``lane_lock``, a port without a clock.
The router times that bound (2.36 ns of slack) and the sign-off's ``constrained`` check
passes, so the settings exempt that one pin and the flow runs on the committed
constraints. Setup repair takes buffers out, which can take a port's buffer with them,
so the port buffers are now kept.

The fourth sign-off, on a new netlist, passed every layout and timing check, power and
static drop, but its hold slack in shift at the fast corner was 2.7 ps::

    hold/shift/fast_1p32V_m40C 0.002698 ns (at least 0), csr_addr[10] to u_csr.read_addr[10]$_DFF_PN0_/D

In shift the tester holds the functional inputs, which the constraints then time against
the mean arrival of ``scan_clk`` with a minimum delay of 0. The ``layout`` mode, which the
flow repairs, times these inputs on the functional clocks only (``csr_*`` with a minimum
of 0.2 ns against ``core_clk``), so their hold in shift was never repaired. The repair
sessions now add the same minimum input delay on ``scan_clk``, which raised that slack to
74 ps on the next netlist (462 hold buffers behind the tree and 131 on the global routes).

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Run
     - Reached
     - Setup WNS slow (ns)
     - Hold WNS, all modes (ns)
     - Overflow
     - DRC
     - Utilization
     - Cell area (um2)
   * - 1, kit's cell LEF
     - layout unread
     - not timed
     - not timed
     - 0
     - not run
     - 50.3%
     - 347,532
   * - 2, platform LEF
     - layout and timing pass
     - 0.266
     - 0.039
     - 0
     - 0
     - 50.3%
     - 347,532
   * - 3, portable flow, KLayout GDS
     - layout and timing pass
     - 0.238
     - 0.031
     - 0
     - 0
     - 50.6%
     - 349,555
   * - 4, new netlist, port buffers kept
     - layout, timing, power and drop pass
     - 0.324
     - 0.003
     - 0
     - 0
     - 50.4%
     - 359,367
   * - 5, newer netlist, shift hold (in part)
     - timing, routing, antennas, grid pass
     - 0.320
     - 0.074
     - 0
     - not run
     - 50.3%
     - 358,072
   * - 7, netlist of 10:36 (in part)
     - layout, timing, LVS, power and drop pass
     - 0.352
     - 0.087
     - 0
     - not run
     - 50.4%
     - 359,086

The setup figure is the recovery check from ``core_rst_n`` to
``u_lane_reset.u_datapath_sync.u_second/RESET_B``, a path from the east pin across the
partition to the lane reset synchronizers in the west. The worst setup check between
registers has over 0.5 ns of slack. The router's own extraction agreed with the sign-off
within 30 ps on setup.

The netlist of the fourth run has 15,318 cells against 14,882 before, so the floorplan
stage, which sizes the core from the cell area, grew the partition from 1410.24 x
710.64 um to 1425.60 x 718.20 um.

Clock trees
-----------

.. list-table:: Clock insertion at sign-off, mean over the registers, run 7
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 1.008 ns
     - 0.640 ns
     - 0.434 ns
   * - ``lane_rx_clk``
     - 1.195 ns
     - 0.757 ns
     - 0.498 ns

The register skew at sign-off is 0.104 ns and the port skew 0.073 ns, with clock slew at
most 55 ps at the typical corner. The partition takes 1.2 ns of the 2.7 ns that the lane
clock may take from the bank port, and 1.0 ns of the 5.1 ns of ``core_clk``. The lane
tree reaches the stop gate about 0.9 ns before its registers, so the gate's enable check
reads as about 1.1 ns of skew in ``report_clock_skew``. The receive words get about 0.8 ns
of hold delay at the slow corner (two delay cells ahead of each input buffer), less than
the 2 ns that a 2.7 ns tree would need.

Both lane resets release within one cycle. In the third run the datapath reset from
``u_lane_reset.datapath_release`` had at least 4.5 ns of recovery slack at the slow corner
and 0.34 ns of removal slack at the fast corner. ``core_rst_n`` has 0.352 ns of recovery
(slow) and 0.126 ns of removal (shift, fast) in the seventh run.

Static drop, from the seventh run's workload at the typical corner (46.5 mW), is 0.099%
on VDD and 0.073% on VSS, fed over the partition's TopMetal1 supply pins, against 1.5%.

What failed or went unchecked
-----------------------------

The fourth sign-off failed on the bench alone, and on what runs it: ``stop_restart`` with
seed 2 (``register 4021 reads 00000010, expected 00000001 under mask 00000001, after:
stop_restart: software stop on lane 0 at cycle 6900``) fails on the RTL and on both
netlists, so bench, coverage, mutants and gatesim fail. ``record`` fails because
``runs/signoff.csv`` has no row for the partition yet.

The later runs were partial, because the bank's whole run held the machine. The sixth
is not counted: the netlist, the layout and the GDS were rebuilt while it ran, and its
LVS stopped reading the GDS. The seventh ran on the layout of the 10:36 netlist and passed
all that it ran but ``rtl``, because the RTL changed again at 10:45 (22 registers of
``u_lane_rx`` differ), so synthesis and the flow must run again. DRC was last run in the
fourth run, two netlists earlier, and the function checks (coverage, mutants) likewise.
Density was not checked, and the SRAMs are black boxes to DRC and LVS. The flat clock
insertion through the bank is left to the bank's own check.
