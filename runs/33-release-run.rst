Release run 1.2 again: slew margin in the ECO
=============================================

Run 33 is one fresh clone of ``0753557`` with an empty ``build/`` and ``make
signoff NUM_CORES=12``, started at 20:43 on 2026-12-25. Its one change from run
32 is in the ECO's slew session: pins inside the 5% slew margin now get the
long-wire buffer too, not only pins over the limit.

The run did not go through in one piece. At 22:18 the first ECO route was
killed by the kernel for lack of memory, while the detailed route of the
release 1.3 ECO trial (run 34) ran beside it (about 24 GB each on 47 GB). The same ``make signoff
NUM_CORES=12`` was then started again in the same checkout at 22:21. Every
stage up to detailed routing was up to date by its input digests, so the
command went on from the start of the ECO stage, whose first pass read the
same database and printed the same input figures as before (max slack -46.2
ps, 432 pins over the slew limit). It ended at 00:05 on 2026-12-26. Release
1.2 is ``0753557`` as run 33 built it.

Cause and fix
-------------

Run 32 failed sign-off on one pin, ``_61950_/B`` at 0.320 ns against the 0.32
ns limit at SS. In the ECO's second pass that pin read 319.5 ps under the
flow's extraction, inside the 5% margin but under the limit. ``repair_design``
flags such pins, but it times the nets it repairs with its own wire estimate
(EST-0027), finds nothing to do on a routed 40 fF net, and the session's own
long-wire step only took pins that the report called violated. The session
now lowers the design's slew limit by the margin before that report, so every
pin inside the margin gets a buffer halfway along its net, and a buffer
driver larger than BUFx4 keeps its strength in the new buffer. On run 32's
pass-2 input the session then buffered 12 nets, ``net8260`` among them.

In run 33 the first pass buffered 38 nets (run 32: 19), and the second pass
found no pin inside the margin::

    ECO: 38 nets inside the slew margin after repair_design, 38 buffers added
    ECO input: 0 pins over their slew limit, 0 over their capacitance limit
    ECO input: the tightest pin keeps 4.5% of its slew limit

Results
-------

The sign-off command's verdict in the make target was::

    FAIL  electrical   13 of 14 items passed, 177 s
            fail pending/*: nothing fails under the pending row otx:electrical: remove the row
    SIGNOFF FAIL otx (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Slew and capacitance are met at every corner in both modes (worst slew 303
ps at ``_61317_/B`` at SS). The one failing item is the clone's own
``signoff/pending``, which still listed run 32's slew miss. That row is
removed at the head. ``signoff run signoff/otx.toml -D VARIANT=base -j 4`` on
run 33's layout, in the same checkout with the head's pending list and its own
``--out``, then gave::

    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS otx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults The record check passed 20
of 20 against runs/signoff.csv.

The project's checks in the same target gave ``SCAN PASS``, the clock report
``PASS`` at SS and FF and ``FOURSTATE PASS``. The routed layout check fails
on clock layers alone, with the same 13 shapes (6.0 um) as run 32, so
release 1.2 stays not signed off::

    FAIL  clock layers: 1233 clock nets, upper 5305 um (M2 3.5%, M3 4.9%, M4 2.8%, M5 52.6%, M6 35.6%, M7 0.7%);
          leaf 13993 um (...); 13 shapes below M5 away from pins above the leaves, 6.0 um
    LAYOUT FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (``3d3b0f5``)
     - run 33 (``0753557``)
   * - worst slew at SS
     - 320.0 ps at ``_61950_/B``, over
     - 303 ps at ``_61317_/B``
   * - func setup, SS / TT / FF
     - +20.0 / +118.5 / +167.2 ps
     - +19.6 / +118.8 / +167.3 ps
   * - func hold, SS / TT / FF
     - +10.4 / +12.2 / +5.2 ps
     - +10.4 / +12.4 / +5.3 ps
   * - shift setup, SS / TT / FF
     - +299.1 / +453.2 / +529.4 ps
     - +299.3 / +453.4 / +529.5 ps
   * - shift hold, SS / TT / FF
     - +10.4 / +11.8 / +5.2 ps
     - +10.4 / +12.2 / +5.3 ps
   * - insertion at SS, ``clk_fast`` / ``clk_line`` / ``clk_host``
     - 331.3 / 294.6 / 322.6 ps
     - 331.3 / 294.4 / 322.1 ps
   * - skew at SS, the same domains
     - 55.6 / 35.4 / 40.1 ps
     - 55.6 / 35.3 / 39.9 ps
   * - worst crossing pair, SS / FF
     - 58.7 / 47.1 ps
     - 58.7 / 47.1 ps
   * - port skew
     - 27.9 ps
     - 27.8 ps
   * - cells placed and routed
     - 58,389
     - 58,407
   * - utilization, SLVT
     - 54.16%, 11.2%
     - 54.16%, 11.1%
   * - wire
     - 666,612 um
     - 666,088 um
   * - stray clock shapes below M5
     - 13, 6.0 um
     - 13, 6.0 um

The final DEF's SHA-1 is ``96cd1d68daf9b2d7c49abbf5df0fd2a791b9485a``, the
netlist's ``11ec8fa4f51fdaf5425f195d46ab1de2c47b96e0`` and the routed
constraints' ``f970eefed1ad4291b1acea09d3f51370fb78987d``. These are the start
of the release 1.3 ECO (``eco/start.sha1``).

.. image:: 33-routed.png

Not checked
-----------

The layout self-test was not run on run 33's layout. Run 33's clock layers
are the same 13 shapes as run 32's, where it passed. The views were built by
the target (``make views``) and read back there, and were not compared with
run 32's.
