East band placement
===================

The plan puts each transmit port's queue and encoder, with its XLGMII output
registers, in the east band, port 0 in the north half and port 1 in the south
half (OTX plan, Floorplan). Run 05's picture and run 10's clock nets showed
them in channel CD and the south strip instead. Nothing in the flow tied them to
the band, and the flat netlist gives the placer no hierarchy to keep them
together, so they were pulled toward the request registers and the lookup. That
crowds channel CD and the south strip and lengthens the wires to the east pins,
and in run 10 it spread the port registers of one interface over the clock tree
(port skew 276 ps against the 40 ps limit).

Cause
-----

The netlist keeps names only for flops (``g_port[0].u_queue.*``,
``g_port[0].u_encoder.*``), so we counted a port's logic as those flops plus
every logic cell whose fan-out reaches only them and the port's ``xlgmiiP_*``
outputs. That is about 13,800 cells and 2,130 um2 a port, half of all standard
cell area. On a placement of the current flow without regions (variant
``eastref``, the same netlist and settings as ``east2`` below) the cells of the
two ports sit as follows. The areas are cut at the column edges: the east band
east of column D, the strip under column D (below y = 104.3 um), channel CD
between columns C and D above the south strip, and the south strip below the
foot of columns A to C (y = 62.3 um).

.. list-table::
   :header-rows: 1

   * - cells
     - east band
     - under column D
     - channel CD
     - south strip
     - west of column C
     - centroid (um)
   * - port 0, all 13,344
     - 17.9%
     - 27.5%
     - 7.3%
     - 40.2%
     - 7.1%
     - 88.6, 53.5
   * - port 0 queue flops, 1,340
     - 4.8%
     - 22.5%
     - 17.1%
     - 37.2%
     - 18.4%
     - 76.0, 70.1
   * - port 1, all 13,425
     - 3.2%
     - 13.2%
     - 2.4%
     - 77.2%
     - 4.0%
     - 66.4, 32.3

Port 0 lies mostly south of mid-height although its pins are in the north half.
Its XLGMII output registers (66 flops) sit at y = 70 um, about 80 um south of
their pins at y = 151 to 153 um. Run 10's own placement gives the same picture
(port 0 centroid 96.3, 53.4 um, 17.2% in the east band).

Fix
---

``flow/floorplan.py`` now writes one box per port, and a hook before global
placement (``flow/place_regions.tcl``) builds each port's group by the query
above and puts it in an inclusive region. Half of the band east of column D is
too small: a port would fill it to 69%, above the placement density of 0.62.
Port 1 therefore also takes the strip under column D, and the split between the
two boxes is set so that both have the same area (OTX plan, Floorplan, East band).
Each group then fills 54.5% and 54.7% of the free rows in its box.

The first trial (``east1``) stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 368 instances:
    [ERROR DPL-0036] Detailed placement failed.

The legalizer treats a region as a fence for every cell outside its group, and
the port buffers (147) and repair buffers (221) that global placement had left
inside the band had nowhere to go. In ``east2`` the regions
are removed before detailed placement (``flow/release_regions.tcl``) and the
groups are kept as a record. Detailed placement then moved cells 0.2 um on
average and 18.6 um at most, and every grouped cell lies within 2 um of its box
(``make check VARIANT=east2``, 54 passed).

Results
-------

Slacks are at SS with placement parasitics and ideal clocks, read by ``make
timing`` with the functional constraints. Densities are the mean of the
placement and RUDY maps of the GUI in 0.57 um bins over each area, and wire
length is the detailed placer's HPWL. The global route was run on each placed
database without a clock tree (signal layers M2 to M7, adjustment 0.25).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eastref``, no regions
     - ``east2``, regions
   * - port 0 cells in the east band
     - 17.9%
     - 100%
   * - port 1 cells in the east band and under column D
     - 16.4%
     - 99.7%
   * - port 0 centroid, spread (um)
     - 88.6, 53.5, 38.3 x 27.1
     - 140.7, 161.9, 7.6 x 39.9
   * - port 1 centroid, spread (um)
     - 66.4, 32.3, 33.2 x 19.5
     - 132.8, 43.0, 13.0 x 23.5
   * - port 0 output registers' centroid (um)
     - 133.1, 70.3
     - 144.9, 177.1
   * - HPWL
     - 452,571 um
     - 522,267 um (+15.4%)
   * - ``clk_fast`` WNS, TNS, endpoints
     - -51.2 ps, -473 ps, 30
     - -10.7 ps, -34 ps, 6
   * - ``clk_line`` worst setup
     - +58.9 ps
     - +82.5 ps
   * - ``clk_host`` worst setup
     - +46.6 ps
     - +46.8 ps
   * - global route wire length, usage
     - 604,897 um, 22.2%
     - 720,936 um (+19.2%), 27.0%
   * - global route overflow
     - 0
     - 0
   * - placement density, channel CD
     - 58.2%
     - 39.3%
   * - placement density, south strip
     - 45.3%
     - 17.3%
   * - placement density, east band
     - 16.0%
     - 53.8%
   * - RUDY, channel CD, mean and bins at 90% or more
     - 57.3%, 0.8%
     - 57.2%, 6.3%
   * - RUDY over column D, bins at 90% or more
     - 2.0%
     - 24.1%
   * - RUDY under column D, bins at 90% or more
     - 1.2%
     - 9.9%

The failing ``clk_fast`` paths in both runs end in the notional multiplier in
channel CD, which has more room once the port logic has left. The price is 15%
more wire (19% after global routing). The request word registers in the west band feed the queues of both
ports through shared logic. Its 589 output nets reach both groups from drivers
placed around x = 38, y = 96 um, so they cross columns B to D near the split
between the two boxes, and the nets between channel CD and port 0 cross column D. Routing demand
rises there, in a row of hot spots at y = 72 to 104 um and over column D.

.. image:: 14-east-band.png

Left ``eastref``, right ``east2``. Port 0's cells are green and port 1's yellow.

Not checked
-----------

- The clock tree and port skew were not built or measured on ``east2``, so the
  gain against run 10's 276 ps is not shown yet.
- Detailed routing was not run, so the 11 passes and 90 minutes of run 10 are not
  compared. The global route found no overflow, but M6 and M7 carry much more of
  the wire (M7 usage 5.3% to 15.1%), and the hot spots above are to be watched
  on the tree's database.
- ``make early VARIANT=east2``: placement, sdc, constrained and exceptions pass.
  Lock fails on ``signoff/otx.limits.toml``, which this change leaves untouched,
  and its cause was not looked into.
- ``make timing`` stops after its slack tables, at ``report_worst_slack
  -corner`` (STA-0562), so its hold summary lines were not read.
- The place stage's input digest does not list the two new hook files, so an
  edit to either one alone does not rerun placement.
