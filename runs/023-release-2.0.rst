Release 2.0
===========

Release 2.0 is the 1200 grade at commit 92c0256: the layout of commit 8e9d3d7, which ended SIGNOFF
PASS in run record "1200 grade: closure to sign-off", rebuilt byte for byte from a clean clone.
Between 8e9d3d7 and 92c0256 no RTL, constraint, floorplan, flow script or flow setting changed. The
commits after 8e9d3d7 changed documents, the run table and ``runs/signoff.csv``, the Makefile's CI
and sign-off step lists, the new constraint pair check (``make check-sdc-pair``) and the hand-off
folders' assignment in ``flow/handoff.mk``. None of these is an input of a flow stage, and the final
DEFs below show it.

Runs
----

Each figure in this record names one of these runs.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - command
     - where
   * - A
     - ``make signoff``, with only ``PATH`` and an empty ``HOME`` in the environment
     - a clean clone of 92c0256 with no ``build/``; tools at their pinned 8 threads, whole sign-offs
       at ``-j 4``
   * - B
     - ``signoff run signoff/hsel_1200.toml -j 4 --release --out build/signoff/hsel_1200-release``,
       with an empty ``HOME``
     - run A's build
   * - C
     - ``make -j 3 handoff LAYOUT=hsel_1200 TOOL_THREADS=4 HANDOFF_SIGNOFF=build/signoff/hsel_1200-release``
     - run A's build, with run B's report and parasitics
   * - R
     - ``make port-arrivals-reference``: mean clock arrival of each group of port registers on
       release 1.2's layout (sha256 ``a4fc0cec9452...``), with sign-off's parasitics
     - ``signoff/hsel_1200.port_arrivals.tsv``
   * - P
     - the grade's flow at commit 8e9d3d7 and the trial builds before it
     - run record "1200 grade: closure to sign-off"

A first clean ``make signoff``, of commit 4b46580, rebuilt both final DEFs with the sha256 below
and ended SIGNOFF PASS on both levels, but one project step failed: the grade's
``check-handoff-manifest`` refused its own report, saying ``build/hsel_metal/final/hsel.def is not
the layout that signoff/hsel_1200.toml judges``. ``make signoff`` runs each step as a make of its
own under the level's ``LAYOUT``, and the hand-off folders were exported from the outer make, set
for its default level, with ``?=``, so every step of the grade took release 1.2's DEF and report
from the environment. The three folders are now set with ``=`` (commit 92c0256), and the case was
checked by giving the old values in the environment: the check now judges the grade's own DEF and
report and passes. The release runs A to C were then made anew from a clean clone of 92c0256.

Clean make signoff
------------------

Run A took 6,974 s and ended with exit 0. Both final DEFs have the sha256 of their signed-off
layouts: release 1.2's ``a4fc0cec9452...`` and the grade's ``b1f7efe84933...`` (that of commit
8e9d3d7). The RTL steps passed (``check-lists-sent``, ``check-mutant-kills``, ``model-check``,
``lane-clocks-rtl``), and each level's steps:

.. code-block:: text

   ##### eco
   === eco-layout: PASS in 498 s
   SIGNOFF PASS hsel: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === whole-signoff: PASS in 2505 s
   === check-handoff-manifest: PASS in 4 s
   === equiv-final: PASS in 76 s      (equiv, equiv-eco, equiv-eco-rewired: PASS)
   === check-clocks: PASS in 128 s
   === check-insert-loops: PASS in 269 s
   17 passed, 0 failed
   ##### hsel_1200
   === hsel_1200-gds: PASS in 254 s
   SIGNOFF PASS hsel_1200: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === whole-signoff: PASS in 2172 s
   === check-handoff-manifest: PASS in 3 s
   === equiv-final: PASS in 56 s
   === check-port-arrivals: PASS in 195 s
   === check-sdc-pair-cases: PASS in 1 s
   18 passed, 0 failed

Both whole sign-offs kept the record's 24 figures within their bounds, so ``runs/signoff.csv`` is
unchanged: the grade's row is that of the ``--record`` run on the same DEF.

Release run
-----------

Run B started on run A's build with an emptied ``HOME`` and ended ``SIGNOFF PASS hsel_1200: 30
passed; not applicable: lock, antenna, rebuilt, levels`` in 1,899 s, with record 24 of 24, faults 4
of 4 and mutants 2 of 2.

Hand-off
--------

Run C ended with exit 0 in 633 s: ``VIEWS PASS: 0 failed``, and the manifest reads::

   commit 92c0256f79eb40f394437eea1b76e3b062b37230 (clean tree)
   LANES 10
   sign-off verdict: PASS (build/signoff/hsel_1200-release/report.json, release run)
   hand-off: signed off

followed by the sha256 of every view. The manifest read run B's report, the release run.

The grades side by side
-----------------------

Release 1.2 is the 1.05 GHz line's layout (release 1.2.1 is that layout with its hand-off), and
release 2.0 the 1200 grade. Both columns are from run A unless the row says otherwise: the whole
sign-off of each level (``build/signoff/hsel`` and ``build/signoff/hsel_1200``) and the project's
checks of that level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 2.0
   * - setup at SS, ``func`` (ps)
     - +30.1
     - +24.7
   * - hold at FF (ps)
     - +3.9
     - +5.7
   * - setup at SS, ``shift`` (ps)
     - +1,654
     - +1,462
   * - insertion loop, lane 0, setup SS / hold FF (ps), ``check-insert-loops``
     - +101.2 / +15.0
     - +90.6 / +11.4
   * - insertion loop, lane 1, setup SS / hold FF (ps), ``check-insert-loops``
     - +109.3 / +9.6
     - +91.4 / +9.3
   * - insertion loop, lane 2, setup SS / hold FF (ps), ``check-insert-loops``
     - +107.1 / +14.5
     - +86.6 / +15.7
   * - insertion loop, lane 3, setup SS / hold FF (ps), ``check-insert-loops``
     - +118.8 / +14.5
     - +90.2 / +12.0
   * - insertion loop, lane 4, setup SS / hold FF (ps), ``check-insert-loops``
     - +140.0 / +12.6
     - +94.6 / +9.2
   * - insertion loop, lane 5, setup SS / hold FF (ps), ``check-insert-loops``
     - +147.1 / +15.0
     - +97.4 / +10.2
   * - insertion loop, lane 6, setup SS / hold FF (ps), ``check-insert-loops``
     - +116.1 / +13.6
     - +99.1 / +5.8
   * - insertion loop, lane 7, setup SS / hold FF (ps), ``check-insert-loops``
     - +90.9 / +10.1
     - +100.6 / +6.9
   * - insertion loop, lane 8, setup SS / hold FF (ps), ``check-insert-loops``
     - +101.2 / +9.6
     - +113.4 / +10.2
   * - insertion loop, lane 9, setup SS / hold FF (ps), ``check-insert-loops``
     - +110.0 / +9.3
     - +90.6 / +9.0
   * - ``clk_core`` registers, earliest to latest, skew (ps), ``check-clocks``
     - 289.1 to 321.7, 32.5
     - 264.6 to 318.4, 53.8
   * - memory clock pins (ps), ``check-clocks``
     - 307.7 to 338.3
     - 286.5 to 313.7
   * - ``clk_ctrl`` registers, skew (ps), ``check-clocks``
     - 294.1 to 307.1, 13.0
     - 284.0 to 304.1, 20.1
   * - sign-off's clock insertion, skew, slew (ps)
     - 281.5, 30.1, 49.8
     - 281.3, 48.8, 36.7
   * - sign-off's port skew (ps)
     - 17.4 (``shift``), 11.7 of 47.6 in ``func`` at SS
     - 40.3 of 41.65 in ``func`` at SS
   * - port group mean arrival at SS / FF (ps): roads and hits
     - 288.6 / 181.3 (run R)
     - 294.4 / 183.0
   * - ctrl_phase
     - 277.3 / 171.3 (run R)
     - 280.2 / 175.1
   * - fitter
     - 279.7 / 172.5 (run R)
     - 274.7 / 169.3
   * - AXI
     - 279.5 / 174.6 (run R)
     - 281.4 / 173.5
   * - SLVT share, ``check-vt``
     - 2.62%
     - 4.30%
   * - static drop VDD, VSS
     - 2.57%, 2.76%
     - 2.05%, 2.66%
   * - power of the workload, of it memories (mW)
     - 116.6, 98.8
     - 133.7, 112.7
   * - supply current at 0.7 V (power over 0.7 V, estimate)
     - 166.6 mA
     - 191.0 mA
   * - cells synthesized, placed
     - 83,524, 97,347
     - 87,318, 98,146
   * - utilization starting, placed (``check-utilization``), sign-off's
     - 63.39%, 67.8%, 67.8%
     - 64.20%, 66.7%, 68.1%
   * - wire length (um), vias
     - 784,690, 1,042,252
     - 936,330, 1,119,152
   * - run time: layout, whole sign-off (s), run A
     - 498 (release 1.0 and 1.1 rebuilt, then the metal-only change), 2,505
     - 254 (synthesis to GDS), 2,172
   * - run time: release run, hand-off (s)
     - 41 min and 32 min (release 1.2.1, run record *Release 1.2.1*)
     - 1,899 (run B), 633 (run C, three views at a time)

The power, the supply current and the IR drop rest on the memories' typical views and scaled power, so they are estimates.

Review findings
---------------

a. **Two constraint files.** ``make check-sdc-pair`` (``scripts/sdc_pair.py``) compares
   ``constraints/hsel_func.sdc`` with ``constraints/hsel_1200_func.sdc`` line by line and passes
   only where the single difference is the ``set core_period`` line, set once in each file, with
   different values: ``sdc-pair: PASS ... differ only in core_period (952 and 833), 94 lines``.
   It fails on a file that can't be read, on a period set more or less than once, and on equal
   periods. ``make check-sdc-pair-cases`` writes a copy of the grade's file with its setup
   uncertainty raised by 1 ps (``tests/cases/sdc_one_more_change.py``) and requires the check to
   fail on it; it does, with ``sdc-pair: FAIL, 1 finding`` and the two lines. The check runs in
   ``make ci`` (function group) and in the grade's ``make signoff`` steps. Neither constraint file
   changed.
b. **Port skew.** The grade's thinnest margin is the port skew on ``clk_core`` at SS: 40.3 ps
   against 41.65 ps (5% of 0.833 ns), 1.4 ps of margin (run A, sign-off's ``clocks`` check). The
   latest port register is ``u_dispatcher.port_window_start[21]`` at 297.9 ps against the port
   registers' mean of 257.6 ps. The roads and hits group takes two clock stages so that its mean
   stays within 10 ps of release 1.2's (the drop-in rule of the grade's chapter of the
   specification), which puts it later than the other port registers: at SS its mean is 294.4 ps
   from the clock pin, against 274.7 ps for the fitter and 280.2 ps for ``ctrl_phase``
   (``check-port-arrivals`` in run A). No layout change was made. It is listed in the README's
   open items.
c. **Placement does not predict the routed result.** The grade's placement read -84.9 ps with ideal
   clocks and -85.6 ps at global route, and its final stage +18.0 ps (run P). Over three builds the
   placed figures were +18.6, -52.5 and -84.9 ps, and the final ones +21.6, +2.0 and +8.6 ps (run
   P). So placement can't judge an idea for this level, and the cause is open. It is listed in the
   README's open items with these figures.
d. **Release 1.2's scan hops.** ``make check-scan-hops LAYOUT=eco`` reads release 1.2's final DEF
   (sha256 ``a4fc0cec9452...``) and fails: 21,217 hops on 16 chains, 31 over 100 um, the longest
   228.1 um (chain 4, ``u_crossbar.candidate_valid[15]`` to ``lanes[3].u_lane.max_drift[7]``), then
   194.2 and 186.3 um. Release 1.0's chains were stitched on the first global placement, before the
   timing placement moved the lanes, and releases 1.1 and 1.2 are metal-only changes of that layout.
   It is listed under the 1.05 GHz line in the README's open items. The grade's longest hop is
   96.2 um (``make check-scan-hops-cases LAYOUT=hsel_1200`` in run A).

Not done
--------

No layout changed in this release, so the port skew margin and the placement's prediction stay
as they were. The lock check had nothing to compare in a clone outside the project's folder
(N/A in runs A and B).
