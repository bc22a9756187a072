mykonos-sfb release 1.3
=======================

Release 1.3 adds revision ``compact_metal``, the first metal-only fix of the compact derivative.
The INNER and OUTER self weights reset to 1.0 (0x0000_4000) instead of 0, in the shadow copy that
reads return and in the active copy that edge sharpening uses, so that a group that software
enables before it writes its weights passes its edges unchanged. The ID reads 0x5346_4205. Every
cell, the fill and the base layers are those of ``compact``, and 23 of its spare cells are wired in
on M1 to M5. ``base``, ``eco``, ``mute`` and ``compact`` stay as released in 1.2.

**Release 1.3 is not made yet.** ``make signoff`` at 6e82375 built all five revisions in one
command from an empty build folder (``runs/release-1.3.rst``), and ``base``, ``eco``, ``mute`` and
``compact`` signed off as in release 1.2. ``compact_metal`` was built with the same netlist, SPEF
and views as in the development build, but its sign-off stopped on the patched synthesis, which no
step of the target had built, so ``size``, ``equiv`` and ``gatesim`` could not run. 4b543ca mends
the Makefile; the release commit will be named here after one more whole run. The figures below
come from the revision's sign-off in the development build at b8d9284 (``runs/compact-metal.rst``).

What changes
------------

- The register map: INNER0 to INNER3 and OUTER0 to OUTER3 reset to 0x0000_4000 in
  ``compact_metal``, and one table gives the ID of every revision, which software compares whole
  (``doc/interface.rst``).
- The ID select is decoded from ``address[11:2]`` equal to zero by ten spare cells and ORed into
  read data bit 2. Eight shadow registers leave the D net that they shared with the coefficient
  window's low half, and each of the eight active registers takes an OR of the synchronised AXI
  reset (``runs/compact-metal.rst``, Patch).
- Nine masks change, M1 to M5 and V1 to V4. Every layer from V5 up and every base layer is
  unchanged (``doc/integration.rst``, Masks of the metal-only fix).

.. image:: images/layout_compact_metal.png

The picture shows the register block of ``compact_metal``. The used spare cells are magenta, the
other cells of their clusters cyan, the register block's cells purple and other cells grey, and
every wire that differs from ``compact`` is drawn in blue (``make metal-image``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off extraction)
     - ``compact``
     - ``compact_metal``
   * - Setup WNS, func, SS / TT / FF
     - +9.7 / +235.7 / +301.7 ps
     - +9.4 / +235.5 / +300.3 ps
   * - Setup WNS, shift, SS / TT / FF
     - +4,423.0 / +4,580.6 / +4,666.5 ps
     - +4,404.8 / +4,566.9 / +4,656.7 ps
   * - Hold WNS, func and shift, SS / TT / FF
     - +25.6 / +13.4 / +5.4 ps
     - +25.6 / +13.4 / +5.4 ps
   * - Setup and hold TNS, every mode and corner
     - 0
     - 0
   * - Worst transition at SS
     - 115.9 ps
     - 116.1 ps (``_55702_/B1``, not a changed net)
   * - Worst transition of a changed net at SS
     -
     - 115.4 ps (``_06175_``, shadow bit of group 2 inner)
   * - Nets routed again (``frozen``)
     -
     - 56, of at most 200
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Spare cells used and left
     - 448 (420 logic, 28 ties)
     - 23 used in three clusters, 397 logic cells left
   * - Masks changed
     -
     - 9: M1 to M5 and V1 to V4
   * - Wire length
     - 254,563 um
     - 255,331 um
   * - Power at 80% load, IR drop
     - 76.3 mW, 1.55%
     - 76.3 mW, 1.55% (estimates)
   * - Routing and DRC
     - clean (38 of 190 windows)
     - 24 routing violations, 1 DRC marker (listed)

The figures of ``compact`` are from ``make revision-report VARIANT=compact`` on its release 1.2
views and its recorded sign-off; those of ``compact_metal`` from its sign-off and
``make revision-report VARIANT=compact_metal`` in the development build.

The slack and transition of every changed path and tapped net are listed in
``runs/compact-metal.rst``. The worst changed net is ``_06175_``, the shadow bit of group 2 inner,
at 115.4 ps at SS.

Open
----

``compact_metal`` is not signed off. Its sign-off ends SIGNOFF OPEN with 28 checks passed, and two
rows stand in ``signoff/pending``:

- ``routing``: 24 rule violations, corner spacing on M2 and M3 and end of line on M4, each between
  a new wire and a kept one. The router does not apply these rules against the wires that it
  holds, and three routing rounds did not clear them. The revision is never routed again in full,
  which would change every mask from M2 to M7.
- ``drc``: one corner spacing marker (M3.S.6) at one of those violations, in the 38 of 190
  windows that the deck checks.

The active copy of the self weights cannot be observed at the ports straight after an AXI reset,
because every group is then disabled and the commit that enables one copies the shadow copy
first. The bench checks it after a commit, and ``equiv`` proves every register against the
patched synthesis.
