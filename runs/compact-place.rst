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

Second layout: the register block seeded (afdfa96)
--------------------------------------------------

The first layout missed transition and the AXI tree's match after routing because global
placement had put the register block's settings logic at the east end (``runs/compact.rst``).
A placement region for the block was ignored, and exclusive fences made global placement
diverge. The second layout fixes the block's 782 named cells (280.7 um2) for global placement
at their places in the base layout's global placement, with x scaled by 0.9415 from the span
between the core's west edge and the first bank column there to the same span here, and frees
them before repair and legalisation (``flow/seed_registers.tcl``, ``flow/release_seeds.tcl``;
the 16 cells that the base layout put beyond its west region stay free). Repair of the placement
and at global route now aims 20% under the transition limit (``SLEW_MARGIN``), since 43 pins
that the flow had repaired on its estimates came out over 120 ps at SS. Same outline, floorplan,
constraints and thread count as the first layout.

::

   seed_registers: 782 cells (280.7 um2) fixed in the west region at x scale 0.9415, 16 left free
   release_seeds: 782 register block cells free again
   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 51 slew violations.
   [INFO RSZ-0038] Inserted 116 buffers in 49 nets.

Global placement converged (no divergence warning), with a timing-driven area gain of 5.95% and
123 overflowed routing tiles (0.22%). ``flow/report_regions.tcl`` on ``3_3_place_gp.odb``:

.. list-table::
   :header-rows: 1

   * - Region
     - ``base-route``
     - first layout
     - second layout
   * - West region
     - 51.6%
     - 58.7%
     - 58.0%
   * - Multiplier gap 0-1
     - 50.0%
     - 57.3%
     - 57.3%
   * - Coefficient column
     - 56.2%
     - 61.4%
     - 62.6%
   * - Multiplier gap 2-3
     - 48.7%
     - 56.3%
     - 57.1%
   * - East end
     - 28.4%
     - 61.5%
     - 61.9%
   * - Bank region in all
     - 48.6%
     - 59.7%
     - 60.3%
   * - Delay-line zone fill (cap)
     - 47.7% (52.0%)
     - 53.6% (55.2%)
     - 55.6% (55.2%)

Cell area by unit and region at global placement (um2, cells that carry a unit's name; the
region boundary is the first bank column):

.. list-table::
   :header-rows: 1

   * - Unit and region
     - ``base-route``
     - first layout
     - second layout
   * - Register block, west / bank
     - 280.7 / 5.8
     - 122.7 / 163.8
     - 280.7 / 5.8
   * - IDFT, west / bank
     - 1,125.5 / 285.1
     - 1,251.5 / 159.1
     - 1,156.1 / 254.5
   * - Ingress, west / bank
     - 161.2 / 0
     - not measured
     - 135.7 / 25.5
   * - Unnamed logic, west / bank
     - 2,401.8 / 2,385.6
     - not measured
     - 2,647.4 / 2,328.6

The register block now holds the same cells in the west region as in ``base``, and the unnamed
logic that follows it (its muxes and read data) came west with it. The IDFT gave up 95 um2 of
the west region to the bank region, less than it holds there in ``base``. The delay-line zone
fills to 55.6%, 0.4 points over its cap of 55.2% (global placement stops at 10% overflow, so a
cap is not a hard bound); the zone keeps room for its hold buffers as the first layout did. After
legalisation (``3_place.odb``) the west region is at 58.1%, the bank region at 60.5% and the
zone at 55.7%. The placement checks passed on it: ``check_place`` in both modes and
``check_floorplan`` (59.0%, AXI pins from 4.09 to 78.68 um at 0.672 um, 28 spare clusters).

Clock tree and global route, second layout
------------------------------------------

``flow/report_clocks.tcl`` on the tree's database with placement estimates at SS, against the
same reading of ``base-route``:

::

   base-route: tree match slow  s_axi_aclk mean less clk mean -7.2 ps (limit 10.0)
   compact:    insertion clk        slow  registers min  264.0  mean  305.7  max  336.9  (6602 pins)
   compact:    insertion s_axi_aclk slow  registers min  283.3  mean  301.8  max  328.2  (750 pins)
   compact:    tree match slow  s_axi_aclk mean less clk mean -3.8 ps (limit 10.0)

The AXI tree is back within the clk tree's spread, so its delay buffer keeps the size it has in
``base``.

.. list-table::
   :header-rows: 1

   * - Figure
     - first layout
     - second layout
   * - Hold buffers after the tree, in shift mode, at global route
     - 5,637 / 38 / 643
     - 5,447 / 30 / 688
   * - Design area at detailed placement, tree, global route (um2)
     - 11,109 / 11,517 / 12,030
     - 11,097 / 11,529 / 12,047
   * - Slew violations repaired at global route
     - 60 nets, 92 buffers
     - 117 nets, 238 buffers (20% margin)
   * - Setup WNS at global route, before and after repair (ps)
     - -57.3 / +0.0
     - -120.1 / +0.0
   * - Violating endpoints before repair
     - 514
     - 409
   * - Global-route wire length (um)
     - 356,318
     - 344,943
   * - Overflow
     - 0
     - 0

Global-route usage by layer, no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              359301        160323           44.62%             0 /  0 /  0
   M3              497411        153404           30.84%             0 /  0 /  0
   M4              385708         48728           12.63%             0 /  0 /  0
   M5              397460         28929            7.28%             0 /  0 /  0
   M6              325650         45622           14.01%             0 /  0 /  0
   M7              329838          2476            0.75%             0 /  0 /  0
   Total          2295368        439482           19.15%             0 /  0 /  0

The worst path before repair at global route, -120.1 ps, ends in the multiplier of pair 1
(``ppn.g_pair[1].multiply_q.sum_reg[9]``); repair met every endpoint at the estimate with 731
cells resized, 199 buffers and 7 clones. With no overflow and setup met at the estimate,
detailed routing was started on this database.
