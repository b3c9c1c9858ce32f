Placement density
=================

The first placement (run 02, ``PLACE_DENSITY`` 0.62) left the north of the east
band and most of channel AB nearly empty, with the logic drawn to the middle and
south of the core. The cell area fills only 39% of the free area, so the placer
packs to its target density and leaves the rest as filler. We placed the same
floorplan again at a target of 0.50, close to the 0.51 that the placer suggests
for 80% use of the free area.

.. list-table::
   :header-rows: 1

   * - figure at SS after placement
     - density 0.62
     - density 0.50
   * - ``clk_fast`` WNS (ps)
     - -102.5
     - -120.1
   * - ``clk_fast`` TNS (ps)
     - -4,186
     - -3,613
   * - failing endpoints
     - 103
     - 75
   * - weighted routing congestion
     - 1.019
     - 1.042
   * - overflowed tiles at the last routability step
     - 0.92%
     - 1.61%
   * - global placement time
     - 324 s
     - 248 s

At 0.50 the cells spread over the whole core apart from the north-east corner,
but the estimated congestion rose and the worst path grew by 18 ps. The worst
endpoint moved from the token refill to ``u_lookup.u_session.stage4_advanced[30]``,
the 32-bit sequence advance, at -116.9 ps. Both paths are over 100 ps short in
either placement, so they are for the RTL to fix, not for the placer.

We keep 0.62. The lower density did not buy routing room, and the spread does not
change which paths fail. The question is open again once the tree and global
routing give real congestion figures.
