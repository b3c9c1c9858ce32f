Release run of one commit
=========================

Run 31 is one fresh clone of ``ab7c49c`` with an empty ``build/``, ``make
signoff NUM_CORES=12`` from 07:28 to 10:05 on 2026-12-25. Every stage ran
from synthesis in that one checkout, and nothing was reused or advanced
between stages. It is the first ``make signoff`` of a single commit that
gives ``SIGNOFF PASS``::

    SIGNOFF PASS otx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks that follow in the same target gave ``SCAN PASS``, the clock
report ``PASS`` at SS and FF, and ``FOURSTATE PASS``. The routed layout check
failed on clock layers alone, which makes the target exit with an error::

    FAIL  clock layers: 1233 clock nets, upper 5331 um (M2 3.4%, M3 5.7%, M4 4.8%, M5 51.6%, M6 33.9%, M7 0.7%); ...
          59 shapes below M5 away from pins above the leaves, 32.8 um
    60 passed, 1 failed
    LAYOUT FAIL

The block is therefore not signed off. Clock layers stay open in
``signoff/pending`` after three attempts (see below).

The layout is the one in runs/30-routed.png: the picture that ``make
picture-routed`` drew from run 31's final database is byte for byte the same
file, so no second copy is kept.

Same layout as run 30b
----------------------

Run 30 had routed ``6f319f0`` in a clone at 12 threads, and run 30b had then
advanced that checkout to ``35b4b98`` for the ECO and later stages. Only the
ECO had changed between those commits, and ``ab7c49c`` adds only documents
and sign-off records to ``35b4b98``. At a fixed thread count the flow repeats exactly, and run
31 confirms it:

- the tree database (``4_1_cts``) has the same hash in both runs, and the logs
  of the hold sessions, all five sessions of the first ECO pass and its route
  match run 30's line for line once times and paths are removed;
- placement HPWL 538,389.4 um, 0 router violations and 672,676 um after
  detailed routing, in both;
- the final DEF and netlist have the same SHA-1 as run 30b's (the GDS files
  differ in bytes and were not compared by shape);
- sign-off's ``record`` check compares every figure with runs/signoff.csv,
  written by run 30b, and passes 20 of 20 items.

Run 31 took 2 h 37 min: synthesis to detailed placement 9 min, the tree and
its hold sessions 6 min, global routing 7 min, detailed routing 39 min, the
two ECO passes 57 min, fill, GDS and report 4 min, views and ``signoff run``
32 min, the own checks 3 min.

Figures
-------

Sign-off, with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - func setup
     - +20.1 ps
     - +119.1 ps
     - +169.0 ps
   * - func hold
     - +13.5 ps
     - +11.5 ps
     - +4.5 ps
   * - shift setup
     - +303.3 ps
     - +458.6 ps
     - +537.3 ps
   * - shift hold
     - +13.5 ps
     - +11.5 ps
     - +4.5 ps

Port skew 28.0 ps and clock slew 35.3 ps; no slew, capacitance or fanout
violation at any corner; 0 router violations, DRC with only a stock block's
classes, LVS and equivalence clean; coverage 99.6% of lines and 97.9% of
branches; mutants 100%; IR drop 1.69%. 55,907 cells synthesized, 58,401 placed
and routed, 54.16% utilization, 667,978 um of wire. Power 63.5 mW, an
estimate, of which 54.6 mW is the memories' stated power.

Own checks, from the same target:

- Clock report at SS: insertion 330.3 / 296.0 / 321.4 ps (clk_fast /
  clk_line / clk_host), skew 56.9 / 36.3 / 39.9 ps, worst crossing pair 56.1
  ps (clk_fast to clk_line), memories against their registers 32.5 to 52.4 ps.
  At FF: insertion 217.9 / 186.8 / 209.5 ps, skew 46.5 / 27.6 / 29.7 ps, worst
  crossing pair 44.2 ps.
- ``SCAN PASS``: 16 chains, 9,099 scan flops.
- ``FOURSTATE PASS``.
- Routed layout check: every item but clock layers passes (utilization
  54.16%, SLVT 11.3%, outline, pin sides, macro orientations, regions, the M7
  band, the chains).

Layout self-test
----------------

The self-test used to skip the clock-layer fault on a layout that already
fails clock layers, which every routed layout since run 25 does. From
``b414787`` it judges that item against the input's own count of stray
shapes: the faulty copy (a 20 um M2 run on ``clk_fast`` in mid-core) must
report more, and the legal copy (a 1 um M2 stub at an upper buffer's input)
exactly as many. On run 31's layout it gave ``SELF-TEST PASS``, with 60
shapes for the faulty copy and 59 for the legal one, as on run 30b's. With the two copies' lower-layer shapes swapped in a scratch copy of
``tests/layout/bad_layout.py``, both items failed as they must::

    clock-layer: not as expected (see build/scan/layout-self-test/clock-layer.log)
    legal: not as expected (see build/scan/layout-self-test/legal.log)
    SELF-TEST FAIL

Clock layers
------------

The 59 shapes are the same as run 30b's: 50 on M4, 8 on M3 and one on M2. Most
are pieces of 0.01 to 0.5 um where the route changes layer through M4 or M3,
0.6 to 12 um from the nearest pin, and eight are jogs of 2.1 to 3.3 um on M4
beside a pin. The three attempts that have not closed the
class are the clock layer range in global routing, the tree's cells fixed
before global routing (DR-50), and routing the nets above the leaves again on
the routed database (run 26).

A fourth way, routing those nets before every other net, was judged first
by a trial on run 31's global route. The 584 nets above the leaves were kept
with their guides, every other signal net was removed from a scratch copy of
``5_1_grt.odb``, and the detailed router ran on what was left at 8 threads::

    read_db 5_1_grt.odb
    set block [ord::get_db_block]
    set keep [dict create]
    foreach name [split [string trim [exec cat upper.txt]] "\n"] { dict set keep $name 1 }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $keep [$net getName]]} continue
      odb::dbNet_destroy $net
    }
    detailed_route -droute_end_iter 64 -verbose 1

The list holds the nets that ``scripts/check_layout.py`` takes for the nets
above the leaves. With nothing else routed, the router converged in three
passes (198, 31, 0 violations) and left 664 of the 5,293 um (12.5%) on M2 to
M4. Counted as the layout check counts them, 42 shapes (12.7 um) lay below M5
beyond pin access: 39 on M4 and 3 on M3, among them the same 2.0 to 2.6 um
jogs beside ``clock_pad_32712119/A`` and ``clkbuf_1_0__f_pclk/Y`` as in the
full route. So the shapes do not come from crowding by the signal nets but
from the router's own pin access and layer changes, and routing the clock
nets first would not close the class. That way was not taken further. Setting
the other nets special instead of removing them stopped the router at its
end with ``[ERROR DRT-0300] Preferred access point is not found``.

Not done
--------

- Clock layers remain open, so the block is not signed off.
- The GDS of run 31 was not compared with run 30b's by shape.
- The known weaknesses listed in the README are unchanged by this run.
