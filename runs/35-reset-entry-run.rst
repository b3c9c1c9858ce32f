Reset entry: layout of the mended RTL
=====================================

Run 35 is one fresh clone of ``6dc9242`` with an empty ``build/`` and ``make
signoff NUM_CORES=12``, started at 11:04 on 2026-12-26. It is the first layout
since release 1.2 (run 33, ``0753557``) and lays out the RTL with two faults
at the entry into a core reset mended. A first start on ``c704689`` at 10:29
was stopped in synthesis once a reading of that change found the short-pulse
case below.

Cause and fix
-------------

The readies are ``clk_host`` registers, and they saw the synchroniser output
only at the next host edge, while ``quiet`` and the core reset rose one and
two fast edges after it whatever the host phase. A ready loaded just before
``quiet`` rose stayed high for up to a host cycle, so a request or fill was
transferred to a core that had already stopped, and was lost. The readies
cannot fall between host edges without breaking the neighbour's ``clk_host``
timing, so the core now waits for them: the synchroniser output closes the
readies (``closing``), and ``quiet`` and the core reset rise at the host edge
that loads them low. A stopped core always goes through a core reset, also
after a pulse shorter than the minimum width, which the first version left
with ``quiet`` high and no reset (memories blocked for a host cycle, an APB
table access hung).

An APB sequence or token write cut by ``rst_n`` could complete without
``apb_pslverr`` and not be done. Its done flag came from stage 4, before the
writeback that ``quiet`` then blocked, and the core reset cut the acknowledge
into a one-cycle pulse that ``pclk`` could catch. Each table access is now
done at the edge at which its memory takes it with ``quiet`` low, and the
acknowledge is held through the core reset until the request falls.

Tests on the mended RTL (``f5e6d9b``), each seen failing on ``c6546d6``:

* the reset-entry test (``tests/reset_entry``): 32 cases a depth at
  ``QUEUE_DEPTH`` 2, 3 and 6, no request or fill taken at a host edge with
  ``quiet`` or the core reset high, the latest transfer 5.75 fast cycles
  after the fall (on ``c6546d6``: 52, 68 and 68 errors, the first a request
  taken with ``quiet`` and ``reset_host`` high 3.75 fast cycles after the
  fall);
* bench ``test=apb_reset``: a write of each table cut by ``rst_n`` at every
  half fast cycle across the access. Answered done and refused: sequence
  116 and 59, header 99 and 51, token 116 and 59, limits 99 and 51, position
  92 and 83, instrument 99 and 51. On ``c6546d6`` sequence and token writes
  at 32.5 and 33.0 fast cycles after ``apb_psel`` were answered done and
  kept their old rows;
* the four-state run: the readies fall at the edge at which ``quiet``
  rises;
* the APB message model (``make model``) with the acknowledge held through
  the reset: every run gives its expected result;
* the bench's divider runs follow the new entry (a frame may start before
  the core stops), and coverage and mutants pass (99.8% lines, 97.9%
  branches, 100% of all mutants and 95.0% of control ones by the design's
  own bench).

Layout
------

The flow and its settings are those of run 33. The ECO's first pass started
from a routed database much closer to its goals than run 33's::

    ECO input: max slack -19.9 ps
    ECO input: 247 pins over their slew limit, 0 over their capacitance limit

(run 33: -46.2 ps and 432 pins). Both passes and their routes converged, and
the second pass's input had +12.3 ps of setup slack at SS and no pin over its
slew limit. Global routing ended without overflow (27.8% of the resources
used), and the detailed route with 0 violations.

Results
-------

The target's own ``signoff run`` takes the bench of ``6dc9242``, whose
``test=slot_steal`` still timed its token reads from the length of the last
APB access. Its bench check failed on that run, and the command was stopped
there, so that the target went on to its own checks. ``signoff run
signoff/otx.toml -D VARIANT=base -j 12`` of the head (RTL, bench, constraints and
configuration as at ``d582f9b``, with run 35's ``clock_layers`` row in
``signoff/pending``) on run 35's layout, with its own ``--out``, then passed every check but one::

    FAIL  record       17 of 20 items passed
            fail bench_slot_steal_holds_port0: 48, recorded as 47 (within 0.94)
            fail bench_slot_steal_holds_port1: 28, recorded as 39 (within 0.78)
            fail wire_length_um: 6.288e+05, recorded as 6.6798e+05 (within 1.34e+04)
    SIGNOFF FAIL otx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The two bench figures count holds in the corrected ``test=slot_steal``, and
the wire is 5.9% shorter than run 30b's, whose figures ``runs/signoff.csv``
held. The same command with ``--record`` and its own ``--out`` wrote run 35's
figures into ``runs/signoff.csv`` and gave::

    SIGNOFF PASS otx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold are met in both modes at SS, TT and FF, slew and capacitance
at every corner (worst slew 302.7 ps at ``_76098_/B1`` at SS), and ``drc``,
``lvs``, ``equiv``, ``gatesim``, ``coverage`` (99.8% lines, 97.9% branches)
and ``mutants`` (100% of all and of control with the extra benches; 100% and
95.0% by the design's own bench alone) pass.

The project's checks on the final database gave ``SCAN PASS``, the clock
report ``PASS`` at SS and FF and ``FOURSTATE PASS``. The routed layout check
fails on clock layers alone, with fewer and shorter stray shapes than run
33::

    FAIL  clock layers: 1124 clock nets, upper 4874 um (M2 3.2%, M3 4.9%, M4 2.7%, M5 50.0%, M6 39.1%, M7 0.1%);
          leaf 13643 um (...); 8 shapes below M5 away from pins above the leaves, 1.0 um
          ['clock_branch_134_net M2 0.25 um at (78.59, 54.45)', 'clock_upper_166_net M4 0.19 um at (92.78, 96.24)',
           'clock_upper_272_net M4 0.14 um at (111.02, 15.74)']
    60 passed, 1 failed
    LAYOUT FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 (``0753557``)
     - run 35 (``6dc9242``)
   * - ECO input, first pass
     - -46.2 ps, 432 pins over slew
     - -19.9 ps, 247 pins over slew
   * - func setup, SS / TT / FF
     - +19.6 / +118.8 / +167.3 ps
     - +20.4 / +116.4 / +169.4 ps
   * - func hold, SS / TT / FF
     - +10.4 / +12.4 / +5.3 ps
     - +26.8 / +19.5 / +5.2 ps
   * - shift setup, SS / TT / FF
     - +299.3 / +453.4 / +529.5 ps
     - +338.3 / +486.3 / +556.5 ps
   * - shift hold, SS / TT / FF
     - +10.4 / +12.2 / +5.3 ps
     - +19.5 / +13.6 / +5.2 ps
   * - worst slew at SS
     - 303 ps at ``_61317_/B``
     - 302.7 ps at ``_76098_/B1``
   * - insertion at SS, ``clk_fast`` / ``clk_line`` / ``clk_host``
     - 331.3 / 294.4 / 322.1 ps
     - 323.8 / 292.4 / 316.6 ps
   * - skew at SS, the same domains
     - 55.6 / 35.3 / 39.9 ps
     - 62.8 / 32.0 / 29.6 ps
   * - worst crossing pair, SS / FF
     - 58.7 / 47.1 ps
     - 45.2 / 38.1 ps
   * - port skew, clock slew
     - 27.8 ps, 35.7 ps
     - 20.3 ps, 38.0 ps
   * - cells synthesized, placed and routed
     - 55,907, 58,407
     - 55,754, 57,965
   * - utilization, SLVT
     - 54.16%, 11.1%
     - 53.95%, 10.8%
   * - wire
     - 666,088 um
     - 628,796 um
   * - static IR drop, VDD / VSS
     - 1.69% / 1.61%
     - 1.82% / 1.76%
   * - power, workload
     - 63.5 mW
     - 63.3 mW
   * - stray clock shapes below M5
     - 13, 6.0 um
     - 8, 1.0 um

The final DEF's SHA-1 is ``58777a553aabf8f0aaa5bf35710d38540df42b15``, the
netlist's ``ec2f95e5941b93208c0ba613c604f8ed993438f8`` and the routed
constraints' ``c7f69c2521c30445cae9693ae7a006e1e4684c06``.

.. image:: 35-routed.png

Ready bound
-----------

OTX interface, Resets, first gave both readies and ``fill_ready`` low within
4 ``clk_fast`` cycles of the assertion. The first RTL missed it, and
the text was changed to two host cycles (8 fast cycles, ``cc23537``) and,
with the core stopping at the readies' edge, to 6 (``c704689``). Neither
change met the first bound. The readies are ``clk_host`` registers behind a
two-stage synchroniser, so they fall at the first host edge after the
synchroniser output, up to 6 fast cycles after the pin, or 7 when the first
stage resolves late. The reset-entry test on ``2cf822c`` (the RTL of
``6dc9242``) gives:

.. code-block:: text

   RESET_ENTRY QUEUE_DEPTH 2: 32 cases, 84 transfers after an assertion, latest 5.75 fast cycles after the fall
   RESET_ENTRY QUEUE_DEPTH 3: 32 cases, 100 transfers after an assertion, latest 5.75 fast cycles after the fall
   RESET_ENTRY QUEUE_DEPTH 6: 32 cases, 100 transfers after an assertion, latest 5.75 fast cycles after the fall

The bound of 4 is therefore listed as a miss (``ready_fall`` in
``signoff/pending``), and OTX interface, Resets, states the 6 cycles that the
design meets.

Not checked
-----------

The layout self-test was not run on run 35's layout. The views were built and
read back by the target (``READBACK PASS``), and their SPEF has the same SHA-1
as the finish stage's, but they were not compared with sign-off's
extractions. The reset-entry bounds are shown with the pin meeting the first
synchroniser stage's setup time only.
