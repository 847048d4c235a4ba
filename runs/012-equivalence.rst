Equivalence of the netlists with the RTL
========================================

The equivalence checker must prove the routed netlist equal to the RTL, and an undecided end counts
as a miss. ``make equiv`` checks the synthesized netlist and ``make equiv-final`` the routed one,
with scan held off (``scan_en`` and ``test_mode`` at 0), ``scan_out`` taken off both sides and the
20 memories compared at their pins. Every run below used four checker threads and the 1,800 s
budget unless noted.

Undecided runs and their cause
------------------------------

Up to the layout of commit 70ff2f4 the checker ended undecided on the routed netlist. It found no
relation between the registers within its 1,800 s budget. The synthesized netlist of ten lanes
ended the same way, while the eight-lane one was proved. The compare points of those runs were
not recorded.

The cause was in the dispatcher. It indexed ``lane_free`` by a four-bit lane number, so with ten
lanes the numbers 10 to 15 read past the end of the array. The reference carried that read as an
unknown value (x), and under ``golden_x: free`` the netlist had to agree with every value of it.
Only a power-up state reaches those numbers and reset clears them, but the checker found no proof
of that. With ``golden_x: dont_care`` (an x of the reference may take any value) the synthesized
netlist was proved with 2,097 compare points in 17 s, and the routed one with 2,081 points in 19 s
(about 67 s for the whole target). These figures come from the notes of those runs, whose reports
were not read again for this record. Commit 07b921d then removed the read. The dispatcher selects
the next lane's free flag by compare, so the RTL no longer holds that x.

Commit a321214 landed the job with ``golden_x: dont_care``, and ``make equiv-final`` proved the
routed netlist of commit c061c9a (2,081 points, 30.1 s in the checker, exit 0).

Strict unknowns on the current RTL
----------------------------------

Since commit 34ec3c7 the job uses ``golden_x: free`` again. Both targets were run on the netlists of commit c061c9a,
with the reference built from an export of commit 0991ed0, whose RTL is that of c061c9a. The
export was used because the checkout held uncommitted RTL edits.

.. list-table::
   :header-rows: 1

   * - netlist
     - golden_x
     - verdict
     - exit
     - compare points
     - checker (s)
     - target (s)
     - peak memory (MB)
   * - synthesized, c061c9a
     - free
     - EQUIVALENT
     - 0
     - 2,097
     - 31.1
     - 34.8
     - 1,740
   * - routed, c061c9a
     - free
     - EQUIVALENT
     - 0
     - 2,081
     - 35.5
     - 133.7
     - 1,774

The reference's findings still list one ``x Const in hsel``. These are three x constants, and
none comes from the RTL. Each is the default of a multiplexer that the reference writer builds
for an ``if`` / ``else if`` chain without a final ``else``. The chains are the outstanding road
count of the list store, a start decode in the register block and the AXI slave's ``last_read``.
For the list store's count, the multiplexer's output passes through a hold multiplexer that keeps
the old count when no branch is taken, so the x never reaches a register. The other two were not
traced by hand, but the proof under ``free`` shows that none of the three is observable.

Failing inputs
--------------

Each bad input ran through the same targets with the netlist variables pointed at a copy, and
each one failed the target.

.. list-table::
   :header-rows: 1

   * - input
     - checker's end
     - checker exit
     - make exit
   * - routed netlist with ``_093832_`` (AND2x2 driving ``axi_arready``'s output buffer) made OR2x2
     - NOT-EQUIVALENT, difference at ``axi_arready`` (154 s)
     - 1
     - 2
   * - synthesized netlist with ``EQUIV_BUDGET=5``
     - INCONCLUSIVE, budget exhausted
     - 2
     - 2
   * - synthesized netlist cut off after 5,000,000 bytes
     - REJECTED, candidate unparsable at line 231,700
     - 3
     - 2
   * - a netlist path that does not exist
     - not started (no rule to make the target)
     - none
     - 2

The recipe returns the checker's own status, so only its exit 0 passes.

Open
----

A change of ``tools/tools.mk`` changes the input key of every stage, so the default
``make equiv-final`` in the main build folder would first run synthesis and layout again. These
runs set the netlist and folder variables to copies for that reason.

Later layouts
-------------

The routed netlist of the crossing change and the two-segment trunk is proved the same way. On
the layout of commit 2ccdf24, ``make equiv-final`` ended equivalent with exit 0, with no
difference found, under the same settings (registers free, scan held off, 20 boxes compared at
their pins).

``make signoff`` now runs ``equiv-final`` after the sign-off command, and the first whole run from
a clean checkout (commit 5cc3c08) passed it in 58 s.
