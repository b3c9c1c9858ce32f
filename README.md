# OTX order-entry transmit engine

OTX takes finished orders from strategy logic on two 256-bit request ports,
checks each one against six tables held in nine SRAMs, and sends it as an
Ethernet/IPv4/TCP frame, binary or fixed-width FIX, on one of two 40GbE XLGMII
transmit ports (and on the other one too when the order is copied to a backup
session). It runs on `clk_fast` at 1.25 GHz with `clk_line` and `clk_host`
divided on the block, and on a 100 MHz APB clock. The block `otx` is one flat
level in ASAP7, about 55,900 cells after synthesis at `QUEUE_DEPTH` 3, to be
signed off in the functional and scan-shift modes at the SS and FF corners.

![Routed layout of run 35](runs/35-routed.png)

The layout of run 35 with its clock nets: the nine memories in
light green, port 0's group in green and port 1's in yellow in the east band.

The specification is in `doc/` (OTX interface for the ports, registers, tables
and frames; the plan for clocks, pipeline, floorplan and margins; integration
notes with the hand-off views; the design review table). The runs are recorded
in `runs/`.

The RTL was frozen at commit `9883be0`. Two changes came after the freeze,
each with its reason from a failing case. Own and backup frames share each
queue's entries (`ec3c7ff`), so a port keeps 19 line cycles per frame with
copies too (Design review, DR-34). At the entry into a core reset the core
stops at the `clk_host` edge that loads the readies low, so no request or
fill is taken by a core in reset, and an APB table access answers only once
its memory has taken it (`c704689` and `6dc9242`, DR-8 and DR-65). The outline was fixed at the freeze and is a locked goal:
die 154.98 x 231.39 um, core 152.82 x 229.23 um (OTX plan, Outline at RTL
freeze).

## Sign-off state

**The block is not signed off**: the project's own routed layout check fails
on clock wire layers (`clock_layers` in `signoff/pending`), the one open
layout class. Four attempts have not closed it. Run 35 has 8 shapes (1.0 um)
below M5 on the nets above the leaves, from 13 (6.0 um) in runs 32 and 33 and
59 (32.8 um) in run 31, and no further attempt is planned. The readies
also miss the first text's bound of 4 fast cycles after a reset assertion
(`ready_fall`, up to 6).

The latest layout is run 35 (runs/35-reset-entry-run.rst): one fresh clone of
`6dc9242` with an empty `build/` and `make signoff NUM_CORES=12`. It lays out
the mended reset entry. The target's own sign-off, which runs the bench of
`6dc9242`, was stopped once its bench had failed on `test=slot_steal`, whose
timing the bench later stopped taking from the length of an APB access.
`signoff run signoff/otx.toml` of the head on run 35's layout then failed on
`record` alone: two figures of that bench run changed with it (holds seen on
port 0 48 against 47, on port 1 28 against 39), and the wire is 628,796 um
against run 30b's recorded 667,980 um. `signoff run --record` on the same
layout then gave `SIGNOFF PASS otx: 28 passed` (record not applicable while
it writes `runs/signoff.csv`). In the target the scan-shift
simulation, the clock report at SS and FF and the four-state run pass, and
the routed layout check fails on clock layers alone. The commits after
`6dc9242` change the bench, tests, model and documents, never the RTL or the
flow, so the head builds run 35's layout. The final DEF's SHA-1 is
`58777a553aabf8f0aaa5bf35710d38540df42b15` and the netlist's `ec2f95e5941b93208c0ba613c604f8ed993438f8`.

Release 1.2 is commit `0753557`, built by run 33 (runs/33-release-run.rst),
with clock wire layers open and `SIGNOFF PASS otx: 29 passed` from a second
`signoff run` on its layout. Release 1.1 was commit `ab7c49c`, built by run 31
(runs/31-release-run.rst), which gave `SIGNOFF PASS` with 59 stray clock
shapes. Release 1.0 was commit `b853313`, built by run 20
(runs/20-release-run.rst).

Release 1.3 adds the reduce-only check (OTX interface, Checks, check 8, and
the `CHECKS` register) as a functional ECO (OTX plan, Release 1.3). It is in
progress and has no release run:

- the RTL, bench and model patches in `eco/` apply to the head, where the
  patched bench passes (`make eco-bench`, run by CI) and its coverage and
  mutants passed before the reset-entry change;
- the ECO itself was stated against release 1.2's database: the cone
  (`eco/otx_eco_cone.sv` with `eco/cone.map`), the start check
  (`eco/start.sha1`, run 33's values), the patch script `flow/eco_patch.tcl`,
  the targets `make eco-start`, `eco-layout` and `eco-signoff`, and the
  layout part of `signoff/otx_eco.toml`. They run at commit `c6546d6`, the
  last with release 1.2's RTL, and stay outside `make signoff` and CI. At the
  head the start check cannot pass, because the head builds run 35's layout,
  whose final DEF's SHA-1 differs from `eco/start.sha1`. The cone does not
  hold the reset-entry change, so the ECO must be stated again against the
  next release's netlist;
- the ECO ran once, on run 32's database (run 34, runs/34-eco-trial.rst):
  the patch added 39 flops and 341 gates with no existing cell moved, and
  `signoff run signoff/otx_eco.toml --only bench,logic,timing,layout,decks`
  gave 22 passes with `equiv` open. Its routes added stray clock shapes
  below M5 (21 against the start's 13).

## Targets

Figures come from run 35 (fresh clone of `6dc9242`, `make signoff`, and
`signoff run` of the head on its layout, runs/35-reset-entry-run.rst) unless
another run is named. Sign-off's figures are read with extracted parasitics
and 5% OCV.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +20.4 / +116.4 / +169.4 ps | run 35 |
| hold, func, SS / TT / FF | slack >= 0 | +26.8 / +19.5 / +5.2 ps | run 35 |
| setup, shift, SS / TT / FF | slack >= 0 | +338.3 / +486.3 / +556.5 ps | run 35 |
| hold, shift, SS / TT / FF | slack >= 0 | +19.5 / +13.6 / +5.2 ps | run 35 |
| slew, capacitance | 320 ps, Liberty limits | met at SS, TT and FF in both modes, worst slew 302.7 ps at `_76098_/B1` at SS. Fanout is limited by neither Liberty nor the SDC | run 35 |
| port buffers | a buffer between each port and the logic | met | run 35 |
| clock pin slew, port skew | sign-off limits | met at every corner; port skew 20.3 ps, clock slew 38.0 ps | run 35 |
| insertion delay | 350 ps `clk_fast`, 420 ps divided | 323.8 / 292.4 / 316.6 ps at SS, 216.5 / 189.1 / 204.0 ps at FF (`clk_fast` / `clk_line` / `clk_host`) | run 35, `scripts/clock_report.tcl` |
| skew in a domain and at crossing pairs | 80 ps | 62.8 / 32.0 / 29.6 ps in the domains at SS; 45.2 ps at the worst crossing pair (clk_host to clk_fast) at SS, 38.1 ps at FF; 21.1 to 55.1 ps from the SRAMs to their registers at SS | run 35, `scripts/clock_report.tcl` |
| routing, DRC, LVS | no violation | 0 router violations; DRC with only the rule classes that stock blocks break; LVS clean | run 35 |
| equivalence, RTL match, gate-level bench | pass | pass | run 35 |
| clock wire layers | M5 to M7 above the leaves, pin access aside (OTX plan) | 89.2% of the 4,874 um above the leaves on M5 to M7; **8 shapes (1.0 um) below M5** beyond pin access (13 shapes, 6.0 um, in run 33). Leaf nets on the signal layers | run 35, `tests/layout/run.sh` (fails) |
| SLVT share | at most 28% of cells | 10.8% (6,264 of 57,965) | run 35 |
| binary frame rate per port | 19 line cycles | 19.00, with 30% copies too, at depths 2, 3, 4 and 6 | bench `test=workload`, `test=saturate`, `test=cross_port` |
| request to Start word, idle port | 3 line cycles on the request's own port | 3.00 | bench `test=workload` |
| backup frame of a copy to Start word | stated apart (OTX interface, Latency and rate) | line edge 4 for a copy on port 0, 6 on port 1 | bench `test=copy_idle` |
| APB table access wait for a slot | 4.5 host cycles (OTX interface, Order of operations) | 2 | bench `test=slot_steal` |
| readies low after a reset assertion | 4 fast cycles (first text of OTX interface, Resets) | **not met**: up to 6 fast cycles, 7 when the first synchroniser stage resolves late; latest transfer 5.75 fast cycles after the fall, none at a host edge with `quiet` or the core reset high | `tests/reset_entry` at `2cf822c` |
| size | 55,685 planned at `QUEUE_DEPTH` 3 | 55,754 synthesized, 57,965 placed and routed | run 35 |
| outline | die fixed at RTL freeze, at most 35,861 um2 | 154.98 x 231.39 um (35,860.8 um2) | run 35 |
| utilization | at most 56% | 53.95% with the memories, routed | run 35 |
| static IR drop | 3% per rail | 1.82% (12.7 mV) on VDD, 1.76% on VSS | run 35 |
| power, workload | | 63.3 mW, an estimate: 54.6 mW of it is the memories (31.6 mW from their Liberty and the stated 23.0 mW) | run 35 |
| coverage | 90% lines and branches | 99.8% and 97.9% | run 35 |
| mutants | 26 of 30, 14 of 20 | 100% of all and of control; 100% and 95.0% by the design's own bench alone | run 35 |
| scan-shift simulation, four-state run | pass | pass | run 35 |

The block is flat, so the sign-off timing is its flat timing.
`runs/signoff.csv` holds run 35's figures (`signoff run --record` of the head
on its layout). Runs 31, 32 and 33 compared theirs with run 30b's and passed;
run 35 differed from run 30b's record in two bench figures, which the
corrected `test=slot_steal` changed, and in a wire 5.9% shorter.

## State

Closed in this work, each with its row in the Design review where it has one:

- requests and fills taken by a core in reset (DR-8). The readies are
  `clk_host` registers and cannot fall between host edges, so the core now
  stops at the host edge that loads them low, and a stopped core always goes
  through a core reset, also after a pulse shorter than the minimum width.
  The reset-entry test (`tests/reset_entry`, `rst_n` and `div_rst_n` falling
  at every half fast cycle of a host cycle at depths 2, 3 and 6) finds no
  transfer at a host edge with `quiet` or the core reset high, the latest
  5.75 fast cycles after the fall; it fails on `c6546d6`. OTX interface,
  Resets, gives the readies 6 fast cycles and stops the core at their edge;
- APB sequence and token writes cut by `rst_n` answered done and not done
  (DR-65). Every table access answers only once its memory has taken it, and
  the acknowledge is held through the core reset until the request falls.
  `test=apb_reset` cuts a write of each table at every half fast cycle of its
  access, and fails on `c6546d6`. The APB message model holds the
  acknowledge in the same way and passes (`make model`);
- OTX interface, integration notes and plan state the reset timing, register
  corners and ordering rules as built (`fill_ready` at P + 8, the cut frame,
  APB accesses until STATUS bit 0, bits that a register does not name, slot
  steals, the readies, the busy port's Start word, backup frames);
- run 35 lays out the mended RTL (figures in the table above);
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

- readies after a reset assertion: the first text of OTX interface, Resets,
  gave both readies and `fill_ready` low within 4 fast cycles of the
  assertion. The design takes up to 6, or 7 when the first synchroniser
  stage resolves late, because the readies are `clk_host` registers behind a
  two-stage synchroniser and can fall only at a host edge (`ready_fall`).
  OTX interface, Resets, states the 6 cycles, and no transfer reaches a core
  in reset;
- clock wire layers: 8 short shapes (1.0 um) below M5 on the nets above the
  leaves in run 35, from 13 (6.0 um) in runs 32 and 33 and 59 (32.8 um) in
  run 31 (`clock_layers`, DR-50). The nets are routed alone first with the
  signal layers closed to them away from their pins, and what is left are
  eight short pieces, 1.0 um in all, the longest 0.25 um on M2. Four
  attempts have not closed the class, so the block is not signed off;
- at `QUEUE_DEPTH` 2 the bench run `test=forwarding` fails, so the depth stays 3
  (`depth2_forwarding`);
- release 1.3 has no release run. Its ECO was stated against release 1.2's
  database and runs at `c6546d6`; for the head's layout it must be stated
  again, with the reset-entry change in the cone. The `[frozen]` list of
  flops that follow a new scan flop comes from run 34's patch (DR-60);
- the ECO's routes add stray clock shapes below M5 on the nets above the
  leaves: 21 (11.6 um) against its start's 13 in run 34 (`eco_clock_layers`,
  DR-59);
- `equiv` of the ECO's netlist with the patched RTL's synthesis leaves 17 CRC
  registers of the encoders undecided (run 34), logic that the change does not touch,
  because the two syntheses map the CRC's XOR trees differently
  (`otx_eco:equiv`, a `tool:` row). `[frozen]` keeps those registers' logic
  from the start, whose own `equiv` passed in run 33.

Weaknesses known and not answered:

- The reset-entry bounds are shown only with the pin meeting the first
  synchroniser stage's setup time; no simulation models a late resolution.
- The readies fall from the synchroniser output and the core stops from a
  separate register at the same host edge. A fault that let the two drift
  apart is caught by the reset-entry test and the bench's divider line run,
  not by the bench's ready bound.
- The bench's `rst_n` runs allow 10 fast cycles for a cut and keep expected
  frames for 10, where OTX interface, Resets, gives at most 8, so a late
  Start after an `rst_n` stop would pass there (the reset-entry test and the
  divider runs check the entry itself).
- A transfer at the stop edge itself is not seen through to a row in the
  divider runs, because the rows are reloaded after each pulse.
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
| `make eco-layout` | release 1.3, at `c6546d6` only: the release's base stages at 12 threads, the start check against `eco/start.sha1`, the patch on the routed database, its route and the two ECO repair passes, fill and GDS (variant `eco`) |
| `make eco-signoff` | release 1.3, at `c6546d6` only: views of the ECO layout, `signoff run signoff/otx_eco.toml` and the project's checks on it, with the stray clock shapes compared with its start |
| `make model` | the Murphi models of the pipeline and the APB crossing |
| `tests/fourstate/run.sh` | the four-state reset run |
| `tests/reset_entry/run.sh [--rtl DIR]`, `make reset-entry` | `rst_n` and `div_rst_n` falling at each half `clk_fast` cycle of a host cycle at `QUEUE_DEPTH` 2, 3 and 6; fails on a request or fill taken at a `clk_host` edge with `quiet` or `reset_host` high |

`VARIANT` names the flow variant (default `base`), and `make signoff` judges
that variant's layout. `build/` holds every output and is never committed.
