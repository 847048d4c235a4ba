RTL freeze
==========

The RTL is frozen as of commit 249b215 (``LANES`` = 10). No file under ``rtl/`` has changed since
then, and from here an RTL change needs a reason from a report, a review finding or a failing
test. The runs that asked for RTL changes before the freeze were the first whole crossings check
(the reset synchronizers' test bypass, built from kit cells in commit f4e9b6f so that the raw
control reset no longer reaches the slave's registers in functional mode) and the first synthesis
(the lane count, run record *Lane count from the first synthesis*). The testbench, coverage (100% of lines and branches)
and mutants (30 of 30, 18 of 20 in control logic) pass on this RTL.

The outline is fixed from the frozen synthesis with every flip-flop counted as a scan flip-flop:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, flip-flops as scan flip-flops
     - 13,336 um2
   * - macros (8 hit buffers, 10 tables, 2 list banks)
     - 8,567 um2
   * - core at 62%, 3:2
     - 230.20 x 153.63 um (35,366 um2 on whole sites and rows)
   * - die, with a 1.08 um margin
     - 232.36 x 155.79 um (36,200 um2)

``make check-utilization`` holds the placed design to this outline: aspect ratio 1.498 and a
starting utilization of 61.93% with flip-flops counted as scan flip-flops.
