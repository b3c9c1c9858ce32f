First placement of the RTL
==========================

The first full RTL (commit ``66e6a5e``, ``QUEUE_DEPTH`` 4) was synthesized and
placed through detailed placement at 0.8 ns, from an export of that commit so
that files being edited in the work tree could not change the run.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, memories included
     - 62,252
   * - buffers and inverters among them
     - 4,476 and 6,373
   * - flip-flops
     - 9,946
   * - cell area, memories excluded
     - 8,069 um2
   * - threshold voltage mix (cells)
     - RVT 69.2%, LVT 18.7%, SLVT 12.1%
   * - run time
     - 2 min

The count is 24% over the planned 50,000 and well under the locked ceiling of
100,000. ABC picked RVT for most cells because it maps for area within the
delay target, with all three libraries offered.

Outline
-------

``flow/floorplan.py`` sized the core from the synthesized area plus the scan flop
growth (9,946 flops, 725 um2) and 5,000 hold cells (365 um2): 9,365 um2 of cells
and 10,183 um2 of SRAM over 0.53 gives 156.6 x 234.9 um of core, 158.8 x 237.1 um
of die. The M7 band covers 827 of the 2,480 M7 tracks (x from 9.92 to 62.85 um)
over columns A and B, and channel CD is 31.4 um wide.

Fault: a notch beside the token memory
--------------------------------------

The token memory is half as wide as its column. Placed against the column's pin
edge, it left an 8.4 um notch behind it between columns B and C, and detailed
placement stopped::

    [WARNING DPL-0004] Placed in rows check failed (280).
     PHY_EDGE_ROW_411_3_Left_140
     ...
    [ERROR DPL-0033] detailed placement checks failed.

Rows 411 to 550 are exactly the notch, where the cut rows left segments too short
for their end caps. The generator now stands a narrow memory against the back of
its column, so the spare width opens onto channel CD with its pins, and no notch
is left. Detailed placement then passed.

Results after placement
-----------------------

Timing is at SS with placement parasitics and ideal clocks, read with
``constraints/func.sdc`` as sign-off reads it (``test_mode`` and ``scan_en`` held
low), by ``make timing``.

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - ``clk_fast``
     - -102.5
     - -4,186
     - 102
   * - ``clk_host``
     - -1.8
     - -2
     - 1
   * - ``clk_line``
     - +58.6
     - 0
     - 0
   * - ``pclk``
     - +4,270
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization (cells, taps and memories over the core)
     - 53.0%
   * - global placement density overflow at the end
     - 0.10
   * - weighted routing congestion at the end of global placement
     - 1.019 (0.92% of tiles overflowed at the last routability step)
   * - worst hold at FF, before the tree
     - -7.6 ps (``u_sequence`` ``wd_in[0]``, the 60 ps memory hold)
   * - run time, synthesis to detailed placement on 8 threads
     - 13.5 min

The worst paths, for the RTL owners:

.. list-table::
   :header-rows: 1

   * - start point
     - end point
     - slack (ps)
   * - ``u_lookup.u_session.stage3_room[1]``
     - ``u_lookup.u_session.stage4_refill[12]`` (all 16 bits and ``stage4_refill_nonzero``)
     - -102.5 to -81.8
   * - ``u_lookup.u_fill`` read register
     - ``u_lookup.u_fill.latest_value[61]``, ``[63]``
     - -71.3
   * - ``u_lookup.u_session`` stage 1
     - ``u_lookup.u_session.stage2_room[15]``
     - -67.9
   * - ``scan_in[14]``
     - ``u_lookup.u_request_1.request_word[179]``
     - -1.8

The token refill path has 22 cell levels from ``stage3_room`` to the refill
register, a chain of ``MAJx2`` and ``AO221x1`` cells that is a ripple adder and
compare; it needs a structured adder or one more stage. The fill path is the
64-bit position add. The ``scan_in[14]`` miss is the north scan pin's wire to the
first flop of a host chain near the west edge; it is a port path that repair
will buffer.

Checks
------

``signoff run signoff/otx.toml --early`` on the placed database passed (lock,
placement taps, constrained, exceptions, sdc in both modes, about 1 min), noting
that the three reset pins and the ``pclk`` chain's ``scan_in[15]`` and
``scan_out[15]`` are timed by ``set_max_delay`` alone.

``scripts/check_floorplan.py`` passed 51 checks. Run on a copy of the database in
which we had turned instrument bank 1 to R0, cut one scan-in connection and
disconnected one buffer's VDD, it failed as it should, with exit status 1::

    FAIL  macro instrument 1: orientation R0, plan R180; at (27.844, 151.968), plan (11.124, 67.968)
    FAIL  macro keep-outs: 3810 cells inside the 2.0 um halos or a column notch [...]
    FAIL  supply pins: 1 not on their supply ['place8309/VDD']
    FAIL  scan chain 10: does not end at scan_out[10]
    FAIL  scan coverage: 511 scan flops in no chain, lengths 188 to 707
    46 passed, 5 failed

Scan
----

9,945 flops were replaced by ``SDFH`` scan flops of the same drive and stitched
into 16 chains after the first global placement:

.. list-table::
   :header-rows: 1

   * - chains
     - clock tree
     - flops each
   * - 0 to 4
     - ``clk_fast``
     - 706 to 707
   * - 5 to 12
     - ``clk_line`` gate
     - 698 to 699
   * - 13, 14
     - ``clk_host`` gate
     - 297
   * - 15
     - ``pclk``
     - 230

No chain changes clock tree, so no lockup latch was needed, and the two
synchroniser stages of each ``otx_sync`` shift together, first stage first.

Not done
--------

* No clock tree, routing or hold repair, so these slacks use ideal clocks and
  the hold figure is only a pointer.
* The flop count splits unevenly among the trees: the two host chains are less
  than half as long as the others, which lengthens the shift of the longest
  chain (707) by about 14% over an even split.
* The placement picture shows cells drawn toward the middle and south with the
  north of the east band nearly empty, which the density run looks at.
