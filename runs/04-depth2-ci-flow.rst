QUEUE_DEPTH 2 and the CI flow
=============================

The RTL now defaults to ``QUEUE_DEPTH`` 2, the depth nearest the planned 50,000
cells. We ran ``make ci-flow`` from a clean build area on an export of commit
``f106cd3``, as CI will run it, with ``NUM_CORES`` 8 and the flow's own metric
reports switched off (``SKIP_REPORT_METRICS``), which saves about half a minute
a stage.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 2 min
   * - floorplan (generator, macros, taps, grid, scan flops)
     - 1.1 min
   * - global placement without and with pins
     - 3.5 min
   * - repair and detailed placement
     - 1.3 min
   * - ``signoff run --early``, both modes
     - 1.1 min
   * - ``scripts/check_floorplan.py``
     - 0.5 min
   * - total
     - 10.0 min

Results
-------

Cell counts and areas are as the floorplan generator reads them from the
synthesized database, by the LEF sizes (about 2% over Yosys's Liberty areas).

.. list-table::
   :header-rows: 1

   * - figure
     - depth 4, run 02
     - depth 2, this run
   * - cells after synthesis, memories included
     - 62,243
     - 54,584
   * - cell area after synthesis, memories excluded (um2)
     - 8,276
     - 7,114
   * - flip-flops
     - 9,946
     - 8,207
   * - core (um)
     - 156.6 x 234.9
     - 151.7 x 227.6
   * - utilization after placement
     - 53.0%
     - 52.2%
   * - SLVT share after placement
     - not counted
     - 10.9%
   * - ``clk_fast`` WNS / TNS (ps)
     - -102.5 / -4,186
     - -35.5 / -722
   * - failing endpoints
     - 103
     - 51
   * - ``clk_line``, ``clk_host``, ``pclk`` worst setup (ps)
     - +58.6, -1.8, +4,270
     - +82.5, +59.6, +4,509
   * - worst hold at FF before the tree (ps)
     - -7.6
     - -6.1
   * - weighted routing congestion
     - 1.019
     - 1.079 (3.0% of tiles overflowed)

The RTL had also changed between the runs: the token refill and sequence advance
paths of run 02 no longer fail. All 51 failing endpoints are now in the first
stage of the notional multiplier::

    Startpoint: u_lookup.stage1_price[22]$_DFF_P_
    Endpoint: u_lookup.u_session.u_checks.u_notional.middle[33]$_DFF_P_
     ...  place9653/Y (BUFx6f_ASAP7_75t_L)         200.7
     ...  nine XNOR2x2_ASAP7_75t_R in a row, 48 to 60 ps each
                                                   777.0   data arrival time
                                                   -35.5   slack (VIOLATED)

The operand reaches the partial products through 110 ps of fanout buffering and
then crosses four full-adder sum levels of the carry-save tree. Placement does no
setup repair beyond sizing, so the RVT exclusive-ORs stay. Swapping them to LVT
after the tree should take back most of the 35 ps, and a 4:2 compressor in the
first stage of ``otx_notional`` would leave margin without it.

The smaller core raised the estimated congestion. It is still only an estimate
of global placement and has to be read again at global routing.

``signoff run --early`` passed in both modes, and the floorplan check passed all
52 items, among them the SLVT share, which we added to the check in this run. The
chains are more even than at depth 4 (505 to 594 flops, and 230 on ``pclk``).
