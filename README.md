# Potes-HSEL

Potes-HSEL is the drift-tube hit selector of one of the twelve sector slices of a muon trigger
processor. It stores the front end's hits by layer and crossing, gathers 32 candidate hits for
every road from the road finder, scores each one against the road in one of ten pipelined lanes,
and sends the eight best, ranked, to the track fitter. It is a flat ASAP7 block at SS, 0.63 V, 100 C with 20 SRAM macros at `LANES` = 10, built from one
RTL on three lines: the 1.05 GHz line (releases 1.0 to 1.2.1), the 1200 grade at 1.2 GHz
(release 2.0), a drop-in replacement with the same ports, pins, pin order and outline, and the
compact outline (release 3.0), the 1.05 GHz block in a die 6.7% smaller.

![compact outline, final layout](runs/hsel_compact-layout.png)

**The working tree lays the 1200 grade and the compact outline out again and times scan shift
with every clock gate passing the clock** ([run record "Shift constraints, hold ECO margin and
clock checks"](runs/026-constraints-and-checks.rst)). The timing ECO of the fenced levels repairs
hold to 6 ps, as the specification states, which added one delay cell to the grade's layout (final
DEF `b76bab2dff44...`) and eight to the compact's (`c0e0d6310baa...`); release 1.2's layout is
unchanged (`a4fc0cec9452...`). The shift constraints hold the clock gates' test enables at 0 beside
`scan_en` at 1, so that the shipped shift files time the registers behind the gates. The clock
check fails on a memory clock pin over the insertion limit, and CI runs sign-off's early check on
every level. The whole sign-off of each level, `signoff run ... --record` on the build of commit
dbcb37b, ended SIGNOFF PASS (30 checks) and renewed its row of `runs/signoff.csv` (the new case
counts as a seventh timing exception); the project's steps of `make signoff` passed on each level.
`make handoff` gave VIEWS PASS and a manifest naming a clean tree for release 1.2's layout (commit
dbcb37b) and the grade (commit 7e7f998); the compact's views fail their check on two ports (see
the open items). The figures of the grade's and the compact's columns below are from these runs;
releases 2.0 and 3.0 keep the layouts of their commits, whose figures are in their run records.

**Release 3.0 is commit 696a4bf, the compact outline, and it is signed off from a clean checkout;
its hand-off views fail their check, so its hand-off is open** ([run record "Release 3.0"](runs/025-release-3.0.rst)). In a clean clone of commit dbe9f18 with no `build/` and an empty
`HOME`, `make signoff` of the three levels rebuilt release 1.2's final DEF (`a4fc0cec9452...`),
the grade's (`b1f7efe84933...`) and the compact's with the sha256 of the layout signed off at
commit 87f4e98 (`3318854fef82...`), ended SIGNOFF PASS on each level and passed every project step
of each (exit 0). The release bars, `signoff run signoff/hsel_compact.toml --release`, ended
SIGNOFF PASS (30 checks, record 24 of 24) on the same build, and `make handoff LAYOUT=hsel_compact`
with that run's report and parasitics, in the clone moved to 696a4bf (which mends the hand-off's
folder for the compact and changes nothing else), wrote the views and ended VIEWS FAIL (6 failed): the view check held the south pins to the
west half of the compact's width, where 92 pins of release 1.2's order stand beyond it (since given
the compact's pin rule), and two ports' Liberty timing differs from flat timing by up to 7.4 ps
against 5 ps (see the open items). It is the
1.05 GHz block, the same RTL, ports, clocks, modes and constraint files, in a die of release 1.2's
height and 15.606 um less width: 216.756 x 155.79 um, 33,768 um2 against release 1.2's 36,200 um2
(6.7% less), with release 1.2's west and east pins at their heights and its south pins in their
order. Everything inside the outline is laid out anew by the 1200 grade's fenced flow with the
compact's own floorplan and grid. `signoff run signoff/hsel_compact.toml --record` ended SIGNOFF
PASS (30 checks): setup +83.7 ps at SS, hold +4.6 ps at FF at 0.952 ns, the static drop 2.05% on
VDD and 2.46% on VSS with release 1.2's 15 VDD and 12 VSS bumps, 116.6 mW, and 0 DRC and router
violations. The level's 15 project checks passed on that build (pins, floorplan and utilization by
the level's own rules with their failing cases, scan hops, clocks, insertion loops, SLVT share,
four-state and lane clock checks, scan shift, the manifest check, equivalence of the routed
netlist). The picture shows each
lane's region beside its table, the list writer's band beside bank 0 and the spare islands.

**Release 2.0 is commit 92c0256, the 1200 grade, and it is signed off with its hand-off views**
([run record "Release 2.0"](runs/023-release-2.0.rst)). In a clean clone of that commit with no
`build/` and an empty `HOME`, `make signoff` rebuilt release 1.2's final DEF with its sha256
(`a4fc0cec9452...`) and the grade's with the sha256 of the layout signed off at commit 8e9d3d7
(`b1f7efe84933...`), ended SIGNOFF PASS on both levels, and passed every project check of both.
The release bars, `signoff run signoff/hsel_1200.toml --release`, ended SIGNOFF PASS (30 checks, record 24 of 24) on the same build, and
`make handoff LAYOUT=hsel_1200` with that run's report and parasitics gave VIEWS PASS and a manifest naming commit 92c0256 (clean tree) with the release run's verdict PASS. The grade runs at 0.833 ns: setup +24.7 ps at SS, hold
+5.7 ps at FF, the static drop 2.05% on VDD and 2.66% on VSS, 133.7 mW of the workload, and every
group of port registers within 5.8 ps of release 1.2's mean clock arrival at SS and FF, with
release 1.2's outline, ports, pins, pin order and M8 and M9 supply shapes. The grade's layout is
drawn in [runs/hsel_1200-layout.png](runs/hsel_1200-layout.png) (`make hsel_1200-image
LEVEL_IMAGE_STAGE=final`). What stays open on the three lines is listed under [Open items](#open-items).

**Release 1.2.1 is commit abaec97, the current release of the 1.05 GHz line, and it is signed off
with its hand-off views** ([run record "Release 1.2.1"](runs/019-release-1.2.1.rst)). It is release
1.2's layout, rebuilt byte for byte, with a hand-off manifest and with the project's own checks for
the mutants that sign-off's mutants check leaves alive. The RTL has not changed for the 1200 grade,
so the 1.05 GHz line is built from the same RTL, and its layout reproduces its figures: release
2.0's clean `make signoff` rebuilt that layout with release 1.2's sha256 and its whole sign-off
ended SIGNOFF PASS with release 1.2's figures (setup +30.1 ps, hold +3.9 ps, 116.6 mW, 83,524
synthesized cells, the record's 24 figures within their bounds), with all 17 of that level's
project steps passing.

**Release 1.2 adds a sticky masked flag** (`STATUS` bit 1, set when `HITS_MASKED` counts a hit
and cleared by a core reset and by every `LAYER_MASK` write) as a metal-only change of release
1.1's routed layout: six spare cells are wired as the flag, 18 nets are routed again, and no cell
is added, removed, resized or moved ([run record "The masked flag as a metal-only change of release 1.1"](runs/017-masked-flag-metal.rst)).
`make base` rebuilds release 1.1 from commit 89770cb by that commit's own flow (which rebuilds
1.0 from commit 1b4894b), byte for byte, and `make eco-layout` makes the change. Release 1.2 is
commit 5da7f1e, and it is signed off.

**Release 1.1 is commit 89770cb, and release 1.0 is commit 1b4894b**, both signed off ([run record
"The layer mask as an ECO on release 1.0"](runs/016-layer-mask-eco.rst), [run record "Release
1.0"](runs/015-release.rst)). The 1200 grade's earlier steps are in the run records "1200 grade:
trial netlist, floorplan and trial placement", "1200 grade: clock tree, routing and first full
pass" and "1200 grade: port strips on the track grid". Nothing is listed in `signoff/pending`.
What rests on estimates is listed below the table.

## Targets and results

The release 1.2 column is from the whole sign-off and the project's checks on the metal-only layout
of commit 5da7f1e, whose figures equal those of its `--record` run. Release 1.2.1 (commit abaec97)
and release 2.0's clean `make signoff` (commit 92c0256) gave the same figures on the same layout.
The 1200 grade and compact outline columns are from the `--record` runs (`signoff run
signoff/LEVEL.toml --record`, SIGNOFF PASS) and the project's checks on the layouts laid out again
with the 6 ps ECO hold margin (run record "Shift constraints, hold ECO margin and clock checks").
Release 2.0's layout (commit 8e9d3d7) read the same but for hold (+5.7 ps) and the insertion loops'
hold (+5.8 ps, lane 6) ([run record "Release 2.0"](runs/023-release-2.0.rst)), and release 3.0's
(commit 87f4e98) the same but for setup (+83.7 ps), hold (+4.6 ps) and the latest `clk_core`
register (333.0 ps, memories 355.9 ps, skew 31.4 ps) (run record "Release 3.0"). Where the grade's or the compact's target
differs from the 1.05 GHz block's, it is given after a slash.

| target | specification (1.05 GHz / 1200 grade / compact) | release 1.2 (1.05 GHz) | 1200 grade | compact outline | status |
|---|---|---|---|---|---|
| core clock at SS with 5% OCV, 30 ps setup uncertainty | 0.952 ns / 0.833 ns / 0.952 ns | setup slack +30.1 ps | setup slack +24.7 ps (lane 4's mean-timer compare) | setup slack +83.5 ps (lane 0's `position[0]` into `control[10]`) | met |
| hold at FF, 8 ps uncertainty | slack at least 0 | +3.9 ps (`hit_data[92]` into `beat[95]`) | +7.0 ps | +7.5 ps | met |
| control clock | 1.904 ns / 1.666 ns, divided and synchronous | included in the slack above | included in the slack above | included in the slack above | met |
| insertion loop, per lane, no exception | slack at least 0 | setup +90.9 ps (lane 7) to +147.1 ps, hold +9.3 ps | setup +86.6 ps (lane 2) to +113.4 ps, hold +6.9 ps (lane 7) to +15.7 ps | setup +143.1 ps (lane 5) to +197.6 ps, hold +10.5 ps (lane 9) to +15.0 ps | met |
| core clock insertion delay, from the corner pin | at most 380 ps | latest register 321.7 ps, memories 338.3 ps | latest register 318.4 ps, memories 313.7 ps | latest register 332.9 ps, memories 355.8 ps | met |
| control clock insertion delay | at most 450 ps | latest register 307.1 ps | latest register 304.1 ps | latest register 316.5 ps | met |
| clock skew | at most 60 ps | 32.5 ps on `clk_core`, 13.0 ps on `clk_ctrl` (sign-off's 30.1 ps) | 53.8 ps on `clk_core`, 20.1 ps on `clk_ctrl` (sign-off's 48.8 ps) | 31.2 ps on `clk_core`, 3.9 ps on `clk_ctrl` (sign-off's 29.1 ps) | met |
| port budgets, drivers and loads | as the specification's limits | sdc check passes, port skew 17.4 ps | sdc check passes, port skew 40.3 ps of 41.65 ps | sdc check passes, port skew 14.0 ps (20.5 ps in shift) | met |
| port registers' mean clock arrival | - / release 1.2's within 10 ps at SS and FF | the reference | within 5.8 ps (roads and hits at SS) | no target; given in the integration notes | met |
| outline | die 232.36 x 155.79 um, 36,150 to 36,250 um2 / the same / at most 33,770 um2, 216.0 to 216.76 um wide | 36,200 um2, core 230.20 x 153.63 um | release 1.2's, with its ports, pins and pin order (frozen check) | 33,768 um2, die 216.756 x 155.79 um, release 1.2's west and east pins and pin order (`make check-pins`, frozen ports and pin order); core aspect 1.397 at 68.31% starting utilization, a stated departure from 3:2 at 62% | met; the compact's aspect and starting utilization are a stated departure (specification, Compact outline) |
| supply pins | - / release 1.2's M8 and M9 shapes / - | the reference | 86 shapes equal in the DEF and in the hand-off LEF (`make check-supply-pins-def`, `make check-supply-pins`) | M8 and M9 over the new width, 15 VDD and 12 VSS bumps | met |
| SLVT share | at most 35% of cells | 2.62% | 4.30% | 3.56% | met |
| static IR drop per rail | at most 3% | 2.76% at the bump points (estimate, typical-only memory views) | VDD 2.05%, VSS 2.66% with the scaled memory power (estimate) | VDD 2.05%, VSS 2.46% (estimate) | met |
| sustained road rate | 32/`LANES` cycles | 3.2 cycles at 10 lanes | 3.2 cycles at 10 lanes | 3.2 cycles at 10 lanes | met |
| road acceptance to first list beat | at most 52 cycles | 50 cycles | 50 cycles | 50 cycles | met |
| lane count | 4 to 10 | 10 (83,524 synthesized cells, 20 macros) | 10 (87,318 synthesized cells, 20 macros) | 10 (85,489 synthesized cells, 20 macros) | met |
| scan | 16 balanced chains | 16 chains of 1,325 to 1,326 flops, shift simulated | 16 chains of 1,325 to 1,326 flops, shift simulated, no hop over 100 um | 16 chains of 1,325 to 1,326 flops, shift simulated, no hop over 100 um (longest 90.2 um) | met |
| DRC, LVS, routing | no violation | pass, 0 router violations | pass, 0 router violations | pass, 0 router violations | met |
| equivalence of the routed netlist with the RTL | proved | proved in two steps, and the proof finds a rewired gate | proved (`make equiv-final LAYOUT=hsel_1200`, exit 0, and sign-off's equiv) | proved (`make equiv-final LAYOUT=hsel_compact` and sign-off's equiv) | met |
| change against the previous release | only the change / laid out anew in release 1.2's outline | 0 cells added, removed, resized or moved, 18 nets routed again | every cell placed anew, frozen ports, pins, pin order and outline pass; the timing ECO adds 1 delay cell | laid out anew in the compact outline, frozen ports and pin order pass; the timing ECO adds 8 cells | met |
| spare cells | 0.5 to 1% of the cells | 762 left, 6 used | 768 in 48 islands (0.9% of the synthesized cells) | 768 in 48 islands (0.9% of the synthesized cells) | met |
| power of the workload | reported | 116.6 mW, 98.8 mW in the memories | 133.7 mW, 112.7 mW in the memories, 191.0 mA at 0.7 V | 116.6 mW, 98.8 mW in the memories, 166.6 mA at 0.7 V | estimate |

The starting utilization of release 1.0's netlist is 63.19%, and 63.39% for that of 1.2, over
the 62% at which the outline was frozen. The grade's netlist starts at 64.20% and is placed at
66.7%. The compact's netlist starts at 68.31% of its smaller core. The outline stays frozen, and the RTL changes for the review findings S5 and S6, for the
crossing rule, for the layer mask and for the masked flag account for the growth (77,094 to 83,524
cells), and the 0.833 ns synthesis for the grade's 87,318. Releases 1.1 and 1.2 are laid out as
changes of 1.0's layout, so their placed utilization (67.8%) is release 1.0's with the change and
the spares added. The SRAM views are typical only, so the memories' timing at SS and FF, their
power and the IR drop that follows from it are estimates. The hand-off Liberty views of release
1.2, in the functional and shift modes, time the ports within 5 ps of flat timing and carry the
block's derates on every arc, and the grade's within 4.23 ps.

## Open items

Each row is a margin, a weakness or a check that does not pass, with its figure, its cause where
known, and the command or run that reads it.

| line | item | figure | cause | read by |
|---|---|---|---|---|---|
| 1200 grade | the thinnest margin: port skew on `clk_core` at SS | 40.3 ps against the limit of 41.65 ps (5% of the period), 1.4 ps of margin | `u_dispatcher.port_window_start[21]` arrives at 297.9 ps against the port registers' mean of 257.6 ps. The roads and hits group takes two clock stages to stay within 10 ps of release 1.2's mean arrival (drop-in rule), which puts that register late against the other port groups | sign-off's `clocks` check, run record "Release 2.0" |
| 1200 grade | placement's own figure does not predict the routed result | placed -84.9 ps (ideal clocks) and -85.6 ps (global route) against +18.0 ps at the final stage; placement now also reports the slack after the clock tree stage's repair on a copy, +35.9 ps, 17.9 ps above the final stage | placement's repair keeps the cones as synthesized and stopped at the reset's path to `fit_valid`, which only taking out buffers could mend, so it left the lanes' compares unrepaired; the clock tree stage repairs without those limits | `build/hsel_1200/reports/place/worst_slack*.rpt`, run record "Compact outline: trial netlist, floorplan and trial placements" |
| 1.05 GHz line | repeated floorplan procedures | `flow/floorplan.tcl` (the 1.05 GHz block's flow level) repeats the memory placement procedures that the fenced levels share in `flow/macros.tcl` | kept apart so that the 1.05 GHz flow's stage inputs stay those of its release | `duplicates` |
| compact | hand-off views: VIEWS FAIL, 5 failed, no manifest | `axi_araddr[4]` and `axi_wdata[6]` timed by the Liberty views up to 7.07 ps (SS), 7.39 ps (TT) and 5.48 ps (FF) off flat timing, tolerance 5 ps, in all five views (pessimistic for setup, optimistic for hold) | the router took each of the two input nets about 100 um round (99.7 and 92.6 um of wire, 83 and 78 um of it on M5) to an input buffer 6 um from its pin, so the views lump 17.0 and 14.6 fF of wire into the pins' capacitance (2.4 fF at `axi_wdata[5]` beside them); the layout was not changed for it. The south pin span of the check now follows the compact's pin rule and passes | `make handoff LAYOUT=hsel_compact`, run record "Shift constraints, hold ECO margin and clock checks" |
| compact | `make ci` time | 2,483 s (41 min) from a clean clone of a45ac62, against about 30 min before the compact; each level's group now also runs sign-off's early check (226 to 283 s each; `make ci` with them took 2,205 s at commit 91ce64d on a build that was already there, not from a clean clone) | four groups at once took the 47 GB machine's memory, so three run at a time and the compact's group (2,105 s, its flow 454 s and sign-off's layout checks 1,052 s) starts when the function group ends | run record "Release 3.0" |
| compact | placement reads below the routed result | build 1 placed +20.5 ps against +20.8 ps final; builds 2 and 3 placed +14.5 ps (+20.5 ps after the tree stage's repair) against +73.9 and +74.1 ps final | the route stage's repair found five ends short on the global routes and sized 1,825 cells together in one step; placement never read above the final stage | run record "Compact outline: trial netlist, floorplan and trial placements" |
| compact | the one region over 0.75 at placement | lane 1 at 0.752 (bar 0.78) | its cells grew 0.7% over the first placement from which the columns are sized, and the sizing leaves out the tap cells | `build/hsel_compact/reports/place/regions.rpt` |
| compact | port registers' clock arrivals against release 1.2's | `ctrl_phase` +15.7 ps and AXI +13.5 ps later at SS, the other groups within 6.1 ps | the tree is built anew; the compact is not drop-in and carries no arrival rule | `make check-port-arrivals LAYOUT=hsel_compact` (reports both), integration notes |
| compact | wire length | 891,243 um, 13.6% more than release 1.2's 784,690 um in 6.7% less area | not analysed; the grade's layout of the same fenced flow reads 936,330 um | sign-off's `routing` figures |
| compact and 1200 grade | settings lists | `duplicates` pairs the two levels' settings files by shape, marked boilerplate | both are lists of `FOLDER/%: export NAME = value` lines | `duplicates` |
| 1.05 GHz line | release 1.2's scan hops | 31 of 21,217 hops over 100 um, the longest 228.1 um (chain 4, `u_crossbar.candidate_valid[15]` to `lanes[3].u_lane.max_drift[7]`); the grade's longest is 96.2 um | release 1.0's chains were stitched on the first global placement, before the timing placement moved the lanes; releases 1.1 and 1.2 are metal-only changes of that layout | `make check-scan-hops LAYOUT=eco` (fails) |
| all | memory views | the memories' timing at SS and FF, their power and the IR drop that follows are estimates | the SRAM macros have typical views only; their power is the specification's scaled figure | sign-off's `power` and `ir` checks |
| all | sign-off's mutants check | survivors 108 and 109 of the default draw | the check runs the locked bench alone; `make check-mutant-kills` catches both with the project's lane clock check | sign-off's `mutants` check |

Closed on the 1.05 GHz line and the 1200 grade: every target of the table above, with SIGNOFF PASS
of each level's whole sign-off with `--record` on the working tree's layouts and hand-off views that
pass their check, and the release bars of each line (release 1.2.1's and release 2.0's `--release`
runs, on their commits). The two functional constraint files,
which repeat each other with another core period, are held to that by `make check-sdc-pair`, which
fails on a copy with one more change (`make check-sdc-pair-cases`) and runs in `make ci`.

Closed on the compact outline: every target of the table above, with SIGNOFF PASS of its
`--record` run and its project checks on the layout laid out again with the 6 ps ECO hold margin,
release 3.0 from a clean clone of commit dbe9f18 (`make signoff` of the three levels and the release
run on the layout of commit 87f4e98), and `make ci` with its group from a clean clone (exit 0 in
2,483 s, over the 30 minutes or so it is meant to take; see the table above). Open on the compact
outline: its hand-off views, and the other rows of the table above.

## RTL freeze

The RTL was frozen at commit 249b215 at `LANES` = 10, and the outline was fixed from that
synthesis with scan flip-flops counted ([run record "RTL freeze"](runs/007-rtl-freeze.rst)). It
has changed since only for the review findings S5 and S6, the dispatcher's out-of-range read,
the crossing rule of the register file ([runs/runs.rst](runs/runs.rst)), release 1.1's layer
mask, which adds the unit `hsel_layer_mask` and its two registers in `hsel_regs`, and release
1.2's masked flag, one flip-flop in `hsel_layer_mask` that `STATUS` reads.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the project's sign-off and
judges every result, and the tools listed in [tools/README.rst](tools/README.rst), which says
which tool runs each step. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command, in four groups, three side by side (the fourth starts when one ends), each with its own log in `build/ci/`. The function: testbench, coverage and mutants, the lockstep comparison and its failing cases, the `LISTS_SENT` carry check, the mutant kills, the four-state reset check, the constraint pair check and its failing case. The 1.05 GHz block: its flow at full size through routing, sign-off's early check of the placed layout (`signoff run --early`), sign-off's layout checks (placement, macros, grid, routing, constraints and slack), floorplan check, equivalence of the routed netlist, lane clock check, scan shift. The 1200 grade: the same on its own flow, the early check included, with the four-state check at 0.833 ns, the scan hop check and its failing case, and both drop-in checks on the flow's extraction. The compact outline: the same on its own flow, the early check included, with the four-state check, the clock and insertion loop checks, the utilization check, the scan hop check and the pin check, each with its failing case where it has one |
| `make` | RTL to GDS, one database per stage under `build/hsel/` |
| `make base` | release 1.1 rebuilt from the files of commit 89770cb by that commit's flow (with release 1.0 from 1b4894b inside it), under `build/release-1.1/` |
| `make eco-layout` | the release 1.2 layout: the masked flag made of release 1.1's spare cells in metal alone, under `build/hsel_metal/` |
| `make signoff` | the RTL checks once, then for each level in `SIGNOFF_LEVELS` (release 1.2's metal-only layout, `eco`, the 1200 grade, `hsel_1200`, and the compact outline, `hsel_compact`) its layout, the whole sign-off into `build/signoff/LEVEL/` and the project's own checks of that level |
| `make handoff` | hand-off views of the final layout (GDS, LEF, Liberty, netlists, SPEF, SDC) with their check and a manifest, in `build/hsel/handoff/` (`LAYOUT=hsel_1200` or `LAYOUT=hsel_compact`: that level's, in its build folder) |
| `make check-handoff-untimed-case` | the view check on a copy of the shipped shift constraints without the case that holds the clock gates' test enables at 0, which must fail on the registers that it leaves untimed |
| `make check-clocks` | clock insertion and skew at SS from the clock pin on both clocks, with every register and memory clock pin judged against the insertion limit, and the clock tree's structure (`make check-clocks-cases` shows it failing on a memory clock pin made late in a copy of the parasitics) |
| `make check-handoff-manifest` | the manifest's judgement on the last sign-off report, and its refusal of a report that judged another layout and of the `[frozen]` start given as the layout |
| `make check-lane-clocks` | every lane's gated clock against the specification's statement, edge by edge, on the RTL and the synthesized and routed netlists |
| `make check-lists-sent` | `LISTS_SENT` read over the control port on both sides of the carry into bit 19 |
| `make check-mutant-kills` | each mutant that sign-off's mutants check leaves alive, run with the check that catches it |
| `make lockstep` | every testbench run on release 1.2's RTL and on the working RTL, with every output port compared at every edge (`make check-lockstep-cases` shows it failing) |
| `make check-floorplan` | the judged layout's floorplan (placed, or `CHECK_STAGE=final`) by its own level's rules and settings. Both levels: outline, utilization, the hit buffer wall and its channel (30.24 or 26 um), macro halos, ports, layers and scan chains. The 1.05 GHz block: a west strip of at least 14 um, the tables at the die edge with their pins east, the list banks back to back. The 1200 grade (`LAYOUT=hsel_1200`): both port strips at least 14 um, the middle row and the list writer's band as set, each lane's table in its own region at its row's edge with its pins toward the lane, the banks as in the block. `make check-floorplan-cases` shows the grade's check failing |
| `make check-port-arrivals`, `make check-supply-pins` | the drop-in checks of the 1200 grade against release 1.2: mean clock arrival per group of port registers, and the supply pin shapes |
| `make check-sdc-pair` | the grade's functional constraints against the 1.05 GHz block's: the core period line is the only difference (`make check-sdc-pair-cases` shows it failing on a copy with one more change) |
| `make check-scan-hops` | every scan hop of the judged layout at most 100 um from pin to pin (`make check-scan-hops-cases` shows it failing on a moved flop) |
| `make hsel_1200-synth` ... `make hsel_1200-gds` | the 1200 grade's stages under `build/hsel_1200/` (`make hsel_1200-image` draws one) |
| `make hsel_compact-synth` ... `make hsel_compact-gds` | the compact outline's stages under `build/hsel_compact/` (`make hsel_compact-image LEVEL_IMAGE_STAGE=final` draws the picture above) |
| `make check-pins` | a layout's signal pins against release 1.2's table of pins: die height, the west and east pins' layer, y, width and edge, the order along every edge, and `clk`, `ctrl_phase` and `rst_n` at their distance from the southwest corner (`make check-pins-cases` shows it failing by each rule) |
| `make check-utilization` | outline, aspect, starting and placed utilization of the judged layout against its level's own settings (`make check-level-rules-cases` shows the compact's rules failing on the grade's layout) |
| `make spares-table` | the spare cells' table of the judged layout, `doc/spares.rst` (`LAYOUT=hsel_1200`: `doc/spares_1200.rst`, `LAYOUT=hsel_compact`: `doc/spares_compact.rst`) |
| `make bench` | the testbench's twelve runs in the simulator |

`build/` is not committed. A stage is redone when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and derived
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and their behaviour
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided
  something
