Potes-HSEL specification
========================

Potes-HSEL is the hit selector of one sector slice of a muon trigger processor. It stores
drift-tube hits by layer and crossing. For each road from the road finder it gathers 32 candidate
hits, scores them against the road and sends the eight best, ranked, to the track fitter. The
block is flat, its top module is ``hsel``, and it is timed on ASAP7 at 1.05 GHz (0.952 ns) at SS,
0.63 V and 100 C with 5% on-chip variation. The number of scoring lanes is the parameter ``LANES``,
which may be 4 to 10 and is 10 as built. Port timing, handshakes and register access are given in
*Potes-HSEL interface*.


Data flow
---------

Hits arrive on the west edge, four per beat, and the hit writer stores each one in the buffer of
its layer. Roads arrive beside them. The dispatcher accepts a road when a lane, a list slot and the
buffers' read ports are free. It reads two words from each of the eight hit buffers and sends the
32 hits over the crossbar into the candidate buffer of the chosen lane. The lane scores one
candidate per cycle and inserts it into its top-8 list. After the 32nd insertion the list writer
stores the list in two list banks at the road's slot, and the fitter port on the east edge reads
the banks in road order, two beats per road. The control port on the south edge holds the scoring
parameters and loads the lanes' likelihood tables.

A lane spends 32 cycles on a road and starts the next one without an idle cycle, so ``LANES``
lanes sustain one road every 32/``LANES`` cycles (3.2 cycles at ten lanes).


Formats
-------

Bit 0 is the least significant bit, and fields are unsigned unless stated. Bits marked zero are
sent as zero and ignored on input.

.. list-table::
   :header-rows: 1
   :widths: 12 7 81

   * - Item
     - Bits
     - Fields
   * - hit
     - 32
     - valid [31], layer [30:28], tube [27:20], drift time [19:10] in TDC counts, crossing tag
       [9:2], zero [1:0]
   * - road
     - 64
     - crossing tag [63:56], intercept [55:40] in sixteenths of a tube, slope [39:28] signed with
       10 fraction bits, window start of layer l at [4+3l+2 : 4+3l], zero [3:0]
   * - list entry
     - 30
     - score [29:21], layer [20:18], tube [17:10], drift time [9:0]
   * - record
     - 256
     - crossing tag [255:248], entry count [247:244], sequence number modulo 16 [243:240],
       entry k at [239-30k : 210-30k] for k = 0 (best) to 7

A hit beat carries hit i (i = 0 to 3) in ``hit_data[32i+31:32i]``, and hit 0 is the lowest in the
beat. The entry count is the number of valid entries (0 to 8), and unused entries are all zero.
Beat 0 of a record carries bits [255:128] with ``fit_last`` low, and beat 1 carries bits [127:0]
with ``fit_last`` high. The sequence number counts the roads accepted since the core reset,
starting at 0, and a road's list slot is its sequence number modulo 256.


Hit store
---------

Each layer has one two-port buffer (fakeregfile_128x64) of 128 words of 64 bits. The word address
is {crossing tag [3:0], tube [3:1]}, so each of the 16 crossing slots has eight buckets of two
tubes. A word holds two hits, way 0 in bits [31:0] and way 1 in bits [63:32], stored as received
with the zero bits forced to zero. The ways that hold a hit are marked by fill bits
``F[layer][word][way]``, 2,048 flip-flops beside the buffers. The hit writer also keeps the newest
crossing tag ``N`` (8 bits) and a flag that says whether ``N`` is known. Buffer contents are never
cleared, and no decision rests on them alone.

A beat is sampled at edge ``h`` when ``hit_valid`` is high there. Its effects on the newest tag,
the slot clears, the fill bits and the buffer writes take place at edge ``h+2``, and the counters
of step 7 count it at edge ``h+3``. Beats are handled in order, one per edge, and each is handled
in these steps with the state just before its effect edge.

1. The valid hits are those with bit 31 set whose layer is enabled in ``LAYER_MASK``. A hit with
   bit 31 set whose layer's bit is 0 is masked, and it takes no part in the steps below. If two or
   more valid hits name the same layer, the lowest in the beat is kept and the others are dropped.
2. If ``N`` is not known and the beat has a kept hit, ``N_before`` is the tag of the lowest kept
   hit and ``N`` becomes known. Otherwise ``N_before`` is ``N``.
3. A kept hit with tag ``t`` is ahead if ``(t - N_before) mod 256`` is between 1 and 127.
   ``N_after`` is the tag that is furthest ahead, or ``N_before`` if no hit is ahead.
4. The advance ``A = (N_after - N_before) mod 256`` enters the crossing slots ``N_before + 1`` to
   ``N_after`` (the slot index is tag [3:0]), or all 16 slots if ``A`` is 16 or more. The fill
   bits of each entered slot (eight words, both ways) are cleared in all eight layers before the
   beat writes.
5. A kept hit with ``(N_after - t) mod 256 > 15`` is stale and is dropped.
6. Any other kept hit goes into the first free way of its word, judged by the fill bits after
   step 4. It is written with a 32-bit write mask and its fill bit is set. If both ways are full,
   the hit is dropped.
7. ``HITS_STORED`` grows by the number of hits stored, ``HITS_DROPPED`` by the number of valid
   hits dropped in steps 1, 5 and 6, and ``HITS_MASKED`` by the number of masked hits. Hits with
   bit 31 clear are not counted.

A beat sampled at edge ``h`` is judged with ``LAYER_MASK`` as it was in the cycle that ends at edge
``h``. A write of ``LAYER_MASK`` that is carried out at core edge ``x`` therefore acts on the beats
sampled at edge ``x+1`` and later, while a beat sampled at edge ``x`` or earlier, still in flight at
edge ``x``, keeps the old mask for all its hits. The write is not guarded, so the mask may change
while hits arrive. At its reset value 8'hFF every layer is enabled and no hit is masked.

``STATUS`` bit 1, the masked flag, shows whether a hit has been masked since ``LAYER_MASK`` was
last written. Its reset value is 0. A beat sampled at edge ``h`` with at least one masked hit sets
it at edge ``h+3``, the edge at which ``HITS_MASKED`` counts those hits. Hits with bit 31 clear and
hits of enabled layers never set it, and once set it stays set. A write of ``LAYER_MASK`` that is
carried out at core edge ``x`` clears it at edge ``x``, the edge at which the mask takes the new
value, whatever the value written. If a count falls on the same edge, the write wins. The flag is
then 0 after edge ``x``, and ``HITS_MASKED`` still counts the hit, which was judged with the old
mask. A core reset clears the flag with the other registers (section Resets).

The beats in flight at the write keep the old mask, and those counted after edge ``x`` set the flag
again.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 38

   * - Beat sampled at
     - Judged with
     - Counted at
     - Flag after edge ``x``
   * - ``x-3`` or earlier
     - old mask
     - ``x`` or earlier
     - cleared, not set again by this beat
   * - ``x-2``, ``x-1`` or ``x``
     - old mask
     - ``x+1``, ``x+2`` or ``x+3``
     - set again by a hit that the old mask masks
   * - ``x+1`` or later
     - new value
     - ``x+4`` or later
     - set by a hit that the new value masks

A read of ``STATUS`` that is carried out at edge ``r`` shows the counts made up to edge ``r-1``,
which are those of the beats sampled up to edge ``r-4``, and a read issued after the write's
response is carried out at edge ``x+4`` or later (section Register map). After a single write, a
1 may therefore come from the three beats judged with the old mask, and a 0 read at edge ``x+4``
says nothing of the new value. Software that needs the flag of the present mask writes ``LAYER_MASK``,
waits for the response, writes the same value again and reads ``STATUS`` after the second
response. The second write is carried out at an edge ``x2`` of ``x+4`` or later, after the last
beat of the old mask has been counted at ``x+3``, and the read at an edge ``r`` of ``x2+4`` or later.
The read then covers exactly the beats sampled from ``x2-2`` to ``r-4``, at least three, all judged
with the present mask. A 0 means that none of them had a masked hit, and a 1 that one of them had.
The beats sampled from ``x+1`` to ``x2-3`` are judged with the present mask too, but the second
write clears what they set.

A core reset clears ``N``, its known flag and the fill bits. The first valid hit after the reset
therefore sets the newest tag, whatever its value. The hit writer runs whether ``ENABLE`` is set or
not.

The design relies on the buffer returning the way that the write mask leaves alone when a word is
read at the edge at which it is written. The kit has no usable model of this macro, so the
project's model, written from its LEF and Liberty pins, returns that way unchanged and unknown bits
in the written way. The written way is not used.


Road acceptance
---------------

A road is accepted at edge ``a`` when ``road_valid`` and ``road_ready`` are both high there.
``road_ready`` comes from a flip-flop, gated only by the core reset, and is high in the cycle that
ends at edge ``a`` when all of these hold:

- the synchronized core reset is high (section Resets),
- ``ENABLE`` was 1 in the cycle that ends at edge ``a-1``,
- under ``LANE_MASK`` as it was in that cycle, the next lane in round-robin order accepted no
  road at edges ``a-31`` to ``a-1``,
- no road was accepted at edge ``a-2`` or ``a-1``,
- fewer than 256 roads are outstanding, where a road counts from its acceptance until two edges
  after its beat 1 is taken.

The round robin takes the enabled lane after the last one used, cyclic by index. After a core reset
the first road goes to the lowest enabled lane. The dispatcher waits for the next lane and does not
skip a busy one. With ``LANE_MASK`` at 0 no road is accepted.

The three-cycle spacing costs no throughput, since 32/``LANES`` is at least 3.2. It keeps the lanes
finishing at least three cycles apart, which the list writer and the single-port banks need.


Fetch and candidate validity
----------------------------

The window start ``w`` of layer ``l`` names buckets ``w`` and ``(w + 1) mod 8``. Word A, at
address {road tag [3:0], ``w``}, is read from each layer's buffer at edge ``a+1``. Word B, at
{road tag [3:0], ``(w + 1) mod 8``}, is read at edge ``a+2``. The 32 candidate slots are numbered
``s = 4l + 2k + way``, with ``k`` = 0 for word A and 1 for word B.

A way of a word read at edge ``r`` is a valid candidate if and only if, with the hit store's state
just before edge ``r`` (after each beat whose effect edge is before ``r``):

- ``N`` is known and ``(N - road tag) mod 256 <= 15``,
- the way's fill bit is set,
- the way is not the one written at edge ``r`` by the beat whose effect edge is ``r``.

The other way of a word that is written at the read edge keeps its candidate. A slot cleared at
edge ``r`` is still read with its fill bits from before ``r``. It follows that a beat sampled at
edge ``h`` is visible to word A if and only if ``h + 2 < a + 1``, and to word B if and only if
``h + 2 < a + 2``. For a road accepted at edge 100:

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Beat sampled at
     - Effect edge
     - Word A, read at 101
     - Word B, read at 102
   * - 98
     - 100
     - visible
     - visible
   * - 99
     - 101
     - not visible, and a way it writes in word A is rejected
     - visible
   * - 100
     - 102
     - not visible
     - not visible, and a way it writes in word B is rejected

Hits in tubes 16 apart share a bucket, so a word can hold a hit far from the road. A way that is
valid by the rules above is still not a candidate if its distance from the road before any limit,
``abs(x - ref)`` in sixteenths of a tube (section Scoring), is 128 or more, that is eight tubes or
more. Such a slot passes the lane pipeline like an invalid one and has no effect on the list. The
partner bonus uses the validity above, without the distance, and takes a partner's tube instead
(section Scoring).


Crossbar and lanes
------------------

The crossbar is a registered broadcast bus with a write enable per lane. It has two register
stages, one beside the hit buffers and one in the middle of the die. Word A lands in the chosen
lane's candidate buffer at edge ``a+4`` and word B at edge ``a+5``. The road's crossing tag,
intercept, slope and sequence number travel with word A, and each pipeline stage carries the road
fields that its slot needs.

Slot ``s`` is selected in the cycle that starts at edge ``a+5+s``. The tubes, drift times and valid
bits of the four slots of the partner layer (``l XOR 1``) are latched when slot ``4l`` is selected.
Word A of the lane's next road may therefore land at the edge that starts slot 31 of the current
road, because slots 30 and 31 are in word B.

Each lane has one clock gate on ``clk_core``, whose enable is high while any of these holds:

- the synchronized core reset is low,
- the crossbar writes word A or word B into the lane,
- the register file enables the lane's table RAM,
- the candidate buffer waits for word B or selects slots,
- a live slot is in the select stage or in a later stage up to insertion,
- the lane hands its record to the list writer.

The gate's latch takes the enable while ``clk`` is low, so the lane clock pulses at a core edge if
and only if the enable is high in the cycle that ends at that edge. In ``func`` mode every lane
clock therefore pulses at the edges in the table below and at no other. An edge given by two rows
pulses once.

.. list-table::
   :header-rows: 1
   :widths: 46 32 22

   * - Event
     - Lane clock pulses at
     - Edges
   * - road accepted by the lane at edge ``a``
     - ``a+4`` to ``a+47``
     - 44
   * - table read or write of the lane, or broadcast write, carried out at edge ``x``
     - ``x+1``
     - 1
   * - core reset, pin sampled low first at ``e`` and high again at ``f``
     - ``e+2`` to ``R`` = ``f+1``, in every lane
     - ``f-e``

A road's edges are those at which word A (``a+4``) and word B (``a+5``) land, the 32 edges at which
the select stage takes slots 0 to 31 (``a+6`` to ``a+37``), the nine at which slot 31 passes the
later stages (``a+38`` to ``a+46``), and ``a+47``, at which the hand-over ends. They do not depend on
how many candidates are valid. The lane's next road is accepted at ``a+32`` at the earliest (section
Road acceptance). Two roads of one lane accepted ``g`` edges apart keep its clock running without a
break when ``g`` is at most 44, and leave ``g-44`` still edges between them otherwise.

A table access is carried out at the core edge ``x`` after its address handshake, which is not a
control edge (section Register map), and the RAM of each lane that it reaches is clocked once, at
the control edge ``x+1``. For a write, ``axi_bvalid`` rises at that edge. For a read, the register
file takes the RAM's output at ``x+2``, an edge at which the lane clock is still, so the output
holds, and ``axi_rvalid`` rises at ``x+3``. A broadcast write runs every lane's clock at ``x+1``.
An access answered with SLVERR runs no lane clock, except a table read carried out at edge ``e`` or
``e+1`` of a core reset (section Resets), which the reset ends with SLVERR after its RAM access. An
access of any other register runs no lane clock either. Table accesses are guarded, so they never
meet the edges of a road.

The core reset forces every lane clock on at the edges at which the lanes' flip-flops are reset,
``e+2`` to ``R`` (section Resets), that is at every edge ``n`` for which the pin was sampled low at
``n-2``. The reset flushes the dispatcher, the crossbar and the lanes, so no road edge is left after
``e+1``. A road in a lane runs its clock up to ``e+1``, the reset's edges follow, and after ``R``
every lane is still until its next road or table access. The earliest of these is a table access
whose address handshake is at ``R+2`` (*Potes-HSEL interface*, section Resets), so every lane clock
is still at ``R+1`` to ``R+3``.

The lane clock check (``make check-lane-clocks``) compares every lane clock with these rules at
every core edge, on the RTL and on the synthesized and routed netlists.


Scoring
-------

The scoring parameters are core-domain registers.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Register
     - Width
     - Unit
   * - ``Z[l]``
     - 10, unsigned
     - height of layer ``l`` in sixteenths of a tube
   * - ``OFFSET[l]``
     - 8, signed
     - tube offset of layer ``l`` in sixteenths of a tube
   * - ``SPEED``
     - 10, unsigned
     - TDC counts per sixteenth of a tube, with 2 fraction bits
   * - ``MAX_DRIFT``
     - 10, unsigned
     - TDC counts
   * - ``WINDOW``
     - 10, unsigned
     - TDC counts
   * - ``BONUS``
     - 9, unsigned
     - score units

A valid candidate hit with layer ``l``, tube ``t`` and drift time ``D``, of a road with intercept
``I`` and slope ``S``, is scored as follows.

1. ``p = S * Z[l]`` is a signed 12-bit by unsigned 10-bit product (23 bits, signed).
   ``e = floor(p / 1024)``, an arithmetic shift right by 10, and ``x = I + e`` (signed, 18 bits).
2. ``ref = 16*t + 8 + OFFSET[l]`` (signed) and ``d = abs(x - ref)``. A hit with ``d`` of 128 or
   more is not a candidate (section Fetch and candidate validity), so ``d`` is at most 127 for
   every hit scored.
3. ``q = d * SPEED`` (17 bits) and ``expected = min(floor(q / 4), 2047)`` (11 bits).
4. ``r = D - expected``, saturated to -128 to 127, and ``bin = (r + 128) >> 1`` (0 to 127).
5. The lane's table word at address {``l`` [2:0], ``bin`` [6:2]} is read, and the likelihood
   ``ll`` is its byte ``bin`` [1:0], where byte ``k`` is bits [8k+7 : 8k].
6. The bonus applies if some valid partner candidate (the four slots of layer ``l XOR 1`` of the
   same road) with tube ``tp`` and drift time ``Dp`` has ``abs(t - tp) < 8`` and
   ``abs(D + Dp - MAX_DRIFT) <= WINDOW``, the sum computed as 12-bit signed values without
   saturation. A partner counts by its fetch validity, whatever its own distance from the road.
   The score is ``min(ll + BONUS, 511)`` if the bonus applies and ``ll`` otherwise.

The tube condition keeps a partner hit 16 tubes away, which shares the bucket, from giving a
bonus to a hit near the road.

The expected drift time is carried at 11 bits and saturated at 2047. Since ``D`` is at most 1023
and the residual saturates at -128, any saturation value of 1151 (1023 + 128) or more leaves the
saturated residual exact. A saturation at the 10-bit 1023 does not. With a speed of 125 counts per
sixteenth (register value 500), a road through the centre of tube 5 and a pileup hit in tube 7
with drift time 1000 give ``d`` = 32 and an expected 4000. Saturated at 1023 the residual would be
-23 (bin 52, near the centre bin 64), while the correct residual of -3000 saturates to -128
(bin 0).

The lane pipeline has these stages.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Stage
     - Cycles
     - Work
   * - select
     - 1
     - slot ``s`` from the candidate buffer, with the latched partner tubes, drift times and valid
       bits, and the partner condition
   * - extrapolate
     - 2
     - ``p``, ``e`` and ``x``
   * - distance
     - 1
     - ``ref``, ``d``, and the slot's valid bit cleared if ``d`` is 128 or more
   * - drift
     - 2
     - ``q`` and ``expected``
   * - residual
     - 1
     - ``r``, ``bin`` and the table address
   * - table read
     - 1
     - one read of the lane's fakeram7_256x32
   * - score
     - 1
     - byte select, bonus and saturation
   * - insert
     - 1
     - top-8 insertion

The two multipliers (12 by 10 and 7 by 10 bits) may use any structure that gives the exact
product. Radix-4 Booth recoding halves the partial products, and a Wallace tree reduces them in
logarithmic depth (*Very-Large-Scale Integration (VLSI) Implementation and Performance Comparison
of Multiplier Topologies for Fixed- and Floating-Point Numbers*, Applied Sciences 15(9), 2025,
sections 3.2 and 3.3).


Insertion
---------

Each lane's insertion unit holds eight entries sorted by score, best first, each with a valid bit.
It starts empty for each road and takes one candidate per cycle.

- An invalid candidate changes nothing.
- ``m`` is the valid entry with the same layer and tube as the new hit, if there is one. At most
  one such entry exists.
- If ``m`` exists and its score is at least the new score, the new hit is dropped.
- Otherwise ``rank`` is the number of valid entries whose score is at least the new score. The new
  hit is inserted at ``rank``, the entries from ``rank`` down to ``m`` (or to the last entry if
  there is no ``m``) move down one place, and ``m`` (or the last entry) falls out.

An entry with an equal score therefore stays ahead of the new hit, because it came from an earlier
slot. The compare with all eight entries, the tube match and the shift take one cycle by
architecture, and the loop carries no timing exception.


List banks and fitter port
--------------------------

After the insertion of slot 31, in the cycle that starts at edge ``a+46``, the lane hands its
record to the list writer. The writer puts beat 0 into bank 0 and beat 1 into bank 1, two
single-port fakeram_256x128, at the road's slot. A write has priority over a read of the same bank
in the same cycle. The reader reads the oldest record that is written and not yet sent, beat 0
then beat 1, into a skid buffer that holds ``fit_valid``, ``fit_last`` and ``fit_data`` while
``fit_ready`` is low. ``fit_valid`` comes from a flip-flop, gated only by the core reset. A slot is
freed when its beat 1 is taken.

``STATUS`` bit 0 (busy) is set from a road's acceptance edge until its record is written into the
banks. Busy rises at the acceptance edge a and falls at a+48, the edge of the bank write, unless
another road is in flight. The outstanding count in ``STATUS`` takes a road in at the edge after
its acceptance edge and lets it go at the edge at which its beat 1 is taken, so a read carried out
at a+1 shows busy without that road in the count.


Latency
-------

The latency ``L`` is defined without contention, that is with ``fit_ready`` high and no earlier
record waiting at the port. Beat 0 of a road accepted at edge ``a`` is then valid at the port in
the cycle that starts at edge ``a+L``, and a ready fitter takes it at edge ``a+L+1``. ``L`` is 50
by design and the specification's limit is 52. The same ``L`` holds for each road of a burst,
since acceptances are at least three cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - Step
     - Cycles
     - Ends at edge
   * - road register and buffer address
     - 1
     - ``a+1``
   * - buffer reads of words A and B
     - 2
     - ``a+3``
   * - crossbar, two register stages
     - 2
     - ``a+5``
   * - slots 0 to 31 enter the lane
     - 32
     - ``a+37``
   * - lane pipeline after select
     - 9
     - ``a+46``
   * - hand-over, bank write, bank read and output register
     - 4
     - ``a+50``

The testbench reports the lane count (``lanes``), the sustained cycles per accepted road with the
fitter always ready (``road_interval_cycles``), and the worst ``L`` over isolated roads and bursts
(``road_latency_cycles``). The product of interval and lanes must not exceed 32. The bench check of
the first whole sign-off reported an interval of 3.2 cycles and an ``L`` of 50 at ten lanes
(run record *First whole sign-off*).


Register map
------------

The control port is an AXI4-Lite slave with 32-bit data and 16-bit byte addresses on ``clk_ctrl``.
The slave is in the control domain. The registers, counters and table access logic are in the core
domain, which uses them, and each access is handed across with a one-bit toggle tag. The core
takes a request and changes its response only at core edges that are not control edges (section
Clocking), so each side samples the other's flip-flops only while they hold still. Parameter
writes, ``LANE_MASK`` writes and table accesses are guarded: they are carried out only while
``ENABLE`` is 0 and the block is not busy, so no road is scored with a value that changes under
it. Access rules, bit fields and reset values are listed in *Potes-HSEL interface*, section
Registers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Address
     - Register
     - Use
   * - 0x0000
     - ``LANES``
     - lane count built
   * - 0x0004
     - ``ENABLE``
     - road acceptance on
   * - 0x0008
     - ``LANE_MASK``
     - lanes that take roads
   * - 0x000C
     - ``STATUS``
     - busy, masked flag and outstanding roads
   * - 0x0010
     - ``ROADS_ACCEPTED``
     - road handshakes
   * - 0x0014
     - ``LISTS_SENT``
     - beat 1 handshakes
   * - 0x0018
     - ``HITS_STORED``
     - hits written into the buffers
   * - 0x001C
     - ``HITS_DROPPED``
     - valid hits dropped
   * - 0x0020
     - ``MAX_DRIFT``
     - target of the drift-time sum
   * - 0x0024
     - ``WINDOW``
     - tolerance of the drift-time sum
   * - 0x0028
     - ``BONUS``
     - score added for a matching pair
   * - 0x002C
     - ``SPEED``
     - drift speed
   * - 0x0030
     - ``LAYER_MASK``
     - layers whose hits are stored
   * - 0x0034
     - ``HITS_MASKED``
     - valid hits of masked layers
   * - 0x0040 + 4l
     - ``Z[l]``
     - layer height
   * - 0x0060 + 4l
     - ``OFFSET[l]``
     - layer offset
   * - 0x1000 + 0x400i + 4j
     - table of lane ``i``, word ``j``
     - likelihoods of layer ``j`` [7:5], bins 4 ``j`` [4:0] to 4 ``j`` [4:0] + 3
   * - 0x4000 + 4j
     - all tables, word ``j``
     - write to word ``j`` of each lane's table

A read that is carried out at core edge ``r`` returns the values that the registers hold in the
cycle that ends at edge ``r``, so it shows a change made at edge ``r-1`` but not one made at ``r``. A
write that is carried out at core edge ``x`` gives its register the new value at edge ``x``. Each
access is carried out at a core edge that is not a control edge, after its address handshake and
before its response is taken. The slave serves one access at a time, so the next address handshake
is at the control edge after that response at the earliest. If an access is carried out at edge
``x`` and its response is taken at control edge ``B``, then ``x`` is ``B-1`` or earlier, the next
handshake is at ``B+2`` or later and the next access is carried out at ``B+3`` or later. An access
issued after the response of an earlier one is therefore carried out at least four core edges after
it. A second write issued at once on the write channel waits for the first response in the same
way. A read presented together with a write is not ordered behind it, because the kind that was not
served last goes first (*Potes-HSEL interface*, section Control port).


Resets
------

There are two asynchronous, active-low resets. Each pin passes through a two-flop synchronizer
whose flip-flops have no reset. The first flip-flop samples the pin at every rising edge of its
domain's clock and the second samples the first, so the pin reaches only the first flip-flop's D
input. The synchronized reset is the second flip-flop's output, and in test mode it is the pin
itself. All other flip-flops are reset synchronously from the synchronized reset, and flip-flops
that need no reset (data paths, memory address and data registers, request address and data) have
none.

Assertion and release take the same two edges. If the pin is sampled low at edge ``e``, the
synchronized reset falls just after edge ``e+1``, and the domain's flip-flops are reset at edge
``e+2`` and at every later edge while it stays low. If the pin is sampled high at edge ``f``, the
synchronized reset rises just after edge ``f+1``, the last edge at which the flip-flops are reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset (``rst_n``)
     - Control reset (``ctrl_rst_n``)
   * - synchronized on
     - ``clk_core``
     - ``clk_ctrl``
   * - resets
     - newest tag, known flag and fill bits, dispatcher and round robin, sequence number, lanes,
       list writer and reader, outstanding count, counters, masked flag, ``ENABLE``,
       ``LANE_MASK``, ``LAYER_MASK`` and the scoring parameters
     - the AXI slave
   * - keeps
     - hit buffer, table and bank contents, the AXI slave
     - the whole core, whose road, hit and fitter traffic goes on
   * - outputs held low
     - ``road_ready``, ``fit_valid``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
   * - control accesses
     - answered with SLVERR, and an access outstanding in the core is ended with SLVERR
     - an unanswered access is abandoned, and the core drops its late response

Scan flip-flops have no asynchronous reset, so a reset acts only at clock edges. These rules make
that safe.

- The outputs that accept or offer a transfer are ANDed with the synchronized reset of their
  domain. They fall just after edge ``e+1`` and change only at edges of their own clock. A
  transfer that completes at the port at edge ``e+1`` or earlier completes normally, and the reset
  then flushes it with the rest of the domain's state.
- Every other use of a reset by running logic starts from a register output. The lane clock-gate
  enables are forced on while the synchronized core reset is low, so gated logic sees the reset
  edges.
- The AXI slave sees the core reset through ``core_running``, a core-clock register that samples
  the synchronized core reset at each core edge at which ``phase_q`` is 1. These are the core edges
  that are not control edges (section Clocking), so ``core_running`` never changes at an edge at
  which the slave samples it. The slave uses it to end an access outstanding in the core with
  SLVERR and to answer SLVERR while the core is in reset. The core's response flip-flops are
  likewise reset only at those edges.
- A reset pulse lasts at least four cycles of its domain's clock (3.81 ns for the core and 7.62 ns
  for the control domain), so that all registers see it.

Neither reset touches the phase register or the control clock gate.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Mode
     - Held
     - Clocks
     - Use
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0
     - ``clk_core`` 0.952 ns, ``clk_ctrl`` 1.904 ns
     - normal operation
   * - ``shift``
     - ``scan_en`` 1, ``test_mode`` 1
     - ``clk_core`` 10 ns, ``clk_ctrl`` equal to it
     - scan shift at 100 MHz
   * - ``test``
     - ``scan_en`` 0, ``test_mode`` 1
     - as in ``func`` or ``shift``
     - scan capture, each synchronized reset taken from its pin

All clock gates take ``scan_en`` on their test enable, so all gated clocks run during shift and
``clk_ctrl`` equals ``clk_core``.

In ``test`` mode the reset synchronizers are bypassed, so that a tester sets and clears each domain's
reset straight from its pin between shifts. The mode has no constraints of its own, because its
paths are those of ``func``, at the functional clocks or the slower test clock, apart from the
reset pins, which the tester holds steady around each capture edge. The testbench runs it once at the functional clocks
to check that each pin resets its domain at the next edge.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 16 16

   * - Clock
     - Source
     - Period
     - Insertion limit
     - Skew limit
   * - ``clk_core``
     - port ``clk`` at the southwest corner
     - 0.952 ns
     - 380 ps
     - 60 ps
   * - ``clk_ctrl``
     - clock gate on ``clk`` behind the first root buffer
     - 1.904 ns
     - 450 ps
     - 60 ps

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The clocks are synchronous,
every path between them is timed, and no data synchronizer sits between them.

The processor divides the same spine clock for its control side and sends the phase on
``ctrl_phase``, a core-clock input that is high in the core cycle before each processor control
edge. A flip-flop without reset (``phase_q``) samples it on each core edge, and the gate's enable
is the inverse of ``phase_q``. The gate then passes the core edges that are the processor's control
edges. With processor control edges at core edges E0, E2 and E4:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Core cycle
     - E0 to E1
     - E1 to E2
     - E2 to E3
     - E3 to E4
   * - ``ctrl_phase``
     - 0
     - 1
     - 0
     - 1
   * - ``phase_q``
     - 1
     - 0
     - 1
     - 0
   * - gate enable
     - 0
     - 1
     - 0
     - 1
   * - ``clk_ctrl`` rises at the end
     - no (E1)
     - yes (E2)
     - no (E3)
     - yes (E4)

Driving the enable from ``phase_q`` directly would put ``clk_ctrl`` on E1 and E3, one core cycle
(952 ps) away from the processor's edges. ``clk_ctrl`` is high for half a core cycle (476 ps) and
low for 1,428 ps. ``ctrl_phase`` must alternate from one core cycle to the next, because held high
it stops ``clk_ctrl`` and held low it lets ``clk_ctrl`` run at the core rate, for which the control
logic is not timed.

A path between a control flip-flop and a core flip-flop must not depend on the depth of the two
clock paths. At a control edge both domains clock, and whether a flip-flop of one domain captures
the old or the new value of the other then rests on which clock arrives first. Static timing
settles this for the layout, but a zero-delay simulation of a routed netlist decides it by the
number of cells in each clock path. Every crossing is therefore confined to the core edges at which
``phase_q`` is 1, which are not control edges. The control flip-flops change only at control edges,
so the core takes their outputs only at those other edges, and the core flip-flops that the slave
samples change only at those edges too, their reset included.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signals
     - Direction
     - Handling
   * - ``request_valid``, ``request_tag``, ``request_write``, ``request_address``,
       ``request_write_data``
     - slave to core
     - Every load of a core flip-flop that depends on them is qualified by ``phase_q``.
   * - ``response_valid``, ``response_tag``, ``response_error``, ``response_read_data``
     - core to slave
     - Change only at core edges at which ``phase_q`` is 1, reset included.
   * - ``core_running``
     - core to slave
     - Samples the synchronized core reset only at core edges at which ``phase_q`` is 1.
   * - control clock gate enable
     - core to gate
     - Not a crossing. ``phase_q`` and the gate's latch are both on ``clk_core``, and the path is
       timed as a clock gating check.

The synchronized control reset reaches only the slave and the AND gates of the AXI outputs, and no
core flip-flop, so it needs no rule of its own.


Size and floorplan
------------------

The macro area follows from the LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 10 18

   * - Use
     - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - hit buffer
     - fakeregfile_128x64
     - 8.36 x 33.60
     - 8
     - 2,247
   * - likelihood table
     - fakeram7_256x32
     - 8.36 x 42.00
     - 10
     - 3,511
   * - list bank
     - fakeram_256x128
     - 16.72 x 84.00
     - 2
     - 2,809
   * - total
     -
     -
     - 20
     - 8,567

``LANES`` is chosen to come nearest the 80,000 cells planned. The first synthesis gave 63,807 cells
at eight lanes and 75,512 at ten (run record *Lane count from the first synthesis*), so the top's default is 10.

The outline is fixed from the synthesis of the RTL frozen at commit 249b215 (run record *RTL freeze*), with each flip-flop counted at the area of its scan flip-flop, and the standard cells
then take 13,336 um2. At 62% utilization (cells and macros over the core area) the core needs
(13,336 + 8,567) / 0.62 = 35,327 um2. At 3:2, rounded up to whole sites (0.054 um) and rows
(0.27 um), the core is 230.20 x 153.63 um, or 35,366 um2. A margin of 1.08 um on each side gives a
die of 232.36 x 155.79 um (36,200 um2, run record *First whole sign-off*). The standard cells fill 50% of
the core area beside the macros.

The floorplan follows the data flow from west to east. The core width divides as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Region
     - Width (um)
     - Contents
   * - west strip
     - 16.20
     - road and hit port registers between the west pins and the hit buffer wall
   * - hit buffer wall
     - 46.96
     - two columns of four hit buffers (8.36 um each) facing each other across a 30.24 um channel
   * - lane array
     - 117.40
     - lanes 0 to 4 in a north row and 5 to 9 in a south row, each a column 22.62 um wide, between
       macro halos of 2.16 um
   * - east region
     - 49.64
     - the two list banks (33.44 um back to back), the list writer and reader, and a 16.20 um strip
       of fitter port registers

The west strip must be at least 14 um wide because rows narrower than that beside a macro get no
tap cells. A buffer column is 4 x 33.60 = 134.4 um tall, leaving 19.23 um of the 153.63 um core
height, half above and half below. The buffers' pins (M4, on one edge) face the channel, so the
west column is mirrored. The channel holds the hit writer with its fill bits, the dispatcher and
the first crossbar stage. At 20 um it would have 20 x 134.4 = 2,690 um2 for 3,264 flip-flops
(2,048 fill bits, 640 state bits and 576 crossbar flops, 1,190 um2 as scan flip-flops) and about
340 um2 of hold buffers for the 1,152 macro inputs. That is 57% before any logic and about 75%
(2,020 um2) at synthesis, between two walls of 840 pins. At 30.24 um the same 2,020 um2 fill 50% of
4,064 um2, and the first placement put the channel at 45.7% (run record *First placement on the designed floorplan*, eight
lanes). Nets from the west strip cross the west column on M5 to M7, since the macros block only M1
to M4.

Each lane's table stands at the die edge at the end of its column, with its pins facing the lane's
logic, and each insertion unit is kept compact in the middle of its lane. In the east region the
banks abut back to back in the middle of the east side (84 um of the 153.63 um core height). Bank 0
faces west toward the lanes and bank 1, mirrored, faces east toward the fitter port registers. The
list writer and reader fill the 34.8 um above and below the banks, and the bus that crosses a bank
runs over it on M5 to M7. The control slave and registers are in the south, near the AXI pins and
the clock root.

Signals use M1 to M7, and M8 and M9 carry the power grid. The pins sit on these edges.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Edge
     - Ports
     - Pins
   * - southwest corner
     - ``clk``, ``ctrl_phase``, ``rst_n``
     - 3
   * - west
     - roads and hits
     - 195
   * - east
     - fitter
     - 131
   * - south
     - ``ctrl_rst_n``, the AXI4-Lite channels and the scan ports
     - 149


Timing budgets
--------------

The budgets below are for the 0.952 ns core period at SS with 5% derates on cells and nets, 30 ps
of setup uncertainty and the 60 ps skew limit taken in full. The kit's SDFHx1 (LVT) has about 80 ps
of clock-to-output and 25 ps of setup at SS. The three memories have a clock-to-output of 218 ps and
a setup of 50 ps in their Liberty. These views are typical only and are derated by 10% in sign-off,
so the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ps
     - Flop to flop
     - Memory output to flop
     - Flop to memory input
   * - period less uncertainty and skew
     - 862
     - 862
     - 862
   * - launch, derated
     - 84
     - 240
     - 84
   * - capture setup
     - 25
     - 25
     - 55
   * - left for logic and wire
     - 753
     - 597
     - 723
   * - usable logic delay after the 5% derate
     - 717
     - 569
     - 689

The table read into the score add is the longest memory-fed path, with 569 ps for the byte select,
the bonus add and the saturation. Paths between the two clocks are timed over one core period,
because the capturing edge can follow the launching one by a single core cycle, so they get the
flop-to-flop budget. This holds only if the control tree arrives within 60 ps of the core tree at
the registers that pass requests and responses. SLVT cells may be at most 35% of the cells, and LVT
is unrestricted.

The clock root is at the southwest pin. A trunk on M6 and M7, with wide spacing and LVT buffers,
carries the core clock to the middle of the die, and a balanced tree feeds the hit buffer wall, the
ten lane clock gates, the east region and the port registers. The farthest port registers, on the
east edge, are about 230 + 154 = 384 um of wire from the pin. The control clock gate sits next to
the root, and the control tree is balanced to the core tree's arrival. The first whole sign-off
gave 361 ps as the clocks' arrival at SS on both clocks and a skew of 26.5 ps
(run record *First whole sign-off*). Insertion delay is judged on the latest register and the latest
memory clock pin, not the mean: the project's clock check (``make check-clocks``) reads the latest
arrival at SS with the 5% late derate, and fails on either over the limit. On release 1.2's layout it gives 321.7 ps on ``clk_core`` at the latest register, under the
380 ps limit (run record *The masked flag as a metal-only change of release 1.1*).

In the same run setup was met with 29.4 ps of slack at the worst mode and corner. Hold missed by
4.3 ps at FF, in both modes, on a single path from the table write-data register to the write-data
input of lane 5's table. An ECO stage on the routed design now puts a delay cell in front of every
endpoint under its hold margin, and that path then read +28.1 ps (run record *Hold ECO on the routed design*).

Port budgets count from the mean clock arrival at the registers. What the budget outside the block
leaves inside covers the pin buffer, the wire between pin and register, the register's setup or
clock-to-output, and the register's offset from the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - roads, in and out
     - 952
     - 380
     - 542
   * - hits and ``ctrl_phase``, in
     - 952
     - 475
     - 447
   * - fitter, in and out
     - 952
     - 430
     - 492
   * - AXI4-Lite, in and out, on ``clk_ctrl``
     - 1,904
     - 950
     - 924
   * - scan, in and out, in shift mode
     - 10,000
     - 4,000
     - 5,970



Power grid and IR drop
----------------------

The grid has followpin rails on M1 and M2, M5 straps at a 1.08 um pitch over every memory that
take the macros' M4 supply pins, M7 straps over the hit buffers, and the main straps on M8 (2.0 um
wide at a 7.2 um pitch) and M9 (at a 10.8 um pitch). The static drop may be at most 3% of the
supply on each rail, 21 mV at the 0.7 V of the typical corner at which power is analysed.

The macros are taken at 1.5 mW per table, 2 mW per hit buffer and 4 mW per list bank, which gives
10 x 1.5 + 8 x 2 + 2 x 4 = 39 mW, or 1.1 W/mm2 over the 35,366 um2 core. The first whole sign-off
measured 114.5 mW for the workload, 3.2 W/mm2 over the core (run record *First whole sign-off*). The
macros account for 97.8 mW of it, because sign-off adds the figures above to the power that the
memories' Liberty already gives, so each hit buffer counts as 7.78 mW and the wall as 62 mW.

Each rail's bumps are 50 um apart, VSS offset from VDD by half a pitch in both directions, and
each bump feeds the grid at several points along the M9 straps of its net under its 16 um pad.
``scripts/power_sources.py`` writes these feed points for sign-off from the final DEF. The first
grid read 6.39% on VDD and 6.17% on VSS with these feed points, because each hit buffer's current
rose through one narrow M5 strap with no M7 strap above it. With the grid above, a routed trial
read 2.61% and 2.77% (run record *Static IR drop at the bump points*). These figures rest on the bump plan stated here,
since the slice's real bump map is not known, and on the memories' typical-only views.


Scan
----

Scan is full scan in 16 balanced chains. All flip-flops are on chains except the four of the two
reset synchronizers and the spare flip-flops. The flip-flops are replaced by scan flip-flops at the
floorplan, and the chains are stitched by location after the first global placement. Release 1.0
has chains of 1,321 to 1,322 flip-flops. The 1.1 ECO puts each new flip-flop into a chain ahead of
the nearest flip-flop of that chain, with as many in each chain as keeps the chains within one
flip-flop of each other, so one load takes 1,326 shift cycles, 13.26 us at 100 MHz. The scan ports
are in the RTL, with ``scan_out`` tied low until stitching. In test mode the internal resets come
straight from their pins. The kit's scan flip-flop has only an inverted output, so a chain may
invert its data, and the stitched netlist gives each chain's length and polarity.


1200 speed grade
----------------

The 1200 grade is the same block closed at 1.2 GHz on the core clock, and its release is 2.0. It
replaces release 1.2 in the slice without a change to the slice. Its function is the same
cycle for cycle, and so are its ports, pins, pin order, outline and ``LANES`` (10). Everything
inside the outline is laid out again: floorplan, macro places, power grid, placement, scan order,
clock tree, routing and spares. The level is ``hsel_1200``, built from the same RTL and top module
as ``hsel``, and the 1.05 GHz releases stay buildable from their own commits.

Targets
~~~~~~~

The targets of the 1.05 GHz block hold unless they are listed here. The setup and hold
uncertainty, the port budgets outside the block (in ps), the clock insertion and skew limits, the
SLVT share, the static drop, the scan mode and the road rate and latency in cycles are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Item
     - 1200 grade
   * - ``clk_core`` period at SS, 0.63 V, 100 C, 5% OCV
     - 0.833 ns
   * - ``clk_ctrl`` period, divided by two, synchronous
     - 1.666 ns
   * - mean clock arrival at each group of port registers
     - release 1.2's mean for the group, within 10 ps, at SS and at FF
   * - memory power for the IR analysis
     - 1.72 mW per table, 2.29 mW per hit buffer, 4.58 mW per list bank
   * - shortest reset pulse, four cycles of its clock
     - 3.34 ns for ``rst_n``, 6.67 ns for ``ctrl_rst_n``

A port of the grade behaves as in release 1.2 at every edge. A change of the RTL made for timing
is accepted only when a lockstep run of every testbench run, with the same seeds, gives the same
value on every output port at every edge with the RTL of release 1.2's commit and with the changed
RTL. The testbench alone cannot show this, because it bounds the latency rather than fixing it.
The insertion loop stays one cycle and carries no timing exception.

Timing budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets follow section Timing budgets, with the same launch, setup, derates, uncertainty and
full skew limit. Only the period is shorter, so each internal budget loses 119 ps before the
derate and 113 ps after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ps
     - Flop to flop
     - Memory output to flop
     - Flop to memory input
   * - period less uncertainty and skew
     - 743
     - 743
     - 743
   * - left for logic and wire
     - 634
     - 478
     - 604
   * - usable logic delay after the 5% derate
     - 604
     - 455
     - 575

The table read keeps 455 ps for the byte select, the bonus add and the saturation. Paths between
the clocks are still timed over one core period and get the flop-to-flop budget. Release 1.2 has
+30.1 ps of setup slack, on release 1.1's worst path (lane 8's ``max_drift[0]`` into
``near_partner[2]``), and +90.9 ps on its worst insertion loop, lane 7's (run records *The layer
mask as an ECO on release 1.0* and *The masked flag as a metal-only change of release 1.1*). At
0.833 ns the same paths would miss by 88.9 ps and 28.1 ps. The floorplan and the threshold
voltages below must recover at least that.

The budgets outside the block stay in picoseconds, because the neighbours' clock-to-output and
wire delays do not shrink with the block's period. What they leave inside therefore loses the
whole 119 ps, or 238 ps on ``clk_ctrl``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - roads, in and out
     - 833
     - 380
     - 423
   * - hits and ``ctrl_phase``, in
     - 833
     - 475
     - 328
   * - fitter, in and out
     - 833
     - 430
     - 373
   * - AXI4-Lite, in and out, on ``clk_ctrl``
     - 1,666
     - 950
     - 686

The scan ports keep their budget in shift mode. Every port budget counts from the block's own mean
clock arrival at its port registers. That reference moves with the clock tree, and sign-off judges
the ports against it, so the tree must also hold each group's mean where release 1.2 had it
(section Clock tree of the grade).

Threshold voltage
~~~~~~~~~~~~~~~~~

SLVT cells may be at most 35% of the cells, counted after every stage of the flow. Release 1.2
uses 2.62%. They are given to paths in this order, and to a class only where its placed paths
still miss:

1. the mean-timer compare of each lane's select stage, ``max_drift`` into ``near_partner``,
   release 1.2's worst path,
2. the insertion loops,
3. the stages of the two multipliers (extrapolate and drift),
4. the table read into the score stage.

The compare forms ``D + Dp - MAX_DRIFT`` for the selected hit against each of the four latched
partners. The term ``Dp - MAX_DRIFT`` can instead be formed when the partner hits are latched, so
that the select stage adds only ``D``. This adds no stage and gives the same result, because
``MAX_DRIFT`` is written only while no road is in a lane and the difference (-1,023 to 1,023) is
exact in 12 signed bits. It is an RTL change and needs the lockstep run above.

Floorplan
~~~~~~~~~

The data flow runs west to east as in release 1.2 (section Size and floorplan): the road and hit
pins and their port strip, the hit buffer wall, the lanes, the list banks, the fitter strip and the
east pins. The control port stays on the south edge and the clock pin at the southwest corner.
Each lane has one region beside its own table, the table stands inside the region, and the
insertion unit is placed in the middle of it. The second crossbar stage stays in the middle of the
die.

A region holds every cell of its lane, gates and repair buffers as well as registers. Most lane
gates join one netlist component that reaches every unit, so connectivity cannot assign them to a
lane, and fences that held only the insertion registers cost up to 126 ps on the insertion loop
(run record *Lane regions at placement*). Synthesis therefore keeps each lane's instance path in
the names of its cells.

Area is counted in free sites, as the placer counts density. A site is free when no macro, macro
halo (2.16 um), soft blockage in front of macro pins (3.24 um deep) or tap cell covers it. The core
has 20,110 um2 of free sites, which hold 15,080 um2 of cells at the density bound of 0.75. That is
13% more than the 13,333 um2 of the 1.05 GHz placement, of which the lanes took 10,642 um2 (same
run record). The whole block thus has room, but the room lies outside the lane array.

At 1.05 GHz a lane takes 1,064 um2 of cells at placement and needs 1,419 um2 of free sites at
0.75. Its region also covers its table (351 um2) and the table's halo and pin blockage (372 um2),
which makes 2,142 um2 a region and 21,423 um2 for the ten. Each 1% of growth at 0.833 ns adds
142 um2 to the ten regions. The growth is taken from the first synthesis at 0.833 ns, compared lane
by lane with the 1.05 GHz synthesis, and the regions are drawn from it.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Room for the lane regions
     - Area (um2)
   * - release 1.2's lane columns, 113.08 x 153.63 um between the wall's and the banks' halos
     - 17,372
   * - both port strips narrowed from 16.20 to 14 um and the channel from 30.24 to 26 um,
       8.64 um of width
     - 1,327
   * - above and below the list banks, outside their halos, 2 x 32.66 x 33.44 um
     - 2,184
   * - above and below the two hit buffer columns, outside their halos
     - 249
   * - total
     - 21,133

The port strips cannot be narrower than 14 um, which their tap cells need. A 26 um channel keeps
its logic (about 2,020 um2 at synthesis, section Size and floorplan) at 51% of its area along the
core height, as release 1.2's channel was at 50% along the wall. The east region gives no width,
since the two banks and the fitter strip fill it.

The room falls 290 um2 short of the regions at the 1.05 GHz lane size, before the list writer and
reader, which share the height beside the banks, and before the second crossbar stage and the
spares. With release 1.2's halos and pin blockages the regions therefore cannot all keep to 0.75.
The tables' halos and pin blockages take 3,723 um2, the largest term after the lanes' own cells,
and they are the lever that this arithmetic leaves. The floorplan is accepted when
the trial placement reports every region at or below about 0.75, each lane's cells inside its own
region, and no gcell over capacity after global route.

The list banks stay back to back in the middle of the east side, bank 0 facing the lanes and
bank 1 facing the fitter strip, and the hit buffer columns keep their pins toward the channel.
Scan is stitched again by location into 16 balanced chains, without long splices. The spare-cell
islands stand among each unit's own cells, at the cell nearest the unit's median.

The lanes stand in two rows of five between the wall's channel and the list banks, lanes 0 to 4
north of a 2.70 um middle row and lanes 5 to 9 south of it. Lanes 4 and 9 take the heights above
and below the list banks. Each table stands at its row's core edge inside its lane's region, with
its pins toward the lane, and the tables of lanes 1 and 2 (6 and 7) stand back to back. The middle
row holds the crossbar's second stage, and a 5.4 um band along bank 0's pin face holds the list
writer's record register. Each region is a fence for the cells of its lane. Coordinates are in um
from the die's lower left corner, as flow/hsel_1200/floorplan.tcl draws them.

.. list-table::
   :header-rows: 1
   :widths: 16 46 22 16

   * - Region
     - Boxes, x and y
     - Table's corner
     - Table pins
   * - lane 0
     - 57.80 to 87.23, 79.25 to 154.71
     - 59.95, 112.70
     - east
   * - lane 1
     - 87.23 to 114.64, 79.25 to 154.71
     - 106.29, 112.70
     - west
   * - lane 2
     - 114.64 to 141.97, 79.25 to 154.71
     - 114.65, 112.70
     - east
   * - lane 3
     - 141.97 to 170.31, 79.25 to 154.71
     - 161.97, 112.70
     - west
   * - lane 4
     - 170.31 to 173.04, 79.25 to 154.71, and 173.04 to 231.28, 119.89 to 154.71
     - 222.88, 112.70
     - west
   * - lane 5
     - 57.80 to 87.23, 1.08 to 76.55
     - 59.95, 1.08
     - east
   * - lane 6
     - 87.23 to 114.64, 1.08 to 76.55
     - 106.29, 1.08
     - west
   * - lane 7
     - 114.64 to 141.97, 1.08 to 76.55
     - 114.65, 1.08
     - east
   * - lane 8
     - 141.97 to 170.31, 1.08 to 76.55
     - 161.97, 1.08
     - west
   * - lane 9
     - 170.31 to 173.04, 1.08 to 76.55, and 173.04 to 231.28, 1.08 to 35.90
     - 222.88, 1.08
     - west
   * - crossbar, second stage
     - 57.80 to 173.04, 76.55 to 79.25
     -
     -
   * - list writer's band
     - 173.04 to 178.44, 35.90 to 119.89
     -
     -

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The IR analysis takes the memory power of the targets above, which is that of section Power grid
and IR drop scaled by 1.2 / 1.05 as dynamic power and rounded up (44.7 mW in all). The bump plan
stays as stated there.

Release 1.2 drew 116.6 mW in the workload, or 166.6 mA at the 0.7 V of the power analysis, and
read 2.57% on VDD and 2.76% on VSS (run record *The masked flag as a metal-only change of release
1.1*). Scaled by 1.2 / 1.05, the grade draws about 133.3 mW and 190.4 mA, 14% more, and release
1.2's grid would read 2.94% and 3.15%. This current is an estimate. It scales leakage with the
clock as well, and it leaves out the leakage of added SLVT cells and the buffers of a faster
netlist. To keep VSS within 3% the resistance from the bumps to the cells must fall by 5%, and by
12.5% to keep release 1.2's drop.

The M9 straps are the block's supply pins, on which the slice's pads land. They keep release
1.2's positions, widths and nets, and the analysis keeps release 1.2's feed points under the
bumps. The supply pin shapes of the grade's abstract must equal release 1.2's shape for shape, and
the abstract gives the M8 straps as pins too, so M8 keeps release 1.2's straps as well. The gain
therefore comes from M7 and below. In release 1.2 the M7 straps over the hit buffers took 3.0
points off VDD, and the M8 straps 0.74 points off VSS, while the straps added then cost 12 ps of
setup slack at routing because they take tracks (run record *Static IR drop at the bump points*).
The signal layers' capacity is therefore checked at global route after every change of the grid.

The worst drop is on VSS west of the wall, since the first VSS bumps stand 34.48 um from the west
edge and every hit buffer's current runs west to them below M9. The grade's grid has these
straps in place of release 1.2's below M8:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Release 1.2
     - 1200 grade
   * - M7
     - 0.544 um at 21.6 um, and at 4.32 um over the hit buffers
     - 0.544 um at 10.8 um, and at 4.32 um over the hit buffers
   * - M6
     - 0.288 um at 10.8 um
     - 0.288 um at 5.4 um, and at 4.32 um over the hit buffers
   * - M5
     - 0.12 um at 5.4 um, and at 1.08 um over the memories
     - unchanged

M6 carries the current sideways below M8, and over a hit buffer it gives the buffer's M5 straps a
tap every 4.32 um instead of two taps a net over the buffer's 33.6 um height. At 2.16 um over the
buffers the straps took a third of the M6 tracks on which the hit inputs cross the west column,
and those inputs became the block's worst paths.

Clock tree
~~~~~~~~~~

The clock root stays at the southwest pin, with the control clock gate next to it. The trunk on
M6 and M7 and the balanced tree are built again for the lane clock gates at their new places in
the regions. The insertion and skew limits of section Clocking hold on the latest register at SS
with the 5% late derate. Release 1.2 has 321.7 ps of insertion and 32.5 ps of skew on
``clk_core``.

The slice balanced its spine to release 1.2's arrivals at the port registers. If a group of them
is clocked later than in release 1.2, a neighbour that changes its data at its own edge loses hold
at the block's inputs by the difference, and the block's outputs reach the neighbour that much
late. Sign-off measures both against the block's own mean and sees neither. Each group's mean
clock arrival is therefore held to release 1.2's (section Targets of the grade), with the layout's
parasitics at each corner. A group holds the registers whose D input is fed from its ports
through combinational logic alone and the registers that drive its ports.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Group
     - Clock
     - Ports
   * - roads and hits
     - ``clk_core``
     - ``road_*`` and ``hit_*``
   * - phase
     - ``clk_core``
     - ``ctrl_phase``
   * - fitter
     - ``clk_core``
     - ``fit_*``
   * - control
     - ``clk_ctrl``
     - ``axi_*``

The reference means are measured in the same way on release 1.2's layout. The tree builder
balances the registers among themselves, and a group that then arrives early gets a stage of its
own, one buffer on each leaf net in front of its registers' clock pins. A stage stays only where
it makes the larger of the group's two misses, at SS and at FF, smaller, and at most two stages
are stacked. A late group cannot be corrected in this way, and is left to the check.

Hold
~~~~

Hold is repaired to a margin of 6 ps above the 8 ps hold uncertainty, and of 8 ps at memory
inputs. The margin covers what the flow's timing reads looser than sign-off's. On the release 1.1
layout, whose cells release 1.2 keeps, that difference was at most 5.07 ps over the 3,967 ends with
less than 20 ps of hold slack at FF, and at most 4.81 ps at a memory input (*Potes-HSEL integration
notes*, section Hold margin). The margin of 6 ps leaves 0.9 ps for the spread of a new layout. SLVT
cells on the setup paths also shorten the short paths through them, and can put more ends under
the margin than in release 1.2.

Compact outline
---------------

The compact outline is the 1.05 GHz block in a die of release 1.2's height and 15.6 um less width,
for a sector processor that needs each slice's block smaller. Its RTL, function, ports, clocks,
modes, constraint files and ``LANES`` (10) are those of the 1.05 GHz block, and its release is 3.0.
It is a derivative, not a drop-in replacement. The west edge and its pins stay where release 1.2
has them, so the slice's road and hit wiring is unchanged. The east edge stands 15.606 um further
west with its pins at release 1.2's heights, so the fitter wiring changes in length only. Everything
inside the outline is laid out again. The level is ``hsel_compact``, built under
``build/hsel_compact``.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Compact outline
   * - die, width x height (um)
     - 232.362 x 155.79
     - 216.756 x 155.79
   * - die area (um2)
     - 36,200
     - 33,768, at most 33,770
   * - core, inside a 1.08 um margin (um)
     - 230.202 x 153.63, 4,263 sites
     - 214.596 x 153.63, 3,974 sites
   * - core aspect
     - 1.498
     - 1.397
   * - starting utilization, scan netlist and macros over the core
     - 63.39%
     - 68.31%

The width is the largest whole number of sites whose die keeps to the area goal of 33,770 um2. The
core departs from the 3:2 shape at 62% starting utilization that section Size and floorplan sets.
The departure is deliberate, because the derivative exists to give area back, and the project's
outline and utilization checks judge this level against its own aspect of 1.397 and its own core.
A die narrower than 216.0 um would lose three VDD bumps (section Power grid of the compact), so the
width may not fall below it.

Synthesis keeps each lane's instance path in its cell names, as for the 1200 grade, so that each
lane's region can hold all of its cells. At 0.952 ns this gives 85,489 cells, as sign-off counts
them, against the 83,524 of release 1.2's flat netlist, with 12,407 um2 of cell area (13,953 um2
once the scan flops are swapped in) and about 1,076 um2 a lane.

Free sites
~~~~~~~~~~

Placement counts density in free sites: sites not under a macro, a macro halo, a pin face or a tap
cell. The 1200 grade's floorplan is the starting point. Its port strips (14 um), wall channel
(26 um) and paired tables cannot give more, and the east region keeps its 58.24 um for the banks
and the fitter strip, so the whole 15.606 um comes out of the lane columns, 2,347 um2 over the two
rows. With the grade's halos and faces the first floorplan on this core put lanes 0 to 3 at 0.80
of their free sites with the synthesized cells alone. The area comes back from the macro overheads
in and beside the lane rows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Overhead in or beside the lane rows
     - Grade (um)
     - Compact (um)
   * - halo of every memory
     - 2.16
     - 0.54
   * - table pin faces
     - 1.08
     - 0.54
   * - bank 0's halo and pin face, from the list writer's band
     - 5.40
     - 1.62
   * - list writer's band
     - 5.40
     - 4.32
   * - crossbar's middle row
     - 2.70
     - 3.24

Together they return about 1,940 um2, so the lane regions hold 15,281 um2 of free sites against the
grade's 15,753 um2.

Lanes 4 and 9 take the room above and below the banks, and their column to the middle row is as
wide as that room leaves them short, but never narrower than a halo. Columns 0 to 3 are sized so
that the larger lane of each, north or south, comes to one density. A lane grows by 2 to 6% from
synthesis to placement, and not evenly, so the columns take each lane's cell area at the first
placement on this core (``flow/hsel_compact/lane_areas.tsv``, written by ``scripts/lane_areas.py``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Region
     - Free sites, grade (um2)
     - Free sites, compact (um2)
     - Compact boxes, x (um)
   * - lanes 0 and 5
     - 1,536
     - 1,494
     - 57.80 to 83.69
   * - lanes 1 and 6
     - 1,549
     - 1,567
     - 83.69 to 109.99
   * - lanes 2 and 7
     - 1,544
     - 1,567
     - 109.99 to 136.26
   * - lanes 3 and 8
     - 1,619
     - 1,505
     - 136.26 to 161.76
   * - lanes 4 and 9
     - 1,628
     - 1,508
     - 161.76 to 162.30, and 162.30 to 215.68 beside the banks
   * - crossbar, second stage
     - 304
     - 336
     - 57.80 to 162.30, 76.28 to 79.52
   * - list writer's band
     - 451
     - 358
     - 162.30 to 166.62, 35.90 to 119.89

The north row spans 79.52 to 154.71 um and the south row 1.08 to 76.28 um. A floorplan is accepted
at its trial placement when every region is at or below 0.78, each lane's cells are inside its own
region, global route leaves no gcell over capacity, and the placed setup slack at SS is at least
+20 ps. The last bar holds only while placement predicts the routed result within 20 ps
(section Flow of the compact).

Halos and pin faces
~~~~~~~~~~~~~~~~~~~

No rule of the kit sets a macro halo or a pin face. The technology LEF and the DRC deck bound metal
spacing only, and the memories have no well or implant layers. The halo and face depths below are
therefore set by the spacing that the kit's rules require, by the memories' pin access, and by the
room that hold buffers need at the memory inputs.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Item
     - Depth (um)
     - Rule or reason
   * - halo of every memory, each side
     - 0.54
     - A row's M1 and M2 rails end at least 0.031 um from a memory's obstruction (M1 and M2
       end-of-line keep-out), and the grid's via pads keep 0.072 um from its M4 obstruction
       (the M4 spacing table, with obstructions counted at their width). Both fit in one site.
       Two rows keep the core grid's M5 straps, which stop at the halo, off the four M5 tracks
       within 0.23 um of the pin edge that the pins' vias take.
   * - pin face of a table
     - 0.54
     - 75 pins at 0.528 um. The routed grade uses about 0.43 um of vertical tracks in front of
       them, rounded up to two rows.
   * - pin face of bank 0
     - 1.08
     - 267 pins at 0.288 um, about 0.59 um of tracks, and room for the hold buffers of the write
       inputs beside the list writer's band.
   * - pin faces of bank 1 and the hit buffers
     - 3.24
     - Unchanged from the grade. They face the fitter strip and the 26 um channel, outside every
       lane, so their depth costs the lanes nothing.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Place
   * - west
     - 195
     - release 1.2's shapes
   * - east
     - 131
     - release 1.2's layer, width and y, on the east edge (15.606 um further west)
   * - south
     - 152
     - release 1.2's order. The 135 pins up to 120 um, with ``clk``, ``ctrl_phase``, ``rst_n``, the
       AXI4-Lite port and scan chains 0 to 7, keep release 1.2's places. The 17 beyond it
       (``test_mode`` and scan chains 8 to 15) close up toward the west by a factor of 0.8514,
       each moved by a whole multiple of 0.192 um (the M5 and M7 track pitches), so that the last
       stands about 7.3 um from the east edge, as in release 1.2.
   * - north
     - 0
     -

The project's pin check holds these against release 1.2's table of pins: the die height, the west
and east pins' layer, y and width, and the order along every edge.

Power grid
~~~~~~~~~~

The block draws about release 1.2's current, 167 mA, in 6.7% less area. The grid is the 1200
grade's over the new width: M1 and M2 rails, M5 straps of 0.12 um every 5.4 um and every 1.08 um
over the memories, M6 of 0.288 um every 5.4 um and every 4.32 um over the hit buffers, M7 of
0.544 um every 10.8 um (20 straps) and every 4.32 um over the hit buffers, M8 of 2.0 um every 7.2 um
and M9 of 1.6 um every 10.8 um. M8 and M9 are the block's supply pins, so their places are new
(*Potes-HSEL integration notes*, section Compact outline).

The bump plan is that of section Power grid and IR drop, 50 um between the bumps of each rail,
VSS offset by half a pitch in x and y, 16 um pads, centred on the die. On a die of 216.756 um it
places 15 VDD and 12 VSS bumps, as on release 1.2. At 215.946 um, one site narrower than
216.0 um, the same plan places 12 VDD bumps. The IR analysis takes its feed points from that
plan on the compact's M9 straps (``signoff/hsel_compact.power.toml``, written by ``make
power-sources LAYOUT=hsel_compact``).

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock root stays at the southwest pin, and the tree is built for the lane clock gates at their
new places within the insertion and skew limits of section Clocking. The compact is not drop-in,
so its port registers' clock arrivals carry no rule. They are given in the integration notes.

Scan is 16 balanced chains stitched by location on the timing placement, with no hop over 100 um.
Each chain's slice of the die is walked in six columns, up and down in turn, which halves the
chains' length against two columns. Design repair can leave a scan input at the end of a string of
buffers on its predecessor's output, so each scan input reached through buffers alone is put back
on the flop's output after the repair. Spare islands stand among each unit's cells at the cell
nearest the unit's median, with 0.5 to 1% of the cells.

Flow
~~~~

The level runs the grade's fenced scripts for every stage but its floorplan, with its own
settings. Placement reports two setup figures at SS: its own, and the one after the clock tree
stage's repair, run on a copy. A floorplan is judged by both. The slew limit of the library
(320 ps at SS) is repaired once more on the extracted wires in the ECO stage, 10% inside the
limit.

What the top changes
~~~~~~~~~~~~~~~~~~~~

The top must take the new outline and the east edge's place, the east pins at their old heights on
that edge, the 17 south pins beyond 120 um at their new places, the M8 and M9 supply pins over the
new width with the bumps that land on them, the port registers' clock arrivals, and the compact's
own views (LEF, Liberty, netlist, parasitics and constraints).
