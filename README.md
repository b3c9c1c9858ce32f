# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 55,400 cells after synthesis at `QUEUE_DEPTH` 3, to be
signed off in the functional and scan-shift modes at the SS and FF corners.

![Routed layout with its clock nets, run 19](runs/19-routed.png)

Run 19's layout with its clock nets: the nine memories in light green, port 0's
group in green and port 1's in yellow in the east band.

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

## Targets

The block is not signed off, and release 1.0 has not been made. Run 19 is the
latest layout: run 17's routed database (from the fresh clone of `a9bc125`)
taken through the corrected ECO stage, fill, GDS, the views and a whole
sign-off run at `29e3685` (runs/18-eco-rerun.rst). It is not a release run,
since the stages before the ECO were run 17's. Sign-off: 25 checks pass; open
are slack (one item: func setup at SS) and electrical (slew); routing failed only
because its pending row had no miss under it, and that row is now removed.
Figures below come from run 19 unless another is named.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | -68.5 ps, 20 endpoints into the notional multiplier, behind a buffer that the ECO cloned | run 19 |
| hold, func, SS / TT / FF | slack >= 0 | +19.1 / +11.8 / +5.2 ps | run 19 |
| setup, shift, SS | slack >= 0 | +325.4 ps | run 19 |
| hold, shift, SS / TT / FF | slack >= 0 | +19.1 / +11.8 / +1.7 ps | run 19 |
| slew | 320 ps | 38 pins over at SS (worst 366 ps), 2 at TT | run 19 |
| capacitance | Liberty limits | met | run 19 |
| clock pin slew, port skew | sign-off limits | met at every corner (port skew 40.4 ps) | run 19 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 326.6 / 295.5 / 369.4 ps at SS, 208.1 / 191.5 / 244.0 ps at FF (`clk_fast` / `clk_line` / `clk_host`) | run 19, `scripts/clock_report.tcl` |
| skew in a domain and at crossing pairs | 80 ps | 67.9 / 45.7 / 71.3 ps in the domains at SS; 104.9 ps at the worst crossing pair (clk_host to clk_line) and up to 102.5 ps from the instrument SRAMs to their registers, at SS; 87.7 ps clk_host to clk_line at FF | run 19 |
| routing, DRC, LVS | no violation | 0 router markers; DRC with only the rule classes that stock blocks break; LVS clean | run 19 |
| equivalence, RTL match, gate-level bench | pass | pass | run 19 |
| clock wire layers | M5 to M7, pin access aside (OTX plan) | 66.9% of the clock wire on M2 and M3, 2,153 shapes below M5 away from pins (leaf nets) | run 19, `tests/layout/run.sh` |
| SLVT share | at most 28% of cells | 10.1% | run 19 |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6 | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 | bench `test=slot_steal` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 | 55,436 synthesized, 57,825 placed | run 19 |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2) | run 19 |
| utilization | 53% | 54.0% with the memories, routed | run 19 |
| static IR drop | 3% per rail | 1.76% (12.3 mV) | run 19 |
| power, workload | | 63.6 mW, an estimate: 54.6 mW of it is the memories' stated power | run 19 |
| coverage | 90% lines and branches | 99.6% and 97.9% | run 19 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 19 |
| scan-shift simulation, four-state run | pass | pass | run 19 |

The block is flat, so the sign-off timing is its flat timing.
`runs/signoff.csv` holds run 18's figures (`signoff run --record`) with the
slack figures renewed from run 19 (`--only slack --record`).

## State

Closed in this work, each with its row in the Design review:

- DR-44: the ECO's detailed route now runs in sessions of its own, after all
  three repair sessions, and a round that stops on DRT-1231 starts again from
  the repaired database; runs 18 and 19 routed to 0 markers. The 884 markers of
  run 17 came from a second route in the session whose first one had stopped;
- DR-45: the ECO sessions time shift mode as sign-off does (one set of
  constraints, read after the parasitics; register libraries without the clock
  gates' `when` condition), and hold is met in both modes at every corner;
- DR-46: the ECO applies the flow's list of cells not to use, and the macros
  keep their status; capacitance is met;
- routing, DRC and LVS pass on a layout after the ECO, and the hand-off views
  were built from it (`7eb3d85`; the shift-mode views now count the divided
  clocks from the root);
- `runs/signoff.csv` records the layout of runs 18 and 19.

Open, each with its figure in `signoff/pending`:

- func setup at SS, -68.5 ps on 20 endpoints, and slew on 38 pins at SS: nets
  that the ECO's repair timed on the global route came out longer after its
  detailed route; the ECO stage needs a further setup session on the
  extraction of its own route (run 18, with other buffers, met setup at
  +0.08 ps);
- skew at the crossing pairs and from the SRAMs to their registers (up to
  104.9 ps at SS): the clk_host registers end latest, most of the gap lies in
  the first level below the clk_host divider gate, and the tree is balanced
  with M5 resistance while the leaf nets route on M2 and M3; the clock layer
  target is missed for the same reason;
- `test=divider_reset_line` fails on the RTL: during a `div_rst_n` hold the
  XLGMII outputs change at the `clk_fast` rate, and a frame can end without
  Terminate or Error (DR-43, `tests/resets/run.sh`); the fix is an RTL change;
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` fails, so the depth stays 3;
- release 1.0: no fresh-clone run has gone through the corrected ECO stage,
  and doc/integration.rst gives run 19's figures for a layout that is not
  signed off;
- weaknesses known and not answered: the tree stage's hold sessions still read
  the stock register libraries, so shift-mode hold is first seen after routing
  (about 400 endpoints, mended by the ECO); every ECO route so far stopped once
  on the same scan enable pin before its second round; the 5 ps hold margin on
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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the tree with hold repair a corner a session, global and detailed routing, the ECO stage on the routed database (setup and slew at SS, hold at FF in each mode, then one detailed route), fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per mode at SS and FF (one session each), netlist, SPEF, plain SDC per mode read back in OpenSTA |
| `make signoff` | views, the whole `signoff run`, the scan-shift simulation, the routed layout check, the clock report per corner and the four-state run |
| `make timing`, `make cts-timing`, `make grt-timing` | stage timing under the sign-off constraints of both modes, one corner a session |
| `make picture`, `make picture-routed` | layout pictures |
| `tests/scan/run.sh`, `tests/layout/run.sh`, `tests/clock/run.sh`, `tests/views/run.sh` | own checks (each with `--self-test` or a bad input that must fail) |
| `tests/resets/run.sh` | bench runs outside the sign-off lists, by default `test=divider_reset_line` (a listed miss) |
| `make model` | the Murphi models of the pipeline and the APB crossing |
| `tests/fourstate/run.sh` | the four-state reset run |

`VARIANT` names the flow variant (default `base`), and `make signoff` judges
that variant's layout. `build/` holds every output and is never committed.
