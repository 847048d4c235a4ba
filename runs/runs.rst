Runs
====

The RTL is frozen as of commit 249b215, with the outline of run record *RTL freeze*. Since then it has
changed only for the review findings S5 and S6 (commits 545786f and 3d93d49), the dispatcher's
out-of-range read (07b921d) and the crossing rule of the register file (6a1f921).

Each row is one run of the flow or of sign-off. Slack is in ps at SS for setup and FF for hold,
from sign-off's timing where the run reached it and from the flow's own report otherwise.
Overflow is global-route overflow. Area is the standard-cell area (um2) without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - f0d2852
     - 8
     - synthesis
     - (estimate -55)
     -
     -
     -
     -
     - 9,694
     - *Lane count from the first synthesis*
   * - trial synthesis
     - f0d2852
     - 10
     - synthesis
     - (estimate -77)
     -
     -
     -
     -
     - 11,517
     - *Lane count from the first synthesis*
   * - first placement
     - dd8055c
     - 8
     - placement
     - -11.8
     - -22.5
     - not taken
     - 0
     -
     - 11,136 (estimate with scan)
     - *First placement on the designed floorplan*
   * - first route
     - dd8055c
     - 8
     - detailed route
     - not taken
     - not taken
     - not taken
     - 0
     - 1,110
     -
     - *First routing*
   * - pins on tracks
     - dd8055c
     - 8
     - GDS
     - +37.7
     - 0
     - +5.6
     - 0
     - 0
     - 12,294
     - *First routing*
   * - first whole sign-off
     - 249b215
     - 10
     - GDS, whole sign-off
     - +29.4
     - 0
     - -4.3
     - 0
     - 0
     - 14,684
     - *First whole sign-off*
   * - hold ECO stage
     - da91f0c
     - 10
     - GDS, slack and routing checks
     - +29.4
     - 0
     - +6.2
     - 0
     - 0
     - 14,684
     - *Hold ECO on the routed design*
   * - strengthened grid, routed trial
     - 7edbf7a
     - 10
     - detailed route, IR check
     - (flow +12.0)
     -
     - (flow +7.0)
     - 0
     - 0
     -
     - *Static IR drop at the bump points*
   * - second whole sign-off
     - a6c38ce
     - 10
     - GDS, whole sign-off
     - +16.1
     - 0
     - +6.3
     - 0
     - 0
     - 14,720
     - *Second whole sign-off*
   * - clock trunk of two segments, taken back
     - 341af17
     - 10
     - GDS, whole sign-off stopped; gatesim failed
     - +30.1
     - 0
     - +5.5
     - 0
     - 0
     -
     - *Clock insertion*
   * - whole sign-off passes
     - 70ff2f4
     - 10
     - GDS, whole sign-off, own checks
     - +16.1
     - 0
     - +6.3
     - 0
     - 0
     - 14,720
     - *Whole sign-off passes*
   * - equivalence of the routed netlist, golden unknowns free
     - c061c9a
     - 10
     - GDS, equivalence proof
     -
     -
     -
     -
     -
     -
     - *Equivalence of the netlists with the RTL*
   * - lane region trials
     - ee3e3b8
     - 10
     - placement
     -
     -
     -
     -
     -
     -
     - *Lane regions at placement*
   * - two-segment trunk again, gate-level failure found in the bench
     - 8db6d7b
     - 10
     - GDS, gate-level check failed on both netlists
     - (flow +24.8)
     -
     - (flow +6.4)
     - 0
     -
     -
     - *Gate-level failure with the two-segment trunk*
   * - clock closure
     - 2ccdf24
     - 10
     - GDS, clocks and gate-level checks
     - (flow +24.8)
     -
     - (flow +6.4)
     - 0
     -
     -
     - *Clock closure*
   * - first whole sign-off from a clean checkout
     - 5cc3c08
     - 10
     - GDS, whole sign-off, own checks; record and utilization checks failed
     - +30.1
     - 0
     - +6.5
     - 0
     - 0
     - 15,031
     - *Release 1.0*
   * - release 1.0, whole sign-off and release bars from a clean checkout
     - 1b4894b
     - 10
     - GDS, whole sign-off, release run, own checks, hand-off views
     - +30.1
     - 0
     - +6.5
     - 0
     - 0
     - 15,031
     - *Release 1.0*
   * - release 1.0 rebuilt from its commit by ``make base``
     - 1b4894b
     - 10
     - GDS, sign-off's slack, power, ir and record checks
     - +30.1
     - 0
     - +6.5
     - 0
     -
     - 15,031
     - *The layer mask as an ECO on release 1.0*
   * - layer mask ECO, lookup at the valid registers' D pins
     - 1c4b945
     - 10
     - ECO stage and timing ECO, setup short
     - (flow -122.3)
     -
     - (flow +5.9)
     - 0
     - 0
     -
     - *The layer mask as an ECO on release 1.0*
   * - layer mask ECO, sampled valid bits gated
     - 2ba4640
     - 10
     - ECO stage and timing ECO, setup short
     - (flow -27.7)
     -
     - (flow +6.2)
     - 0
     - 0
     -
     - *The layer mask as an ECO on release 1.0*
   * - layer mask ECO with spares, whole sign-off stopped
     - 5f20f00
     - 10
     - GDS, sign-off: slew and equiv (stale synthesis) failed
     -
     - 0
     -
     - 0
     -
     -
     - *The layer mask as an ECO on release 1.0*
   * - release 1.1, ECO with slew and setup repair in the stage
     - 89770cb
     - 10
     - GDS, whole sign-off with ``--record``, own checks
     - +30.1
     - 0
     - +3.3
     - 0
     - 0
     - 15,172
     - *The layer mask as an ECO on release 1.0*
   * - release 1.1, whole sign-off and release bars from a clean checkout
     - 89770cb
     - 10
     - GDS, whole sign-off, release run, own checks, hand-off views
     - +30.1
     - 0
     - +3.3
     - 0
     - 0
     - 15,172
     - *The layer mask as an ECO on release 1.0*
   * - release 1.2, metal-only trials of the read gate (AO22 or OA22 after release 1.0's read mux)
     - before 20b6295
     - 10
     - metal stage, stopped at its timing check
     - -20.4 to -9.0 (response bit 1, flow's extraction)
     -
     -
     - 0
     - 0
     - 15,172
     - *The masked flag as a metal-only change of release 1.1*
   * - release 1.2, metal-only change of release 1.1, whole sign-off with ``--record``, own checks
     - 5da7f1e
     - 10
     - GDS, whole sign-off with ``--record``, own checks
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 15,172
     - *The masked flag as a metal-only change of release 1.1*
   * - 1200 grade, trial placements A to L (lane module kept, lane regions)
     - 8381ac6
     - 10
     - global route; trial tree and routing of run J
     - +16.3 placed, -94.8 at global route (run J)
     -
     - +7.5 (flow, routed trial)
     - 0
     - 584 router violations
     -
     - *1200 grade: trial netlist, floorplan and trial placement*
   * - release 1.2.1, clean checkout, whole sign-off, own checks, release run, hand-off
     - abaec97
     - 10
     - GDS, whole sign-off, release run, hand-off views and manifest
     - +30.1
     - 0
     - +3.9
     - 0
     - 0
     - 15,172
     - *Release 1.2.1*
   * - 1200 grade, first full pass (tree to the port arrivals, routing, whole sign-off)
     - b9f5bc0
     - 10
     - GDS, whole sign-off: FAIL on ir (VSS 3.20%) and record
     - +20.7
     - 0
     - +7.2
     - 0
     - 0
     -
     - *1200 grade: clock tree, routing and first full pass*
   * - 1200 grade, port strips on the track grid
     - 1b46262
     - 10
     - GDS, the project's checks, sign-off's routing and slack checks
     - +28.2
     - 0
     - +7.7
     - 0
     - 0 router violations
     -
     - *1200 grade: port strips on the track grid*
   * - 1200 grade, closure (grid below M8, scan on the timing placement, spares, port stages, port buffers)
     - 8e9d3d7
     - 10
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS
     - +24.7
     - 0
     - +5.7
     - 0
     - 0
     - 15,322
     - *1200 grade: closure to sign-off*
   * - release 2.0, clean clone: ``make signoff`` of both levels, release run and hand-off of the 1200 grade
     - 92c0256
     - 10
     - GDS of both levels, whole sign-offs, release run, hand-off views and manifest
     - +24.7 (1200 grade), +30.1 (release 1.2's layout)
     - 0
     - +5.7, +3.9
     - 0
     - 0
     - 15,322
     - *Release 2.0*
   * - compact outline, trial placements 1 to 3 and builds 1 and 2
     - working tree
     - 10
     - placement (trials), GDS (builds)
     - +20.5 placed, +20.8 final (build 1); +14.5 placed, +73.9 final (build 2)
     - 0
     - +6.1, +5.0
     - 0
     - 0
     -
     - *Compact outline: trial netlist, floorplan and trial placements*
   * - compact outline, ``signoff run signoff/hsel_compact.toml --record``
     - 87f4e98
     - 10
     - GDS, whole sign-off
     - +83.7
     - 0
     - +4.6
     - 0
     - 0
     - 15,119
     - *Release 3.0*
   * - release 3.0, clean clone: ``make signoff`` of the three levels, release run and hand-off of the compact outline
     - dbe9f18, hand-off 696a4bf
     - 10
     - GDS of the three levels, whole sign-offs, release run; hand-off VIEWS FAIL (6 failed), no manifest
     - +83.7 (compact), +24.7 (1200 grade), +30.1 (release 1.2's layout)
     - 0
     - +4.6, +5.7, +3.9
     - 0
     - 0
     - 15,119
     - *Release 3.0*
   * - shift constraints with the gates' test enables at 0, 6 ps ECO hold margin on the fenced levels: ``--record`` sign-off of the three levels, hand-off views
     - dbcb37b (sign-off), 7e7f998 (grade's hand-off)
     - 10
     - GDS of the three levels, whole sign-offs; hand-off VIEWS PASS for release 1.2's layout and the grade, VIEWS FAIL (5 failed) for the compact
     - +30.1 (release 1.2's layout), +24.7 (1200 grade), +83.5 (compact)
     - 0
     - +3.9, +7.0, +7.5
     - 0
     - 0
     - 15,172, 15,322, 15,119
     - *Shift constraints, hold ECO margin and clock checks*
