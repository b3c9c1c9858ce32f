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

The picture is run 10's layout, the last one routed to GDS. Run 14 has the
placement with the east band regions that later runs use.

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

The block is not signed off. No layout since run 10 has reached GDS. The
layout of run 16 has the RTL after its one post-freeze change, the east band and
reset regions, and the balanced tree with 2,711 hold buffers. Its first detailed
route stalled at about 270 markers, nearly all on one rule of the clock nets'
double-width wires. With that rule corrected, the second route finished with
two markers, and its ECO stage was repairing 94 setup endpoints (-60.5 ps at SS
after routing) when this commit was made (runs 12 and 16). Figures come from the runs named; the
timing of run 16 is read at global routing with placement parasitics, under the
sign-off constraints, one corner a session.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS | slack >= 0 | -8.4 ps, 7 endpoints, at global routing (run 16); -278.9 ps after routing with the first tree (run 11) | runs 16 and 11 |
| hold, func, FF | slack >= 0 | +7.1 ps at global routing (run 16); -492.2 ps after routing with the first tree, hold not repaired there (run 11) | runs 16 and 11 |
| setup, shift, SS | slack >= 0 | +363.5 ps at global routing (run 16); +379.5 ps after routing (run 11) | runs 16 and 11 |
| hold, shift, FF | slack >= 0 | -26.9 ps, 10 endpoints, at global routing, for the ECO's shift session (run 16) | run 16 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 344 / 373 / 363 ps at SS (`clk_fast` / `clk_line` / `clk_host`), placed | run 08 |
| skew in a domain and at crossing pairs | 80 ps | 36 / 68 / 37 ps in the domains, 45 ps at the worst of 9,551 crossing pairs, SS, placed | run 08 |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6, and beside FIX frames on the other port | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word, idle port | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| request to verdict | 8 fast cycles | held by an RTL assertion in every bench run | bench |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 at depth 3, 3 at depth 6 | bench `test=apb_starvation`, `test=slot_steal` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 (OTX plan, Planned size after synthesis) | 55,436 synthesized | run 16 |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2), 1.5:1, long edges west and east | run 16, floorplan check |
| utilization | 53% | 52.45% after placement; 52.8% after routing in run 10 | floorplan check in CI at `a071a47`, run 10 |
| SLVT share | at most 28% of cells | 9.9% after placement | floorplan check in CI at `a071a47` |
| M7 band for the top | a third of the M7 tracks | 807 of 2,421 tracks blocked over columns A and B | floorplan check |
| static IR drop | 3% per rail | 1.80% (12.6 mV) | run 11 |
| power, workload | | 59.8 mW, 52.2 mW of it the memories' stated power, an estimate | run 11 |
| coverage | 90% lines and branches | 99.6% and 97.9% by the design's own bench | `signoff --only` bench, mutants and coverage at `23c71bd` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same run |
| DRC, LVS, routing | no violation | run 10: 21,771 DRC markers and 28,002 router markers from patches lost in its ECO stage, 8 M2 shapes missing from the GDS; both causes fixed (runs 15 and 16's ECO stage), not yet through a sign-off run | runs 10, 15 |

The block is flat, so the sign-off timing is its flat timing and no separate
flat analysis across levels applies.

## State

Closed: the specification, the Murphi models (`make model`), the RTL (frozen at
`9883be0`, with the one queue-room change `ec3c7ff` after it), the self-checking
testbench with the Python reference model, coverage and mutants in CI, the
four-state reset run with a second `div_rst_n` pulse, constraints for both modes,
full scan with 16 chains and the scan-shift simulation (`tests/scan/run.sh`),
the scripted clock tree, the whole flow to GDS with an ECO stage, and the
hand-off views (`make views`: GDS, LEF with the M7 band free, Liberty per mode at
SS and FF, netlist, SPEF, plain SDC per mode read back in OpenSTA; written so far
from run 10's layout). Two whole sign-off runs were made on run 10's layout
(runs 10 and 11); 19 checks pass there.

Closed since then, each with its test or run (Design review, DR-29 to DR-38):

- the port logic is placed in the east band beside its pins (run 14);
- hold buffers fell from 8,077 to 2,711 by stitching the chains along the
  tree's leaves (runs 13 and 16);
- the 8 M2 shapes missing from the GDS were traced to the stream step, which now
  gets a DEF split at those stubs (run 15);
- the ECO stage keeps the router's patches, and repairs setup at SS, hold at FF
  and shift-mode hold at FF in sessions of their own;
- stage timing reads the sign-off constraints of both modes, one corner a
  session (`make timing`, `cts-timing`, `grt-timing`);
- the rate with copies holds 19.00 line cycles per frame (`ec3c7ff`);
- `test=divider_reset`, `test=apb_starvation` and `test=slot_steal`; the last
  catches the mutant that survived before;
- the planned size and the threshold-voltage plan in the plan.

Open, each with its figure in `signoff/pending`:

- routing, drc and lvs: no sign-off run since run 10. Run 16's first route
  stalled on Rect Only markers of the clock nets' double-width rule. The rule
  now keeps the default width, and the second route finished with two markers
  (M4 spacing at two SRAM pins); its ECO, GDS and sign-off run had not finished
  when this commit was made;
- slack, clocks and electrical on a routed layout of the balanced tree; at
  global routing run 16 misses func setup at SS by 8.4 ps and shift hold at FF
  by 26.9 ps, for the ECO stage to mend;
- insertion delay, skew and clock layers on a routed database;
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` still fails, so the depth
  stays 3;
- release 1.0 (one `make signoff` from a clean clone) has not been run;
- weaknesses that are known and not yet answered: the 5 ps hold margin on scan
  hops inside one leaf is unchecked after routing; `test=slot_steal` does not
  catch a slot-steal cooldown that is too short; OTX interface, Resets, does not
  state the cut frame, the readies or the phase outputs for a `div_rst_n` pulse
  after power-up, so `test=divider_reset` prints them without checking them.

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
| `make model` | the Murphi models of the pipeline and the APB crossing |
| `tests/fourstate/run.sh` | the four-state reset run |

`VARIANT` names the flow variant (default `base`), and `make signoff` judges
that variant's layout. `build/` holds every output and is never committed.
