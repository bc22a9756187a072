Metal-only fix of the compact derivative
========================================

Revision ``compact_metal`` resets the INNER and OUTER self weights to 1.0 (0x4000) in both the
shadow and the active copy and reads ID 0x5346_4205. It is a change of the final ``compact``
database of the release 1.2 build (a305103) that uses spare cells alone: no cell is added,
removed, moved, resized or swapped, and only spare cells' connections and wires on M1 to M5
change. This record covers the netlist change, its routing rounds and its sign-off in the
development build, on the tree that commit b8d9284 holds (the hand-off views' ``built.txt``
names its parent, ccde23a, with those changes uncommitted).

Patch
-----

``eco/compact_metal/rtl.patch`` changes the reset values and the ID in ``sfb_regs``. Read data
bit 2 is set from ``address[11:2]`` equal to zero alone, as the metal-only logic builds it. Only
a settings read loads that register with address zero, so no response differs from the
register map, and ``equiv`` can compare the layout with the synthesis of the patch register by
register. ``make compact_metal-synth`` synthesises the patched RTL with the project's script
(``files.synth``).

``flow/eco_metal.tcl`` maps the patch onto the spare cells of the final ``compact`` database.
Each connection is found by query: the address bits from the address flops, the reset from the
synchronised AXI reset's buffer tree (29 leaves, the leaf of the right polarity nearest to each
spare), the shadow bit from the shadow register's output, and the write data bit from the AND
gate that drove the shared shadow D net. A register output is taken from a buffer that it
already drives, the one with the fewest loads, where there is one.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Function
     - Inputs
     - Output
   * - ``spare_2_3_nand2x1_4``, ``nand2x1_11``, ``oai21x1_13``, ``oai22x1_14``, ``spare_1_3_nand2x1_4``
     - NAND of two inverted address bits (OAI pins tied in pairs)
     - ``address[2:3]``, ``[4:5]``, ``[6:7]``, ``[8:9]``, ``[10:11]``
     - ``metal_id_pair0`` to ``metal_id_pair4``
   * - ``spare_2_3_nor2x1_12``, ``spare_2_3_aoi22x1_7``
     - NOR of two pairs
     - ``metal_id_pair0``, ``1`` and ``metal_id_pair2``, ``3``
     - ``metal_id_quad0``, ``metal_id_quad1``
   * - ``spare_1_3_nand2x1_11``
     - NAND of the quads
     - ``metal_id_quad0``, ``metal_id_quad1``
     - ``metal_id_low_eight``
   * - ``spare_1_3_nor2x1_5``
     - NOR, the ID select
     - ``metal_id_low_eight``, ``metal_id_pair4``
     - ``metal_id_select``
   * - ``spare_2_3_ao22x1_15``
     - OR into read data bit 2
     - the old D net of ``regs.s_axi_rdata[2]`` (``_08820_``), ``metal_id_select``
     - ``metal_read_data_2``
   * - ``spare_1_3_ao22x1_15``, ``bufx2_3``, ``bufx2_10``
     - reset OR write data bit 14, two buffers of four loads
     - reset leaf ``net14483``, ``coef_port.coef_write_data[46]``
     - ``metal_shadow_self_inner``, ``metal_shadow_self_outer`` to the eight shadow registers
   * - ``spare_1_3_oai21x1_13``, ``oai22x1_14``, ``spare_2_2_nand2x1_4``, ``nand2x1_11``, ``oai21x1_13``, ``oai22x1_14``
     - NAND of the inverted reset and the inverted shadow bit
     - reset leaves ``net15264`` and ``net15256``, the shadow registers' outputs or their hold buffers
     - ``metal_active_outer0``, ``inner2``, ``inner0``, ``inner1``, ``outer1``, ``inner3``
   * - ``spare_1_3_nor2x1_12`` and ``invx2_2``, ``spare_1_3_aoi21x1_6`` and ``invx2_9``
     - NOR of the reset and the old D net, then an inverter
     - ``net14483``, ``_08089_`` and ``_08074_``
     - ``metal_active_outer2``, ``metal_active_outer3``

The eight shadow flops leave the shared net ``_08326_``, which keeps ``regs.low_buffer[14]``
(the coefficient window's low half), and the eight active flops and ``regs.s_axi_rdata[2]`` take
new D nets. The six old gates whose only load moved keep an open output. The script clears the
do-not-touch mark of the three tie nets before it frees 60 pins from them (ODB-0372 otherwise).
It ends::

   eco_metal: AXI reset tree from _15815_ has 29 leaves
   eco_metal: 23 spare cells used, 23 new nets, 56 nets lose their wires

Pin access and tapped nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any change the script lists, for each of the 81 pins of the chosen spares, the M2 tracks
over the pin that no other net's M2 wire or V1 via blocks within spacing. Every pin has one to
four (``spare_2_3_nor2x1_5`` and ``aoi21x1_6``, which have none at some pins, were not chosen).
For example::

   eco_metal: access spare_2_3_oai21x1_13/A2: 1 free M2 tracks 86.805
   eco_metal: access spare_1_3_ao22x1_15/B1: 1 free M2 tracks 86.805
   eco_metal: access spare_2_2_nand2x1_4/A: 4 free M2 tracks 61.893 61.929 61.965 62.001

Every net whose connections change loses its wires, and each is listed with its shapes by layer
first. None has wire on V5 or above, and the script stops on one that has:

.. list-table::
   :header-rows: 1

   * - Nets
     - Pins
     - Wires before (layers)
   * - ``net16074`` (buffered ``address[2]``, 39 loads)
     - 41
     - M2 to M4
   * - ``net20761``, ``net19876``, ``net23509``, ``net20050``, ``net23204``, ``net23214``, ``net23465`` (hold-buffer branches of ``address[3:9]``)
     - 3 or 4
     - M2, M3
   * - ``_05976_``, ``_07126_`` (``address[10]``, ``address[11]``)
     - 6
     - M2 to M4
   * - ``_08820_`` (old read data D net)
     - 3
     - M2 to M4
   * - reset leaves ``net14483``, ``net15264``, ``net15256``
     - 19, 8, 22
     - M2 to M4
   * - ``coef_port.coef_write_data[46]``, ``_08326_``
     - 5, 2
     - M2 to M4
   * - shadow outputs and their hold-buffer branches ``net21784``, ``_06175_``, ``net21833``, ``net21857``, ``net21694``, ``net21606``
     - 3 to 6
     - M2 to M4
   * - old D nets ``_08089_``, ``_08074_`` (now to the NORs) and ``_08239_``, ``_08119_``, ``_08224_``, ``_08104_``, ``_08209_``, ``_08194_`` (driver only)
     - 1 or 2
     - M2 to M4
   * - tie nets of ``spare_1_3``, ``spare_2_2``, ``spare_2_3``
     - 13 to 28
     - M2 to M4
   * - 23 new nets
     - 2 to 5
     - none

Routing rounds
--------------

Each round holds every other signal net as special wires (``flow/held_wires.tcl``), routes the
open nets on M2 to M5 (``flow/eco_metal_route.tcl``), writes the flow's final report and GDS, and
is judged by ``signoff run --only routing,drc``. The script stops if a held net changes a shape
or an open net reaches M6.

A first patch (development trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first patch drove the eight shadow registers from the AO22 alone and took the shadow and
address bits from the registers' own outputs, with the inner active weights of all four groups
on ``spare_2_2``. Its two rounds showed the cause that the review expected:

::

   round 1: 48 nets routed; DRT-0199 213, 17, ..., 0
   routing: Corner_Spacing/M3 16, each between a held net and a routed one; drc: M3.S.6 2
   round 2 (both nets of each violation, from round 1): 28 nets; DRT-0199 104, 1, 1, 1, 0
   routing: Corner_Spacing/M3 4; drc: pass (38 of 190 windows)

Sign-off's ``frozen`` passed on round 2 with 69 nets routed again and no cell added, removed,
resized or moved. ``electrical`` failed: 21 pins over 120 ps at SS, worst 132.0 ps at the eight
shadow D pins on the AO22, 125.2 ps on ``_06175_``, whose scan flop drove 30 um more wire to
``spare_2_2``, and 123.5 ps on the output of ``regs.address[2]``. ``slack`` passed. The final
patch above buffers the shadow net and takes each bit from a buffer where one exists.

Final patch
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Round
     - Start and nets routed
     - Router (DRT-0199)
     - Sign-off ``routing`` and ``drc``
   * - 1
     - the patch, 50 nets
     - 230, 20, 6, 5, 0
     - 24: corner spacing M2 5, M3 11, end-of-line M4 8 (four sites); M3.S.6 1
   * - 2
     - round 1, 77 nets released within 0.1 um of a violation, 9 kept (clock nets, wire above M5), one taken back when global routing sent it to M6
     - 251, 24, 2, 0
     - 32: corner spacing M2 11, M3 19, M4 2; M2.S.6 2, M3.S.6 7
   * - 3
     - round 2, every net but the 2,433 clock nets and nets with wire above M5 unheld, 5 passes
     - 120 in every pass
     - 58 over the whole die: corner spacing M2 1, M3 40, M4 1, end-of-line M2 to M5 16; 11 DRC markers

Round 2 released the nets around each violation as well as its own two, so that the wires near
it would be routed together under every rule. It routed more wires beside held ones and gave more
violations. Round 3 held only the clock nets and the nets with wire above M5, so that the router
would apply every rule between the new wires and the rest.

In round 3 the router found 120 violations, nearly all end-of-line keep-out on M3 and M4, that
it could not clear in five passes. Sign-off found 58 violations on that database, most of them
far from the change (at 79.8, 38.5 um and 93.8, 92.0 um, for example), against 32 in round 2.

The cause was traced afterwards from the two rounds' DEF files (a comparison of each net's
routing statements, round 2 against round 3) and sign-off's list of round 3. Round 3 routed no
net: round 2's output was its input, and no net lacked wires. What it changed is 266 patch
rectangles (``RECT`` in the DEF, 4 to 85 nm long, 193 on M3, 38 on M4, 33 on M2, 2 on M5) that
the router added at wire ends of 256 unheld nets while it wrote them back; no other statement of
any net changed. 51 of sign-off's 58 violations lie within 0.1 um of a patch added to one of
their two nets. The router's patches for its own end-of-line and minimum-area model thus broke
corner spacing and end-of-line rules as sign-off reads them, all over the die.

The script's line "0 unheld nets changed their wires" was wrong. Its comparison
(``wire_shapes`` in ``flow/held_wires.tcl``) walks each wire by ``dbWirePathItr``, which does
not return patch rectangles, so a net that gains only patches reads as unchanged. The held nets
are not affected, since each gets back the very wire object that was detached from it, and
sign-off's ``frozen`` and ``goals`` count shapes on their own; but the script's check of the
unheld nets, and its check that no routed net has wire above M5, do not see patches. This
weakness is listed here and in ``doc/design_review.rst``; the comparison has not been changed.

None of the three rounds gave a clean route, so ``compact_metal`` is a listed miss, and the
revision is the round with the fewest violations, round 1. The Makefile's ``final`` step makes
that choice by the count in each round's ``routing/violations.txt``. No round of the trial or of
the final patch routed a net above M5, and every held net kept its shapes.

Two rows stand in ``signoff/pending``:

::

   mykonos_sfb_compact_metal:routing  24 rule violations ...
   mykonos_sfb_compact_metal:drc  one M3.S.6 corner spacing marker in the 38 windows checked ...

What the rounds showed is that the router does not keep corner-spacing and end-of-line rules
against wires it holds as special nets, and that every net routed beside held wires risks one
such violation (16 on 48 nets, 24 on 50, 32 on 77). Releasing a violation's own nets mends it
and makes new ones in proportion to the nets released. Round 3, with only the clock nets and the
upper-layer nets held, did not mend them either: it added patches to 256 nets across the die,
and these made most of its new violations. A clean route needs a router that checks these rules against the wires that it
holds.

Sign-off
--------

``make signoff-revision VARIANT=compact_metal SIGNOFF_FLAGS=--record`` on round 1, with its
hand-off views built and committed first, ended::

   SIGNOFF OPEN mykonos_sfb_compact_metal (not signed off): 28 passed; open: routing, drc;
   not applicable: antenna, levels, faults, record

Among the 28, ``equiv`` proved the layout's netlist against the patched synthesis, ``rtl``
compared it with the patched RTL (with the IDFT delay lines under ``[[retimed]]``, as on
``compact``, since the layout keeps the released names), ``frozen`` passed from the final
``compact`` database with ports, pins, pin order, outline, placement, base layers and clock tree
kept and the layers V5 to M9 unchanged, and ``goals`` passed with 56 nets routed again and no cell
added, removed, resized or moved. ``bench`` (12 runs of the patched bench), ``gatesim``,
``coverage`` (99.4% of lines, 98.1% of branches), ``mutants`` (90%, 85% of control mutants),
``lvs``, ``slack``, ``electrical``, ``clocks``, ``ir`` and ``power`` passed. ``record`` wrote the
revision's 18 figures to ``runs/signoff.csv``. The project's own scripts passed: the floorplan
check with the 23 used spare cells listed (and without the list it fails on their 81 pins), the
SLVT share and hold buffers (5.39%), the clock report, the scan shift through all 16 chains and
the four-state reset with ID 0x5346_4205. ``make mask-report`` lists nine changed masks
(``doc/integration.rst``).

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

Every changed path and tapped net, from ``make revision-report VARIANT=compact_metal`` (worst
transition at SS, and worst setup and hold slack through the driver over both modes and all three
corners):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Transition (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``_06175_``
     - ``regs.groups[2].lanes[1].inner_byte[6]$_DFF_P_/QN``
     - 5
     - 115.4
     - +1125.4
     - +29.3
   * - ``_05976_``
     - ``regs.address[10]$_DFF_P_/QN``
     - 5
     - 115.1
     - +990.4
     - +31.4
   * - ``metal_id_quad1``
     - ``spare_2_3_aoi22x1_7/Y``
     - 1
     - 113.2
     - +1118.9
     - +122.0
   * - ``_07126_``
     - ``regs.address[11]$_DFF_P_/QN``
     - 5
     - 113.2
     - +963.3
     - +31.2
   * - ``metal_id_select``
     - ``spare_1_3_nor2x1_5/Y``
     - 2
     - 107.6
     - +1091.5
     - +91.0
   * - ``metal_active_inner0``
     - ``spare_2_2_nand2x1_4/Y``
     - 1
     - 96.9
     - +920.8
     - +62.7
   * - ``net16074``
     - ``place16077/Y``
     - 40
     - 96.2
     - +860.6
     - +109.3
   * - ``metal_active_inner3``
     - ``spare_2_2_oai22x1_14/Y``
     - 1
     - 96.1
     - +925.5
     - +60.0
   * - ``metal_active_inner1``
     - ``spare_2_2_nand2x1_11/Y``
     - 1
     - 92.4
     - +923.8
     - +57.1
   * - ``metal_active_outer1``
     - ``spare_2_2_oai21x1_13/Y``
     - 1
     - 92.4
     - +927.6
     - +63.2
   * - ``metal_id_quad0``
     - ``spare_2_3_nor2x1_12/Y``
     - 1
     - 91.6
     - +1091.5
     - +121.6
   * - ``net14483``
     - ``place14486/Y``
     - 18
     - 90.2
     - +919.6
     - +195.4
   * - ``net15256``
     - ``place15259/Y``
     - 21
     - 88.6
     - +920.8
     - +213.6
   * - ``metal_active_inner2``
     - ``spare_1_3_oai22x1_14/Y``
     - 1
     - 85.7
     - +1154.0
     - +50.6
   * - ``net21694``
     - ``hold21697/Y``
     - 2
     - 70.5
     - +1301.2
     - +28.4
   * - ``metal_active_outer0``
     - ``spare_1_3_oai21x1_13/Y``
     - 1
     - 70.1
     - +1156.1
     - +45.1
   * - ``net21606``
     - ``hold21609/Y``
     - 3
     - 67.1
     - +1294.2
     - +28.3
   * - ``net21857``
     - ``hold21860/Y``
     - 2
     - 60.7
     - +1307.5
     - +27.1
   * - ``net21833``
     - ``hold21836/Y``
     - 2
     - 60.5
     - +1291.4
     - +30.5
   * - ``metal_read_data_2``
     - ``spare_2_3_ao22x1_15/Y``
     - 1
     - 59.8
     - +203.4
     - +75.8
   * - ``net23214``
     - ``hold23217/Y``
     - 3
     - 57.5
     - +318.2
     - +42.4
   * - ``net15264``
     - ``place15267/Y``
     - 7
     - 56.4
     - +308.1
     - +135.9
   * - ``net20050``
     - ``hold20053/Y``
     - 3
     - 55.1
     - +332.2
     - +30.6
   * - ``net23465``
     - ``hold23468/Y``
     - 3
     - 51.7
     - +147.3
     - +40.1
   * - ``metal_shadow_self_inner``
     - ``spare_1_3_bufx2_3/Y``
     - 4
     - 50.7
     - +919.6
     - +69.3
   * - ``metal_id_pair3``
     - ``spare_2_3_oai22x1_14/Y``
     - 2
     - 50.5
     - +1118.9
     - +132.6
   * - ``metal_shadow_self_outer``
     - ``spare_1_3_bufx2_10/Y``
     - 4
     - 48.8
     - +921.4
     - +69.8
   * - ``metal_id_pair2``
     - ``spare_2_3_oai21x1_13/Y``
     - 2
     - 48.2
     - +1131.7
     - +122.0
   * - ``net23204``
     - ``hold23207/Y``
     - 2
     - 46.8
     - +336.1
     - +34.6
   * - ``net23509``
     - ``hold23512/Y``
     - 2
     - 45.2
     - +352.0
     - +28.9
   * - ``net21784``
     - ``hold21787/Y``
     - 2
     - 44.8
     - +1344.0
     - +27.2
   * - ``net20761``
     - ``hold20764/Y``
     - 2
     - 44.0
     - +346.4
     - +24.8
   * - ``metal_id_pair4``
     - ``spare_1_3_nand2x1_4/Y``
     - 1
     - 43.9
     - +1238.9
     - +91.0
   * - ``metal_id_pair0``
     - ``spare_2_3_nand2x1_4/Y``
     - 1
     - 43.3
     - +1091.5
     - +121.6
   * - ``net19876``
     - ``hold19879/Y``
     - 2
     - 42.7
     - +338.5
     - +28.1
   * - ``metal_active_outer3_low``
     - ``spare_1_3_aoi21x1_6/Y``
     - 1
     - 40.2
     - +938.6
     - +54.8
   * - ``metal_id_low_eight``
     - ``spare_1_3_nand2x1_11/Y``
     - 1
     - 39.2
     - +1091.5
     - +121.6
   * - ``metal_active_outer2_low``
     - ``spare_1_3_nor2x1_12/Y``
     - 1
     - 38.7
     - +955.7
     - +53.0
   * - ``coef_port.coef_write_data[46]``
     - ``_56168_/Y``
     - 4
     - 35.1
     - +389.9
     - +20.7
   * - ``metal_active_outer2``
     - ``spare_1_3_invx2_2/Y``
     - 1
     - 35.0
     - +955.7
     - +53.0
   * - ``metal_active_outer3``
     - ``spare_1_3_invx2_9/Y``
     - 1
     - 34.8
     - +938.6
     - +54.8
   * - ``metal_shadow_self``
     - ``spare_1_3_ao22x1_15/Y``
     - 2
     - 30.8
     - +919.6
     - +69.3
   * - ``metal_id_pair1``
     - ``spare_2_3_nand2x1_11/Y``
     - 1
     - 28.8
     - +1143.1
     - +121.6
   * - ``_08820_``
     - ``_56917_/Y``
     - 2
     - 27.5
     - +203.4
     - +75.8
   * - ``_08326_``
     - ``_57025_/Y``
     - 1
     - 19.2
     - +1067.3
     - +64.3

The three tie nets and the eight old D nets, two of which now feed a NOR of the fix, are not in
the report: the tie nets are constant and the old D nets' drivers are untouched gates.

