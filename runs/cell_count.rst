Cell count against the plan
===========================

The plan first put the block at about 48,000 cells with ``INFLIGHT_ENTRIES``
at 16, the upper end of its accepted range of 12 to 16, and now at 27,300.
Synthesis counts all cells of the flat netlist, SRAM macros excluded.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``INFLIGHT_ENTRIES``
     - synthesized cells
     - registers
   * - commit 99eba62, hold multiplexer on every in-flight record bit
     - 16
     - 40,692
     - 9,603
   * - commit d267ac3, clock gate on each in-flight record
     - 16
     - 25,476
     - 9,607
   * - commit d267ac3
     - 12
     - 21,814
     - 7,683
   * - commit 985ac5c (run 6, signed off)
     - 16
     - 25,397
     - 9,607
   * - commit dea1e55 (run 10, walk retraining with a search)
     - 16
     - 27,258
     - 9,887
   * - commit ef9f225 (search compares whole targets, review S1 and S2)
     - 16
     - 27,592
     - 9,756
   * - commit ef9f225, synthesis given the kit's smallest cells (run u4)
     - 16
     - 29,170
     - 9,756

Each in-flight entry costs about 900 cells with the clock gates. The count
grows with the depth, so 16 entries come nearest the first estimate of
48,000, and the design still stood about 43% under it. That estimate counted
a hold multiplexer and an output inverter on each of the roughly 7,600
record flops. The clock gating that the specification asks for replaces them
with one gate per entry, which removed about 15,200 cells with no change of
function. No logic was added to reach the estimate, and none was removed to
move away from it.

The plan was therefore corrected to 27,300 synthesized cells with
``INFLIGHT_ENTRIES`` at 16, and the specification holds the count within 10%
of that figure. The locked cell ceiling followed, at 55,000. The project's
cell-count check reads the planned figure and its window from the
specification's table of sizes. At commit ef9f225 it passed with 27,592
cells, 1.1% over the plan, and was seen to fail on a count of 20,000. Since
synthesis may use the kit's smallest cells (run u4, runs record
utilization_recovery.rst) the count is 29,170, 6.8% over the plan and inside
the window. The smaller cells cut the cell area from 4,861 to 4,493 um2,
while the count rose by 1,578. The
specification gives the cells and registers of each unit from ``make
cell_units``.
