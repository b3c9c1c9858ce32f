OTX design review
=================

Before design work the plan was worked through with concrete cases (area and pin
counts against the floorplan, budgets across boundaries and corners, the clock
and power plans, and the design's own hazards), and each fault found is kept
below with the case that fails under the first plan. OTX plan holds the fixes
of DR-1 to DR-54. Rows DR-29 to DR-38 come from reading the results of the
first full pass in the same way, rows DR-39 to DR-42 from the sign-off run of
run 16 before its ECO, DR-43 from the reset rule written since, DR-44 to DR-46
from the ECO stage of runs 17 and 18, DR-47 from run 19, DR-48 from run 20's
clock report, DR-49 and DR-50 from run 24, DR-51 from run 26, DR-52 from run
27b, and DR-53 and DR-54 from run 28. Rows DR-55 to DR-59 come from reading
the plans for release 1.2 (clock wire layers) and release 1.3 (a reduce-only
session check added as a functional ECO on the released layout), and their
fixes are given in the rows. Rows DR-60 to DR-64 come from one fresh reading
of release 1.3's RTL patch, cone, map and ECO script, with STA on placement
wiring and a simulation of the check against the specification. DR-65 comes
from a bench case of a table write cut by ``rst_n``. A row stays open until the test or run named in
it has passed, and its state names the commit or run that passed. Release 1.2
is commit ``0753557`` as run 33 built it. The ``signoff`` command in run 33's
make failed on electrical alone (28 checks passed), on a pending row for run
32's slew miss under which nothing fails, and a second ``signoff run`` on run
33's layout with that row removed gave ``SIGNOFF PASS otx: 29 passed``
(DR-41). Run 33's routed layout check fails on clock layers alone with 13
shapes (6.0 um) below M5 on the nets above the leaves, as in run 32 (DR-50).
Release 1.2 is therefore not signed off. Run 32 (``3d3b0f5``) had failed
electrical on one pin over its slew limit at SS. Run 35 lays out the RTL with
the reset entry mended (``6dc9242``, DR-8 and DR-65); its routed layout check
fails on clock layers alone with 8 shapes (1.0 um).
Fast cycles are counted from the registration edge H, and bench runs are named
by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 7 31 28 20 8

   * - row
     - severity
     - failing case
     - fix, or the reason for none
     - covered by
     - state
   * - DR-1
     - high
     - Session s: port 0 reads at H + 1 and writes at H + 8. Port 1 reads s at
       H + 7, before that write, when the first order is no longer in flight.
       It repeats the sequence number, spends the same token, and its write-back
       erases the first advance. An APB sequence write against a later order
       fails the same way.
     - Forwarding defined by edges from a write-back history. Failed orders and
       APB reads write back their forwarded input.
     - model runs ``pipeline_sequence`` and ``pipeline_token`` (``make model``),
       bench run ``test=forwarding``
     - passed, bench ``34d673c`` and ``make model``
   * - DR-2
     - high
     - A copy with one lookup must hold two connections' sequences in one 64-bit
       row and two acknowledgement numbers in one header row, which do not fit.
     - The backup connection is another session named by the primary's header.
       Its sequence and header operation uses the copying port's slot of the next
       host cycle. Checks run once, and the backup advances only on a pass.
     - bench run ``test=copies``, model runs ``pipeline_sequence`` and
       ``pipeline_frames``
     - passed, bench ``34d673c``
   * - DR-3
     - high
     - At depth 2 with a frame in each queue, port 0 registers a copy and port 1
       an order at one edge, and queue 1 must take two entries into one free
       place. Ready cannot see the copy bit in time.
     - Readies reserved jointly, counting entries in flight.
     - bench run ``test=saturate`` (both ports saturated with copies) in the two
       extra benches at ``QUEUE_DEPTH`` 2 and 6, with the ``request_room``
       assertion of ``otx_queue``
     - passed, extra benches ``34d673c``
   * - DR-4
     - high
     - Fills at one per host cycle use both write slots of the position SRAM. An
       APB position write in a lookup slot lands on a fill's edges, and a fill
       that read before it overwrites it.
     - APB position operations take a fill slot pair by dropping ``fill_ready``.
       Lookups forward from fills and these writes by position row.
     - bench run ``test=fills``, model runs ``pipeline_position`` and
       ``pipeline_position_next_write``
     - passed, bench ``34d673c``
   * - DR-5
     - high
     - Across independent resets a toggle handshake replays the last APB access
       after ``rst_n`` and invents a write of zeros after ``presetn``. A plain
       four-phase handshake hangs on a core reset, and a second access can
       complete with the first one's data.
     - Four-phase handshake gated by a synchronised core-ready flag. The core
       copies the command when it takes it and, after its reset, runs only a
       request it has first seen low. ``apb_pslverr`` if core-ready falls while
       waiting. Read data enters ``pclk`` under the synchronised acknowledge.
     - bench runs ``test=apb_reset`` (``presetn`` mid-access, an access right
       after it) and ``test=core_reset`` (``rst_n`` during an access), model run
       ``messages_crossing``
     - passed, bench ``34d673c`` and ``make model``
   * - DR-6
     - high
     - Port configuration in the ``pclk`` domain: ``presetn`` or a configuration
       write mid-frame changes the source IPv4 after the checksum was patched,
       and the frame is dropped with its sequence number spent.
     - Configuration registers in ``clk_fast``, reset only by ``rst_n``, sampled
       by the encoder at the Start word.
     - bench runs ``test=apb`` (configuration writes while frames are sent) and
       ``test=apb_reset`` (``presetn`` with traffic running), every frame
       against the model
     - passed, bench ``34d673c``
   * - DR-7
     - high
     - A divider reset by ``rst_n`` stops the divided clocks or runs them at the
       fast rate during core reset, so the phase outputs are lost and the
       counter restarts off the neighbours' phase.
     - Separate ``div_rst_n`` for the counter. ``rst_n`` leaves it running, and
       the core leaves reset at a phase-0 edge.
     - four-state run from unknown (counter leaves ``div_rst_n`` in phase 0 at a
       fixed edge), bench run ``test=core_reset`` with ``phase_*`` checked every
       cycle
     - passed, bench and four-state run ``34d673c``
   * - DR-8
     - high
     - The host domain is released a host cycle before the fast domain. A
       request is registered whose lookup falls inside the fast reset, and its
       frame leaves with a stale entry's results.
     - One reset sequence in ``otx_clocks``. The synchroniser output closes
       the readies, and the SRAM enables and the core stop at the host edge
       that loads them low, so no request or fill is transferred to a core in
       reset. All domains are released at one phase-0 edge, readies a host
       cycle later. Rows are not rolled back, a cut frame ends with Error, and
       the verdict assertion is off in reset.
     - bench run ``test=core_reset`` (``rst_n`` mid-frame and mid-lookup, a
       request in the first cycle after release); the reset-entry test (no
       transfer at a host edge with ``quiet`` or the core reset high, ``rst_n``
       and ``div_rst_n`` falling at every half cycle across a host cycle, at
       depths 2, 3 and 6); the four-state run (the readies fall at the edge at
       which ``quiet`` rises)
     - passed at ``f5e6d9b`` (reset-entry test, four-state run, bench); the
       reset-entry test and the four-state run fail on ``c6546d6``
   * - DR-9
     - high
     - A write-back valid behind a clock gate that reset holds closed keeps its
       power-up 1, and writes all ones to row 255 in every write slot.
     - Valid and state bits on ungated flops, or the domain reset in the gate
       enable.
     - gate simulation from all ones, bench run ``test=idle_reset`` (idle after
       reset, tables read back, no frame sent)
     - passed in run 33: sign-off ``gatesim`` runs every bench test,
       ``test=idle_reset`` among them, on the final netlist from all ones and
       from three random starts
   * - DR-10
     - medium
     - At depth 2 with entries freed after the FCS, a port sends one frame every
       21 to 23 line cycles.
     - The encoder copies the head at the Start word and frees the entry.
     - ``FIGURE line_cycles_per_frame`` of ``test=saturate`` in the extra bench
       at ``QUEUE_DEPTH`` 2, and of ``test=workload``
     - passed, extra bench at depth 2 prints 19
   * - DR-11
     - medium
     - A copy of s on port 0 and an order of s's backup session on port 1 in one
       host cycle leave out of sequence order when each queue takes its own
       orders first.
     - Each queue is written in the order of the operations' read slots.
     - bench run ``test=copies`` (sequence order on the wire), model run
       ``pipeline_frames``
     - passed, bench ``34d673c``
   * - DR-12
     - medium
     - A 16-bit stamp wraps, so a session idle for a whole number of wrap
       periods gets no refill. A refill inside the forwarding loop lengthens the
       one-cycle path.
     - Refill outside the loop, a sweep in free read slots, saturation at burst.
     - bench run ``test=tokens`` (empty and full buckets, idle past a wrap with a
       short tick)
     - passed, bench ``34d673c``
   * - DR-13
     - medium
     - Software rewrites one half of a sequence row by read and write while
       traffic advances the other half, and every order in between is undone.
     - APB operations carry a word mask, merged after forwarding.
     - bench run ``test=apb`` (one field written under sustained traffic on the
       other)
     - passed, bench ``34d673c``
   * - DR-14
     - medium
     - Every SRAM address comes from ``clk_host`` registers, so every SRAM clock
       pin is on a crossing pair and cannot take scheduled skew. About 5,100 hold
       cells remain.
     - SRAM clocks on the register tree within the skew target. Hold met with
       delay cells, counted in the area and channel widths.
     - own skew script at the SRAM clock pins, hold cell count in the run
       record of the first full flow run
     - passed in run 33: the clock report puts the SRAM clock pins 30.2 to
       50.3 ps from their registers at SS, and sign-off meets hold in both
       modes at SS, TT and FF. The final database holds 2,178 hold buffers,
       2,092 of them from the tree stage's hold sessions (stage logs of run
       33)
   * - DR-15
     - medium
     - In shift, the functional ``-edges`` clocks give 20 ns and 40 ns against
       the 10 ns shift limit, and the timer passes no edge through a gate held
       open, so shift hold goes unrepaired.
     - Divided clocks divide by 1 or are left undefined in ``shift``. The flow
       repairs with ``scan_en`` and ``test_mode`` free.
     - ``signoff run --early`` in both modes in CI, sign-off ``timing`` in
       ``shift``
     - passed in run 33: sign-off ``timing`` in ``shift`` meets setup
       (+299.3, +453.4 and +529.5 ps) and hold (+10.4, +12.2 and +5.3 ps) at
       SS, TT and FF
   * - DR-16
     - medium
     - In four-state simulation the kit's SRAM models OR a write into the old
       word and fill the array with unknowns on an unknown address, unreset
       XLGMII data is an unknown output, and an unknown ``test_mode`` clocks the
       divided domains every fast cycle.
     - SRAM wrappers with their own model, enable qualified by reset, XLGMII
       reset to Idle, ``test_mode`` and ``scan_en`` driven low by the bench.
     - four-state run (no control output unknown after reset, tables intact
       after idle read slots)
     - passed, four-state run ``34d673c``, and again in run 33
   * - DR-17
     - low
     - Stitching by location can end a chain on, or pass through, the first stage
       of a synchroniser, and the crossing check then fails after layout.
     - Synchroniser stages stitched consecutively, no chain ending on a first
       stage, lockup latches listed as allowed.
     - sign-off ``crossings`` on the final netlist, own scan-shift simulation of
       every chain
     - passed in run 33: sign-off ``crossings`` on the final netlist in
       ``func`` (482 crossings, none unlisted), and the scan trace and
       shift simulation of all 16 chains (9,099 flops, the six synchronisers
       in order, ``SCAN PASS``). Sign-off does not search ``shift`` for
       crossings
   * - DR-18
     - medium
     - FIX needs a message sequence that advances only on a pass, an
       acknowledgement number and CompIDs, and the first plan stored none.
     - Message sequence in the sequence row, acknowledgement number in the
       header row, CompIDs in the port configuration.
     - bench run ``test=fix`` (two orders of a session with a failed one between)
     - passed, bench ``34d673c``
   * - DR-19
     - low
     - Bounds were not stated: inclusive limits, signed price, reference plus or
       minus band overflow, FIX fields too narrow for the largest value, and the
       checksum patch at 0x0000, 0xFFFF and at sequence wrap.
     - OTX interface fixes each, and the checksums are patched by RFC 1624.
     - bench run ``test=checks`` at each bound and extreme
     - passed, bench ``34d673c``
   * - DR-20
     - medium
     - The locked cell limit lets a netlist of 2.4 times the planned size pass.
     - None. The limit is a ceiling on the synthesised count, twice the estimate,
       because synthesis settings alone move the count by half. The planned size
       is met with ``QUEUE_DEPTH`` and reported against the measured count.
     - cell count of the first synthesis in the run table
     - passed, 56,050 cells at depth 3 (run 05)
   * - DR-21
     - medium
     - In a trial placement of this outline the stock tree builder made the nine
       SRAMs and both divider gates one macro net, giving 568 ps at the SRAMs and
       727 to 734 ps at divided registers. Scripted, host-register-to-SRAM skew
       stayed 112 ps until the SRAM branch was tuned, and the 67 um trunk had
       130 ps slew.
     - The tree is built by script: pin buffer, repeated trunk, divider gates
       and root buffer in channel CD, root nets built separately, SRAM clock pins
       on leaf nets tuned to their launchers.
     - own insertion and skew script after the tree, first full flow run
     - passed in run 33: on the routed layout the clock report gives 331.3,
       294.4 and 322.1 ps of insertion at SS (``clk_fast``, ``clk_line``,
       ``clk_host``) and 30.2 to 50.3 ps from the SRAMs to their registers
   * - DR-22
     - medium
     - A fill that reads in phase 2 and writes in the next phase 0 has about
       450 ps for its 64-bit add, while mapped 64-bit adders took 0.84 to
       2.06 ns.
     - A full fast cycle for the add from a registered read, with a structured
       adder.
     - placed timing at SS in the first full flow run, bench run ``test=fills``
       (a fill to one row every host cycle)
     - passed at placement (run 05), bench ``34d673c``. Sign-off of run 33
       meets func setup at SS by +19.6 ps over every path
   * - DR-23
     - medium
     - A plain 32x32 notional multiply maps to 2.43 ns of logic, over the 1.95 to
       2.05 ns that three fast stages leave, and its synthesis did not finish
       the first ABC pass in 20 minutes.
     - Hand-pipelined multiplier with a carry-save tree and registers inside it,
       in channel CD.
     - synthesis time and placed timing at SS in the first full flow run
     - passed in run 33: Yosys mapped the design in 1 min 50 s, 75 s of it
       in ABC, and sign-off meets func setup at SS by +19.6 ps. The block's
       worst path ends in the multiplier (``u_lookup.stage1_price[25]`` to
       ``u_lookup.u_session.u_checks.u_notional.middle[38]``). Run 05 had
       read -6.6 ps at placement
   * - DR-24
     - low
     - Without M7 over the band, the instrument SRAMs and channel AB fed from one
       side drop about 22 mV, over the 21 mV limit before via drop.
     - M7 straps with pins on both sides of the band, one over the west band.
     - sign-off ``ir`` in the first full flow run
     - passed in run 33: sign-off ``ir`` gives 1.69% (11.8 mV) on VDD and
       1.61% (11.3 mV) on VSS at the workload's power, with the worst point
       at the north end of channel AB under the band (``clock_leaf_9``,
       x = 30.456 um). OTX plan, M7 band and power grid, explains why the
       flow's own IR report reads more
   * - DR-25
     - low
     - The locked limits set no bound on insertion delay or skew.
     - None in the limits. The sign-off's clock figures are a mean arrival and
       one level's skew, so our own script measures the largest insertion per
       domain and the skew at crossing pairs, and its misses are listed as
       pending under our own keys.
     - own insertion and skew script (as DR-21)
     - passed in run 33 at SS and FF: worst crossing pair 58.7 ps at SS
       (``clk_fast`` to ``clk_line``), 47.1 ps at FF, and nothing pending
       under the script's keys
   * - DR-26
     - medium
     - Channel AB in the first plan carried about 480 vertical nets at
       mid-column against about 786 tracks, 256 of them from the instrument
       select because the lower banks' read pins sat 84 um below the upper
       ones, and it reached about 77% local density with the multiplier there.
     - Lower instrument banks flipped so that the four read groups meet at
       mid-column. Multiplier moved to channel CD.
     - congestion map and density at global placement of the first full flow
       run
     - passed at placement: global route without overflow (run 05). Run 33
       routes with 0 router violations
   * - DR-27
     - low
     - Writing the queue's result part at the verdict carries the 128-bit header
       and 64-bit sequence read data to R + 5, 256 to 770 flops that the size
       estimate left out.
     - Counted in the size estimate, or the header part written from the R + 1
       register by RTL that holds it, with an assertion for any multicycle path.
     - cell count per unit of the first synthesis
     - passed, counted in run 05
   * - DR-28
     - medium
     - Without copies at depth 4, port 0 keeps its queue full of FIX frames and
       port 1 has binary orders. A ready cannot see the copy bit, so port 1's
       ready also waits for an entry in queue 0, and port 1 sends one frame
       every 28 line cycles instead of 19.
     - Own frames and backup frames share the entries of each queue, and one
       count covers both. A ready is low while its own queue counts
       ``QUEUE_DEPTH`` - 1 frames or the other queue counts ``QUEUE_DEPTH``, so
       own frames never fill the last entry and, without copies, no ready waits
       for the other port's frames. The queue marks backup entries for the
       assertions.
     - extra bench run ``test=cross_port`` at ``QUEUE_DEPTH`` 2, 3, 4 and 6
       (FIX frames on one port, binary on the other), model run
       ``pipeline_frames``
     - passed, extra benches ``78b79b7`` (19.00 line cycles per binary frame,
       27.28 before the fix) and ``make model``
   * - DR-29
     - medium
     - The placer pulls each port's queue, encoder and XLGMII output registers
       into channel CD and the south strip (port 0's output registers 80 um
       south of their pins in a placement without regions). Channel CD is
       crowded, and the registers of one interface spread over the clock tree
       (port skew 276 ps in run 10).
     - Each port's flops, found by name, and the logic that feeds only them
       are held in an inclusive region in the east band during global
       placement, port 0 north and port 1 south.
     - run 14 (placement), floorplan check of the groups, run 16 (port skew)
     - passed: run 14 and run 16 placement (every grouped cell in its box);
       port skew 27.8 ps routed in run 33
   * - DR-30
     - medium
     - The balanced tree took 8,077 hold buffers, 14% of the cells. Two thirds
       of the scan hops joined registers on different leaves.
     - The chains are stitched again along the tree's leaves before hold
       repair, and hops inside one leaf are repaired to a 5 ps margin.
     - run 13 (class table), run 16
     - passed: 2,914 buffers on the same database in run 13, 2,711 in run
       16. Run 33's tree stage inserted 2,092 (601 at SS, 1,491 at FF), and
       its final database holds 2,178
   * - DR-31
     - medium
     - Eight M2 pin access stubs of the routed database are missing from the
       GDS (lvs, run 10), because the DEF reader joins a short end segment
       onto the one before and drops its extension.
     - The finish stage splits such end runs into paths of their own before
       the GDS is streamed.
     - run 15, lvs in run 16
     - passed: in run 15 a copy streamed with the split DEF held every wire
       and via. In run 33 sign-off ``drc`` and ``lvs`` find no wire, via or
       pin of the database missing from the GDS
   * - DR-32
     - medium
     - The flow repairs against its own constraints (test pins free, other
       bounds on the reset pins), so its repair can aim at another target than
       sign-off, and a hold session with one corner loaded cannot see SS setup.
     - The stage timing reads the sign-off constraints of both modes, one
       corner a session, after placement and after the tree. Shift-mode hold
       is mended in a session of its own under the shift constraints.
     - ``make timing``, ``make cts-timing``, run 13, run 16
     - passed: runs 13 and 16 report both modes at every stage. The ECO's
       setup session and its shift-mode hold session now read sign-off's
       constraints (DR-45, DR-49), and run 33 meets setup and hold in both
       modes at SS, TT and FF
   * - DR-33
     - medium
     - The configuration read-back from ``src_mac`` into ``core_read_data``
       missed setup by 278.9 ps at SS in run 10 with the first tree.
     - With the balanced tree and the placement of run 16 the path is timed
       again before any RTL change.
     - run 16, slack at SS
     - passed: func setup at SS is +19.6 ps over every path in run 33's
       sign-off. The path alone reads +96.3 ps on run 31's final database
       with sign-off's SS parasitics, timed without OCV in a session of its
       own, so the read-back keeps one register step. The path was not timed
       alone on the databases of runs 32 and 33
   * - DR-34
     - medium
     - With 30% copies a port's line sent a frame only every 19.3 to 23.6 line
       cycles, because a copying port waited for the other queue's single
       backup entry while its own queue drained.
     - Own and backup frames share each queue's entries (see DR-28), so a
       copying port waits for the other queue only while its own backup frame
       fills that queue's last entry.
     - ``test=saturate`` at ``QUEUE_DEPTH`` 2, 3, 4 and 6 (FIGURE
       ``copy_line_cycles_per_frame``, now enforced), model run
       ``pipeline_frames``
     - passed: 19.00 at every depth
   * - DR-35
     - medium
     - No run asserted ``div_rst_n`` after start-up, so a divider reset alone in
       traffic, and an access right after it, was never seen.
     - Not a design change.
     - ``test=divider_reset`` (mid-frame on both ports and in a table command,
       then a request, a fill and a table command in the first cycle each
       allows), four-state run with a second ``div_rst_n`` pulse
     - passed, and both fail on an RTL that restarts the divider off phase
   * - DR-36
     - low
     - No rule bounded how long an APB table access or a sweep step may wait
       for a slot under full traffic, so starvation would pass every run (the
       surviving mutant of the slot steal cooldown).
     - OTX interface, Order of operations, now bounds the wait: 4.5 host
       cycles for an APB access, ``TOKEN_TICK`` + 7.5 for a sweep step.
     - ``test=apb_starvation`` (FIGURE ``apb_slot_wait_host_cycles``)
     - passed: 2 host cycles at depth 3 and 3 at depth 6. The cooldown
       mutant (bit 0 of the ``u_lookup.steal_cooldown`` decrement stuck at 1)
       no longer survives: ``test=slot_steal`` in the sign-off list catches
       it, and run 33's ``mutants`` check catches 30 of 30 and 20 of 20
       control mutants
   * - DR-37
     - low
     - The plan gave 50,000 cells, and the design is 55,685 at the smallest
       depth at which every run passes. The plan asked for LVT first, and the
       flow maps mostly to RVT.
     - The plan derives the size from the depth comparison and states the
       threshold-voltage plan that the flow follows: only SLVT is bounded.
     - OTX plan, Planned size after synthesis and Threshold voltages; layout
       check (SLVT share)
     - closed in the plan. Run 33's layout check counts 11.1% SLVT (6,509
       of 58,407 cells)
   * - DR-38
     - low
     - The 3-line-cycle Start bound could be read as covering the backup frame
       of a copy, which starts at line edge 4 or 6.
     - The bound applies to the frame on the request's own port. The backup
       frame's Start is stated apart, and the reason is in the plan.
     - ``test=copy_idle`` checks both figures in every run
     - passed, extra bench ``78b79b7``
   * - DR-39
     - high
     - After the tree stage, 112 registers' next states differed from the
       synthesised netlist (run 16, equiv and rtl; the workload failed on the
       final netlist). The scan restitch moved the input of a buffer that fed a
       chain's ``scan_out`` port and functional loads alike, so those loads
       moved to the chain's new last register.
     - The restitch moves only the pin below the last buffer that serves the
       ``scan_out`` path alone.
     - ``equiv`` on the tree stage's database of run 16 with the corrected
       script; equiv, rtl and gatesim of the release run
     - passed: equiv, rtl and gatesim in run 17 before its ECO, and on run
       33's final netlist
   * - DR-40
     - medium
     - Two router markers remained in run 16: M4 spacing between the lowest pin
       of ``u_token`` and ``u_header`` (48 nm above the macro's edge) and the
       obstruction of the macro abutting below, where M4 asks 72 nm to wide
       metal.
     - Stacked macros stand 96 nm apart (``stack_gap_um``).
     - routing check of the release run
     - passed: no router marker after detailed routing in run 17, nor in
       run 33
   * - DR-41
     - medium
     - Detailed routing left 439 pins over the 320 ps slew limit at SS (run 16),
       the worst at request registers that placement put in channel CD, 89 um
       from the input buffers at their pins.
     - The ECO stage's setup session repairs slew and capacitance from its
       extraction before setup (107 buffers on run 16's database).
     - electrical check of the release run
     - passed again in run 33 (release 1.2): no pin is over its slew or
       capacitance limit at SS, TT or FF in either mode (worst slew 303 ps
       at SS, ``_61317_/B``), and the electrical check of the second
       ``signoff run`` on run 33's layout passes. Since ``0753557`` the
       ECO's slew session also buffers pins inside its 5% slew margin. In
       run 32 one pin (``_61950_/B``) had been over the 320 ps slew limit at
       SS in both modes, printed as 0.320 ns, and run 31 (release 1.1) had
       met both limits (worst slew 316 ps at SS). The repair has moved to
       the ECO's own slew session, which loads both corners (DR-53), with
       the halfway buffers of DR-47.
       Neither Liberty nor the SDC limits fanout, so none is judged. Run 20
       was the first release run to meet it
   * - DR-42
     - medium
     - Leaf nets route on M2 and M3 (global routing keeps only the upper clock
       nets on M5 to M7), so a leaf with outlying registers gave 72 ps of clock
       slew at TT (limit 60), and the request registers' long leaves put
       clk_host skew at 82.8 ps at SS (run 16).
     - Leaves are split while a sink lies more than 18 um of wire from the
       driver at the cluster's centre.
     - clocks check and ``scripts/clock_report.tcl`` of the release run
     - passed: clock slew in runs 17 to 24 and in run 33 (35.7 ps at TT),
       and skew at the crossing pairs in run 24 (DR-48) and in run 33
       (58.7 ps at SS)
   * - DR-43
     - medium
     - OTX interface, Resets, stated nothing for a ``div_rst_n`` pulse after
       power-up. With the rule now written there, the RTL misses two items:
       during the hold ``clk_line`` runs at the ``clk_fast`` rate, so both
       XLGMII ports change between the line edges of the phase from before the
       fall, and port 1's frame ends after 128 bytes with no Terminate or Error
       word on that phase.
     - Post-freeze RTL change in ``otx_clocks``: the phase counter runs on for
       eight ``clk_fast`` edges after the synchroniser output falls and only
       then rests at 3, and the phase outputs are cleared by the synchroniser
       output. The encoders then cut their frames on the old line phase.
     - ``test=divider_reset_line`` in the sign-off bench list; the four-state
       run's check that the divided clocks open eight edges after the
       synchroniser output falls
     - passed in run 33: the bench check of ``signoff run`` passes with the
       bench run among its runs, and the four-state run passes. The sign-off
       command's verdict on run 33, from the second ``signoff run`` on its
       layout, is ``SIGNOFF PASS otx: 29 passed`` (DR-41), and the block is
       not signed off because of clock layers (DR-50)
   * - DR-44
     - high
     - The ECO stage left no clean layout in run 17: its detailed route stopped
       with DRT-1231 on an untouched scan enable pin, and a second
       ``detailed_route`` in the same session ended with 884 markers against
       wiring that the stopped round had left and that is not in the written
       database.
     - Detailed routing runs in sessions of its own, after all three repair
       sessions; a round that stops lists its pins, and the next round starts
       again from the repaired database with those cells' wires removed.
     - routing check of run 18 and run 19
     - passed: 0 router markers after the ECO in runs 18 and 19 (round 2
       of each), and in run 33. There the first pass's first round stopped
       with DRT-1231 on the scan enable pin of
       ``u_lookup.u_session.stage3_position[9]``, and the next round, which
       removed that cell's wires, ended with 0 markers. The second pass
       ended with 0 after its first round
   * - DR-45
     - high
     - The ECO's shift hold session judged other clock arrivals than sign-off:
       with the stock register libraries the divider gates, whose test enable
       is held high in shift mode, pass no edge in OpenSTA, so ``clk_line`` and
       ``clk_host`` started at their gates (``clk_line`` registers 90 ps from
       the root at FF, about 150 ps in sign-off); reading ``shift.sdc`` over the
       stage's SDC crashed OpenSTA.
     - The ECO sessions read one set of constraints after the routed
       parasitics, and register libraries without the clock gates' ``when``
       condition; shift hold is repaired to a 5 ps margin.
     - slack check of run 19 (shift hold at SS, TT and FF)
     - passed: hold met in both modes at SS, TT and FF in run 19 (+1.7 ps
       shift at FF) and in run 33 (+5.3 ps at FF)
   * - DR-46
     - medium
     - In run 18 the ECO's slew repair placed 40 HB1xp67 wire buffers (115 slew
       and 9 capacitance misses at SS), because its sessions did not apply the
       flow's list of cells not to use, and its legalization left the nine
       macros PLACED instead of their own status.
     - The sessions apply the list, with the delay cells freed for hold repair;
       only the cells locked for legalization are set PLACED again.
     - electrical check and the routed layout check of run 19
     - passed: capacitance met and the macros at their own status in runs
       19 and 20. Capacitance is met at every corner in run 33
   * - DR-47
     - high
     - The ECO's setup session timed every net that it made without wire, since
       a new net has no parasitics there (EST-0027): in run 19 a clone that drove
       24.7 fF of routed wire left func setup at -68.5 ps at SS. Its
       ``repair_design`` placed buffers by its own wire estimate and left 48
       load pins over the slew limit that sign-off showed unchanged.
     - Setup is repaired by sizing, threshold and pin swaps only, to a 5 ps
       margin. Each net still over its slew limit after ``repair_design`` gets
       one buffer halfway between its driver and its loads (``b853313``). A
       second ECO pass repairs on the extraction of the first pass's route
       (``8201eea``).
     - slack and electrical checks of the release run (run 20) and of run 21
     - closed by run 31 (release 1.1), with two ECO passes and the setup
       margin raised from 5 to 20 ps (``35b4b98``, DR-54). In run 33
       (release 1.2) func setup at SS is +19.6 ps in sign-off, and slew and
       capacitance are met at every corner (DR-41). In run 32 electrical had
       failed on one pin over its slew limit at SS. Run 20 (release
       1.0) had one pass and missed setup by 0.3 ps on one endpoint. Run 21
       read +5.6 ps after the second pass
   * - DR-48
     - high
     - Skew at the crossing pairs: 105.3 ps clk_host to clk_line at SS in run
       20, and 85.0 to 103.1 ps from the instrument and limits SRAMs to their
       registers. Clock nets cross a memory column only on M6, which the request
       buses crowd, so the clk_host root net (226 um) and every cluster with
       sinks on both sides of a column route far from the path that the balance
       estimated (one branch net across column B: 62 ps, run 23).
     - The clk_host root net reaches its upper buffers through a repeater below
       the memories; leaf and branch clusters are split at the memory columns;
       the balance target comes from the clk_fast and clk_line leaves
       (``701ccbb``).
     - clock report on the global route (``make grt-clock``, run 23) and on the
       routed layout (run 24)
     - passed: the clock report on the routed layout of run 24, at SS and FF
       (46.9 ps clk_host to clk_line at SS). In run 33 the worst crossing
       pair reads 58.7 ps at SS (clk_fast to clk_line), and the SRAMs 30.2 to
       50.3 ps against their registers
   * - DR-49
     - high
     - In run 24 one path, ``scan_in[14]`` to the SI pin of a request register,
       missed func setup at SS by 10.2 ps after both ECO passes. The flow's
       constraints leave every SI pin's setup untimed, while sign-off's
       functional constraints time it at 0.8 ns, so no repair session had seen
       the path.
     - The ECO's setup session reads sign-off's functional constraints
       (``291552e``). On run 24's first-pass route it read the path at
       -10.2 ps, as sign-off did, and repaired it to +5.7 ps.
     - slack check of run 25
     - passed: func setup +3.3 ps at SS in run 25b (42b1e52), SIGNOFF PASS;
       +19.6 ps in run 33
   * - DR-50
     - medium
     - In run 24, 17 clock nets above the leaves ran partly on M3 and M4 (the
       net after the clk_host repeater 100 um of its 115 um). Each had a cell
       that the global-route stage's repair had moved a site or two; the
       incremental route of those nets ignores the clock layer range, which
       the first global route of the same placement kept. The layout check
       also held the leaf nets to M5, which the plan leaves on the signal
       layers.
     - The tree's cells are fixed before global routing (``291552e``). The
       layout check holds the nets above the leaves to M5 to M7 and measures
       the leaf nets.
     - routed layout check of run 25
     - open after four attempts: 8 shapes (1.0 um) below M5 on the nets
       above the leaves in run 35, 13 (6.0 um) in runs 32 and 33, from 59
       (32.8 um) in run 31, 45 in run 25b and 100 um on one net in run 24.
       Since ``3d3b0f5`` those nets are detail-routed alone before every
       other net, with M2 to M4 closed to them except 0.45 um windows at
       their pins. Eleven of the shapes left in run 32 were M4 steps between
       M5 tracks inside another clock net's pin window, and two were M4 runs
       of 2.5 and 2.7 um on ``pclk`` and ``clknet_0_pclk``, which the main
       route and the ECO's second route routed again (run 32 record). Run
       33's check lists the same two runs. No further attempt is made
   * - DR-51
     - high
     - In run 26 the divider change moved the placement, and two upper
       clusters of the tree spanned the memory column from x 44.9 to 78.3 um.
       Their nets went round it (198 um of M5 on one), so at global route the
       ``clk_host`` skew read 136.0 ps and a crossing pair 171.1 ps at SS. The
       upper level had no column split and no span limit.
     - Upper clusters are split at the memory columns, span at most 60 um as
       branch clusters do, and hold up to six branches. Judged at global route
       on run 26's placement: 342.1 ps of ``clk_fast`` insertion, 59.1 ps of
       skew and 47.8 ps at the worst crossing pair at SS (four branches:
       370.3 ps of insertion).
     - clock report of run 27b
     - passed in run 27b at SS and FF (316.1 ps clk_fast insertion, 43.0 ps
       worst crossing pair at SS), and in run 33 (331.3 ps and 58.7 ps)
   * - DR-52
     - high
     - In run 27b two scan port paths missed func setup at SS: scan_in[14]
       to the first register of the ``clk_host`` chain (-3.8 ps after the ECO),
       and the last register of chain 0 to ``scan_out[0]`` (-33.6 ps). Every
       scan port stands on the north edge, but the chains were cut from one
       serpentine through each domain, so their first and last registers lay
       anywhere: 84 to 274 um from the ports on run 27b's tree (scan_in[14]:
       263 um). The ECO's shift-mode hold session then put the scan_out[0]
       branch behind two hold buffers that the register's functional loads
       needed.
     - Each chain runs out from its ports and back: the domain's leaves are
       swept by bearing from the ports and cut into one sector a chain, and
       the chain joins its ports at the port or a buffer beside it. On run
       27b's tree the ends lie 12 to 206 um from the ports (scan_in[14]:
       112 um), with 680 hops between leaves against 679 and 23,763 um of
       register-to-register scan wire against 22,915 um.
     - slack and electrical checks of a fresh-clone sign-off run
     - closed by run 30b, whose layout run 31 repeats. In run 33 (release
       1.2) no scan port path misses and port_buffers passes.
       In run 28 (fresh clone of ``11273ae``) sign-off had failed
       port_buffers on six scan ports, because a chain joined its port
       directly where the port's buffer stood over 10 um away; each port now
       keeps its buffer, moved beside it (``69de83e``)
   * - DR-53
     - medium
     - In run 28 sign-off failed slew at FF on 21 loads of one 162-load net:
       324.3 ps at FF against 300.4 ps at SS, with a 320 ps limit. The fast
       corner's input pins load the net more (160.6 fF against 139.7 fF, the
       same wire capacitance at every corner). The ECO's slew session times the
       slow corner alone, with a 5% margin, and ran only when a pin was over
       the limit.
     - The slew session loads both corners and repairs when a pin is inside
       its 5% margin (``4e62e6a``). On run 28's final database it found the
       21 pins and left none over the limit.
     - electrical check of a fresh-clone sign-off run
     - closed by run 30b, whose layout run 31 repeats with no pin over its
       slew or capacitance limit at SS, TT or FF. In run 33 (release 1.2)
       the slew session repaired 432 pins in the first ECO pass and buffered
       38 nets left inside its margin, and no pin is over its slew or
       capacitance limit at SS, TT or FF (DR-41). In run 32 one pin had been
       over the slew limit at SS
   * - DR-54
     - medium
     - In run 28 the one setup miss (-3.6 ps at SS) runs from
       ``u_apb.table_wdata[39]`` through a hold buffer (``HB4xp67``, 158.0 ps
       at SS) to an inverter whose loads are the memory write data, which
       needs the hold delay, and the functional path to
       ``u_session.writeback_sequence_data[39]``, which does not. Run 27b's
       port miss had the same form. Reading the ECO's databases of run 28:
       the first pass's shift-mode hold session put a ``HB4xp67`` on the
       register's output, the second pass's setup session sized it down, and
       its functional hold session put another ``HB4xp67`` ahead of it. Both
       hold sessions load only the fast corner, where the path has 315 ps of
       setup slack (its data delay at SS is 1.68 times that at FF), and
       repair_timing buffers the first driver on a failing hold path whose
       loads keep setup slack.
     - The ECO's setup session, at SS under sign-off's functional
       constraints, lists the nets whose driver has less than 180 ps of
       setup slack; the hold sessions of both modes leave those nets alone,
       and a failing hold endpoint on one first gets a buffer of its own.
       On run 28's first ECO pass, with run 28's extraction, func setup at
       SS after the two hold sessions is +5.1 ps with the list and -11.4 ps
       (three endpoints, ``writeback_sequence_data[39]`` among them)
       without it; ``table_wdata[39]`` drives its inverter directly, and the
       shift-mode session still ends at +5.1 ps of hold. Run 30a showed
       that the second pass's 5 ps setup margin was too thin (the final
       extraction read -12.0 ps on ``u_notional.middle[16]``, a path with no
       hold buffer), so the ECO's setup sessions repair to 20 ps
       (``35b4b98``).
     - slack check of a fresh-clone sign-off run
     - closed by run 30b, whose layout run 31 repeats. In run 33 (release
       1.2) func setup at SS is +19.6 ps, and hold is met in both modes at
       every corner
   * - DR-55
     - high
     - Header bit 122, which release 1.3 reads for the reduce-only check, has
       no register in the layouts of releases 1.1 and 1.2. The lookup
       registers bits 121:0 of the header row (``u_lookup.stage1_header_row``),
       and ``rd_out[122]`` of the header macro feeds only the APB read-back
       select into ``u_lookup.table_rdata[122]`` (netlists of runs 31,
       32 and 33). Bits 127:122 are stored, not used (OTX interface), so rows
       loaded by existing software may hold a 1 there, and after the ECO a
       session at position 0 with such a row would fail every order.
     - The ECO adds a read register on ``rd_out[122]`` and carries the bit
       to the checks as the enable bit is carried. The access to that pin is
       checked on the start database before anything is patched. The check
       acts only while a new enable bit in a control register, reset to 0,
       is set.
     - bench run with a row that has bit 122 set and the new enable at 0,
       which must behave as release 1.1; the ECO's route log showing the
       pin's access; OTX integration stating the change
     - closed by ``4a419f1`` and run 34: ``test=reduce_only`` passes on the
       patched copy with bit 122 set and ``CHECKS.reduce_only`` at 0 before
       and after the enabled part; run 34's patch route rerouted the
       ``rd_out[122]`` net with its new register and no access fault; OTX
       integration, Release 1.3, states the change
   * - DR-56
     - high
     - The first plan of release 1.3 routed the patched nets and went to
       sign-off. The detailed router also moves neighbouring wires and clock
       trunks, and the new cells would stand in channel CD beside the multiplier,
       whose worst path has +19.6 ps of func setup at SS in run 33 (+20.0 ps
       in run 32). In run
       30a one route and extraction moved such a path by 17.4 ps (+5.4 ps
       after the second ECO pass's sizing, -12.0 ps in the final extraction).
     - The flow's own ECO repair (``make eco``, two passes, each with its
       route) runs after the patch. The worst path, insertion and skew are
       reported before and after.
     - ECO run record with a before-and-after table; sign-off setup and hold
       in both modes
     - closed by run 34: after the patch the two repair passes ran, each
       with its route; sign-off setup and hold are met in both modes at SS,
       TT and FF (+20.1 ps func setup at SS), and its record gives the worst
       path, insertion and skew before and after
   * - DR-57
     - high
     - A ``[frozen]`` table in the sign-off configuration worded as in the
       first plan rejects the edit: ``clock_tree`` fails on a new flop,
       ``placement`` on a removed gate or fill cell, and ``logic``,
       ``netlist`` and ``base_layers`` on any new cell. The layout has no
       spare cells, so no change to it is metal-only.
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement, clock
       tree and logic, with ``except`` entries and a reason for the cone's
       cells, the registers whose next state the change rewrites and the
       flops that follow a new scan flop. ``logic`` passes with them, so it
       is kept, which also holds the registers that ``equiv`` cannot decide.
       Netlist and base layers are left out, with a written reason. The ECO
       is not described as metal-only.
     - ``signoff validate`` of the ECO's configuration, and its ``frozen``
       items in the sign-off run
     - closed by run 34: ``frozen`` passes 8 of 8 items on the final
       layout with logic kept, 0 changes outside the ``except`` list and
       every listed name matching a change
   * - DR-58
     - high
     - Nothing showed that the ECO starts from the released layout. The flow
       repeats exactly only at a fixed thread count, the Makefile's default
       (``NUM_CORES`` 8) differs from the release run's 12, and a
       ``[frozen]`` start that itself differs from the release would still
       pass.
     - The base stages run at 12 threads, as the release run did. Before the
       patch the rebuilt final DEF and netlist are compared by SHA-1 with
       those of the release that the ECO starts from. Release 1.2 (run 33)
       gave ``96cd1d68daf9b2d7c49abbf5df0fd2a791b9485a`` for ``6_final.def``
       and ``11ec8fa4f51fdaf5425f195d46ab1de2c47b96e0`` for ``6_final.v``.
       Run 32 had given ``bcfb2e32...`` and ``8eb577ae...``, and release
       1.1 (run 31) ``467f079e...`` and ``ca1dc071...``.
     - the ECO's rule fails on a changed start, shown once on a bad input
     - closed by run 34 and ``c29835c``: the start check passed on run
       32's files with run 32's values, and with run 33's values, which
       ``eco/start.sha1`` now holds, it fails on them (``6_final.def:
       FAILED``, ``6_final.v: FAILED``)
   * - DR-59
     - high
     - The first plan called run 31 signed off, although its routed layout
       check fails on clock layers. The block is signed off only when
       ``signoff run`` and the project's own checks pass, and the project's
       sign-off state reads "not signed off" while a miss is listed. A check
       that fails from the start would also hide new stray clock shapes made
       by the ECO's route.
     - The statement was withdrawn. Release 1.1 is not signed off while
       clock layers are listed, and release 1.2 attacks that class. The ECO
       may add no clock shape below M5, so its layout check must count no
       more such shapes than on its start database (13 in run 33 as in run
       32, 59 in run 31).
     - OTX order-entry transmit engine, Sign-off state; the release 1.2 run;
       the ECO's layout check figure against its start
     - open: run 34's routes leave 21 such shapes (11.6 um) against its
       start's 13, partly on nets above the leaves that the patch did not
       touch, so the layout check's comparison fails
   * - DR-60
     - high
     - ``make eco-start`` rebuilds the base stages before the start check. The
       ECO stage's ``flow/eco.tcl`` changed after run 32 (``0753557``, the slew
       margin), so a rebuild at a later commit repairs run 32's database
       differently, its final DEF and netlist differ from run 32's SHA-1, and
       the ECO stops at the start check. Had run 32's results been copied into
       ``build/``, the rebuild would also have overwritten them first.
     - The ECO starts from release 1.2 as the release run of ``0753557``
       builds it, and ``eco/start.sha1`` takes that run's values. The
       release's RTL and flow scripts stay unchanged from that commit on.
     - the start check passing on a rebuild of the release at the head, and
       failing once on a changed start
     - open
   * - DR-61
     - medium
     - The map names one register's clock for each group of new flops, so all
       36 stage-3 flops join ``clock_leaf_27_net``, a BUFx6f leaf of 16 sinks.
       With 52 sinks its slew at SS goes from 28.0 to 108.4 ps and its
       registers clock 28.4 ps later, with placement wiring on run 32's
       database, against 55.6 ps of skew in runs 32 and 33 and an 80 ps limit.
     - Each new flop joins the leaf of the nearest flop under the same clock
       gate, at most four new flops to a leaf (``flow/eco_patch.tcl``).
     - the clock report on the ECO's routed layout
     - closed by run 34: the new flops sit on 16 leaves, and the clock
       report passes on the final layout at SS and FF (skew at SS 55.7 /
       35.4 / 40.5 ps against 55.6 / 35.4 / 40.1 ps at the start)
   * - DR-62
     - medium
     - ``[frozen]`` keeps placement, and the release's repair passes resize
       start cells and legalize them, so resized cells move (14.4 um in total
       in run 32's first pass) and fail the item under an ``except`` that
       names only the cone's cells.
     - The ECO's ``except`` list names the cells that its repair passes
       moved, from the ECO run, with the reason. The flow repeats exactly at a
       fixed thread count, so the list holds for the release run.
     - ``frozen`` in the ECO's sign-off
     - closed by run 34: ``frozen`` placement found 0 moved start cells,
       since the repair passes left resized cells in place there
   * - DR-63
     - low
     - ``except = ["eco_*"]`` also covers cells of the release itself, which
       the release's ECO passes name ``eco_split_*`` and ``eco_wire*``, so a
       move of those would go unreported.
     - The cone's cells take the prefix ``eco13_``.
     - ``frozen`` in the ECO's sign-off
     - closed by ``4a419f1``
   * - DR-64
     - low
     - The start check hashed the final DEF and netlist, while the patch
       copies the final database and the routed constraints, and the patch
       did not depend on the base database, so a rebuilt base did not patch
       again.
     - ``eco/start.sha1`` also holds the routed constraints, and the patch
       depends on the base database.
     - the start check
     - closed by ``4a419f1``
   * - DR-65
     - high
     - An APB sequence or token write cut by ``rst_n`` in a window about one
       fast cycle wide completes without ``apb_pslverr`` and its row keeps the
       old words. The done flag was raised at stage 4, before the writeback
       that ``quiet`` then blocked, and the core reset cut the acknowledge into
       a one-cycle pulse that ``pclk`` could catch.
     - Every table access is done at the edge at which its memory takes it
       with ``quiet`` low (sequence and token at the writeback, position at the
       write a host cycle after the read, the other tables at their access),
       and the acknowledge stays high through the core reset until the request
       falls.
     - bench run ``test=apb_reset`` (a write of each table cut by ``rst_n`` at
       every half fast cycle across the access; one answered without
       ``apb_pslverr`` must read back its new row)
     - passed, bench ``f5e6d9b``; it fails on ``c6546d6`` (sequence and token
       writes answered done with ``rst_n`` falling 32.5 and 33.0 fast cycles
       after ``apb_psel``)

The first plan was also found sound on these points, which need no row: the slot
schedule, the idle-port frame timing, every crossing between the divided clocks
as a whole-cycle synchronous path, the host-register-to-SRAM address path, the
outline with its south strip, and the IR drop under the M7 band.

Three later cases were worked through the design as built and do not occur, so
they need no row. Each has a directed run in an extra bench, which passed at
``78b79b7``:

* A copy on port 1 whose backup session also has an order on port 0 at the next
  host edge. The backup operation reads at H + 7, after that order at H + 5, and
  its request part enters queue 0 at the fourth line edge, after the order's.
  The frames leave in sequence order. On an idle port the backup frame starts
  at the sixth line edge, and its result arrives a line cycle before word 3 is
  built. OTX interface, Latency and rate, now gives the backup frame's Start
  word, since the three-cycle bound is for the primary frame (``test=copy_idle``).
* A slow throttle that a frequent sweep refills in fractions of a token. The
  stamp counts whole ticks, a rate is whole tokens per tick, and the sweep takes
  one row per tick, so a refill between two ticks adds nothing and moves no
  stamp (``test=slow_refill`` and ``test=slow_refill_plain``, the latter at
  TOKEN_TICK 31249, one tick per 100 us).
* ``presetn`` during a table write. The slave's reset, and with it the reset of
  the staging register and the command, waits until the crossing is idle, and
  the core copies the command, row, mask and data when it takes the request.
  OTX interface, Resets, now states the outcome (``test=apb_preset_write``).
