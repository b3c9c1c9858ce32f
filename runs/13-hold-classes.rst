Hold buffers by endpoint class
==============================

The balanced tree of run 11 drew 8,077 hold buffers in the tree stage, 1,759 in
the SS session and 6,318 in the FF session, about 14% of the cells. We sorted
them by the endpoint each one protects, found the cause of the largest class and
changed the hold sessions in ``flow/clock_hold.tcl``. All runs below start from
the ``tree`` variant's database before hold repair (``4_1_cts.odb``), copied
into variants of their own, and run the stage's two hold sessions as the
Makefile does (SS first, then FF, ``HOLD_SLACK_MARGIN`` 20 ps, placement
parasitics).

Method
------

A hold buffer chain starts where a buffer's input is driven by something other
than a hold buffer. Each chain was followed through the database to the pins it
drives. Where those are all SI pins, the chain belongs to the scan class and the
two registers' clock nets tell whether the hop stays on one leaf. Otherwise the
worst FF hold path through the chain's first buffer gives the endpoint and both
clocks. The classes are SRAM inputs, scan inputs, functional data pins,
crossing pairs (launch and capture on different clocks among ``clk_fast``,
``clk_line`` and ``clk_host``) and others (``pclk`` registers, ports).

Cause
-----

About four fifths of the buffers sat on SI pins. The chains are stitched by location
after global placement, before the tree exists, and 6,184 of the 9,101 hops
joined registers on different leaves. At FF before repair, 1,075 of those hops
had negative hold slack and 3,865 had less than the 20 ps margin.

Reordering the chains along the leaves removes the skew but not the whole class.
A hop between two registers of one leaf is a direct QN to SI wire whose clock
pins share every tree cell, and at FF it has only 11 to 81 ps of slack (median
17.9 ps over the 2,901 such hops), so the 20 ps margin still bought a buffer on
58% of them. One such path, before repair::

    29.7  210.4 v u_lookup.u_session.writeback_token_data[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    10.0  223.6   clock uncertainty
   -32.8  190.8   clock reconvergence pessimism
     6.3  197.1   library hold time
          13.3   slack (MET)

At SS every hop within a leaf had at least 34 ps.

Fix
---

Before the first hold repair the chains of each clock tree are stitched again,
leaf by leaf. Leaves are visited in horizontal stripes and the registers of a
leaf nearest neighbour first. Each chain keeps its ports, its tree and its
length to within one synchroniser, and the synchroniser stages stay
consecutive. Hops between leaves went from 6,184 to 735::

    Scan order: hops between leaves 6184 before, 735 after, 17 buffers removed.

A hop within one leaf is then repaired to 5 ps instead of 20 ps, because routing
can move its skew by the leaf wires only. All other endpoints keep the 20 ps
margin. The two margins are applied as two passes of ``repair_timing``, the
first with the leaf hops excluded, and the written constraints are the same as
before.

.. list-table:: Hold buffers per session
   :header-rows: 1

   * - variant
     - change
     - SS session
     - FF session
     - total
   * - ``tree`` (run 11)
     - none
     - 1,759
     - 6,318
     - 8,077
   * - ``hold0``
     - none, on a copy
     - 1,759
     - 6,319
     - 8,078
   * - ``hold1``
     - chains along the leaves
     - 623
     - 6,994
     - 7,617
   * - ``hold2``
     - chains along the leaves, 5 ps on hops within a leaf
     - 623
     - 2,291
     - 2,914

.. list-table:: Buffers and endpoints per class, ``tree`` against ``hold2``
   :header-rows: 1

   * - class
     - buffers before
     - endpoints before
     - buffers after
     - endpoints after
   * - SRAM inputs
     - 228
     - 224
     - 222
     - 220
   * - scan inputs, hop within a leaf
     - 1,558
     - 1,558
     - 0
     - 0
   * - scan inputs, hop between leaves
     - 4,759
     - 4,755
     - 550
     - 550
   * - scan inputs, from a port
     - 2
     - 2
     - 3
     - 3
   * - functional data pins
     - 1,190
     - 1,025
     - 1,551
     - 1,109
   * - crossing pairs
     - 336
     - 323
     - 584
     - 508
   * - others
     - 4
     - 4
     - 4
     - 4
   * - total
     - 8,077
     - 7,891
     - 2,914
     - 2,394

The crossing pairs before were 154 chains from ``clk_host`` into ``clk_line``,
146 from ``clk_fast`` into ``clk_line`` and 32 from ``clk_host`` into
``clk_fast``. Functional data pins and crossing pairs drew 609 more buffers in
``hold2``, 215 of the crossing endpoints being new. The cause was not traced. A
likely one is that the new order changes the load on QN nets that also drive
logic.

The SRAM inputs drew 228 buffers where OTX plan (Margins, Clock tree) allows
about 5,000. Their count is set by the macros' 50 ps hold (the same at every
slew in their Liberty), the 10 ps uncertainty and the 20 ps margin against the
clock pin's arrival, less the launching register's clock-to-output and wire. Each memory
clock pin already has a leaf of its own at the pin, and at this count no change
to that hookup is needed.

Setup at SS under the sign-off constraints
------------------------------------------

``flow/stage_timing.tcl`` now reads only the committed constraints of one mode,
with ``SIGNOFF_MODE`` set, in a session with one corner, and prints setup at SS
or hold at FF. ``make timing`` and ``make cts-timing`` run it four times (func
and shift, SS and FF). The table was made with the same script on each
variant's database after every hold session.

.. list-table:: Worst slack in ps (failing endpoints), placement parasitics
   :header-rows: 1

   * - check
     - before hold repair
     - ``hold0`` after SS
     - ``hold0`` after FF
     - ``hold2`` after SS
     - ``hold2`` after FF
   * - func setup, SS
     - -108.5 (176)
     - -108.5 (176)
     - -224.2 (228)
     - -117.1 (183)
     - -117.6 (243)
   * - shift setup, SS
     - +391.2
     - +391.5
     - +392.0
     - +387.6
     - +387.5
   * - func hold, FF
     - -33.7 (2,004)
     -
     - +14.6
     -
     - +10.9
   * - shift hold, FF
     - -34.4 (71)
     -
     - -35.7 (22)
     -
     - -36.0 (20)

Hold repair does spend SS setup. The FF session of ``hold0`` took the worst
functional path (``u_notional.middle[163]``) from -108.5 to -224.2 ps and the
total from -6.2 to -14.2 ns, because that session has no SS view. In ``hold2``
the FF session cost 0.5 ps of worst slack and 60 more failing endpoints, most on
``clk_line``. After its SS session ``hold2`` was 8.6 ps worse at SS than before
repair, where ``hold0`` lost nothing, so the cost most likely lies with the new
order. Shift hold at FF keeps 20 misses of up to -36 ps (``u_fill.fill_valid`` into ``u_fill.latest_valid`` and the SRAM
``ce_in`` pins), which the flow's constraints do not show. Neither was fixed in
this run. A trial in variant ``hold4`` recorded the nets of paths within 20 ps
of setup in the SS session and kept them untouched in the FF session. It ended
at the same SS setup as ``hold2`` (-117.6 ps, 243 failing endpoints) with 2,290
FF buffers, so it was not kept.

Corners in one session
----------------------

On the ``tree`` variant's ``4_1_cts.odb``, the FF hold path into
``u_lookup.u_request_1.request_word[182]`` (``clk_host``) was reported with both
corners loaded and with FF alone. With both, the capture clock reaches the host
divider gate at the SS time::

    47.1  120.5 ^ u_clocks.u_host_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
   -59.5  221.5   clock reconvergence pessimism
          -21.8   slack (VIOLATED)

and with FF alone::

    31.2   73.5 ^ u_clocks.u_host_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
   -12.5  221.5   clock reconvergence pessimism
          -32.1   slack (VIOLATED)

The FF source latency of ``clk_host`` is 60.9 to 120.5 ps with both corners and
60.9 to 73.5 ps with FF alone, and ``clk_line`` likewise. Within one divided
clock the pessimism removal takes the difference back, but a crossing
has no common source to remove it from. With both corners, 1,704 hold endpoints
from ``clk_fast`` into ``clk_line`` were negative at FF, against 262 with FF
alone, and 1,460 from ``clk_host`` into ``clk_line`` against 7. Over all clocks
11,515 endpoints were under the 20 ps margin against 9,721.

Not run
-------

* ``make cts`` from placement was not run. The change lies in the hold sessions
  only, so they were run on copies of the tree stage's database.
* No route or sign-off was run on ``hold2``. All slacks use placement
  parasitics.
* The scan check of ``tests/scan`` (trace and shift simulation) passed on the
  netlist written from ``hold2``: 9,101 flops on 16 chains, synchronisers in
  order, every chain shifting. The netlist was written with the gate copies'
  clock nets renamed, because they carry their gates' instance names and the
  simulator refuses both in one scope. The names come from the tree script, so
  every variant's tree-stage netlist has them.
* ``hold1`` was not sorted by class.
* Every session read the constraints of commit ``3f16702``. The ``tree`` variant was
  synthesized with an earlier ``constraints/func.sdc``, and ``make cts`` on a
  variant of our own would have started again from synthesis, which did not fit
  the time. The repeat in ``hold0`` (8,078 buffers against 8,077) shows the
  hold stage unchanged by it.
* The copies were loaded with the placement stage's SDC before the flow's
  constraints were read again. Loading the tree variant's final ``4_cts.sdc``
  onto its database before hold repair crashed OpenSTA in the arrival search
  while the flow's constraints were read again.
