mykonos-sfb release 1.2
=======================

Release 1.2 adds a compact derivative of the block, revision ``compact``, for a front end that
stacks its eight instances at the same 99.9 um pitch in a narrower column. It is the released
RTL and synthesis laid out anew in a die of 180.036 x 99.9 um (17,985.6 um2, against 19,960 um2
for the released outline), closed at the production targets, with spare cells for metal-only
fixes. The revisions ``base``, ``eco`` and ``mute`` stay as released in 1.1.

Release 1.2 is commit a305103. ``make signoff`` from an empty build folder in a fresh clone at
a305103 built all four revisions with the committed netlists, SPEF and views
(``runs/release-1.2.rst``). ``compact`` ended SIGNOFF PASS with ``--release`` and no pending row,
and ``record`` compared its figures with the rows of its sign-off at 921d742 in the development
build (``runs/compact.rst``) and passed. ``base`` and ``eco`` ended SIGNOFF PASS with
``--release`` again, ``mute`` as in release 1.1, and the project's own scripts passed on all four
final databases. In that run the production layout's detailed route was stopped by the kernel for
lack of memory and rebuilt by the target, and the production revision's sign-off was run again in
the same clone once its database was built (``runs/release-1.2.rst``).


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
- The register block's cells start global placement fixed at their places in the base layout,
  scaled to the narrower west region (``flow/register_seeds.csv``), and are freed before repair.
- The layout is built at the production targets (10 ps of hold uncertainty, 120 ps of
  transition) from its first placement, with repair aiming 20% under the transition limit. The
  first ECO round on the routed database buffers clock pins over 55 ps at SS, resizes one gate and
  routes every signal net again on the routed layout's own guides; the second changed nothing
  (``runs/compact.rst``).

.. image:: images/layout_compact.png
   :alt: Routed layout of revision compact, spare cells marked

The picture is the final ``compact`` database of the sign-off at 921d742. Flops are coloured by
unit as in the other pictures, and the spare clusters are marked by cyan squares.


Measured
--------

The ``compact`` figures are from its sign-off at 921d742, which the release run at a305103
matched on every recorded figure, against the release 1.1 sign-off of ``base`` and ``eco``. The full table, with density per region, clock trees and every corner, is
in ``runs/compact.rst`` (Before and after, closed revision).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco``
     - ``compact``
   * - Die area
     - 19,960.0 um2
     - 19,960.0 um2
     - 17,985.6 um2
   * - Cell area, placed cells
     - 8,126.6 um2, 56,854
     - 8,134.6 um2, 56,926
     - 8,527.2 um2, 61,312
   * - Setup WNS func at SS
     - +10.1 ps
     - +11.7 ps
     - +9.7 ps
   * - Hold WNS at FF
     - +5.0 ps (5 ps)
     - +2.6 ps (10 ps)
     - +5.4 ps (10 ps)
   * - Worst transition at SS
     - 156.0 ps (limit 160)
     - 120.0 ps (limit 120)
     - 115.9 ps (limit 120)
   * - Clock pin slew at TT, s_axi_aclk less clk at SS
     - 45.3 ps, -7.4 ps
     - 46.0 ps, -7.2 ps
     - 42.4 ps, -3.1 ps
   * - Hold buffers, SLVT
     - 3.45%, 1.9%
     - 3.54%, 1.9%
     - 5.39%, 2.2%
   * - IR drop VDD, VSS
     - 1.51%, 1.41%
     - 1.50%, 1.41%
     - 1.55%, 1.27%
   * - Power (estimate)
     - 74.6 mW
     - 74.7 mW
     - 76.3 mW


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
- Left free, global placement moved most of the register block's settings logic to the east
  end; an inclusive region was ignored and exclusive fences made it diverge. The block is
  therefore seeded from the frozen base layout, which ties this layout to that one
  (``make test`` checks the seed file against it).
- Routing only the nets that an ECO round changes left about 500 spacing violations on M1 and M2,
  which were not traced, so the first round routes every signal net again. On fresh global-route
  guides that cost 18 to 64 ps of setup, so the routed layout's guides are kept.
- The hold margin at FF is +5.4 ps with 10 ps of uncertainty, and the delay-line zone fills to
  60.8% in the final database against a placement cap of 55.2%.
- ``make signoff`` at a305103 can run out of memory on a 47 GB machine, where two detailed routes
  and a sign-off overlap, as in the release run. The commit after the release makes every
  detailed route take one lock; a whole run with it has not been made.
- Mutant 103 is set aside by the ``mutants`` rule in some runs and survives in others on the same
  netlist; in the release run it survived in ``compact``, where 16 of 20 control mutants were
  caught (80%, at least 70), against 17 of 20 in the development build's sign-off.
- The limitations of the earlier releases stand: estimated memories, power and IR drop; DRC on
  40 of 200 windows; no antenna rules in the kit; the dated GDS checksum.
