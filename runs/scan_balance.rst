Bank outline, scan_clk balance and ECO stages
=============================================

These runs took the bank from the final build of 52b7751 to the frozen outline and closed
flat shift-mode hold. Each ran the layout of both levels from the floorplan in a build of
its own (about 3 minutes), then the project's flat checks (``make check-clock-tree
check-flat-timing``) and ``scripts/utilization.py``. The figures are the flow's and the
flat checks', not the sign-off's, apart from the early sign-off runs named below.

Starting point
--------------

The final build missed flat shift hold on the register port's read data by 27 ps (TNS
-0.471 ns), while the bank's own sign-off passed shift hold with 0.098 ns. The partition's
views were written in ``func`` and held no ``scan_clk`` insertion, so the bank's flow took
the partitions' ``scan_clk`` pins off the tree, gave them a tree of their own from the
port, and nothing balanced it against the bank's registers. The outline was 1813.92 um
wide, 5,457,868 um2 against the frozen limit of 5,449,500 um2.

The flat check itself read the constraints before the parasitics, so its mean
``scan_clk`` arrival took a reference register chosen on unwired clocks (in the final
build a partition SRAM's clock pin, at 1.236 ns). The -27 ps figure rests on that
reference. The check now reads the parasitics first (run S6 on).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flat scan_clk skew, slow / fast (ns)
     - Flat shift hold, slow / fast (ns)
     - Bank cell area (um2), utilization
     - Outcome
   * - S1
     - views written in ``layout`` (both clock sets), one tree for every pin
     - 0.365 / 0.128
     - not read / +0.017
     - 504,287, 55.3%
     - early sign-off fails ``constrained`` in ``func``: the partitions' ``scan_clk``
       pins clock checks there and have no clock; 661 more hold buffers than the final
       build
   * - S2
     - S1 with a tree-stage hold margin of 0.05 ns
     -
     -
     - 501,622, 55.2%
     - rejected, area
   * - S3
     - functional views with the ``scan_clk`` insertion added, no other ``scan_clk`` arc
     - 1.946 / 0.842
     -
     - 491,004, 54.1%
     - early sign-off passes; the tree builder took the pins as zero-insertion sinks
       and delayed them by 2.0 ns
   * - S4
     - S3, and a tree stage (``7_tree``) that reads views of both clock sets
     - 0.559 / 0.196
     - not read / +0.046
     - 489,708, 53.9%
     - kept
   * - S5
     - ECO stages at both levels, constraints read again after each extraction, routed
       hold margin 0.05 ns
     -
     -
     - 496,997, 54.7%
     - the ECO's hold repair padded 1,126 narrowly met endpoints with 1,415 buffers
   * - S6
     - routed hold margin 0.02 ns
     - 0.634 / 0.210
     - -0.001 / -0.019
     - 491,365, 54.1%
     - ``tod`` to ``u_tod.tod_pin_q``: the layout mode timed those ports on
       ``core_clk`` only
   * - S7
     - ports of the bank's own registers timed against ``scan_clk`` in every session,
       0.15 ns margin
     - 0.675 / 0.237
     - -0.021 / -0.008
     - 494,486, 54.4%
     - partition ``stat_event`` to the counter banks' ``event_q``: the partitions shift
       early
   * - S8
     - ECO reads the views of both clock sets
     -
     - +0.064 / +0.043
     - 499,374, 55.0%
     - rejected: 10_eco_before setup -1.788 ns on arcs that shift never uses, and area
   * - S9
     - S7 and a trim of each partition's ``scan_clk`` branch in the ECO
     - 0.502 / 0.192
     - +0.195 / +0.014
     - 494,549, 54.4%
     - kept
   * - S10
     - port margin 0.05 ns
     - 0.491 / 0.186
     - +0.205 / +0.035
     - 493,989, 54.4%
     - committed as 83fe0aa

Causes and fixes
----------------

Views. A view written in ``layout`` carries ``scan_clk`` arcs beside the functional ones.
In the bank's ``func`` mode its ``scan_clk`` pin then clocks checks without a clock, which
the sign-off's ``constrained`` check fails. In ``shift`` the bank's core mux also sends
``scan_clk`` to the partitions' ``core_clk`` pins, where the functional arcs launch the
partition outputs 0.3 ns before the partitions' registers really shift, and the flow
padded every partition output with hold buffers (``gmii_rx_ts`` chains 1,056 to 1,325,
``lane*_tx_word`` 2 to 147). The functional view now takes only the
``min_clock_tree_path`` and ``max_clock_tree_path`` groups of ``scan_clk`` from a view
written in ``shift`` (``flow/pcs_lane/view_insertion.py``). The tree builder counts a
pin's insertion only where the pin clocks a check (run S3)::

    [INFO CTS-0010]  Clock net "scan_clk" has 6 sinks.
    [INFO CTS-0901]  Latency 31.9 - 2026.1 ps, skew 1994.2 ps

so a tree stage of its own reads views of both clock sets, and every later stage the
functional views.

Balance after routing. Flat, with the tree built on placement estimates, the partitions'
registers shifted 0.47 ns before the bank's at the slow corner and only 0.19 ns before
them in ``func``. Routing adds more delay to the core tree, through which the bank's
registers shift behind the core mux, than to the short scan branches. The ECO measures, on
the extracted wires, each partition's ``scan_clk`` pin against its ``core_clk`` pin, and
adds buffers until that lag matches the bank's own (the lag of ``scan_clk`` behind
``core_clk`` at the core mux output, 0.628 ns, less the partition's extra ``scan_clk``
insertion, 0.762 ns)::

    eco: u_lane1 scan_clk lag -0.337 ns against a target of -0.134 ns
    eco: u_lane1 scan_clk lag -0.229 ns against a target of -0.134 ns
    eco: u_lane1 scan_clk lag -0.113 ns against a target of -0.134 ns

Hold padding. The router pads endpoints that meet hold narrowly, beyond the margin asked
for. With a routed margin of 0.05 ns that cost 12,000 um2 (1.3 points of utilization);
0.02 ns is kept, because the sign-off read hold within 10 ps of the flow on the last build.

Outline. The growth allowance is the final build's measured 20.4%, which gives 1809.60 um
and 5,444,869 um2 (``doc/floorplan.rst``).

Utilization check
-----------------

``scripts/utilization.py`` now allows 0.5 point. On the final build's bank outline it
fails, as it should::

    utilization: pcs_bank cells 29626, area 494758 um2, placeable 925523 um2
    utilization: FAIL pcs_bank 53.5% against the target 54% (within 0.5 point)

What was not run
----------------

These runs had no sign-off of their own beyond early runs of the bank's constraints (S1
failed, S3 passed). The partition's sign-off ran once, without the bench groups, on its layout of runs S5 to
S10, which did not change after S5 (setup 0.234 ns, hold 0.083 ns, DRC and LVS clean). The figures of the clean
build are in ``final.rst``.
