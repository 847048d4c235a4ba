# Potes-HSEL

Potes-HSEL is the drift-tube hit selector of one of the twelve sector slices of a muon trigger
processor. It stores the front end's hits by layer and crossing, gathers 32 candidate hits for
every road from the road finder, scores each one against the road in one of ten pipelined lanes,
and sends the eight best, ranked, to the track fitter. It is a flat ASAP7 block closed at
1.05 GHz at SS, 0.63 V, 100 C, with 83,524 synthesized cells and 20 SRAM macros at `LANES` = 10.

![layout](runs/hsel-layout.png)

**Release 1.2.1 is commit abaec97, and it is signed off with its hand-off views**
([run record "Release 1.2.1"](runs/019-release-1.2.1.rst)). It is release 1.2's layout, rebuilt
byte for byte, with a hand-off manifest and with the project's own checks for the mutants that
sign-off's mutants check leaves alive: the lane clock check now compares every lane's gated clock
edge by edge with the specification's statement, and `make check-lists-sent` crosses the carry
into bit 19 of `LISTS_SENT`. From a clean checkout of that commit with an empty `build/`, `make
signoff` rebuilt the final DEF with release 1.2's sha256 and ended SIGNOFF PASS with all sixteen
project checks passing, the release bars (`signoff run signoff/hsel.toml -D layout=hsel_metal
--release`) passed on the same build, and `make handoff` checked the views (VIEWS PASS) and wrote
a manifest that names commit abaec97 and the sign-off verdict PASS.

**Release 1.2 adds a sticky masked flag** (`STATUS` bit 1, set when `HITS_MASKED` counts a hit
and cleared by a core reset and by every `LAYER_MASK` write) as a metal-only change of release
1.1's routed layout: six spare cells are wired as the flag, 18 nets are routed again, and no cell
is added, removed, resized or moved ([run record "The masked flag as a metal-only change of release 1.1"](runs/017-masked-flag-metal.rst)).
`make base` rebuilds release 1.1 from commit 89770cb by that commit's own flow (which rebuilds
1.0 from commit 1b4894b), byte for byte, and `make eco-layout` makes the change. Release 1.2 is
commit 5da7f1e, and it is signed off: from a clean checkout, `make signoff` ended SIGNOFF PASS
with all twelve project checks passing, and the release bars passed. Its `make handoff` stopped at
the manifest, which keyed sign-off's inputs by file name and so took release 1.1's `hsel.def`, the
`[frozen]` start, for the layout; release 1.2.1 fixes that.

**The 1200 speed grade** (release 2.0, the same block closed at 1.2 GHz as a drop-in replacement)
is in progress under `build/hsel_1200/` and is not signed off. Its level, trial netlist, floorplan
and trial placement are in [run record "1200 grade: trial netlist, floorplan and trial
placement"](runs/018-grade-trial-placement.rst): 87,338 cells with every lane cell named by lane,
one region for each lane beside its table at 0.68 to 0.75 density, placed worst setup +16.3 ps and
no global-route overflow, but the lanes into the list writer missed by 94.8 ps on the global route
and the trial routing has 584 router violations (run J, commit 8381ac6). A band of its own for
the list writer's record register and multiplexer, with M8 back at release 1.2's straps, brought
the global route's worst setup to -41.7 ps (the placement of the flow at commit 4ecaa22, not yet
in a run record, since then written into it). The first full pass ([run record "1200 grade: clock
tree, routing and first full pass"](runs/020-grade-first-pass.rst)) routed with no router violation
and ended SIGNOFF FAIL with 29 checks passing: setup +20.7 ps at SS and hold +7.2 ps at FF in
both modes, clock skew 39.5 ps, 133.4 mW, the port-register groups within 3.6 ps of release 1.2's
mean arrivals, and the routed netlist proved equivalent to the RTL. The static IR drop on VSS is
3.20% (limit 3%), and sign-off's record has no row for the grade yet. The scan chains still have
76 hops over 100 um, since they are stitched before the last placement. The floorplan had left
both port strips at 13.99 um, under their 14 um, through the rounding of the memories onto the
track grid. With that fixed ([run record "1200 grade: port strips on the track
grid"](runs/021-grade-port-strips.rst)), the grade passes its own floorplan check and routes with no
router violation, and sign-off's slack check reads +28.2 ps setup and +7.7 ps hold. On sign-off's
parasitics the `ctrl_phase` register's clock now arrives 11.5 ps after release 1.2's at SS, over
the 10 ps allowed, which is open. The picture of run J's placement, made by `make
hsel_1200-image GRADE_IMAGE_STAGE=place`, shows the lane regions:

![1200 grade, run J placed](runs/hsel_1200-place.png)

**Release 1.1 is commit 89770cb, and it is signed off.** It adds the layer mask (`LAYER_MASK` and
`HITS_MASKED`) as an ECO on release 1.0's routed layout, with spare-cell islands for later
metal-only fixes ([run record "The layer mask as an ECO on release 1.0"](runs/016-layer-mask-eco.rst)). From a clean
checkout of that commit with an empty `build/`, `make signoff` ended SIGNOFF PASS with all eleven
project checks passing, the release bars passed on the same build, and `make handoff` built and
checked the views.

**Release 1.0 is commit 1b4894b, and it is signed off** ([run record "Release 1.0"](runs/015-release.rst)).
Nothing is listed in `signoff/pending`. What rests on estimates is listed below the table.

## Targets and results

The release 1.2 column is from the whole sign-off and the project's checks on the metal-only layout
of commit 5da7f1e, from a clean checkout, whose figures equal those of the `--record` run. Release
1.2.1 (commit abaec97, clean checkout) gave the same figures on the same layout ([run record "The masked flag as a metal-only change of release 1.1"](runs/017-masked-flag-metal.rst)),
and the release 1.1 column from the release 1.1 runs on the ECO'd layout of commit 89770cb
([run record "The layer mask as an ECO on release 1.0"](runs/016-layer-mask-eco.rst)).

| target | specification | release 1.1 | release 1.2 | status |
|---|---|---|---|---|
| core clock at SS with 5% OCV, 30 ps setup uncertainty | 0.952 ns | setup slack +30.1 ps | setup slack +30.1 ps | met |
| hold at FF, 8 ps uncertainty | slack at least 0 | +3.3 ps (`hit_data[92]` into `beat[95]`) | +3.9 ps (the same path) | met |
| control clock | 1.904 ns, divided and synchronous | included in the slack above | included in the slack above | met |
| insertion loop, per lane, no exception | slack at least 0 | setup +90.9 ps (lane 7) to +147.1 ps, hold +9.3 ps to +15.0 ps | setup +90.9 ps (lane 7) to +147.1 ps, hold +9.3 ps | met |
| core clock insertion delay, from the corner pin | at most 380 ps | latest register 321.4 ps | latest register 321.7 ps | met |
| control clock insertion delay | at most 450 ps | latest register 307.1 ps | latest register 307.1 ps | met |
| clock skew | at most 60 ps | 32.2 ps on `clk_core`, 13.0 ps on `clk_ctrl` (sign-off's 30.1 ps) | 32.5 ps on `clk_core`, 13.0 ps on `clk_ctrl` (sign-off's 30.1 ps) | met |
| port budgets, drivers and loads | as the specification's limits | sdc check passes, port skew 16.8 ps | sdc check passes, port skew 17.4 ps | met |
| outline | die 232.36 x 155.79 um, 36,150 to 36,250 um2 | 36,200 um2, core 230.20 x 153.63 um | unchanged | met |
| SLVT share | at most 35% of cells | 2.62% | 2.62% | met |
| static IR drop per rail | at most 3% | 2.76% at the bump points (estimate, typical-only memory views) | 2.76% (same estimate) | met |
| sustained road rate | 32/`LANES` cycles | 3.2 cycles at 10 lanes | 3.2 cycles at 10 lanes | met |
| road acceptance to first list beat | at most 52 cycles | 50 cycles | 50 cycles | met |
| lane count | 4 to 10 | 10 (82,985 synthesized cells, 20 macros) | 10 (83,524 synthesized cells, 20 macros) | met |
| scan | 16 balanced chains | 16 chains of 1,325 to 1,326 flops, 96 spare flops off them, shift simulated | unchanged; the flag's spare flop is on no chain | met |
| DRC, LVS, routing | no violation | pass, 0 router violations | pass, 0 router violations | met |
| equivalence of the routed netlist with the RTL | proved | proved in two steps (`make equiv`, `make equiv-eco`, exit 0) | proved in two steps, and the proof finds a rewired gate (`make equiv-eco-rewired`, exit 1 as required) | met |
| change against the previous release | only the change | 1,275 cells added, 0 removed, resized or moved, 752 nets routed again | 0 cells added, removed, resized or moved, 18 nets routed again, no shape on V7 to M9 | met |
| spare cells | 0.5 to 1% of the cells | 768 in 48 islands (0.8%) | 762 left, 6 used | met |
| power of the workload | reported | 116.6 mW, 98.8 mW in the memories | 116.6 mW | estimate |

The starting utilization of release 1.0's netlist is 63.19%, and 63.39% for that of 1.2, over
the 62% at which the outline was frozen. The outline stays frozen, and the RTL changes for the
review findings S5 and S6, for the crossing rule, for the layer mask and for the masked flag
account for the growth (77,094 to 83,524 cells). Releases 1.1 and 1.2 are laid out as changes of
1.0's layout, so their placed utilization (67.8%) is release 1.0's with the change and the spares
added. The SRAM views are typical only, so the memories' timing at SS and FF, their power and the
IR drop that follows from it are estimates. The hand-off Liberty views, in the functional and
shift modes, time the ports within 5 ps of flat timing and carry the block's derates on every arc.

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
| `make ci` | the test command: testbench, coverage and mutants, the lockstep comparison and its failing cases, the `LISTS_SENT` carry check, the mutant kills, the flow at full size through routing, early constraint checks, layout checks, floorplan check, equivalence of the routed netlist, lane clock check, scan shift and four-state reset checks |
| `make` | RTL to GDS, one database per stage under `build/hsel/` |
| `make base` | release 1.1 rebuilt from the files of commit 89770cb by that commit's flow (with release 1.0 from 1b4894b inside it), under `build/release-1.1/` |
| `make eco-layout` | the release 1.2 layout: the masked flag made of release 1.1's spare cells in metal alone, under `build/hsel_metal/` |
| `make signoff` | the whole sign-off and the project's own checks, on the metal-only layout (`LAYOUT=flow` for the flow's own, as `make ci` uses) |
| `make handoff` | hand-off views of the final layout (GDS, LEF, Liberty, netlists, SPEF, SDC) with their check and a manifest, in `build/hsel/handoff/` |
| `make check-handoff-manifest` | the manifest's judgement on the last sign-off report, and its refusal of a report that judged another layout and of the `[frozen]` start given as the layout |
| `make check-lane-clocks` | every lane's gated clock against the specification's statement, edge by edge, on the RTL and the synthesized and routed netlists |
| `make check-lists-sent` | `LISTS_SENT` read over the control port on both sides of the carry into bit 19 |
| `make check-mutant-kills` | each mutant that sign-off's mutants check leaves alive, run with the check that catches it |
| `make lockstep` | every testbench run on release 1.2's RTL and on the working RTL, with every output port compared at every edge (`make check-lockstep-cases` shows it failing) |
| `make check-floorplan` | the judged layout's floorplan (placed, or `CHECK_STAGE=final`) by its own level's rules and settings. Both levels: outline, utilization, the hit buffer wall and its channel (30.24 or 26 um), macro halos, ports, layers and scan chains. The 1.05 GHz block: a west strip of at least 14 um, the tables at the die edge with their pins east, the list banks back to back. The 1200 grade (`LAYOUT=hsel_1200`): both port strips at least 14 um, the middle row and the list writer's band as set, each lane's table in its own region at its row's edge with its pins toward the lane, the banks as in the block. `make check-floorplan-cases` shows the grade's check failing |
| `make check-port-arrivals`, `make check-supply-pins` | the drop-in checks of the 1200 grade against release 1.2: mean clock arrival per group of port registers, and the supply pin shapes |
| `make hsel_1200-synth` ... `make hsel_1200-route` | the 1200 grade's stages under `build/hsel_1200/` (`make hsel_1200-image` draws one) |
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
