Runs
====

Each run that decided something has a record beside this table. Up to run 07,
slacks are at SS with placement parasitics and ideal clocks and hold at FF before
the tree. From run 08 on, each row names the stage its slack was read at, and
routed figures are sign-off's, with extracted parasitics. All are read with the
functional constraints as sign-off reads them. Area is the cell area with
memories, over the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - congestion
     - DRC
     - area (um2), utilization
   * - `01 <01-stub-floorplan.rst>`_ stub floorplan
     - stub
     - detailed placement
     - not judged
     - not judged
     - not judged
     - not judged
     - not routed
     - 11,746, 35%
   * - `02 <02-first-placement.rst>`_ first placement
     - ``66e6a5e``
     - detailed placement
     - -102.5
     - -4,186
     - -7.6
     - 1.019
     - not routed
     - 19,513, 53.0%
   * - `03 <03-place-density.rst>`_ density 0.50
     - ``66e6a5e``
     - detailed placement
     - -120.1
     - -3,613
     - -5.2
     - 1.042
     - not routed
     - 19,523, 53.1%
   * - `04 <04-depth2-ci-flow.rst>`_ ``QUEUE_DEPTH`` 2, CI flow
     - ``f106cd3``
     - detailed placement
     - -35.5
     - -722
     - -6.1
     - 1.079
     - not routed
     - 17,894, 52.2%
   * - `05 <05-depth-3.rst>`_ ``QUEUE_DEPTH`` 3
     - ``7a1533e``
     - detailed placement
     - -35.5
     - -722.5
     - not judged
     - 1.079
     - not routed
     - 52.2%
   * - `05 <05-depth-3.rst>`_ ``QUEUE_DEPTH`` 3, again
     - ``da930da``
     - detailed placement, global route
     - -6.6
     - -9.8
     - not judged
     - no global-route overflow
     - not routed
     - 52.3%
   * - `06 <06-clock-tree-trials.rst>`_ clock tree trials
     - ``39dfe52``
     - tree built, repair stopped
     - -600 after the stock tree
     - not judged
     - -706 after the stock tree
     - not judged
     - not routed
     - not judged
   * - 07 ``make ci-flow`` from a clean area, 14.5 min
     - ``f81dc97``
     - detailed placement
     - -6.6
     - -10
     - -5.8
     - 1.056
     - not routed
     - 18,321, 52.3%
   * - `08 <08-clock-tree.rst>`_ scripted clock tree
     - ``f81dc97``
     - tree and repair
     - -105
     - -436
     - -51, both corners in one session
     - not judged
     - not routed
     - not judged
   * - `09 <09-trial-netlist-to-route.rst>`_ trial netlist to routing
     - ``f81dc97``
     - detailed routing stopped (DRT-0255)
     - -335.6 after global route
     - -133,415
     - not repaired
     - no global-route overflow without hold repair
     - 11,268 open at 70%
     - 52.7%
   * - `10 <10-first-signoff.rst>`_ first whole sign-off run
     - ``9883be0``
     - GDS, whole sign-off run
     - -278.9 at SS after routing
     - -21,540
     - -498.7 at SS, not repaired
     - no global-route overflow
     - 21,771 DRC, 28,002 router markers
     - 52.8%
   * - `11 <11-second-signoff.rst>`_ second whole run, run 10's layout
     - ``9883be0``
     - whole sign-off run, 19 checks pass
     - -278.9 func, +379.5 shift, at SS
     - -21,370
     - -498.7 at SS, not repaired
     - no global-route overflow
     - 21,771 DRC, 28,002 router markers
     - 52.8%
   * - `11 <11-second-signoff.rst>`_ balanced tree of run 08, frozen RTL
     - ``9883be0``
     - detailed routing, not finished
     - -4.9 after global route
     - not judged
     - +19.4 at SS, +14.6 at FF after the tree, 8,077 hold buffers
     - no overflow, 24.2%
     - 514 open after 11 passes
     - not judged
   * - `12 <12-balanced-tree-route.rst>`_ balanced tree, route stage of ``3f16702``
     - ``9883be0``
     - detailed routing, stopped
     - -48.0 after global route
     - -160, 3 endpoints
     - 2,943 endpoints repaired again at global route with both corners loaded, 11,386 hold buffers
     - no overflow, 24.2%
     - 704 open in pass 9
     - not judged
   * - `13 <13-hold-classes.rst>`_ hold buffers by endpoint class
     - ``9883be0``
     - tree and hold repair
     - -117.6 at SS, placement parasitics
     - not judged
     - +10.9 at FF, 2,914 hold buffers (8,077 before)
     - not routed
     - not routed
     - not judged
   * - `14 <14-east-band.rst>`_ east band regions
     - ``9883be0``
     - global route of the placement
     - -10.7 at placement
     - -34
     - not judged
     - no overflow, 27.0%
     - not routed
     - not judged
   * - `15 <15-gds-shapes.rst>`_ M2 shapes missing from the GDS
     - ``9883be0``
     - GDS of run 10 streamed again
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 database shapes missing
     - not judged
   * - `16 <16-closure-layout.rst>`_ closure layout, first route
     - ``ec3c7ff``
     - detailed routing, stalled
     - -8.4 at global route, sign-off constraints
     - -21, 7 endpoints
     - +7.1 at FF, 2,711 hold buffers
     - no overflow, 29.1%
     - 268 open in pass 18, Rect Only on clock nets
     - not judged
   * - `16 <16-closure-layout.rst>`_ closure layout, second route
     - ``ec3c7ff``
     - detailed routing done, ECO started
     - -60.5 at SS after routing, flow constraints
     - -686, 94 endpoints
     - 2,711 hold buffers
     - no overflow, 29.2%
     - 2 router markers, M4 spacing at two SRAM pins
     - not judged
   * - `16 <16-closure-layout.rst>`_ closure layout, sign-off before its ECO
     - ``ec3c7ff``
     - GDS, whole sign-off run, 17 checks pass
     - -60.5 func at SS, sign-off
     - -686, 94 endpoints
     - -15.7 shift at FF, 97 endpoints
     - no overflow, 29.2%
     - 2 router markers; DRC and LVS clean; equiv fails (scan restitch)
     - 18,769, 53.6%
   * - `17 <17-release-run.rst>`_ release run, before its ECO
     - ``ec3c7ff``
     - GDS of the routed database, whole sign-off run, 25 checks pass; the ECO
       stage stopped
     - -26.2 func at SS, sign-off
     - 24 endpoints, -227
     - -5.9 func at FF; -35.2 shift at FF, 398 endpoints; 1,981 hold buffers
     - no overflow, 28.6%
     - 0 router markers; DRC, LVS and equiv clean
     - 18,668, 53.3%
   * - `18 <18-eco-rerun.rst>`_ ECO on run 17's routed database
     - ``ec3c7ff``
     - ECO, GDS, views, whole sign-off run at ``6879f63``, 25 checks pass
     - +0.08 func at SS, sign-off
     - 0
     - -2.7 shift at FF, 28 endpoints
     - no overflow, 28.6%
     - 0 router markers; DRC, LVS and equiv clean; 115 slew pins at SS
     - 18,716, 54.0%
   * - `19 <18-eco-rerun.rst>`_ ECO on run 17's routed database, corrected
     - ``ec3c7ff``
     - ECO, GDS, views, whole sign-off run at ``29e3685``, 25 checks pass
     - -68.5 func at SS, sign-off, 20 endpoints
     - -413
     - met in both modes at SS, TT and FF (+1.7 shift at FF)
     - no overflow, 28.6%
     - 0 router markers; DRC, LVS and equiv clean; 38 slew pins at SS
     - 18,724, 54.0%
   * - `20 <20-release-run.rst>`_ release run, release 1.0
     - ``ec3c7ff``
     - fresh clone of ``b853313``, one ``make signoff NUM_CORES=12``, 146 min; 26 checks pass, not signed off
     - -0.3 func at SS, sign-off, 1 endpoint
     - -0.3
     - met in both modes at SS, TT and FF (+1.7 shift at FF)
     - no overflow, 28.6%
     - 0 router markers; DRC, LVS and equiv clean; slew met
     - 18,727, 54.0%
   * - `21 <20-release-run.rst>`_ second ECO pass on run 20's routed database
     - ``ec3c7ff``
     - ECO pass 2, GDS, whole sign-off run, ``SIGNOFF PASS`` (29 checks)
     - +5.6 func at SS, sign-off
     - 0
     - met (+1.6)
     - no overflow, 28.6%
     - 0 router markers; DRC and LVS clean; slew met
     - not measured
   * - `22 <22-signoff-run.rst>`_ sign-off run with two ECO passes
     - ``ec3c7ff``
     - fresh clone of ``5d82b77``, one ``make signoff NUM_CORES=12``, 171 min; ``SIGNOFF PASS`` (29 checks); own clock report and clock layers fail
     - +5.6 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+1.6 shift at FF)
     - no overflow, 28.6%
     - 0 router markers; DRC, LVS and equiv clean; slew met
     - 18,728, 54.0%
   * - `23 <23-clock-trials.rst>`_ tree trials at the memory columns
     - ``ec3c7ff``
     - run 22's placement, tree and global route, three trials; clock report on global-route parasitics
     - +0.01 at global route, flow constraints (ck8)
     - not judged
     - not judged
     - no overflow, 29.0% (ck8)
     - not routed
     - not judged
   * - `24 <24-clock-tree-run.rst>`_ sign-off run with the memory-column tree
     - ``ec3c7ff``
     - fresh clone of ``701ccbb``, ``make grt`` then ``make signoff`` at 12 threads; 28 checks pass, slack fails; own clock report passes
     - -10.2 func at SS, sign-off, 1 endpoint
     - -10.2
     - met in both modes at SS, TT and FF (+5.5 shift at FF)
     - no overflow, 29.0%
     - 0 router markers; DRC, LVS and equiv clean; slew met
     - 18,770, 54.1%
   * - `25 <25-signoff-run.rst>`_ sign-off run with the ECO setup under sign-off constraints
     - ``ec3c7ff``
     - fresh clone of ``291552e``, ``make grt`` then ``make signoff`` at 12 threads; 27 checks pass, electrical fails (78 clock gate SE pins over slew)
     - +6.3 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+4.5 shift at FF)
     - no overflow, 29.0%
     - 0 router markers; DRC, LVS and equiv clean
     - not recorded
   * - `25b <25-signoff-run.rst>`_ ECO stage onward again at ``42b1e52`` in run 25's checkout
     - ``ec3c7ff``
     - ECO, GDS, views, ``make signoff``; ``SIGNOFF PASS`` (29 checks); own clock report passes, clock layers fail
     - +3.3 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+4.2 shift at FF)
     - no overflow, 29.0%
     - 0 router markers; DRC, LVS and equiv clean; slew met
     - 18,939, 54.1%
   * - `26 <26-tree-trials.rst>`_ first run of the divider change, and tree trials on its placement
     - ``ad67c72``
     - fresh clone of ``32e9555`` at 12 threads, stopped in detailed routing: the clock report fails at global route (clk_host skew 136.0 ps at SS); four tree trials to global route
     - +0.06 at global route, flow constraints
     - not judged
     - not judged
     - no overflow, 30.8%
     - not routed
     - not judged
   * - `27 <26-tree-trials.rst>`_ upper clusters at most 60 um
     - ``ad67c72``
     - fresh clone of ``ccdf71b`` at 12 threads, stopped in detailed routing: clk_fast insertion 370.3 ps at SS at global route
     - -0.37 at global route, flow constraints
     - not judged
     - not judged
     - no overflow, 30.8%
     - not routed
     - not judged
   * - `27b <27-signoff-run.rst>`_ six-branch tree, run 27's checkout from detailed routing at ``7afa6cb``
     - ``ad67c72``
     - detailed route, ECO, GDS, views, ``make signoff``; 27 checks pass, slack and record fail; own clock report passes, clock layers fail
     - -33.6 func at SS, sign-off (scan_out[0]); -3.8 on one register
     - -37.4
     - met in both modes at SS, TT and FF (+4.6 shift at FF)
     - no overflow, 30.8%
     - 0 router violations; DRC, LVS and equiv clean; slew met
     - 54.3%
   * - `28 <28-signoff-run.rst>`_ scan chains out from their ports and back (DR-52)
     - ``ad67c72``
     - fresh clone of ``11273ae`` at 12 threads, ``make signoff``; 26 checks pass, electrical and record fail, slack open; own clock report passes (clk_fast 344.3 ps at SS), clock layers fail
     - -3.6 func at SS, sign-off (behind a memory data hold buffer)
     - -3.6
     - met in both modes at SS, TT and FF (+3.8 shift at FF)
     - no overflow, 29.8%
     - 0 router violations; DRC, LVS and equiv clean; slew over at FF on 21 pins, 6 scan ports without a buffer
     - 54.2%
   * - `29 <29-port-buffers-grt.rst>`_ scan ports keep their buffers
     - ``ad67c72``
     - clone of ``8aaa88b`` at 12 threads, ``make grt`` from synthesis; clock report passes at global route (346.1 ps at SS); not routed
     - -25.5 at global route, sign-off constraints, placement parasitics (-4.0 with the flow's)
     - not judged
     - not judged
     - no overflow, 29.7%
     - not routed
     - not judged
   * - `30 <30-signoff-run.rst>`_ hold sessions kept off setup-critical nets (DR-54), 20 ps ECO setup margin
     - ``ad67c72``
     - fresh clone of ``6f319f0`` at 12 threads through detailed route, the same checkout advanced for the ECO and later stages: 30a at ``15fe69a`` (views failed read-back), 30b at ``35b4b98``, ``make signoff``; slack and electrical met, failed only on their stale pending rows, record re-recorded; own clock report passes (clk_fast 330.3 ps at SS), clock layers fail
     - +20.1 func at SS, sign-off (30b); -12.0 in the flow's final extraction, own session (30a)
     - 0 (30b)
     - met in both modes at SS, TT and FF (+4.5 at FF)
     - no overflow, 29.7%
     - 0 router violations; DRC, LVS and equiv clean; slew met at every corner; every scan port buffered
     - 54.2%
   * - `31 <31-release-run.rst>`_ release run of one commit
     - ``ad67c72``
     - fresh clone of ``ab7c49c`` at 12 threads, ``make signoff`` from synthesis: ``SIGNOFF PASS otx: 29 passed``; scan, clock report and four-state pass, clock layers fail (59 shapes); the same layout as run 30b
     - +20.1 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+4.5 at FF)
     - no overflow, 29.7%
     - 0 router violations; DRC, LVS and equiv clean
     - 54.2%
   * - `32 <32-release-run.rst>`_ release 1.2: clock nets above the leaves routed alone first, M2 to M4 closed to them away from their pins
     - ``ad67c72``
     - fresh clone of ``3d3b0f5`` at 12 threads, ``make signoff`` from synthesis: ``SIGNOFF FAIL`` on electrical alone (one pin at 0.320 ns slew at SS); scan, clock report and four-state pass, clock layers fail (13 shapes, 6.0 um)
     - +20.0 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+5.2 at FF)
     - no overflow, 29.7%
     - 0 router violations; DRC, LVS and equiv clean; slew over by less than 1 fs at one pin
     - 54.2%
   * - `33 <33-release-run.rst>`_ release 1.2 again: the ECO's slew session also buffers pins inside its margin
     - ``ad67c72``
     - fresh clone of ``0753557`` at 12 threads, ``make signoff`` from synthesis, taken up again at the ECO stage after an out-of-memory kill: slew met (303 ps at SS); ``SIGNOFF FAIL`` only on the clone's stale pending row, a second ``signoff run`` on the layout with the head's pending list gives ``SIGNOFF PASS otx: 29 passed``; scan, clock report and four-state pass, clock layers fail (13 shapes, 6.0 um)
     - +19.6 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+5.3 at FF)
     - no overflow, 29.7%
     - 0 router violations; DRC, LVS and equiv clean
     - 54.2%
   * - `34 <34-eco-trial.rst>`_ release 1.3 ECO trial on run 32's database
     - ``ad67c72`` and ``eco/rtl.patch``
     - patch, its route, both repair passes, fill and GDS at 6 threads; ``signoff run --only bench,logic,timing,layout,decks``: 22 passed, equiv open (17 CRC registers undecided); scan, clock report and four-state pass; 21 stray clock shapes against the start's 13
     - +20.1 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+5.0 shift at FF)
     - not judged
     - 0 router violations; DRC and LVS clean
     - 54.3%
   * - `35 <35-reset-entry-run.rst>`_ reset entry mended: the core stops at the host edge that loads the readies low, APB table accesses answer at their memory write
     - ``6dc9242``
     - fresh clone of ``6dc9242`` at 12 threads, ``make signoff`` from synthesis, its sign-off stopped on the old bench's ``test=slot_steal``; ``signoff run`` of the head on the layout fails on ``record`` alone (bench figures and a 5.9% shorter wire), with ``--record`` it gives ``SIGNOFF PASS otx: 28 passed``; scan, clock report and four-state pass, clock layers fail (8 shapes, 1.0 um)
     - +20.4 func at SS, sign-off
     - 0
     - met in both modes at SS, TT and FF (+5.2 at FF)
     - no overflow, 27.8%
     - 0 router violations; DRC, LVS and equiv clean
     - 54.0%

The layout after placement in run 05 at ``da930da`` (memories in green, the M7 band over
columns A and B is not drawn):

.. image:: place.png
