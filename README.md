# Potes-HSEL

Potes-HSEL is the drift-tube hit selector of one of the twelve sector slices of a muon trigger
processor. It stores the front end's hits by layer and crossing, gathers 32 candidate hits for
every road from the road finder, scores each one against the road in one of ten pipelined lanes,
and sends the eight best, ranked, to the track fitter. It is a flat ASAP7 block closed at
1.05 GHz at SS, 0.63 V, 100 C, with about 77,000 synthesized cells and 20 SRAM macros at
`LANES` = 10.

![layout](runs/hsel-layout.png)

The design is **not signed off**. The last whole sign-off run, on commit 249b215 (record
[runs/004-first-signoff.rst](runs/004-first-signoff.rst)), ended SIGNOFF FAIL with the misses
that `signoff/pending` lists.

## RTL freeze

The RTL is frozen as of commit 249b215 at `LANES` = 10. The outline is fixed from that synthesis
with scan flip-flops counted: core 230.20 x 153.63 um at 62% and 3:2, die 232.36 x 155.79 um
([runs/007-rtl-freeze.rst](runs/007-rtl-freeze.rst)).

## Targets and results

Figures are from the sign-off command's whole run on commit 249b215 unless the row says
otherwise.

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS with 5% OCV, 30 ps setup uncertainty | 0.952 ns | setup slack +29.4 ps | met |
| hold at FF, 8 ps uncertainty | slack at least 0 | -4.3 ps on one macro input; +6.2 ps after the ECO stage (slack check on commit da91f0c, [runs/005](runs/005-hold-eco.rst)) | met after the ECO |
| control clock | 1.904 ns, divided and synchronous | included in the slack above | met |
| core clock insertion delay | at most 380 ps | 361 ps mean at SS; latest register 401.1 ps with the 5% late derate (`make check-clocks`) | miss, pending |
| control clock insertion delay | at most 450 ps | latest register 389.1 ps at SS with the derate | met |
| clock skew | at most 60 ps | 26.5 ps (sign-off), 28.5 ps on `clk_core` and 4.9 ps on `clk_ctrl` (`make check-clocks`) | met |
| port budgets, drivers and loads | as the specification's limits | sdc check passes | met |
| SLVT share | at most 35% of cells | 2.3% after the clock tree (flow report) | met |
| static IR drop per rail | at most 3% | VDD 5.29%, VSS 4.51% fed over the top straps; 6.39% and 6.17% at the bump points; 2.61% and 2.77% with the strengthened grid in a routed trial ([runs/006](runs/006-ir-grid.rst)) | miss, pending |
| sustained road rate | 32/`LANES` cycles | 3.2 cycles at 10 lanes (interval x lanes = 32) | met |
| road acceptance to first list beat | at most 52 cycles | 50 cycles | met |
| lane count | 4 to 10 | 10 | met |
| scan | 16 balanced chains | 16 chains of 1,303 to 1,304 flops (scan shift check) | met |
| DRC, LVS, routing | no violation | pass, 0 router violations | met |

## Building and testing

The project needs the installed sign-off command `signoff`, which is the project's sign-off and
judges every result, and the tools listed in [tools/README.rst](tools/README.rst), which says
which tool runs each step. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants, the flow at full size through routing, early constraint checks, layout checks, floorplan check, equivalence of the routed netlist, scan shift and four-state reset checks |
| `make` | RTL to GDS, one database per stage under `build/hsel/` |
| `make signoff` | the whole sign-off and the project's own checks |
| `make views` | hand-off Liberty views of the block |
| `make bench` | the testbench's eleven runs in the simulator |

`build/` is not committed. A stage is redone when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and derived
  sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and their behaviour
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided
  something
