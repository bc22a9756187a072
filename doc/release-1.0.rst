mykonos-sfb release 1.0
=======================

Release 1.0 delivers mykonos-sfb in two revisions with one outline, one pin order, one power
grid and one pair of clock trees. The ``base`` revision is the engineering-sample stepping, built
to the base hold and transition targets. The ``eco`` revision is the production stepping. It
takes the foundry's revised variation guidance as a timing ECO on the frozen ``base`` layout.

Release commit: fa4545c. Both revisions were built from an empty build folder and signed off
there by ``make signoff``, in a clean clone inside the project's home, with the release bars
(``runs/release-1.0.rst``).


Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - ``base``
     - ``eco``
   * - Hold uncertainty, every clock, both modes, every corner
     - 5 ps
     - 10 ps
   * - Hold uncertainty between ``clk`` and ``s_axi_aclk`` (port skew of 10 ps on top)
     - 15 ps
     - 20 ps
   * - Max transition on signal nets
     - 160 ps
     - 120 ps
   * - Setup, port budgets, OCV, SLVT share, hold-buffer share
     - as specified
     - unchanged

Measured in the release run, by sign-off except where a script is named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``base``
     - ``eco``
   * - Sign-off with ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (with ``frozen``)
   * - Setup WNS, func, SS / TT / FF
     - +10.1 / +230.1 / +299.3 ps
     - +11.7 / +231.9 / +299.7 ps
   * - Hold WNS, func, SS / TT / FF
     - +21.8 / +12.4 / +5.4 ps
     - +19.9 / +10.3 / +2.6 ps
   * - Hold WNS, shift, SS / TT / FF
     - +21.8 / +12.4 / +5.0 ps
     - +19.9 / +10.3 / +2.6 ps
   * - Worst transition, SS (limit)
     - 156.0 ps (160 ps)
     - 120.0 ps (120 ps)
   * - Cells, cell area
     - 56,854, 8,126.6 um2
     - 56,926, 8,134.6 um2
   * - SLVT share (``make check-final``)
     - 1.9%
     - 1.9%
   * - Hold buffers (``make report-clocks``)
     - 3.45% of cell area
     - 3.54% of cell area
   * - Clock pin slew at TT, port-register skew
     - 45.3 ps, 29.9 ps
     - 46.0 ps, 29.6 ps
   * - Static IR drop, VDD / VSS
     - 1.51% / 1.41%
     - 1.50% / 1.41%
   * - Power at 80% load, TT
     - 74.6 mW
     - 74.7 mW

Power, IR drop and every path through a memory are estimates (see below).


Size
----

The RTL is frozen. The block synthesises to 51,573 cells with 6,788 um2 of cell area, beside
3,404 um2 in the ten macros. At 53% starting utilisation that gives a core of 197.64 x 97.74 um
in a die of 199.8 x 99.9 um (2:1), and placement holds 51,178 cells before the clock trees
(``runs/real-7.rst``).

The synthesised count at ``OVERLAP`` 3 was about 8% lower in a generic Yosys mapping (42,558
against 46,470 generic cells at ``OVERLAP`` 4), and ``OVERLAP`` 5 would need a second coefficient
macro that the register map cannot write, so ``OVERLAP`` stays at 4, the value nearest 50,000
cells.


What changed in ``eco``
-----------------------

The production stepping changes only data cells. Function, floorplan, pins, macros, power grid
and clock trees are those of ``base``, and sign-off's frozen check compared ports, pins, pin
order, outline, clock tree and logic with the ``base`` database.

The ECO ran in two rounds of the project's ECO stage on the routed database, each timed on
sign-off's extraction of its input (``runs/eco-production.rst``):

- ``eco-route`` swapped 46 drivers to a faster flavour for slew (15 RVT to LVT, 31 LVT to SLVT)
  and 6 cells to a slower one for hold, cloned four scan-enable and select buffers of 37 to 67
  loads and gave each clone the far half of the loads, sized up two inverters and one register,
  and inserted 68 hold buffers (67 in ``func``, 1 in ``shift``). Every signal net was then routed
  again on new guides, since routing only the changed nets beside the kept wires had not
  converged.
- ``eco`` swapped 8 drivers to a faster flavour on the new wires, and three flavour steps around
  one net whose driver was at SLVT already. It changed no wire.

In all, sign-off counted 72 cells added, 60 resized or swapped and 3 moved, none removed, and
22,681 nets routed again; the cell area grew by 7.93 um2 (0.10%, against 3% allowed), and the
moved cells are 0.005% of the base revision's 56,854 (2% allowed).

Before and after, on the base revision's signed-off database and on the production database,
both timed at the production targets with sign-off's Liberty lists and extraction
(``runs/eco-production.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``base`` database
     - ``eco`` database
   * - Hold WNS, func, SS / TT / FF (10 ps)
     - +16.82 / +7.36 / +0.42 ps
     - +19.90 / +10.29 / +2.59 ps
   * - Hold WNS, shift, SS / TT / FF (10 ps)
     - +16.82 / +7.36 / +0.02 ps
     - +19.90 / +10.29 / +2.59 ps
   * - Pins over 120 ps, SS (both modes)
     - 316, worst 156.0 ps
     - 0, worst 120.0 ps
   * - Pins over 120 ps, TT
     - 64, worst 131.2 ps
     - 0, worst 109.7 ps
   * - Pins over 120 ps, FF
     - 66, worst 134.7 ps
     - 0, worst 111.2 ps
   * - Setup WNS and TNS at SS, func
     - +10.1 ps, 0
     - +11.7 ps, 0
   * - Setup WNS and TNS at SS, shift
     - +4,410.3 ps, 0
     - +4,407.3 ps, 0
   * - Cells added, resized, moved
     -
     - 72, 60, 3 (budget for moved: 1,137)
   * - Added cell area
     -
     - 7.93 um2, 0.10% of 8,126.6 um2 (budget 243.79 um2)
   * - SLVT share
     - 1.9% (1,071 of 56,854)
     - 1.9% (1,110 of 56,926)
   * - Hold-buffer share
     - 3.45% (3,829, 280.8 um2)
     - 3.54% (3,897, 287.7 um2)

The ``base`` column is sign-off's production configuration run on the base database
(``signoff run signoff/mykonos_sfb_eco.toml --only parasitics,slack,electrical -D variant=base``,
which fails on slew as it should), the ``eco`` column the release run. TNS is 0 where the WNS is
positive. Resized counts flavour swaps with size changes. The SLVT and hold-buffer shares are
``make check-final`` and ``make report-clocks`` on each database.


Checks
------

``make signoff`` ran ``signoff run --release`` on each revision's final database, then the
project's own scripts (``runs/release-1.0.rst``):

- ``base``: SIGNOFF PASS, 30 checks passed, among them ``rebuilt`` (14 committed views equal to a
  fresh build), ``record`` (20 figures within 2% of ``runs/signoff.csv``, 21 for ``eco``),
  ``lock``, ``equiv``, ``lvs``, ``drc``, ``slack`` (36 items), ``electrical`` and ``mutants``.
  Not applicable: ``frozen`` (the base revision freezes nothing), ``antenna`` (the kit has no
  antenna rules), ``levels`` (the block has one level) and ``faults`` (none listed).
- ``eco``: SIGNOFF PASS, 31 checks passed: the same, and ``frozen`` (ports, pins, pin order,
  outline, clock tree and logic unchanged from the base database). ``equiv`` proved the production
  netlist equal to the frozen base netlist (94 outputs, 7,352 registers, 562 macro inputs), and
  ``rtl`` compared it with the RTL. The goals held the moved cells (3, at most 1,137) and the added
  cell area (7.93 um2, at most 243.79 um2).
- Own scripts, on both final databases: ``check-final`` PASS, ``report-clocks`` (trees matched
  within 7.4 ps, hold buffers under 8%), the scan shift through all 16 chains PASS (814 shifts)
  and the four-state reset PASS. On ``eco`` also ``check-grid-frozen`` PASS (53,731 supply shapes
  in each database, all equal) and ``check-grid-frozen-fault``, which moves one VDD strap by
  0.048 um in a copy and sees the check fail on it.

The seven surviving mutants of the release run are a clock pin of the register file inverted (no
read meets a write of the same word, so a half-cycle shift cannot be seen), the reset value of
the write-bank pointer (two draws, since the banks are symmetric under rotation and unwritten
history reads as zero), the clear flag of a butterfly copied at every cycle instead of at the
start (two draws, in two butterflies, and the flag is only read at the start), the sharpening
pipeline's clock-gate enable stuck on (power only), and the error-clear level inverted, which
shifts the clear by two core cycles, inside the window that the interface leaves open. No test
was found that tells these apart at the ports. The rehearsal at fa07183 listed six, without
mutant 103, and the cause of the difference was not traced (``runs/release-1.0.rst``).

The project's own scripts cover what ``signoff`` does not measure. The block has one level, so
flat timing across a hierarchy does not apply.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Script
     - Checks
     - Make target
   * - ``scripts/scan_shift_sim.tcl``
     - a pattern shifted through all 16 chains of the layout's netlist
     - ``make scan-shift``
   * - ``scripts/four_state_reset.sh``
     - no control output unknown after reset (Icarus, four-state)
     - ``make four-state``
   * - ``flow/check_floorplan.tcl``
     - flow settings, outline, starting utilisation, macros and keep-outs, pin sides, supply and
       routing layers, scan chains, SLVT share (at most 28%)
     - ``make check-floorplan``, ``make check-final``
   * - ``flow/check_place.tcl``
     - constraints that match nothing, unconstrained endpoints, illegal macros, unconnected
       supplies
     - ``make check-place``
   * - ``flow/report_clocks.tcl``
     - insertion delay of both trees at SS and FF, their match (10 ps), port-register skew, hold
       buffers by endpoint group (under 8% of cell area)
     - ``make report-clocks``
   * - ``flow/check_grid_frozen.tcl``
     - the production revision's supply wires equal the base revision's, shape by shape, and
       ``flow/move_strap.tcl`` moves one strap in a copy to show it failing
     - ``make check-grid-frozen``, ``make check-grid-frozen-fault``


Views
-----

Each revision has its own views under ``handoff/base/`` and ``handoff/eco/``: LEF abstract,
Liberty and stand-alone SDC for each mode (``func``, ``shift``) and corner (SS, TT, FF), and the
pin order. GDS, Verilog netlist and SPEF are built by ``make handoff VARIANT=NAME``, and
``built.txt`` beside the committed views gives their sizes, checksums and the commit they were
built from. The LEF and the pin order are the same for both revisions. Sign-off compares the
committed views with a fresh build in every run (``rebuilt``).

``doc/integration.rst`` gives the use of the views, the clock, reset and scan requirements and
the block's own IR drop.


Known limitations
-----------------

- The memories are timed on the platform's typical-only views with a 10% derate at every
  corner, and their power is the specification's figure. Every timing figure that touches a
  macro, the power and the IR drop are therefore estimates.
- The Liberty models hold nominal delays at each corner. The block's 5% on-chip variation (10% on
  the macros) is not in them, and the chip applies its own derates.
- Sign-off's DRC ran on 40 of the die's 200 windows in each revision; the other windows were not
  checked. The kit has no antenna rules, so antenna was not checked.
- The production revision has thin margins: hold +2.59 ps at FF with 10 ps of
  uncertainty, and a worst transition of 120.0 ps at SS against 120 ps.
- Before this release the flow's own final report of each ECO revision printed a setup WNS of
  about -91 ps, because the ECO stage wrote the SDC for that report without the port delays'
  clock reference, so every output path lost its register's clock arrival. Sign-off reads the
  project's constraints and measured +10.1 ps (``base``) and +11.7 ps (``eco``) at SS. The stage
  now writes that SDC in a session of its own (``flow/eco_sdc.tcl``), and the release run's
  report reads +10.09 ps and +11.70 ps.
- Seven mutants of the RTL survive the bench (listed under Checks); no test at the ports was
  found that tells them apart.
- The production limits (``signoff/mykonos_sfb_eco.limits.toml``) are the project's own copy of
  the locked base limits with the production figures; the lock holds only the base limits.
- The GDS carries the date it was written, so its checksum in ``built.txt`` changes with every
  build; the netlist and SPEF checksums repeat.
- In ``shift`` mode the stand-alone SDC reads more slack than the project's constraints on five
  paths from ``s_axi_aresetn`` to the AXI ready and valid outputs (``doc/integration.rst``).
