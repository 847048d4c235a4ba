First whole sign-off
====================

The ten-lane design went from RTL to GDS in one make run (commit 249b215 with the reset
synchronizer bypass of commit f4e9b6f), and the whole sign-off command ran on it with four
cores in 40 minutes. 25 checks passed. Four failed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
           axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], hit_data[0] and 11 more
   FAIL  slack        43 of 45 items passed
           fail hold/func/FF: -0.004328 ns (at least 0), u_regs.table_write_data[13]$_DFF_P_/QN
           to lanes[5].u_lane.u_table.u_macro/wd_in[13]; 1 of 43555 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.2881 % (at most 3), 37 mV at buffers[6].u_buffer.u_macro (60.068, 94.848)
           fail drop/VSS: 4.5131 % (at most 3), 31.6 mV at buffers[6].u_buffer.u_macro (60.068, 94.464)
   ERROR record       runs/signoff.csv has no row for hsel

Everything else passed, among them bench, coverage (100% of lines and branches), mutants (30 of
30, and 18 of 20 in control logic), gatesim, equiv, rtl, crossings, electrical, clocks,
routing (no router violation), drc and lvs (the kit's LVS traces metal to the cells' pins, and
the macros are taken as their LEF pins).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 77,094
   * - die area
     - 36,200 um2
   * - setup slack (worst mode and corner)
     - +29.4 ps
   * - hold slack
     - -4.3 ps
   * - power of the workload
     - 114.5 mW
   * - road interval x lanes
     - 32.0 (3.2 cycles at 10 lanes)
   * - road latency
     - 50 cycles

The unread inputs are the byte offset of the AXI addresses and the zero bits of hits and
roads, which the specification ignores on input. They are now listed under ``[[allow]]`` with
that reason. The hold miss is a single macro input that the route stage's repair left at
-1.1 ps by its own extraction and that sign-off reads 3 ps worse. It is the first work for a
scripted ECO stage on the routed database. The drop was measured with the grid fed over all
of its top straps, because no bump map was given yet, and it peaks on the hit buffer wall,
which carries 2 mW per buffer in a small area as the specification foresaw. Feed points that
follow the bump plan and a denser grid over the wall are the next work. The record check
needs a run made with ``--record``.

Not run here: the project's own scripts (scan shift, four-state reset check, clock insertion
and per-lane insertion-loop slack), which were added after this run.
