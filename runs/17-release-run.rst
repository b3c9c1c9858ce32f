Release run
===========

Run 17 was to be release 1.0: ``make signoff NUM_CORES=8`` once, from a fresh
clone of commit ``a9bc125`` with an empty ``build/``. It is the first layout with
the fixes of DR-39 to DR-42: the scan restitch that keeps functional loads on
their register, 96 nm between stacked macros, slew repair in the ECO stage and
leaf clusters split by their reach. It did not reach sign-off in one run. The
ECO stage stopped twice, so release 1.0 was not made and the block is not
signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 3.3
     - 55,436 cells
   * - floorplan
     - 1.8
     - stacked macros 96 to 120 nm apart
   * - placement
     - 9.5
     -
   * - tree and hold repair
     - 8.4
     - 278, 65 and 317 leaves in clk_fast, clk_host and clk_line, 523 delay
       buffers; 685 scan hops between leaves after the restitch (6,148
       before); 518 hold buffers at SS and 1,463 at FF (1,981, against 2,711
       in run 16)
   * - global routing
     - 10.9
     - no overflow, 28.6% of the resources; setup after repair -38.1 ps on 2
       endpoints (the ``div_rst_n`` synchroniser) under the flow's constraints
   * - detailed routing
     - 59.9, 25.5 GB
     - 23,672, 3,721, 2,920, 112, 13 and 0 markers in passes 0 to 5
   * - ECO, setup session
     - 11, stopped
     - DRT-1231, below

Detailed routing finished clean, so the two markers of run 16 had their cause in
the abutting macros (DR-40).

ECO
---

The setup session read -26.2 ps at SS under the flow's constraints on 24
endpoints and 406 pins over the slew limit. Slew repair inserted 65 buffers on
101 nets, and setup repair resized 97 cells (12 of them sized up) to +0.54 ps.
Five minutes into its detailed route the router stopped::

    [ERROR DRT-1231] Pin g_port\[1\].u_queue.g_entry\[1\].result_stored\[82\]$_DFF_P_/SE does not have access point

``make signoff`` ended there with exit status 2 after 104 minutes. The stages
before the ECO were kept, and the ECO stage was corrected and run again in the
same build. The digests of the earlier stages did not change, so they were not
run again.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - ECO change
     - outcome
   * - 1
     - ``a9bc125``
     -
     - DRT-1231, make stopped
   * - 2
     - ``8c05d08``
     - on DRT-1231 the wires of that cell's nets are removed and routing starts
       again
     - round 2 passed the pin; routing ended with 880 markers (about 550
       shorts, 250 end-of-line keep-out), and ``check_placement`` found 5
       overlaps, so the session stopped after 39 minutes
   * - 3
     - ``190bc5d``
     - cells that the repair resized are legalized with the new ones instead of
       being locked
     - DRT-1231 came again on the same pin and was passed in round 2; routing
       ended with 884 markers (534 shorts between two signal nets, 258
       end-of-line keep-out), setup +0.5 ps and 44 slew pins left under the
       flow's constraints; the hold session was then stopped by the kernel for
       memory (exit 137), with a scratch routing of another variant running

In attempt 2 the cells sized up in place had stayed locked, so they overlapped
their neighbours, which explains the 5 overlaps. It explains neither the shorts
nor DRT-1231: both came again in attempt 3 with every resized cell legalized.
The ECO route of run 16, with no DRT-1231 and so no second round, went from
1,293 markers to 2. The likely cause of the shorts is the second round itself,
which starts on the wiring that the stopped first round left; runs 18 and 19
showed it (runs/18-eco-rerun.rst), and there too the likely cause of DRT-1231
on that scan enable pin.

Sign-off of the routed layout before its ECO
--------------------------------------------

The routed database before the ECO was taken through fill and GDS as variant
``relpre`` (the same commands as the finish stage, 6 threads) and judged by a
whole sign-off run at ``8c05d08``, 21 minutes::

    SIGNOFF FAIL otx (not signed off): 25 passed; failed: clocks; open: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - note
   * - lock, placement, size, structure, grid, design, crossings, parasitics,
       corners, constrained, exceptions, sdc, goals
     - pass
     -
   * - routing, drc, lvs
     - pass
     - no router marker; the deck ran on 77 of 384 windows, and 34,010 markers
       lie in the 14 rules that stock blocks break too
   * - equiv, rtl, gatesim
     - pass
     - DR-39 closed
   * - bench, coverage, mutants
     - pass
     - 99.6% lines, 97.9% branches; 30 of 30 and 20 of 20 mutants
   * - power, ir
     - pass
     - 63.6 mW in the workload, an estimate where it rests on the memories
   * - clocks
     - fail, only because the pending row has no miss under it
     - clock pin slew and port skew met at every corner (DR-42)
   * - slack
     - open, 31 of 36
     - func setup -26.2 ps at SS (24 endpoints, into the notional multiplier);
       func hold -5.9 ps at FF (4, scan inputs); shift hold -19.0, -27.2 and
       -35.2 ps at SS, TT and FF (21, 186 and 398 endpoints, the worst from
       ``req0_data[114]`` into its request register)
   * - electrical
     - open, 7 of 13
     - slew over 320 ps on 406 pins at SS, 140 at TT and 155 at FF, the worst
       394 ps at ``u_request_1.request_word[65]`` D; capacitance met
   * - record
     - open, 9 of 17
     - ``runs/signoff.csv`` holds run 11's figures

Slack and slew are the two classes that the ECO stage repairs, so this run
does not show whether they close.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - insertion, most (clk_fast, clk_line, clk_host)
     - 326.6, 295.6, 368.1 ps (limits 350, 420, 420)
     - 208.1, 191.5, 243.0 ps
   * - skew in the domains
     - 67.9, 45.8, 70.2 ps
     - 40.3, 42.5, 53.8 ps
   * - skew at crossing pairs, worst
     - 103.8 ps clk_host to clk_line, 101.2 ps clk_host to clk_fast (limit 80)
     - 86.7 ps clk_host to clk_line
   * - SRAM clock against its registers
     - 82.5 to 101.2 ps for the four instrument banks, 86.7 ps for limits
     - 58.3 to 69.2 ps
   * - scan-shift simulation
     - 16 chains, 230 to 593 flops, every chain flushed
     - ``SCAN PASS``
   * - routed layout check
     - 60 of 61
     - clock layers fail: 66.9% of the clock wire on M2 and M3, the leaf nets

The clock report fails at SS on the crossing pairs and the SRAMs. The clk_host
leaves end latest (368.1 ps), the SRAMs and clk_line registers earliest. The
tree is balanced with M5 resistance for every clock net, while the leaf nets are
routed on M2 and M3, so the balance does not hold after routing.

Not done in this run: the ECO's hold sessions, GDS and views of a repaired
layout, the four-state run and ``signoff --release``.
