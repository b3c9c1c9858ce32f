Sign-off run with the ECO's setup under sign-off constraints
============================================================

Run 25 is one fresh clone of ``291552e`` with an empty ``build/``, at 12
threads: ``make grt`` from 06:45 to 07:10 on 2026-12-24, then ``make signoff``
until 09:23. That commit answers run 24's one miss and the clock nets that left
M5 (Design review, DR-49 and DR-50). Its sign-off found a new miss, slew on the
clock gates' SE pins, whose cause lay in the same ECO change. The fix
(``42b1e52``) touches only the ECO stage, so the ECO stage and everything after
it were run again in the same checkout at ``42b1e52`` (run 25b, ``make
signoff`` from 09:39 to 11:06). The stamps rerun a stage when its inputs'
content changes, and nothing before the ECO stage had changed, so run 25b's
layout is the one that a fresh clone of ``42b1e52`` builds at 12 threads. That
fresh clone itself was not run.

Run 25b gave::

    SIGNOFF PASS otx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: 25-routed.png

The routed layout of run 25b with its clock nets: the nine memories in light
green, port 0's group in green and port 1's in yellow in the east band.

Causes and fixes
----------------

**Setup on the scan inputs (DR-49).** Run 24's one miss, ``scan_in[14]`` to the
SI pin of ``u_lookup.u_request_0.request_word[134]``, was never repaired because
the flow's constraints set every SI pin's setup false, while sign-off's
functional constraints time the path at 0.8 ns. The ECO's setup session now
reads sign-off's functional constraints. Run on run 24's first-pass route, it
read that endpoint at -10.2 ps, as sign-off had, and sized it to +5.7 ps.

**Clock nets on M3 and M4 (DR-50).** In run 24, 17 clock nets above the leaves
had global-route guides below M5, among them 100 um of the 115 um net after the
clk_host repeater. Each of them had a cell that the global-route stage's repair
had moved by a site or two while legalizing its neighbours. The incremental
route of those nets ignores the clock layer range: a first global route of the
same placement (``4_cts.odb`` of run 24) kept all of them on M5 to M7. The
tree's cells are now FIRM from the start of global routing, and in run 25 no
net above the leaves has a guide below M5 longer than 2.3 um.

The layout check had also held the leaf nets to M5, which the plan never asked:
it leaves them on the signal layers. The check now holds the nets above the
leaves to M5 to M7, pin access aside, and measures the leaf nets.

**Slew on the clock gates' SE pins (run 25).** Sign-off of run 25 failed
electrical::

    fail slew/func/SS: 78 pins over; worst u_lookup.u_session.u_result_gate.u_cell_12/SE 0.3801 ns (at most 0.32)

The SE pins of the clock gate copies hang on ``test_mode``. Under sign-off's
functional constraints ``test_mode`` is a constant, and ``repair_design`` leaves
a constant's nets alone, so the ECO's setup session, which now read those
constraints, no longer split the 77-pin net that run 24's session had split
into 22 and 50 pins. It only put one halfway buffer on it. Sign-off limits the
slew on those pins all the same. Slew and capacitance are now repaired in a
session of their own before the setup session, under the flow's constraints
(``42b1e52``). In run 25b that session split the net as in run 24.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 25
     - run 25b
     - run 24
   * - setup after global-route repair, flow constraints
     - +0.05 ps
     - same layout
     - +0.01 ps
   * - detailed route
     - 0 markers, 40 min
     - same layout
     - 0 markers, 48 min
   * - ECO pass 1, slew
     - in the setup session: 391 pins over, 35 buffers, 18 halfway buffers
     - 391 pins over, 46 buffers, 13 halfway buffers
     - in the setup session: 12 halfway buffers
   * - ECO pass 1, setup at SS
     - -36.6 ps in, 45 endpoints under sign-off's constraints; 158 resized; +5.0 ps
     - -36.6 ps in, 27 endpoints; 147 cells changed
     - -47.3 ps in, 37 endpoints; 88 resized; +5.1 ps
   * - ECO pass 1, hold / shift hold at FF
     - -1.4 ps, 1 endpoint / -5.5 ps on 9 endpoints, 67 buffers
     - -1.4 ps, 1 endpoint / -5.5 ps on 9 endpoints, 67 buffers
     - +0.7 ps / -14.3 ps on 81 endpoints, 103 buffers
   * - ECO pass 1, route
     - round 1 stopped with DRT-1231 on
       ``g_port[1].u_queue.g_entry[2].request_stored[114]$_DFF_P_/SE``;
       round 2 clean
     - round 1 stopped with DRT-1231 on the same pin; round 2 clean
     - the same pin in round 1; round 2 clean in 30 min
   * - ECO pass 2
     - setup -0.3 ps in on 1 endpoint, 3 resized, +6.4 ps; hold +10.5 ps, shift
       hold +4.5 ps; 96 pins over slew, 2 halfway buffers
     - setup +3.3 ps in, hold +10.5 ps, shift hold +4.2 ps, no slew miss: nothing repaired
     - -6.4 ps in on 5 endpoints, 18 resized, +5.7 ps

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - check
     - run 25b, SS / TT / FF
     - run 25, SS / TT / FF
   * - func setup
     - +3.3 / +75.8 / +103.5 ps
     - +6.3 / +78.4 / +105.7 ps
   * - func hold
     - +17.8 / +15.3 / +10.5 ps
     - +13.5 / +13.4 / +10.5 ps
   * - shift setup
     - +322.8 / +458.5 / +530.8 ps
     - +317.1 / +455.7 / +528.8 ps
   * - shift hold
     - +17.8 / +14.5 / +4.2 ps
     - +13.5 / +13.4 / +4.5 ps
   * - slew at SS
     - met
     - 78 pins over 320 ps, worst 380.1 ps
   * - verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, 27 passed; failed: slack (only the stale pending row
       ``otx:slack``), electrical

Cell area 8,585.0 um2, utilization 54.1%, 57,849 cells, power 63.5 mW (an estimate: 54.6 mW of it is the memories' stated power), IR drop 1.72%. runs/signoff.csv holds run 25b's figures from ``signoff run --record`` on its layout (own ``--out``, SIGNOFF PASS, 28 passed).

Clock report
------------

Passes at SS and FF. At SS: insertion 308.9 / 297.7 / 316.8 ps (clk_fast / clk_line / clk_host), skew 33.0 / 26.8 / 45.9 ps, worst crossing pair 37.2 ps (clk_host to clk_line), SRAMs 21.7 to 26.1 ps against their registers. At FF: insertion 193.0 / 191.2 / 207.2 ps, worst crossing pair 37.9 ps.

Own checks
----------

- Scan-shift simulation ``SCAN PASS``, four-state run ``FOURSTATE PASS``, clock report ``PASS``.
- Routed layout check: 60 of 61. Clock layers fail: the nets above the leaves keep 85.6% of their 5,119 um on M5 to M7, and 45 shapes (27.1 um) below M5 count as more than pin access, jogs of up to 3.8 um at pins and via landing patches. The leaf nets (13,843 um) take M2 and M3 as planned.
- The layout self-test fails: the clock-layer fault cannot be shown, since the input already fails that item, and the legal copy is not as expected for the same reason. The other six faults fail as they must.

Open after this run
-------------------

- Clock layers (pending ``clock_layers``).
- DR-43 and depth 2 (pending).
- No release run: the own layout check still fails.
