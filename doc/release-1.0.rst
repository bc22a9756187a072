mykonos-sfb release 1.0
=======================

Release 1.0 delivers mykonos-sfb in two revisions with one outline, one pin order, one power
grid and one pair of clock trees. The ``base`` revision is the engineering-sample stepping, built
to the base hold and transition targets. The ``eco`` revision is the production stepping. It
takes the foundry's revised variation guidance as a timing ECO on the frozen ``base`` layout.

Release commit: @RELEASE@. Both revisions were built and signed off there by ``make signoff``
in a clean clone inside the project's home (@RECORD@).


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

@CHANGES@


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

@LIMITS@
