# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 55,900 cells after synthesis at `QUEUE_DEPTH` 3, to be
signed off in the functional and scan-shift modes at the SS and FF corners.

![Routed layout of run 33](runs/33-routed.png)

The layout of run 33 (release 1.2) with its clock nets: the nine memories in
light green, port 0's group in green and port 1's in yellow in the east band.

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

**The block is not signed off**: the project's own routed layout check fails
on clock wire layers (`clock_layers` in `signoff/pending`), the one open
layout class. Four attempts have not closed it. The fourth (release 1.2) cut
it from 59 shapes (32.8 um) in run 31 to 13 shapes (6.0 um) in runs 32 and
33, and no further attempt is planned.

The latest layout is run 33 (runs/33-release-run.rst): one fresh clone of
`0753557` with an empty `build/` and `make signoff NUM_CORES=12`. An
out-of-memory kill stopped its first ECO route, and the same command, run
again in that checkout, went on from the start of the ECO stage. The make
target's own sign-off failed only on the clone's `signoff/pending`, which
still listed run 32's slew miss. `signoff run signoff/otx.toml` on run 33's
layout with the head's pending list gave `SIGNOFF PASS otx: 29 passed`. In the target the
scan-shift simulation, the clock report at SS and FF and the four-state run
pass, and the routed layout check fails on clock layers alone. The final
DEF's SHA-1 is `96cd1d68daf9b2d7c49abbf5df0fd2a791b9485a` and the netlist's
`11ec8fa4f51fdaf5425f195d46ab1de2c47b96e0`.

Release 1.2 is commit `0753557`, built by run 33, with clock wire layers
open. Its changes to the layout are that the clock nets above the leaves are
detail-routed alone before every other net (OTX plan, Clock tree), and that
the ECO's slew session also buffers pins inside its 5% margin. Run 32 built
`3d3b0f5` without the second change and failed sign-off on one pin at 0.320
ns of slew. Release 1.1 was commit `ab7c49c`, built by run 31
(runs/31-release-run.rst), which gave `SIGNOFF PASS` with 59 stray clock
shapes. Release 1.0 was commit `b853313`, built by run 20
(runs/20-release-run.rst).

Release 1.3 adds the reduce-only check (OTX interface, Checks, check 8, and
the `CHECKS` register) as a functional ECO on release 1.2's routed database
(OTX plan, Release 1.3). It is in progress and has no release run:

- the specification, the RTL, bench and model patches in `eco/`, the cone
  stated against the released netlist with its map, the patch script
  `flow/eco_patch.tcl`, the make targets and the ECO's sign-off
  configuration `signoff/otx_eco.toml` are in place;
- on the patched copy the bench (with `test=reduce_only`), coverage and
  mutants pass (`signoff run signoff/otx_eco.toml --only
  lock,design,bench`, and the mutant and coverage run of the bench's own
  checkout), and CI runs that bench;
- the ECO ran once, on run 32's database (run 34, runs/34-eco-trial.rst):
  the patch added 39 flops and 341 gates with no existing cell moved, the
  two repair passes and their routes converged, and `signoff run
  signoff/otx_eco.toml --only bench,logic,timing,layout,decks` gave 22
  passes, `equiv` open (below) and `frozen` passing with logic kept. Setup
  and hold are met in both modes at SS, TT and FF (+20.1 ps func setup at
  SS), and the scan-shift simulation, the clock report and the four-state
  run pass. Its routes added stray clock shapes below M5 (21 against the
  start's 13), which breaks the ECO's own rule;
- `eco/start.sha1` holds run 33's values, the start of the ECO. The ECO has
  not yet run on run 33's database.

## Targets

Figures come from run 33 (fresh clone of `0753557`, `make signoff`,
runs/33-release-run.rst) unless another run is named. Sign-off's figures are
read with extracted parasitics and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +19.6 / +118.8 / +167.3 ps | run 33 |
| hold, func, SS / TT / FF | slack >= 0 | +10.4 / +12.4 / +5.3 ps | run 33 |
| setup, shift, SS / TT / FF | slack >= 0 | +299.3 / +453.4 / +529.5 ps | run 33 |
| hold, shift, SS / TT / FF | slack >= 0 | +10.4 / +12.2 / +5.3 ps | run 33 |
| slew, capacitance | 320 ps, Liberty limits | met at SS, TT and FF in both modes, worst slew 303 ps at `_61317_/B` at SS. Fanout is limited by neither Liberty nor the SDC | run 33 (run 32: 0.320 ns at one pin, over) |
| port buffers | a buffer between each port and the logic | met | run 33 |
| clock pin slew, port skew | sign-off limits | met at every corner; port skew 27.8 ps, clock slew 35.7 ps | run 33 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 331.3 / 294.4 / 322.1 ps at SS, 218.6 / 185.2 / 210.5 ps at FF (`clk_fast` / `clk_line` / `clk_host`) | run 33, `scripts/clock_report.tcl` |
| skew in a domain and at crossing pairs | 80 ps | 55.6 / 35.3 / 39.9 ps in the domains at SS; 58.7 ps at the worst crossing pair (clk_fast to clk_line) at SS, 47.1 ps at FF; 30.2 to 50.3 ps from the SRAMs to their registers at SS | run 33, `scripts/clock_report.tcl` |
| routing, DRC, LVS | no violation | 0 router violations; DRC with only the rule classes that stock blocks break; LVS clean | run 33 |
| equivalence, RTL match, gate-level bench | pass | pass | run 33 |
| clock wire layers | M5 to M7 above the leaves, pin access aside (OTX plan) | 88.9% of the 5,305 um above the leaves on M5 to M7; **13 shapes (6.0 um) below M5** beyond pin access (59 shapes, 32.8 um, in run 31). Leaf nets on the signal layers | run 33, `tests/layout/run.sh` (fails) |
| SLVT share | at most 28% of cells | 11.1% (6,509 of 58,407) | run 33 |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6 | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 | bench `test=slot_steal` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 | 55,907 synthesized, 58,407 placed and routed | run 33 |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2) | run 33 |
| utilization | at most 56% | 54.16% with the memories, routed | run 33 |
| static IR drop | 3% per rail | 1.69% | run 33 |
| power, workload | | 63.5 mW, an estimate: 54.6 mW of it is the memories (31.6 mW from their Liberty and the stated 23.0 mW) | run 33 |
| coverage | 90% lines and branches | 99.6% and 97.9% | run 33 |
| mutants | 26 of 30, 14 of 20 | 100% of all and of control | run 33 |
| scan-shift simulation, four-state run | pass | pass | run 33 |

The block is flat, so the sign-off timing is its flat timing.
`runs/signoff.csv` holds run 30b's figures (`signoff run --record` on that
layout, after its `make signoff`); the sign-off of runs 31, 32 and 33
compared their figures with them and passed.

## State

Closed in this work, each with its row in the Design review where it has one:

- release 1.2's slew miss: the ECO's slew session lowers the limit by its 5%
  margin before it buffers long routed nets, so pins inside the margin are
  buffered too (`0753557`). Run 33 meets slew at every corner (303 ps at
  worst), where run 32 had one pin at 0.320 ns;
- release 1.3's function is specified (OTX interface, Tables, Checks,
  Registers), and its RTL, bench and model are patches in `eco/` on which the
  bench, coverage and mutants pass. A fresh reading of the patch and the ECO
  script found no fault in the logic and five in the set-up (DR-60 to
  DR-64), of which DR-61 to DR-64 are closed. The review rows of the plan's
  first version close with the bench and run 34: DR-55 (bit 122 with the
  enable at 0, the macro pin's route), DR-56 (the repair passes after the
  patch), DR-57 (`frozen`) and DR-58 (the start check fails on a changed
  start);
- the hand-off documents (OTX integration, OTX plan, the Design review) carry
  the figures of the latest release run, each naming its run, and explain why
  the finish stage's stock IR report (52.8 mV, 8.39% of 0.63 V in runs 32 and 33)
  reads more than sign-off: it takes the timer's default activity at SS and
  the memories' Liberty power only (DR-55 to DR-59 added, open);
- one `make signoff` from a clean checkout of a single commit gives `SIGNOFF
  PASS` (run 31, `ab7c49c`). Run 32 (`3d3b0f5`) failed electrical on one
  pin, and run 33 (`0753557`) meets it;
- the layout self-test shows the clock-layer fault on a layout that already
  fails clock layers, by comparing the faulty copy's count of stray shapes
  with the input's (`b414787`, passed on the layouts of runs 31 and 32);
- DR-54: the ECO's hold sessions leave alone the nets with less than 180 ps
  of functional setup slack at SS, listed by its setup session, and give a
  failing hold endpoint on such a net a buffer of its own. With the ECO's
  20 ps setup margin, func setup at SS is +20.1 ps in runs 30b and 31 (run 28:
  -3.6 ps behind a shared hold buffer);
- DR-53: the ECO's slew session loads both corners and buffers every pin
  inside its margin, and no pin is over its slew limit at any corner in runs
  30b, 31 and 33 (run 32: one pin at the limit at SS);
- DR-52: the scan chains run out from their ports and back, and each scan port
  keeps its buffer. No scan port path misses in runs 30b and 31;
- DR-51: upper clock clusters are split at the memory columns, span at most
  60 um and hold up to six branches. The clock report passes on the routed
  layouts of runs 27b, 28, 30b and 31 at SS and FF;
- DR-43: the divider runs on for eight `clk_fast` edges after `div_rst_n` is
  seen low. `test=divider_reset_line` passes among the sign-off bench runs,
  and the four-state run passed in runs 28, 30b and 31;
- DR-29 and DR-33, closed by run 31: the ports' registers in the east band
  give 28.0 ps of port skew routed, and the configuration read-back meets
  setup at SS with one register step;
- DR-49, DR-48 and the slew on the clock gates' SE pins (run 25), as the
  Design review records.

Open, each with its figure in `signoff/pending`:

- clock wire layers: 13 short shapes (6.0 um) below M5 on the nets above the
  leaves in runs 32 and 33, from 59 (32.8 um) in run 31 (`clock_layers`, DR-50). The
  nets are now routed alone first with the signal layers closed to them away
  from their pins. Eleven of the shapes are steps of 0.01 to 0.14 um from one
  M5 track to the next inside the pin window of another clock net, which the
  obstructions cannot keep apart. Two are runs of 2.5 and 2.7 um on M4 into
  the `pclk` root buffer's pins, on nets that a later route tore up and routed
  again (the main route for `pclk`, the ECO's second route for
  `clknet_0_pclk`). Four attempts have not closed the class, so the block is
  not signed off;
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` fails, so the depth stays 3
  (`depth2_forwarding`);
- release 1.3 has no release run. The ECO has run once, on run 32's database
  (run 34), and not yet on run 33's, which is its start. `make signoff` does
  not yet build the ECO; `make eco-signoff` does. The `[frozen]` list of
  flops that follow a new scan flop comes from run 34's patch and must be
  read again from the ECO on run 33's database (DR-60);
- the ECO's routes add stray clock shapes below M5 on the nets above the
  leaves: 21 (11.6 um) against its start's 13 in run 34 (`eco_clock_layers`,
  DR-59);
- `equiv` of the ECO's netlist with the patched RTL's synthesis leaves 17 CRC
  registers of the encoders undecided (run 34), logic that the change does not touch,
  because the two syntheses map the CRC's XOR trees differently
  (`otx_eco:equiv`, a `tool:` row). `[frozen]` keeps those registers' logic
  from the start, whose own `equiv` passed in run 33.

Weaknesses known and not answered:

- The ECO puts each new scan flop into the chain of the nearest flop on its
  leaf, so the chains grow unevenly (591 to 611 flops on `clk_fast` in run
  34, from 591), and shift takes about 3% longer.
- To keep the bench at twelve runs, the patched bench replays the FIX cases
  inside `test=checks` instead of a run of their own.
- Beyond a position of 2^33 - 2 check 6 fails every order, so check 8 is seen
  there only as a failed order, whatever it decides.

- Cell rows that begin beside a memory's 2 um halo reach their first M5 strap
  4.1 to 5.2 um away, fed from one side, since the strap of the 5.4 um pitch
  there falls inside the halo. The finish stage's stock IR report puts its
  worst drop there, and at the workload's power such a rail end adds up to
  7.2 mV (run 31, OTX plan, M7 band and power grid). The block's drop stays inside its
  limit, and the grid is unchanged.
- The ECO's hold sessions hold about a fifth of the nets. A hold miss whose
  path cannot take a split buffer would stop the session, which no run has
  shown.
- The 20 ps ECO setup margin comes from two runs' differences (runs 28 and
  30a), not from a bound.
- The tree stage's hold sessions still read the stock register libraries, so
  shift-mode hold is first seen after routing and mended by the ECO.
- The ECO's new nets are timed without wire, which the second pass only
  measures afterwards.
- The 5 ps hold margin on scan hops inside one leaf is not checked after an
  ECO.
- The commit message of `190bc5d` names the locked resized cells as the cause
  of the shorts and of DRT-1231, which runs 17 and 18 disproved.

## Tools

The project needs these installed tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its `SIGNOFF PASS` counts as signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | synthesis, floorplan, placement, tree, routing, GDS |
| OpenROAD and OpenSTA, Yosys with `read_slang` | flow, timing and the read-back of the SDC views |
| Verilator | the testbench, through `signoff`, and the reset entry test |
| Icarus Verilog | the four-state reset run and the scan-shift simulation |
| KLayout | GDS streaming |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |

No package was substituted.

## Use

| command | does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: lock, design, bench, mutant and coverage checks, the release 1.3 bench on the patched copy, the four-state run, the reset entry test, synthesis and placement, early sign-off in both modes, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage reruns when its inputs' content changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the tree with hold repair a corner a session, global and detailed routing, the ECO stage on the routed database (two passes, each with setup and slew at SS, hold at FF in each mode, then one detailed route), fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per mode at SS and FF (one session each), netlist, SPEF, plain SDC per mode read back in OpenSTA |
| `make signoff` | views, the whole `signoff run`, the scan-shift simulation, the routed layout check, the clock report per corner and the four-state run |
| `make timing`, `make cts-timing`, `make grt-timing` | stage timing under the sign-off constraints of both modes, one corner a session |
| `make grt-clock` | the clock report on the global route's parasitics, to judge a tree before detailed routing |
| `make picture`, `make picture-routed` | layout pictures |
| `tests/scan/run.sh`, `tests/layout/run.sh`, `tests/clock/run.sh`, `tests/views/run.sh` | own checks (each with `--self-test` or a bad input that must fail) |
| `make eco-source`, `make eco-synth` | release 1.3: the patched copy of RTL, bench and model in `build/eco`, the patched RTL's synthesis and the cone's |
| `make eco-layout` | release 1.3: the release's base stages at 12 threads, the start check against `eco/start.sha1`, the patch on the routed database, its route and the two ECO repair passes, fill and GDS (variant `eco`) |
| `make eco-signoff` | release 1.3: views of the ECO layout, `signoff run signoff/otx_eco.toml` and the project's checks on it, with the stray clock shapes compared with its start |
| `make model` | the Murphi models of the pipeline and the APB crossing |
| `tests/fourstate/run.sh` | the four-state reset run |
| `tests/reset_entry/run.sh [--rtl DIR]`, `make reset-entry` | `rst_n` and `div_rst_n` falling at each half `clk_fast` cycle of a host cycle at `QUEUE_DEPTH` 2, 3 and 6; fails on a request or fill taken at a `clk_host` edge with `quiet` or `reset_host` high |

`VARIANT` names the flow variant (default `base`), and `make signoff` judges
that variant's layout. `build/` holds every output and is never committed.
