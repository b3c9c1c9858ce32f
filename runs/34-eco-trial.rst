ECO trial for release 1.3 on run 32's database
===============================================

Run 34 is the first run of the release 1.3 ECO (OTX plan, Release 1.3), in the
working checkout at ``4a419f1`` (the flow and ECO files as committed there),
at 6 threads, from 23:32 on 2026-12-25. Two earlier attempts were stopped in
the patch's route: the first (22:06) ran beside run 33's first ECO route,
which the kernel killed for lack of memory, and the second (23:07) was
stopped when run 33's second ECO route began. Its start is run 32's
final database (release 1.2 as ``3d3b0f5`` built it), copied into ``build/``
with the files that the ECO reads. Run 33's database was not yet built when
the trial started, so ``eco/start.sha1`` held run 32's values for this run,
and the start check passed on them::

    6_final.def: OK
    6_final.v: OK
    5_route.sdc: OK

With run 33's values, which ``eco/start.sha1`` now holds, the same check fails
on run 32's files (``6_final.def: FAILED``, ``6_final.v: FAILED``), which is
the start check seen failing on a changed start (DR-58).

Patch and route
---------------

``flow/eco_patch.tcl`` put the cone in at 0 existing cells moved::

    eco_patch: largest displacement 3.63 um (eco13_reduce_3\[26\]$_DFF_P_), 0 existing cells moved
    eco_patch: 16 clock leaves take the new flops
    eco_patch: 39 flops, 341 gates and 0 tie cells added, 380 nets created, 269 existing nets rewired, 269 wires removed, 39 scan insertions

The patched database's route took 649 nets in one round, with no DRT-1231
stop, from 3,282 violations after the first pass to 0 after the eighth (42
minutes). The header macro's ``rd_out[122]`` net gained the new register and
was routed again without an access fault (DR-55).

The release's own repair passes followed, each with its route:

.. list-table::
   :header-rows: 1

   * - session
     - pass 1
     - pass 2
   * - slew (flow constraints)
     - 37 pins over the limit; 14 nets buffered
     - 0 pins over, the tightest keeps 5.3%
   * - setup at SS (sign-off's functional constraints)
     - -87.4 ps at ``eco13_reduce_3[33]/D``, 6 failing endpoints; 12 cells
       resized, +20.1 ps in the session
     - +8.9 ps; 1 cell resized
   * - functional hold at FF
     - +5.3 ps, nothing to repair
     - +5.7 ps
   * - shift-mode hold at FF
     - +4.5 ps, 0 failing endpoints (limit 600)
     - +5.0 ps
   * - route
     - 86 nets, 0 violations after four passes
     - 7 nets

The worst input path of the first pass was the cone's own stage-2 adder
(``-q`` for a buy), which ABC mapped as a ripple from the cone's ``+``; sizing
alone brought it inside the margin.

Results
-------

The second pass's route took 7 nets to 0 violations, and fill and the GDS
followed at 01:42 on 2026-12-26. ``signoff run signoff/otx_eco.toml -D
VARIANT=eco -j 10 --only bench,logic,timing,layout,decks`` on the final
layout gave::

    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PARTIAL otx_eco (not signed off): 22 passed; open: equiv; not applicable: antenna;
      not run: lock, design, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

``equiv`` proved the outputs, clocks, resets and macro inputs and every
register but 17 of the encoders' CRC registers, which it left undecided
(``otx_eco:equiv`` in ``signoff/pending``). ``frozen`` found 0 changes in
ports, pins, pin order, outline, placement, clock tree and logic outside its
``except`` list, and every name on the list matched a change. So no start
cell moved in the repair passes (DR-62 does not occur here), and the CRC
registers keep the start's logic.

The project's checks on the final layout: ``SCAN PASS`` (chains of 591 to
611 flops on ``clk_fast``), the clock report ``PASS`` at SS and FF, and
``FOURSTATE PASS`` on the patched RTL. The layout check's comparison with
the start fails::

    FAIL  clock layers: ... 21 shapes below M5 away from pins above the leaves, 11.6 um
          ['clknet_0_pclk M2 4.00 um ...', 'pclk M4 2.46 um ...', 'clknet_0_pclk M4 1.83 um ...']
    ECO CLOCK LAYERS FAIL: 21 shapes on the layout, 13 on its start

.. list-table::
   :header-rows: 1

   * - figure
     - start (run 32)
     - ECO (run 34)
   * - func setup, SS / TT / FF
     - +20.0 / +118.5 / +167.2 ps
     - +20.1 / +117.2 / +165.5 ps
   * - func hold, SS / TT / FF
     - +10.4 / +12.2 / +5.2 ps
     - +11.3 / +12.8 / +5.7 ps
   * - shift setup, SS / TT / FF
     - +299.1 / +453.2 / +529.4 ps
     - +295.7 / +451.1 / +527.9 ps
   * - shift hold, SS / TT / FF
     - +10.4 / +11.8 / +5.2 ps
     - +11.3 / +11.6 / +5.0 ps
   * - insertion at SS, ``clk_fast`` / ``clk_line`` / ``clk_host``
     - 331.3 / 294.6 / 322.6 ps
     - 331.4 / 294.5 / 323.6 ps
   * - skew at SS, the same domains
     - 55.6 / 35.4 / 40.1 ps
     - 55.7 / 35.4 / 40.5 ps
   * - worst crossing pair, SS / FF
     - 58.7 / 47.1 ps
     - 58.7 / 47.3 ps
   * - clock slew (sign-off), port skew
     - 35.6 ps, 27.9 ps
     - 53.4 ps, 28.2 ps
   * - cells, utilization
     - 58,389, 54.16%
     - 58,792, 54.30%
   * - wire
     - 666,612 um
     - 672,381 um
   * - stray clock shapes below M5 above the leaves
     - 13, 6.0 um
     - **21, 11.6 um**

The stray shapes grew in each of the ECO's routes: 15 (5.5 um) after the
patched database's route, which tore up ``clock_branch_132_net``, a net above
the leaves that the patch did not touch, and routed it again with a 0.39 um
step on M4; 14 (6.4 um) after the first pass's route; 21 after the second
pass's, mostly on ``clknet_0_pclk`` at the ``pclk`` root buffer. The ECO
therefore breaks its own rule that it adds no such shape (DR-59). The
release's ECO route has no means to keep a net's layers, so holding the nets
above the leaves as special wires during the ECO's routes (as ``signoff help
closing`` describes for held nets) is the next fix to try.

The comparison with the start (``tests/layout/run.sh --start``) was seen to
fail on a bad input before this run: the layout self-test's faulty copy of
run 32's layout, with one stray clock shape added, gave ``ECO CLOCK LAYERS
FAIL: 14 shapes on the layout, 13 on its start``, and run 32's layout against
itself gave ``ECO CLOCK LAYERS PASS: 13 shapes on the layout, 13 on its
start``.

Not done
--------

The trial started from run 32's database, not from run 33's, which is the
ECO's start now. Its sign-off left out lock, design, coverage, mutants and
gatesim (the bench, coverage and mutants passed on the patched RTL
separately; gatesim was not run on the ECO's netlist), and the views of the
ECO layout were not built. Before routing, ``signoff run --only frozen`` on
the patched database passed 8 of 8 items, and ``signoff run --only equiv``
on a patch by the script's first version (the same cone, its flops on one
leaf) left 18 CRC registers undecided.
