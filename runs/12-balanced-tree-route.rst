Balanced tree to detailed routing
=================================

Run 12 took the balanced tree of run 08 (variant ``tree``, its tree and hold
stage built at ``d2ba546`` on the frozen RTL) through global and detailed routing
with the route stage of ``3f16702``, which holds clock nets to M5 to M7. It was
meant to give the first routed database of that tree. We stopped it in detailed
routing when the next layout (run 16) was ready to route, because only one
detailed route fits in memory at a time. What it showed decided two changes to
the flow.

Global routing
--------------

Global routing itself was clean (no overflow, 24.2% of the resources, 662,476 um
of wire). The stage's repair then ran with both corners loaded, as the stock flow
does, and took 22 minutes of the 31::

    [INFO RSZ-0046] Found 2943 endpoints with hold violations.
    Took 1337 seconds: repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -verbose

The tree stage had repaired hold one corner a session and met it at both
corners (+19.4 ps at SS, +14.6 ps at FF). The 2,943 endpoints that the route
stage found are the divided clocks carrying the slow corner's latency into the
fast corner's hold checks, which run 13 shows with report lines. Counting the
hold buffers in the databases:

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - hold buffers
   * - after the tree (``4_cts.odb``)
     - 69,635
     - 8,077
   * - after global routing (``5_1_grt.odb``)
     - 73,201
     - 11,386

The setup repair ended at -48.0 ps at SS, on the first stage of the core reset
synchroniser, with three endpoints failing. The reset pins are bounded to one
fast period, their input delay counts from the mean clock arrival (about 336 ps
at SS), and their synchronisers stood in channel CD about 100 um from the pins.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 30,548
     - 8,280
     - 6,993
     - 2,210
     - 1,587
     - 1,267
     - 1,056
     - 896
     - 788

The router used 24.5 GB. Pass 9 was at 704 violations when the run was stopped,
about 85 minutes into detailed routing. No ECO, GDS or sign-off run was made on
this layout.

What followed
-------------

* Global routing now repairs with the slow corner alone, and the ECO stage
  repairs setup with the slow corner and hold with the fast corner in separate
  sessions, each after its own extraction.
* The reset synchronisers and the cells that ``rst_n`` and ``div_rst_n`` drive
  stand in a placement region at those pins (OTX plan, Floorplan).
* The ECO stage no longer extracts in the session that writes the database
  (run 15 found that extraction drops the router's patches), and a third ECO
  session repairs shift-mode hold under the shift constraints.

Run 16 has all three. With them its global route ended at +0.1 ps of setup at
SS with 2,711 hold buffers in 64,876 cells.

Not checked: the routed clock figures and the read-back path of the balanced
tree, which run 16 measures on its own layout instead.
