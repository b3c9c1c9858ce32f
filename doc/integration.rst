OTX integration
===============

OTX is one flat ASAP7 block, placed four times on the chip, once per pair of
order-entry ports. It takes ``clk_fast`` from the chip PLL, three resets and an
APB bus, and it gives its neighbours the phase of the two clocks that it divides
on the block. These notes give what the top level and the neighbours must do for
the block to work as OTX interface specifies, and where the hand-off views are.
The block's own structure and derivations are in OTX plan.

Run 35 built one fresh clone of commit ``6dc9242`` with ``make signoff
NUM_CORES=12``. Its RTL differs from release 1.2 (``0753557``, run 33) at the
entry into a core reset only: the core now stops at the ``clk_host`` edge that
loads the readies low, and an APB table access answers only once its memory
has taken it (OTX interface, Resets). Later commits change the bench, tests,
model and documents, never the RTL or the flow. The figures below come from
run 35's final database and from the views that ``make views`` wrote from it.
The project's own routed layout check fails on clock wire layers alone, with
8 shapes (1.0 um) below M5 on the clock nets above the leaves, down from 13
(6.0 um) in run 33. The block is therefore not signed off, and a layout that
closes that class can still move the timing figures.

In run 35 slew and capacitance are met at SS, TT and FF in both modes, with a
worst slew of 302.7 ps at SS against the 320 ps limit. The ``signoff`` command
of the head on run 35's layout failed first on ``record`` alone, because the
bench's corrected ``test=slot_steal`` changed two of its figures and the wire
came out 5.9% shorter than the recorded run 30b's. With ``--record`` it wrote
run 35's figures and passed every other check (``SIGNOFF PASS otx: 28
passed``), among them setup and hold in both modes at SS, TT and FF.

Pins
----

Every output is driven by a register, and every clocked input is sampled on the
rising edge. Each neighbour sits on the edge that carries its signals, since the
port budgets leave no room for a bus that wraps around the block. The pin counts
are those of run 35's LEF view.

.. list-table::
   :header-rows: 1
   :widths: 9 43 28 8 12

   * - edge
     - pins
     - neighbour
     - layer
     - count
   * - west
     - ``req0_*`` on the north half, ``req1_*`` on the south half,
       ``phase_req``
     - strategy logic
     - M4
     - 517
   * - east
     - ``xlgmii0_*`` north, ``xlgmii1_*`` south, and at mid-height by the clock
       root ``clk_fast``, ``rst_n``, ``div_rst_n``, ``phase_tx``
     - two 40GbE MAC/PCS, abutting, the PLL and reset control
     - M4
     - 148
   * - south
     - ``fill_*``, ``phase_fill``, ``apb_*``, ``pclk``, ``presetn``
     - receive engine, across the die, and the APB bus
     - M5
     - 214
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - test controller
     - M5
     - 34

Port budgets
~~~~~~~~~~~~

Each budget is the outside share of the period in ``func``, counted from the
mean clock arrival at the registers on both sides. The neighbour must meet it
for setup with its own wire and its clock-to-output or setup time. Every
minimum delay is zero, so the neighbour must meet hold with no help from the
block.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - ports
     - clock
     - outside (ns)
     - neighbour's part
   * - ``reqN_valid``, ``reqN_data``
     - ``clk_host``
     - 1.45
     - launch and wire to the west pins
   * - ``reqN_ready``
     - ``clk_host``
     - 1.45
     - wire and setup
   * - ``fill_valid``, ``fill_data``
     - ``clk_host``
     - 1.75
     - launch and the route across the die
   * - ``fill_ready``
     - ``clk_host``
     - 1.75
     - route and setup
   * - ``xlgmiiN_txd``, ``xlgmiiN_txc``
     - ``clk_line``
     - 0.72
     - the abutting MAC/PCS input register
   * - ``apb_*``
     - ``pclk``
     - 4.5
     - in and out
   * - ``phase_*``
     - ``clk_fast``
     - 0.4
     - a register at the neighbour's pin
   * - ``rst_n``, ``div_rst_n``
     - ``clk_fast``
     - 0.4
     - reset control, bounded only, since the pins are asynchronous
   * - ``presetn``
     - ``pclk``
     - 0.4
     - as the other resets
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk_fast``, ``pclk`` for chain 15
     - 0.4
     - test controller, 5.0 ns in ``shift`` (see Scan)

The two request budgets leave the neighbour no time for logic between ready and
valid (OTX plan, Ports). ``reqN_valid`` must come from a register and never from
``reqN_ready`` in the same cycle.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk_fast`` enters on the east edge at mid-height, next to the block's clock
root. ``pclk`` enters on the south edge. The block makes ``clk_line`` and
``clk_host`` itself by gating ``clk_fast``, so the top supplies neither.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - clock
     - period
     - setup / hold uncertainty
     - requirement on the top
   * - ``clk_fast``
     - 0.8 ns (1.25 GHz)
     - 24 / 10 ps
     - The setup uncertainty must cover the PLL's jitter and the top's own
       distribution. The duty cycle is taken as 50%, and any distortion
       reaches all three core domains, because the divided clocks are high for
       the ``clk_fast`` high phase.
   * - ``pclk``
     - 10 ns (100 MHz)
     - 300 / 10 ps
     - Any phase or frequency relation to ``clk_fast`` is allowed.

The top must balance its tree so that the neighbours' registers see their clock
at the mean arrival of the block's registers, because every port budget counts
from that mean. The insertion delay below is measured from an ideal edge at the
block's clock pin, with no driver in front of it. The top adds the delay of its
own driver. The mean is taken over the clock pins of the domain's registers,
memories left out. The range is the Liberty view's ``min_clock_tree_path`` and
``max_clock_tree_path`` over rise and fall.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - clock
     - mode
     - mean, SS (ps)
     - range, SS (ps)
     - mean, FF (ps)
     - range, FF (ps)
   * - ``clk_fast``
     - ``func``
     - 258.3
     - 234.1 to 339.9
     - 167.3
     - 144.8 to 228.5
   * - ``clk_line``
     - ``func``
     - 255.7
     - within ``clk_fast``
     - 161.0
     - within ``clk_fast``
   * - ``clk_host``
     - ``func``
     - 278.3
     - within ``clk_fast``
     - 181.1
     - within ``clk_fast``
   * - ``pclk``
     - ``func``
     - 96.4
     - 89.7 to 110.9
     - 59.4
     - 55.3 to 64.0
   * - ``clk_fast``
     - ``shift``
     - 258.3
     - 234.1 to 339.9
     - 167.3
     - 144.8 to 228.5
   * - ``pclk``
     - ``shift``
     - 96.4
     - 89.7 to 110.9
     - 59.4
     - 55.3 to 64.0

These come from the views of run 35. The means are printed in the logs of the
view sessions, under ``logs`` in the views folder, and the ranges are read
from the four Liberty views. The top of the ``clk_fast`` range at SS is a
falling edge, and the latest rising edge arrives at 313.8 ps. In shift mode
the divided clocks count from the root through their open divider gates, as
sign-off times them. Sign-off's own clocks check reports other means (267.6 ps
for ``clk_fast`` and 133.3 ps for ``pclk`` at SS in run 35), and the SDC views
count from the means above.

OTX plan, Clock tree, sets 350 ps for ``clk_fast`` and 420 ps through the
dividers, with 80 ps of skew. The project's clock report on run 35's layout
meets them at SS with at most 323.8, 292.4 and 316.6 ps of insertion
(``clk_fast``, ``clk_line``, ``clk_host``), 62.8, 32.0 and 29.6 ps of skew in
the domains and 45.2 ps at the worst crossing pair (``clk_host`` to
``clk_fast``). At FF it reads 216.5, 189.1 and 204.0 ps of insertion and
38.1 ps at the worst crossing pair.

Reset sequence
~~~~~~~~~~~~~~

The three resets are asynchronous at the pins and synchronised in the block,
``rst_n`` and ``div_rst_n`` on ``clk_fast`` and ``presetn`` on ``pclk``. At
power-up the top should run this sequence:

#. Hold ``div_rst_n`` low from power-up until the PLL has locked. It holds the
   phase counter and the whole core in reset.
#. Once the PLL has locked, keep ``clk_fast`` running for at least 16 cycles,
   the minimum ``rst_n`` width, and release ``div_rst_n``. The phase counter
   starts in phase 0 two ``clk_fast`` edges after the first synchroniser stage
   takes the pin high.
#. ``rst_n`` may be released before, with or after ``div_rst_n``. The core
   leaves reset at the first phase-0 edge at least two edges after both
   synchronisers have taken their pins high. ``fill_ready`` rises 8 fast cycles
   later, and the request readies rise once software writes
   ``PORT_CTRL.enable``.
#. Release ``presetn`` with ``pclk`` running, after at least two ``pclk`` edges
   low. An APB access to a core register or table ends with ``apb_pslverr``
   until STATUS bit 0 reads 1, within 200 ns after the core leaves reset.

One reset alone
~~~~~~~~~~~~~~~

A reset of one domain alone acts as follows (OTX interface, Resets, and OTX plan,
One reset alone).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what it does alone
   * - ``div_rst_n``
     - resets everything and restarts the phase counter, so every neighbour must
       take the phase again. A pulse in operation acts as OTX interface,
       Resets, gives.
   * - ``rst_n``
     - resets the fast, line and host domains and the configuration registers
       while the counter and ``phase_*`` run on. It must be low for at least 16
       ``clk_fast`` cycles. The readies and ``fill_ready`` fall within 6
       cycles, at the ``clk_host`` edge at which the core stops, so every
       request and fill transferred is taken by a running core. A frame being
       sent is cut with an Error word, and queued frames are lost. Table
       rows are kept, but software must reload the sequence, token and position
       rows of active sessions and write ``PORT_CTRL.enable`` again.
   * - ``presetn``
     - resets the APB slave, the staging register and TABLE_CMD. Tables, core
       registers and traffic are not touched. A table or core register access in
       progress is carried out whole or not at all, and its answer is lost. The
       next access waits with ``apb_pready`` low until the core has finished it.

In scan mode (``test_mode`` high) the domain resets follow the pins and the
synchronisers are bypassed.

Phase outputs
-------------

The request and fill ports run on ``clk_host`` and the XLGMII ports on
``clk_line``. A neighbour does not receive these clocks. It makes its own from
``clk_fast`` and takes their phase from the phase output on its edge.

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
outputs are then low and both divider gates are open, so the block's divided
domains run at the ``clk_fast`` rate. The phase outputs are valid from the first
phase 0 after release and stay valid through ``rst_n``.

M7 band and power
-----------------

The top runs its market-data bus over the block on M7. The block leaves it a
vertical band over its full height, from x = 10.560 um to x = 62.208 um in run
35's final database, which is 807 of the 2,421 M7 tracks, one third (OTX plan,
M7 band and power grid). Inside the band the block has an M7 routing blockage
and no M7 wire of its own, signal or supply (run 35's layout check), and the
LEF view leaves that span free of M7 obstruction. The block still routes on M6
and below under the band, so
the top must not drop vias below M7 inside it. The block uses no layer above
M7.

The supply pins are the block's M7 straps, VDD and VSS in pairs, 0.544 um wide
on a 10.8 um pitch, running from y = 1.071 um to y = 230.319 um. One pair stands
west of the band (VSS at x = 4.732 um, VDD at x = 5.820 um) and nine pairs east
of it, from VSS at x = 62.936 um to VDD at x = 150.424 um (left edges, run
33's final database). The top must connect its grid to every strap on both
sides of the band, because the memories and logic under the band are fed from
both sides through M6. The straps are made by the grid script ``flow/pdn.tcl``
on either side of the band that ``flow/plan.toml`` places.

The chip's static IR-drop budget is 3% of the 0.7 V supply, 21 mV per rail.
Run 35's sign-off gives the block a static drop from its M7 pins of 1.82%
(12.7 mV) on VDD and 1.76% (12.3 mV) on VSS, at the workload's power. The worst
point is at the north end of channel AB, under the band (x = 30.294 um,
y = 229.77 um). Drops of the levels add, so the top's grid must deliver the
supply at the block's pins within the remaining 1.18% (8.3 mV), shared by every
level above.

The block draws 63.3 mW in the sustained workload at TT (run 35), about 90 mA
per rail. The memories account for 54.6 mW of it. The fakeram Liberty gives
each macro 3.51 mW whatever its size (31.6 mW for nine), and sign-off adds the
stated 3, 2 and 1 mW for each 256x128, 256x64 and 256x32 macro (23.0 mW).
Neither is a model of the memories, so the total is an estimate. The logic
draws the other 8.7 mW (3.7 mW clock, 3.3 mW sequential, 1.7 mW
combinational).

The finish stage's log of run 35 also holds the flow's stock IR report, which
gives VDD 156 mW, an average drop of 4.43 mV and a worst drop of 42.9 mV,
6.81% of 0.63 V. That report is not the block's figure. It takes the power at
the SS corner with the timer's default switching activity, since no simulation
is read there. In run 31 its logic drew 136 mW (114 mW of it combinational)
against 8.9 mW in the workload, and the memories only their Liberty's 31.6 mW.
Its supply is the SS corner's 0.63 V. Both reports feed the supply at the ten
M7 pins of each net, with the same layer and via resistances. In run 31 the
stock report's worst point was at the west end of a cell row in the east band
(x = 127.06 um, y = 211.95 um, on the M1 rail), where the row began beside the
header SRAM's halo. We take the block's drop from sign-off, which uses the workload's
activity on the final netlist, adds the memories' stated power, and measures
against the 0.7 V supply that the 3% budget refers to.

Scan
----

The block has full scan with 16 chains (OTX plan, Scan). Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]`` on the north edge. Chains 0 to 14 shift on the
core clocks, which ``test_mode`` turns into ``clk_fast`` by opening both divider
gates, and chain 15 shifts on ``pclk``. The layout check of run 35's final
database finds 9,101 scan flops, 591 to 593 on each of chains 0 to 14 and 230
on chain 15, and the shift simulation of run 35 passes on every chain.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - mode
     - pins
     - clocks and ports
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk_fast`` 0.8 ns with ``clk_line`` and ``clk_host`` divided, ``pclk``
       10 ns. The scan ports are budgeted at 0.4 ns.
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk_fast`` and ``pclk`` 10 ns, with 300 ps setup uncertainty. The
       divided clocks are generated on the open gates, equal to ``clk_fast``.
       Every port is budgeted at 5.0 ns against ``clk_fast``, or against
       ``pclk`` for the APB ports, ``presetn``, ``scan_in[15]`` and
       ``scan_out[15]``. ``rst_n``, ``div_rst_n`` and ``presetn`` are held
       high by the tester while the chains shift, and are constants in this
       mode.

The test controller must hold both pins low in functional operation. Between
``pclk`` and ``clk_fast`` only the APB handshakes cross, bounded to 0.8 ns in
both modes.

Hand-off views
--------------

``make views`` writes every view of a variant into
``build/flow/views/VARIANT`` (``OTX_VIEWS_DIR`` names another folder). It
depends on ``make finish``, and every view is written from the final routed
database or from the files that the finish stage writes beside it. No view is
committed.

.. list-table::
   :header-rows: 1
   :widths: 17 26 57

   * - view
     - file
     - contents
   * - routed database
     - ``build/flow/results/asap7/otx/VARIANT/6_final.odb``
     - the OpenROAD database of the final layout. ``make route`` leaves
       ``5_3_fillcell.odb``, ``make eco`` repairs it into ``5_route.odb``, and
       ``make finish`` writes ``6_final.odb``, from which the views come.
   * - GDS
     - ``otx.gds``
     - the routed layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - ``otx.lef``
     - outline, signal pins, M7 supply pins, and obstructions over the whole
       block on M1 to M6 and on M7 outside the band
   * - Liberty
     - ``otx_func_slow.lib``, ``otx_func_fast.lib``, ``otx_shift_slow.lib``,
       ``otx_shift_fast.lib``
     - a timing abstract for each mode at SS and FF, each written in a session
       of its own. The insertion delay is the ``min_clock_tree_path`` and
       ``max_clock_tree_path`` of each clock pin. The library comment names any
       port whose arcs rest on the SRAMs' typical-only models.
   * - netlist
     - ``otx.v``
     - the final netlist with scan chains, without physical-only cells
   * - SPEF
     - ``otx.spef``
     - parasitics of the routed layout, extracted by the finish stage with the
       kit's RCX rules. Run 35's view has the same SHA-1 as the finish
       stage's ``6_final.spef``. In run 33 a line-by-line ``diff`` of the
       view with sign-off's SS, TT and FF extractions differed only in the
       date line; that comparison was not repeated for run 35.
   * - SDC
     - ``otx_func.sdc``, ``otx_shift.sdc``
     - plain constraints for each mode, as described below

The SDC views are written by the timer, one mode a session, from the sign-off
constraints read against the routed tree. They source no file, branch on no
variable and define no procedure, and the case analysis of the mode is fixed in
them. Each port delay carries a ``-reference_pin``, the register nearest the
mean clock arrival at SS, because the budgets count from that mean. The
constraints have no driving cell, so that the top counts its own drivers, and
they use the units of the ASAP7 libraries (ps and fF). Each SDC view is read back
in OpenSTA with the netlist and SPEF by ``tests/views/run.sh``, which fails on
any warning while the design and constraints are read, on a missing file and on
a run that does not finish, and it refuses an SDC with a ``source``, ``proc``
or ``if`` in it. ``make views-self-test`` shows that a misnamed port, the
sign-off's own ``func.sdc`` and a missing SDC each fail for their own reason.

The Liberty views are written without input drivers too, because the timing
model counts a clock port's driving cell into every arc. The memories have only
a typical Liberty, derated by 10% at SS and FF, so any arc or figure that rests
on them is an estimate. In run 35's views the library comments of both
modes, at SS and FF, name no port arc that rests on a memory. In run 10's
``shift`` views the arcs of ``rst_n`` and ``div_rst_n`` did, through the test
bypass of the resets to the memory enables. Both SDC views of run 35 were read
back with the netlist and SPEF to the end, with no warning (worst setup slack
20.4 ps in ``func`` and 338.3 ps in ``shift``, from the finish stage's
extraction).

Release 1.3
-----------

Release 1.3 adds the reduce-only check of OTX interface, Checks, as an ECO on
release 1.2's routed database. It changes no port, pin, clock, outline or
power pin, so the top's floorplan, pin assignment and clock plan stay as for
release 1.2. What changes for the top:

* Software gets one register, ``CHECKS`` at 0x028 (bit 0 ``reduce_only``),
  which resets to 0 with ``rst_n`` and ``div_rst_n`` and is kept by
  ``presetn``. Before release 1.3 that address completed with
  ``apb_pslverr``.
* Header rows loaded under earlier releases may hold a 1 in bit 122, which
  was stored and not used. Software rewrites every header row with the bit
  that it wants before it sets ``CHECKS.reduce_only``. While the register is
  0 the block behaves exactly as release 1.2.
* The ECO's layout is the ``eco`` variant, and ``make views VARIANT=eco``
  writes its views into ``build/flow/views/eco``. The top must take that
  variant's GDS, LEF, Liberty, netlist and SPEF together, because the ECO's
  repair passes move clock arrivals and port timing by a few picoseconds.
  The SDC views are those of release 1.2, since no constraint changes.

No release run of release 1.3 has been made yet, so its views and figures are
not given here. Its ECO was stated against release 1.2's database and runs at
commit ``c6546d6``. On run 35's layout it must be stated again, with the
reset-entry change in its cone.
