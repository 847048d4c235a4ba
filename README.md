# Potes-HSEL

Potes-HSEL is the drift-tube hit selector of one of the twelve sector slices of a muon trigger
processor. It stores the front end's hits by layer and crossing, gathers 32 candidate hits for
every road from the road finder, scores each one against the road in one of ten pipelined lanes,
and sends the eight best, ranked, to the track fitter. It is a flat ASAP7 block closed at
1.05 GHz at SS, 0.63 V, 100 C, with about 77,000 synthesized cells and 20 SRAM macros at
`LANES` = 10.

![layout](runs/hsel-layout.png)

The design is **not signed off**. The sign-off command's whole run on the layout of commit 70ff2f4
ends SIGNOFF PASS ([runs/010-signoff-pass.rst](runs/010-signoff-pass.rst)), but two of the
project's own checks were open in `signoff/pending` for it: the core clock's insertion delay on its latest
register, which stays open, and the equivalence checker's proof of the routed netlist against the RTL,
which is proved on the later layout of commit c061c9a, whose whole sign-off has not been run.

## RTL freeze

The RTL is frozen as of commit 249b215 at `LANES` = 10. The outline is fixed from that synthesis
with scan flip-flops counted: core 230.20 x 153.63 um at 62% and 3:2, die 232.36 x 155.79 um
([runs/007-rtl-freeze.rst](runs/007-rtl-freeze.rst)).

## Targets and results

Figures are from the whole sign-off run and the project's checks on the layout of commit 70ff2f4
([runs/010-signoff-pass.rst](runs/010-signoff-pass.rst)).

| target | specification | measured | status |
|---|---|---|---|
| core clock at SS with 5% OCV, 30 ps setup uncertainty | 0.952 ns | setup slack +16.1 ps | met |
| hold at FF, 8 ps uncertainty | slack at least 0 | +6.3 ps | met |
| control clock | 1.904 ns, divided and synchronous | included in the slack above | met |
| insertion loop, per lane, no exception | slack at least 0 | setup +80.2 ps (lane 6) to +155.3 ps, hold +10.2 ps to +14.3 ps | met |
| core clock insertion delay, from the corner pin | at most 380 ps | latest register 405.3 ps with the 5% late derate (mean 363 ps) | miss, pending |
| control clock insertion delay | at most 450 ps | latest register 392.6 ps | met |
| clock skew | at most 60 ps | 28.1 ps on `clk_core`, 5.6 ps on `clk_ctrl` | met |
| port budgets, drivers and loads | as the specification's limits | sdc check passes; port skew 10.1 ps | met |
| SLVT share | at most 35% of cells | 2.67% | met |
| static IR drop per rail | at most 3% | 2.77% (VSS) at the bump points; estimate, memories have typical views only | met |
| sustained road rate | 32/`LANES` cycles | 3.2 cycles at 10 lanes (interval x lanes = 32) | met |
| road acceptance to first list beat | at most 52 cycles | 50 cycles | met |
| lane count | 4 to 10 | 10 (77,094 synthesized cells, 20 macros) | met |
| scan | 16 balanced chains | 16 chains of 1,303 to 1,304 flops, shift simulated | met |
| DRC, LVS, routing | no violation | pass, 0 router violations | met |
| equivalence of the routed netlist with the RTL | proved | undecided on 70ff2f4; proved on the routed netlist of commit c061c9a (`make equiv-final`, exit 0), outside a whole sign-off run | met on c061c9a |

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
