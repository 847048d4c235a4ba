Whole sign-off passes
=====================

After the shorter clock trunk was taken back (run record *Clock insertion*), the layout of the
second whole run was rebuilt from commit 70ff2f4 and came out the same, figure for figure. With
the stale rows gone from ``signoff/pending``, the whole run ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hsel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +16.1 ps
   * - hold slack
     - +6.3 ps
   * - static IR drop, worst rail (VSS)
     - 2.77%
   * - clock arrival, mean at SS
     - 363 ps
   * - clock skew, port skew
     - 25.4 ps, 10.1 ps
   * - clock slew at TT
     - 32.8 ps
   * - power of the workload
     - 114.6 mW (97.8 mW of it macros)
   * - placed cells, utilization
     - 92,389, 66.5%

The project's own checks on the same layout (``make signoff`` runs them after the command):

.. code-block:: text

   FIGURE clk_core_insertion_ps 405.3
   MISS: clk_core insertion 405.3 ps over 380 ps
   FIGURE clk_ctrl_insertion_ps 392.6
   FIGURE insert_setup_slack_ps 80.2
   FIGURE insert_hold_slack_ps 10.2
   FIGURE slvt_share_pct 2.67
   FIGURE start_utilization_pct 61.93
   scan shift: 18 passed, 0 failed
   four-state reset check: 15518 passed, 0 failed

The design is therefore not signed off. The core clock's insertion delay on its latest register
is over its limit, and the equivalence checker has not decided the routed netlist against the
RTL. Both stand in ``signoff/pending``. The equivalence of the routed netlist rests meanwhile on
the sign-off command's equiv check (routed against synthesized netlist) and its rtl check (45
of 64,653 compare points by 20,000 random cycles, the rest proved).

Worst paths
-----------

The worst path of each path group, read from the whole run's own timing reports (functional
mode) on the layout of commit 70ff2f4 by ``make path-report``. Setup is taken at SS and hold at
FF. The path delay group holds the two reset inputs, whose bound carries no hold check.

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
     - +16.1
     - ``lanes[2].u_lane.window[0]$_DFF_P_``
     - lane 2
     - ``lanes[2].u_lane.near_partner[2]$_DFF_P_``
     - lane 2
   * - setup at SS
     - clk_ctrl
     - +316.6
     - ``scan_in[10]``
     - port
     - ``u_axi_slave.request_address[2]$_DFFE_PP_``
     - AXI slave
   * - recovery at SS
     - path delay
     - +736.1
     - ``rst_n``
     - port
     - ``u_core_reset.stages[1]$_DFF_PN0_``
     - core reset synchronizer
   * - hold at FF
     - clk_core
     - +6.3
     - ``u_regs.table_write_data[25]$_DFF_P_``
     - registers
     - ``lanes[9].u_lane.u_table.u_macro``
     - lane 9 table
   * - hold at FF
     - clk_ctrl
     - +12.8
     - ``lanes[8].u_lane.u_buffer.road_b_intercept[13]$_DFFE_PP_``
     - lane 8
     - ``u_axi_slave.axi_rdata[16]$_DFFE_PP_``
     - AXI slave
