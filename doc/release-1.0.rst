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
  clock reference. Sign-off reads the project's constraints and measured +10.1 ps (``base``) and
  +11.7 ps (``eco``) at SS. The stage now writes that SDC in a session of its own
  (``flow/eco_sdc.tcl``), and the release run's report reads +10.09 ps and +11.70 ps.
- Seven mutants of the RTL survive the bench (listed in the README); no test at the ports was
  found that tells them apart.
- The production limits (``signoff/mykonos_sfb_eco.limits.toml``) are the project's own copy of
  the locked base limits with the production figures; the lock holds only the base limits.
- The GDS carries the date it was written, so its checksum in ``built.txt`` changes with every
  build; the netlist and SPEF checksums repeat.
- In ``shift`` mode the stand-alone SDC reads more slack than the project's constraints on five
  paths from ``s_axi_aresetn`` to the AXI ready and valid outputs (``doc/integration.rst``).
