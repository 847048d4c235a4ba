1200 grade: port strips on the track grid
=========================================

The layout is that of run record "1200 grade: clock tree, routing and first full pass" with the
floorplan of commit 1b46262, built by ``make hsel_1200-gds TOOL_THREADS=8``. The project's checks
ran on it, and sign-off ran its ``routing`` and ``slack`` checks alone (``signoff run
signoff/hsel_1200.toml --only routing,slack -j 4``). The whole sign-off, and with it ``ir``, did not
run.

Cause
-----

Judged by the grade's own floorplan rules (``make check-floorplan LAYOUT=hsel_1200
CHECK_STAGE=final``), the layout of commit 23cf43a missed two of them:

.. code-block:: text

   MISS: west strip 13.99 um (at least 14)
   MISS: fitter strip 13.99 um (at least 14)

The floorplan sets the wall's west column 14 um from the core's west edge and bank 0 at 14 um plus
both banks' width from its east edge, and then moves each memory so that the nearest M5 track
(48 nm pitch from 12 nm) lies 4 nm outside its pin edge. For the west column that track was 8 nm
to the west (x 15.072 um), and for bank 0 it was 14 nm to the east (x 183.856 um, with bank 1
abutted), so the strips came out at 13.992 and 13.986 um. The specification's section Floorplan of
the 1200 speed grade gives 14 um as the narrowest strip that keeps its tap cells, so the floorplan
was wrong and the rule right. At 1.05 GHz the strips are 16.2 um and the same rounding left them
well above 14 um.

Fix
---

A memory against a port strip now takes the next track on the side away from the strip: the west
column moves 40 nm east (x 15.120 um) and bank 0 34 nm west (x 183.808 um). The strips are 14.04
and 14.03 um and the channel 25.98 um (from 26.02). The lane regions and the list writer's band
keep the boxes drawn from the banks' intended edge, so bank 0's pin blockage now reaches 34 nm into
the band, where it stopped 14 nm short of it before.

A first version also drew the lane columns and the band from bank 0's placed edge, 34 nm farther
west. It placed at +18.2 ps and routed at +19.4 ps, but the router stopped with 111 violations,
all at the east end of column 4 in the south row, beside the band (x 171.5 to 173.4 um, y 60.9 to
67.7 um), where the lanes' records converge on the list writer. That version was dropped.

.. list-table::
   :header-rows: 1

   * - flow's timing (ps)
     - before (23cf43a)
     - after (1b46262)
     - dropped version
   * - placed, setup
     - +16.3
     - +14.4
     - +18.2
   * - global route, setup (list writer, lanes into it)
     - -41.7
     - -32.3
     - -19.6
   * - clock tree, setup and hold
     - +8.1 and +6.1
     - +8.4 and +6.9
     -
   * - routed, flow's extraction, setup and hold
     - +15.5 and +7.2
     - +21.5 and +8.1
     - +19.4 and +6.7
   * - final, setup and hold
     - +10.6 and +7.2
     - +21.5 and +8.1
     - +19.4 and +6.7
   * - router violations left
     - 0
     - 0
     - 111
   * - SLVT share, routed
     - 4.6%
     - 3.9%
     -

Sign-off's ``routing`` check passed, and its ``slack`` check passed in both modes with +28.2 ps
setup at SS and +7.7 ps hold at FF in functional mode (from +20.7 and +7.2 ps) and +1,554 ps setup
in shift mode (from +1,492 ps).

Global route ended with no overflow in both kept builds, and the ECO stage found nothing under its
margins and made no change. The router reached 8 violations and then none in its last rounds.

Checks
------

On the rebuilt layout the floorplan check passes every rule of the grade:

.. code-block:: text

   pass: hit buffer channel 25.98 um
   pass: west strip 14.04 um (at least 14)
   pass: fitter strip 14.03 um (at least 14)
   pass: middle row 2.70 um at the core's middle (2.70), with a row of lanes on either side
   pass: list writer's band 5.40 um wide (5.4), 5.37 um west of bank 0 (5.4), 35.90 to 119.89 um high against the bank's 35.90 to 119.90 um
   pass: lane tables: 10 for 10 lanes, 0 not in their own region at the row's edge with pins toward the lane
   pass: list banks: bank 0 pins west, bank 1 pins east, back to back
   floorplan check: 0 missed

``make check-floorplan-cases`` passed the final DEF and caught both bad copies, lanes 1 and 3 with
their tables swapped (each outside its own region) and lane 2 with its table mirrored (its pins
west, away from its lane's cells centred at x 130.82 um). The block's layouts give the same lines as
before with ``LAYOUT=eco`` and ``LAYOUT=flow``.

.. list-table::
   :header-rows: 1

   * - check, ``LAYOUT=hsel_1200``
     - result
   * - ``check-clocks``
     - pass, ``clk_core`` 292.5 to 316.2 ps (skew 23.7 ps, from 39.5 ps), ``clk_ctrl`` skew 3.4 ps
   * - ``check-vt``
     - pass, SLVT 3.91%
   * - ``check-utilization``
     - pass, placed 66.6%
   * - ``check-insert-loops``
     - pass, worst setup +46.6 ps (lane 4, into the loop) at SS and worst hold +10.6 ps (lane 5) at FF
   * - ``check-port-arrivals``, flow's extraction
     - pass, roads and hits -9.9 ps at SS and -8.4 ps at FF from release 1.2's mean (limit 10 ps),
       the other groups within 5.8 ps
   * - ``check-port-arrivals``, sign-off's parasitics of this layout
     - fails at SS: ``ctrl_phase`` +11.5 ps from release 1.2's mean (was +2.3 ps), the other groups
       within 7.5 ps. Passes at FF, ``ctrl_phase`` +7.9 ps
   * - ``check-supply-pins-def``
     - pass, 86 M8 and M9 shapes equal to release 1.2's

The rebuilt layout therefore misses the grade's port arrival target for ``ctrl_phase``, a group of
one register, by 1.5 ps at SS on sign-off's parasitics, while the flow's extraction reads it at
+5.8 ps. The clock tree's arrival stage puts a buffer stage only in front of a group that is at
least 8 ps early at both corners. In the build before it gave one to each of the four groups, and
in this one to none: after the tree, roads and hits read -9.1 ps at SS and -7.8 ps at FF, and
``ctrl_phase`` +6.8 ps at SS (``reports/cts/arrivals.rpt``). A stage can only make a group later,
so it cannot bring ``ctrl_phase`` back. This is open. The check ran with ``DROPIN_PARASITICS`` set
to the folder of sign-off's parasitics from the run above.
