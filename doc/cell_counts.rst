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
