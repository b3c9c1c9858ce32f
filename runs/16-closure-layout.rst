Closure layout
==============

Run 16 is the first layout with every change that runs 12 to 15 and the design
review rows DR-29 to DR-36 asked for. It was built as flow variant ``close`` from
a work tree whose RTL, constraints and flow equal commit ``7180b69`` for the
first route and ``309695c`` for the second:

* the RTL with the shared queue room (``ec3c7ff``, 55,436 cells after synthesis,
  249 fewer than at the freeze), the post-freeze change that DR-34 gives its
  reason;
* the east band regions of run 14 and a region for the reset synchronisers at
  the ``rst_n`` and ``div_rst_n`` pins;
* the tree of run 08 with the scan chains stitched again along the leaves and
  the 5 ps margin on hops inside one leaf (run 13);
* global routing repaired with the slow corner alone (run 12);
* the ECO stage in three sessions (setup at SS, hold at FF under the flow's
  constraints, hold at FF under the shift constraints), each reading the SPEF
  of an extraction made in a session of its own (run 15 and run 12);
* the DEF split before the GDS is streamed (run 15);
* shift-mode constraints that hold the reset pins at their inactive level;
* from the second route on, clock nets with double spacing but the default
  width (below).

Stages
------

The stage timing is read under the sign-off constraints of both modes, one
corner a session, with placement parasitics (``make cts-timing``,
``make grt-timing``). Hold buffers are counted in the database.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - hold buffers
     - func setup at SS
     - func hold at FF
     - shift setup at SS
     - shift hold at FF
   * - synthesis
     - 55,436
     -
     -
     -
     -
     -
   * - tree and hold repair
     - 64,579
     - 2,711 (588 at SS, 2,123 at FF)
     - -56.8 ps, 47 endpoints
     - +11.0 ps
     - +361.4 ps
     - -27.0 ps, 10 endpoints
   * - global route and its repair at SS
     - 64,876
     - 2,711
     - -8.4 ps, 7 endpoints
     - +7.1 ps
     - +363.5 ps
     - -26.9 ps, 10 endpoints

Run 12's balanced tree had 8,077 hold buffers after the tree and 11,386 after
global routing, in 73,201 cells. The placement regions held every grouped cell
in its box (12,657 in port 0's, 12,880 in port 1's and 8 in the reset region,
floorplan check). The reset pins' paths, which missed by 85.5 ps after global
routing with the synchronisers in channel CD, met with 12.8 ps and 17.3 ps to
spare with them at the pins. The flow's own repair at global routing ended at
+0.1 ps of setup at SS with no failing endpoint. Global routing had no overflow
and used 29.1% of the resources, against 24.2% in run 12, since the east band
lengthens the wires from channel CD (run 14).

The seven functional setup misses at global routing are six registers of the
notional multiplier's middle stage (-8.4 to -0.2 ps) and ``scan_out[6]``
(-0.6 ps). The configuration read-back into ``u_apb.core_read_data``, which
missed by 278.9 ps in run 11, is not among them.

The ten shift-mode hold misses at FF are register inputs in ``otx_lookup`` and
one XLGMII output. The flow's constraints, with ``scan_en`` and ``test_mode``
free, do not show them, so the ECO stage repairs them in a session of its own
under the shift constraints.

Detailed routing
----------------

The router's passes on this layout:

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
     - 9
   * - markers
     - 29,216
     - 7,609
     - 6,711
     - 2,043
     - 1,403
     - 1,090
     - 937
     - 814
     - 727
     - 615

and then 518, 433, 382, 331, 284, 272, 263, 507 and 268 in passes 10 to 18,
after two hours of routing at 24 GB. The router's report after pass 15 names
the cause::

    violation type: Rect Only
        srcs: net:clock_branch_133_net
        bbox = (79.5360, 45.5200) - (79.5600, 45.5680) on Layer M5

.. list-table::
   :header-rows: 1

   * - after pass
     - markers
     - Rect Only
     - on M5
     - on clock nets with the double rule
   * - 5
     - 1,089
     - 1,065
     - not counted
     - not counted
   * - 15
     - 272
     - 270
     - 267
     - every net named in a Rect Only marker (trunk, root, upper and branch
       nets, ``clk_line`` and ``clk_host``)

M5 in this kit takes rectangles only. The tree stage gave the trunk, root,
upper and branch nets a non-default rule of double width and spacing on M5 to
M7 (run 08), and where such a wire meets a via or a default-width branch the
union is no rectangle. The router cannot mend that by moving wires, so the
markers stayed while everything else converged. Run 12 stalled the same way
(1,236 of its 1,264 markers after pass 5 were Rect Only), and so did the
balanced tree's first route attempt in run 11 (579 of 582 after pass 10). Every
Rect Only marker of run 16 after pass 15 lies on a clock net. Run 10, whose
tree had no rule of its own, ended with 17 markers.

The rule now keeps the default width with double spacing. The tree was built
again with it and routed a second time from the same placement. Because the
bench list in ``design.json`` had moved the synthesis digest, although the
netlist is the same, the second build called the Makefile's tree, route, ECO
and finish commands directly from the placed database; the synthesis digest now
covers only the RTL files.

Second route
------------

The tree was built again from the same placement with the spaced rule. Its hold
repair gave the same counts (588 at SS, 2,123 at FF), and global routing ended
at +0.004 ps of setup at SS under the flow's constraints, with no overflow and
29.2% of the resources. The router's passes:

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
     - 7 and on
   * - first route
     - 29,216
     - 7,609
     - 6,711
     - 2,043
     - 1,403
     - 1,090
     - 937
     - 814 down to 268 in pass 18
   * - second route
     - 25,049
     - 4,176
     - 3,319
     - 127
     - 8
     - 4
     - 4
     - 2 from pass 7 on

The second route reached two markers about 65 minutes into detailed routing.
Both are M4 spacing between a net and an SRAM at the corner of its pin edge, on
bit 0 of the token and header read data::

    violation type: Metal Spacing
        srcs: net:u_lookup.token_read\[0\] inst:u_lookup.u_position.u_macro
        bbox = (69.9500, 104.3040) - (70.0490, 104.3520) on Layer M4

Detailed routing ended after its last pass with these two markers, in 77
minutes at 23 GB, and wrote the routed database. The ECO stage's first
extraction then read setup at SS under the flow's constraints::

    ECO input: max slack -60.5 ps
    ECO input: 94 failing endpoints, limit 200

Its setup session was stopped at the end of that session. The routed database
before the ECO was then taken through fill and GDS as a variant of its own
(``noeco``) and judged by a whole sign-off run.

Sign-off before the ECO
-----------------------

``signoff run signoff/otx.toml -D VARIANT=noeco -j 6``, 27 minutes::

    SIGNOFF FAIL otx (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir, drc, lvs, record;
    open: routing, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - verdict and figure
     - cause
   * - equiv, rtl
     - 112 of 9,091 registers' next states differ from the synthesised netlist
       and from the RTL
     - the scan restitch of the tree stage (below)
   * - gatesim, power, ir
     - 11 bench runs fail on the final netlist (``test=workload``: byte 50 of
       frame 0, 5a for 5b); power and ir stop on the failing workload
     - the same
   * - lvs, drc
     - every item passes; the only failure is the pending row that no longer
       has a miss under it. The deck ran on 77 of the 384 windows; 33,842
       markers lie in the 14 rules that stock blocks break too
     - none
   * - routing
     - the two M4 spacing markers of the second route
     - the floorplan (below)
   * - slack
     - func setup -60.5 ps at SS (94 endpoints, the worst into instrument 0's
       address); shift hold -15.7 ps at FF (97 endpoints, request inputs); the
       other 34 items met
     - no ECO on this database
   * - electrical
     - slew: 439 pins over 320 ps at SS, 54 at TT, 69 at FF; the worst 456 ps
       at ``u_request_1.request_word[64]`` D; capacitance met
     - input buffers at the west pins drive registers that placement put in
       channel CD (38 fF, 89 um); global routing's estimate kept them under the
       limit
   * - clocks
     - 26 of 28 items; clock pin slew 72.1 ps at TT on 2 pins (limit 60); port
       skew met
     - a leaf whose two outlying registers stand 21 um from its gate copy, on
       a leaf net routed on M2 (25 um) and M3 (56 um)
   * - record
     - 8 of 16 items; the recorded figures are run 11's
     - a newer layout

Equivalence by stage
--------------------

The same ``equiv`` check, ``--only equiv`` with its own ``--out``, was run on
the stage databases, each given as the final database of a scratch variant:

.. list-table::
   :header-rows: 1

   * - database
     - equiv
   * - ``3_place.odb``
     - pass
   * - ``4_1_cts.odb`` (tree built, before the hold sessions)
     - pass
   * - ``4_cts.odb`` (after ``flow/clock_hold.tcl``)
     - fail, the same 112 registers
   * - ``5_1_grt.odb``
     - fail, the same 112 registers
   * - ``4_cts.odb`` from the corrected ``clock_hold.tcl`` on the same tree
     - pass (34 s)

A comparison of the two netlists of the tree stage, with buffers looked
through, showed 50 functional input pins whose source register had changed,
such as ``_60926_.B`` from ``u_request_0.request_word[152]`` to
``u_request_0.ready``. The restitch moved the pin that joins a chain's last
register to its ``scan_out`` port. Where that pin was the input of a buffer
that placement repair had shared with functional loads, those loads moved to
the new last register. The restitch now moves the pin below the shared buffer.

Floorplan
---------

Stacked macros abutted in columns C and D: ``u_token`` stood at y = 104.304 um
on ``u_position``, whose top is 104.304, and ``u_header`` on ``u_sequence`` at
146.304. The lowest pin of each macro (``rd_out[0]``, M4, 48 to 72 nm above its
edge) is 48 nm from the obstruction of the macro below, and the technology LEF
asks 72 nm on M4 from minimum-width to wide metal, so no wire can reach that pin
clean. In column A a 24 nm gap gave 72 nm and no marker. Stacked macros now
stand 96 nm apart (``stack_gap_um`` in ``flow/plan.toml``).

Clock figures before the ECO
----------------------------

``scripts/clock_report.tcl`` on the ``noeco`` database and SPEF, one session a
corner; the slow corner:

.. list-table::
   :header-rows: 1

   * - domain or pair
     - insertion max
     - skew
   * - clk_fast (3,538 registers)
     - 318.9 ps (limit 350)
     - 45.6 ps
   * - clk_line (4,730)
     - 300.6 ps (limit 420)
     - 27.3 ps
   * - clk_host (593)
     - 365.6 ps (limit 420)
     - 82.8 ps, over 80
   * - crossing clk_host to clk_line
     -
     - 86.1 ps, over 80 (``u_request_0.request_word[108]`` at 365.4 ps to a
       queue entry at 279.3 ps)
   * - crossing clk_host to clk_fast
     -
     - 76.1 ps
   * - the other crossings and the nine SRAMs against their registers
     -
     - 6.1 to 76.1 ps

At FF every figure passes: insertion at most 204.1, 194.7 and 233.9 ps, skew
35.0, 25.1 and 62.0 ps, the worst crossing 62.2 ps (clk_host to clk_line). The
late end at SS is the request registers' long leaf nets. Leaves are now split
while a sink lies more than 18 um of wire from the driver: on run 16's placement
that gives 302, 62 and 325 leaves for 284, 51 and 316, and 5 leaves over 18 um
instead of 27.

ECO setup session with slew repair
----------------------------------

The setup session with slew repair first was tried on the routed database up
to its detailed route: 439 slew pins at SS in, ``repair_design`` inserted 107
buffers on 146 nets, and setup repair then took 88 endpoints to +0.038 ps (flow
constraints). Not checked: the detailed route, the hold sessions and a sign-off
run after them on this layout, which carries the restitch fault; the release run
builds the corrected flow from the start.
