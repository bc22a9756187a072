mykonos-sfb integration notes
=============================

mykonos-sfb is one flat hard block in ASAP7, a die of 199.8 x 99.9 um with its long side west to east, or 180.036 x 99.9 um in the compact derivative. Subband samples enter on the west edge, time samples leave on the east edge, the AXI4-Lite slave sits on the north edge, and clocks, resets and scan are on the south edge. Signals use M1 to M7, and the supply is on M8 and M9.

The ports and their behaviour are specified in ``doc/interface.rst``, and the design, its floorplan and its budgets in ``doc/specification.rst``.


Revisions
---------

The block is delivered in three revisions with the same outline, pins, macros, power grid and clock trees, and in a compact derivative with an outline of its own.

- ``base`` is the engineering-sample revision. It is built to the base targets: hold uncertainty 5 ps (15 ps between the two clocks) and a transition limit of 160 ps.
- ``eco`` is the production revision. The foundry's revised variation guidance raises the hold uncertainty to 10 ps on both clocks (20 ps between them) and lowers the transition limit to 120 ps, in both modes and at every corner. Setup targets are unchanged. The layout of ``base`` is frozen, and the revision only adds, resizes, clones or swaps the flavour of data cells, with every signal net routed again, so the LEF abstract and the pin order are the same, while the netlist, GDS, SPEF, Liberty and SDC are its own.

- ``mute`` adds per-stream transmit muting (STREAM_MUTE at 0x040, ID 0x5346_4202, ``doc/interface.rst``) to the production revision as a functional ECO on its routed database, at the production targets. No cell of ``eco`` moves, and the 25 new registers hang on existing leaf buffers of their clock trees and join scan chains 14 and 15, which grow by 17 and 8 flops. The signal nets are routed again (28,061 of them changed their wires in development build rebuild-8efdff7), so the block's parasitics and its Liberty views differ from ``eco`` while the LEF abstract and the pin order are again the same (``handoff/mute/``). Software tells the revisions apart by ID.

- ``compact`` is a derivative for a front end that stacks its eight instances at the same 99.9 um pitch in a narrower column. It is the released RTL and synthesis laid out anew in a die of 180.036 x 99.9 um (17,985.6 um2), at the production targets from its first placement. Every ``sb_*`` and ``td_*`` pin keeps its y position, every edge keeps the released pin order, and the AXI pins keep their order over the register block at 0.672 um. It carries spare cells for metal-only fixes (below). Its netlist, LEF, GDS, SPEF, Liberty and SDC are its own (``handoff/compact/``), and its M9 straps are those of the same grid anchored to its own core.

- ``compact_metal`` is a metal-only fix of ``compact``: the INNER and OUTER self weights reset to 1.0 and the ID reads 0x5346_4205 (``doc/interface.rst``). Every cell, the fill and the base layers are those of ``compact``, and 23 spare cells are wired in on M1 to M5 (below). Its pins, LEF abstract and pin order equal those of ``compact``, and its netlist, GDS, SPEF, Liberty and SDC are its own (``handoff/compact_metal/``). It is not signed off: 24 spacing violations between new and kept wires remain (``runs/compact-metal.rst``).

Each revision's views must be used together. A chip that changes from ``base`` to ``eco`` takes all of its timing views at once, because the Liberty models and the SDC files carry that revision's own clock arrivals.


Hand-off views
--------------

``make handoff VARIANT=base`` (or ``VARIANT=eco``, ``VARIANT=mute``, ``VARIANT=compact``, ``VARIANT=compact_metal``) writes every view of one revision from its final database into ``build/handoff/VARIANT/``. ``make handoff-commit`` copies the views that are read in review to ``handoff/VARIANT/``, with ``built.txt``, which lists the size and checksum of the GDS, netlist and SPEF and the commit that they were built from. GDS, netlist and SPEF are not committed. The views of every revision are committed, each built from its final database, and each sign-off configuration compares them with a fresh build (``[[rebuilt]]``).

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - View
     - File
     - Committed
     - Notes
   * - GDS
     - ``mykonos_sfb.gds``
     - no
     - The ten memory macros are empty cells in it, as the platform has no layout for the fakeram macros.
   * - Netlist
     - ``mykonos_sfb.v``
     - no
     - Without fill, decap and tap cells, and without supply pins.
   * - SPEF
     - ``mykonos_sfb_SS.spef``, ``_TT``, ``_FF``
     - no
     - One extraction with the platform's RCX rules, as in sign-off. ASAP7 has one rule set, so the three files are equal.
   * - LEF abstract
     - ``mykonos_sfb.lef``
     - yes
     - M1 to M9 blocked over the whole outline, signal pins on M4 and M5, supply pins on the M9 straps.
   * - Liberty
     - ``mykonos_sfb_func_SS.lib``, ``_TT``, ``_FF``, and ``mykonos_sfb_shift_*.lib``
     - yes
     - One model for each mode and corner.
   * - SDC
     - ``mykonos_sfb_func_SS.sdc``, ``_TT``, ``_FF``, and ``mykonos_sfb_shift_*.sdc``
     - yes
     - Stand-alone, one for each mode and corner.
   * - Pin order
     - ``mykonos_sfb_pins.csv``
     - yes
     - Every signal pin with its edge, layer and position.

The scripts are in ``flow/handoff/``, one for each kind of view. Each SDC and Liberty file is written in an OpenROAD session of its own with one corner loaded, on the final database and its extracted parasitics.

Liberty
~~~~~~~

The models are written by ``write_timing_model`` from the stand-alone SDC of their mode and corner with its ``set_driving_cell`` lines left out, because the tool counts the clock port's driver into every arc and the chip's own tree drives that pin. With the driver left in, the FF model of this block had 10 to 12 ps more on its clock tree arcs, its clock-to-output and the hold arcs of ``sb_*``. Each model carries the insertion delay of both trees as clock tree path arcs, and setup and hold arcs on every timed input against its clock.

- Use the ``func`` models for functional timing. In them ``test_mode`` and ``scan_en`` are 0, so the scan ports have no arcs.
- Use the ``shift`` models for scan shift at 100 MHz.
- The models hold the corner's nominal delays. The 5% on-chip variation of the block's sign-off (10% on the macros) is not in them, so the chip applies its own derates to the block's arcs as to any other cell.
- ``rst_n`` and ``s_axi_aresetn`` appear with a setup arc against their own clock. It stands for the bound of one core period from the pin to the first synchroniser flop (and, for ``s_axi_aresetn``, to the register block's control flops), which ignores clock latency inside the block, and it has no hold arc.
- ``s_axi_aresetn`` also reaches the five AXI ready and valid outputs through one gate each, in both modes, so the chip must time it as an input to those outputs (Resets, below).
- ``clk`` loads 10.6 fF (a BUFx24 at the root) and ``s_axi_aclk`` 0.6 fF.

SDC
~~~

The project's constraints (``constraints/mykonos_sfb_func.sdc`` and ``constraints/mykonos_sfb_shift.sdc``, with ``_eco`` versions for the production revision) count every port budget from the mean clock arrival at the block's registers. They source the SDC procedures of the project's sign-off tool (``/opt/signoff/sdc.tcl``), which place each delay against the register nearest that mean. Chip integration does not have these procedures, so ``flow/handoff/sdc.tcl`` resolves them on the final layout and writes one stand-alone file for each mode and corner. The procedures are removed, and each delay holds the budget plus the arrival at that register for inputs, or the budget less it for outputs. The late arrival is used for ``-max`` and the early one for ``-min``, as the reference pin gives them. Every comment and every reason on an exception is kept, the budgets stand at the end of each line (``;# 325 + 306.401``), and clocks are propagated.

The numbers therefore differ by corner. A file is meant for timing the block alone with the netlist and SPEF of the same revision and corner, and on the ``base`` database of run signoff-make-b0baa44 it gave the same slack as the project's constraints on every port path within 0.01 ps (func at SS, shift at FF). The only exception is the five paths from ``s_axi_aresetn`` straight to the AXI ready and valid outputs, which are combinational in both modes. Under the reset's ``set_max_delay -ignore_clock_latency`` the tool drops the reference register's arrival from the output delay, while the stand-alone number keeps it, so the stand-alone file reads more slack on them by that arrival. In shift mode that run gave 180 ps at FF, against a bound of 10 ns. The bound in func mode is 1627.6 ps.

The mean arrivals are the figures to balance the chip's tree against. Measured by sign-off in
development build rebuild-8efdff7 (``runs/rebuild-8efdff7.rst``), in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - SS
     - TT
     - FF
   * - ``clk``
     - ``base``
     - 286.0
     - 216.3
     - 177.3
   * - ``clk``
     - ``eco``
     - 285.7
     - 216.0
     - 177.1
   * - ``s_axi_aclk``
     - ``base``
     - 277.6
     - 208.4
     - 170.1
   * - ``s_axi_aclk``
     - ``eco``
     - 277.8
     - 208.6
     - 170.3

The ``eco`` revision keeps the clock trees' cells and every clock net's wires as ``base`` has
them, segment by segment (``make check-clock-frozen``). Its mean arrivals differ from the
``base`` revision's by -0.3 to +0.2 ps, from the signal wires routed again beside the clock
wires. Each revision's SDC and Liberty state their own.

SPEF
~~~~

``flow/handoff/spef.tcl`` sets the platform's resistance on every cut layer and extracts with ``extract_parasitics`` and the platform's RCX rules, as the flow's final report and sign-off do. On the ``base`` database it gave sign-off's own extraction byte for byte, apart from the date, which is cleared in the hand-off files. The hand-off extracts again rather than copy sign-off's files, because sign-off empties its output folder on every run and its extraction of a revision exists only after a whole run of that revision.


Pins
----

``mykonos_sfb_pins.csv`` lists each signal pin with its edge, its order along the edge, its layer and its centre, from the final database. West and east run from south to north, north and south from west to east, and ``position_um`` is the centre along the edge from the die's south-west corner. Each pin is a shape of 0.024 by 0.084 um at the die edge, its long side into the die. ``flow/pins.tcl`` fixes the edge, the span and the order, and the pins of one group are at least 0.5 um apart. Buses run from bit 0 to the highest bit in the order below.

.. list-table::
   :header-rows: 1
   :widths: 8 6 20 46

   * - Edge
     - Layer
     - Span
     - Pins in order
   * - West (37)
     - M4
     - 30% to 70% of the height
     - from south to north: ``sb_valid``, ``sb_start``, ``sb_stream``, ``sb_i``, ``sb_q``
   * - East (37)
     - M4
     - 30% to 70% of the height
     - from south to north: ``td_valid``, ``td_start``, ``td_stream``, ``td_i``, ``td_q``
   * - North (112)
     - M5
     - 10% to 40% of the width, from the west
     - from west to east: ``s_axi_awvalid``, ``awready``, ``awaddr``, ``awprot``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``bvalid``, ``bready``, ``bresp``, ``arvalid``, ``arready``, ``araddr``, ``arprot``, ``rvalid``, ``rready``, ``rdata``, ``rresp``
   * - South (38)
     - M5
     - the whole edge
     - from west to east: the scan pair of chain 15, the pairs of chains 0 to 6, ``clk`` and ``s_axi_aclk`` within 1.5 um of the middle, ``rst_n``, ``s_axi_aresetn``, ``test_mode`` and ``scan_en`` 2 to 5 um east of the middle, the pairs of chains 7 to 14

Each scan pair (``scan_in[k]``, then ``scan_out[k]``) is centred in its own sixteenth of the south edge. The clock pins sit at the middle, where both trees have their root. The chip routes no signal over the block, since the abstract blocks every layer.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
   * - ``clk``
     - 1228.8 MHz (813.8 ps)
     - 100 MHz
   * - ``s_axi_aclk``
     - 614.4 MHz, ``clk`` divided by two outside the block, rising edges aligned with every second ``clk`` rising edge
     - 100 MHz, rising edges aligned with ``clk``

The two clocks are synchronous, and every path between them is timed without a synchroniser. The chip must meet these requirements.

- The arrival times of ``clk`` and ``s_axi_aclk`` at the block's two pins must differ by at most 10 ps, either way, at every corner. Inside the block the 10 ps is added to the uncertainty between the two clocks (setup 60 and 35 ps, hold 15 ps in ``base`` and 20 ps in ``eco``) and is not covered anywhere else. The Liberty models cannot show a violation, since the paths between the domains lie inside the block, so the chip's own timing must report this skew as a checked requirement.
- Both trees inside the block are built to the same insertion delay (the AXI tree's mean 8.4 ps before the clk tree's at SS and 7.2 ps at FF in ``base``, 7.8 and 6.8 ps in ``eco``, in development build rebuild-8efdff7). The chip clock tree must balance that insertion delay against the registers of the neighbours, because every port budget counts from the mean clock arrival at the block's port registers, given by corner in the table above.


Resets
------

- ``rst_n`` resets the core and ``s_axi_aresetn`` the register block. Both are active low and may be asserted at any time, from any source. Each passes through a two-flop synchroniser on its own clock, which synchronises its release, so the clock must run while a reset is asserted and released.
- Each reset must stay low for at least two cycles of its own clock (1.63 ns for ``rst_n``, 3.26 ns for ``s_axi_aresetn``), so that the synchroniser captures it on at least one edge.
- The wire from each reset pin to its first synchroniser flop, and from ``s_axi_aresetn`` to the register block's control flops, is bounded by one core period inside the block (10 ns in shift), with no hold check.
- ``s_axi_aresetn`` also drives ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` through one gate each, so that they are 0 from the moment it falls. The chip must time it as an input to those five outputs. Each path is constrained to one aclk period (1627.6 ps) with the 895 ps output budget taken from it, so it may take at most 732.6 ps inside the block. In shift mode the figures are 10 ns and 5 ns.
- Either reset may be asserted alone at any time, in traffic. No order between them is needed, and both must be asserted at power-up. A core reset alone keeps the settings and both coefficient sets. An AXI reset alone returns every setting to its default, and the output is zero until the block is configured again.
- In ``test_mode`` both resets bypass the synchronisers and act from the pins directly, and the tester must hold them steady while the chains shift.


Scan
----

The block has full scan in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk``, and chain 15 holds the register block's flops and shifts on ``s_axi_aclk``. The chains are stitched by location after placement.

- ``test_mode`` must be 1 for scan. It bypasses the reset synchronisers and enables the scan outputs. Each ``scan_out[k]`` is the tail of its chain ANDed with ``test_mode``, so it reads 0 in function.
- ``scan_en`` at 1 selects the scan input of every flop and holds every clock gate open through the SE pin of its ICG.
- Both must be 0 in function.
- The ASAP7 scan flop has an inverted output only, so every flop drives the next scan input from QN and a chain of ``n`` flops inverts ``n`` times. The flow writes each chain's flop order, length and inversion count to ``scan_chains.txt`` in the results directory, and the pattern generator must take the inversions from there.
- Only shift is timed, at 100 MHz, with half the period (5 ns) outside the block on every signal port. Capture is not constrained as a mode of its own. The ``shift`` Liberty models and SDC files cover it.


Power
-----

VDD and VSS reach the block only through its M9 straps, which run south to north across the core. They are 1.6 um wide, VDD and VSS alternate 5.4 um apart, and each net repeats every 10.8 um. The chip grid must connect to every strap.

The block's own static IR drop is limited to 2.5% of the supply per rail at SS (15.75 mV at 0.63 V), counted from its M9 straps. In the development build rebuild-8efdff7 the ``base``, ``eco`` and ``mute`` revisions dropped 2.11% (13.3 mV) and ``compact`` and ``compact_metal`` 1.66% (10.4 mV) on the worst rail, at 67.6 to 67.7 and 69.2 mW, the power of the workload at 80% load at SS. These are estimates, because they rest on the typical-only macro views and the specification's macro power. The drop of the chip grid down to the straps adds to the block's, so the chip must budget its own share on top of these figures. ``base``, ``eco`` and ``mute`` have the same grid, which ``make check-grid-frozen`` compares shape by shape.


Neighbours
----------

The port budgets assume the following neighbours. Each budget is the time that the outside path may take in one cycle of the port's clock, counted from the clock edge at the block's port registers. The minimum outside delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Clock
     - Outside budget
     - Drive and load
   * - West
     - the modulators, abutting
     - ``clk``
     - 325 ps from their launch to the block's pins
     - driven like BUFx4_ASAP7_75t_R
   * - East
     - the up-converter, farther away
     - ``clk``
     - 410 ps from the block's pins to their capture
     - at most 10 fF on each pin
   * - North
     - the AXI4-Lite interconnect
     - ``s_axi_aclk``
     - 895 ps each way
     - driven like BUFx4_ASAP7_75t_R, at most 5 fF on each output
   * - South
     - clock, reset and test control
     - both
     - 5 ns each way in shift
     - at most 5 fF on each ``scan_out``

Every ``sb_*`` pin goes straight to an input register (``sb_valid`` also to the clock gate of those registers), and every ``td_*`` pin comes from an output register, both placed beside their pins.


Spare cells
-----------

Revision ``compact`` carries spare cells for metal-only fixes; the released revisions have none. There are 28 clusters, one in the middle of every cell of a 7 x 4 grid over the core (25.4 um by 24.4 um), moved to the nearest free pair of rows where the grid point falls on a macro or a pin strip. Each cluster holds 16 cells in two abutting rows, 2.04 um2 in all, and the 28 clusters hold 57.2 um2, 0.74% of the cell area at placement.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - TIELOx1_ASAP7_75t_R
     - 1
     - ties every input of the cluster low
   * - SDFHx1_ASAP7_75t_R
     - 2
     - scan flops, clock, D, SE and SI tied low, off every chain and clock tree
   * - INVx2_ASAP7_75t_R
     - 2
     - inverters
   * - BUFx2_ASAP7_75t_R
     - 2
     - buffers
   * - NAND2x1_ASAP7_75t_R
     - 2
     -
   * - NOR2x1_ASAP7_75t_R
     - 2
     -
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1 (RVT)
     - 1 each
     -
   * - AO22x1_ASAP7_75t_R
     - 1
     - 2:1 mux with one of the inverters on its select, since the library has no mux cell

A cluster is named ``spare_C_R`` after its grid column ``C`` (0 to 6, west to east) and row ``R`` (0 to 3, south to north), its cells ``spare_C_R_CELL_N`` with ``N`` from 0 to 15, and its tie net ``spare_C_R_tie``. The cells are placed as fixed, the tie net is marked do-not-touch, and every output is open. A fix disconnects an input from the tie net and wires the cell in on metal. The lower-left corner of each cluster, in um from the die origin, is as follows.

.. list-table::
   :header-rows: 1

   * - Grid row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
     - Column 4
     - Column 5
     - Column 6
   * - 3
     - 11.772, 86.400
     - 37.206, 86.400
     - 62.586, 86.400
     - 92.718, 86.400
     - 113.454, 75.330
     - 145.584, 86.400
     - 165.888, 86.400
   * - 2
     - 11.772, 61.830
     - 37.206, 61.830
     - 62.586, 61.830
     - 92.718, 61.830
     - 113.454, 61.830
     - 128.790, 61.830
     - 165.888, 65.070
   * - 1
     - 11.772, 37.530
     - 37.206, 37.530
     - 62.586, 37.530
     - 92.718, 37.530
     - 113.454, 37.530
     - 128.790, 37.530
     - 165.888, 34.290
   * - 0
     - 11.772, 12.960
     - 37.206, 12.960
     - 62.586, 12.960
     - 92.718, 12.960
     - 113.454, 12.960
     - 128.790, 12.960
     - 165.888, 12.960


Spare cells of the metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ``compact_metal`` uses 23 spare cells of three clusters over the register block, and the other 25 clusters are as placed. Each used input left its cluster's tie net, which stays on the inputs that are still spare.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Used
     - Left
   * - ``spare_1_3``
     - NAND2 (2), NOR2 (2), AOI21, OAI21, OAI22, AO22, INV (2), BUF (2)
     - AOI22, SDFH (2)
   * - ``spare_2_3``
     - NAND2 (2), NOR2, OAI21, OAI22, AOI22, AO22
     - NOR2, AOI21, INV (2), BUF (2), SDFH (2)
   * - ``spare_2_2``
     - NAND2 (2), OAI21, OAI22
     - NOR2 (2), AOI21, AOI22, AO22, INV (2), BUF (2), SDFH (2)

``spare_2_3_nor2x1_5`` and ``spare_2_3_aoi21x1_6`` have pins under kept M2 wires with no free track, so a later fix should count them as used.

Masks of the metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mask-report`` compares the GDS of ``compact_metal`` with that of ``compact`` layer by layer (``scripts/mask_diff.py``). Nine masks differ, all of them between M1 and M5, and every layer from V5 up and every base layer is unchanged (``make mask-report`` on the development build, ``runs/compact-metal.rst``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in ``compact``
     - Shapes in ``compact_metal``
     - Differing shapes
     - Differing area (um2)
   * - M1
     - 487,113
     - 487,113
     - 64
     - 0.01
   * - M2
     - 272,076
     - 272,301
     - 526
     - 4.00
   * - V1
     - 1,641,972
     - 1,641,988
     - 237
     - 0.08
   * - V2
     - 338,593
     - 338,986
     - 861
     - 0.28
   * - M3
     - 170,508
     - 170,879
     - 653
     - 8.12
   * - V3
     - 70,370
     - 70,738
     - 512
     - 0.22
   * - M4
     - 40,267
     - 40,477
     - 277
     - 9.88
   * - V4
     - 32,557
     - 32,615
     - 58
     - 0.03
   * - M5
     - 5,297
     - 5,325
     - 28
     - 0.61


Building the revisions
----------------------

Every view is built from the checkout and the installed tools. The flow lays the block out once, as variant ``base-route``. The ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_slew.tcl``) runs on a routed database with sign-off's extraction. It swaps cell flavours in place for slew, hold and setup, sizes up or clones the drivers that a swap cannot mend, repairs hold in each mode with every unchanged cell locked, and routes the nets that lost their wires, or every signal net.

- ``make final`` (``VARIANT=base``, the default) turns ``base-route`` into the base revision.
- ``make final VARIANT=eco`` builds the production revision from the base revision in two rounds. ``eco-route`` repairs and routes every net again, and ``eco`` mends what the new wires moved without touching a wire.
- ``make final VARIANT=mute`` builds revision ``mute`` from the production revision in two rounds of the same kind, ``mute-route`` and ``mute`` (``doc/release-1.1.rst``).
- ``make final VARIANT=compact_metal`` wires the spare cells of the final ``compact`` database (``flow/eco_metal.tcl``) and routes the changed nets in up to three rounds, each judged by sign-off's ``routing`` and ``drc`` checks (``flow/eco_metal_route.tcl``, ``runs/compact-metal.rst``).
- ``make final VARIANT=compact`` lays the released synthesis out as ``compact-route`` with ``flow/compact.mk`` and builds revision ``compact`` from it in two rounds of the same kind, ``compact-reroute`` and ``compact`` (``runs/compact.rst``). Global placement starts the register block's cells from ``flow/register_seeds.csv``, their places in the frozen base layout; ``make register-seeds`` writes that file from the base layout, and ``make test`` checks it against a fresh copy.

``ECO_HOLD_MARGIN``, ``ECO_SLEW_REPAIR``, ``ECO_REROUTE_ALL``, ``ECO_SDC_FUNC`` and ``ECO_SDC_SHIFT`` set a round's targets. A stage is rebuilt when its own scripts, its sections of ``flow/config.mk`` or its settings change, comments aside. The production rounds take the built base revision as an order-only start, so a remade base that is unchanged does not remake them. Sign-off follows the revision with ``-D variant=NAME``, and the production and muting revisions have their own configurations (``signoff/mykonos_sfb_eco.toml``, ``signoff/mykonos_sfb_mute.toml``). The muting revision's added cell area is counted against the production revision's routed database as built: ``make signoff-revision`` measures its cell area with ``flow/cell_area.tcl`` and passes it as ``-D start_cell_area=UM2``.

``make signoff`` builds every revision from an empty build folder, with its hand-off views, runs ``signoff run --release`` on each and then the project's own scripts. The layout runs at 8 threads and the production and muting rounds at 12, set per round in the Makefile, because detailed routing repeats exactly only at a fixed thread count. The base and production revisions' sign-offs run on 4 threads beside the next build, and the compact chain builds beside the production chain from the shared synthesis and signs off once the base revision, whose pin order it keeps, is built. The target took 3 hours 5 minutes for all three revisions in the release 1.1 run and 3 hours 21 minutes in its rehearsal on another machine (``runs/release-1.1.rst``), and 2 hours 34 minutes for the two revisions of release 1.0 (``runs/release-1.0.rst``). It compares the figures with ``runs/signoff.csv`` and fails on any open item. After a change that moves a figure, ``make signoff SIGNOFF_FLAGS=--record`` writes that file anew, to be committed.
