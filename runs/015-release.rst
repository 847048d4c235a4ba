Release 1.0
===========

Release 1.0 is commit 1b4894b. It holds the S5 and S6 fixes, the crossing rule of the register
file, the two-segment clock trunk and the bench's pin copies. The whole sign-off was run twice
from a clean checkout with an empty ``build/``.

First clean run
---------------

The first clean run, at commit 5cc3c08, built the layout and ran ``make signoff``. The sign-off
command failed one check, and the project's checks failed one:

.. code-block:: text

   FAIL  record       19 of 24 items passed
           fail bench_cycles: 2790, recorded as 3360 (within 67.2)
           fail cell_area_um2: 15031, recorded as 14720 (within 294)
           fail excepted_endpoints: 8, recorded as 12 (within 0.02)
           fail synth_cells: 82457, recorded as 77094 (within 1.54e+03)
           fail wire_length_um: 7.7172e+05, recorded as 7.4871e+05 (within 1.5e+04)
   SIGNOFF FAIL hsel (not signed off): 28 passed; failed: record
   MISS: starting utilization 63.19% is more than 1 point from 62%

``runs/signoff.csv`` still held the figures of commit 70ff2f4. The figures of the new layout were
recorded by a whole run with ``--record`` on the layout of commit 3bd136d, which ended SIGNOFF PASS
(commit 1b4894b). The utilization check judged the starting utilization of the current netlist
against 62%. Since the outline is taken from the frozen figures, the check now holds the placed
core to the frozen core and reports the starting utilization with a note (commit d489d2f). The
same run's bench had 13 runs, one over the design check's limit of 12, which was found by the
record run and fixed by moving the fill-bit checks into the test-mode run (commit 3bd136d).

Release run
-----------

The release run started from a clean checkout of commit 1b4894b and ran ``make signoff``, then
``signoff run signoff/hsel.toml --release`` on the same build, then ``make handoff``.

The sign-off command's release run ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS hsel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` before it ended ``11 passed, 0 failed`` with ``open: 0``: the whole sign-off
(SIGNOFF PASS, the same 29 checks), the routed netlist's equivalence proof, the idle-lane clock
check, scan shift, the four-state reset check, the model's self-check, and the clock, insertion
loop, SLVT, utilization and floorplan checks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (SS)
     - +30.1 ps
   * - hold slack (FF)
     - +6.5 ps
   * - ``clk_core`` insertion, latest register, and skew (project check)
     - 320.0 ps, 31.1 ps
   * - ``clk_ctrl`` insertion, latest register, and skew (project check)
     - 306.7 ps, 13.0 ps
   * - clock arrival, mean at SS; sign-off's clock skew and port skew
     - 281.2 ps; 29.2 ps, 12.2 ps
   * - clock slew
     - 34.4 ps
   * - insertion loops, worst setup and hold slack
     - +90.9 ps (lane 7), +9.6 ps
   * - static IR drop, VDD and VSS
     - 2.57%, 2.76% (estimate, typical memory views)
   * - power of the workload
     - 116.5 mW, 98.8 mW of it in the memories (estimate)
   * - placed cells, utilization
     - 96,072, 67.4%
   * - SLVT share
     - 2.61%
   * - starting utilization of the netlist
     - 63.19% (outline frozen at 62%)

The worst path of each path group, from the release run's timing reports (functional mode) by
``make path-report``. The worst hold path runs along a scan chain from lane 5 into lane 4, whose
shift path stays timed in the functional mode.

.. list-table::
   :header-rows: 1

   * - check
     - path group
     - slack (ps)
     - startpoint
     - unit
     - endpoint
     - unit
   * - setup at SS
     - clk_core
     - +30.1
     - ``lanes[8].u_lane.max_drift[0]$_DFF_P_``
     - lane 8
     - ``lanes[8].u_lane.near_partner[2]$_DFF_P_``
     - lane 8
   * - setup at SS
     - clk_ctrl
     - +326.1
     - ``scan_in[7]``
     - port
     - ``u_axi_slave.axi_rvalid$_SDFFE_PP0P_``
     - AXI slave
   * - setup at SS
     - path delay
     - +769.6
     - ``rst_n``
     - port
     - ``u_core_reset.stages[0]$_DFF_P_``
     - core reset synchronizer
   * - hold at FF
     - clk_core
     - +6.5
     - ``lanes[5].u_lane.fields[248]$_DFF_P_``
     - lane 5
     - ``lanes[4].u_lane.fields[238]$_DFF_P_``
     - lane 4
   * - hold at FF
     - clk_ctrl
     - +7.2
     - ``core_running$_DFFE_PP_``
     - top level
     - ``u_axi_slave.request_tag$_SDFFE_PP0P_``
     - AXI slave

``make handoff`` on the same build checked the views and wrote the manifest:

.. code-block:: text

   lef: macro hsel, 232.362 x 155.79 um, 478 signal pins, supply ['VDD', 'VSS']
   lef: every signal pin on the edge and span that the floorplan gives, on ['M4', 'M5', 'M6', 'M7']
   lef: every signal pin has the layout's shapes and layer (478 pins)
   timing ss: 1832 port slacks compared; the model is at most 2.76 ps optimistic
     (road_data[55] hold_rise) and 3.99 ps pessimistic (ctrl_rst_n setup_rise), tolerance 5.0 ps
   timing tt: at most 2.58 ps optimistic and 3.08 ps pessimistic
   timing ff: at most 2.51 ps optimistic and 2.90 ps pessimistic
   VIEWS PASS: 0 failed
   commit 1b4894b1472b2a27f1a36703b2b5e569cf3b644d (clean tree)
   LANES 10
   sign-off verdict: PASS (build/signoff/hsel/report.json, release run)
   hand-off: signed off
   1d9c48db1cf3bf5c30bcf2c537de41d8b7d18e37b7c83fac5659c2ee4e1c9782  hsel.gds
   db8952f300c413a86637202811396a757e7134586e573b8b3d07db94356f53ec  hsel.lef
   6015de490503a6bc067669e1983cc64d6ef83fa9ea12d750133abf33daa83f5b  hsel.v
   0c850f46e278bdd36806efff7d3e87d181f7b2cb7e7c9930d0f5bcab6b27c447  hsel_physical.v
   d84bf60965f5e69ce950da9a964984e14791cde76615cc72cf26785f3ff08b70  hsel_ss.lib
   d76c9d5b2ae916936f54bd3d732e7c82538d18406765c4c2c7c288800a078eef  hsel_tt.lib
   e0bc34fcc4b5c7b07f2b474f29e6ba358ce23ddea0fc4f1cf34f2dd5c824f58a  hsel_ff.lib
   c9a7da8af01a39558c8102735108b3494e352d6697a9527b9c349d46546a6233  hsel_ss.spef
   c9a7da8af01a39558c8102735108b3494e352d6697a9527b9c349d46546a6233  hsel_ff.spef
   9751bca6d1633071ef002b10cd299bbd4aeb6497804334283ab81bb3f6194322  hsel_func.sdc
   a917b3a07281b43464536ef22209b590687aaeb41d4a11438aa3c90eb4bc75fa  hsel_shift.sdc

The SS and FF parasitics are the same file, since the kit has one set of RC rules. The layout
pictures in runs/ (``hsel-layout.png`` by unit, ``hsel-routed.png`` with the routing) are drawn
from this build by ``make image IMAGE_STAGE=final``.

Reset pins
----------

On the routed layout, timed at SS with the functional constraints, each reset pin ends only at
the D input of its synchronizer's first flop and at the test-mode bypass, whose other input is
selected while ``test_mode`` is held at 0:

.. code-block:: text

   u_core_reset.stages[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   938.80  170.49  768.31 (MET)
   u_core_reset.u_bypass/A1 (AO22x2_ASAP7_75t_SL)            952.00   59.28  892.72 (MET)
   u_ctrl_reset.stages[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  1903.13  164.94 1738.19 (MET)
   u_ctrl_reset.u_bypass/A2 (AO22x1_ASAP7_75t_R)            1904.00   40.66 1863.34 (MET)

These are every endpoint that ``report_checks -from`` each pin lists, constrained or not, on the
layout of commit 2ccdf24, whose flow inputs are those of the release. Without the case analysis on
``test_mode``, on the layout of commit c061c9a, ``rst_n`` reached ``fit_valid`` and core flops
through the bypass, so the report does tell the two apart.

Not checked
-----------

The SRAM views are typical only, so the memories' timing at SS and FF, the power and the IR drop
are estimates. The hand-off check compares each Liberty view with flat timing at the operating
point of each table only, with a 5 ps tolerance. The GDS of the hand-off is not compared with its
LEF, and no view is written for the shift mode.
