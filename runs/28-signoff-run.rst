Sign-off run with the scan chains running out from their ports
================================================================

Run 28 is one fresh clone of ``11273ae`` with an empty ``build/``, ``make
signoff NUM_CORES=12`` from 21:09 on 2026-12-24 to 00:33 on 2026-12-25. It is
the first fresh clone since the divider change (DR-43) and the six-branch
upper clock level (DR-51), and it carries the scan order of DR-52: each chain
runs out from its ports on the north edge and back.

It gave::

    SIGNOFF FAIL otx (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: 28-routed.png

The routed layout of run 28 with its clock nets: the nine memories in light
green, port 0's group in green and port 1's in yellow in the east band.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 28
     - run 27b
   * - placement
     - HPWL 538,389.4 um, the same as run 27's placement
     - the same placement (run 27)
   * - tree, balance
     - 13 upper buffers on clk_fast, target 326.2 ps, 459 delay buffers: the
       same tree as run 27b's
     - as run 28
   * - scan order, hold
     - 680 hops between leaves (6,130 before); 601 hold buffers at SS and
       1,491 at FF
     - 679 hops; 595 and 1,496 hold buffers
   * - global route
     - no overflow, 29.8% usage; clock report on its parasitics fails at SS
       (clk_fast insertion 370.2 ps, skew 81.5 ps)
     - no overflow; clock report passes (342.1 ps)
   * - detailed route
     - 0 violations, 51 min, 675,335 um
     - 0 violations, 47 min
   * - ECO pass 1
     - slew: 293 pins over, 77 buffers and 27 halfway buffers; setup in at
       -22.2 ps on 34 endpoints, 92 cells resized; hold in at -17.8 ps on 69
       endpoints (58 buffers); shift hold in at -6.6 ps (56 buffers); route
       stopped once with DRT-1231, second round clean
     - setup in at -87.0 ps on 26 endpoints
   * - ECO pass 2
     - setup in at -49.5 ps (with its 5 ps margin) on 19 endpoints, 15 cells
       resized, +5.4 ps out; hold -1.5 ps in, 1 buffer; shift hold +3.8 ps
     - setup -59.3 ps in, -5.2 ps out

The global route of run 28 took the root net of ``clk_fast`` round on M5 and
M6 (guides: 308.4 um of M5, 234.3 um of M6, none on M7), where run 27b's took
26.8 um of M7 (269.6 um of M5): the root buffer to ``clock_upper_158`` read
143.7 ps against 117.1 ps, and the latest register 370.2 ps. The global route
was not stopped, since run 27b had come out 26 ps lower routed than at global
route. Routed, before the ECO, the clock report passed at 346.0 ps and 74.7 ps
of skew. The cause of the different root route, with the same tree and the
same placement, was not traced; the scan order changes the other nets'
demand.

Sign-off
--------

Slack: one functional endpoint misses at SS::

    fail setup/func/SS: -0.00364 ns (at least 0), u_apb.table_wdata[39]$_SDFFCE_PN0P_/QN to u_lookup.u_session.writeback_sequence_data[39]$_DFF_P_/D; 1 of 19695 endpoints miss, by 0.00364 ns in all

The register's output passes through a hold buffer (``HB4xp67``, 158.0 ps at
SS) before the inverter that feeds both the memory write data, which needs the
hold delay, and the functional path, which does not. The ECO's second pass read
this endpoint inside its 5 ps margin; its route and sign-off's extraction put
it 3.6 ps short. No scan port path is among the misses: the two of run 27b
(``scan_in[14]`` to its first register, ``scan_out[0]`` from its last) are met.

Electrical fails on two items::

    fail slew/func/FF: 21 pins over; worst _61756_/A1 0.3243 ns (at most 0.32), _61755_/A 0.3242 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[0], scan_in[13], scan_in[7], scan_out[3], scan_out[8] and 1 more

The 21 pins are loads of one 162-load net (``net11194``, from
``place11224``, a ``BUFx24``). Sign-off reads 139.7 fF on it at SS and
160.6 fF at FF, with the same wire capacitance at every corner (121.2 pF in
all), so the fast corner's input pins load it more. Its far pins see 300.4 ps
at SS, inside the ECO's 5% slew margin, and 324.3 ps at FF, which no ECO
session timed. The slew session now loads both corners, and repairs when a pin
is inside its margin even if none is over (``4e62e6a``). Run alone on run 28's
final database with the ECO's own extraction, that session counted the same 21
pins over at FF, split the net (50 loads left on it) and left no pin over; its
setup reading there, -3.6 ps under sign-off's constraints at SS alone, agreed
with sign-off. A slow-corner session with a 10% margin (``8aaa88b``, replaced)
had not split the net.

The port buffers were lost by the new scan order: where a port's own buffer
stood more than 10 um from the port, the chain joined the port directly, and
the buffer, left without a load, was removed. Each scan port now keeps its
buffer, moved beside the port, and the chain joins that buffer (``69de83e``).
On run 28's tree every scan port drives, or is driven by, its buffer within
2 um, with the chain ends as before. Neither change has been through a run.

Record fails on the wire length alone (671,132 um against run 25b's recorded
649,633 um); runs/signoff.csv was not rewritten from this run.

.. list-table::
   :header-rows: 1

   * - check
     - run 28, SS / TT / FF
     - run 27b, SS / TT / FF
   * - func setup
     - -3.6 / +115.2 / +165.0 ps
     - -33.6 (port) and -3.8 / +45.2 / +70.6 ps
   * - func hold
     - +20.1 / +19.1 / +5.6 ps
     - +25.6 / +20.4 / +5.8 ps
   * - shift setup
     - +280.4 / +437.8 / +515.0 ps
     - +266.7 / +409.6 / +488.8 ps
   * - shift hold
     - +20.1 / +14.5 / +3.8 ps
     - +25.6 / +17.7 / +4.6 ps

Clocks (port skew 37.1 ps, clock slew 35.6 ps), routing (0 violations), DRC,
LVS, equivalence, bench, coverage (99.6% lines, 97.9% branches), mutants
(100%), IR drop (1.69%) and the rest pass. 55,907 cells synthesized, 58,469
placed and routed, 54.21% utilization, power 63.5 mW (an estimate: 54.6 mW of
it is the memories' stated power).

Own checks
----------

- Clock report ``PASS`` at SS and FF on the final parasitics. At SS:
  insertion 344.3 / 300.7 / 332.6 ps (clk_fast / clk_line / clk_host), skew
  73.1 / 38.6 / 50.7 ps, worst crossing pair 65.2 ps (clk_host to clk_fast),
  memories against their registers 46.6 to 65.2 ps. At FF: insertion 237.6 /
  191.3 / 222.0 ps, worst crossing pair 53.5 ps. The clk_fast insertion is
  5.7 ps inside its 350 ps limit.
- ``SCAN PASS`` (16 chains, 9,099 flops), ``FOURSTATE PASS``.
- Routed layout check: clock layers fail, 62 shapes (34.2 um) below M5 on the
  nets above the leaves (82 in run 27b); upper nets 5,399 um, 86.2% of it on
  M5 to M7. Every other item passes: utilization 54.21%, SLVT 10.9% (6,362
  cells), the M7 band, regions, chains.

Open after this run
-------------------

- Slack: the functional path behind the memory write data's hold buffer
  (pending ``otx:slack``). The hold repair pads a register's output ahead of a
  cell whose loads are both the memory and functional logic.
- Electrical: the two fixes above are committed and not yet run (pending
  ``otx:electrical``).
- Clock layers (pending ``clock_layers``).
- The clk_fast insertion delay at SS has 5.7 ps left, and the global route's
  root net decides it.
- The layout self-test (``tests/layout/run.sh --self-test``) on run 28's
  layout caught five of its faults (band wire, band via, band strap,
  utilization at 56.01%, SLVT at 29.0%) and ended ``SELF-TEST FAIL``: the
  clock-layer fault and the legal copy cannot be shown while the input itself
  fails clock layers.
