Lane count from the first synthesis
===================================

The first full synthesis (commit f0d2852, eight lanes, SS libraries, scan-ready flops, registers
kept by name) gave 63,807 cells, 17,582 of them registers, and 17,559 um2 with the 18 macros.
That is 16,000 cells short of the 80,000 planned. A second synthesis of the same RTL with ten
lanes gave 75,512 cells and 20,865 registers, 4,500 short. Ten lanes come nearest the plan and
stay inside the range of 4 to 10, so ``LANES`` was set to 10 (commit 249b215). The macro count
becomes 20.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with macros (um2)
     - synthesis estimate at 952 ps
   * - 8
     - 63,807
     - 17,582
     - 17,559
     - misses by 55 ps
   * - 10
     - 75,512
     - 20,865
     - 20,084
     - misses by 77 ps

The estimate's worst path in both runs runs from the core reset synchronizer to ``fit_valid`` at
the east edge. It is a real path, timed against the fitter's 430 ps output budget, and placement
closes it (see the first placement record). The cell count is far below the 110,000 that one
sign-off level can run on this machine.
