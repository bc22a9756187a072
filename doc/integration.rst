mykonos-sfb integration notes
=============================

mykonos-sfb is one flat hard block in ASAP7, a 2:1 rectangle of about 200 x 100 um with its long side west to east. Its size follows from the first synthesis at 53% starting utilisation, so the exact outline comes with the LEF abstract. Subband samples enter on the west edge, time samples leave on the east edge, the AXI4-Lite slave sits on the north edge, and clocks, resets and scan are on the south edge. Signals use M1 to M7, and the supply is on M8 and M9.

The ports and their behaviour are specified in ``doc/interface.rst``, and the design, its floorplan and its budgets in ``doc/specification.rst``.


Pins
----

``flow/pins.tcl`` fixes the edge, the span and the order of every pin, and the pins of one group are at least 0.5 um apart. Buses run from bit 0 to the highest bit in the order below.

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

Each scan pair (``scan_in[k]``, then ``scan_out[k]``) is centred in its own sixteenth of the south edge. The clock pins sit at the middle, where both trees have their root.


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

- The arrival times of ``clk`` and ``s_axi_aclk`` at the block's two pins must differ by at most 10 ps, either way, at every corner. This is a checked integration requirement, and the chip's own timing must report it. Inside the block the 10 ps is added to the uncertainty between the two clocks and is not covered anywhere else.
- Both trees inside the block are built to the same insertion delay. The chip clock tree must balance that insertion delay against the registers of the neighbours, because every port budget counts from the mean clock arrival at the block's port registers. ``make report-clocks`` reports the latency of both trees at SS and FF on the final database, and the Liberty model will carry it once it is built.


Resets
------

- ``rst_n`` resets the core and ``s_axi_aresetn`` the register block. Both are active low and pass through a two-flop synchroniser on their own clock, so they may come from any source, but they act only on clock edges. The clock must run while a reset is asserted and released.
- Each reset must stay low for at least two cycles of its own clock (1.63 ns for ``rst_n``, 3.26 ns for ``s_axi_aresetn``), so that the synchroniser captures it on at least one edge.
- The wire from each reset pin to its first synchroniser flop is bounded by one core period inside the block.
- Either reset may be asserted alone at any time, in traffic. No order between them is needed, and both must be asserted at power-up. A core reset alone keeps the settings and both coefficient sets. An AXI reset alone returns every setting to its default, and the output is zero until the block is configured again.
- In ``test_mode`` both resets bypass the synchronisers and act from the pins directly.


Scan
----

The block has full scan in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk``, and chain 15 holds the register block's flops and shifts on ``s_axi_aclk``. The chains are stitched by location after placement.

- ``test_mode`` must be 1 for scan. It bypasses the reset synchronisers and enables the scan outputs. Each ``scan_out[k]`` is the tail of its chain ANDed with ``test_mode``, so it reads 0 in function.
- ``scan_en`` at 1 selects the scan input of every flop and holds every clock gate open through the SE pin of its ICG.
- Both must be 0 in function.
- The ASAP7 scan flop has an inverted output only, so every flop drives the next scan input from QN and a chain of ``n`` flops inverts ``n`` times. The flow writes each chain's flop order, length and inversion count to ``scan_chains.txt`` in the results directory, and the pattern generator must take the inversions from there.
- Only shift is timed, at 100 MHz, with half the period (5 ns) outside the block on every signal port. Capture is not constrained as a mode of its own.


Power
-----

VDD and VSS reach the block only through its M9 straps, which run south to north across the core. They are 1.6 um wide, VDD and VSS alternate 5.4 um apart, and each net repeats every 10.8 um. The chip grid must connect to every strap.

The block's own static IR drop is limited to 2.5% of the supply per rail (17.5 mV at 0.7 V), counted from its M9 straps. The drop of the chip grid down to the straps adds to it, so the chip must budget its share on top of the block's 2.5%. The specification estimates about 100 mW for the block, 31 mW of it in the macros. The static IR analysis has not run yet.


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
     - 325 ps from their launch to our pins
     - driven like BUFx4_ASAP7_75t_R
   * - East
     - the up-converter, farther away
     - ``clk``
     - 410 ps from our pins to their capture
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


Hand-off views
--------------

Both revisions, the engineering sample (base) and the production ECO, are handed over with the views below. The Makefile builds the base revision's views under ``build/flow/results/asap7/mykonos_sfb/base/``. The ECO revision has no script yet, so none of its views is built.

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - File
     - State
   * - GDS
     - ``make final``
     - ``6_final.gds``
     - not built yet
   * - Netlist
     - ``make final``
     - ``6_final.v``
     - not built yet
   * - SPEF
     - ``make final``, extracted with the platform's RCX rules
     - ``6_final.spef``
     - not built yet
   * - LEF abstract
     - no target yet
     -
     - not built yet
   * - Liberty
     - no target yet
     -
     - not built yet
   * - SDC per mode
     - sources ``constraints/mykonos_sfb_func.sdc`` and ``constraints/mykonos_sfb_shift.sdc``
     -
     - The sources read the port-budget helper of the installed ``signoff`` command (``/opt/signoff/sdc.tcl``), so a stand-alone copy for each mode is not built yet.
   * - Pin order
     - ``flow/pins.tcl``
     -
     - given in the table of pins above, with exact positions to come in the LEF abstract
