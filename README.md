# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 55,900 cells after synthesis at `QUEUE_DEPTH` 3, to be
signed off in the functional and scan-shift modes at the SS and FF corners.

![Routed layout of run 28](runs/28-routed.png)

The layout of run 28 with its clock nets: the nine memories in light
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

**The block is not signed off.** The latest layout is run 28, one fresh clone
of `11273ae` with `make signoff` at 12 threads (runs/28-signoff-run.rst). It
carries the divider change (DR-43), the six-branch upper clock level (DR-51)
and scan chains that run out from their ports and back (DR-52). It gave
`SIGNOFF FAIL otx (not signed off): 26 passed; failed: electrical, record;
open: slack`:

- func setup at SS misses by 3.6 ps on one path, behind a hold buffer that the
  memory write data needs and the functional path shares (DR-54); run 27b's
  two scan port misses are met;
- slew at FF is over 320 ps on 21 loads of one net (324.3 ps), and six scan
  ports have no buffer, a fault of the new scan order;
- record fails on the wire length against run 25b's recorded figures.

Its own clock report passes at SS and FF (344.3 ps `clk_fast` insertion at
SS against 350, 65.2 ps at the worst crossing pair), the scan-shift
simulation and the four-state run pass, and the routed layout check fails on
clock layers (62 shapes, 34.2 um).

After run 28 the scan ports keep their own buffers (`69de83e`) and the ECO's
slew session loads both corners (`4e62e6a`). Neither has been through a full
run. Run 29 took `8aaa88b` to global route only (runs/29-port-buffers-grt.rst):
every scan port reaches its own buffer, `scan_in[14]` meets its path by
+10.8 ps there, and the clock report passes at SS and FF (346.1 ps). The last layout with `SIGNOFF PASS` is run 25b, at `42b1e52`, before the
divider change (runs/25-signoff-run.rst).

Release 1.0 is commit `b853313`, built by run 20 (runs/20-release-run.rst). It
gave `SIGNOFF FAIL`, with func setup at SS 0.3 ps short on one endpoint. No
later release has been made, because no run has passed the project's own
checks too.

## Targets

Figures come from run 28 (fresh clone of `11273ae`, runs/28-signoff-run.rst)
unless another run is named. Sign-off's figures are read with extracted
parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | **-3.6** / +115.2 / +165.0 ps (missed at SS on one endpoint) | run 28 |
| hold, func, SS / TT / FF | slack >= 0 | +20.1 / +19.1 / +5.6 ps | run 28 |
| setup, shift, SS / TT / FF | slack >= 0 | +280.4 / +437.8 / +515.0 ps | run 28 |
| hold, shift, SS / TT / FF | slack >= 0 | +20.1 / +14.5 / +3.8 ps | run 28 |
| slew, capacitance, fanout | 320 ps, Liberty limits | **missed at FF**: 21 pins over, worst 324.3 ps; met at SS and TT | run 28 |
| port buffers | a buffer between each port and the logic | **missed** on six scan ports | run 28 |
| clock pin slew, port skew | sign-off limits | met at every corner; port skew 37.1 ps, clock slew 35.6 ps | run 28 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 344.3 / 300.7 / 332.6 ps at SS, 237.6 / 191.3 / 222.0 ps at FF (`clk_fast` / `clk_line` / `clk_host`) | run 28, `scripts/clock_report.tcl` |
| skew in a domain and at crossing pairs | 80 ps | 73.1 / 38.6 / 50.7 ps in the domains at SS; 65.2 ps at the worst crossing pair (clk_host to clk_fast) at SS, 53.5 ps at FF; 46.6 to 65.2 ps from the SRAMs to their registers at SS | run 28, `scripts/clock_report.tcl` |
| routing, DRC, LVS | no violation | 0 router violations; DRC with only the rule classes that stock blocks break; LVS clean | run 28 |
| equivalence, RTL match, gate-level bench | pass | pass | run 28 |
| clock wire layers | M5 to M7 above the leaves, pin access aside (OTX plan) | 86.2% of the 5,399 um above the leaves on M5 to M7; **62 shapes (34.2 um) below M5** beyond pin access. Leaf nets on the signal layers | run 28, `tests/layout/run.sh` (fails) |
| SLVT share | at most 28% of cells | 10.9% (6,362 of 58,469) | run 28 |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6 | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 | bench `test=slot_steal` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 | 55,907 synthesized, 58,469 placed and routed | run 28 |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2) | run 28 |
| utilization | at most 56% | 54.21% with the memories, routed | run 28 |
| static IR drop | 3% per rail | 1.69% | run 28 |
| power, workload | | 63.5 mW, an estimate: 54.6 mW of it is the memories' stated power | run 28 |
| coverage | 90% lines and branches | 99.6% and 97.9% | run 28 |
| mutants | 26 of 30, 14 of 20 | 100% of all and of control | run 28 |
| scan-shift simulation, four-state run | pass | pass | run 28 |

The block is flat, so the sign-off timing is its flat timing.
`runs/signoff.csv` still holds run 25b's figures (`signoff run --record` on
that layout); run 28 was not recorded, and its record check fails on the wire
length (671,132 um against 649,633 um).

## State

Closed in this work, each with its row in the Design review:

- DR-51: upper clock clusters are split at the memory columns, span at most
  60 um and hold up to six branches; the clock report passes on the routed
  layouts of runs 27b and 28 at SS and FF;
- DR-43: the divider runs on for eight `clk_fast` edges after `div_rst_n` is
  seen low; `test=divider_reset_line` passed among run 28's sign-off bench
  runs, and the four-state run passed in run 28;
- run 25b (at `42b1e52`, before DR-43) gives `SIGNOFF PASS` in both modes at
  SS, TT and FF, with the own clock report, the scan-shift simulation and the
  four-state run passing;
- DR-49, DR-50, DR-48 and the slew on the clock gates' SE pins (run 25), as
  the Design review records.

Open, each with its figure in `signoff/pending`:

- DR-52: the scan chains run out from their ports and back, which met run
  27b's two scan port misses in run 28 but lost six port buffers there; the
  ports keep their buffers since `69de83e`, not yet run (`otx:electrical`);
- DR-53: slew at FF on one 162-load net in run 28; the ECO's slew session
  loads both corners since `4e62e6a`, not yet run (`otx:electrical`);
- DR-54: func setup at SS -3.6 ps in run 28 behind a hold buffer that the
  memory write data needs and a functional path shares (`otx:slack`); no fix
  yet;
- clock wire layers: 62 short shapes below M5 on the nets above the leaves in
  run 28 (45 in run 25b, 82 in run 27b). Global routing keeps those nets on M5
  to M7; the detailed router adds the shapes, most of them outside the net's
  global-route guides (`clock_layers`);
- the `clk_fast` insertion delay at SS is 5.7 ps inside its limit in run 28,
  and the global route of the root net decides it;
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` fails, so the depth stays 3;
- weaknesses known and not answered: the tree stage's hold sessions still read
  the stock register libraries, so shift-mode hold is first seen after routing
  (mended by the ECO); every first ECO route has stopped once on a scan
  enable pin before its second round; the ECO's new nets are timed without
  wire, which the second pass only measures afterwards; the 5 ps hold margin on
  scan hops inside one leaf is not checked after an ECO; the stage stamps
  name the checkout's absolute path, so a checkout at another path rebuilds
  from synthesis; the commit message of `190bc5d` names the locked resized
  cells as the cause of the shorts and of DRT-1231, which runs 17 and 18
  disproved.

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
