Clock insertion
===============

The project's clock check read the core clock 25 ps over its 380 ps insertion limit on the routed
design of commit 7edbf7a. The latest register was in the list store in the north-east, and its
clock passed 14 cells. The tree builder placed a root buffer at the clock pin, and the first trunk
buffer stood 2 um from it, so one stage of about 20 ps carried no wire. Six trunk buffers followed,
37 um apart on M6 and M7. Each stage took 23 ps, of which 20.5 ps was the cell and under 3 ps the
wire, so the trunk was limited by its cells and not by its wire. The clock left the trunk in the
middle of the die at 167 ps, and seven more levels took 238 ps from there to the register. Two of
them were pairs of buffers within 0.5 um of each other. The clock path, at SS with the late derate
on the routed parasitics (ps):

.. code-block:: text

   clkbuf_0_clk/A        5.3   root buffer at the pin
   clock_trunk_0/A      25.5   2 um further on
   clock_trunk_5/A     141.1   five segments of 37 um
   clock_trunk_5/Y     167.3   middle of the die
   clkbuf_leaf_168/A   355.9   six levels
   .../CLK             405.3   BUFx8 leaf, 16 registers

Estimated wires at the tree stage came within 4 ps of the routed figures (409.0 against 405.3 ps),
and the estimate did not move when the clock wires were given the resistance of M5, of M6 and M7,
or a value ten times too high by ``set_wire_rc -clock``. The layout tool prices clock nets by the
layers on which they will be routed, so the wire model was not at fault.

Fix
---

The trunk now has one buffer every 95 um in place of every 45 um (``CTS_TRUNK_SPACING``), which
gives two segments from the pin to the middle. It starts one segment out from the pin, and the
tree builder's root buffer drives the first segment. BUFx16f joins the cells of the tree
(``CTS_BUFFERS``). Every register is now 8 cells from the pin, where it was 13 to 15.

Each step was judged at the tree stage, on estimated wires with the check's derate, before timing
repair:

.. list-table::
   :header-rows: 1

   * - tree stage trial
     - latest ``clk_core`` register (ps)
     - skew (ps)
   * - commit 7edbf7a
     - 409.0
     - 21.9
   * - trunk buffers every 70 um
     - 361.6
     - 18.1
   * - trunk buffers every 95 um
     - 345.3
     - 28.6
   * - every 95 um, BUFx16f on the trunk
     - 358.3
     - 31.8
   * - every 130 um, BUFx24 on the trunk
     - 372.5
     - 26.5
   * - every 95 um, trunk starting one segment out
     - 328.8
     - 28.6
   * - the same, BUFx16f in the tree
     - 322.4
     - 19.0

Spacings of 130 and 190 um gave the same tree as 95 um. A tree skew target of 45 ps in place of 30
and a longest distance of 150 um between tree cells changed nothing, and a distance of 60 um added
three levels (398.4 ps).

Results
-------

From ``make check-clocks`` on the routed design:

.. code-block:: text

   clk_core: 20865 registers, arrival 291.4 to 313.3 ps, skew 21.9 ps
   clk_core memories: 20 clock pins, arrival 309.0 to 335.4 ps
   clk_ctrl: 94 registers, arrival 294.7 to 301.2 ps, skew 6.5 ps
   clock tree check: 0 missed

.. list-table::
   :header-rows: 1

   * - figure
     - commit 7edbf7a
     - commit 341af17
   * - ``clk_core`` register arrival, SS, late derate (ps)
     - 377.2 to 405.3
     - 291.4 to 313.3
   * - ``clk_core`` skew (ps)
     - 28.1
     - 21.9
   * - memory clock pins (ps)
     - 397.4 to 421.5
     - 309.0 to 335.4
   * - ``clk_ctrl`` register arrival (ps)
     - 386.9 to 392.6
     - 294.7 to 301.2
   * - ``clk_ctrl`` skew (ps)
     - 5.6
     - 6.5
   * - cells from the pin to a register
     - 13 to 15
     - 8
   * - tree buffers, trunk buffers
     - 894, 6
     - 791, 2
   * - flow, worst setup slack after the final stage (ps)
     - +11.98
     - +20.00
   * - flow, worst hold slack after the final stage (ps)
     - +6.96
     - +6.36
   * - hold ECO: cells added, nets routed again
     - 0, 0
     - 1, 2
   * - standard-cell area after routing (um2)
     - 23,510
     - 23,539

Both columns come from builds in the same checkout. The placed design was identical in the two.
``make gds`` took 4 minutes 9 seconds from synthesis, because ``flow/config.mk`` is an input of
every stage, and the clock check took 2 minutes.

The sign-off command's clocks, slack, electrical and routing checks passed on this design, with
four jobs in 19 minutes 47 seconds (the clocks check alone took 20 minutes):

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - worst setup slack, SS (ps)
     - +30.1
   * - worst hold slack, FF (ps)
     - +5.5
   * - mean ``clk_core`` arrival at SS, TT and FF (ps)
     - 281.7, 214.3, 177.3
   * - clock skew (ps)
     - 21.2
   * - port registers, farthest from the mean at SS (ps)
     - 7.2 of 47.6 allowed, 0 of 361 over
   * - clock slew at the registers, TT (ps)
     - 32.1 of 60

Not tried: a wider rule with double spacing on the trunk nets, which would take a few ps off each
95 um segment, and a stronger memory clock buffer. The memory clock pins now come 22 ps after the
latest register (16 ps before). Not run on this design: the rest of the whole sign-off, the
equivalence of the routed netlist, the scan shift check and the project's other checks.

Taken back
----------

The whole sign-off on the layout with the shorter trunk (commit 341af17) passed slack, clocks,
routing, equiv and rtl, but every gate-level run of the routed netlist failed, from every start
state, while the same runs passed on the synthesized netlist:

.. code-block:: text

   FAIL  gatesim      11 of 22 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
           after: ERROR edge 4026: write to 0020 not accepted
   ERROR power        the workload test=workload fails on the final netlist

Register reads worked and every AXI write went unanswered. The rtl check, which compares the
routed netlist with the RTL by proof and 20,000 random cycles, passed, so the fault is likely an
ordering race of the zero-delay simulation at the control clock gate rather than a change of
function, but that was not shown. The change was taken back (commit f01d77f), the layout of
run record *Second whole sign-off* was rebuilt, and the insertion miss stands in ``signoff/pending``
again. The sign-off run was stopped before its drc and mutants checks.
