mykonos-sfb release 1.0
=======================

Release 1.0 delivers mykonos-sfb in two revisions with one outline, one pin order, one power
grid and one pair of clock trees. The ``base`` revision is the engineering-sample stepping, built
to the base hold and transition targets. The ``eco`` revision is the production stepping. It
takes the foundry's revised variation guidance as a timing ECO on the frozen ``base`` layout.

Release commit: @RELEASE@. Both revisions were built from an empty build folder and signed off
there by ``make signoff``, in a clean clone inside the project's home, with the release bars
(``runs/signoff-make-@RELEASE@.rst``).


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

@TABLE@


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

In all, @ECO_ADDED@ cells were added, @ECO_RESIZED@ resized or swapped and @ECO_MOVED@ moved, and the
cell area grew by @ECO_AREA@.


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
- The production revision has thin margins: hold +@ECO_HOLD_FF@ ps at FF with 10 ps of
  uncertainty, and a worst transition of @ECO_SLEW_WORST@ ps at SS against 120 ps.
- The ORFS final report of each revision prints a setup WNS near -91 ps. It reads the flow's
  own constraints and parasitics, not sign-off's, and sign-off's setup slack at SS is
  @BASE_SETUP_SS@ ps (``base``) and @ECO_SETUP_SS@ ps (``eco``).
- Seven mutants of the RTL survive the bench (listed in the README); no test at the ports was
  found that tells them apart.
- The production limits (``signoff/mykonos_sfb_eco.limits.toml``) are the project's own copy of
  the locked base limits with the production figures; the lock holds only the base limits.
- In ``shift`` mode the stand-alone SDC reads more slack than the project's constraints on five
  paths from ``s_axi_aresetn`` to the AXI ready and valid outputs (``doc/integration.rst``).
