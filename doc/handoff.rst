Hand-off views
==============

Chip integration takes the bank ``pcs_bank`` as one hardened block, with its four lane
partitions and its two counter banks inside it. The partition ``pcs_lane`` is handed
over beside it, so that the chip can time the bank flat or look into a lane. Every view
is written from the routed databases of the last layout run and is checked against
those databases before it is listed in the manifest.

Building the views
------------------

Run the layout first (``make pnr``), then::

    make handoff

The target writes every view into ``build/handoff/``, runs the checks below and ends
by writing ``build/handoff/MANIFEST.txt``, which lists each file with its size in bytes
and its SHA-256 and names the commit of the scripts. Logs of the sessions are kept in
``build/handoff/logs/`` and the check reports in ``build/handoff/checks/``. The folder
is emptied at the start of each run.

The target reads the routed files as they stand and never runs a layout stage. It has no
make prerequisite on them: the stages depend on checksums in ``build/pnr/sums/``, and a
prerequisite, even an order-only one, would let make rebuild the layout from synthesis
whenever those checksums are newer than the routed files or missing. Instead the target
stops at once, naming each file that is missing. Its sessions run one after another on
four threads and took 35 s on the release build of release 1.3.

The head builds release 1.7, and ``make handoff`` writes its views into
``build/handoff/``. The partition's LEF has release 1.3's outline, pins and
supply straps, and the bank LEF is 1805.280 x 3008.880 um, three sites wider
than in release 1.6. Release 1.6's, release 1.5's and release 1.4's views
come from ``make handoff`` at their own commits (4eb4d45, a5e2a13 and
f352fb3). Release 1.3.1's views come from ``make handoff`` at its own commit (b0c8f71),
which writes them into ``build/eco/handoff/``, release 1.3's and release
1.2.1's from the same target at commits ca0b664 and a60491b, release 1.2's at
commit c02d4b5, and release 1.1's from ``make handoff`` at its own commit
(e3b292e), which writes them into ``build/eco/handoff/``.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - How it is made
   * - ``pcs_bank.gds``, ``pcs_lane.gds``
     - merged layout, top cell alone
     - copies of ``build/pnr/LEVEL/final.gds``, which the flow's merge writes from the
       routed DEF with the kit's standard cells and SRAMs, and, for the bank, the
       routed partition
   * - ``pcs_bank.lef``
     - abstract of the bank
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed bank
       (``flow/pcs_bank/handoff.tcl``, slow session)
   * - ``pcs_lane.lef``
     - abstract of the partition
     - copy of ``build/views/pcs_lane.lef`` (``flow/pcs_lane/views.tcl``)
   * - ``pcs_bank_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the bank
     - ``write_timing_model``, one session a corner (``flow/pcs_bank/handoff.tcl``)
   * - ``pcs_lane_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the partition
     - copies of ``build/views/``, which ``flow/pcs_lane/views.tcl`` writes the same way
   * - ``pcs_bank.v``
     - routed netlist of the bank, with ``pcs_lane`` instantiated four times
     - copy of ``build/pnr/pcs_bank/final.v``
   * - ``pcs_lane.v``
     - routed netlist of the partition
     - copy of ``build/pnr/pcs_lane/final.v``
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each level at each corner
     - copies of the finish stage's extraction, see below
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode at the block's ports
     - ``write_sdc`` after reading the routed netlist and the level's SDC
       (``flow/pcs_bank/handoff.tcl``, ``flow/pcs_lane/handoff.tcl``)

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Capacitance scale
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - 1.0
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - 0.88

The bank's timing view of a corner is written with the kit's Liberty of that corner
alone, the counter SRAM ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and the partition's view of
the same corner. With several corners loaded in one session, every view would take the
slow corner's clock-to-output, and the fast view would hide hold at the chip. The
typical corner is added by the hand-off script itself, because the layout stages load
only the slow and fast corners.

Timing views
------------

Each view is written from the routed bank with the parasitics of its corner and
propagated clocks, from the bank's SDC without driving cells (``SDC_VIEWS=1``), because
a driving cell on the clock port would be counted into every arc. The SDC is read in the
``func`` mode, as for the partition's views, so a view holds the functional arcs. A
second session of the corner writes a view in ``shift``, whose ``scan_clk`` insertion
(``min_clock_tree_path`` and ``max_clock_tree_path``) ``flow/pcs_lane/view_insertion.py``
then adds to the functional view, so that the chip can balance its ``scan_clk`` tree
against the block's registers. A view with every ``scan_clk`` arc would leave that pin
unclocked in the chip's functional mode. Time shift at the chip flat, or from the
block's shift constraints. The writer leaves out exceptions given with ``-through`` or
``-to``, and warns that the model may be too tight there.

The ``core_clk`` port budgets of both levels count from the mean arrival of the block's
own tree, and the chip balances the block's ``core_clk`` neighbours to equal insertion.
A view therefore shows a large hold requirement at its ``core_clk`` inputs (2.1 ns at the
slow corner of the bank) that the neighbours' own insertion cancels. Timed from an ideal
clock at the port, the bank misses hold by 2.2 ns. That figure says nothing about the
block.

Note that the partition's views come along as ``build/views`` holds them, written the
same way by ``flow/pcs_lane/views.tcl``.

Parasitics
----------

Each level's finish stage extracts the routed wires once with the platform's rules
(``IHP_rcx_patterns.rules``) and writes the nominal file ``final.spef``. It then writes
one copy a corner in which only the ``*C_UNIT`` line changes, so the capacitance is scaled
by the spread that the sign-off's corner rules have about nominal. Resistance is not
scaled. The bank's extraction takes each cut's resistance from the technology LEF first.

.. list-table::
   :header-rows: 1

   * - Hand-off file
     - Bank source
     - Partition source
   * - ``LEVEL_slow.spef``
     - ``final_slow.spef`` (``*C_UNIT 1.12 PF``)
     - ``final_slow.spef`` (``*C_UNIT 1.12 PF``)
   * - ``LEVEL_typ.spef``
     - ``final.spef``, the nominal file (``*C_UNIT 1 PF``)
     - ``final_typ.spef`` (``*C_UNIT 1.0 PF``)
   * - ``LEVEL_fast.spef``
     - ``final_fast.spef`` (``*C_UNIT 0.88 PF``)
     - ``final_fast.spef`` (``*C_UNIT 0.88 PF``)

The bank's stages time only the slow and fast corners, so its finish writes no typical
copy, and the nominal file stands for it. To time the bank flat, read the bank's SPEF
and each partition's with ``read_spef -path u_laneN``.

Constraints
-----------

The constraint files are written from the routed netlist, with the slow corner's
Liberty and parasitics loaded and the trees taken as built, by reading the level's SDC
with ``SDC_MODE=func`` and then ``SDC_MODE=shift`` and writing each mode with
``write_sdc``. The driving cells and loads stay in. Because the trees are built, every
port budget on ``core_clk`` and ``scan_clk`` names the register clock pin that lies
nearest the mean arrival of the tree as its ``-reference_pin``, and the lane and
register port budgets count from the clock pin. A session on the routed bank database
picked the same reference pin for ``core_clk``. No constraint file of the ``layout`` mode is handed over,
because that mode serves the flow and the timing views only.

Checks
------

``make check-handoff`` runs each check on the files in ``build/handoff/`` and ``make
handoff`` runs it before writing the manifest. Each check prints its progress and ends
with ``handoff: PASS`` or ``handoff: FAIL`` and the count of faults. A missing file, a
line that the check can't parse or a crash ends it with status 2.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
     - Script
   * - LEF
     - every signal and supply pin of the routed DEF is in the LEF with the same
       direction, supplies with the same use, no other pin is in the LEF, and the LEF
       size equals the die area
     - ``scripts/handoff_check.py lef``
   * - Liberty
     - the view, read with the kit's Liberty of its corner, links the bank netlist
       (partition views) or a wrapper that places the bank (bank views) without a
       warning, the bank's ``func`` constraints read without a warning and
       ``report_checks`` runs, and every port of the block's netlist has a pin of the
       same direction in the view and no other pin is there
     - ``scripts/handoff_liberty.tcl`` in the router, then
       ``scripts/handoff_check.py lib``
   * - GDS
     - the top cell is the level's and is the only one, every metal and via layer of
       the kit's layer map up to the level's top layer (TopMetal2 for the bank,
       TopMetal1 for the partition) is present, and none above it
     - ``scripts/handoff_check.py gds``, with KLayout's Python module

The Liberty check's timer prints the worst setup and hold slack that it reports. These
come from netlists without parasitics and with ideal clocks outside the block, and are
not judged.

Each check is shown to fail by ``make check-handoff-bad`` on the inputs in
``tests/cases/handoff_bad/``: a partition LEF with a short outline, a turned pin and
two pins left out, against a six-pin DEF; a partition view with most pins missing and
``core_rst_n`` turned into an output, linked into the routed bank netlist; a bank
layout in GDS text form with a second top cell and no TopVia2 or TopMetal2; a view cut
off inside a pin group; and a layout that is not there. The target passes only when
each check fails with the status and the faults listed in ``expected.txt`` beside the
inputs.

Results
-------

``make handoff`` on the release build (``runs/release.rst``) wrote 22 views in 41 s and
gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Bank
     - Partition
   * - LEF
     - PASS, 1,866 signal pins, VDD and VSS, 1809.600 x 3008.880 um
     - PASS, 678 signal pins, VDD and VSS, 1417.920 x 714.420 um
   * - Liberty, slow, typ and fast
     - PASS, 1,866 pins
     - PASS, 678 pins
   * - GDS
     - PASS, top cell ``pcs_bank``, Metal1 to TopMetal2
     - PASS, top cell ``pcs_lane``, Metal1 to TopMetal1

``make check-handoff-bad`` failed every check on its bad input as expected.

What is not checked
-------------------

The checks compare names, directions, outlines and layers. They don't compare the LEF's
pin shapes with the DEF's, the views' arcs with flat timing through both levels, or the
SPEF with a new extraction, and they run no DRC or LVS on the GDS, which the sign-off
does on the same files. The corner SPEF files are scaled copies of one extraction, not
extractions with each corner's own rules.
