OTX interface
=============

The block ``otx`` takes orders on two request ports, checks each one against its
tables, and sends it as an Ethernet/IPv4/TCP frame on the XLGMII transmit port of
the same number. A copied order is also sent on the other port, to the backup
session named by the primary session's header. Software loads the tables and the
port configuration over APB, and a fill port updates positions from execution
reports.

This note gives what is seen at the ports and registers. Internal structure is in
the plan.

Ports
-----

All outputs are driven by registers. Every input that a clock samples is sampled
on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_fast``
     - in
     -
     - 1.25 GHz from the chip PLL
   * - ``div_rst_n``
     - in
     - async
     - divider and core reset, low at power-up and until the PLL is locked
   * - ``rst_n``
     - in
     - async
     - core reset (fast, line and host domains, configuration registers)
   * - ``req0_valid``, ``req1_valid``
     - in
     - host
     - request valid
   * - ``req0_ready``, ``req1_ready``
     - out
     - host
     - request ready, registered
   * - ``req0_data[255:0]``, ``req1_data[255:0]``
     - in
     - host
     - order, see `Request word`_
   * - ``phase_req``
     - out
     - fast
     - high in the ``clk_fast`` cycle that starts at each ``clk_host`` edge
   * - ``fill_valid``
     - in
     - host
     - fill valid
   * - ``fill_ready``
     - out
     - host
     - fill ready, registered
   * - ``fill_data[127:0]``
     - in
     - host
     - fill, see `Fill word`_
   * - ``phase_fill``
     - out
     - fast
     - as ``phase_req``, placed on the south edge
   * - ``xlgmii0_txd[63:0]``, ``xlgmii1_txd[63:0]``
     - out
     - line
     - XLGMII transmit data, lane 0 in bits 7:0
   * - ``xlgmii0_txc[7:0]``, ``xlgmii1_txc[7:0]``
     - out
     - line
     - XLGMII transmit control, bit ``i`` for lane ``i``
   * - ``phase_tx``
     - out
     - fast
     - high in the ``clk_fast`` cycle that starts at each ``clk_line`` edge
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk_fast``
   * - ``presetn``
     - in
     - async
     - APB slave reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - read data, ready, error
   * - ``test_mode``
     - in
     - static
     - low in functional operation; high bypasses the dividers and reset
       synchronisers
   * - ``scan_en``
     - in
     - static
     - scan shift enable, low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - scan chains

Clocks
------

``clk_line`` (625 MHz) and ``clk_host`` (312.5 MHz) are made on the block from
``clk_fast`` by gating, so their rising edges fall on ``clk_fast`` rising edges. A
``clk_fast`` cycle is in phase 0 to 3, counted from the cycle that starts at a
``clk_host`` edge. ``clk_line`` edges start phases 0 and 2. Neighbours on these
clocks take the phase from ``phase_req``, ``phase_fill`` and ``phase_tx``, which
are high in phase 0 (``phase_req``, ``phase_fill``) and in phases 0 and 2
(``phase_tx``).

Request word
------------

A request is transferred at a ``clk_host`` edge with ``reqN_valid`` and
``reqN_ready`` both high. That edge is the request's registration edge, called H
below. ``reqN_ready`` never depends on ``reqN_valid`` in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 7:0
     - session
     - row of the sequence, header, token, limits and position tables
   * - 8
     - copy
     - send a backup frame on the other port
   * - 9
     - side
     - 0 buy, 1 sell
   * - 11:10
     - order type
     - FIX OrdType ``'1'`` + value
   * - 13:12
     - time in force
     - FIX TimeInForce ``'0'`` + value
   * - 15:14
     - attributes
     - sent in the binary flags byte only
   * - 31:16
     - instrument
     - bits 9:8 select the instrument bank, bits 7:0 its row; bits 15:10 must be 0
   * - 63:32
     - price
     - unsigned, in ticks
   * - 95:64
     - quantity
     - unsigned
   * - 159:96
     - client order identifier
     -
   * - 255:160
     - user data
     - sent in binary frames only

Fill word
---------

A fill is transferred at a ``clk_host`` edge with ``fill_valid`` and
``fill_ready`` both high. It adds ``delta`` to the position row, modulo 2^64.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - use
   * - 63:0
     - delta
     - signed, added to the position
   * - 71:64
     - row
     - position row
   * - 127:72
     - reserved
     - not read

Tables
------

Each table row is loaded, read and changed over APB through the staging register
(`Registers`_). Bit 0 of a row is bit 0 of staging word 0. Multi-byte fields are
sent big-endian, so bit 31 of a 32-bit field is the first bit of its first byte on
the wire.

Sequence table, 256 x 64, a row per session:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - 31:0
     - TCP sequence
     - sent in the TCP header; adds the payload length after a passed order
   * - 63:32
     - message sequence
     - binary sequence or FIX MsgSeqNum; adds 1 after a passed order

Header table, 256 x 128, a row per session:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - 31:0
     - destination IPv4
     -
   * - 47:32
     - TCP source port
     -
   * - 63:48
     - TCP destination port
     -
   * - 95:64
     - acknowledgement number
     -
   * - 111:96
     - window
     -
   * - 119:112
     - backup session
     - session of the backup frame of a copied order
   * - 120
     - enable
     - an order of a session with enable 0 fails
   * - 121
     - format
     - 0 binary frame, 1 FIX frame
   * - 122
     - reduce only
     - from release 1.3, while ``CHECKS.reduce_only`` is 1: an order passes
       only if it moves the position towards 0 without crossing it
       (`Checks`_). Stored, not used before release 1.3, and while
       ``CHECKS.reduce_only`` is 0
   * - 127:123
     - reserved
     - stored, not used

Token table, 256 x 32, a row per session:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - 15:0
     - tokens
     - orders that may pass before a refill
   * - 31:16
     - stamp
     - tick count of the last refill

Limits table, 256 x 128, a row per session:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - 31:0
     - maximum quantity
     -
   * - 71:32
     - maximum notional
     - price times quantity
   * - 103:72
     - position limit
     - bound on the absolute position after the order
   * - 111:104
     - rate
     - tokens added per tick
   * - 127:112
     - burst
     - most tokens a refill leaves

Position table, 256 x 64: a signed position in each row, changed by fills and
APB only.

Instrument table, 1,024 x 128 in four banks of 256 rows:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - use
   * - 31:0
     - reference price
     -
   * - 63:32
     - collar band
     -
   * - 95:64
     - maximum quantity
     - per order in this instrument
   * - 96
     - tradable
     - an order in an instrument with tradable 0 fails
   * - 127:97
     - reserved
     - stored, not used

Checks
------

Every request is checked once, at its read slot, against the session's rows and
the instrument's row, with the position and tokens as left by every earlier
operation (`Order of operations`_). The order passes when all of these hold, with
``q`` the quantity and ``p`` the price:

#. the session's header enable is 1;
#. instrument bits 15:10 are 0, and the instrument is tradable;
#. 1 <= ``q`` <= maximum quantity of the limits row, and ``q`` <= maximum
   quantity of the instrument row;
#. ``p * q`` <= maximum notional, with the product taken to 64 bits unsigned;
#. reference - band <= ``p`` <= reference + band, in 34-bit signed arithmetic
   (no wrap);
#. -limit <= position + ``q`` (buy) or position - ``q`` (sell) <= limit, in
   66-bit signed arithmetic;
#. tokens >= 1;
#. from release 1.3, while ``CHECKS.reduce_only`` is 1 and the session's header
   bit 122 is 1: position + ``q`` <= 0 (buy) or position - ``q`` >= 0 (sell), in
   the 66-bit signed arithmetic and with the position of check 6.

A passed order takes one token and advances its session's sequence row. A failed
order changes no row and is still sent, with its FCS inverted, so the far end
discards it. Its frame carries the same sequence numbers that the next passed
order of the session will carry.

Check 8 bounds each order alone. Orders do not move positions, fills do, so two
reduce-only orders that both pass can together take the position across 0. With
``q`` >= 1, a buy of a session whose position is 0 or more fails it, and so does
a sell with a position of 0 or less. A copied order is checked against its own
session ``s`` only, so ``s``'s bit 122 decides both frames. While
``CHECKS.reduce_only`` is 0, bit 122 has no effect, so rows written before
release 1.3 may hold any value there. Software rewrites every header row with
the bit it wants before it sets ``CHECKS.reduce_only``.

Token refill
~~~~~~~~~~~~

A 16-bit tick count advances once every ``TOKEN_TICK + 1`` host cycles, and a
new TOKEN_TICK takes effect within that many host cycles of its write. When an
operation takes a token row from the memory, it first refills it: tokens become
min(burst, tokens + elapsed * rate), with elapsed = (tick - stamp) modulo 2^16,
and the stamp becomes the tick. A row that an earlier operation still in the
pipeline has changed is taken as that operation left it, without a refill, so no
tick is counted twice. A sweep refreshes one row in a free read slot each tick,
in row order, so that every row is refilled at least every 256 ticks while free
slots exist, and no idle time wraps the stamp. With rate 0 the count only falls,
and a refill clips it to burst.

Elapsed time is counted in whole ticks, and a tick adds ``rate`` whole tokens.
A refill within the tick of the last one therefore adds nothing and leaves the
stamp as it was, so no fraction of a token is lost however often a row is taken.
The slowest rate is one token per tick, and TOKEN_TICK is set for the slowest
session.

Copies
~~~~~~

A request with copy set is checked once, against its own session ``s``. The
backup session ``b`` is bits 119:112 of ``s``'s header row. Two frames are sent:
the primary, for ``s`` on the request's port, and the backup, for ``b`` on the
other port. Each frame takes its addresses, ports, acknowledgement number, window
and format from its own session's header row, its sequence numbers from its own
session's sequence row, and its MAC addresses, source IPv4 and CompIDs from the
configuration of the port that sends it. Both frames have the primary's verdict.
When the order passes, both sessions' sequence rows advance. Only ``s`` loses a
token.

The copying port's ready is low in the host cycle after the copy's registration
edge.

Frames
------

Each frame is sent as one 64-bit XLGMII word per ``clk_line`` cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - word
     - ``txc``
     - ``txd``
   * - 0
     - 0x01
     - Start (0xFB) in lane 0, six 0x55, SFD 0xD5 in lane 7
   * - 1 to N
     - 0x00
     - frame bytes 0 to 8N-1, byte 8(k-1) in lane 0 of word k
   * - N+1
     - 0xFF
     - Terminate (0xFD) in lane 0, Idle (0x07) in lanes 1 to 7
   * - N+2
     - 0xFF
     - Idle in every lane

N is 16 for a binary frame (128 bytes) and 25 for a FIX frame (200 bytes), so a
port sends one binary frame every 19 line cycles and one FIX frame every 28 at
most. Between frames every lane is Idle (``txc`` 0xFF, ``txd`` 0x07 in each lane).

Frame bytes, with offsets from the first byte of the destination address:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - bytes
     - field
     - value
   * - 0-5
     - destination MAC
     - port's DST_MAC
   * - 6-11
     - source MAC
     - port's SRC_MAC
   * - 12-13
     - EtherType
     - 0x0800
   * - 14-15
     - version, IHL, DSCP
     - 0x4500
   * - 16-17
     - total length
     - 110 binary, 182 FIX
   * - 18-21
     - identification, flags, offset
     - 0x0000, 0x4000 (don't fragment)
   * - 22-23
     - TTL, protocol
     - 0x40, 0x06
   * - 24-25
     - header checksum
     - RFC 1071 over bytes 14-33
   * - 26-29
     - source IPv4
     - port's SRC_IP
   * - 30-33
     - destination IPv4
     - header row
   * - 34-37
     - source and destination port
     - header row
   * - 38-41
     - sequence number
     - sequence row, TCP sequence
   * - 42-45
     - acknowledgement number
     - header row
   * - 46-47
     - data offset, flags
     - 0x50, 0x18 (PSH, ACK)
   * - 48-49
     - window
     - header row
   * - 50-51
     - TCP checksum
     - RFC 1071 over the pseudo-header, TCP header and payload
   * - 52-53
     - urgent pointer
     - 0x0000
   * - 54-123 or 54-195
     - payload
     - binary (70 bytes) or FIX (142 bytes)
   * - last 4
     - FCS
     - CRC-32 of bytes 0 to the end of the payload, sent least significant byte
       first; every bit inverted when the order failed

Each checksum is the ones' complement of the ones' complement sum of its 16-bit
words (RFC 1071), so it is never 0xFFFF. The pseudo-header is the source and
destination IPv4, 0x0006 and the TCP length (90 binary, 162 FIX). The hardware
patches template sums incrementally (RFC 1624), and the result must equal the
full sum.

Binary payload
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - bytes
     - field
     - value
   * - 0-1
     - message length
     - 70
   * - 2
     - message type
     - 0x4F
   * - 3
     - flags
     - request bits 15:8
   * - 4-7
     - message sequence
     - sequence row
   * - 8-9
     - instrument
     - request bits 31:16
   * - 10-13
     - price
     - request bits 63:32
   * - 14-17
     - quantity
     - request bits 95:64
   * - 18-25
     - client order identifier
     - request bits 159:96
   * - 26-37
     - user data
     - request bits 255:160
   * - 38
     - session
     - the frame's session (``b`` for a backup frame)
   * - 39
     - primary session
     - request bits 7:0
   * - 40-47
     - sender identifier
     - port's SENDER_ID
   * - 48-69
     - reserved
     - 0

FIX payload
~~~~~~~~~~~

The FIX message is of fixed width, 142 bytes, with SOH (0x01) after each field:

.. code-block:: text

   8=FIX.4.4|9=119|35=D|34=NNNNNNNNNN|49=SSSSSSSS|56=TTTTTTTT|
   11=HHHHHHHHHHHHHHHH|48=IIII|22=8|54=D|38=QQQQQQQQQQ|40=O|
   44=PPPPPPPPPP|59=F|10=CCC|

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - tag
     - field
     - value
   * - 34
     - MsgSeqNum
     - message sequence, 10 decimal digits with leading zeros
   * - 49, 56
     - SenderCompID, TargetCompID
     - port's SENDER_ID and TARGET_ID, 8 characters each
   * - 11
     - ClOrdID
     - client order identifier, 16 upper-case hexadecimal digits
   * - 48
     - SecurityID
     - instrument, 4 upper-case hexadecimal digits (IDSource 22=8)
   * - 54
     - Side
     - ``'1'`` buy, ``'2'`` sell
   * - 38, 44
     - OrderQty, Price
     - 10 decimal digits with leading zeros
   * - 40, 59
     - OrdType, TimeInForce
     - ``'1'`` + order type, ``'0'`` + time in force
   * - 10
     - CheckSum
     - sum of the bytes from ``8=`` to the SOH before ``10=``, modulo 256, three
       decimal digits

A passed order adds the payload length (70 or 142) to the TCP sequence of each
session that it sends a frame for.

Order of operations
-------------------

Each table operation (a request, the backup half of a copy, a sweep step, an APB
access to the sequence or token table) takes one read slot. Port 0 owns the slot
in phase 1 of each host cycle and port 1 the slot in phase 3. A request
registered at H is read in the host cycle that H starts, and a copy's backup
operation in the copying port's slot of the next host cycle. Operations take
effect in the order of their read slots, exactly as if each finished before the
next began, and each port sends its frames in that order.

An APB access to the sequence or token table and a sweep step read in a slot
that its port leaves empty, and the APB access goes first when both wait. When
the ports keep every slot busy, the block empties one by holding one port's
ready low for a host cycle, so that port's slot in the next host cycle carries
no request. It does this for an APB access that has found no empty slot in a
whole host cycle and for a sweep step still waiting at the next tick, on the
two ports in turn and at most once every three host cycles. The emptied slot
can still carry the backup operation of a copy registered just before the
ready fell, and the same port's slot in the next host cycle is then empty,
because the copying port's ready stays low. Only one APB table access can wait
at a time, and the next one reaches the core more than six host cycles after
it. Under any request traffic the waits are therefore bounded:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - operation
     - latest read slot, after the first empty slot that it could have taken
   * - APB access to the sequence or token table
     - 4.5 host cycles (18 ``clk_fast`` cycles)
   * - sweep step
     - ``TOKEN_TICK`` + 7.5 host cycles

The APB access's worst case is a hold decided in the host cycle after it
arrives, whose slot goes to a backup operation. A sweep step waits up to
``TOKEN_TICK`` + 1 host cycles before it takes a slot this way, and can lose
the first emptied slot to an APB access.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - one session on both ports, registered at one edge
     - port 0's order first
   * - one session, port 1 at H and port 0 at the next host edge
     - port 1's order first
   * - copy of ``s`` on port ``p`` at H, order of ``b`` on the other port at H
     - the order of ``b`` first, then the backup frame
   * - copy of ``s`` on port 0 at H, order of ``b`` on port 1 at the next edge
     - the backup frame first
   * - copy of ``s`` on port 1 at H, order of ``b`` on port 0 at the next edge
     - the order of ``b`` first
   * - APB write of a sequence or token row, orders of that session
     - the order is free; the write takes effect whole between two operations,
       and words outside its mask keep what traffic left in them
   * - APB write of a header, limits or instrument row, orders that read it
     - the order is free; an order sees the whole old row or the whole new one
   * - APB write of CHECKS, orders in the pipeline (release 1.3)
     - the order is free; each order is checked with the old or the new value
   * - fill and an order of the position row, registered at one edge
     - port 1's order sees the fill, port 0's does not
   * - fill registered before an order's edge
     - the order sees it
   * - APB access to a position row, fills of that row
     - in the order of their fill slots; the APB access takes the fill slot of
       a host cycle in which ``fill_ready`` is low
   * - APB access to a position row, orders of that row
     - as a fill registered at the host edge that ends its host cycle with
       ``fill_ready`` low
   * - two fills of one row on consecutive host edges
     - both are added

Latency and rate
----------------

* A request registered at H on an idle port with an empty queue has its Start
  word at the port's XLGMII output register by the third ``clk_line`` edge after
  H. This bound is for the frame on the request's own port. On a busy port
  each Start word comes by its bound above or at the ``clk_line`` edge after the
  previous frame's Idle word, whichever is later.
* The backup frame of a copy registered at H, on an idle port with an empty
  queue, has its Start word at the output register at the fourth ``clk_line``
  edge after H for a copy on port 0 and at the sixth for a copy on port 1. Its
  operation reads a host cycle after the primary's, and the frame must follow
  every frame of that port whose operation read before it.
* The verdict of a request registered at H is made by fast cycle H+8.
* Each queue holds at most ``QUEUE_DEPTH`` frames, frames of its own port and
  backup frames of the other port's copies in any mix. A frame is counted in the
  queue of the port that sends it, from its registration edge (the copy's, for
  a backup frame) up to and including the first ``clk_line`` edge after its
  Start word.
* ``reqN_ready`` is low in the host cycle that starts at host edge E when, with
  the requests transferred at E and their backup frames counted, port N's own
  queue has ``QUEUE_DEPTH`` - 1 frames counted or the other queue has
  ``QUEUE_DEPTH``. It is also low in the host cycle after a copy, in a host
  cycle before one whose slot APB or the sweep takes, while
  ``PORT_CTRL.enable`` is 0, and in reset (`Resets`_). Otherwise it is high.
  Only a backup frame fills the last entry of a queue, so a ready waits for the
  other queue only while a backup frame of its own port is counted there, and
  then only until the next frame of the other queue is no longer counted.
  Backup frames have no share limit: while the other port copies at its full
  rate, this port's ready can stay low as long as that lasts.
* ``fill_ready`` is low in reset, until 8 ``clk_fast`` cycles after the core
  leaves reset, and in one host cycle for each APB position access, and high
  otherwise.
* Without copies, each port sends one binary frame every 19 line cycles while it
  has requests, whatever the queue depth and whatever the other port sends.

Registers
---------

APB3, 32-bit, at byte addresses. An access to an undefined address, a table
command with an undefined table or a row beyond its table, and a table or core
register access that a core reset refuses (`Resets`_) complete with
``apb_pslverr`` high and change nothing, except that a table write cut by the
reset may have been done. A read then returns 0. Core registers and table
commands hold ``apb_pready`` low until the core has done the access.
``apb_pready`` is high only in the last cycle of an access phase, and
``apb_pslverr`` and ``apb_prdata`` are 0 in every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - address
     - name
     - access
     - contents
   * - 0x000
     - STAGE0
     - RW
     - staging word 0, row bits 31:0
   * - 0x004
     - STAGE1
     - RW
     - row bits 63:32
   * - 0x008
     - STAGE2
     - RW
     - row bits 95:64
   * - 0x00C
     - STAGE3
     - RW
     - row bits 127:96
   * - 0x010
     - TABLE_CMD
     - RW
     - a write runs one table access: bits 9:0 row, 14:12 table (0 sequence,
       1 header, 2 token, 3 limits, 4 position, 5 instrument), 16 write, 23:20
       word mask. A read returns the last command written, and after a command
       that completed with ``apb_pslverr``, that command or the one before it.
   * - 0x014
     - STATUS
     - R
     - bit 0: core registers and tables accept accesses. A write is ignored
       and completes without ``apb_pslverr``.
   * - 0x018
     - TOKEN_TICK
     - RW, core
     - bits 15:0: host cycles per tick, minus one
   * - 0x028
     - CHECKS
     - RW, core
     - bit 0 ``reduce_only``: check 8 applies (`Checks`_). From release 1.3;
       before it, the address completes with ``apb_pslverr``
   * - 0x100 + 0x40p
     - PORT_CTRL
     - RW, core
     - bit 0: enable request port ``p``
   * - 0x104 + 0x40p
     - DST_MAC_HI
     - RW, core
     - bits 15:0: destination MAC bytes 0-1 (byte 0 in bits 15:8)
   * - 0x108 + 0x40p
     - DST_MAC_LO
     - RW, core
     - destination MAC bytes 2-5 (byte 2 in bits 31:24)
   * - 0x10C + 0x40p
     - SRC_MAC_HI
     - RW, core
     - as DST_MAC_HI
   * - 0x110 + 0x40p
     - SRC_MAC_LO
     - RW, core
     - as DST_MAC_LO
   * - 0x114 + 0x40p
     - SRC_IP
     - RW, core
     - source IPv4
   * - 0x118 + 0x40p
     - SENDER_ID_HI
     - RW, core
     - SenderCompID characters 0-3 (character 0 in bits 31:24)
   * - 0x11C + 0x40p
     - SENDER_ID_LO
     - RW, core
     - characters 4-7
   * - 0x120 + 0x40p
     - TARGET_ID_HI
     - RW, core
     - TargetCompID characters 0-3
   * - 0x124 + 0x40p
     - TARGET_ID_LO
     - RW, core
     - characters 4-7

Bits that a register does not name are ignored on write and read as 0.

Core registers reset to 0 with ``rst_n``. The staging register and TABLE_CMD
reset to 0 with ``presetn``. A table read fills STAGE0 to STAGE3 with the row, 0 above its width.
A table write takes the row from the staging register. For the sequence, token
and position tables only the 32-bit words whose mask bit is set are written, and
the others keep their current value. Header, limits and instrument rows are
written whole. An encoder reads its port's configuration once per frame, at the
Start word, so a write during a frame changes only later frames.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``div_rst_n``
     - holds the phase counter and the whole core in reset. It is released
       after the PLL has locked, and the counter then starts at phase 0 on a
       fixed ``clk_fast`` edge. A later pulse acts as given below. The table
       contents are undefined after power-up.
   * - ``rst_n``
     - resets the fast, line and host domains and the core registers, with the
       divider and ``phase_*`` running. Table rows are kept, except that a row
       that an operation in flight at the assertion was to write may hold its old
       or its new value, so software reloads the sequence, token and position
       rows of active sessions.
   * - ``presetn``
     - resets the APB slave, the staging register and TABLE_CMD. Tables, core
       registers and traffic are not touched. A table or core register access
       in progress when ``presetn`` falls is either carried out whole, with the
       command, mask and staging data that it started with, or not at all, and
       its answer is lost. Until the core has finished such an access the slave
       stays in reset after ``presetn`` rises, and the next access waits with
       ``apb_pready`` low.

``rst_n`` must be low for at least 16 ``clk_fast`` cycles. Within 6
``clk_fast`` cycles of its assertion both readies and ``fill_ready`` fall, at
one ``clk_host`` edge, and the core stops at that same edge: no memory is
accessed after it, and the core reset is asserted at the next ``clk_fast``
edge. A request or fill transferred at that edge or before it is taken by the
running core. These bounds hold when the pin meets the setup time of the first
synchroniser stage, and are one cycle longer otherwise. Queued frames, and requests and fills still in the pipeline, are
lost. A frame can still start before the core stops. A frame that is being sent
when it stops is cut: the word at the ``clk_line`` edge after the readies' edge
is Error (``txc`` 0xFF, 0xFE in every lane), then Idle, and earlier words are
sent as usual. After ``rst_n`` rises the core leaves reset at
a phase-0 edge P, within 4 host cycles, and ``fill_ready`` rises at P + 8. The
request readies then rise once ``PORT_CTRL.enable`` is written.

An APB access to a core register or table that the core has not taken when
it stops completes with ``apb_pslverr``, and so does every such access until
STATUS bit 0 reads 1, within 200 ns after the core leaves reset. A table write
that the reset cuts may have been done even when it completes with
``apb_pslverr``. An access that completes without ``apb_pslverr`` has been done.

A ``div_rst_n`` pulse after power-up acts as an ``rst_n`` pulse, and table rows
are kept in the same way. The readies, ``fill_ready`` and the core fall and stop
as for ``rst_n``, and the ``phase_*`` outputs are low within 3 ``clk_fast``
cycles of the fall. Until phase 0 starts again the XLGMII outputs change only at
the ``clk_line`` edges that ``phase_tx`` marked before the fall, where a frame
being sent when the core stops ends with its Terminate word or an Error word as
above, then Idle.
Phase 0 starts at the second ``clk_fast`` edge after the first edge that samples
``div_rst_n`` high. With ``rst_n`` high the core leaves reset at that edge and
``fill_ready`` rises 8 ``clk_fast`` cycles later. ``div_rst_n`` must be low for
at least 16 ``clk_fast`` cycles, as ``rst_n``.

A request, fill or APB access in the first cycle in which its ready is high, or
its first cycle after ``presetn`` rises, is handled as any other.
