mykonos-sfb release 1.2
=======================

Release 1.2 adds a compact derivative of the block, revision ``compact``, for a front end that
stacks its eight instances at the same 99.9 um pitch in a narrower column. It is the released
RTL and synthesis laid out anew in a die of 180.036 x 99.9 um (17,985.6 um2, against 19,960 um2
for the released outline), closed at the production targets, with spare cells for metal-only
fixes. The revisions ``base``, ``eco`` and ``mute`` stay as released in 1.1.

Release 1.2 is not made yet, and ``compact`` is not signed off. Its routed layout at the
production targets passes 27 sign-off checks and misses transition (43 pins over 120 ps at SS)
and the clock pin slew at one register. After its two ECO rounds, 12 pins stay over 120 ps at SS
(worst 150.1 ps) and the clock pin is at 60.9 ps against 60, with setup at +0.9 ps
(``runs/compact.rst``). The hand-off views of ``compact``, its ``runs/signoff.csv`` rows and
``make signoff`` of all four revisions from an empty build folder are still to come. These notes
describe the derivative as it stands.


What changes
------------

- A die of the same height, 3,334 sites wide, at 59.0% starting utilisation in a 1.80:1 outline.
  These two figures follow from the fixed height and the area cap, and the floorplan check holds
  ``compact`` to them (``doc/specification.rst``, Compact derivative).
- Every ``sb_*`` and ``td_*`` pin keeps its y position in ``base``, and every edge keeps the
  released pin order. The AXI pins keep their order over the register block at 0.672 um, and the
  clock pins sit at the new centre of the south edge.
- The macros keep their arrangement, packed from the east edge with 14 um multiplier gaps and a
  shared 1.08 um halo between macros back to back, so the west region is 78.9 um wide. The
  delay-line zone's cap rises from 52% to 55.3% at global placement.
- 28 clusters of 16 spare cells on a grid of about 25 um, 57.2 um2 in all, for metal-only fixes
  (``doc/integration.rst``, Spare cells).
- The power grid has the same layers, widths and pitches, anchored to the new core.
- The layout is built at the production targets (10 ps of hold uncertainty, 120 ps of
  transition) from its first placement, and two ECO rounds on the routed database mend the rest
  (``runs/compact.rst``). The second round is flavour swaps alone.

.. image:: images/layout_compact.png
   :alt: Routed layout of revision compact, spare cells marked

The picture is the final ``compact`` database after its two ECO rounds. Flops are coloured by
unit as in the other pictures, and the spare clusters are marked by cyan squares.


Measured
--------

The figures are from sign-off of ``compact-route``, the routed layout before the ECO rounds, at
734be71, against the release 1.1 sign-off of ``base`` and ``eco``. The full table is in
``runs/compact.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco``
     - ``compact-route``
   * - Die area
     - 19,960.0 um2
     - 19,960.0 um2
     - 17,985.6 um2
   * - Cell area, placed cells
     - 8,126.6 um2, 56,854
     - 8,134.6 um2, 56,926
     - 8,509.5 um2, 61,276
   * - Setup WNS func at SS
     - +10.1 ps
     - +11.7 ps
     - +2.5 ps
   * - Hold WNS at FF
     - +5.0 ps (5 ps)
     - +2.6 ps (10 ps)
     - +4.5 ps (10 ps)
   * - Worst transition at SS
     - 156.0 ps (limit 160)
     - 120.0 ps (limit 120)
     - 166.4 ps, 43 pins over 120
   * - Hold buffers, SLVT
     - 3.45%, 1.9%
     - 3.54%, 1.9%
     - 5.43%, 2.8%
   * - IR drop VDD, VSS
     - 1.51%, 1.41%
     - 1.50%, 1.41%
     - 1.34%, 1.77%
   * - Power (estimate)
     - 74.6 mW
     - 74.7 mW
     - 75.8 mW


Views
-----

``handoff/compact/`` holds the LEF, Liberty and stand-alone SDC of each mode and corner and the
pin order, as for the other revisions, and ``built.txt`` gives the GDS, netlist and SPEF that
``make handoff VARIANT=compact`` builds. The LEF is the new outline, and the pin list keeps the
``sb_*`` and ``td_*`` positions of ``base``.


Known limitations
-----------------

- ``rtl`` pairs the 93 IDFT delay-line flops whose names are other elements' names wrongly on
  this netlist, as on ``mute``, so the five lines are listed under ``[[retimed]]`` and ``equiv``
  proves them (``runs/compact.rst``).
- Global placement moved most of the register block's settings registers and their muxes to
  the east end. Four nets were then too long for any driver and took buffers in the ECO round.
  An inclusive placement region for the register block's cells was ignored by global
  placement, and two exclusive fences along the north edge made it diverge (``runs/compact.rst``).
- Routing only the nets that the first ECO round changed left about 500 spacing violations on
  M1 and M2, which were not traced, so that round routes every signal net again.
- The limitations of the earlier releases stand: estimated memories, power and IR drop; DRC on
  40 of 200 windows; no antenna rules in the kit; the dated GDS checksum.
