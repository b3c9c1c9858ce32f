Clock tree trials
=================

We started the tree on the placed database of commit ``39dfe52`` (``QUEUE_DEPTH``
3, 56,041 cells). Both trials take the nine memory clock pins off before the
tree and estimate clock wires on M5 (``set_wire_rc -clock -layer M5``). Figures
are ``report_clock_latency`` at SS with placement parasitics, from the
``clk_fast`` pin.

Stock builder
-------------

The builder found the 16 clock gates on ``clk_fast`` and treated them as macro
sinks, on a tree of their own padded with delay buffers::

    [INFO CTS-0011]  Clock net "clk_fast" for macros has 16 sinks.
    [INFO CTS-0011]  Clock net "clk_fast_regs" for registers has 1583 sinks.
    [INFO CTS-0037] Total number of delay buffers: 61

The divider gates' clock pins sat at the end of that macro tree, 641 ps from the
pin, so everything behind them arrived far later than the ``clk_fast``
registers. The first repair in ``flow/clock_finish.tcl`` found 436 setup
failures (WNS -600 ps at ``scan_out[13]``, whose budget counts from the
``clk_fast`` registers' mean) and hold failures on 13,509 endpoints (WNS
-706 ps, ``clk_fast`` into the queues), and we stopped it.

Scripted trunk and root
-----------------------

``flow/clock_prepare.tcl`` now puts a buffer at the ``clk_fast`` pin and a
repeater halfway to a root at the centre of the registers' clock pins
((74.9, 79.6) um, in channel CD), moves both divider gates there, and gives the
``clk_fast`` registers a root buffer on the same net. The builder gets the root
nets and the 36 gated nets with ``-clk_nets``, so it leaves the trunk alone.

.. list-table::
   :header-rows: 1

   * - clock, at registers
     - stock builder (ps)
     - scripted root (ps)
     - target (ps)
   * - ``clk_fast``
     - 280 to 384
     - 139 to 514
     - 350 at most
   * - ``clk_line``
     - 921 to 1,749
     - 314 to 640
     - 420 at most
   * - ``clk_host``
     - 833 to 1,538
     - 293 to 528
     - 420 at most
   * - ``pclk``
     - 153 to 181
     - 153 to 183
     -
   * - divider gate clock pins
     - 341 to 687
     - 72 to 147
     -

The scripted root brought the divided clocks back by about 600 ps, but the
builder does not balance gated branches against ungated ones when it is given
the nets: a register behind one of the 34 functional clock gates gets the root
tree, the gate and a tree of its own. The skew is 375 ps in ``clk_fast`` and
326 ps in ``clk_line``, over four times the 80 ps target, and the obsolete
``-balance_levels`` changed nothing.

A third trial gave the gates of each root net a buffer and a short tree of their
own at the root, to reach them earlier by about the depth of their branch. The
skew rose to 478 ps in ``clk_fast`` (143 to 622 ps) and 418 ps in ``clk_line``,
and the builder reported 34 clock nets where it had found 38, so we kept the
second trial's script.

Not done
--------

* Balancing the gated branches: either delay cells at the ungated sinks or the
  functional gates moved toward the root with their own short trunks.
* Hanging the memory clock pins on leaves tuned to their launching registers.
  The first version takes the nearest ungated ``clk_fast`` leaf, up to 72 um
  away.
* Timing repair after the tree, post-tree slack and the hold cell count, and our
  own skew check at crossing pairs.
