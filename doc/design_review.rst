Potes-HSEL design review
========================

The plan was reviewed before design work by working concrete cases through it: sizes against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's hazards. Each fault below was shown with a failing case. R1 to R11 were found in the
first plan and S1 to S6 in the plan as revised after them. The fixes are part of *Potes-HSEL
specification*.

Testbench runs are named by their arguments (``test=NAME``, and ``seed=N`` for the random runs).
Every testbench run listed here passed at ``LANES`` = 10 in the bench check of the release 1.1
sign-off runs, at commit 89770cb (run record *The layer mask as an ECO on release 1.0*), which run the bench in the
Verilator build that sign-off uses. They passed in release 1.0's run too, at commit 1b4894b
(run record *Release 1.0*). runs/ records each flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At eight lanes, road N+8 lands its word A in lane 0 while slot 31 of road N still reads its
       partner hits of layer 6, which are in word A. The bonus is then taken against the next
       road's hits, and waiting one more cycle makes the lane period 33.
     - serious
     - The partner layer's drift times and valid bits are latched when the layer's first slot is
       selected. Word A of the next road lands at the select of slot 31, word B at the next road's
       slot 0.
     - ``test=workload``, with interval times lanes at 32, all lists equal to the model's, and
       mean-timer pairs in layers 6 and 7
   * - R2
     - Eight roads queued on an idle block, with the fitter ready, are accepted two cycles apart.
       Their lists are written two cycles apart, bank writes take priority, and reads get only
       every other cycle, so the latency climbs to 57 at eight lanes and 59 at ten.
     - serious
     - Acceptances at least three cycles apart. This costs no throughput, since 32/``LANES`` is at
       least 3.2, and gives each road of a burst a latency of 50.
     - ``test=latency``, whose burst worst case is part of ``road_latency_cycles``
   * - R3
     - A road for crossing c reads word {c, 5} of layer 3 at the edge at which the first layer-3
       hit of crossing c+16 is written into way 0. The fill bits from before the edge call way 0
       valid, and the buffer returns the new hit or an unknown word.
     - serious
     - A way written at the edge at which it is read is not a candidate for that read (narrowed
       to the written way by S3).
     - ``test=hit_store``, with a fetch meeting a write on one word for the road's crossing
       and for the one 16 later
   * - R4
     - A layer-6 hit of crossing 0x25 stays in slot 5 while layer 6 is silent. 256 crossings later
       a road for the new 0x25 finds the stored tag equal and takes the old hit.
     - serious
     - The hit writer keeps the newest crossing of all layers and clears each slot that the
       advancing window enters, in all layers. Hits more than 15 crossings behind it are dropped
       and counted. Validity rests on fill bits and the window, not on stored tags.
     - ``test=hit_store``, with one layer silent for more than 256 crossings and then a road for
       the wrapped tag
   * - R5
     - A gated divide-by-two starts from whatever edge its reset releases. In the phase opposite to
       the processor's control clock, an AXI input launched 950 ps before the processor's edge
       arrives 2 ps before the block's, and either reset would stop or re-phase the clock.
     - serious
     - The processor's phase enters on ``ctrl_phase``, a core-clock input at the southwest corner
       with a 475 ps budget. A flip-flop without reset samples it and drives the control clock
       gate, and neither reset touches either (corrected by S1).
     - Every run, since the testbench drives ``ctrl_phase`` from its own processor-side divider
       and checks each AXI transfer against those edges, and ``test=core_reset`` and
       ``test=ctrl_reset``
   * - R6
     - With synchronous resets only, ``rst_n`` falls 300 ps before an edge at which
       ``road_valid`` and ``road_ready`` are high. ``road_ready`` stays high at that edge, the road
       finder retires the road, and the block loses it. A lane whose clock gate closes at that
       edge sees only one reset edge.
     - serious
     - ``road_ready``, ``fit_valid`` and the slave's ready and valid outputs are ANDed with the
       synchronizer output, which falls with the pin. Lane clock-gate enables are forced on during
       the core reset, and a reset lasts at least four cycles of its clock.
     - ``test=core_reset``, ``test=ctrl_reset``
   * - R7
     - A table read is handed to the core and ``ctrl_rst_n`` pulses. The core's late response is
       paired with the next access, or the slave hangs. A core reset alone flushes the access and
       the slave waits for ever.
     - serious
     - Requests and responses carry a one-bit toggle tag. The slave ends an access outstanding in
       the core with SLVERR when the core reset asserts, and the core drops a response whose
       requester was reset.
     - ``test=core_reset``, ``test=ctrl_reset``, each with register and table accesses in flight
       and an access in the first cycle after the reset ends
   * - R8
     - The macros' 36 mW give 1.1 W/mm2 over the core, and the clocked flip-flops add about
       1 W/mm2. With one feed point per bump at a 50 um pitch, the 2.7% drop known for ASAP7 at
       1.6 W/mm2 scales to 3.4 to 5.1%, over the 3% limit.
     - serious
     - Each rail's bumps 50 um apart, each fed as several points along the M9 straps under its
       16 um pad (1.3% at 1.6 W/mm2), and a tighter M8 and M9 strap pitch over the hit buffer wall.
     - The sign-off configuration's power sources, judged by the IR check. The first whole run read
       5.3% with the grid fed over its top straps (run record *First whole sign-off*). With the bump
       points and a stronger grid over the wall it passes at 2.77% (run record *Whole sign-off passes*)
   * - R9
     - A 20 um channel (20 x 134 um) would hold 3,264 flip-flops (about 1,190 um2 as scan
       flip-flops) and about 340 um2 of hold buffers for the macro inputs. It is 57% full before
       any logic and about 75% after synthesis, between two walls of 840 pins.
     - serious
     - A channel of about 30 um, 50% full, with the width taken from the east region beside the
       list banks.
     - The first placement run (run record *First placement on the designed floorplan*): the channel was 45.7% full and
       global routing had no overflow
   * - R10
     - The crossbar carried only hits, so the road fields had no path to the lane. A per-lane road
       register written with the next road's word A would change under slots 29 to 31 of the
       previous road.
     - minor
     - The crossing tag, intercept, slope and sequence number travel with word A, and each
       pipeline stage carries the road fields that its slot needs.
     - ``test=workload``, with all roads different, against the model
   * - R11
     - The locked cell ceiling of 160,000 lets the size check pass up to 240,000 cells, while one
       ASAP7 level fits sign-off on the build machine only up to about 110,000.
     - minor
     - None in the lock, which guards against the swing that synthesis settings alone cause. A
       trial synthesis above about 110,000 cells lowers ``LANES`` instead.
     - The first synthesis (run record *Lane count from the first synthesis*): 63,807 cells at eight lanes and 75,512 at
       ten, so ``LANES`` is 10
   * - S1
     - Processor control edges are at core edges E0, E2 and E4, and ``ctrl_phase`` is high from E1
       to E2. The block's register samples that 1 at E2, the gate's enable is high from E2 to E3
       and the gate passes E3, so ``clk_ctrl`` rises on the odd edges, 952 ps from the
       processor's.
     - serious
     - The gate's enable is the inverse of the sampled phase, so the gate passes E2 and E4.
     - ``test=ctrl_reset``, which expects the first write after a control reset four core edges
       after the release as counted on the processor's control edges, and the phase check of every
       run
   * - S2
     - Maximum drift 1000 counts over half a tube (8 sixteenths) gives a speed of 125 counts per
       sixteenth (register value 500). For a road through the centre of tube 5 with offset 0, a
       pileup hit in tube 7 with drift 1000 has d = 32 and an expected 4000. Saturated at 1023,
       the residual is -23 (bin 52, near bin 64), where the true -3000 must give -128 (bin 0).
     - serious
     - The expected drift time is carried at 11 bits and saturated at 2047. Any value from 1151
       (1023 + 128) up keeps the saturated residual exact.
     - ``test=scoring``
   * - S3
     - Way 0 of a word holds H0, and a road reads the word at the edge at which H1 is written into
       way 1. A compare of the whole word rejects H0 as well, and a valid hit is lost.
     - serious
     - Only the way being written is rejected. The buffer must return the masked-off way correctly
       during a write to the same word, which the project's macro model does.
     - ``test=hit_store``
   * - S4
     - A core reset in mid-traffic sets the newest tag to 0 while the front end goes on at tag 140.
       Tags 128 to 240 are neither ahead of 0 nor within 15 behind it, so valid hits are dropped as
       stale for up to 113 crossings.
     - serious
     - A known flag, cleared by the core reset. While it is clear, the first valid hit (the lowest
       kept one in its beat) sets the newest tag.
     - ``test=core_reset``, ``test=hit_store``
   * - S5
     - The synchronizer flops were cleared by the pin, so the synchronized reset fell at once with
       it. ``road_ready`` and ``fit_valid``, or the AXI ready and valid outputs, then fell between
       edges, where a neighbour can sample them changing, and ``core_running``, a control-clock
       register, sampled the core reset as it fell at any time in the control cycle.
     - serious
     - Each pin reaches only the D input of its synchronizer's first flop, which has no
       asynchronous clear, so assertion takes two edges of the domain's clock like release.
       ``core_running`` is a core-clock register loaded only at core edges that are not control
       edges (*Potes-HSEL specification*, section Resets, of commit 3d93d49, and the RTL of commit
       545786f).
     - ``test=core_reset`` and ``test=ctrl_reset``, each with a reset pin falling and rising
       between edges in mid-traffic and an access outstanding in the other domain. A monitor in
       every run fails any output that changes other than at an edge of its own clock
   * - S6
     - Tubes 16 apart share a bucket, so a hit 16 tubes from the road was fetched as a valid
       candidate and scored. A partner hit 16 tubes from a hit near the road could give that hit
       a false bonus.
     - serious
     - A hit 128 sixteenths (eight tubes) or more from the road is not a candidate, and a partner
       counts only within seven tubes of the hit (*Potes-HSEL specification*, section Scoring, and
       the model, both of commit 3d93d49, and the RTL of commit 545786f).
     - ``test=scoring``, with hits at 16 tubes from the road in layer 0 and in its partner layer,
       and partners seven, eight and 16 tubes apart, against hand-worked lists

The other runs (``test=backpressure``, ``test=registers``, ``test=lane_mask``,
``test=random,seed=1`` and ``test=random,seed=2``) cover only R5 and S1, which every run checks.


Mutation survivors
------------------

Sign-off's mutants check draws mutants of the RTL, 30 over all modules and 20 in control logic,
and requires the bench to catch most of them. The default draw and the draw of ``--seed 2`` left
the survivors below. Each is kept in ``tests/cases/`` as a patch that applies it to a copy of the
RTL. ``make bench-mutant MUTANT=NAME`` runs the bench on that copy, ``make lane-clocks-mutant`` the
lane clock check and ``make lists-sent-mutant`` the ``LISTS_SENT`` carry check. The patches of the
survivors in the lanes name the lane of the draw by the lane's ``INDEX``.

``make check-mutant-kills`` runs each check named in the table on the true RTL, which must pass
them all, and then each survivor with the check that kills it, and reports each one caught or
not. A mutant is caught when a run of its check ends with BENCH FAIL.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Draw, number
     - Mutant
     - Outcome
     - Check that kills it
   * - seed 2, 10
     - Bit 10 of the low partial product of lane 6's drift multiplier stuck at 0
       (``mutant_lane6_partial_low_bit10_stuck0``)
     - killed
     - ``make bench``, ``test=scoring``
   * - seed 2, 19
     - Lane 7's latched valid bit of partner slot 0 (word A, way 0) stuck at 1
       (``mutant_lane7_partner_valid0_stuck1``)
     - killed
     - ``make bench``, ``test=scoring``
   * - seed 2, 27
     - Bit 1 of the tag of the hit writer's hit 0 inverted in its difference with hit 3, which
       orders them and judges hit 3 stale (``mutant_hit_writer_tag_bit1_inverted``)
     - killed
     - ``make bench``, ``test=hit_store``
   * - seed 2, 98
     - Lane 3's ``waiting`` flip-flop read inverted, by the clock gate and by its own hold
       (``mutant_lane3_waiting_inverted``)
     - killed
     - ``make check-lane-clocks``
   * - seed 2, 104
     - Lane 6's ``busy`` stuck at 1 in its clock gate's enable (``mutant_lane6_gate_busy_stuck1``)
     - killed
     - ``make check-lane-clocks``
   * - seed 2, 106
     - Bit 19 of the ``LISTS_SENT`` increment stuck at 0 (``mutant_lists_sent_bit19_stuck0``)
     - killed
     - ``make check-lists-sent``
   * - default, 108
     - Lane 9's live bit of pipeline stage 4 (``control[11]``) stuck at 1
       (``mutant_lane9_live4_stuck1``)
     - killed
     - ``make check-lane-clocks``
   * - default, 109
     - Reset value of lane 6's ``select_live`` at 1 (``mutant_lane6_select_live_reset1``)
     - killed
     - ``make check-lane-clocks``

Only the bench counts in sign-off's mutants check, so sign-off still reports these as survivors.
With the bench checks for numbers 10, 19 and 27, the mutants check of sign-off on the RTL of
release 1.2 (commit 0b7540a) catches 30 of 30 mutants over all modules in both draws (one more
proved equivalent in the default draw), and 18 of 20 (default) and 17 of 20 (``--seed 2``) in
control logic (``signoff run signoff/hsel.toml --only mutants``, with and without ``--seed 2``).

``test=scoring`` sends one road to each lane, with one hit in each layer at a distance set by the
layer's offset (5 to 127 sixteenths) and ``SPEED`` = 31, so that the eight products set every bit
of the low partial product (number 10). Each drift time equals its expected time, so every hit
scores 129 and the whole list is checked. For number 19, layer 1 fills both ways of words A and B
of a slot, and the crossing 16 later clears the slot and writes one layer-0 hit. The old hits stay
in the buffer and would each pair with it, so a partner slot taken as valid gives it the bonus
(355 in place of 255). ``test=hit_store`` puts, for each of the twelve ordered pairs of places in a
beat, the newest hit of the beat at one place and a hit 15 crossings behind it at the other, then
the same 16 behind. The newest tags have their low four bits clear in the first set and their low
five bits set in the second, so a wrong tag bit moves the older hit across the limit, and
``HITS_STORED`` and ``HITS_DROPPED`` are checked after each set (number 27).

``LISTS_SENT`` shows number 106 only after 524,288 lists, at least 1.68 million cycles at one road
every 3.2 cycles, and it has no write that could start it near the bit. The testbench of ``make
check-lists-sent`` therefore deposits 524,285 into the counter in the simulator between two idle
edges after the reset, sends five roads to empty hit buffers and reads ``LISTS_SENT`` over the
control port after the reset (0), after the deposit (524,285), below the carry (524,287) and above
it (524,290), each against its exact value, with ``ROADS_ACCEPTED`` at 5. It passes on the RTL, and
on the copy with number 106 the read above the carry returns 2. ``make signoff`` runs it among the
project's own checks.

The four clock-gate mutants change only when a lane's clock runs, which no port shows. The lane
clock check compares every lane's gated clock, edge by edge and with no allowance, with the
statement of *Potes-HSEL specification*, section Crossbar and lanes, over a run with roads, table
accesses and four core resets. It fails on numbers 98 (at 12 edges), 104 (982), 108 (980) and 109
(36), and passes on the RTL, the synthesized netlist and the routed netlist of release 1.2.1. Number
98 gives the lane one more edge after a road's end, after a table access and after a core reset,
which the check of release 1.2, with its allowance of 60 edges after a road and two after a reset,
did not see.

By reasoning on the RTL, none of the clock-gate mutants reaches a port. An idle lane's registers
reload from their own unchanged inputs or from the parameters, which are loaded again at every
edge of a road before a slot uses them, and the table RAM's output is taken only at the edge after
its read. The equivalence checker compares the table RAM at its pins. It answered NOT-EQUIVALENT
(exit 1) for numbers 98, 104, 108 and 109 at the lane's table RAM clock pin, since the RAM gets
clock edges while its chip enable is low, and for number 104 it found no run from power-up in which
the designs part. These checks were made with the former ``make equiv-mutant`` of commit ba476e1,
which synthesized the patched copy and proved its netlist against the true RTL as ``make equiv``
does, on the RTL of release 1.1 (commit 331dde2), whose lanes are the same, and for number 104 on
release 1.2's as well.

That target was removed, since no survivor could pass it. Its one equivalent case, number 3 of
the default draw (``mutant_lane3_occupied_waiting_stuck0``, lane 3's ``waiting`` stuck at 0 where
it keeps the clock gate open), which sign-off proves equivalent, was never decided. The mutant
differs from the RTL only in states that no reset reaches. ``waiting`` is set by word A and cleared
by word B, which the crossbar delivers at the next edge, so from a core reset on ``waiting`` equals
the crossbar's ``candidate_write_b`` of the lane, which the gate's enable already holds. From a
state with ``waiting`` set and no word B, the RTL clocks the lane's table RAM and the mutant does
not, and the checker compares the RAM at its pins. A proof therefore needs the reset and that
relation among the RTL's 21,745 register bits, of which the reset sets 5,454. The runs below were
made on the RTL of release 1.2 (commit bd3912b) with 3 or 4 threads, and tools/README.rst gives
their settings.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run on number 3
     - Result
   * - Netlist of the copy against the RTL, as ``make equiv`` does
     - INCONCLUSIVE (exit 2) after 851 s, no relation between the registers found. One compare
       point stayed open, lane 3's clock gate.
   * - The same, from a reset of both pins held for six edges
     - INCONCLUSIVE after 1,390 s, with the search's share of the 1,800 s used up
   * - The same, with the registers that no reset sets free to take any value after it
     - INCONCLUSIVE after 1,353 s
   * - At ``LANES`` = 4, as the first run, from a reset, and from a reset with the relation above
       given as a hint (``waiting`` equal to ``candidate_write_b[3]``, and the two write pipelines
       of the dispatcher and the crossbar equal stage by stage)
     - INCONCLUSIVE in each, after 706 s to 1,302 s. The checker could not show that the given
       relation holds at the next edge.
   * - Netlist of the copy against the copy's own RTL, as ``make equiv`` does
     - EQUIVALENT (exit 0) in 19 s, so the synthesis of the copy is not what stops the proof
   * - A model of ten registers with the same write pipeline, ``waiting`` flop and clock gate
     - EQUIVALENT in under a second from a reset, INCONCLUSIVE without one

The checker thus proves this kind of mutant from a reset on a small design and does not decide it
on the block within its budget, and the four mutants of the lane clock gates that it can judge
differ at the RAM's clock pin. A survivor of a lane's clock gate is judged by the lane clock check
instead. The patch of number 3 stays in ``tests/cases/`` with the others.

The lane's assertion that a table access never meets a busy lane reads ``busy``, which number 108
holds high, so it would fail in the simulator at a table access to lane 9 (not run). Sign-off's
mutants carry no assertions, and the patch drops it as well.


1200 speed grade
----------------

The plan of the 1.2 GHz drop-in grade was reviewed in the same way before any design work on it,
and each fault below was shown with a failing case. The fixes are part of *Potes-HSEL
specification*, section 1200 speed grade. Each check named below has been seen to fail on its bad
case, and the figures of the 1200 layout come from run record *1200 grade: closure to sign-off*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The slice balanced its spine to release 1.2's clock arrivals at the port registers (289 to
       322 ps at SS). A rebuilt tree within 380 ps of insertion and 60 ps of skew puts the hit
       registers 40 ps later. They then capture 40 ps later than the front end's timing assumes,
       so a front end that changes hit data at its own edge misses hold by that much plus the
       8 ps uncertainty, about 48 ps, and ``fit_data`` leaves 40 ps late, which cuts the fitter's
       430 ps to 390 ps. Sign-off times the ports from the block's own mean, which moves with the
       tree, and passes both.
     - serious
     - The mean clock arrival of each group of port registers (roads and hits, ``ctrl_phase``,
       fitter, and the AXI registers on ``clk_ctrl``) stays within 10 ps of release 1.2's mean for
       the group, at SS and at FF.
     - A project check of each group's mean on the 1200 layout against release 1.2's, which must
       fail on a layout with one group moved. ``make check-port-arrivals`` passes on release 1.2's
       layout against itself and fails on it with buffers before the hit registers' clock pins
       (+36.4 ps at SS). On the grade's layout of commit 8e9d3d7 every group is within 5.8 ps of
       release 1.2's mean at SS and at FF with sign-off's parasitics. The check runs in ``make
       signoff`` and, on the flow's extraction, in ``make ci``.
   * - G2
     - At 1.2 / 1.05 times the current, release 1.2's grid reads about 3.15% on VSS. Tightening
       the M9 straps to recover it moves the block's supply pins, on which the slice's 16 um pads
       land, so pad vias fall between straps or on the other net. Feed points written from the
       new straps would describe bumps that do not exist. Sign-off's frozen check does not compare
       supply pins.
     - serious
     - M9 keeps release 1.2's strap positions, widths and nets, and the feed points stay at
       release 1.2's bumps. The grid gains below M9, from the M8 pitch, M8 to M9 via arrays and
       local M5 or M7 straps.
     - A project check that compares the supply pin shapes of the 1200 abstract with release
       1.2's and must fail on a moved strap, and sign-off's IR check with release 1.2's feed
       points. ``make check-supply-pins`` (abstract) and ``check-supply-pins-def`` (M8 and M9 of a
       DEF) fail on a copy with one M9 strap moved, and the grade's placed DEF passes the second.
       Since the abstract gives the M8 straps as pins too, the grade keeps release 1.2's M8 as
       well. On the grade's layout of commit 8e9d3d7, ``check-supply-pins-def`` passes with the
       86 shapes equal, and sign-off's IR check reads 2.05% on VDD and 2.66% on VSS with release 1.2's feed points.
       ``check-supply-pins`` on the grade's abstract, which ``make handoff LAYOUT=hsel_1200``
       wrote, passes with the same 86 shapes.
   * - G3
     - A register added between a far lane and the list writer puts the first beat at cycle 51.
       The testbench bounds the latency at 52 cycles, follows whatever acceptances the block
       makes and reads the counters within brackets of one edge, so it passes. The fitter then
       gets every list a cycle later than from release 1.2, and only one cycle of the latency
       bound is left. Equivalence proves the netlist against the changed RTL alone.
     - serious
     - An RTL change is accepted only after a lockstep run of every testbench run, with the same
       seeds, on release 1.2's RTL and on the changed RTL, which compares every output port at
       every edge and fails on any difference. Both levels are built from one RTL, and if it
       changes, release 1.2 is judged against the RTL of its own release commit.
     - The lockstep comparison, which must fail on a copy of the RTL with one output register
       added. ``make lockstep`` passes on the present RTL against commit 5da7f1e, and ``make
       check-lockstep-cases`` shows it failing on a copy with a register on ``fit_data`` and on
       one with a register between the lanes and the list writer, which the testbench passes. No
       RTL change has been made for the grade.
   * - G4
     - Release 1.2's lane array, 117.40 um wide, has 14,525 um2 beside its tables. The 1.05 GHz
       lanes need 14,190 um2 at 0.75, which leaves 335 um2 for halos, the second crossbar stage,
       spares and taps, and 5% of growth needs 710 um2 more. The east region, two banks of
       16.72 um and a fitter strip of 16.20 um, has no width to give.
     - minor
     - The east region keeps its width. The lanes gain room from the channel (about 26 um), both
       port strips (14 um), the heights above and below the banks and the hit buffer columns, and
       tables set inside their lanes' regions. Lane growth is budgeted from the first synthesis at
       0.833 ns. Counted in free sites, with the tables' halos and pin blockages, this room is
       still about 290 um2 short at the 1.05 GHz lane size (*Potes-HSEL specification*, section
       1200 speed grade), so the fix alone does not close the finding.
     - The trial placement's report of each region's density and each lane's share of its cells
       inside its region. The trial placement of run J put the regions at 0.677 to 0.753 density
       with every lane cell inside its fenced region (run record *1200 grade: trial netlist,
       floorplan and trial placement*).
   * - G5
     - Release 1.2's worst path, ``max_drift`` into ``near_partner`` in lane 8, must gain about
       89 ps at 0.833 ns, and the insertion loops about 28 ps. The plan's SLVT order left that
       path out.
     - minor
     - The mean-timer compare comes first in the SLVT order. Its term can also be formed as
       partner drift less ``MAX_DRIFT`` when the partner hits are latched, which adds no stage.
     - The placed and signed-off path reports by class, the lane-internal class first. At the
       placement of run J the mean-timer compare is the worst lane-internal class at +16.3 ps.
       The grade's layout of commit 8e9d3d7 meets setup at SS with +24.7 ps, its worst path lane 4's mean-timer compare, in sign-off, with the
       insertion loops at +86.6 ps or more.

Compact outline
---------------

The plan of the compact outline, the 1.05 GHz block in a die 15.6 um narrower, was reviewed before
any design work on it, with the budgets and the limits worked through. Each finding below was shown
with a failing case. The fixes are part of *Potes-HSEL specification*, section Compact outline. The
trial figures come from run record *Compact outline: trial netlist, floorplan and trial
placements* and the layout's from run record *Release 3.0*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The grade's floorplan has already spent its strips, channel and paired tables, so the whole
       15.6 um cut falls on the lane columns, about 2,355 um2. At 1,064 um2 a lane the rows sit
       at 0.80, lanes 0 to 3 and 5 to 8 at 0.83 if lanes 4 and 9 keep the grade's 2.73 um column,
       and lane 4's column computes to -0.35 um, so the region script stops.
     - serious
     - The budget starts from the grade's regions. Halos and pin faces in and beside the lane rows
       are set to what the kit's spacing rules and pin access call for. Lanes 4 and 9 are sized
       from the room beside the banks, with a column never narrower than a halo. Every region must
       be at or below 0.78 at the trial placement.
     - The trial placement's region report, with each region's density and each lane's share of
       its cells inside its region, and global route. Trial 3 put the lanes at 0.717 to 0.751,
       every lane's cells 100% inside their region, and no gcell over capacity.
   * - C2
     - The 1.05 GHz synthesis is flat, and only 1,657 of a lane's 6,643 cells carry the lane's
       path. The placer keeps unnamed cells out of every region, so the table read and the score
       add land outside the lane. The fenced case of run record *Lane regions at placement* read
       -446 ps worst slack and -324 ps on the insertion loop.
     - serious
     - The compact synthesizes the same RTL at 0.952 ns with each lane's instance path kept, and
       takes its lane areas from that netlist and its first placement.
     - The count of each lane's cells inside its region at every trial placement (100.0%), sign-off's
       equivalence of the routed netlist with the RTL, and ``make equiv-final LAYOUT=hsel_compact``.
   * - C3
     - Accepting placed slack within 5% of the period admits -47.6 ps. With placement predicting
       the final stage within 20 ps, the final stage would end at -27.6 ps or worse, and sign-off
       fails it.
     - serious
     - Once placement is shown to predict within 20 ps, a floorplan needs +20 ps of placed setup
       slack at SS.
     - The table of placed, clock tree, global route and final slack for each build in the trial
       run record. Placement read 0.3 ps below the final stage in build 1 and 53 to 59 ps below it
       in builds 2 and 3, and never above it, so the bar of +20 ps stays on the safe side. The
       prediction within 20 ps holds for build 1 only.
   * - C4
     - The 2.70 um middle row over 99.64 um holds 269 um2, and its 592 candidate registers take
       216 um2 as scan flip-flops, 0.80 before their inverters. The acceptance judged the lane
       regions only.
     - minor
     - The row grows to 3.24 um, and the acceptance covers every region, the middle row and the
       list writer's band included.
     - The trial placement's region report: the middle row at 0.596 and the list writer's band at
       0.687 in trial 3.
   * - C5
     - The compact core is 1.397:1 and starts near 68.5%, against the requirements' 3:2 at 62%.
       The project's utilization check fails a core more than 1% off an aspect of 1.5, and the
       1.05 GHz block's outline goal (36,150 to 36,250 um2) would fail 33,768 um2.
     - minor
     - The specification states the departure and its reason. The compact's limits carry their own
       outline goal, at most 33,770 um2, in place of the block's, and the project's checks take the
       compact's own aspect, core and floorplan rules.
     - Sign-off's goals check on the compact. ``make check-utilization`` and ``make
       check-floorplan`` with ``LAYOUT=hsel_compact`` run in the level's folder with its settings,
       and ``make check-level-rules-cases`` shows both failing on the grade's layout (aspect 1.498
       for 1.397, release 1.2's core, the 2.70 um middle row and the 5.40 um band).
