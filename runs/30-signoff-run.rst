Sign-off run with the hold sessions kept off setup-critical nets
================================================================

Run 30 is one fresh clone of ``6f319f0`` with an empty ``build/``, ``make
signoff NUM_CORES=12`` from 01:46 on 2026-12-25, taken through detailed
routing at that commit. Only the ECO stage changed after it, so the same
checkout was advanced and ``make signoff`` started again, and the stage
stamps reran the ECO and every stage after it:

- run 30a: the ECO at ``15fe69a`` (DR-54: the hold sessions leave alone the
  nets with less than 180 ps of functional setup slack at SS). Its netlist
  view failed read-back, because the ECO's new split buffers had names led
  by a digit (``5_eco1_hold_split_net0``), so ``make signoff`` stopped before
  sign-off. Its final database was timed in a session of its own.
- ``2cb33c4`` names those buffers from a letter. Its ECO was stopped in the
  first pass, because run 30a's own timing had shown a setup miss that the
  renaming would not change.
- run 30b: the ECO at ``35b4b98``, whose setup sessions repair to a 20 ps
  margin instead of 5 ps, then finish, views and the whole sign-off.

Run 30b's ``make signoff`` gave::

    SIGNOFF FAIL otx (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack and electrical failed only on their pending rows, which sign-off
requires to be removed once nothing fails under them::

    fail pending/*: nothing fails under the pending row otx:slack: remove the row
    fail pending/*: nothing fails under the pending row otx:electrical: remove the row

Record failed because the figures moved from run 25b's recorded ones::

    fail setup_slack_ns: 0.020139, recorded as 0.003337 (within 0.016)
    fail wire_length_um: 6.6798e+05, recorded as 6.4963e+05 (within 1.3e+04)

The two rows were removed (``9c94abd``) and ``signoff run signoff/otx.toml -D
VARIANT=base --record`` was run on the same build with its own output folder.
It gave::

    SIGNOFF PASS otx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 18 figures to runs/signoff.csv, which is committed with this
record. A second ``signoff run`` on the same build without ``--record``, which
compares the figures with that file, gave::

    SIGNOFF PASS otx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: 30-routed.png

The routed layout of run 30b with its clock nets: the nine memories in light
green, port 0's group in green and port 1's in yellow in the east band.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 30
     - run 28
   * - placement
     - legalized HPWL 548,129.2 um
     - 538,389.4 um
   * - tree, balance
     - 13 upper buffers on clk_fast, target 326.2 ps, the same tree as run 28's
     - as run 30
   * - scan order, hold
     - 680 hops between leaves (6,130 before), 24 buffers removed; 601 hold
       buffers at SS and 1,491 at FF; every scan port keeps its buffer
     - 680 hops; 601 and 1,491 hold buffers; six scan ports lost theirs
   * - global route
     - no overflow, 29.7% usage, 786,957 um
     - no overflow, 29.8%
   * - detailed route
     - 0 violations, 47 min 46 s, 672,676 um
     - 0 violations, 51 min, 675,335 um

The ECO passes, from their logs (``build/flow/logs``):

.. list-table::
   :header-rows: 1

   * - session
     - run 30a (``15fe69a``, 5 ps setup margin)
     - run 30b (``35b4b98``, 20 ps setup margin)
   * - pass 1 slew
     - 622 pins over at SS or FF, 81 buffers and 26 halfway buffers
     - the same
   * - pass 1 setup
     - in at -23.6 ps on 42 endpoints; 114 cells resized, +5.1 ps out;
       12,519 nets of 59,240 drivers listed under 180 ps
     - in at -23.6 ps; 411 cells resized, +20.1 ps out; 12,460 nets listed
   * - pass 1 hold
     - in at -2.9 ps on 6 endpoints; 2 split buffers, 3 hold buffers
     - the same
   * - pass 1 shift hold
     - in at -8.4 ps on 65 endpoints; 1 split buffer, 82 hold buffers, +5.2 ps
       out
     - the same
   * - pass 1 route
     - one round, 613 nets, 0 violations
     - one round, 1,136 nets, 0 violations
   * - pass 2 setup
     - in at -74.7 ps on 27 endpoints; 44 cells resized, +5.4 ps out
     - in at -38.4 ps on 16 endpoints; 79 cells resized, +20.1 ps out
   * - pass 2 hold, shift hold
     - +4.5 ps in, nothing to repair
     - +4.5 ps in, nothing to repair
   * - pass 2 route
     - 93 nets
     - 185 nets

DR-54 on run 30a
----------------

With the list, the register output of run 28's miss drives its inverter
directly: ``u_apb.table_wdata[39]`` to ``_46408_`` has no hold buffer on the
final database. In all, the two hold sessions of each pass held about 12,500
nets (21% of the drivers) and put split buffers on three failing hold
endpoints of pass 1; the shift-mode session still ended at +5.2 ps against its
5 ps margin.

Run 30a's final database, timed at SS in the functional mode with the flow's
final extraction (``6_final.spef``) in a session of its own (not sign-off),
missed setup on four endpoints, all in the notional multiplier::

    u_lookup.u_session.u_checks.u_notional.middle[16]$_DFF_P_/D  -11.95 (VIOLATED)
    u_lookup.u_session.u_checks.u_notional.middle[81]$_DFF_P_/D  -10.43 (VIOLATED)
    u_lookup.u_session.u_checks.u_notional.middle[17]$_DFF_P_/D   -7.85 (VIOLATED)
    u_lookup.u_session.u_checks.u_notional.middle[15]$_DFF_P_/D   -5.58 (VIOLATED)

The worst path has no hold or split buffer: ``u_lookup.stage1_price[14]``
through twelve cells, launched at 310.1 ps and captured at 250.7 ps of clock
network delay. The ECO's second pass had read it inside its 5 ps margin after
sizing (+5.4 ps); its route and the final extraction put it 12.0 ps short, as
run 28's put its miss 3.6 ps short. The same session found no hold miss at FF
in either mode (the shift mode read with the ECO's patched register
libraries), and no slew or capacitance violation at SS or FF.

Sign-off
--------

Every timing and electrical item passes in both modes at SS, TT and FF, with
extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - check
     - run 30b, SS / TT / FF
     - run 28, SS / TT / FF
   * - func setup
     - +20.1 / +119.1 / +169.0 ps
     - -3.6 / +115.2 / +165.0 ps
   * - func hold
     - +13.5 / +11.5 / +4.5 ps
     - +20.1 / +19.1 / +5.6 ps
   * - shift setup
     - +303.3 / +458.6 / +537.3 ps
     - +280.4 / +437.8 / +515.0 ps
   * - shift hold
     - +13.5 / +11.5 / +4.5 ps
     - +20.1 / +14.5 / +3.8 ps

- DR-54: the setup miss of run 28 is gone. The hold sessions left the 12,460
  and 12,421 listed nets alone, and the worst functional path at SS has 20.1
  ps, the ECO's margin, after the route and sign-off's extraction.
- DR-53: no pin is over the slew limit at SS, TT or FF; the ECO's slew session,
  with both corners loaded, repaired 622 pins in its first pass and one in its
  second.
- DR-52: every scan port has its buffer (``port_buffers`` passes), and no scan
  port path misses.
- Clocks: port skew 28.0 ps, clock slew 35.3 ps. Routing 0 violations, DRC,
  LVS, equivalence, bench, gate-level simulation, coverage (99.6% lines,
  97.9% branches), mutants (100%), IR drop (1.69%) and the rest pass. 55,907
  cells synthesized, 58,401 placed and routed, 54.16% utilization, 667,978 um
  of wire, power 63.5 mW (an estimate: 54.6 mW of it is the memories' stated
  power).

Own checks
----------

From the same ``make signoff``:

- Clock report ``PASS`` at SS and FF on the final parasitics. At SS:
  insertion 330.3 / 296.0 / 321.4 ps (clk_fast / clk_line / clk_host), skew
  56.9 / 36.3 / 39.9 ps, worst crossing pair 56.1 ps (clk_fast to clk_line),
  memories against their registers 32.5 to 52.4 ps. At FF: insertion 217.9 /
  186.8 / 209.5 ps, skew 46.5 / 27.6 / 29.7 ps, worst crossing pair 44.2 ps.
  The clk_fast insertion is 19.7 ps inside its 350 ps limit (run 28: 5.7 ps).
- ``SCAN PASS`` (16 chains, 9,099 flops), ``FOURSTATE PASS``.
- Routed layout check: ``LAYOUT FAIL`` on clock layers alone, 59 shapes (32.8
  um) below M5 on the nets above the leaves (run 28: 62, 34.2 um); upper nets
  5,331 um, 86.2% of it on M5 to M7. Every other item passes: utilization
  54.16%, SLVT 11.3% (6,617 of 58,401 cells), outline, pin sides, macro
  orientations, regions, the M7 band, the 16 chains.
- The layout self-test was not run on this layout; on run 28's it could not
  show the clock-layer fault while the input itself fails clock layers.

Open after this run
-------------------

- Clock layers (pending ``clock_layers``): 59 short shapes below M5 above the
  leaves, from the detailed router. Three attempts have not closed it.
- The ECO's hold sessions hold about a fifth of the nets. On this layout they
  still met hold in both modes; a hold miss whose whole path runs on held nets
  is given a split buffer, and one that cannot be would stop the session with
  an error, which no run has shown yet.
- The 20 ps setup margin resized 411 and 79 cells in the two passes (114 and
  44 with 5 ps); the margin is set from two runs' differences (runs 28 and
  30a), not from a bound.
