Constraints
===========

Each level has one SDC file, ``constraints/pcs_bank.sdc`` and
``constraints/pcs_lane.sdc``. The environment variable ``SDC_MODE`` selects
the mode, ``func`` (the default), ``shift`` or ``layout``. Synthesis reads
``func``, and sign-off times ``func`` and ``shift``. Set ``SDC_VIEWS=1`` when
you write a timing view of a level, so that the port drivers are left out and
the view does not count the driving cell into its arcs.

``layout`` is for the layout flow, which times both modes in one session so
that shift paths get hold repair too. It defines every clock, leaves
``test_mode`` and ``scan_en`` free with an input delay against ``scan_clk``,
and declares ``scan_clk`` physically exclusive with the functional clocks,
which meet only at the root muxes (``sg13g2_mux2_2``, found by cell type).
Every register then has two clocks, which the timer reports as a warning and
which is expected in this mode.

Both files source the sign-off helper ``/opt/signoff/sdc.tcl``. Before clock
tree synthesis its ``at_mean_arrival`` gives a plain ``-clock``, and after it
adds the register nearest the mean arrival as reference pin, so that the
``core_clk`` and ``scan_clk`` budgets count from the mean clock arrival at the
registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Level
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 8.0
     - 0.24 / 0.05
     - both
     - ``func``, ``layout``
   * - ``lane0_rx_clk`` to ``lane3_rx_clk``
     - same
     - 7.999
     - 0.24 / 0.05
     - bank
     - ``func``, ``layout``
   * - ``lane_rx_clk``
     - ``lane_rx_clk``
     - 7.999
     - 0.24 / 0.05
     - partition
     - ``func``, ``layout``
   * - ``reg_clk``
     - ``reg_clk``
     - 20.0
     - 0.6 / 0.05
     - bank
     - ``func``, ``layout``
   * - ``scan_clk``
     - ``scan_clk``
     - 20.0
     - 0.6 / 0.05
     - both
     - ``shift``, ``layout``

In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis, so every
root mux passes its functional clock. In ``shift`` both are 1, every root mux
passes ``scan_clk``, the lane clock gates are held open by their test enable,
and only ``scan_clk`` is defined. In ``func`` the scan ports are bounded as
asynchronous pins (see below). No clock is generated inside the design, so
the muxes and gates need no constraint of their own.

Every mode derates cells and nets by 5% early and late. Every input is
driven by ``sg13g2_buf_4``, every output carries 10 fF, and the fan-out limit
is 8.

Bank ports
----------

The bank's budgets are the specification's. "Mean" counts from the mean
``core_clk`` arrival at the registers, "pin" from the clock at its port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ns)
     - Output min / max (ns)
     - Against
   * - ``lane<n>_rx_word``
     - ``lane<n>_rx_clk``
     - 0.8 / 2.8
     -
     - pin
   * - ``lane<n>_tx_word``
     - ``core_clk``
     -
     - -0.3 / 2.8
     - mean
   * - ``gmii_*``
     - ``core_clk``
     - 0.0 / 4.0
     - 0.0 / 4.0
     - mean
   * - ``tod``
     - ``core_clk``
     - 0.0 / 3.6
     -
     - mean
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 0.0 / 9.0
     - 0.0 / 9.0
     - pin

Partition ports
---------------

A partition port is reached through the bank's own buffers and wiring, so its
budget is the bank's budget moved by the bank's delays on the way. The bank's
share is set by these allowances, which the bank's layout must meet:

.. list-table::
   :header-rows: 1

   * - Allowance
     - Min (ns)
     - Max (ns)
     - Covers
   * - West port path
     - 0.05
     - 0.35
     - port buffer and up to 60 um of wire in the 30 um margin, for clocks and data alike
   * - East feedthrough
     - 0.10
     - 0.60
     - port buffer, about 310 um of Metal5 across the bank strip and one repeater
   * - Level skew
     - 0.10
     - 0.10
     - difference between the mean ``core_clk`` arrival in a partition and in the bank

The receive words and their clock both take the west port path, so the data
window moves by the difference of the two: the latest data is
2.8 + 0.35 - 0.05 = 3.1 ns after the clock pin and the earliest
0.8 + 0.05 - 0.35 = 0.5 ns. A transmit word must leave the partition a port
path and a level skew before the bank's limit, which gives
2.8 + 0.35 + 0.1 = 3.25 ns, and its hold end must hold a level skew longer
less the shortest port path, 0.3 - 0.05 + 0.1 = 0.35 ns. GMII ports take the
east feedthrough and the level skew, 4.0 + 0.6 + 0.1 = 4.7 ns, while for
hold the shortest feedthrough covers the level skew, so the minimum stays 0.

The level skew holds only if the bank's tree meets the partitions' port
registers. The bank's tree builder balances its registers against the
insertion that the partition's tree view gives at the ``core_clk`` pin. From
release 1.2.1 that view gives the early arrival of the partition's port
registers, the registers that launch to or capture from its data ports on
``core_clk``, in place of the spread of all its sinks
(``flow/pcs_lane/view_balance.py``). Release 1.2's gated branches had moved
the partition's latest sinks 0.14 ns later, the bank's registers followed them,
and at the fast corner they were clocked 0.106 ns after the port registers,
past the allowance. Hold repair then padded about 2,000 paths out of the
partitions that met hold without it (``runs/hold_repair.rst``). With the
new view every partition's port registers lie within 0.082 ns of the bank's
registers at both corners in flat timing (``make level-skew``). A trim of the
partitions' ``core_clk`` pins after the tree was tried and taken out again,
because it counted the port registers' insertion at zero input slew and left
two lanes 0.15 and 0.21 ns late at the slow corner. The constraints did not
change: the budgets still count from the register nearest the mean arrival,
which now lies close to the partitions' port registers as well.

The other partition ports meet the bank's own ``core_clk`` registers. Their
budgets split the 8 ns cycle so that the bank side covers a register, up to
2.3 mm of buffered wire from the north end of the strip to lane 3, and its
logic, and the partition keeps at least 4 ns.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Input min / max (ns)
     - Output min / max (ns)
     - Against
     - Derivation
   * - ``rx_word``
     - 0.5 / 3.1
     -
     - pin
     - bank window moved by the west port paths
   * - ``tx_word``
     -
     - -0.35 / 3.25
     - mean
     - bank budget, west port path and level skew
   * - ``gmii_*``
     - 0.0 / 4.7
     - 0.0 / 4.7
     - mean
     - bank budget, east feedthrough and level skew
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - 0.2 / 4.0
     - 0.0 / 4.0
     - mean
     - register bus from the north end, half the cycle each side
   * - ``core_rst_n``
     - 0.2 / 3.5
     -
     - mean
     - bank synchronizer and reset buffer tree, released within the cycle
   * - ``tod``
     - 0.2 / 2.5
     -
     - mean
     - the bank's registered copy beside the partition
   * - ``stat_event``
     -
     - 0.0 / 3.0
     - mean
     - accumulators beside the partition's east edge, with their adders

``core_rst_n`` is timed at the partition, because the bank releases it
synchronously and every partition flop must meet recovery and removal against
``core_clk``. The budgets are held by the partition's sign-off configuration
(``signoff/pcs_lane.toml``).

Asynchronous inputs and crossings
---------------------------------

An asynchronous input or a crossing between unrelated clocks keeps a bound
(``set_max_delay -ignore_clock_latency``) and loses only its hold check
(``set_false_path -hold``). No clock group or full false path is used.

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Bound (ns)
     - Reason
   * - bank
     - from ``lane_lock``
     - 6.0
     - no clock, taken by the partitions' synchronizers; 3 ns of bank wiring and the partition's own 3 ns
   * - bank
     - from ``core_rst_n``, ``reg_rst_n``
     - 4.0
     - asynchronous assertion into the first stages of the reset synchronizers
   * - bank
     - ``reg_clk`` to ``core_clk`` and back
     - 8.0
     - four-phase handshake; request and busy levels pass synchronizers, address and data are held
   * - partition
     - from ``lane_lock``
     - 3.0
     - no clock, taken by synchronizers on the lane clock
   * - partition
     - ``lane_rx_clk`` to ``core_clk`` and back
     - 6.0
     - Gray pointers, heartbeat, run bit, start-of-frame toggles, read pointer, lane resets and quasi-static configuration; every bit of a Gray word lands within one cycle of either clock
   * - both
     - from ``scan_in``, to ``scan_out`` in ``func``
     - 8.0
     - no functional data; at the partition the bound is set once the chains are stitched

Clock gates
-----------

The clock gates of release 1.2 (``pcs_clock_gate``, the kit's
``sg13g2_slgcp_1``) need no constraint of their own. The timer takes the
cell's setup and hold checks of ``GATE`` against the rising edge at ``CLK``
from Liberty, so every enable path is timed as a register's data path is, in
both modes at the slow, typical and fast corners, in the partition and flat
through both levels. The gate's ``CLK`` is earlier than its registers' clock
pins by the gate and the wire behind it, which the enable path loses. In
``shift`` ``scan_en`` is 1 by case analysis, so every gate is open and the
gated registers shift on the same edges as the free ones, and the enables are
still timed against ``scan_clk``.

In the release build of commit c02d4b5 the worst enable path is the reset
into a receive stamp queue's gate (``core_rst_n`` to
``u_rxcore.g_port[2].u_stamp.u_slot_gate``), with 1.145 ns of setup slack in
``func`` at the slow corner, which is also the partition's worst setup path. No enable path is among the worst hold
paths of either corner.

Scan shift
----------

In ``shift`` every port but the clocks is timed against the mean
``scan_clk`` arrival, with 8 ns (40% of the period) outside the level and a
minimum of 0. The functional inputs are held by the tester during shift, and
their budget only keeps every path timed. At the bank the lane clocks are held
low by case analysis, because they reach only the partitions, whose root muxes
pass ``scan_clk`` in shift.

The partition's timing view is written in ``func``, so its arcs are those of
``core_clk`` and ``lane_rx_clk``. It also takes the ``scan_clk`` insertion
(``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``scan_clk`` pin)
from a view written in ``shift``, so that the bank balances its ``scan_clk``
tree against the partitions' registers as it balances ``core_clk``. Full
``scan_clk`` arcs would leave that pin unclocked in the bank's ``func`` mode.
In ``shift`` the bank's core mux also sends ``scan_clk`` to the partitions'
``core_clk`` pins, so the bank's own run times the partition ports through the
functional arcs, and the flat timing check (``make check-flat-timing``) times
them through the partitions' netlists as they shift. The bank's tree stage
alone reads views of both clock sets, written in ``layout``, because the tree
builder counts a pin's insertion only where the pin clocks a check.

Release 1.4 keeps these budgets and changes how the layout meets them. The
bank's tree stage balances the trees on placement estimates that carry the
routed wires' corner spread (each corner's capacitance and the vias' full
resistance), because on the platform's estimates the bank's registers landed
about 0.1 ns later than the partitions' port registers once routed, past the
level skew allowance at the slow corner. The bank's ECO trims each
partition's ``scan_clk`` branch at the fast corner, where shift hold binds,
and aims the partition's port registers 0.03 ns after the bank's timing of
them, because the east inputs into the partitions carry 0.02 ns more hold in
shift from global route on and the partitions' own outputs into the
accumulators none. The partition counts its held inputs in shift from the
register nearest the mean early ``scan_clk`` arrival at the fast corner, as
the sign-off does at that corner.
