QUEUE_DEPTH 3
=============

``QUEUE_DEPTH`` sets the burst absorption of each port's queue and is the main
area lever. We synthesized the RTL at four depths, ran the testbench at the two
smallest, and placed the chosen depth.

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

We ran ``make ci`` twice from a clean build area, as CI runs it: on commit
``7a1533e`` (6 cores) and on commit ``da930da`` (8 cores), which adds the APB
staging and token tick fixes. Timing is at SS with placement parasitics and ideal
clocks, with ``test_mode`` and ``scan_en`` held low as sign-off holds them in the
functional mode. The global route was run on the placed database (signal layers
M2 to M7, adjustment 0.25, no clock tree).

.. list-table::
   :header-rows: 1

   * - figure
     - ``7a1533e``
     - ``da930da``
   * - cells after synthesis
     - 56,050
     - 55,951
   * - core
     - 155.5 x 232.2 um (1.493)
     - 155.0 x 231.4 um (1.493)
   * - utilization after placement
     - 52.2%
     - 52.3%
   * - SLVT share
     - 10.3% (5,607 of 54,599 cells)
     - 10.7% (5,736 of 53,541 cells)
   * - ``clk_fast`` WNS / TNS
     - -35.5 ps / -722.5 ps, 51 endpoints
     - -6.6 ps / -9.8 ps, 2 endpoints
   * - ``clk_line`` worst setup
     - +34.4 ps
     - +45.1 ps
   * - ``clk_host`` worst setup
     - +56.1 ps
     - +37.5 ps
   * - global route overflow
     - not run
     - 0 (21.9% of the resources used, M3 the fullest at 38.4%)
   * - ``signoff run --early``, both modes
     - lock, placement (taps), sdc, constrained, exceptions pass
     - the same
   * - ``scripts/check_floorplan.py``
     - 52 passed, 0 failed
     - 52 passed, 0 failed
   * - run time
     - 11.5 min (flow part)
     - 15.7 min (all of ``make ci``)

Every failing ``clk_fast`` endpoint is in the first stage of the notional
multiplier (``u_notional.middle``), as in run 04. The worst path at ``7a1533e``
spends 110 ps buffering the price operand out to the partial products before
nine XNOR levels. The second run places that stage a little tighter, so the same
RTL stage moves by 29 ps between two placements; it is within the trial's bound
of -40 ps in both.

The picture of the second placement shows the logic drawn to the middle and south
of the core, with the east band and the north of channel CD nearly empty, so the
encoders do not sit at their XLGMII pins as the plan places them. We leave the
placement density at 0.62 (run 03) until the clock tree and routing give real
congestion and timing figures.
