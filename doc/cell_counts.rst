Cell counts
===========

The counts come from synthesis of the full RTL at the slow corner, with every
register kept (``make cell-counts`` and ``make acc-width-counts``, which run
``scripts/count_cells.py`` on the netlists). The partition is synthesized
alone and the bank with the partition as a black box, so the bank's own
figure leaves out the four partitions. Unique cells are one partition and the
bank, and placed cells are four partitions and the bank. Logic cells leave out
buffers and tie cells, which placement builds anew. SRAM macros are not
counted. The area is the standard-cell area in um2.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - All cells
     - Registers
     - Area (um2)
     - Planned cells
   * - ``pcs_lane``
     - 14,300
     - 14,882
     - 3,272
     - 262,587
     - 16,000
   * - ``pcs_bank`` (``ACC_WIDTH`` = 4)
     - 16,982
     - 17,577
     - 4,116
     - 325,538
     - 14,500
   * - Unique
     - 31,282
     - 32,459
     - 7,388
     - 588,126
     - 30,500
   * - Placed
     - 74,182
     - 77,105
     - 17,204
     - 1,375,888
     - 78,500

The partition comes out about 7% under its plan and the bank about 21% over
it, so no setting meets both the unique and the placed plan.

Accumulator width
-----------------

``ACC_WIDTH`` sets the frame counters' accumulators at the bank and leaves the
partition unchanged. It was passed to synthesis as a parameter for this table
only.

.. list-table::
   :header-rows: 1

   * - ``ACC_WIDTH``
     - Bank, all cells
     - Unique, all cells
     - Placed, all cells
     - Unique, logic cells
     - Placed, logic cells
   * - 3
     - 16,371
     - 31,253
     - 75,899
     - 30,090
     - 72,990
   * - 4
     - 17,577
     - 32,459
     - 77,105
     - 31,282
     - 74,182
   * - 5
     - 19,017
     - 33,899
     - 78,545
     - 32,687
     - 75,587
   * - 6
     - 20,128
     - 35,010
     - 79,656
     - 33,705
     - 76,605

Counted in all cells, a width of 5 comes nearest to the 78,500 placed cells
(+0.1%) and a width of 3 nearest to the 30,500 unique cells (+2.5%). Each step
of one bit adds about 1,100 to 1,450 cells at the bank.

``ACC_WIDTH`` is set to 5, the width that comes nearest to the planned
78,500 placed cells. The planned unique count is then exceeded by 11%,
because the bank's own logic (accumulators for 512 counters with their
selects and adders) is larger than its estimate while the partition is
smaller than its own. The level table above was measured at a width of 4,
before the choice.

Spare cells
-----------

From release 1.3 each level's layout adds 20 spare groups after placement
(``doc/floorplan.rst``, section Spare cells). They are not in the synthesized
netlists above and serve no function until a fix takes them. The table counts
them apart, from the spare stage's plan, which ``make check-spares`` holds the
routed levels to.

.. list-table::
   :header-rows: 1

   * - Cell
     - A group
     - ``pcs_lane``
     - ``pcs_bank``
     - Placed (four partitions and the bank)
   * - ``sg13g2_nand2_1``
     - 2
     - 40
     - 40
     - 200
   * - ``sg13g2_nor2_1``
     - 2
     - 40
     - 40
     - 200
   * - ``sg13g2_inv_1``
     - 2
     - 40
     - 40
     - 200
   * - ``sg13g2_mux2_1``
     - 1
     - 20
     - 20
     - 100
   * - ``sg13g2_a21oi_1``
     - 1
     - 20
     - 20
     - 100
   * - ``sg13g2_xor2_1``
     - 1
     - 20
     - 20
     - 100
   * - ``sg13g2_buf_4``
     - 1
     - 20
     - 20
     - 100
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 20
     - 20
     - 100
   * - ``sg13g2_tielo``
     - 3
     - 60
     - 60
     - 300
   * - All
     - 14
     - 280
     - 280
     - 1,400
   * - Area (um2)
     - 181.44
     - 3,628.8
     - 3,628.8
     - 18,144.0

In the release build of commit ca0b664 the routed partition holds 20,311
standard cells (fill left out), of which 280 are spares and 20,031 serve the
function, and the routed bank 27,932, of which 280 are spares and 27,652
serve the function (``scripts/utilization.py``).
