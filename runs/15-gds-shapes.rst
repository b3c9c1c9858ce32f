M2 shapes missing from the GDS
==============================

The lvs check of the second whole sign-off run on run 10's layout failed one
item, because the GDS lacked eight small pieces of M2 that the routed database
holds::

    gds/wires  fail  8 wires, vias or pins of the database are missing from the GDS:
      on M2 at 118.554 82.665 um, on M2 at 2.856 86.517 um, on M2 at 118.554 87.435 um,
      on M2 at 39.894 92.763 um, on M2 at 98.616 107.505 um and 3 more

The stream step of run 10 had warned once for each of them in
``6_1_merge.log``, and nothing stopped on it::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments
      (layer M2 (20/0), first point 159876,371052) (line=274995, cell=, file=6_final.def)

Cause
-----

Every piece sits at the end of a planar M2 route onto the M2 pin of a scan flop
(``SDFHx1_ASAP7_75t_L``, pins D, SI and SE). The detailed router ends such a
route with a stub of 3 nm and zero extension up to the access point. For net
``_05013_`` into an SI pin the DEF reads::

    + ROUTED M1 ( 39933 92295 ) VIA12 ( 39969 * ) VIA23 ( * 92763 ) VIA23 ( 39900 * )
     ( 39897 * 0 )

In the database these are two M2 shapes: the segment from 39.891 to 39.978 um,
which carries the default 9 nm extension past 39.900, and the stub from 39.897 to
39.909 um. All eight stubs are already in ``5_2_route.odb`` with the same shapes,
so they come from the router. They are ordinary wire segments, and none of them
is a patch, fill, blockage or non-default rule wire.

The router writes every segment as a path of its own, as in the DEF written from
``5_3_fillcell.odb``::

    + ROUTED M2 ( 39897 92763 0 ) ( 39900 * )

Run 10's ECO stage wrote its database after extraction, and in that database
each net's wire is ordered into runs. That put every stub at the end of a run of
three points.

The GDS is streamed from ``6_final.def`` by KLayout's DEF reader. When a run of
points ends with a segment shorter than half the wire width and an explicit
extension below it, the reader joins that segment onto the one before and gives
the joined path the end point's extension. The path then ends at 39.897 um, and
the 6 x 18 nm between 39.891 and 39.897 um is not drawn. The eight locations in
the report are the centres of these pieces. The DEF itself is faithful, because
OpenROAD reads it back to exactly the database's wire and via shapes.

Each lost piece lies over the flop's own M2 pin in the cell layout, so the
flattened M2 of run 10's GDS has metal there. The loss is in the top-level
routing, which the lvs check compares with the database, and not in the mask.

Fix
---

The finish rule now runs ``flow/stream_def.py`` on ``6_final.def`` between
ORFS's finish and its GDS target. Every run of three or more points that begins
or ends with an explicit extension is split at the neighbouring point, and the
end goes into a ``NEW`` path of its own that keeps that point's extension::

    VIA23 ( 39900 * ) NEW M2 ( 39900 92763 ) ( 39897 * 0 )

Both readers turn this into the database's shapes. The rule is broader than
KLayout's joining condition, which needs the wire widths, so it splits 533 runs
in run 10's DEF, of which only the eight stubs change what KLayout draws. The
DEF is rewritten in place, because the technology file's LEF paths count from
the DEF's folder, and a DEF streamed from elsewhere loses its vias. The finish
digest includes the script, so a changed script streams the GDS again.

Before and after
----------------

We copied run 10's ``6_final.def`` into variants ``lvs0`` (as written) and
``lvs1`` (split), and ran ORFS's GDS target in each. The database shapes of
``6_final.odb`` (wires, vias, special wires and pins, 2,466,923 boxes, of which
752,998 are on M2) were compared with the GDS's top-level shapes and via cells
on M1 to M7 and V1 to V6, with the standard cells and macros left out.

.. list-table::
   :header-rows: 1

   * - check
     - run 10 GDS
     - ``lvs0``
     - ``lvs1``
   * - joining warnings in the stream log
     - 8
     - 8
     - 0
   * - database M2 shapes missing from the GDS
     - 8 (6 x 18 nm each)
     - 8
     - 0
   * - database shapes missing on M1, M3 to M7, V1 to V6
     - 0
     - 0
     - 0
   * - polygons differing from ``lvs0`` on all 38 layer and datatype pairs, top level and vias
     - not compared
     - reference
     - 8, all added at the reported points
   * - labels on M4, M5 and M7
     - not counted
     - 915
     - 915
   * - wire and via shapes differing when OpenROAD reads the DEF back
     - not read
     - 0 of 2,444,695
     - 0 of 2,444,695

The read-back comparison found a fault in the first version of the script. The
router also writes ``( * * 0 )`` right after a via, and a split at such a point
without its extension made OpenROAD read the following wire 9 nm longer. The
split point now keeps its own extension.

Not checked
-----------

- The sign-off check was not run again, so ``gds/wires`` still fails for run
  10's GDS until a layout is streamed with this rule and signed off.
- ``make finish`` did not run end to end with the new rule. The script and
  ORFS's GDS target were run by hand on the copies, and the rule was read with
  ``make -n``.
- Special-net vias were not compared with the database, and nor were M8, M9 or
  the cells' own layouts. The cells in the GDS come from the kit, and only their
  number was compared (230 cells and 852,091 top-level instances in run 10's GDS
  and in ``lvs1``).
- Run 10's final database holds none of the router's 98,512 patches
  (``RECT`` in 39,088 nets of ``5_2_route.odb``), which its ECO stage lost in the
  same write after extraction. The comparison above is against the final
  database, so it cannot see them. The ECO stage now passes an unrepaired
  database on as read, but after a repair it still writes the database after
  extraction.
- The script's handling of ``RECT`` was run on the DEF written from
  ``5_3_fillcell.odb`` (98,512 patches), which it left unchanged. ``VIRTUAL`` and
  ``MASK`` occur in neither DEF, and ``MASK`` stops the script with an error. It
  also stops on a DEF without a NETS section, on a via that is in neither the
  LEF nor the DEF, and on a LEF without routing layers, which was seen once for
  each.
