Tree trials after the divider change
====================================

Run 26 is one fresh clone of ``32e9555``, the merge of the divider change
(Design review, DR-43), with ``make signoff`` at 12 threads from 14:52 on
2026-12-24. Global routing finished at 15:26 with no overflow (30.82% usage)
and setup +0.061 ps under the flow's constraints. The clock report on its
global-route parasitics failed, so the run was stopped in detailed routing
and the tree was judged again on the same placement.

Cause
-----

The eight new divider registers moved the placement a little, and the tree
builder clustered the leaves differently: ``clk_fast`` got 279 leaves and 41
branches, against 255 and 39 in run 25. The upper level, which groups the
branches four at a time, had neither the column split nor a span limit that
the leaf and branch levels have. Two upper nets then crossed the memory column
of the instrument, limits, positions and tokens memories (x 44.9 to 78.3 um)::

    clock_upper_182 (41.526, 98.28) clock_upper_182_net sinks 3 {'M5': 197.8, 'M6': 120.3}
        clock_branch_179 (88.83, 109.08)
    6   14.5   41.5  160.8 3584.5 ^ clock_branch_179/Y (BUFx8_ASAP7_75t_L)

    clock_upper_163 (72.09, 119.07) clock_upper_163_net sinks 4 {'M5': 165.3, 'M6': 107.2}
        clock_pad_211794 (36.558, 108.27)
    1    0.5   20.2  118.9 1079.7 ^ clock_pad_211794/Y (BUFx4_ASAP7_75t_L)

The first made the ``clk_host`` registers behind ``clock_branch_179`` the
latest in the block (465.7 ps at SS), the second the ``clk_fast`` registers of
``u_notional`` (408.4 ps). The balance measures the tree on placement
estimates, which route straight across the column.

Trials
------

Each trial reran the tree and global routing on run 26's placement in a
checkout of its own, at 3 or 6 threads, and ran ``scripts/clock_report.tcl``
on the global-route parasitics. Figures are at SS unless marked.

.. list-table::
   :header-rows: 1

   * - tree
     - upper buffers (clk_fast)
     - clk_fast insertion max
     - clk_fast skew
     - clk_host skew
     - worst crossing pair
     - setup at global route
   * - run 25 (its own placement), for comparison
     - 10
     - 328.0 ps
     - 24.6 ps
     - 60.4 ps
     - 55.2 ps
     - +0.05 ps
   * - run 26 as built
     - 11
     - 408.4 ps
     - 104.7 ps
     - 136.0 ps
     - 171.1 ps (clk_host to clk_line)
     - +0.061 ps
   * - upper clusters split at the columns (``81f1205``)
     - 12
     - 427.7 ps
     - 126.8 ps
     - 22.0 ps
     - 81.8 ps
     - +0.044 ps
   * - and upper clusters at most 60 um across (``ccdf71b``)
     - 14
     - 370.3 ps
     - 66.2 ps
     - 66.1 ps
     - 77.2 ps (clk_fast to clk_line); every FF figure passes
     - -0.367 ps
   * - upper clusters at most 40 um across
     - 18
     - 572.5 ps
     - 270.9 ps
     - 34.7 ps
     - 242.1 ps
     - -77.0 ps
   * - 60 um, up to six branches an upper buffer (``7afa6cb``)
     - 13
     - 342.1 ps
     - 59.1 ps
     - 47.7 ps
     - 47.8 ps (clk_host to clk_fast); every FF figure passes
     - +0.129 ps

With the column split alone, an upper cluster whose two southern branches lie
below the memories does not count as beside the column, and its driver, put at
the cluster's centre inside the column, was legalized 20 um west of it
(``clock_upper_160`` at (41.5, 84.8) um driving pads at (72.1, 143.1),
(59.0, 57.2) and (55.0, 51.0) um). The 60 um span splits such a cluster. With
40 um the root net drives 18 upper buffers across the die, and its far ends
arrive far later than the placement estimate.

With the 60 um span and four branches an upper buffer, the latest ``clk_fast``
register sits behind a branch that the balance judged early by about 90 ps and
padded with three BUFx4. Its upper buffer drives only that branch, and the
root net's wire to it, one of 14 upper buffers across the die, read about
30 ps later at global route than at placement. With up to six branches an upper
buffer, the root net drives 13 of them in ``clk_fast`` and ``clk_line`` has 7
in place of 10. The balance target fell from 340.7 to 326.2 ps and the clock
report passes at both corners on global-route parasitics. The full run of the
60 um tree with four branches (run 27, a fresh clone of ``ccdf71b`` at 12
threads) repeated that trial's tree and global route exactly, figure for
figure, and was stopped in detailed routing. Its detailed route and everything
after it were started again on the six-branch tree (run 27b,
runs/27-signoff-run.rst).

Clock layers
------------

The 45 shapes below M5 on the nets above the leaves in run 25b were compared
with the global-route guides of their nets: 36 of 47 lower-layer pieces lie
outside the guides of their layer, and the other 11 in the guides at a pin.
Every one of them was already in the first detailed route (``5_3_fillcell``)
and none came from the ECO. The detailed router has no layer range for a
single net, so it uses M3 and M4 for short jogs and for connections between
sinks a few microns apart. Routing the 28 nets again on the routed database,
all other wiring kept, left 137 violations after the router's first pass and
was stopped in its second at 3 threads, so that way was not taken further.

Not done
--------

- Run 26 was not routed, so it gives no sign-off figure.
- The trials ran the tree and global route at 3 or 6 threads. The four-branch
  trial at 6 threads and run 27 at 12 gave the same tree (478 delay buffers)
  and the same clock report to 0.1 ps.
