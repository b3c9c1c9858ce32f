Port buffers and scan paths at global route
===========================================

Run 29 is a clone of ``8aaa88b`` with ``make grt NUM_CORES=12`` from 00:51 to
01:18 on 2026-12-25, from synthesis on. It checks the port buffers kept by
``69de83e`` (DR-52) through the tree and global route; the later commits up to
``4e62e6a`` change only the ECO stage and documents, which run 29 did not
reach. It was not routed.

Placement and tree came out as in run 28 (459 delay buffers, target 326.2 ps).
The scan order gave 680 hops between leaves again and removed 24 buffers (55
in run 28, where the port buffers went too). Hold repair put 601 and 1,491
buffers at SS and FF. Every scan port now reaches its own buffer within 6 um:
at 12 of the 16 ``scan_in`` ports the hold repair put a delay cell between the
port and that buffer, beside the port, so the long wire is driven by the port
buffer and not by a delay cell.

.. list-table::
   :header-rows: 1

   * - at global route
     - run 29
     - run 28
   * - overflow, usage
     - none, 29.7%
     - none, 29.8%
   * - setup repair under the flow's constraints
     - -4.0 ps out
     - -10.5 ps out
   * - func setup at SS, sign-off constraints, placement parasitics
     - -25.5 ps on 16 endpoints, all ``clk_fast`` inside the block
     - -50.9 ps (``scan_in[14]``) and 18 ``clk_fast`` endpoints
   * - ``scan_in[14]`` to its first register's SI
     - +10.8 ps
     - -50.9 ps (a delay cell driving the 112 um wire)
   * - clock report at SS, global-route parasitics
     - pass: clk_fast 346.1 ps, skew 58.7 / 29.3 / 46.5 ps, worst crossing
       61.9 ps
     - fail: clk_fast 370.2 ps, skew 81.5 ps
   * - clock report at FF
     - pass: clk_fast 233.0 ps, worst crossing 54.1 ps
     - pass

The clock figures at global route moved again with the same tree and the same
placement, so the root net's global route still decides the clk_fast insertion
delay within a few picoseconds of its limit.
