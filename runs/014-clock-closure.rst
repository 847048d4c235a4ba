Clock closure
=============

The core clock's insertion stood at 405.3 ps against the 380 ps limit on the layout of commit
70ff2f4. The two-segment trunk of run record *Clock insertion* (buffers every 95 um, the first one
segment out from the pin, BUFx16f in the tree) is back in the flow as of commit 2ccdf24. Its earlier
gate-level failure came from the bench and not from the clock script (run record *Gate-level failure with the two-segment trunk*).

Results
-------

From ``make check-clocks`` on the routed layout of commit 2ccdf24 (SS, late derate, sign-off's
parasitic corner):

.. code-block:: text

   clk_core: 21155 registers, arrival 289.0 to 320.0 ps, skew 31.1 ps
   clk_core memories: 20 clock pins, arrival 307.5 to 338.0 ps
   clk_ctrl: 93 registers, arrival 293.7 to 306.7 ps, skew 13.0 ps
   clock trace: 21155 register and 28 memory clock pins through 739 buffers and 11 clock gates
     clk: 4502 registers, 8 to 8 cells from the pin
     control gate: 93 registers, 8 to 8 cells from the pin
     lane gates: 16560 registers, 8 to 8 cells from the pin
   clock tree check: 0 missed

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - commit 70ff2f4
     - commit 2ccdf24
   * - ``clk_core`` insertion (ps)
     - 380
     - 405.3
     - 320.0
   * - ``clk_core`` skew (ps)
     - 60
     - 28.1
     - 31.1
   * - ``clk_ctrl`` insertion (ps)
     - 450
     - 392.6
     - 306.7
   * - ``clk_ctrl`` skew (ps)
     - 60
     - 5.6
     - 13.0
   * - flow's worst setup / hold slack (ps)
     -
     - 16.1 / 6.3 (sign-off)
     - 24.8 / 6.4 (flow's final report)

Sign-off's clocks check passed 16 of 16 items and its gate-level check 22 of 22 on this layout
(``signoff run --only clocks`` and ``--only gatesim``, each with its own output folder).

Clock trace
-----------

The clock check now also traces every register and memory clock pin from the ``clk`` pin through
buffers, inverters and the eleven named clock gates (``u_ctrl_gate`` and one a lane), and misses
any pin that it does not reach, any pin reached through an odd number of inverters, and any other
cell on a clock net. With one register's clock pin moved onto that register's own D net in a copy
of the routed DEF, the check failed:

.. code-block:: text

   MISS: 1 clock pins not reached from clk: {lanes\[9\].u_lane.u_insert.entries\[239\]$_DFF_P_/CLK}
   clock tree check: 1 missed

Not checked
-----------

The memories' clock pins (307.5 to 338.0 ps) are printed as figures, and only the registers
are judged against the limits. No other bad connection than the one above was tried on the trace.
