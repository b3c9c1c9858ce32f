# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 55,400 cells after synthesis at `QUEUE_DEPTH` 3, to be
signed off in the functional and scan-shift modes at the SS and FF corners.

![Routed layout with its clock nets, run 10](runs/10-routed.png)

The picture is run 10's layout. No picture of run 17's layout has been made yet.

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

The block is not signed off, and release 1.0 has not been made. Run 17, the
release run from a fresh clone of `a9bc125`, routed clean and stopped in its ECO
stage. Its routed database before the ECO was taken to GDS and judged by a whole
sign-off run at `8c05d08`: 25 checks pass, and open are slack, electrical and
record (clocks failed only on a pending row with no miss under it). Figures
below come from that run unless another is named (runs/17-release-run.rst).

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | -26.2 ps, 24 endpoints, before the ECO; +0.5 ps after the ECO's setup session under the flow's constraints, on a route that did not converge | run 17 |
| hold, func, FF | slack >= 0 | -5.9 ps, 4 scan inputs, before the ECO | run 17 |
| setup, shift, SS | slack >= 0 | met | run 17 |
| hold, shift, SS / TT / FF | slack >= 0 | -19.0 / -27.2 / -35.2 ps before the ECO, request inputs | run 17 |
| slew | 320 ps | 406 pins over at SS before the ECO, 44 after its setup session | run 17 |
| clock pin slew, port skew | sign-off limits | met at every corner | run 17 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 326.6 / 295.6 / 368.1 ps at SS, 208.1 / 191.5 / 243.0 ps at FF (`clk_fast` / `clk_line` / `clk_host`) | run 17, `scripts/clock_report.tcl` |
| skew in a domain and at crossing pairs | 80 ps | 67.9 / 45.8 / 70.2 ps in the domains at SS; 103.8 ps at the worst crossing pair (clk_host to clk_line) and up to 101.2 ps from the instrument SRAMs to their registers, at SS | run 17 |
| routing, DRC, LVS | no violation | clean before the ECO; 884 router markers after the ECO's setup session | run 17 |
| equivalence, RTL match, gate-level bench | pass | pass | run 17 |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6 | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 | bench `test=slot_steal` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 | 55,436 synthesized | run 17 |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2) | run 17 |
| utilization | 53% | 53.3% with the memories, routed | run 17 |
| static IR drop | 3% per rail | passed in sign-off | run 17 |
| power, workload | | 63.6 mW, an estimate where it rests on the memories' stated power | run 17 |
| coverage | 90% lines and branches | 99.6% and 97.9% | run 17 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | run 17 |

The block is flat, so the sign-off timing is its flat timing.

## State

Closed in this work, each with its row in the Design review:

- DR-39: the scan restitch of the tree stage handed functional loads to another
  register (112 registers, run 16); equiv, rtl and gatesim pass in run 17;
- DR-40: stacked macros abutted, so two SRAM pins could not be reached clean;
  they now stand 96 nm apart, and run 17 routed with no marker;
- DR-42 in part: leaf clusters are split by their reach, and clock pin slew is
  met;
- `test=slot_steal` catches a slot-steal cooldown of 0 or 1 host cycles;
- OTX interface, Resets, states the outcome of a `div_rst_n` pulse after
  power-up, and `test=divider_reset` checks it.

Open, each with its figure in `signoff/pending`:

- the ECO stage: on run 17 its detailed route stopped with DRT-1231 on an
  untouched scan enable pin; routed again in a second round it ended with 884
  markers, and its hold sessions have not run on this layout. Slack and slew,
  which the ECO repairs, are therefore open, and no GDS after an ECO exists;
- skew at the crossing pairs and from the SRAMs to their registers (up to
  103.8 ps at SS), because the tree is balanced with M5 resistance while the
  leaf nets route on M2 and M3; the clock layer target is missed for the same
  reason;
- the recorded figures in `runs/signoff.csv` are run 11's;
- `test=divider_reset_line` fails on the RTL: during a `div_rst_n` hold the
  XLGMII outputs change at the `clk_fast` rate, and a frame can end without
  Terminate or Error (DR-43, `tests/resets/run.sh`); the fix is an RTL change;
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` fails, so the depth stays 3;
- release 1.0, the hand-off views of the release layout and the integration
  figures from it (doc/integration.rst still gives run 10's);
- weaknesses known and not answered: the 5 ps hold margin on scan hops inside
  one leaf is not yet checked after an ECO; the commit messages of `190bc5d`
  name the locked resized cells as the cause of the shorts and of DRT-1231,
  which run 17's third attempt disproved.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the tree with hold repair a corner a session, global and detailed routing, the ECO stage on the routed database (setup at SS, hold at FF in each mode), fill and GDS |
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
