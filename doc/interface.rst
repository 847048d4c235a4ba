Potes-HSEL interface
====================

The block ``hsel`` has one clock input, a phase input for its control clock, two asynchronous
resets, three streaming ports on the core clock, an AXI4-Lite slave on the control clock and the
scan ports. The data formats, the hit store rules and the scoring are given in *Potes-HSEL
specification*.


Ports
-----

Budgets outside the block are maximum input or output delays, counted from the mean clock arrival
at the block's port registers. The minimum is 0 ps. All ports are driven by BUFx4_ASAP7_75t_R
and loaded with 5 fF. ``clk_core`` is the clock on ``clk`` and ``clk_ctrl`` the
control clock made inside the block.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 22 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget outside the block
   * - ``clk``
     - in
     - 1
     - 0.952 ns clock
     - southwest corner pin
   * - ``ctrl_phase``
     - in
     - 1
     - ``clk_core``
     - 475 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - none
   * - ``ctrl_rst_n``
     - in
     - 1
     - asynchronous
     - none
   * - ``road_valid``
     - in
     - 1
     - ``clk_core``
     - 380 ps
   * - ``road_ready``
     - out
     - 1
     - ``clk_core``
     - 380 ps
   * - ``road_data``
     - in
     - 64
     - ``clk_core``
     - 380 ps
   * - ``hit_valid``
     - in
     - 1
     - ``clk_core``
     - 475 ps
   * - ``hit_data``
     - in
     - 128
     - ``clk_core``
     - 475 ps
   * - ``fit_valid``
     - out
     - 1
     - ``clk_core``
     - 430 ps
   * - ``fit_last``
     - out
     - 1
     - ``clk_core``
     - 430 ps
   * - ``fit_data``
     - out
     - 128
     - ``clk_core``
     - 430 ps
   * - ``fit_ready``
     - in
     - 1
     - ``clk_core``
     - 430 ps
   * - ``axi_awvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_awready``
     - out
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_awaddr``
     - in
     - 16
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_wvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_wready``
     - out
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_bvalid``
     - out
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_bready``
     - in
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_arvalid``
     - in
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_arready``
     - out
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_araddr``
     - in
     - 16
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_rvalid``
     - out
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_rready``
     - in
     - 1
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_ctrl``
     - 950 ps
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_ctrl``
     - 950 ps
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - 40% of the 10 ns shift period
   * - ``test_mode``
     - in
     - 1
     - static
     - 40% of the 10 ns shift period
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - 40% of the 10 ns shift period
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - 40% of the 10 ns shift period

The ports appear in the module header in this order. ``scan_out`` is tied low in the RTL and is
driven by the chains once they are stitched in the layout.


Control clock phase
-------------------

``ctrl_phase`` must be high in the core cycle before each of the processor's control edges and low
in the other cycles, and it must keep alternating through both resets. The block's control edges
then fall on the processor's (see *Potes-HSEL specification*, section Clocking). The control
clock is stopped while ``ctrl_phase`` stays high, and nothing in the block is timed for it staying
low. ``phase_q`` has no reset, so ``clk_ctrl`` is defined from the second core edge with
``ctrl_phase`` running. Below, a control edge is a rising edge of ``clk_ctrl``, which is also a core
edge.


Roads
-----

A road is taken at a rising edge of ``clk`` at which ``road_valid`` and ``road_ready`` are both
high. The road finder holds ``road_valid`` high and ``road_data`` steady until that edge.
``road_ready`` comes from a flip-flop gated by the synchronized core reset, so it does not depend on
``road_valid`` or ``road_data`` in the same cycle. It may be high while ``road_valid`` is low, and
it may fall without a handshake. It is high in the cycle before edge ``a`` exactly when the
conditions of *Potes-HSEL specification*, section Road acceptance, hold for ``a``. Each handshake
adds one to ``ROADS_ACCEPTED`` and to the sequence number. A handshake at edge k is counted in
``ROADS_ACCEPTED`` at edge k+2.

A change of ``ENABLE`` or ``LANE_MASK`` that takes effect at core edge ``x`` governs acceptance from
edge ``x+2`` on. A road whose beat 1 is taken at edge ``e`` stops counting toward the 256
outstanding roads for acceptances at edge ``e+2`` and later.


Hits
----

The hit port has no back-pressure. A beat is taken at each ``clk`` edge at which ``hit_valid`` is
high, except during a core reset (see Resets), and ``hit_data`` is ignored in other cycles. Each beat carries
four hits, and a hit with bit 31 clear is ignored. The front end sends the hits of one beat from
four different layers. A beat sampled at edge ``h`` takes effect at edge ``h+2`` and is counted at
edge ``h+3``.

A valid hit whose layer's bit in ``LAYER_MASK`` is 0 is not stored, and it counts in ``HITS_MASKED``
alone. A write of ``LAYER_MASK`` that takes effect at core edge ``x`` governs the beats sampled at
edge ``x+1`` and later. Each counter of the hit port shows a beat at the same edge as the other two.


Fitter
------

A beat is taken at a rising edge of ``clk`` at which ``fit_valid`` and ``fit_ready`` are both high.
``fit_valid`` comes from a flip-flop gated by the synchronized core reset, and ``fit_valid``, ``fit_last`` and
``fit_data`` do not depend on ``fit_ready`` in the same cycle. While ``fit_valid`` is high and
``fit_ready`` low, all three hold. Records leave in acceptance order, beat 0 (``fit_last`` low)
then beat 1 (``fit_last`` high) of the same road. ``fit_valid`` may be low for some cycles between
two records or between the two beats of a record. While a record written into the banks is unsent,
``fit_valid`` is low for at most three cycles in a row. ``fit_ready`` may be low in any cycle. Each
beat 1 taken adds one to ``LISTS_SENT`` and frees the road's list slot. A beat 1 taken at edge k is
counted in ``LISTS_SENT`` at edge k+2.


Control port
------------

The slave is AXI4-Lite with 32-bit data and 16-bit byte addresses, without protection ports.
Address bits [1:0] are ignored. It handles one access at a time, from its address handshake until
its response is taken, and is idle otherwise. The master keeps each valid signal high, and
the address and data steady, until the handshake, as AXI requires.

- A write waits until ``axi_awvalid`` and ``axi_wvalid`` are both high. When the slave is idle it
  raises ``axi_awready`` and ``axi_wready`` together for one control cycle, so the address and the
  data are taken at the same edge.
- A read waits until ``axi_arvalid`` is high. When the slave is idle it raises ``axi_arready`` for
  one control cycle.
- At each control edge that ends a cycle in which the slave is idle, it raises the ready of a kind
  whose valid signals are high at that edge (``axi_awvalid`` and ``axi_wvalid`` for a write), and
  of the kind not served last if both are, so the handshake comes at the next control edge. For a
  handshake at control edge ``E`` the response rises at ``E`` for an access that the slave refuses
  itself (``axi_wstrb`` not 4'b1111, core in reset), at ``E+4`` for a table read that passes its
  guard and at ``E+2`` for any other access. After a control reset the write goes first.
- The response is ``axi_bresp`` with ``axi_bvalid``, or ``axi_rresp`` and ``axi_rdata`` with
  ``axi_rvalid``. It is held until ``axi_bready`` or ``axi_rready`` is high at a control edge.
- Responses are OKAY (2'b00) or SLVERR (2'b10). A read answered with SLVERR returns ``axi_rdata``
  of 0.

A write that reaches the core is carried out at the core edge after its address handshake. For a
handshake at control edge ``E`` that is core edge ``E+1``, which is never a control edge. A
register takes the new value at ``E+1``, and a guarded write is judged by the ``ENABLE`` and busy
that a read carried out at ``E+1`` returns. A table write that passes its guard there writes the word into the lane's table RAM
at ``E+2``. A read is carried out at one core edge between its address handshake and its
response and returns the register's value at that edge, so a testbench that reads a counter or
``STATUS`` while it changes must allow any value of that window.


Registers
---------

Unused bits read as 0 and are ignored on write. Counters wrap at 2^32. ``OFFSET[l]`` reads back
in bits [7:0] without sign extension.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 22 14

   * - Address
     - Register
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``LANES``
     - RO
     - [3:0] = ``LANES``
     - ``LANES``
   * - 0x0004
     - ``ENABLE``
     - RW
     - [0]
     - 0
   * - 0x0008
     - ``LANE_MASK``
     - RW, guarded write
     - [``LANES``-1:0]
     - all ones
   * - 0x000C
     - ``STATUS``
     - RO
     - [0] busy, [1] masked, [24:16] outstanding roads (0 to 256)
     - 0
   * - 0x0010
     - ``ROADS_ACCEPTED``
     - RO
     - [31:0]
     - 0
   * - 0x0014
     - ``LISTS_SENT``
     - RO
     - [31:0]
     - 0
   * - 0x0018
     - ``HITS_STORED``
     - RO
     - [31:0]
     - 0
   * - 0x001C
     - ``HITS_DROPPED``
     - RO
     - [31:0]
     - 0
   * - 0x0020
     - ``MAX_DRIFT``
     - RW, guarded write
     - [9:0]
     - 0
   * - 0x0024
     - ``WINDOW``
     - RW, guarded write
     - [9:0]
     - 0
   * - 0x0028
     - ``BONUS``
     - RW, guarded write
     - [8:0]
     - 0
   * - 0x002C
     - ``SPEED``
     - RW, guarded write
     - [9:0]
     - 0
   * - 0x0030
     - ``LAYER_MASK``
     - RW
     - [7:0], bit ``l`` enables layer ``l``
     - 8'hFF
   * - 0x0034
     - ``HITS_MASKED``
     - RO
     - [31:0]
     - 0
   * - 0x0040 + 4l
     - ``Z[l]``, l = 0 to 7
     - RW, guarded write
     - [9:0]
     - 0
   * - 0x0060 + 4l
     - ``OFFSET[l]``, l = 0 to 7
     - RW, guarded write
     - [7:0], signed
     - 0
   * - 0x1000 + 0x400i + 4j
     - table of lane ``i`` (``i`` < ``LANES``), word ``j`` = 0 to 255
     - RW, guarded
     - [31:0]
     - not reset
   * - 0x4000 + 4j
     - all tables, word ``j``
     - WO, guarded
     - [31:0]
     -

A guarded access is carried out only if ``ENABLE`` is 0 and busy is 0 at the core edge at which it
is carried out. Otherwise it is answered with SLVERR and changes nothing. Parameter and
``LANE_MASK`` reads are allowed at any time, while table reads and writes are guarded like the
parameter and ``LANE_MASK`` writes. A broadcast write writes word ``j`` of each lane's table.
``ENABLE`` only governs road acceptance, and hits are stored and records sent whatever its value.
Table contents are unknown after power-up until written, and a core reset leaves them as they are.

``STATUS`` bit 1 (masked) is a sticky flag. It is set when ``HITS_MASKED`` counts a masked hit, and
it is cleared by a core reset and by every ``LAYER_MASK`` write, a write of the value already held
included. *Potes-HSEL specification*, section Hit store, gives its edges, the beats in flight at a
write that can set it again, and what software does before it relies on a read of it.

These accesses are answered with SLVERR and change nothing:

- any write whose ``axi_wstrb`` is not 4'b1111,
- a write to ``LANES``, ``STATUS`` or a counter,
- a read of the broadcast alias (0x4000 to 0x43FF),
- a table address whose lane index ``i`` is ``LANES`` or more, including 0x4400 to 0xFFFF,
- any other address in 0x0000 to 0xFFFF that is not listed above,
- a guarded access while ``ENABLE`` is 1 or busy is 1,
- any access while the core is in reset (see Resets).


Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Each must stay low for at least four
cycles of its domain's clock. ``clk`` must run during a core reset, and ``clk`` with ``ctrl_phase``
during a control reset, because each synchronizer samples its pin on its domain's clock. What each
reset clears is listed in *Potes-HSEL specification*, section Resets.

Each pin is sampled at every rising edge of its domain's clock, ``clk`` for the core and
``clk_ctrl`` for the control domain. Let ``e`` be the first edge at which the pin is sampled low
and ``f`` the first edge at which it is sampled high again. The domain is in reset at edges
``e+2`` to ``f+1``, and its flip-flops are reset at each of them. The last of these edges, the
second rising edge of the domain's clock after the pin rises, is called ``R`` for the core and
``C`` for the control domain.

``road_ready`` and ``fit_valid``, or the AXI ready and valid outputs, fall just after edge ``e+1``
of their domain and stay low until after ``R`` or ``C``. Like all outputs, they change only at
edges of their own clock, the AXI outputs at control edges. A road, fitter or AXI handshake at edge
``e+1`` or earlier completes normally, and the reset then flushes it as the table below says. No
handshake of the domain completes at edges ``e+2`` to ``R`` or ``C``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset (``rst_n``)
     - Control reset (``ctrl_rst_n``)
   * - while in reset
     - ``road_ready`` and ``fit_valid`` are low. Beats on the hit port sampled at edges ``e`` to
       ``R`` are ignored and not counted. The lane clock gates are on. ``clk_ctrl`` and the AXI
       slave run on.
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low,
       and no access is taken. Roads, hits and records go on, and the registers keep their values.
   * - transfer in progress
     - A road offered and not yet taken stays offered. Roads taken before edge ``e+2`` whose
       records are not yet sent produce no record. A record whose beat 0 was taken and beat 1 was
       not is lost, and its beat 1 does not follow.
     - A response waiting on ``axi_bvalid`` or ``axi_rvalid`` that is not taken by edge ``e+1`` is
       withdrawn and lost.
   * - AXI access in the core
     - An access that the core has not answered when the slave sees the reset ends with SLVERR.
       One answered before gets its normal response. A table write ended with SLVERR this way
       may have been carried out. Registers are back at their reset values anyway.
     - An unanswered access is abandoned. A write already handed to the core may or may not have
       been carried out, and only a read-back tells. The core drops its late response, so it cannot
       answer a later access.
   * - first cycle after
     - A beat sampled at ``R+1`` is the first one taken, with its effect at ``R+3``. ``road_ready``
       stays low until ``ENABLE`` is written with 1. The first record is that of the first road
       accepted after the reset, with sequence number 0.
     - The slave can raise a ready output at the first control edge after ``C`` at the earliest,
       so the earliest address handshake is at the second control edge after ``C``, four core
       edges after ``C``. If a read and a write both wait, the write goes first.

The slave sees the core reset through a core-clock register that samples the synchronized core
reset at each core edge that is not a control edge, so the register holds still at control edges.
At control edge ``E`` the slave therefore sees the core in reset if and only if the core is in
reset at core edge ``E-1``. Then an access whose address handshake is at ``E`` is answered with
SLVERR without reaching the core, and an access outstanding in the core is ended with SLVERR at
``E``. This holds for every access, a read of ``LANES`` included. An access whose handshake is at
core edge ``R+2`` or later reaches the core, which is the first control edge after ``R`` if ``R``
is a control edge and the second otherwise. A core reset and a control reset at the same time each
act as they would alone.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write waiting together
     - The kind not served last goes first, and the other waits for the response to be taken.
       After a control reset the write goes first.
   * - A read and a write of one register
     - They are served one at a time in the order above. A read returns the value left by the
       writes answered OKAY before it.
   * - A read of a counter or ``STATUS`` while it changes
     - The value at one core edge between the address handshake and the response.
   * - A write of ``ENABLE`` against road acceptance
     - The write takes effect at core edge ``E+1`` after its handshake at ``E`` (see Control port)
       and governs acceptance from ``E+3`` on (see Roads). After the response of a write of 0, no
       road is accepted.
   * - A guarded access (table, parameter or ``LANE_MASK`` write, table read) while a road is in
       flight or ``ENABLE`` is 1
     - SLVERR and no change. The access succeeds once ``ENABLE`` is 0 and ``STATUS`` shows busy
       at 0.
   * - A bank write and a bank read in the same cycle
     - The write goes first and the read follows a cycle later. Record order and content are
       unchanged, and the latency without contention already allows for it.
   * - A hit written into a word at the edge at which a road reads that word
     - Only the way being written is rejected for that read. The other way keeps its candidate
       (*Potes-HSEL specification*, section Fetch and candidate validity).
   * - Two valid hits of one beat in the same layer
     - The lowest in the beat is kept, the others are dropped and counted.
   * - A third hit for one word
     - Dropped and counted.
   * - Road acceptance when 256 roads are outstanding
     - Refused. A slot freed at edge ``e`` serves acceptances from ``e+2``.
   * - A write of ``LAYER_MASK`` while hits arrive
     - Not guarded, so it is carried out at its core edge whatever ``ENABLE`` and busy are. A beat
       sampled at that edge, or earlier, keeps the old mask, and later beats take the new one. The
       write clears the masked flag at that edge, and the beats sampled at it and at the two edges
       before it can set the flag again with hits that the old mask masks.
   * - A count of a masked hit at the edge at which a ``LAYER_MASK`` write clears the masked flag
     - The write wins and the flag is 0 after that edge. ``HITS_MASKED`` still counts the hit.
   * - A ``STATUS`` read presented together with a ``LAYER_MASK`` write
     - The kind not served last goes first, so the read may be carried out before the write and
       show the masked flag from before it. A read issued after the write's response is carried
       out at least four core edges after the write.
   * - A write whose ``axi_wstrb`` is not 4'b1111
     - SLVERR and no change, whatever the address.
   * - An unmapped address, a lane index of ``LANES`` or more, a read of the broadcast alias, or a
       write to a read-only register
     - SLVERR and no change. A read returns 0.
   * - A reset in the middle of a transfer
     - As in the reset table above, for each reset alone.
   * - An access or a road in the first cycle after a reset ends
     - As in the reset table above.
