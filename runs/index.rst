Runs
====

Every flow run is on ORFS with the asap7 platform at 8 threads, and the production ECO rounds at
12. Slack is at SS in ``func`` mode with placement or global-route parasitics, and hold before
the tree uses ideal clocks. Rows named ``signoff-*`` come from ``signoff run`` on the routed layout, with extracted parasitics at every
corner and in both modes. The macros are timed on their typical-only views with a 10% derate, so
every figure that touches them is an estimate.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

- ``real-2.rst``: detailed placement stalled on partial blockages
- ``real-4.rst``: placed slack lost to the IDFT twiddle path, then the clock tree and repair
- ``real-6.rst``: test controls left free in the flow, so the shift paths get hold repair
- ``real-7.rst``: gaps for the multiplier pairs between the bank columns
- ``real-7-route.rst``: global route of the real-7 tree, no overflow
- ``signoff-real7.rst``: the first whole sign-off run, on the routed real-7 layout
- ``real-8.rst``: the AXI tree built to the core tree's delay, slow clock pins and the chain heads in shift mode
- ``real-8-route.rst``: detailed routing of real-8, and an ECO stage on the routed database that did not route
- ``signoff-real8.rst``: whole sign-off of the real-8 layout
- ``signoff-make-b0baa44.rst``: make signoff from a clean checkout, every check clean but hold at six endpoints
- ``function-c296d06.rst``: bench, coverage and mutants in sign-off
- ``closing-base.rst``: causes of the last hold misses, the ECO stage on the routed database, the multiplier pairs and the stage stamps
- ``signoff-make-46577bf.rst``: make signoff from a clean checkout in the project's home, with the ECO stage
- ``eco-production.rst``: the production-stepping ECO in two rounds, and the before-and-after table
- ``release-1.0.rst``: make signoff of both revisions from an empty build folder at the release commit, with the release bars, and its rehearsal at fa07183
- ``eco-mute.rst``: the stream muting ECO on the production revision: netlist patch, DRT-1231, four incremental route attempts, the two rounds that built the revision, its sign-off and the before-and-after table
- ``release-1.1.rst``: make signoff of all three revisions from an empty build folder at the release commit b4f777f, its rehearsal at 4566964 (the muting revision's sign-off found no patched bench), and the rehearsal build's sign-off at 8224b49
- ``compact-place.rst``: the compact derivative's floorplan, global placement by region and global route of both layouts (the second with the register block seeded), read before detailed routing
- ``compact.rst``: the compact derivative's detailed routing, the ECO rounds of both layouts (long-wire buffers, guides kept, slow clock pins), the delay-line register names, its sign-off and the before-and-after tables against ``base`` and ``eco``
- ``production-rebuild-afdfa96.rst``: ``base``, ``eco`` and ``mute`` built again from an empty build folder after the compact changes, with the released netlists, SPEF and views
- ``release-1.2.rst``: make signoff of all four revisions from an empty build folder at the release commit a305103, the detailed route lost to memory and rebuilt, and the production revision's sign-off run again in the same clone
- ``release-1.3.rst``: make signoff of all five revisions from an empty build folder at 6e82375 with the route lock, whose ``compact_metal`` sign-off found no patched synthesis, so that 6e82375 is not a release; the mended sign-off step run in the same clone
- ``compact-metal.rst``: the metal-only fix of the compact derivative on its spare cells: the patch, pin access and tapped nets, a first patch that failed transition, three routing rounds beside held wires judged by sign-off, the listed miss and its sign-off
- ``relayout-b73d956.rst``: every revision laid out again from the mended AXI reset in one development build, the production round with the clock nets' wires held (attempt 1), the IR drop at SS, and the misses that stand in ``signoff/pending``
- ``eco-9ff9c92.rst``: the ECO rounds of ``eco``, ``compact`` and ``compact_metal`` built again with the mended scripts, the production round with the clock nets held as routed nets without guides (attempt 2), its sign-off and the TAPER marks that the clock-wire comparison finds
- ``rebuild-8efdff7.rst``: every revision built again from an empty build folder on a new machine, the production round with the start layout's guides kept and the held clock nets' own wires attached again (attempt 3), which keeps every clock net's segments and meets 120 ps, the compact round with the RVT delay buffer at the AXI root, and, in a second session, ``mute`` and ``compact_metal`` built and signed off, the added-area goals counted against the start layouts as built, and the unguided metal-only round stopped on DRT-1231
