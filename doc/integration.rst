OTX integration
===============

OTX is one flat ASAP7 block, placed four times on the chip, once per pair of
order-entry ports. It needs ``clk_fast`` from the chip PLL, three resets and an
APB bus, and it gives its neighbours the phase of the two clocks that it divides
on the block. These notes say what the top level and the neighbours must do for
the block to work as OTX interface specifies. The block's own structure and
derivations are in OTX plan.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - edge
     - neighbour
     - signals
   * - west
     - strategy logic
     - ``req0_*`` (north half), ``req1_*`` (south half), ``phase_req``
   * - east
     - the two 40GbE MAC/PCS, abutting
     - ``xlgmii0_*`` (north), ``xlgmii1_*`` (south), and at mid-height
       ``clk_fast``, ``rst_n``, ``div_rst_n``, ``phase_tx``
   * - south
     - receive engine, across the die, and the APB bus
     - ``fill_*``, ``phase_fill``, ``apb_*``, ``pclk``, ``presetn``
   * - north
     - test controller
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``

Pin counts and layers are given in OTX plan, Pins. Each neighbour should sit on
the edge that carries its signals, since the port budgets below leave no room for
a bus that wraps around the block.

Phase outputs
-------------

The request and fill ports run on ``clk_host`` and the XLGMII ports on
``clk_line``, both made inside the block by gating ``clk_fast``. A neighbour does
not receive these clocks. It makes its own from ``clk_fast`` and takes their
phase from the phase output on its edge.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - output
     - edge
     - high in
     - the neighbour's rule
   * - ``phase_req``
     - west
     - phase 0
     - an edge that takes it high is one fast cycle after a ``clk_host`` edge
   * - ``phase_fill``
     - south
     - phase 0
     - as ``phase_req``
   * - ``phase_tx``
     - east
     - phases 0 and 2
     - an edge that takes it low is a ``clk_line`` edge

Each is a ``clk_fast`` register placed at its pin, so a neighbour samples it with
``clk_fast`` in a register at its own pin. A neighbour on a divided clock must:

* run its own phase counter on ``clk_fast`` and open its clock gate (or clock
  enable) on the same phases as the block, so that its edges fall on the block's,
* align that counter to the phase output once after ``div_rst_n`` is released,
  and then only compare it, flagging any mismatch,
* treat a path between its divided clock and the block's as a single-cycle path
  of the faster clock, with no multicycle exception.

While ``div_rst_n`` is low the block's counter rests in phase 3. All three phase
outputs are then low and the divider gates are open, so the block's divided
domains run at the ``clk_fast`` rate. The phase outputs are valid from the first
phase 0 after release and stay valid through ``rst_n``.

Clocks and resets
-----------------

``clk_fast`` enters on the east edge at mid-height, next to the block's clock
root. The top must meet these conditions:

* The setup uncertainty in the block's SDC must cover the PLL's jitter and the
  top's own distribution. The hold uncertainty covers only the hold margin.
* The divided clocks are high for the ``clk_fast`` high phase, so any duty-cycle
  distortion of ``clk_fast`` reaches all three domains. The SDC assumes 50%.
* The block's insertion delay, from the ``clk_fast`` pin to its registers, is
  given in its Liberty view. The top must balance its tree so that the
  neighbours' registers and the block's see their mean clock arrival at the same
  time, because every port budget counts from that mean.
* ``pclk`` runs at 100 MHz and may have any phase or frequency relation to
  ``clk_fast``.

The resets are asynchronous at the pins and synchronised in the block.

* ``div_rst_n`` is low from power-up until the PLL has locked, with ``clk_fast``
  running for at least the minimum ``rst_n`` width, and is then released once. It
  must never be asserted in operation, because it restarts the phase counter and
  every neighbour would have to align again.
* ``rst_n`` may be asserted at any time, for at least the width in OTX
  interface, Resets. A transfer made before the readies fall is lost, as that
  section says. Software must reload the sequence, token and position rows
  of active sessions afterwards, and write ``PORT_CTRL.enable`` again.
* ``presetn`` must be low for at least two ``pclk`` edges.

In scan mode ``test_mode`` is high, both divider gates are open, and the resets
follow the pins without the synchronisers.

M7 band
-------

The top runs its market-data bus over the block on M7. The block leaves it the
vertical band of OTX plan, M7 band and power grid, over the full height of the
block. The exact edges are in the LEF view.

Inside the band the block has an M7 routing blockage and no M7 wire of its own,
signal or supply. It still routes on M6 and below under the band (the request
buses cross there), so the top must not drop vias below M7 inside the band. The
block uses no layer above M7.

Port budgets
------------

Each budget below is the outside share of the period, counted from the mean clock
arrival at the registers on both sides. The neighbour must meet it for setup with
its own wire, and its clock-to-output or setup time. Every minimum delay is
zero, so the neighbour must meet its hold with no help from the block.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 42

   * - ports
     - clock
     - outside (ns)
     - neighbour's part
   * - ``reqN_valid``, ``reqN_data``
     - host
     - 1.45
     - launch and wire to the west pins
   * - ``reqN_ready``
     - host
     - 1.45
     - wire and setup, with no logic between ready and the next valid
   * - ``fill_valid``, ``fill_data``
     - host
     - 1.75
     - launch and the route across the die
   * - ``fill_ready``
     - host
     - 1.75
     - route and setup
   * - ``xlgmiiN_txd``, ``xlgmiiN_txc``
     - line
     - 0.72
     - abutting MAC/PCS input register
   * - ``apb_*``
     - ``pclk``
     - 4.5
     - in and out
   * - ``phase_*``
     - fast
     - 0.4
     - a register at the neighbour's pin
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - fast
     - 0.4
     - test controller

The two request budgets leave the neighbour no time for logic between them
(OTX plan, Ports), so ``reqN_valid`` must come from a register and never from
``reqN_ready`` in the same cycle.

Scan
----

Each scan chain of OTX plan, Scan, runs from ``scan_in[i]`` to ``scan_out[i]``
on the north edge. Shift runs at 100 MHz on
``clk_fast`` and ``pclk`` with ``test_mode`` and ``scan_en`` high. In functional
operation both must be held low. The chain lengths come from the scan insertion
of the first full flow run.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - mode
     - pins
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk_fast`` 0.8 ns with ``clk_line`` and ``clk_host`` divided, ``pclk``
       10 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk_fast`` and ``pclk`` 10 ns, divided clocks equal to ``clk_fast``

Power
-----

The block's share of the static IR drop is the limit of OTX plan, IR drop,
measured from its M7 supply pins, which stand on both sides of the band. The
drops of the levels add, so the top's grid must deliver the supply at those pins
within the chip's budget less the block's share. The block's total power, and so the
current that the top must carry to its pins, will come from the power check of
the first full flow run.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the routed layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - outline, pins, the M7 band as a blockage, obstructions on M1 to M7
   * - Liberty
     - a timing abstract for each corner (SS, TT, FF), with the clock insertion
       delay as the latency of ``clk_fast``
   * - netlist
     - the final netlist with scan chains
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - one file per mode (``func``, ``shift``), the same files that the block is
       signed off with
   * - routed database
     - the OpenROAD database of the final layout

``make views`` is the target that builds every view from a clean checkout
through the flow, and ``make gds`` builds only the layout and its GDS. The flow
runs through placement so far, so neither target exists yet, and no view has
been handed off. The views are not committed. The Liberty abstracts rest on the
SRAMs' typical-only Liberty, so their timing is an estimate at SS and FF.
