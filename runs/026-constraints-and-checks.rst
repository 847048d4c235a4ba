Shift constraints, hold ECO margin and clock checks
===================================================

Four constraints, flow settings and checks were weaker than the requirements or the
specification state, and are restored here:

1. The shift constraints (``constraints/hsel_shift.sdc``) held ``scan_en`` at 1 by case analysis,
   and that case reached the test enable (SE) of every integrated clock gate: the ten lane gates and
   the control clock gate. A timer passes no rising edge through such a gate, so the shipped shift
   constraints left every register behind a gate untimed. The file now holds the gates' SE pins at
   0 beside ``scan_en`` at 1 (commit f2d7160).
2. The fenced levels (the 1200 grade and the compact outline) repaired hold to 6 ps after the
   clock tree and after routing, but the timing ECO on the routed design, their last repair, to
   5 ps. ``ECO_HOLD_MARGIN`` is now 6 ps on both levels (commit 9781371), and both are laid out
   again with it.
3. The clock check (``scripts/check_clock_tree.tcl``) printed a memory clock pin over the insertion
   limit as a note. It is now a miss on every level (commit 1559461).
4. ``make ci`` had no early sign-off check in any level's group. Each level's group runs
   ``make early-check`` again (commit 1559461).

Runs
----

Each figure in this record names one of these runs. All ran on the working tree's build, with the
tools at their pinned 8 threads for the layout stages.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - run
     - command
     - where
   * - L
     - ``make eco-layout synth``, ``make hsel_1200-route``, ``make hsel_compact-route``, then
       ``make LEVEL-final ECO_HOLD_MARGIN=5`` for both fenced levels, and ``make LEVEL-gds`` with
       the committed 6 ps
     - commit 1559461's flow inputs (equal to 9781371's for the layouts)
   * - P
     - a timer session of release 1.0's routed layout (``build/release-1.1/build/base``), with the
       flow's parasitics, reading the shift constraints of commit d80715d and of f2d7160, counting
       register and memory clock pins with no rising clock edge
     - run L's build
   * - S
     - ``make signoff`` (started on commit 1559461): the RTL steps and release 1.2's steps, stopped at
       the 1200 grade's first step
     - run L's build
   * - E
     - ``signoff run signoff/hsel.toml -D layout=hsel_metal --record -j 4 --out build/signoff/hsel``,
       then ``signoff run signoff/hsel_1200.toml --record ...`` and ``signoff run
       signoff/hsel_compact.toml --record ...`` into their own folders, one after the other
     - run L's build, commits c66cf5f to dbcb37b (none of their changes is an input of sign-off)
   * - K
     - each fenced level's project steps of ``make signoff`` after its run E, with
       ``scripts/run_steps.sh`` and ``LAYOUT=hsel_1200`` or ``LAYOUT=hsel_compact``, and
       ``make check-handoff-manifest`` for release 1.2's layout
     - run E's build
   * - H
     - ``make -j 2 handoff LAYOUT=LEVEL TOOL_THREADS=4`` for ``eco``, ``hsel_1200`` and
       ``hsel_compact``, each with its run E's report and parasitics, and ``make
       check-handoff-untimed-case`` on release 1.2's views
     - run E's build
   * - Y
     - ``make early-check`` with ``LAYOUT=hsel_1200``, ``LAYOUT=hsel_compact`` and ``LAYOUT=flow``
     - run L's build, the 1.05 GHz flow's placement made by the last

Shift constraints
-----------------

Run P on release 1.0's routed layout: with the old file, 4,605 of its 21,175 register and memory
clock pins get a rising clock edge and 16,570 none, those behind the ten lane gates (the control
gate's registers take ``clk_ctrl``, which is defined at that gate's output); with the new file all
21,175 do. Reading the new file, the timer warns once per gate that the value that ``scan_en``
would give the SE pin (1) differs from the case set on it (0), and keeps the case.

Sign-off times the gated registers in shift mode with either file: on release 1.2's layout run E
gives the same shift setup and hold (+1,654.4 ps at SS, +3.9 ps at FF) and timed endpoints
(88,854) as the recorded run, and counts the new case as a seventh timing exception, whose reason
is the comment above it. The ``exceptions`` figure of each level's row in ``runs/signoff.csv``
therefore goes from 6 to 7, which is why each level was recorded again (run E).

The view check now reads the flat timing from the mode's constraints as they are shipped, with no
case of its own after them, and reads each shipped file alone on the layout and fails where a
register or memory clock pin gets no rising clock edge. In run H every shipped file of each level,
in both modes and every corner, clocks all 21,226 register and memory clock pins, with the unused
spare flip-flops (95 on release 1.2's layout, 96 on the fenced levels) tied off the clock. ``make
check-handoff-untimed-case`` takes the gates' case out of a copy of release 1.2's shipped shift SS
file (``tests/cases/shift_sdc_gates_at_1.py``), and the check fails on it twice: 16,570 registers
untimed with 4,656 clock pins clocked, and 11 lines of the flat run's reading missing.

Hold ECO margin
---------------

Run L rebuilt both fenced levels up to routing; with ``ECO_HOLD_MARGIN=5`` on the command line the
final DEFs came out with the sha256 of the signed-off layouts, ``b1f7efe84933...`` (1200 grade) and
``3318854fef82...`` (compact), so the stages before the ECO are unchanged. With the committed 6 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run)
     - 1200 grade
     - compact outline
   * - ends under the ECO's hold margin, before (L)
     - 1 (``lanes[6].u_lane.u_insert.entries[98]`` SI at 5.86 ps)
     - 1, and 3 pins over the slew limit
   * - cells added, nets routed again, router violations (L)
     - 1, 2, 0
     - 8, 16, 0
   * - the flow's worst hold after the ECO (L)
     - +6.96 ps (was +5.86)
     - +7.78 ps (was +5.03)
   * - final DEF sha256 (L)
     - ``b76bab2dff44...``
     - ``c0e0d6310baa...``
   * - sign-off: setup at SS, hold at FF (E)
     - +24.7 ps, +7.0 ps (was +5.7)
     - +83.5 ps (was +83.7), +7.5 ps (was +4.6)
   * - shift mode: setup at SS, hold at FF (E)
     - +1,461.9 ps, +7.0 ps
     - +1,483.2 ps, +7.5 ps
   * - cell area, wire length (E)
     - 15,321.9 um2, 936,331 um
     - 15,119.2 um2, 891,219 um
   * - clock skew, port skew, clock slew (E)
     - 48.8 ps, 40.3 ps (of 41.65), 36.7 ps
     - 29.1 ps, 14.0 ps (of 47.6; 20.5 ps in shift), 33.8 ps
   * - power, IR drop (E)
     - 133.7 mW, 2.66%
     - 116.6 mW, VDD 2.05% and VSS 2.46%
   * - insertion loops, setup and hold (K)
     - +86.6 ps (lane 2) to +113.4 ps, +6.9 ps (lane 7) to +15.7 ps
     - +143.1 ps (lane 5) to +197.6 ps, +10.5 ps (lane 9) to +15.0 ps
   * - ``clk_core`` latest register, memories, skew (K)
     - 318.4 ps, 313.7 ps, 53.8 ps
     - 332.9 ps, 355.8 ps, 31.2 ps
   * - ``clk_ctrl`` latest register, skew (K)
     - 304.1 ps, 20.1 ps
     - 316.5 ps, 3.9 ps
   * - SLVT share (K)
     - 4.30%
     - 3.56%
   * - project steps (K)
     - 16 of 16 passed
     - 16 of 16 passed

Clock check
-----------

Run S (release 1.2's layout): ``clk_core`` 21,206 registers at 289.1 to 321.7 ps and 20 memory clock
pins at 307.7 to 338.3 ps, ``clk_ctrl`` 307.1 ps, no miss. ``make check-clocks-cases`` raises the
capacitance of the clock net of one memory (``buffers[0].u_buffer.u_macro``) 400 times in a copy of
the level's parasitics (``tests/cases/memory_clock_late_spef.py``); the check then reads that pin at
450.9 ps, prints ``MISS: clk_core memory clock pins reach 450.9 ps, over 380 ps`` and fails, with no
register over the limit. On the new layouts the same case reads 431.4 ps (1200 grade) and 419.2 ps
(compact) and fails (run K).
The case runs among each level's steps of ``make signoff``.

Early check in CI
-----------------

Run Y: sign-off's early check passed its five checks (lock, placement, exceptions, constrained, sdc)
on the placed layout of each level, in 226 to 234 s each, beside the other runs. The CI groups of
the 1.05 GHz block, the 1200 grade and the compact outline each run it after their flow.

Release 1.2's layout
--------------------

Run S rebuilt release 1.2's final DEF with its sha256 (``a4fc0cec9452...``) and passed 16 of its 18
steps; the whole sign-off failed only the record check (the exceptions figure, 7 against 6) and the
manifest check failed on that report. Run E then ended SIGNOFF PASS (30 checks) with every figure as
recorded but the exceptions, the manifest check passed on its report (run K), and run H gave VIEWS
PASS and a manifest naming commit dbcb37b (clean tree) with sign-off's verdict PASS. The views time
the ports as before: at most 2.76 ps optimistic and 3.99 ps pessimistic in ``func`` mode, 3.19 ps in
``shift`` mode.

Hand-off views of the fenced levels
-----------------------------------

Run H on the 1200 grade's new layout gave VIEWS PASS, at most 0.74 ps optimistic and 4.23 ps
pessimistic (``ctrl_rst_n`` setup at SS) in ``func`` mode and 1.06 ps in ``shift`` mode, and a
manifest naming commit 7e7f998 (clean tree) with sign-off's verdict PASS; a first run of it, made
before the grade's record row was committed, named commit dbcb37b with uncommitted changes and
was made again. ``make check-supply-pins LAYOUT=hsel_1200`` found the hand-off LEF's 86 M8 and M9
supply shapes equal to release 1.2's.

On the compact's new layout run H ended VIEWS FAIL (5 failed) and wrote no manifest. The LEF's
south pins now pass: the view check reads the floorplan's pin spans for release 1.2's die width on
this level, since the compact keeps release 1.2's south pins below 120 um where they stand and
closes up those beyond, so the AXI pins' span ends at 116.181 um, half of release 1.2's width. Two input ports still differ from flat
timing in all five views, pessimistic for setup and optimistic for hold:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - view
     - ports over 5 ps
     - most pessimistic (ps)
     - most optimistic (ps)
     - port slacks compared
   * - func SS, shift SS
     - 7
     - 7.07 (``axi_wdata[6]`` setup)
     - 6.17 (``axi_wdata[6]`` hold)
     - 1,832, 1,836
   * - func TT
     - 7
     - 7.39
     - 6.52
     - 1,832
   * - func FF, shift FF
     - 2
     - 5.48
     - 4.88
     - 1,832, 1,836

The cause is in the layout. Each port's input buffer stands 6 um from its pin (``input29871`` at
119.0 um for ``axi_wdata[6]``, whose pin is at 113.7 um), but the router took the two nets about
100 um round: 99.7 um of wire for ``axi_wdata[6]`` (83.1 um of it on M5) and 92.6 um for
``axi_araddr[4]`` (77.5 um on M5), against 8.1 um for ``axi_wdata[5]`` beside them. The views lump
that wire into the pins' capacitance, 17.0 and 14.6 fF against 2.4 fF, which the driver of the
constraints then sees whole. The same figures were read on release 3.0's layout, so the detours
came before the ECO. Routing the two nets again would mend it; that changes the layout and was not
done here.

What was not run
----------------

``make signoff`` was not run to its end on one commit: run S was stopped when it reached the 1200
grade, since each level's whole sign-off had to be recorded again, and runs E and K ran the
remaining whole sign-offs and steps of ``make signoff`` one level at a time. No clean clone was
made. ``make ci`` ran once at commit 91ce64d on this build (not a clean clone): all four groups
passed (function 8 of 8 steps, the 1.05 GHz block 7, the 1200 grade 12, the compact 15), each
layout group with its early check (226 to 283 s), in 2,205 s. The layout pictures
``runs/hsel_1200-layout.png`` and ``runs/hsel_compact-layout.png`` are of the layouts before the
ECO change of one and eight cells and were not drawn again.
