Static IR drop at the bump points
=================================

The first whole sign-off fed the grid over all of its top straps, because the configuration gave
no feed points, and read 5.29% on VDD and 4.51% on VSS at the hit buffer wall. The sign-off
configuration now feeds each rail at its bumps, 50 um apart with VSS offset by half a pitch, each
bump as several points along the M9 straps of its net under its 16 um pad
(``scripts/power_sources.py`` writes ``signoff/hsel.power.toml`` from the final DEF and fails if a
pad has no strap of its net under it). On the first grid that read worse, 6.39% on VDD and 6.17%
on VSS, at the east column of hit buffers.

Two causes showed in the check's per-segment currents and voltages. The power that sign-off counts
for a memory is its Liberty's own power plus the specification's figure, so each hit buffer draws
7.78 mW and the wall 62 mW rather than the 16 mW the plan assumed. Each hit buffer's current then
came up through a single 0.12 um M5 strap with no M7 strap above it and ran 4 um or more sideways
on M6. The grid changes were tried one at a time in an OpenROAD analysis with the same
resistances and powers, starting from a model that reproduced the 6.39%:

.. list-table::
   :header-rows: 1

   * - change, cumulative
     - VDD
     - VSS
   * - first grid, bump points
     - 6.39%
     - 6.17%
   * - M9 at a 10.8 um pitch
     - 6.19%
     - 5.79%
   * - M5 straps at 1.08 um over every memory
     - 5.73%
     - 5.40%
   * - M7 straps over the hit buffers
     - 2.71%
     - 3.50%
   * - M8 straps 2.0 um wide at a 7.2 um pitch
     - 2.61%
     - 2.76%

The last set is in ``flow/pdn.tcl``. A routed trial of it read 2.61% on VDD and 2.77% on VSS in
sign-off's IR check, with no router violation, and route-stage setup slack fell from +24.2 ps to
+12.0 ps because the straps take tracks. The margin on VSS is 0.23 points. In a chip hierarchy the
block's share of the 3% is smaller, and the real bump map of the slice is not known, so the
figure is an estimate for the bump plan stated in the specification. The grid builder left 109
M4 to M5 vias unplaced at the pin ends of list bank 1 and a few M5 to M6 vias at table edges.
The whole sign-off that follows this record judges the grid on the full flow.
