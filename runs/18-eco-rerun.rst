ECO on the release run's routed database
========================================

Runs 18 and 19 take run 17's routed database (``5_3_fillcell.odb``, from the
fresh clone of ``a9bc125``) through a corrected ECO stage, fill, GDS, the
hand-off views and a whole sign-off run. Each is one ``make signoff NUM_CORES=8``
in run 17's checkout, moved to the new commit. The digests of the stages before
the ECO did not change, so synthesis, floorplan, placement, tree and routing
were not run again; these are not fresh-clone runs, so neither is a release
run.

ECO faults found from run 17
----------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - evidence
     - fix
   * - a second ``detailed_route`` in the session whose first one stopped
       with DRT-1231 kept that round's wiring
     - run 17's 884 markers: of the nets named in them, 402 are untouched
       nets whose wires are the same in the input and the output database,
       and in most markers only one of the two nets has a shape at the
       marker in the written database; the count was 884 already in pass 0
       of the first round, and stayed 884 from pass 4 of the second round on
     - detailed routing runs in sessions of its own (``flow/eco_route.tcl``);
       a round that stops lists its pins, and the next round starts again
       from the repaired database with those cells' wires removed
       (``52f97c2``)
   * - DRT-1231 on a scan enable pin with no changed cell near it
     - the router computed access for 5,522 of about 206,000 pins, and no cell
       within 3 um of that flop changed; a routed net that search and repair
       rips up can reach a pin without an access point
     - the restart above; the pin is the same in every attempt, and the
       second round passes it. Tried and dropped: removing the wires of
       cells within 10 sites of a changed one (528 nets) did not avoid it
   * - three detailed routes, one a repair session
     - each ECO route took about 35 minutes, as long as a pass of the full
       route, with 24 GB
     - the setup, hold and shift hold sessions repair in turn on the placed
       database, and one detailed route follows them; the hold sessions read
       the extraction of the routed input, so nets changed by an earlier
       session keep the parasitics of their old name, or none if new
       (``52f97c2``)
   * - shift-mode hold repaired against other clock arrivals than sign-off's
     - ``shift.sdc`` read over the stage's own SDC stopped OpenSTA with a
       segmentation fault in the reference-pin input delays; with the stock
       register libraries the divider gates (ICG, test enable held high) cut
       ``clk_line`` and ``clk_host`` from the root: ``clk_line`` registers
       90 ps from the root at FF, about 150 ps in sign-off
     - one set of constraints a session, read after the routed parasitics,
       and register libraries without the clock gates' ``when`` condition
       (``flow/eco_constraints.tcl``, ``6879f63``); the clock arrivals at
       sign-off's worst shift hold path then agreed with sign-off's to 0.5 ps,
       and the session read 382 failing endpoints (sign-off: 398)

Run 18, at ``6879f63``
----------------------

75 minutes from the ECO's first extraction to the end of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - session
     - input
     - repair
   * - setup, SS, flow constraints
     - -26.2 ps, 24 endpoints; 406 slew pins
     - 65 buffers on 101 nets for slew, 97 cells resized (12 up, 85 to another
       threshold voltage), +0.54 ps
   * - hold, FF, flow constraints
     - -5.9 ps, 4 endpoints
     - 4 delay cells
   * - shift hold, FF, shift constraints
     - -34.7 ps, 382 endpoints
     - 378 delay cells, to +0.005 ps
   * - detailed route
     - 1,109 nets to route
     - round 1 stopped on the same scan enable pin; round 2: 3,981 / 214 / 130
       / 4 / 4 / 0 markers in 25.6 minutes, 24.7 GB

Sign-off, whole run::

    SIGNOFF FAIL otx (not signed off): 25 passed; failed: routing; open: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - routing
     - fail, only because the pending row has no miss under it
     - 0 router markers, 0 open nets
   * - drc, lvs, equiv, rtl, gatesim, clocks and the other 19
     - pass
     -
   * - slack
     - open, 35 of 36
     - func setup +0.08 ps at SS; func hold +3.3 ps at FF; shift hold -2.7 ps
       at FF on 28 endpoints (request inputs), +7.9 ps at SS, +5.2 ps at TT
   * - electrical
     - open, 3 of 13
     - 115 pins over the slew limit at SS (worst 543 ps), 23 at TT; 9 over the
       capacitance limit at every corner (worst 28.8 fF at ``wire14177``)
   * - record
     - open
     - ``runs/signoff.csv`` held run 11's figures

Project checks: scan-shift simulation and four-state run pass; the routed
layout check passed 51 of 61, failing clock layers and the nine macros, whose
status was PLACED; the clock report fails at the crossing pairs (105.9 ps
clk_host to clk_line at SS, 88.1 ps at FF) and at five SRAMs against their
registers (84.8 to 103.3 ps at SS), as in run 17.

Causes of run 18's misses, each fixed for run 19 (``29e3685``):

* The slew and capacitance misses lie on 40 HB1xp67 cells that
  ``repair_design`` placed as wire buffers: the ECO sessions did not apply the
  flow's list of cells not to use. They now do, with the delay cells freed for
  hold repair.
* The ECO locked the unchanged cells around legalization and then set every
  LOCKED cell PLACED, the macros too. Only the cells that it locked are set
  back now.
* The 28 shift hold misses: repaired to 0 ps under the flow's extraction, they
  missed by up to 2.7 ps under sign-off's. The shift hold session repairs to a
  margin of 5 ps. Functional hold keeps 0 ps, since its session does not see
  setup at SS, which is +0.08 ps.

After run 18, ``signoff run --record`` renewed ``runs/signoff.csv`` from its
layout.

Run 19, at ``29e3685``
----------------------

88 minutes from the ECO's first extraction to the end of ``make signoff``:
about 7 minutes of repair sessions, 10 for the first routing round, 32.4 for
the second, and the rest in fill, GDS, views and the sign-off run.

.. list-table::
   :header-rows: 1

   * - session
     - input
     - repair
   * - setup, SS, flow constraints
     - -26.2 ps, 24 endpoints; 406 slew pins
     - 65 buffers on 101 nets for slew, 125 cells resized (16 up, 109 to
       another threshold voltage), +0.56 ps
   * - hold, FF, flow constraints
     - -5.9 ps, 4 endpoints
     - 4 delay cells
   * - shift hold, FF, shift constraints, 5 ps margin
     - -35.2 ps, 394 endpoints (sign-off of the same database: -35.2 ps,
       398)
     - 446 delay cells
   * - detailed route
     - 
     - round 1 stopped on the same scan enable pin; round 2: 3,941 / 221 /
       126 / 5 / 4 / 4 / 0 markers in 32.4 minutes, 24.9 GB

Sign-off, whole run::

    SIGNOFF FAIL otx (not signed off): 25 passed; failed: routing; open: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - routing
     - fail, only because the pending row has no miss under it
     - 0 router markers, 0 open nets
   * - drc, lvs, equiv, rtl, gatesim, clocks, power, ir and the other 17
     - pass
     - DRC: only the 34,645 markers of the rules that stock blocks break too;
       63.6 mW in the workload (an estimate, 54.6 mW of it the memories'
       stated power); IR drop 1.76% (12.3 mV); coverage 99.6% and 97.9%,
       mutants 30 of 30 and 20 of 20
   * - slack
     - open, 35 of 36
     - hold met in both modes at SS, TT and FF (+1.7 ps shift at FF, +5.2 ps
       func at FF); func setup -68.5 ps at SS on 20 endpoints
   * - electrical
     - open, 9 of 13
     - 38 pins over the slew limit at SS (worst 366 ps at ``_60744_`` B), 2 at
       TT; capacitance met
   * - record
     - open
     - setup slack -68.5 ps against run 18's +0.08 ps in ``runs/signoff.csv``

The setup misses all start at ``u_lookup.stage1_quantity[14]`` and end in the
notional multiplier. On the worst path ``clone14208``, a BUFx4 that the setup
session cloned, drives 24.7 fF with a 107 ps slew and takes 125 ps: its net
was timed on the global route and came out longer after detailed routing. In
run 18 the same session gave +0.08 ps. The fix is a further setup session on
the extraction of the ECO's own route, which the stage does not have yet.
The 38 slew pins at SS are of the same kind: the ECO route lengthened some of
the nets that its repair had timed on the global route.

Project checks on run 19's layout:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - insertion, most (clk_fast, clk_line, clk_host)
     - 326.6, 295.5, 369.4 ps (limits 350, 420, 420)
     - 208.1, 191.5, 244.0 ps
   * - skew in the domains
     - 67.9, 45.7, 71.3 ps
     - 40.4, 42.4, 54.6 ps
   * - skew at crossing pairs, worst
     - 104.9 ps clk_host to clk_line, 102.5 ps clk_host to clk_fast (limit 80)
     - 87.7 ps clk_host to clk_line
   * - SRAM clock against its registers
     - 84.0 to 102.5 ps for the four instrument banks, 88.1 ps for limits
     - 59.4 to 70.3 ps
   * - routed layout check
     - 60 of 61
     - clock layers fail: 66.9% of the clock wire on M2 and M3, the leaf nets
   * - scan-shift simulation
     - 16 chains, 230 to 593 flops, every chain flushed
     - ``SCAN PASS``
   * - four-state run
     - ``FOURSTATE PASS``
     -

The SLVT share is 10.1% (5,844 of 57,825 cells) and the utilization 54.0% of
the core (routed layout check). The clk_host registers end latest: at FF the clk_host path passes its
divider gate at 59 ps and its first buffer at 148 ps, while clk_fast's first
buffer is at 97 ps (sign-off's hold report of run 17, ``req0_data[114]``), so
the first level below the clk_host gate carries most of the gap. This is a
finding for the tree stage, not yet acted on.

After run 19, ``signoff run --only slack --record`` renewed the slack figures
in ``runs/signoff.csv``; its other figures are run 18's (``signoff run
--record``), within the record's 2% of run 19's.

The views were built again from run 19's layout at ``7eb3d85``, whose view
sessions read the register libraries without the clock gates' ``when``
condition, by the commands of ``make views`` run by hand: ``make views`` at
that commit would have run the ECO again, because its digest covers the shared
library script.

.. image:: 19-routed.png

Run 19's layout with its clock nets (``flow/picture.tcl``, as ``make
picture-routed`` runs it): the memories in
light green, the port groups in the east band (port 0 green, port 1 yellow).
