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

After the first pass
--------------------

The second pass's route was still running when this record was written, so
the trial has no final database and no sign-off run. The first pass's routed
database (``5_eco1_route.odb`` with its extraction) was measured with the
project's scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - start (run 32)
     - after the first pass
   * - func setup at SS, sign-off constraints, flow extraction
     - +20.0 ps (sign-off)
     - +8.9 ps (the second pass's setup session input)
   * - insertion at SS, ``clk_fast`` / ``clk_line`` / ``clk_host``
     - 331.3 / 294.6 / 322.6 ps
     - 331.4 / 294.5 / 323.5 ps
   * - skew at SS, the same domains
     - 55.6 / 35.4 / 40.1 ps
     - 55.7 / 35.4 / 40.5 ps
   * - worst crossing pair, SS / FF
     - 58.7 / 47.1 ps
     - 58.7 / 47.3 ps
   * - memories against their registers at SS
     - 30.1 to 50.3 ps
     - 30.3 to 50.5 ps
   * - cells, SLVT
     - 58,389, 11.2%
     - 58,792, 11.3%
   * - utilization
     - 54.16%
     - 54.30%
   * - scan chains on ``clk_fast``
     - 591 flops each
     - 591 to 611 flops
   * - stray clock shapes below M5 above the leaves
     - 13, 6.0 um
     - **14, 6.4 um**

The clock report passes at SS and FF (``scripts/clock_report.tcl``). The
layout check's comparison with the start fails::

    FAIL  clock layers: ... 14 shapes below M5 away from pins above the leaves, 6.4 um
          ['clknet_0_pclk M4 2.70 um ...', 'pclk M4 2.46 um ...', 'clock_branch_132_net M4 0.39 um at (80.06, 60.00)']
    ECO CLOCK LAYERS FAIL: 14 shapes on the layout, 13 on its start

The patched database's route already tore up ``clock_branch_132_net``, a
net above the leaves that the patch did not touch, and routed it again with a
0.39 um step on M4: that database counts 15 shapes (5.5 um), and the first
pass's route left 14. The ECO therefore breaks its own rule that it adds no such shape
(DR-59). The release's ECO route has no means to keep a net's layers, so
holding the nets above the leaves as special wires during the ECO's routes
(as ``signoff help closing`` describes for held nets) is the next fix to try.

Not done
--------

The second pass's route, fill, the GDS, the views and ``signoff run
signoff/otx_eco.toml`` were not reached in this session, so ``equiv``,
``frozen``, timing at every corner, DRC and LVS of the ECO are not measured
on this trial. Before routing, ``signoff run --only frozen`` on the patched database passed 8
of 8 items with ``logic`` kept and the cone, the 45 rewritten registers and
the 36 flops after a new scan flop excepted. ``signoff run --only equiv`` on
a patch by the script's first version (the same cone, its flops on one leaf)
proved every register but 18 of the encoders' CRC registers, which it left
undecided (``otx_eco:equiv`` in ``signoff/pending``).
