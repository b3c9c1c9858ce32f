# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 55,400 cells after synthesis at `QUEUE_DEPTH` 3, to be
signed off in the functional and scan-shift modes at the SS and FF corners.

![Routed layout of run 25b](runs/25-routed.png)

The layout of run 25b with its clock nets: the nine memories in light
green, port 0's group in green and port 1's in yellow in the east band.

The specification is in `doc/` (OTX interface for the ports, registers, tables
and frames; the plan for clocks, pipeline, floorplan and margins; integration
notes with the hand-off views; the design review table). The runs are recorded
in `runs/`.

The RTL was frozen at commit `9883be0`. One change came after the freeze, with
its reason from a failing figure: own and backup frames share each queue's
entries (`ec3c7ff`), so a port keeps 19 line cycles per frame with copies too
(Design review, DR-34). The outline was fixed at the freeze and is a locked goal:
die 154.98 x 231.39 um, core 152.82 x 229.23 um (OTX plan, Outline at RTL
freeze).

## Sign-off state

Run 25b is a fresh clone of `291552e` (run 25) with the ECO stage and all after
it rerun at `42b1e52`, whose only change is in the ECO stage
(runs/25-signoff-run.rst). It gave `SIGNOFF PASS otx: 29 passed` in both modes
at SS, TT and FF (func setup +3.3 ps at SS, hold +4.2 ps). The scan-shift
simulation, the four-state run and the clock report at SS and FF pass
(37.2 ps at the worst crossing pair at SS). **The block is not signed off by
the project's own terms**: the routed layout check fails on clock layers (45
short shapes below M5 on the nets above the leaves).

Two changes came after run 25b: the divider change of DR-43 (RTL) and the
upper level of the clock tree (DR-51). Run 27b is the layout of `7afa6cb`
(run 27's fresh clone of `ccdf71b` through global routing, the six-branch tree
copied in, detailed routing onward at 12 threads; runs/27-signoff-run.rst). It
gave `SIGNOFF FAIL otx (not signed off): 27 passed; failed: slack, record`:
func setup at SS misses by 33.6 ps from a register to `scan_out[0]` and by
3.8 ps from `scan_in[14]` to one SI pin. Its own clock report passes at SS and
FF (316.1 ps `clk_fast` insertion, 43.0 ps at the worst crossing pair at SS),
the scan-shift simulation and the four-state run pass, and the layout check
fails on clock layers (82 shapes, 54.5 um). The current commit's layout
therefore is not signed off; the targets table below still gives run 25b.

Release 1.0 is commit `b853313`, built by run 20 (runs/20-release-run.rst). It
gave `SIGNOFF FAIL`, with func setup at SS 0.3 ps short on one endpoint. No
later release has been made, because no run has passed the project's own
checks too.

## Targets

Figures come from run 25b (layout of `42b1e52`, runs/25-signoff-run.rst)
unless another run is named. Sign-off's figures are read with extracted
parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +3.3 / +75.8 / +103.5 ps | run 25b |
| hold, func, SS / TT / FF | slack >= 0 | +17.8 / +15.3 / +10.5 ps | run 25b |
| setup, shift, SS / TT / FF | slack >= 0 | +322.8 / +458.5 / +530.8 ps | run 25b |
| hold, shift, SS / TT / FF | slack >= 0 | +17.8 / +14.5 / +4.2 ps | run 25b |
| slew, capacitance, fanout | 320 ps, Liberty limits | met at SS, TT and FF | run 25b |
| clock pin slew, port skew | sign-off limits | met at every corner; port skew 31.4 ps, clock slew 41.9 ps | run 25b |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 308.9 / 297.7 / 316.8 ps at SS, 193.0 / 191.2 / 207.2 ps at FF (`clk_fast` / `clk_line` / `clk_host`) | run 25b, `scripts/clock_report.tcl` |
| skew in a domain and at crossing pairs | 80 ps | 33.0 / 26.8 / 45.9 ps in the domains at SS; 37.2 ps at the worst crossing pair (clk_host to clk_line) at SS, 37.9 ps at FF; 21.7 to 26.1 ps from the SRAMs to their registers at SS | run 25b, `scripts/clock_report.tcl` |
| routing, DRC, LVS | no violation | 0 router markers; DRC with only the rule classes that stock blocks break; LVS clean | run 25b |
| equivalence, RTL match, gate-level bench | pass | pass | run 25b |
| clock wire layers | M5 to M7 above the leaves, pin access aside (OTX plan) | 85.6% of the 5,119 um above the leaves on M5 to M7; 45 shapes (27.1 um) below M5 beyond pin access. Leaf nets on the signal layers | run 25b, `tests/layout/run.sh` (fails) |
| SLVT share | at most 28% of cells | 10.3% (5,949 of 57,849) | run 25b |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6 | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 | bench `test=slot_steal` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 | 55,436 synthesized, 57,849 placed and routed | run 25b |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2) | run 25b |
| utilization | at most 56% | 54.11% with the memories, routed | run 25b |
| static IR drop | 3% per rail | 1.72% | run 25b |
| power, workload | | 63.5 mW, an estimate: 54.6 mW of it is the memories' stated power | run 25b |
| coverage | 90% lines and branches | 99.6% and 97.9% | run 25b |
| mutants | 26 of 30, 14 of 20 | 100% of all and of control (30 of 30, 20 of 20 in run 20) | run 25b |
| scan-shift simulation, four-state run | pass | pass | run 25b |

The block is flat, so the sign-off timing is its flat timing.
`runs/signoff.csv` holds run 25b's figures (`signoff run --record` on that
layout).

## State

Closed in this work, each with its row in the Design review:

- DR-51: upper clock clusters are split at the memory columns, span at most
  60 um and hold up to six branches; the clock report passes on run 27b's
  routed layout at SS and FF;
- run 25b gives `SIGNOFF PASS` in both modes at SS, TT and FF, with the own
  clock report, the scan-shift simulation and the four-state run passing;
- DR-49: the ECO's setup session reads sign-off's functional constraints, so
  the scan input paths that the flow leaves untimed are repaired (run 24's
  -10.2 ps miss, +3.3 ps worst in run 25b);
- DR-50: the tree's cells are fixed before global routing, since the
  incremental reroute after repair ignores the clock layer range;
- DR-48: skew at the crossing pairs, met at SS and FF since run 24;
- slew on the clock gates' SE pins (run 25): repaired in an ECO session of its
  own under the flow's constraints.

Open, each with its figure in `signoff/pending`:

- clock wire layers: 45 short shapes below M5 on the nets above the leaves
  (run 25b), 82 in run 27b. Global routing keeps those nets on M5 to M7; the detailed router
  adds the shapes, most of them outside the net's global-route guides;
- DR-43: the divider now runs on for eight `clk_fast` edges after `div_rst_n`
  is seen low, so `test=divider_reset_line` passes on the RTL, but no layout of
  this RTL has been signed off yet;
- func setup at SS in run 27b: two scan paths (pending `otx:slack`);
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` fails, so the depth stays 3;
- weaknesses known and not answered: the tree stage's hold sessions still read
  the stock register libraries, so shift-mode hold is first seen after routing
  (mended by the ECO); every first ECO route has stopped once on the same scan
  enable pin before its second round; the ECO's new nets are timed without
  wire, which the second pass only measures afterwards; the 5 ps hold margin on
  scan hops inside one leaf is not checked after an ECO; the commit message of
  `190bc5d` names the locked resized cells as the cause of the shorts and of
  DRT-1231, which runs 17 and 18 disproved.

## Tools

The project needs these installed tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | synthesis, floorplan, placement, tree, routing, GDS |
| OpenROAD and OpenSTA, Yosys with `read_slang` | flow, timing and the read-back of the SDC views |
| Verilator | the testbench, through `signoff` |
| Icarus Verilog | the four-state reset run and the scan-shift simulation |
| KLayout | GDS streaming |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |

No package was substituted.

## Use

| command | does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, mutant and coverage checks, the four-state run, synthesis and placement, early sign-off in both modes, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage reruns when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the tree with hold repair a corner a session, global and detailed routing, the ECO stage on the routed database (two passes, each with setup and slew at SS, hold at FF in each mode, then one detailed route), fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per mode at SS and FF (one session each), netlist, SPEF, plain SDC per mode read back in OpenSTA |
| `make signoff` | views, the whole `signoff run`, the scan-shift simulation, the routed layout check, the clock report per corner and the four-state run |
| `make timing`, `make cts-timing`, `make grt-timing` | stage timing under the sign-off constraints of both modes, one corner a session |
| `make grt-clock` | the clock report on the global route's parasitics, to judge a tree before detailed routing |
| `make picture`, `make picture-routed` | layout pictures |
| `tests/scan/run.sh`, `tests/layout/run.sh`, `tests/clock/run.sh`, `tests/views/run.sh` | own checks (each with `--self-test` or a bad input that must fail) |
| `make model` | the Murphi models of the pipeline and the APB crossing |
| `tests/fourstate/run.sh` | the four-state reset run |

`VARIANT` names the flow variant (default `base`), and `make signoff` judges
that variant's layout. `build/` holds every output and is never committed.
