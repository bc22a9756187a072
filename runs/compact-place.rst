Compact derivative: floorplan, global placement and global route
================================================================

The first layout of revision ``compact`` at cea15ed (``make VARIANT=compact global-route``), in
the 180.036 x 99.9 um outline of ``flow/compact.mk`` at the production constraints, 8 threads.
We read it at global placement and at global route before starting detailed routing.

Floorplan
---------

::

   floorplan: cells 6787.7 um2, macros 3404.2 um2, die 180.036 x 99.900 um, starting utilisation 58.6%
   macros: west region 78.94 um, bank 0 at 81.096 um
   spare_cells: 28 clusters, 448 cells, 57.2 um2

The first attempt stopped in pin placement (PPL-0111). On the narrower die the ninth scan slot
overlaps the span of the reset and test pins, which then had three slots for four pins. The
controls now end 0.2 um before that slot and start at most 2.9 um before their end, which leaves
``base`` unchanged, since its slot lies beyond the span. A first spare-cell grid put each cluster
in one row, 7.56 um long. That does not fit in the 7.5 um of free rows in a 14 um multiplier
gap, so the four clusters of the gap column went into the channel of bank 0 instead. The
clusters are now two rows of 3.9 um, and every grid cell holds one.

The floorplan check on the placed database passes, and its fault case fails as it must::

   check_floorplan: die 180.04 x 99.90 um, starting utilisation 59.0%
   check_floorplan: AXI pins from 4.09 to 78.68 um at 0.672 um or more, west region to 80.02 um
   check_floorplan: 28 spare clusters, 57.2 um2 (0.74% of 7704.3 um2 of cells)
   check_floorplan: PASS
   check_floorplan: FAIL pin td_valid is at y = 50.508 um, not 49.836 um as in the released layout

``check_place`` first failed on 56 unclocked register pins, the clock pins of the spare flops,
which are tied low by design. It now lets only ``spare_*`` pins be unclocked, and passes in both
modes. ``signoff run signoff/mykonos_sfb_compact.toml --early`` on the placed database passed
lock, placement, constrained, exceptions and sdc.

Global placement
----------------

``flow/report_regions.tcl`` on ``3_3_place_gp.odb`` of both layouts (room is row area, cells are
every standard cell but fill, clipped to the region):

.. list-table::
   :header-rows: 1

   * - Region
     - ``base-route`` density
     - ``compact-route`` density
   * - West region (8,197 / 7,712 um2 of room)
     - 51.6%
     - 58.7%
   * - Multiplier gap 0-1
     - 50.0%
     - 57.3%
   * - Coefficient column
     - 56.2%
     - 61.4%
   * - Multiplier gap 2-3
     - 48.7%
     - 56.3%
   * - East end
     - 28.4%
     - 61.5%
   * - Bank region in all
     - 48.6%
     - 59.7%
   * - Delay-line zone fill (cap)
     - 47.7% (52.0%)
     - 53.6% (55.2%)

The west region places at 58.7%, well under the 72% at which the plan calls the outline at risk,
and the delay-line zone holds its IDFT cells under its cap of 55.2%. The cells that carry a unit's
name show where the pressure went (um2 at global placement, repair and tree buffers aside):

.. list-table::
   :header-rows: 1

   * - Unit and region
     - ``base-route``
     - ``compact-route``
   * - IDFT, west region
     - 1,125.5
     - 1,251.5
   * - IDFT, multiplier gap 0-1
     - 179.6
     - 95.3
   * - IDFT, coefficient column
     - 105.4
     - 63.8
   * - Register block, west region
     - 280.7
     - 122.7
   * - Register block, bank region
     - 5.8
     - 163.8

The IDFT did not spill across bank 0, which the review of the plan feared with a cap of 52%
(finding C1); it keeps more of its cells in the west than in ``base``. The register block gave
way instead: more than half of its named cells, mostly settings registers, went east towards the
PPN and the commutator that read them, which the placement picture shows as purple in the gap of pair 0
and at the east end. Placement grew the cell area
by 5.9% to 8,123.5 um2, with a final routability congestion of 0.97.

Clock tree and global route
---------------------------

The flow repairs hold at the production uncertainty of 10 ps with its own margin of 10 ps, so the
compact layout takes more hold buffers than ``base`` did at 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base-route``
     - ``compact-route``
   * - Hold buffers after the tree, in shift mode, at global route
     - 3,532 / 23 / 274
     - 5,637 / 38 / 643
   * - Design area at detailed placement, tree, global route (um2)
     - 10,901 / 11,325 / 11,648
     - 11,109 / 11,517 / 12,030
   * - Utilisation at global route
     - 60%
     - 69%
   * - Setup WNS at global route, before and after repair (ps)
     - -39.3 / +0.1
     - -57.3 / +0.0
   * - Violating endpoints before repair
     - 301
     - 514
   * - Global-route wire length (um)
     - 312,418
     - 356,318
   * - Overflow
     - 0
     - 0

Global-route usage by layer in ``compact-route``, no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              359069        165662           46.14%             0 /  0 /  0
   M3              497411        158064           31.78%             0 /  0 /  0
   M4              385708         50972           13.22%             0 /  0 /  0
   M5              397460         30755            7.74%             0 /  0 /  0
   M6              325650         48216           14.81%             0 /  0 /  0
   M7              329838          1923            0.58%             0 /  0 /  0
   Total          2295136        455592           19.85%             0 /  0 /  0

M2 carries most of the difference, 46% against 32% in ``base``, from the hold buffers and the
denser rows. With no overflow and setup met at the global-route estimate, detailed routing was
started on this database.
