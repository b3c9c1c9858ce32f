QUEUE_DEPTH 3
=============

``QUEUE_DEPTH`` sets the burst absorption of each port's queue and is the main
area lever. We synthesized the RTL at three depths and ran the testbench at each,
then placed the chosen depth with ``make ci-flow`` from a clean build area, as CI
runs it (commit ``7a1533e``, ``NUM_CORES`` 6).

Depth
-----

.. list-table::
   :header-rows: 1

   * - depth
     - cells after synthesis
     - bench at that depth
   * - 2
     - 54,179 (commit ``169a3d2``)
     - ``test=forwarding`` fails (commit ``34d673c``): one port never registers on two consecutive
       host cycles, because its ready keeps room for a copy in both queues
   * - 3
     - 56,050 (commit ``ff5bb2b``)
     - all 15 runs pass (commit ``34d673c``)
   * - 4
     - 58,241 (commit ``169a3d2``)
     - not run again since the bench's reset and tick fixes
   * - 6
     - 61,086 (commit ``169a3d2``)
     - the extra bench's ``saturate`` and ``workload`` runs pass

The first synthesis of the full RTL, at depth 4, gave 62,252 cells (run 02).
Depth 2 is nearest the planned 50,000 cells, but the joint reservation of queue
room leaves a port unable to take requests on consecutive host cycles there, so we
set the default to 3, the smallest depth at which every run passes. At depth 3 the
design is still 12% over the plan. The storage per entry (request word and lookup
results, about 460 bits a queue) and the two encoders, about 7,600 cells each,
make up most of the difference; we cut no function to reach the count.

Placement at depth 3
--------------------

Timing is at SS with placement parasitics and ideal clocks, with ``test_mode`` and
``scan_en`` held low as sign-off holds them in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 155.5 x 232.2 um, height over width 1.493
   * - utilization after placement
     - 52.2% (cells and macros over the core)
   * - SLVT share
     - 10.3% (5,607 of 54,599 cells)
   * - ``clk_fast`` WNS / TNS
     - -35.5 ps / -722.5 ps, 51 endpoints
   * - ``clk_line`` worst setup
     - +34.4 ps
   * - ``clk_host`` worst setup
     - +56.1 ps
   * - placer's weighted routing congestion
     - 1.0785, target not reached
   * - ``signoff run --early``, both modes
     - lock, placement (taps), sdc, constrained, exceptions pass
   * - ``scripts/check_floorplan.py``
     - 52 passed, 0 failed
   * - run time of ``make ci-flow``
     - 11.5 min on 6 cores

Every failing ``clk_fast`` endpoint is in the first stage of the notional
multiplier (``u_notional.middle``), as in run 04. The worst path spends 110 ps
buffering the price operand out to the partial products before nine XNOR levels.
It is within the trial's bound of -40 ps. Global routing was not run here, so
the routing overflow at this density is not measured yet.
