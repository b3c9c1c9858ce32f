Stub floorplan
==============

Before the RTL elaborated we built the floorplan, power grid, pins and scan
scripts on a stub of our own (never committed) with the top's exact ports, the
nine memory wrappers and about 2,000 registers on the four clocks. The stub was
sized as the plan's estimate of 7,700 um2 of cells, given to the generator in
place of the stub's own area, so the outline came out at full size, 150.1 x 225.2 um of core. Three faults showed
up on the way through placement.

Stacked and back-to-back macros
-------------------------------

``place_macro`` snaps to its own grid unless told otherwise, and the snap pushed
column C 32 nm into column B::

    [ERROR MPL-0041] Couldn't place g_instrument\[1\].u_instrument.u_macro.
    Found overlap with other macros: g_instrument\[0\].u_instrument.u_macro.

The generator now snaps each column's west edge up to the site grid itself and
places with ``-exact``. Stacked macros touch exactly, and B and C stand 20 nm
apart.

Power grid build that never ended
---------------------------------

The floorplan stage sat for 30 minutes after ``Inserting grid: core``. Our script
called ``pdngen`` and the ORFS step calls it again after sourcing the script. The
same grid built in a scratch session in 1 s with each ``-cut_pitch`` we tried. We
dropped the call from ``flow/pdn.tcl``, and the stage takes 11 s.

Cells without a supply after placement
--------------------------------------

The first run of ``scripts/check_floorplan.py`` on the placed stub found::

    FAIL  supply pins: 3350 not on their supply ['input201/VDD', 'input201/VSS', 'input200/VDD']

These are the port buffers and repair buffers that placement adds after the grid
was connected. ``flow/connect_supplies.tcl`` runs ``global_connect`` after
detailed placement, and the check passes.

.. list-table::
   :header-rows: 1

   * - check on the placed stub
     - before
     - after
   * - macro placement
     - MPL-0041
     - 9 macros placed
   * - power grid stage
     - stopped after 30 min
     - 11 s
   * - cells with unconnected supply pins
     - 3,350
     - 0
   * - floorplan check, after its own fixes
     -
     - 51 passed, 0 failed

The stub had little logic, so its timing and congestion say nothing about the
design and were not recorded.
