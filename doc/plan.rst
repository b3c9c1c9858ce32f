OTX plan
========

OTX takes finished orders on two 256-bit request ports, looks up each order in
six tables, checks it, and sends it as an Ethernet/IPv4/TCP frame on the XLGMII
port of the same number. A copied order is sent on both ports. The block is one
flat level in ASAP7 of about 56,000 standard cells and nine SRAMs, and it is
signed off in two modes (``func`` and ``shift``) at the SS and FF corners. What is
seen at the ports and registers is specified in OTX interface. This note gives
the structure behind it, and derives the sizes and margins that the flow and the
sign-off limits depend on.

The design has three parts that meet at fixed cycles:

* A table pipeline on ``clk_fast`` reads the session, limits, position and
  instrument rows of each order in a fixed read slot, runs the checks, and writes
  the updated sequence and token rows back in a fixed write slot.
* Two queues and two encoders on ``clk_line`` build each frame in place from a
  template, one 64-bit word per line cycle.
* Input registers on ``clk_host`` take requests and fills, and an APB bridge on
  ``pclk`` loads the tables and the port configuration.

Units
-----

The top ``otx`` holds five kinds of unit. The table pipeline is one
``otx_lookup`` instance, with the request ports, the fill port and the checks
inside it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - clock
     - contents
   * - ``otx_clocks``
     - fast
     - phase counter, divider gates, reset synchronisers and reset sequence,
       phase outputs
   * - ``otx_apb``
     - pclk, fast
     - APB slave, four-phase crossing, staging register, configuration registers
       on the core side
   * - ``otx_lookup``
     - fast, host
     - slot schedule, address select, the nine SRAM wrappers, read registers,
       queue request parts, and the units below
   * - ``otx_request`` x2
     - host
     - request word register and ready
   * - ``otx_reserve``
     - fast
     - queue room behind both readies, every frame of each queue counted
   * - ``otx_session``
     - fast
     - sequence and token forwarding, verdict, write-back history, token refill
       and sweep, queue result parts
   * - ``otx_checks``
     - fast
     - instrument, quantity, collar and position checks, with ``otx_notional``
       (32x32 multiply in a registered carry-save tree)
   * - ``otx_fill``
     - host, fast
     - fill register, position read-modify-write, APB position accesses
   * - ``otx_queue`` x2
     - line
     - ``QUEUE_DEPTH`` entries (2 to 6, planned 4), each part clock-gated,
       shared by own and backup frames
   * - ``otx_encoder`` x2
     - line
     - frame sequencer, descriptor, header template, FIX formatter with
       ``otx_decimal``, checksum patch, FCS with ``otx_crc``
   * - wrappers
     -
     - ``otx_sram_256x128``, ``otx_sram_256x64``, ``otx_sram_256x32``,
       ``otx_clock_gate``, ``otx_sync``, and the prefix adder ``otx_adder``

The hardest parts are ``otx_session`` with ``otx_checks``, because they hold
the one-cycle forwarding at 1.25 GHz, and the FIX path of ``otx_encoder``.

Clocks
------

``clk_fast`` comes from the chip PLL. We make ``clk_line`` and ``clk_host`` on the
block by clock gating, not by toggle dividers, so that every divided edge is a
``clk_fast`` edge and every path between the three domains is an ordinary
synchronous path.

Phase counter and gates
~~~~~~~~~~~~~~~~~~~~~~~

A 2-bit counter on ``clk_fast`` numbers each fast cycle 0 to 3. Phase 0 is the
fast cycle that starts at a ``clk_host`` edge, and ``clk_line`` edges start phases
0 and 2. Two ``otx_clock_gate`` cells at the clock root pass every second and
every fourth ``clk_fast`` pulse. Their latch takes the enable while the clock is
low, so each enable is a register that is high in the fast cycle before the edge
that it lets through:

* the line gate is enabled in phases 1 and 3,
* the host gate is enabled in phase 3.

The divided clocks are therefore high for one ``clk_fast`` high phase (25% duty
for ``clk_line``, 12.5% for ``clk_host``). Every user of the phase (slot selects,
write slots, the phase outputs) decodes this one counter, so that no unit can
drift off the common numbering.

The gates' test enable is ``test_mode``. In scan shift both gates are open and
all three domains run on ``clk_fast``.

Generated clocks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - clock
     - ``func``
     - ``shift``
   * - ``clk_fast``
     - port, 0.8 ns
     - port, 10 ns
   * - ``clk_line``
     - generated on the line gate output, ``-edges {1 2 5}`` of ``clk_fast``
     - generated on the open gate, ``-divide_by 1 -combinational``
   * - ``clk_host``
     - generated on the host gate output, ``-edges {1 2 9}``
     - as ``clk_line``
   * - ``pclk``
     - port, 10 ns, asynchronous to the others
     - port, 10 ns

The ``func`` edges must not be reused in ``shift``. With ``clk_fast`` at 10 ns
they would give ``clk_line`` 20 ns and ``clk_host`` 40 ns, over the shift period,
and the timer passes no edge through a gate whose test enable is held at 1, so
hold in those registers would go unrepaired.

Clock tree
~~~~~~~~~~

All three domains hang from one trunk, so that a crossing pair shares everything
but its last branches. The tree is built by our own script rather than the stock
builder:

* a buffer at the ``clk_fast`` pin on the east edge,
* a repeated trunk west to channel CD,
* the two divider gates and a root buffer for ``clk_fast`` in channel CD,
* ``clock_tree_synthesis -clk_nets`` on the three root nets,
* the SRAM clock pins hung on leaf nets afterwards and tuned to the registers
  that launch into them.

The stock builder merged the nine SRAM clock pins and both divider gates into one
macro net, which doubled the insertion delay in a trial placement (see Design
review, DR-21). Targets are given under `Margins`_.

As built (``flow/clock_prepare.tcl``), the tree differs from the first plan in
these ways:

* The root stands in channel CD at the registers' centre of mass moved north,
  reached from the pin buffer by one repeater halfway. A root at the centre
  itself left the registers and memories at the north edge about 20 ps late.
* Below each domain root every register is the same number of cells away: a
  leaf level (a buffer for each cluster of ungated registers, or a copy of the
  clock gate for each cluster of its registers), a branch level and an upper
  level. Each functional clock gate is copied once per cluster of its
  registers, so a gated register sits one gate behind its branch, as an
  ungated one sits one leaf buffer behind it. Every memory clock pin gets a
  strong leaf buffer of its own. A leaf cluster holds at most 16 registers,
  spans at most 24 um, and is split while one of its registers lies more than
  18 um of wire from its centre, where the driver stands (DR-42).
* No leaf, branch or upper cluster has sinks beside a memory column on both
  sides. Clock nets cross a column only on M6, which the request buses crowd,
  so such a net goes round the column and arrives later than the balance
  measured it. Branch and upper clusters span at most 60 um, and an upper
  buffer drives up to six branches (DR-48, DR-51).
* The ``clk_host`` registers stand in the west band and the south strip, so its
  root net reaches its upper buffers through a BUFx24 repeater just below the
  memories, down channel CD and along the south strip (DR-48).
* The leaf latencies are balanced by measured padding, after legalization: a
  branch whose leaves all arrive early gets a buffer in front, then each leaf
  that is still early gets one. The latest ``clk_fast`` or ``clk_line`` leaf
  sets the target for all three domains. ``clk_host`` leaves behind the
  repeater may arrive later, within the 80 ps that a crossing pair allows.

The trunk, root, upper and branch nets are routed with double spacing
on M5 to M7. Global routing keeps the clock nets above the leaves on M5 and
above, but the detailed router has no layer range for one net, and in run 31
it left 59 shapes (32.8 um) of those nets below M5 beyond pin access (Design
review, DR-50). Those nets are therefore detail-routed first and alone
(``flow/clock_route.py``): every other net's guides are set aside, and M2 to
M4 are closed by obstructions except for a window of 0.45 um around each of
their pins, inside the 0.5 um that the layout check takes for pin access. The
main detailed route then keeps their wires. In run 35's routed layout 89.2%
of the 4,874 um of clock wire above the leaves lies on M5 to M7, and the rest
is pin access inside the windows, apart from 8 shapes (1.0 um, the longest
0.25 um on M2) that the layout check counts, against 13 (6.0 um) in runs 32
and 33. In run 32 eleven of those were M4 steps
between M5 tracks inside another clock net's pin window, which obstructions
shared by every net cannot keep apart, and two were M4 runs into the ``pclk``
root buffer on nets that a later route tore up and routed again. Run 33's
check lists the same two runs (2.46 and 2.70 um). Leaf nets take the signal
layers, and in run 35 83.8% of the 13,643 um of leaf wire lies on M2 and M3.
Before the first hold repair the scan chains are stitched again leaf by leaf
along this tree, so that a scan hop rarely joins two leaves (run 13), and each
chain runs out from its ports on the north edge and back, so that its first
and last registers are the nearest of its sector (DR-52). Hold is repaired one
corner a session, because with both corners loaded the divided clocks carry
the slow corner's latency into the fast corner's hold checks (run 13).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - resets
     - note
   * - ``div_rst_n``
     - the phase counter, and through it the whole core
     - released after PLL lock; a pulse in operation acts as OTX interface,
       Resets, gives
   * - ``rst_n``
     - fast, line and host domains, configuration registers
     - the counter keeps running, so synchronous resets act and ``phase_*`` stay
       valid
   * - ``presetn``
     - APB slave and staging register
     - tables, configuration and traffic are not touched

All three are asynchronous at the pins and synchronised in the block. Every flop
resets synchronously or not at all, because no ASAP7 scan flop has an
asynchronous reset. ``otx_clocks`` drives the domain resets (``reset_fast``,
``reset_line``, ``reset_host``) from ``clk_fast`` registers, together with a
``closing`` level that forces the readies low and a ``quiet`` level that blocks
every SRAM access.

Valid and state bits sit on ungated flops, or their clock gate enable includes
the domain reset. A synchronous reset behind a closed gate would otherwise leave
a power-up valid in place (Design review, DR-9).

Sequence
~~~~~~~~

``otx_clocks`` passes ``rst_n`` and ``div_rst_n`` through two-stage
synchronisers on ``clk_fast``. ``closing`` is taken straight from the
synchroniser outputs and closes the readies. The core stops only at the host
edge that loads the readies low: a register takes the synchroniser outputs at
every host edge and raises ``quiet``, and one register (the core reset)
follows it and drives ``reset_fast``, ``reset_line`` and ``reset_host`` alike.
Once the core has stopped it always goes through a core reset, even after a
pulse shorter than the minimum width.
The sequence below counts ``clk_fast`` edges.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - event
   * - A
     - the first synchroniser stage takes ``rst_n`` low
   * - A + 1
     - the synchroniser output is low, so ``closing`` is high
   * - H, the first host edge at or after A + 2
     - the readies are loaded low, and ``quiet`` rises. A request or fill
       transferred at H is taken by the running core. No SRAM is enabled at
       any later edge.
   * - H + 1
     - the core reset register is high, and with it the three domain resets
   * - H + 2
     - the next line edge: an encoder that was sending puts out one Error
       word, then Idle
   * - B
     - the first synchroniser stage takes ``rst_n`` high
   * - P, the first phase-0 edge at or after B + 2
     - the core reset and ``quiet`` fall together
   * - P + 4
     - first host edge out of reset, ``fill_enable`` is set
   * - P + 8
     - ``fill_ready`` is high, unless APB has claimed the fill slot. The request
       readies rise at the host edge after ``PORT_CTRL.enable`` is written.

Because the core reset is a ``clk_fast`` register that falls only at a phase-0
edge, the fast, line and host domains see their first active edge in the same
phase after every reset. The host domain is never released ahead of the fast
domain. Otherwise a request could be registered whose lookup falls inside the
fast reset, and its frame would leave with a stale entry's results (Design
review, DR-8).

The readies are ``clk_host`` registers, and a ready that changed between host
edges would break the neighbour's ``clk_host`` timing, so they can fall only at
a host edge. H is at most A + 5, which is up to six ``clk_fast`` cycles after
the ``rst_n`` edge, or seven when the first stage resolves late. The core
therefore runs on for up to four cycles after the synchroniser output falls,
and stops with the readies. The last memory access is at H. An APB table
access answers only when its memory access is made with ``quiet`` low, and its
acknowledge stays high through the core reset until the request falls, so an
access answered without ``apb_pslverr`` has been done.

``div_rst_n`` takes the same path. With A now the edge at which the first stage
takes ``div_rst_n`` low, the readies fall and ``quiet`` rises at H and the
core reset at H + 1 as above, and the phase outputs are low from A + 2. The
counter runs on until A + 9, so that the domains take their reset on their own
phase and an encoder that was sending puts out its Error word at H + 2 and Idle
at H + 4, at most A + 9, on the line edges from before the fall (DR-43). From
A + 10 the counter rests at 3 while the synchroniser output stays low. Both
divider gates are then open, so from A + 11 the line and host domains are
clocked at the ``clk_fast`` rate, and every synchronous reset acts within a few
fast cycles. If D is the edge at which the first stage takes ``div_rst_n`` high,
phase 0 starts at D + 2, and the core reset falls at that same edge when
``rst_n`` is already high. A pulse shorter than the minimum width below may end
before the counter rests, and phase 0 then does not restart at D + 2.

In scan mode (``test_mode`` high) the domain resets, ``closing`` and ``quiet`` follow the pins
directly and the synchronisers are bypassed.

Minimum widths
~~~~~~~~~~~~~~

The minimum ``rst_n`` width in OTX interface, Resets, covers three needs:

* the two synchroniser stages,
* the synchroniser output held low past H + 1, up to six fast cycles, so that
  the core reset is set, after which it stays high across the next
  ``clk_host`` edge,
* the core-ready flag held low for longer than one ``pclk`` period, so that the
  APB slave sees every core reset and ends an access that is waiting on the core
  with ``apb_pslverr``.

``otx_apb`` clears its core-ready flag at H + 2 and raises it again only 32 fast
cycles after the core has seen the APB request low, so the flag is low for more
than two ``pclk`` periods whatever the ``rst_n`` width. The first two needs
therefore set the figure.

The same needs set the minimum ``div_rst_n`` width in OTX interface, Resets,
and the two ``pclk`` synchroniser stages set the minimum ``presetn`` width in
OTX integration, Clocks and resets.

One reset alone
~~~~~~~~~~~~~~~

* ``div_rst_n`` alone resets everything, and the counter restarts in phase 0 at
  D + 2. Neighbours must then take the phase again from ``phase_*``. The
  four-state simulation shows that the counter leaves reset in phase 0 at that
  edge from an unknown start.
* ``rst_n`` alone resets the three core domains and the configuration registers
  while the counter and ``phase_*`` run on. A frame being sent is cut and the
  queues are emptied. Table rows are kept, but a row that an operation in flight
  was to write may hold its old or new value. Sequence, token and position rows
  are not rolled back, so software reloads them for active sessions. An APB
  access to the core during the reset ends with ``apb_pslverr`` and never hangs.
* ``presetn`` alone resets the APB slave and the staging register. A table
  access that the core has already taken completes inside the core, and after
  its reset the slave runs only a request that it has first seen low, so no
  access is replayed or invented (Design review, DR-5).

Slot schedule
-------------

Every SRAM is single-port on ``clk_fast``. An SRAM edge takes the name of the
phase that it starts. Odd phases are read slots and even phases are write slots.
Port 0 owns the read slot in phase 1 and port 1 the read slot in phase 3, so a
request registered at host edge H is read at fast edge H + 1 or H + 3 without
arbitration.

.. list-table::
   :header-rows: 1
   :widths: 8 30 31 31

   * - phase
     - sequence and token tables
     - header, limits, instrument tables
     - position table
   * - 0
     - write-back of port 0's slot
     - APB write or read
     - fill or APB write
   * - 1
     - read, port 0's slot
     - read, port 0's slot
     - read, port 0's slot
   * - 2
     - write-back of port 1's slot
     - APB write or read
     - fill or APB read
   * - 3
     - read, port 1's slot
     - read, port 1's slot
     - read, port 1's slot

A read slot carries one table operation. Its owner port's request has it first.
When the owner leaves it empty, it is given in this order:

#. the backup operation of a copy that the owner registered at the previous host
   edge (the owner's ready is low for that host cycle, so the slot is always
   free),
#. an APB access to the sequence or token table,
#. a sweep step of the token refill.

An APB access that has found no free slot for a whole host cycle, or a sweep
step still pending at the next tick, drops one port's ready for a host cycle,
the two ports in turn, and takes the slot that this frees.

APB accesses to the header, limits and instrument tables use the even phases,
which no traffic uses on those tables. Fills use the position table's even
phases, one fill per host cycle. An APB access to a position row takes the fill
slots of one host cycle by dropping ``fill_ready``, so it is ordered with the
fills.

Lookup pipeline
---------------

Each operation is counted from its read edge R, which is an odd-phase edge, so
R + 1, R + 3 and R + 5 are even edges. Operations come at most one per line
cycle, and every stage register holds its operation for two fast cycles. The
instrument row is read from the one bank that the instrument's bits 9:8 select,
and the 4:1 select sits before the read register.

.. list-table::
   :header-rows: 1
   :widths: 10 58 32

   * - edge
     - registered at this edge
     - registers
   * - R
     - operation kind, row and bank, and the SRAM read. Port 0 reads at H + 1
       and port 1 at H + 3.
     - ``issued_*`` in ``otx_lookup``
   * - R + 1
     - read data of every table that was read, price, quantity, side and
       instrument bits of the request
     - ``stage1_*``
   * - R + 2
     - row matches against the three older operations, elapsed ticks and room
       for the refill, session enable and format, check stage 1, the first five
       compressor levels of the notional
     - ``stage2_*``, ``early_pass_2``
   * - R + 3
     - sequence and token from the two older write-backs, position from the
       fill history, refill product in carry-save form, header row held for the
       queue, position bounds, notional carry groups
     - ``stage3_*``, ``header_hold``, ``upper_3``, ``lower_3``
   * - R + 4
     - sequence and token with the nearest write-back, the sequence row already
       advanced (payload length and 1 added), refilled tokens, ``pass`` of checks
       2 to 6
     - ``stage4_*``, ``pass``
   * - R + 5
     - verdict, updated sequence and token rows, result part for the queue, the
       primary's pass kept for its backup
     - ``history0_*``, ``result_*``, ``verdict``
   * - R + 7
     - write-back from ``history0``, which then moves to ``history1``
     - SRAM write

The verdict is registered at H + 6 for port 0 and H + 8 for port 1, and an
assertion in ``otx_lookup`` holds both. A port 0 operation writes back at a
phase-0 edge and a port 1 operation at a phase-2 edge, so two write-backs never
meet in one slot.

The first plan put all forwarding at R + 3. The RTL spreads it over three
stages, so that only the nearest update is taken in the cycle after it is
registered. The header row reaches the queue at R + 5 through ``header_hold``
and the result registers, so the extra flops of Design review, DR-27, are in the
design and must be in the size estimate.

Forwarding
~~~~~~~~~~

Forwarding is defined by edges. An operation takes every older update to its row
whose SRAM write edge comes after its own read edge, and the youngest of them
wins. For the sequence and token rows that is up to three older operations,
because the fourth one back wrote at R - 1. The match key is the session.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - older operation
     - its write edge
     - where it is
     - taken into
   * - one slot back
     - R + 5
     - stage 3 from R + 1, ``history0`` from R + 3
     - ``stage4`` at R + 4
   * - two slots back
     - R + 3
     - ``history0`` from R + 1
     - ``stage3`` at R + 3
   * - three slots back
     - R + 1
     - ``history1`` from R + 1
     - ``stage3`` at R + 3

All three matches are decided at R + 2, when each older operation's row is still
in a register. Defining forwarding by edges rather than by stages in flight
closes the gap of Design review, DR-1. An order on port 1 read at H + 7 comes
after an order of the same session on port 0 read at H + 1, but before that
order's write at H + 8, and takes its update from the history.

The one-cycle forwarding loop has two halves, each a single fast cycle, and
each holds either the adder or the verdict, never both:

* ``history0`` of the nearer operation to ``stage4`` of the next one, through a
  2:1 select and the 32-bit adds of the sequence advance,
* ``stage4`` to ``history0`` of the same operation, through the verdict, the
  token decrement and the result select.

A failed order, and an APB read, write back their forwarded input and never raw
SRAM data. A failed order advances neither the sequence nor the tokens.

Copies
~~~~~~

A copy is checked once, against its own session (one account, one position, one
token, one verdict). The backup frame belongs to another session, named by the
primary's header row, which ``otx_lookup`` keeps from R + 2 of the primary. The
backup operation reads the sequence and header rows of that session and writes
only the sequence row, in the copying port's slot of the next host cycle (H + 5
or H + 7). It advances the row only when the primary passed. Keeping the backup
connection in its own rows is what leaves room in each row for the message
sequence and the acknowledgement number (Design review, DR-2).

APB table operations
~~~~~~~~~~~~~~~~~~~~

``otx_apb`` copies the command, row and data when it takes a request, and holds
them until the pipeline answers. APB accesses to the sequence and token tables
run as operations in a read slot. Their 32-bit word mask is merged after
forwarding, between R + 4 and R + 5, so a write of one field never undoes an update
of another that traffic has just made (Design review, DR-13). Header, limits and
instrument rows are written whole in an even phase.

Fills
~~~~~

A fill registered at host edge H reads its position row at H + 2 and registers
the read data at H + 3. When the previous fill wrote the same row, the register
takes that fill's sum in place of the read data, so the select stays out of the
add cycle. The delta is added in the full fast cycle after that with a 64-bit
prefix adder, and the sum is registered at H + 4. A read, add and write
in one cycle left about 450 ps for the add, while mapped 64-bit adders took 0.84
to 2.06 ns (Design review, DR-22).

The sum is written at H + 8, the phase-0 edge one host cycle later. A write at
H + 4 would put the add, the write select and the SRAM setup, with the hold cells
on the SRAM pins, into the one cycle after H + 3. The first plan wrote at H + 4.
Writing later needs two kinds of forwarding, which the RTL has:

* a fill registered at H + 4 reads at H + 6, before the write of the fill from
  H, so it takes that fill's sum instead (``chained``, decided in phase 1 and
  applied at the read register),
* a lookup takes the newest fill that it read before and that has not been
  written at its read edge. That is the fill held in ``latest`` (written at the
  next phase-0 edge) and, for port 1 only, the one in ``previous`` (written at
  the last phase-0 edge).

An APB position access takes the fill slots of one host cycle and runs through
the same path, so lookups and later fills see it in the same way.

Token refill
~~~~~~~~~~~~

The refill of OTX interface, Token refill, is computed when a row is taken from
the memory, outside the one-cycle forwarding loop, and a row taken from the
history is used as it stands. A refill inside the loop would add an adder chain
to the one-cycle path. The sweep takes a free read slot as the slot schedule
gives it.

Queues and frames
-----------------

Where each frame field comes from is given in OTX interface, Frames. Three kinds
of source meet in a frame:

* the request word, written into the queue entry (the request part),
* the lookup results (the frame's session, its header row, its sequence row as
  the frame must carry it, and the verdict), written into the same entry later
  (the result part),
* the port configuration, which the encoder samples once at the Start word.

Queue entry
~~~~~~~~~~~

An entry of ``otx_queue`` is written in two parts, each behind its own clock
gate. The request part of a primary frame is written at the first line edge
after the registration edge, and the result part at the line edge after R + 5. The two parts of one queue arrive in the order of the operations'
read slots, at most one of each per line cycle, so a copy and an own order of one
connection leave in sequence order (Design review, DR-11). Entries that hold
their result are therefore always the oldest ones, and the queue only counts
them from the head.

The encoder takes the head entry at the Start word and frees it there. A result
part that arrives after that goes straight to the encoder's descriptor.

Own frames and backup frames share the entries of a queue. A ready cannot see
the copy bit of the request behind it (Design review, DR-3), so a high ready
needs two free entries in its own queue, one for its frame and one for a backup
frame that the other port may send at the same edge, and one free entry in the
other queue for its own backup frame. ``otx_reserve`` counts every frame of a
queue from the first fast edge after its host edge until the encoder takes it.
The queue marks backup entries, so that the assertions can also count backup
frames apart and check that own frames never exceed ``QUEUE_DEPTH`` - 1.

Own frames therefore never fill the last entry of a queue. A port waits for
the other queue only when a backup frame of its own has filled it, and only
until the next frame there starts. Without copies no port waits for the other
port's frames, which keeps the fix of Design review, DR-28, where a single
shared count let a port whose queue was full of FIX frames hold the other port
to one frame every 28 line cycles.

The previous rule kept one entry of each queue for a backup frame and held the
copying port's ready low until that frame started. The port then waited behind
every own frame queued on the other port while its own queue drained. In bench
run ``test=saturate`` (30% copies) the slower line sent a frame every 19.36,
19.88, 22.45 and 23.56 line cycles at ``QUEUE_DEPTH`` 2, 3, 4 and 6. With
shared entries both lines send one every 19.00 line cycles at each depth.

Start of frame
~~~~~~~~~~~~~~

Line edges are numbered from the registration edge H, which is line edge L0 and
fast edge H. Word k of a frame is at the output register at L3 + k.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - line edge
     - event for a request on an idle port with an empty queue
   * - L0
     - request registered at host edge H
   * - L1
     - request part written into the queue entry
   * - L2
     - the encoder registers its take of the head (``starting``)
   * - L3
     - Start word at the XLGMII output register, the request word and the port
       configuration copied into the descriptor, the entry freed
   * - L4, L5
     - result part in the descriptor (L4 for port 0, whose R + 5 is fast edge
       H + 6, and L5 for port 1, whose R + 5 is H + 8)
   * - L6
     - word 3 at the output register, the first that depends on a lookup result
       (the IPv4 total length follows the session's format)
   * - L7, L8
     - words 4 (destination IPv4 and its checksum) and 5 (TCP sequence)
   * - L10
     - word 7 with the TCP checksum
   * - L19
     - word 16 with the FCS, the first that needs the verdict

Word 3 is built in the line cycle before L6 from the result registered at L5. So
the Start word can leave at L3 before any lookup result exists, with no line
cycle to spare for port 1 and one for port 0. The assertion ``result_in_time`` in
``otx_encoder`` fails if a result is missing when word 3 is built.

A backup frame's result part comes one host cycle after the primary's, at L6 for
a copy on port 0 and at L7 for a copy on port 1. ``otx_lookup`` writes the
backup's request part into the other queue later to match, at L2 for a copy on
port 0 and at L4 for a copy on port 1. On an idle port the backup's Start word is
then at L4 or L6, and its word 3 is built after its result part has arrived,
with no line cycle to spare for a copy on port 0 and one for a copy on port 1. The same write times keep each queue in
read-slot order. The first plan let a backup frame start as early as a primary,
which would have built word 3 before its result. The latency bound of OTX
interface applies to the request's own port only, so the later start of a
backup frame costs no stated figure.

For a FIX frame the TCP checksum covers the ASCII digits of the message
sequence. ``otx_decimal`` converts one 32-bit number per line cycle to ten
digits and their digit sums, three line cycles later. The encoder feeds it the
price and quantity while words 1 and 2 are built, and the message sequence while
word 3 is built, so the last digit sums are there while word 6 is built and the
TCP checksum of word 7 is complete at L10. Each number is converted again just
before its digits are sent, so only one set of digits is held.

Rate
~~~~

A binary frame of 128 bytes is 16 data words. With the Start word in front and
the Terminate and Idle words behind, a port sends one frame every

    1 + 16 + 1 + 1 = 19 line cycles,

which leaves an inter-frame gap of 16 bytes with the Terminate character, above
the Ethernet minimum of 12. The encoder frees the entry at the Start word,
so the next descriptor only has to be in the queue by the following Start word.
A depth of 2 leaves each port one own entry, and the next request is registered
4 or 5 line cycles after the Start word, so this depth keeps the rate. Freeing the entry at the FCS instead gave 21 to
23 line cycles per frame at depth 2 (Design review, DR-10).

The table pipeline takes one operation per line cycle (two read slots per host
cycle), so it keeps up with both ports at one request per host cycle each, the
backup half of a copy included, because a copy blocks its port for one host
cycle.

FIX frame length
~~~~~~~~~~~~~~~~

The FIX message of OTX interface, FIX payload, has fixed-width fields:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - fields
     - bytes
     - note
   * - ``8=FIX.4.4`` and ``9=119``
     - 16
     - header, each with its SOH
   * - ``35``, ``34``, ``49``, ``56``, ``11``, ``48``, ``22``, ``54``,
       ``38``, ``40``, ``44``, ``59``
     - 119
     - body, which is the BodyLength value
   * - ``10=CCC``
     - 7
     - trailer
   * - payload
     - 142
     -

With 54 bytes of Ethernet, IPv4 and TCP headers and the 4-byte FCS the frame is
200 bytes, which is 25 data words and, by the same count as above, 28 line
cycles per frame. Both agree with OTX interface, Frames.

Model checking
--------------

The read, modify and write of the sequence, token and position rows, and the
APB crossing, are model-checked in Murphi (``make model``, rumur). Each run is
cut at five minutes. There are two models.

``otx_pipeline`` follows the table pipeline cycle by cycle, with the phases,
read and write slots, the write-back history, the fill path, copies, masked APB
operations, the sweep tick and the core reset, at the smallest size at which
operations collide: two sessions, one bit of position, sequence words counted
modulo 2, tokens 0 to 2 with burst 2 and rate 1, a one-bit tick, and queues of
depth 3. Each table is checked in its own run against a serial reference in which
every operation takes effect whole in read-slot order. A separate frame run
checks queue room, the order of result parts and that both readies and the
bridge come back.

The frame run's readies follow the ready rule of OTX interface, Latency and
rate, with own and backup frames counted together in each queue. The queues are
3 deep because the order check needs a port that registers an own frame in the
host cycle after the other port's copy, behind that copy's backup frame. At
depth 2 the backup frame alone holds that ready low, and the planted early
backup request part passed the frame run (65,800 states).

``otx_messages`` follows the APB crossing across ``presetn`` and ``rst_n`` (each
access runs once, returns its own data, and fails only before it took effect
or across a core reset),
and, in a second run, requests, copies, verdicts and fills across ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - checks
   * - ``pipeline_sequence``, ``pipeline_token``, ``pipeline_position``
     - rows equal the serial reference whenever the pipeline is idle
   * - ``pipeline_position_next_write``
     - the same with the fill written at the next phase 0, as the first plan
       had it
   * - ``pipeline_frames``
     - no frame is registered beyond the depth of its queue, own frames never
       fill the last entry, no request or result part finds its queue full,
       and both ports and the bridge come back
   * - ``messages_crossing``, ``messages_traffic``
     - one access in the core at a time, each at most once, each completes
   * - five planted faults
     - oldest write-back not forwarded, port 1 backup request part a host cycle
       early, fill forwarded only while its write is pending, a slave that
       ignores the loss of core-ready, ``presetn`` clearing the request, and
       core-ready raised without its delay. Each must fail.

The models leave out what cannot change the order: a table run drops the other
tables and lets the verdict fall either way where they would decide it, the
frame run carries no table data, and the crossing and the traffic share only the
resets, so they run apart.

What the models decided:

* A backup request part must land between the own frames of the other port that
  read before and after it, at fast edge H + 4 for a copy on port 0 and H + 8 for
  port 1. These are the line edges L2 and L4 of `Start of frame`_.
* A lookup must take a fill by edges (read before the lookup, written after it),
  not by whether its write is still pending.
* After a core reset the tables hold a serial prefix of the operations, because
  writes that ``quiet`` had not yet blocked have landed. Software reloads from
  there, as OTX interface, Resets, requires.
* The bridge's read data register is not reset by ``rst_n``, since the slave
  may still take the data of a finished access after the reset. A request that
  was high when the core left reset is answered with an error and never run.
* The crossing's hold registers keep their value through ``presetn``, since the
  core may still copy the command a few cycles after it.

The message model follows ``otx_apb`` as built, with both clocks, two-stage
synchronisers whose first stage may take a changing level either way, and both
resets free. ``presetn`` leaves ``request`` alone and holds the slave in reset
until the crossing is idle, so the acknowledge of an access cut by ``presetn``
is absorbed before the next access can start. No access number is needed for
this. For ``rst_n`` the slave launches on a ``core_ready`` sample that is two
``pclk`` edges old, so an access can be launched just after a core reset and
failed on the low sample that follows. The core must not take that access. We
therefore hold ``core_ready`` low for 32 ``clk_fast`` cycles (25.6 ns) after the
core has seen the request low, which is longer than two ``pclk`` periods and the
request synchroniser. Without this delay the model and a directed simulation
both show a table write that lands after its access ended with
``apb_pslverr``. The model runs with 4 to 5 fast edges per ``pclk``, a core reset
of at least 6 and a ready delay of 12, which keep the order of the real 12.5, 16
and 32; the real ratio did not finish inside the time limit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - message run
     - expected
     - states
     - seconds
   * - ``messages_crossing``
     - pass
     - 4,754,564
     - 85
   * - ``messages_traffic``
     - pass
     - 314,320
     - 3
   * - ``messages_core_reset_ignored``
     - fail
     - 664,348
     - 29
   * - ``messages_preset_drops_request``
     - fail
     - 441,458
     - 1
   * - ``messages_no_ready_delay``
     - fail
     - 22,805
     - 0

The pipeline runs, each on 2 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - pipeline run
     - expected
     - states
     - seconds
   * - ``pipeline_sequence``
     - pass
     - 10,106,984
     - 93
   * - ``pipeline_token``
     - pass
     - 10,725,144
     - 101
   * - ``pipeline_position``
     - pass
     - 76,504
     - 0
   * - ``pipeline_position_next_write``
     - pass
     - 89,896
     - 0
   * - ``pipeline_frames``
     - pass
     - 1,284,403
     - 24
   * - three planted pipeline faults
     - fail
     - 1,991 to 22,317
     - 0

Floorplan
---------

Data flows west to east. Requests enter on the west edge, cross the SRAM columns
on M6, meet the lookup results in channel CD, and leave as frames on the east
edge. The fill port and APB enter on the south edge.

Size
~~~~

The SRAM area from the kit's LEF sizes is

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128``
     - 6
     - 16.72 x 84
     - 8,426.9
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42
     - 1,404.5
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
     - 351.1
   * - total
     - 9
     -
     - 10,182.5

The cell area is estimated from the planned 50,000 cells:

* about 11,000 scan flops (``SDFHx1``, 0.36 um2), 4,000 um2,
* about 34,000 logic cells at 0.09 um2 on average, 3,100 um2,
* about 5,000 hold cells on the SRAM inputs (``BUFx2``, 0.073 um2), 360 um2,
* clock gates and clock buffers, about 250 um2,

so about 7,700 um2. At 53% utilization

    core area = (7,700 + 10,183) / 0.53 = 33,740 um2,

and with the height 1.5 times the width the core is about 150 um wide and 225 um
tall, long edges west and east.

Planned size after synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 50,000 cells above were an estimate made before the RTL. The planned size is
now the synthesized count at ``QUEUE_DEPTH`` 3, the smallest depth at which every
testbench run passes. The depths were compared in run 05, on the RTL of that
time:

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - cells after synthesis
     - testbench
   * - 2
     - 54,179
     - ``test=forwarding`` fails, because one port never registers on two
       consecutive host cycles
   * - 3
     - 56,050 in run 05, 55,685 at the RTL freeze
     - every run passes
   * - 4
     - 58,241
     - not the default
   * - 6
     - 61,086
     - not the default

Each step of depth costs 1,400 to 2,200 cells, mostly the request word and
lookup results of the queue entries (about 460 bits an entry). The two encoders,
about 7,600 cells each, and the queue entries make up most of the difference
from the estimate. Nothing is padded or cut to meet a count, and the locked
ceiling of 100,000 cells stands.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Only SLVT is bounded, at most 28% of the cells. The flow maps from all three
flavours at the SS corner. Flops, clock gates and clock buffers are LVT, the
flavour named first. The logic takes the flavour that synthesis and timing repair
choose for delay and area, which is mostly RVT and keeps leakage low, and repair
moves a cell to LVT or SLVT only where setup needs it. The layout check counts
the SLVT share on the routed database. In run 33 the final netlist has 16,629
LVT, 35,269 RVT and 6,509 SLVT cells (11.1% SLVT of 58,407).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at RTL freeze (commit ``9883be0``) from the synthesized
netlist of that RTL at ``QUEUE_DEPTH`` 3, as ``flow/floorplan.py`` derives it:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells after synthesis
     - 55,685
   * - their area
     - 7,420 um2
   * - scan growth, 9,102 flops to ``SDFH``
     - 664 um2
   * - hold cells, 5,000 ``BUFx2`` allowed
     - 365 um2
   * - SRAMs
     - 10,182 um2
   * - total
     - 18,631 um2

At the planned 53% utilization

    core area = 18,631 / 0.53 = 35,153 um2

The width is rounded to ten sites (0.54 um) and the height to rows, which gives
a core of 152.82 x 229.23 um (35,031 um2, 53.2% planned) and, with the 1.08 um
margin on each side, a die of 154.98 x 231.39 um at 1.5:1. The clock tree and
timing repair come on top of the cells counted here, so the measured
utilization after routing is reported against this outline rather than used to
move it. After routing, run 35 fills 53.95% of the core with its cells, tap
cells and memories (run 33: 54.16%). The outline stands in ``flow/plan.toml`` and no longer
follows the netlist.

Columns and channels
~~~~~~~~~~~~~~~~~~~~

The SRAM columns stand flush with the north edge and are 168 um tall (two
256x128 macros). Every macro has its pins on one long edge, on M4, with the read
data in the lower 37 um and address, enable and clock at the top. Each column
turns its pin edge to a logic channel.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - column or band
     - width (um)
     - contents, north to south
   * - west band
     - about 10
     - request input registers
   * - column A
     - 16.72
     - instrument bank 0 (MY), bank 1 (R180), pins east
   * - channel AB
     - about 17
     - instrument 4:1 select and collar check only
   * - column B
     - 16.72
     - instrument bank 2 (R0), bank 3 (MX), pins west
   * - column C
     - 16.72
     - limits, tokens, positions (MY), pins east, back to back with B
   * - channel CD
     - about 28
     - notional multiplier, quantity, limit and position checks, verdict,
       sequence update, descriptor assembly, clock root
   * - column D
     - 16.72
     - headers, sequence (R0), pins west. Logic below them.
   * - east band
     - about 28
     - queue and encoder of port 0 (north) and port 1 (south, with the strip
       under column D), the XLGMII output registers at the edge
   * - south strip
     - about 57 tall
     - under columns A to D: APB bridge, staging register, fill port

The widths add up to 150 um. Channel CD and the east band share what the
columns, channel AB and the west band leave, half each, and every macro keeps a
2 um halo. Macros stacked in one column stand 96 nm apart: each macro's lowest
pin is 48 nm above its edge, and M4 asks 72 nm from it to the obstruction of the
macro below (DR-40).

In run 33's layout the columns stand at x = 11.124 um (A), 44.874 um (B),
61.614 um (C) and 107.838 um (D). The west band is then 10.04 um wide, channel
AB 17.03 um, channel CD 29.50 um and the east band 29.34 um, halos included,
and the south strip is 61.03 um tall below the position SRAM.

The flipped lower instrument banks put all four read-data groups next to each
other at mid-column, so the 4:1 select needs no 84 um vertical run. The price is
that the lower banks' address and clock pins sit at the south end of the column,
a handful of address and control nets, where the first plan ran 256 read-data
nets 84 um up the channel (Design review, DR-26). The multiplier's operands are
request fields and its bound is in column C, so it sits in channel CD, which
keeps channel AB inside its routing and area limits under the M7 band.

The position SRAM sits at the south end of column C, next to the fill port in the
south strip.

East band
~~~~~~~~~

Each transmit port's queue and encoder, with its XLGMII output registers, is
held to its own part of the east band by an inclusive placement region. The flat
netlist keeps names only for flops, so a port's group holds the flops named
``g_port[p].u_queue.*`` and ``g_port[p].u_encoder.*`` and every logic cell whose
fan-out reaches only those flops and the port's ``xlgmiiP_*`` outputs. Logic
shared with another block, clock gates and the buffers added during placement
join no group. Other cells may still be placed inside a region.

At ``QUEUE_DEPTH`` 3 a group holds about 14,000 cells (2,365 flops) and
2,130 um2 of cells (run 33's placement: 13,938 and 14,134 cells, 2,126 and
2,142 um2). The band east of column D and its 2 um halo runs from x =
126.58 um to the core edge, 27.32 um wide. Half of it, 114.5 um tall, leaves
3,097 um2 of rows free of tap cells, which a port would fill to 69%, above the
placement density of 0.62. A port therefore needs more than half the band.
Column D stops at y = 104.2 um, so port 1 also takes the strip under it:

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - area (um2)
     - free rows (um2)
     - filled by the group
   * - ``port0``, north
     - 126.58 to 153.90, 86.40 to 230.31
     - 3,932
     - 3,895
     - 54.6%
   * - ``port1``, south
     - 107.84 to 153.90, 1.08 to 86.40
     - 3,930
     - 3,913
     - 54.7%

The areas and fills are those of run 33's placement. The split at
y = 86.40 um gives both regions the same area, because both ports hold the
same logic. ``flow/floorplan.py`` derives the boxes from the column
edges, and placement stops if a group would fill its region above the placement
density.

The regions steer global placement only and are removed before detailed
placement. The legalizer treats a region as a fence for every cell outside its
group, and the port and repair buffers that global placement leaves inside the
band could not be legalized otherwise. The groups stay in the database as a
record, and the floorplan check requires every grouped cell to lie within 2 um
of its box.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pins
     - count and layer
   * - west
     - ``req0_*`` on the north half, ``req1_*`` on the south half,
       ``phase_req``
     - 517, M4
   * - east
     - ``xlgmii0_*`` north, ``xlgmii1_*`` south, ``clk_fast``, ``rst_n``,
       ``div_rst_n`` and ``phase_tx`` at mid-height near the clock root
     - 148, M4
   * - south
     - ``fill_*``, ``phase_fill``, ``apb_*``, ``pclk``, ``presetn``
     - 214, M5
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 34, M5

The counts are those of run 33's LEF view. The west edge is the densest, at
517 pins on 225 um, one pin per 0.44 um against an M4 pitch of 0.048 um.

M7 band and power grid
~~~~~~~~~~~~~~~~~~~~~~

The top level runs its market-data bus over the block on one third of the M7
tracks. We leave it a vertical band 50 um wide (one third of the 150 um width)
over columns A and B and channel AB, with an M7 routing blockage and no M7 straps
inside it. In run 33's final database the band runs from x = 10.560 um to
x = 62.208 um, 807 of the 2,421 M7 tracks.

The grid has M1 and M2 rails, an M5 and M6 mesh, M5 straps over the SRAMs' M4
supply pins, and M7 straps with pins outside the band. M7 straps stand on both
sides of the band, one of them over the west band, so that the instrument SRAMs
and channel AB are fed from both sides on M6. Fed from one side only they would
drop about 22 mV (Design review, DR-24). ``flow/pdn.tcl`` sets the M5 straps
0.12 um wide and the M6 straps 0.288 um wide, both on a 5.4 um pitch, and the
M7 straps 0.544 um wide in VDD and VSS pairs on a 10.8 um pitch. In run 33 one
pair stands west of the band (VDD at x = 5.820 um) and nine east of it (VDD
from x = 64.024 um to 150.424 um), each from y = 1.071 um to 230.319 um.

Sign-off puts run 35's worst static drop at 1.82% (12.7 mV) on VDD and 1.76%
(12.3 mV) on VSS, at the north end of channel AB under the band
(x = 30.294 um).

The finish stage also prints the flow's stock IR report, 42.9 mV (6.81% of
0.63 V) on VDD in run 35, but the block's figure is sign-off's. The stock report
reads no simulation, so it takes the timer's default switching activity at SS
and draws 156 mW in run 35. In run 31 it put 114 mW of its power in
combinational logic. The sustained workload draws 63.3 mW at TT in run 35,
with 1.7 mW there. It counts each memory at its Liberty's 3.51 mW without the stated power, and it measures the
drop against 0.63 V rather than the 0.7 V of the limit. Both feed each net at
its ten M7 pins with the same layer and via resistances.

In run 31 both worst points lay at the west end of a cell row beside a macro
halo. The nearest M5 strap of the 5.4 um pitch stands inside the 2 um halo,
over no rail, so the M1 and M2 rails reach their first M5 strap from one side only,
over 4.1 um in channel AB and 4.6 um in the east band (5.2 um beside the
token SRAM).

Margins
-------

Timing is signed off at SS (0.63 V, 100 C) with 5% derates on cells and nets,
early and late, and a setup uncertainty of 3% of each period (24 ps on
``clk_fast``, 48 ps on ``clk_line``, 96 ps on ``clk_host``). The SRAM Liberty
views are typical only (0.7 V, 25 C), so every SRAM figure below is an estimate,
and sign-off derates the macros by 10%.

Cell figures are from the kit's SS Liberty for LVT cells at 20 ps input slew:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - arc
     - ps
     - note
   * - ``SDFHx1`` clock to Q, 3 fF
     - 73
     - scan flop
   * - ``SDFHx1`` setup, D
     - 24
     -
   * - ``NAND2x1``, 1.4 fF
     - 21
     -
   * - ``AOI22x1``, 1.4 fF
     - 20
     -
   * - ``XOR2x1``, 1.4 fF
     - 31
     -
   * - ``BUFx4f``, 6 fF
     - 27
     -
   * - ``BUFx2``, 2.9 fF
     - 29
     - hold cell
   * - ``ICGx2`` clock to gated clock, 6 fF
     - 30
     -
   * - SRAM clock to read data
     - 218
     - 240 with the 10% derate
   * - SRAM setup and hold, every input
     - 50
     - 55 with the derate

A fast cycle of 800 ps, less clock to Q, setup, uncertainty and skew, leaves
about 600 ps, which is 15 to 18 loaded gate levels. We plan for 12 to 15.

Address path
~~~~~~~~~~~~

The path from a host input register to the SRAM address pins is the tightest
crossing. It is launched by ``clk_host`` at H and captured by ``clk_fast`` at
H + 1, one fast cycle. In ``otx_lookup`` the address passes the select of the
owning port's word by phase, the slot priority (request, backup, APB, sweep) and
the select between read and write address. The phase selects come from a local
copy of the phase counter placed beside them, so the counter's own fan-out is
not on the path.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock to Q of the request word register
     - 73
   * - fan-out of the session bits to five macros and the issue register, two
       buffers
     - 55
   * - port select, slot priority and read or write select, four levels
     - 100
   * - route from the west band to column D, about 110 um on M6, one repeater
     - 60
   * - SRAM setup, derated
     - 55
   * - 5% derate on the data path
     - 17
   * - 5% derate on the clock branches below the common trunk
     - 15
   * - skew between the launching register and the SRAM clock pin
     - 80
   * - setup uncertainty
     - 24
   * - total
     - 479

This leaves about 320 ps. The request word registers sit behind a clock gate on
``clk_host``, so the SRAM leaves of the tree are tuned to that gated branch. In
run 35 the clock report puts the SRAM clock pins 21.1 to 55.1 ps from their
registers at SS, inside the 80 ps above, and sign-off meets setup at SS on
every path (+20.4 ps). Run 20 had read up to 103.1 ps there.

Forwarding loop
~~~~~~~~~~~~~~~

Both halves of the loop (see `Forwarding`_) are single fast cycles. The first
carries the sequence add.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item, ``history0`` to ``stage4_advanced``
     - ps
   * - clock to Q of ``history0_sequence``
     - 73
   * - its fan-out to the SRAM write data, ``history1`` and the select
     - 30
   * - 2:1 select of the nearest update
     - 30
   * - 32-bit Kogge-Stone add of the payload length, XOR, five prefix levels
       and XOR
     - 200
   * - setup, uncertainty and derate
     - 68
   * - skew within ``clk_fast``
     - 80
   * - total
     - 481

The second carries the verdict and the token decrement.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item, ``stage4`` to ``history0``
     - ps
   * - clock to Q of ``stage4_token``
     - 73
   * - select of the refilled or forwarded tokens
     - 30
   * - 16-bit decrement, XOR, four prefix levels and XOR
     - 170
   * - take select, with the verdict fanned out to 96 bits
     - 60
   * - setup, uncertainty and derate
     - 68
   * - skew within ``clk_fast``
     - 80
   * - total
     - 481

Each leaves about 320 ps. The verdict itself (token select, check pass, session
enable, pass select) is about five levels and runs beside the decrement. The
refill is kept out of both halves.

These figures assume that the prefix trees stay log-deep after mapping.
``otx_adder`` and ``otx_carry_tree`` keep every level of their trees as a kept
net, because ABC turned free trees into ripple chains wherever a path had slack
before wiring, which cost up to 0.6 ns on a 34-bit sum. The slack of both halves
comes from the first synthesis and the first placement.

SRAM read path
~~~~~~~~~~~~~~

From the SRAM clock at R to the read register at R + 1 the path is 240 ps of
derated read delay, about 40 ps of route to the channel beside the macro, and
24 ps of setup. For the instruments a 4:1 select of two levels comes before the
register. The path uses about 400 ps of the 800 ps cycle with skew and
uncertainty.

Ports
~~~~~

The sign-off counts port budgets from the mean clock arrival at the registers,
so the insertion delay does not come out of them.

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 34

   * - port
     - clock (ns)
     - left inside (ns)
     - what uses it
   * - ``reqN_data``, ``reqN_valid``
     - host, 3.2
     - 1.65
     - pin to input register in the west band
   * - ``reqN_ready``
     - host, 3.2
     - 1.65
     - register at the pin
   * - ``fill_*``
     - host, 3.2
     - 1.35
     - pin to the fill register in the south strip
   * - ``xlgmiiN_*``
     - line, 1.6
     - 0.83
     - output register at the east edge
   * - ``apb_*``
     - ``pclk``, 10
     - 5.2
     - APB slave in the south strip
   * - ``phase_*``
     - fast, 0.8
     - 0.38
     - register at the pin

Each figure left inside is the period less the outside budget of OTX
integration, Port budgets, and the setup uncertainty. The request port's two
outside budgets leave the neighbour 0.3 ns, so its ready can never depend on the
copy bit of the request that it is about to send. The sign-off also holds every register on a port path to a narrow
window around the mean clock arrival, so port registers take no scheduled skew.
The XLGMII and phase outputs have the tightest budgets, which is why their
registers are placed at the pins.

Clock tree
~~~~~~~~~~

The insertion delay from the ``clk_fast`` pin is at most 350 ps to ``clk_fast``
registers and 420 ps through the dividers. The extra 70 ps pays for the gate and
the larger fan-out behind it. Skew is at most 80 ps within a domain and between
the registers of every crossing pair. Every SRAM clock pin captures addresses
from ``clk_host`` registers (the request words, and the fill register for the
position SRAM), so SRAM clocks hang on the register tree within that skew and are
never scheduled. Their
50 ps hold is met with about 5,000 delay cells, which the area estimate counts
(Design review, DR-14). Scheduled skew is allowed only among ``clk_fast``
registers that share no crossing pair. Our own clock report measures the
insertion and skew per domain on the routed layout. In run 35 it reads 323.8,
292.4 and 316.6 ps of insertion at SS (``clk_fast``, ``clk_line``,
``clk_host``), 62.8, 32.0 and 29.6 ps of skew in the domains, and 45.2 ps at
the worst crossing pair (``clk_host`` to ``clk_fast``). The tree stage's hold
sessions of run 33 placed 2,092 hold buffers, and its final database holds
2,178 (2,177 in runs 31 and 32).

IR drop
~~~~~~~

The limit is 3% of the 0.7 V supply, 21 mV per rail. The first plan counted
the SRAMs at their stated 23 mW (six 256x128 at 3 mW, two 256x64 at 2 mW, one
256x32 at 1 mW), 33 mA per rail, and estimated that the four instrument SRAMs
and channel AB, at about 27 mA per rail and fed from both sides of the band,
drop about 5.5 mV. Sign-off adds the stated power to the fakeram Liberty's own
3.51 mW a macro, so in run 35 the memories draw 54.6 mW of the block's 63.3 mW
in the sustained workload at TT, about 90 mA per rail. Its drop map gives
12.7 mV (1.82%) at worst, at the north end of channel AB (run 33: 11.8 mV and
7.3 to 8.4 mV at the four instrument SRAMs; M7 band and power grid above).

Scan
----

The block has full scan with 16 chains, 15 on the core clocks and one on
``pclk``, stitched by location. Lockup latches sit where a chain changes clock
tree. The stages of a synchroniser are kept consecutive on a chain, and no chain
ends on a first stage.
Clock gates on queue entries and pipeline stages take ``scan_en`` as test enable,
and the divider gates take ``test_mode``. The flow repairs shift-mode hold with
``scan_en`` and ``test_mode`` left free.

Release 1.3: reduce-only sessions
---------------------------------

Release 1.3 adds check 8 of OTX interface, Checks: while ``CHECKS.reduce_only``
and the session's header bit 122 are both 1, a buy passes only with position +
``q`` <= 0 and a sell only with position - ``q`` >= 0. It is made as an ECO on
the routed database of the latest release, so the layout of every unchanged
cell, the clock tree, the pins and the outline stay.

Logic
~~~~~

* Header bit 122 is registered at R + 1 beside bits 121:0 and carried to R + 2
  as ``stage2_reduce_only``, as the session enable is. Synthesis removed the
  register of bit 122 in the release, because nothing read it, so the ECO adds
  it on the header macro's ``rd_out[122]``, which already has a routed net for
  the APB read-back.
* At R + 2 a third bound is formed from the change alone (``-q`` for a buy,
  ``q`` for a sell), by a third instance of the position bounds' adder, and registered
  as ``reduce_3`` at R + 3 with the side and the reduce-only enable.
* At R + 3 the forwarded position is compared with it as with the other two
  bounds. A buy's sum takes the carry-in, giving position <= ``-q``. A sell's
  sum drops it, giving position <= ``q - 1``, whose inverse is position >=
  ``q``. Positions beyond 34 bits are decided by their sign, as for the limit.
  The result joins ``pass`` at R + 4.
* ``CHECKS`` is a core register at 0x028. Its word lies in the unused part of
  the port registers' decode (low bits 10), so no existing register's write or
  read select changes. In the APB slave the word now launches a core access
  where the release answered with ``apb_pslverr``.

The ECO's cone, synthesized alone, has 39 flops and 341 gates (see below). The
change touches no memory, port or clock.

Layout ECO
~~~~~~~~~~

The released RTL and flow scripts stay as they are, so ``make`` rebuilds the
start database. The RTL, bench and model changes are patches in ``eco/``, which
``make`` applies to a copy in ``build/eco``.

* The base stages run at 12 threads, as the release run did, and the ECO stage
  compares the rebuilt final DEF and netlist with the release run's SHA-1
  (``eco/start.sha1``) before it patches.
* A full synthesis of the patched RTL restructures about 22,000 cells against
  the release's (ABC maps the whole netlist anew, and picks other threshold
  voltages and gate forms for unchanged logic), so its cones cannot be copied
  without replacing the critical stage-3 logic. The change is therefore stated
  against the released netlist in ``eco/otx_eco_cone.sv``: each changed
  register takes its released next state and the new term, and each new
  register its own logic. That module is synthesized alone with the flow's
  settings, and ``eco/cone.map`` ties its ports to the released nets (register
  outputs, released next states, the header macro pin and the top ports).
* ``flow/eco_patch.tcl`` adds its cells with the prefix ``eco13_``, near the
  pins that they join, with every other cell locked. Each new flop joins the
  leaf of the nearest flop under the same clock gate, at most four to a leaf,
  because 36 of them on the one leaf that the map names tripled its load (16
  to 52 sinks, 28 ps later at SS with placement wiring). The new flops become
  scan flops in the chain of the nearest flop on their leaf.
* The patched database is routed, and the release's own two repair passes
  follow (slew, setup to 20 ps, hold with the protected nets, shift-mode hold),
  each with its route, because one route and extraction moved worst paths by
  up to 17.4 ps in run 30a.
* ``signoff/otx_eco.toml`` includes the same limits and compares the final
  netlist with the patched RTL's synthesis (equiv). Its ``[frozen]`` table
  keeps ports, pins, pin order, outline, placement, clock tree and logic,
  with the cone's cells, the rewritten registers and the flops after a new
  scan flop excepted. Netlist and base layers are left out, because the
  change adds cells.
