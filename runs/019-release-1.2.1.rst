Release 1.2.1
=============

Release 1.2.1 is release 1.2's layout, rebuilt byte for byte, with its hand-off views and a
manifest, and with project checks for the five mutants that sign-off's mutants check leaves alive.
The RTL, the constraints and the layout flow are those of release 1.2.

Hand-off manifest
-----------------

``make handoff`` on release 1.2's build stopped at its manifest: "the layout is not signed off
(build/signoff/hsel/report.json judged another hsel.def)". The manifest keyed sign-off's inputs by
file name. Release 1.2's sign-off judges two files named ``hsel.def``, the layout
(``build/hsel_metal/final/hsel.def``) and release 1.1's layout as the ``[frozen]`` start
(``build/release-1.1/build/hsel_eco/final/hsel.def``). The second entry replaced the first, so the
final DEF was compared with the digest of release 1.1's.

The manifest now matches each input by its path in the project, and it also requires the DEF
that it is given to be the one that the level's configuration judges as the layout, so that the
``[frozen]`` start can't pass as a signed-off layout. ``make check-handoff-manifest``, which
``make signoff`` now runs after the whole sign-off, gives::

   right report: passes
   report of another layout: refused
   frozen start as the layout: refused

The second case is a copy of the report whose layout entry holds another digest
(``tests/cases/manifest_other_layout.py``).

Mutation survivors
------------------

Sign-off's mutants check judges the bench alone, so it still lists survivors 108 and 109 in the
default draw (30 of 30 caught over all modules, 18 of 20 in control logic). The project's own
checks now catch all eight survivors of both draws, and ``make check-mutant-kills`` shows it:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Mutant
     - Check
     - Result
   * - 10, 19, 27
     - bench (``test=scoring``, ``test=hit_store``)
     - caught
   * - 106
     - ``make check-lists-sent``: ``LISTS_SENT`` deposited at 524,285 and read over the control
       port below and above the carry into bit 19
     - caught (reads 2 above the carry, against 524,290)
   * - 98, 104, 108, 109
     - ``make check-lane-clocks``, now edge by edge against the lane clock statement of the
       specification (section Crossbar and lanes), with no allowance
     - caught at 12, 982, 980 and 36 edges

The lane clock check passes on the RTL, the synthesized netlist and the routed netlist with 17,459
judged lane edges each and none differing. ``mutant_lane3_occupied_waiting_stuck0`` is number 3 of
the default draw, which sign-off proves equivalent, and the lane clock check passes on it too:
``waiting`` is high only in the edge at which word B is written, which is already a term of the
gate's enable.

Clean run
---------

The run is a clean clone of commit abaec97 with an empty ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make signoff``
     - SIGNOFF PASS (30 checks, record 24 of 24) and the 16 own checks, 17 of 17 steps passed,
       in 73 minutes
   * - final DEF
     - sha256 ``a4fc0cec9452...``, equal to release 1.2's; rebuilt release 1.1 ``935d906ecc89...``
   * - ``signoff run signoff/hsel.toml -D layout=hsel_metal --release``
     - SIGNOFF PASS (30 checks, record 24 of 24), in 41 minutes
   * - ``make handoff``
     - VIEWS PASS (0 failed), and the manifest: ``commit abaec97... (clean tree)``, ``sign-off
       verdict: PASS``, ``hand-off: signed off``, with the sha256 of the 17 views, in 32 minutes

The sign-off figures equal release 1.2's: setup +30.1 ps, hold +3.9 ps, 116.6 mW, 83,524
synthesized cells. Coverage is 742 of 742 lines and 277 of 278 branches (the register file's old
``else`` after ``read_capture``, as in releases 1.1 and 1.2). The lock check had nothing to compare
outside the project's own folder, and the faults and mutants checks ran as in release 1.2.

The hand-off views other than the GDS and the SPEF have the sha256 of release 1.2's clean
``make handoff``. The GDS differs from that one only in the date fields of its library and
structure records (compared record by record), and the SPEF in its date line. The SS and FF
parasitics that sign-off writes are the same file, so ``hsel_ss.spef`` and ``hsel_ff.spef`` have
one sha256. The manifest reads the report of ``make signoff``, which is not a release run; the
release run wrote its own report in ``build/signoff/release``.

Not done
--------

Sign-off's mutants check itself still counts 108 and 109 as survivors, since it runs the bench
only, and the bench is locked. ``make equiv-mutant`` is discussed in *Potes-HSEL design review*,
section Mutation survivors.
