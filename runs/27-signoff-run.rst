Sign-off run of the divider change with the six-branch tree
==========================================================

Run 27 is one fresh clone of ``ccdf71b`` with an empty ``build/``, ``make
signoff`` at 12 threads from 16:55 on 2026-12-24. Its tree and global route
came out exactly as the four-branch trial on run 26's placement (runs/26-tree-
trials.rst): 478 delay buffers, and 370.3 ps of ``clk_fast`` insertion at SS
on the global-route parasitics against 350. It was stopped in detailed routing
at 17:50.

Run 27b continues run 27's checkout at ``7afa6cb``, whose only change to the
flow is the six-branch upper level. The tree and the global route of the
six-branch trial, built on run 26's placement in a checkout of its own at 3
threads, were copied into run 27's build, and ``make signoff`` went on at 12
threads from detailed routing (17:55). Run 26's and run 27's placements are
one placement: their inputs are the same, and the four-branch tree built on
each at 6 and at 12 threads gave the same figures to 0.1 ps. No fresh clone of
``7afa6cb`` was run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 27b
     - run 25b
   * - tree, balance
     - 13 upper buffers on clk_fast, target 326.2 ps, 459 delay buffers
     - 10 upper buffers, target 337.8 ps, 543 delay buffers
   * - global route
     - no overflow, setup +0.129 ps under the flow's constraints; clock
       report passes at SS and FF (342.1 ps clk_fast insertion at SS)
     - no overflow, +0.05 ps; clock report passes (328.0 ps)
   * - detailed route
     - 0 violations, 47 min
     - 0 markers, 40 min
   * - ECO pass 1, slew
     - 511 pins over, 24 halfway buffers
     - 391 pins over, 13 halfway buffers
   * - ECO pass 1, setup at SS, sign-off constraints
     - -87.0 ps in on 26 endpoints; -8.2 ps out on one
       (``scan_in`` to ``u_lookup.u_request_1.request_word[200]`` SI)
     - -36.6 ps in on 27 endpoints
   * - ECO pass 1, hold / shift hold at FF
     - -18.6 ps on 7 endpoints / -5.1 ps on 39 endpoints
     - -1.4 ps / -5.5 ps on 9 endpoints
   * - ECO pass 1, route
     - one round, 547 nets, clean
     - round 1 stopped with DRT-1231; round 2 clean
   * - ECO pass 2
     - setup -59.3 ps in on 2 endpoints, 17 cells changed, -5.2 ps out on
       ``request_word[200]`` SI; hold +4.6 ps in shift mode
     - setup +3.3 ps in, nothing repaired

Sign-off
--------

``make signoff`` ran from 20:03. Slack fails at SS in the functional mode::

    fail setup/func/SS: -0.003783 ns (at least 0), scan_in[14] to u_lookup.u_request_1.request_word[200]$_DFF_P_/SI; 1 of 19695 endpoints miss, by 0.003783 ns in all
    fail output_setup/func/SS: -0.03364 ns (at least 0), u_apb.table_wdata[96]$_SDFFCE_PN0P_/QN to scan_out[0]; 1 of 200 endpoints miss, by 0.03364 ns in all

Both misses are scan paths that the functional constraints time at 0.8 ns.
The first is the class of run 24's miss (DR-49): a scan input to the SI pin of
a request register far from the north edge, which the ECO's setup session,
repairing by sizing, threshold and pin swaps only (DR-47), took from -87.0 to
-5.2 ps on its own extraction. The second ends at a port, which the ECO's
setup session does not repair; run 25b met it by +32.9 ps. Neither was
analysed further in this session.

The verdict was ``SIGNOFF FAIL otx (not signed off): 27 passed; failed:
slack, record``. The record check fails on the setup slack and on the wire
length (677,292 um against run 25b's recorded 649,633 um); runs/signoff.csv was
not rewritten from this run.

.. list-table::
   :header-rows: 1

   * - check
     - run 27b, SS / TT / FF
     - run 25b, SS / TT / FF
   * - func setup
     - -33.6 (port) and -3.8 / +45.2 / +70.6 ps
     - +3.3 / +75.8 / +103.5 ps
   * - func hold
     - +25.6 / +20.4 / +5.8 ps
     - +17.8 / +15.3 / +10.5 ps
   * - shift setup
     - +266.7 / +409.6 / +488.8 ps
     - +322.8 / +458.5 / +530.8 ps
   * - shift hold
     - +25.6 / +17.7 / +4.6 ps
     - +17.8 / +14.5 / +4.2 ps

Electrical, clocks, routing (0 violations), DRC, LVS, equivalence, bench,
coverage (99.6% lines, 97.9% branches), mutants (100%) and IR drop (1.69%)
pass. 58,526 cells, 54.27% utilization, SLVT 10.9% (6,356 cells), power
63.5 mW (an estimate: 54.6 mW of it is the memories' stated power).

.. image:: 27-routed.png

Own checks
----------

- Clock report ``PASS`` at SS and FF on the routed parasitics. At SS:
  insertion 316.1 / 295.5 / 312.0 ps (clk_fast / clk_line / clk_host), skew
  46.6 / 36.9 / 40.0 ps, worst crossing pair 43.0 ps (clk_host to clk_fast).
  At FF: insertion 211.0 / 185.8 / 201.4 ps, worst crossing pair 36.3 ps.
  The global-route figure of 342.1 ps came out 26 ps lower routed.
- ``SCAN PASS``, ``FOURSTATE PASS`` (the divided clocks open as DR-43 states).
- Routed layout check: clock layers fail, 82 shapes (54.5 um) below M5 on the
  nets above the leaves, against 45 (27.1 um) in run 25b; upper nets 5,306 um
  (M5 50.4%, M6 34.2%, M7 1.3%). Every other item passes.

Open after this run
-------------------

- Slack: the two scan paths above (pending ``otx:slack``).
- Clock layers (pending ``clock_layers``).
- The layout self-test was not run on this layout.
