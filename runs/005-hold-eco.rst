Hold ECO on the routed design
=============================

The first whole sign-off missed hold at FF by 4.3 ps in both modes on one path, from
``u_regs.table_write_data[13]`` to ``wd_in[13]`` of lane 5's table. The route stage's hold repair
aims at 5 ps on global-route estimates, and its own extraction afterwards read the same path at
-1.1 ps. In the two path reports the data arrives at the same time (286.9 ps in the flow, 286.7 ps
in sign-off), while sign-off clocks the memory 3.2 ps later (245.6 against 242.4 ps at its clock
pin, on the branch behind the lane's clock gate). Over the 1,411 memory inputs with less than
60 ps of hold slack, sign-off read up to 6.0 ps less slack than the flow (median 1.4 ps). Register
inputs with less than 20 ps differ by up to 4.8 ps.

An ``eco`` stage now runs between ``route`` and ``final`` in the make chain. It extracts the
routed design with the kit's rules, and every endpoint whose hold slack is under its margin (8 ps
at a memory input, 5 ps elsewhere, under ``# eco`` in ``flow/config.mk``) gets one HB1xp67 delay
cell in front of its pin. The other cells stay locked while the new ones are legalized, and only
the nets of new, resized or moved cells and the nets whose pins changed are routed again. The
design is then extracted again, for up to three rounds. Setup is repaired only if it fails. The
stage stops with an error if the router leaves a violation or an endpoint stays under its margin,
and it writes ``build/hsel/reports/eco/eco.rpt``. The final stage writes its views from this
stage's database.

An earlier ECO script routed 3,302 nets again without need. Its comparison of pin lists was
right, but the hold repair that it called also pads endpoints that meet the margin narrowly. With
no endpoint under 5 ps it still added 1,661 buffers, and every net they touched was routed again.
That script also unlocked every cell before legalizing and ignored moved cells, and its router
left 19 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - before (route stage)
     - after (eco stage)
   * - flow, worst hold slack, SS and FF (ps)
     - -1.12
     - +5.30
   * - flow, worst setup slack (ps)
     - +24.20
     - +24.27
   * - sign-off, hold at FF on lane 5 ``wd_in[13]`` (ps)
     - -4.3
     - +28.1
   * - sign-off, hold at FF on lane 9 ``wd_in[8]`` (ps)
     - +3.9
     - +42.4
   * - sign-off, worst hold slack, both modes, SS, TT and FF (ps)
     - -4.3
     - +6.2
   * - sign-off, worst setup slack at SS (ps)
     - +29.4
     - +29.4
   * - cells added
     -
     - 2
   * - nets routed again
     -
     - 4
   * - router violations
     - 0
     - 0

The two delay cells went in front of the two memory inputs under 8 ps, and the setup slack of
both paths stays above 520 ps at SS. From ``eco.rpt``:

.. code-block:: text

   eco_hold_18738 before lanes[5].u_lane.u_table.u_macro/wd_in[13], hold slack -1.12 ps
   eco_hold_18739 before lanes[9].u_lane.u_table.u_macro/wd_in[8], hold slack 6.71 ps

``make gds`` took 3 minutes 12 seconds from synthesis, of which the ECO stage took 13 seconds and
the final stage 7. Synthesis and every layout stage ran again, because ``tools/tools.mk`` and
``flow/config.mk`` are inputs of each stage's key. The netlist and the route stage's reports came
out identical to those of the previous build. The sign-off command's slack, electrical, routing
and placement checks took 10 minutes 23 seconds with four jobs. They ran on a copy of the
checkout without ``tb/pending``, because the command refuses to run with two lists of open items.
Placement, routing and electrical passed, and every slack item passed. The slack check still
reported a failure, because the two hold rows in ``signoff/pending`` no longer match a miss.

A probe with margins of 10 and 12 ps put 108 delay cells on 103 endpoints and left one endpoint
under its margin after three rounds. Delaying one load of a shared net speeds up its other loads,
and these fall under the margin in the next round. At the margins in use the stage ends after one
round. A run with no rounds stopped with the error and wrote no database.

Not run on this database: the rest of the whole sign-off (the static drop still fails there), the
equivalence of the routed netlist and the scan shift check. The router-violation stop was not
seen to fail.
