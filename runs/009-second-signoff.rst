Second whole sign-off
=====================

The second whole run, on the layout that commit 7edbf7a builds (the ECO stage and the
strengthened grid) with the feed points of commit a6c38ce, passed every check that judges the
design. The only failures were rows of ``signoff/pending`` under which nothing failed
any more, which the command reports as faults of the list:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row hsel:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row hsel:ir:drop/VSS: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row hsel:record: remove the row
   SIGNOFF FAIL hsel (not signed off): 27 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (004)
     - second whole run
   * - setup slack (ps)
     - +29.4
     - +16.1
   * - hold slack (ps)
     - -4.3
     - +6.3
   * - static IR drop, worst rail
     - 5.29% (fed over the top straps)
     - 2.77% (at the bump points)
   * - clock arrival, mean at SS (ps)
     - 361
     - 363
   * - clock skew (ps)
     - 26.5
     - 25.4
   * - power (mW)
     - 114.5
     - 114.6
   * - placed cells
     - 91,837
     - 92,389

The rows were removed and the figures recorded in ``runs/signoff.csv``. Setup slack fell by 13 ps
because the new M7 and M8 straps take routing tracks. The project's own clock check still read
the core clock's latest register at 405.3 ps on this layout, which the clock trunk change of
run record *Clock insertion* addresses. DRC ran on 77 of the die's 384 windows, as the command
samples them, and 56,941 markers in 14 rules that stock blocks also break were not judged.
