# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 56,000 cells at `QUEUE_DEPTH` 3, to be signed off in the
functional and scan-shift modes at the SS and FF corners.

![Placement](runs/place.png)

The specification is in `doc/` (OTX interface for the ports, registers, tables
and frames; the plan for clocks, pipeline, floorplan and margins; integration
notes; the design review table). The runs are recorded in `runs/`.

## Targets

The block is not signed off. Figures come from the runs named, on the commits
given there.

| target | specification | measured | run |
|---|---|---|---|
| `clk_fast` setup at SS, 5% OCV, 3% uncertainty | slack >= 0 (trial: >= -40 ps after placement) | -6.6 ps after placement, ideal clocks, 2 endpoints in the notional multiplier (-35.5 ps in an earlier placement) | run 05, commit `da930da` |
| `clk_line`, `clk_host` setup at SS | slack >= 0 | +45.1 ps, +37.5 ps after placement | run 05, commit `da930da` |
| hold at SS and FF, 10 ps uncertainty | slack >= 0 | not measured (no clock tree) | |
| binary frame rate per port | 19 line cycles | 19.00 (no copies); 20.40 with 30% copies | bench `test=workload`, `test=saturate`, commit `34d673c` |
| request to Start word, idle port | 3 line cycles | 3.00 | bench `test=workload`, commit `34d673c` |
| request to verdict | 8 fast cycles | held by an RTL assertion in every bench run | bench, commit `34d673c` |
| size | about 50,000 cells, `QUEUE_DEPTH` 2 to 6 | 55,951 at depth 3 (54,179 at 2, 58,241 at 4, 61,086 at 6) | run 05, commit `da930da` |
| outline | 1.5:1, long edges west and east, 53% | 155.0 x 231.4 um (1.493), 52.3% after placement | run 05, commit `da930da` |
| SLVT share | at most 28% of cells | 10.7% after placement | run 05, commit `da930da` |
| M7 band for the top | a third of the M7 tracks | 807 of 2,421 tracks blocked over columns A and B, no straps inside | run 05, floorplan check |
| pin sides, macro orientations, scan chains | as the plan | 52 floorplan checks pass, 16 chains, 9,094 scan flops | run 05 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | not measured (no clock tree) | |
| skew in a domain and at crossing pairs | 80 ps | not measured (no clock tree) | |
| static IR drop | 3% per rail | not measured | |
| port budgets, both modes | locked budgets | `signoff run --early` passes sdc, constrained, exceptions in func and shift | run 05 |
| global route overflow at placement | none | 0, 21.9% of resources used | run 05, commit `da930da` |
| DRC, LVS, routing, antennas | no violation | not routed | |

## State

Closed in this trial: the specification (`doc/interface.rst`, `doc/plan.rst`),
the Murphi models of the pipeline and the APB crossing (`make model`), the full
RTL at `QUEUE_DEPTH` 3, the self-checking testbench with the Python reference
model (15 runs pass; mutants pass, 29 of 30 and 20 of 20 caught), the four-state reset run,
the constraints for both modes, and the flow through placement with scan flops,
the M7 band and the power grid.

Open, each with its figure in `signoff/pending`:

- clock tree, routing, GDS, hand-off views and every sign-off check that needs
  them (slack, clocks, electrical, parasitics, layout, DRC, LVS, power, IR drop);
- `clk_fast` is 6.6 ps short after placement (35.5 ps in another placement of
  the same stage), in the first stage of the notional multiplier;
- coverage, gate-level simulation, equivalence, structure and crossings, which
  need the final netlist;
- the scan shift simulation through the chains, insertion delay and skew per
  domain and at crossing pairs (own scripts, after the tree);
- one surviving mutant, the slot-steal cooldown in `otx_lookup`, which changes
  only how soon a waiting APB table access or sweep step takes a slot, and no
  rule of the interface bounds that wait;
- with copies in the traffic a port sends a binary frame every 20.40 line cycles
  at depth 3, and at depth 2 a port cannot register on consecutive host cycles;
- the design is 12% over the planned 50,000 cells.
- synthesis maps about two thirds of the cells to RVT although LVT is meant to
  come first, because ABC maps for area within the delay target with all three
  threshold voltages offered.

## Tools

The project needs these installed tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | synthesis, floorplan, placement |
| OpenROAD, Yosys with `read_slang` | flow and timing |
| Verilator | the testbench, through `signoff` |
| Icarus Verilog | the four-state reset run |
| KLayout | layout views |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |

## Use

| command | does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design and bench checks, the four-state run, synthesis and placement, early sign-off in both modes, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage reruns when its inputs' content changes |
| `make timing`, `make picture` | placed timing report and layout picture |
| `make model` | the Murphi models of the pipeline and the APB crossing |
| `tests/fourstate/run.sh` | the four-state reset run |

`build/` holds every output and is never committed.
