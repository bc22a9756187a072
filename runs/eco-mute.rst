Stream muting ECO (revision ``mute``)
=====================================

Revision ``mute`` adds STREAM_MUTE to the production revision's final database as a functional
ECO. This record covers the stage as built in the development build of 2026-12-23 on top of the
release 1.0 databases (``eco/6_final.odb`` of the release run at fa4545c). It is not a release
run.

Netlist patch
-------------

The RTL patch (``eco/mute/rtl.patch``) is synthesised by the project's synthesis script into
``mute-synth/1_2_yosys.v`` in 2.5 minutes. Yosys then names 1,037 registers of the first
butterfly's delay lines from another alias than in the released synthesis (``line_i[0][100]``
for ``line_i[5][15]``, for example), although that RTL is unchanged. A first ``equiv`` against
that netlist failed on 607 registers whose names had swapped partners. ``flow/register_names.py``
gives each register that is fed by another register through inverters and buffers alone the
name of its place in that chain in the released synthesis, counted from the chain's first
register, whose name is kept. With the released names, ``equiv`` of the production netlist
against the patched synthesis failed only where the function changes (read data bits 7 to 0,
the 32 output data registers and the 25 new registers).

A second rename came from the RTL itself: a commutator output assigned straight from
``read_stream`` took that register's name. The commutator now gives the next block's stream as a
one-hot select, so ``read_stream`` keeps its name.

``flow/eco_patch.py`` lists the 25 new registers and the gates of their D cones from the patched
synthesis. A gate whose function and inputs match a gate of the production netlist, with buffer
chains looked through, reuses that gate's output, which kept the reset logic of both domains and
the test-mode inverter. ``flow/eco_mute.tcl`` adds by hand what changes in existing registers:
an AND with the held bit ahead of each of the 32 output data registers, and the read data of
STREAM_MUTE and of the new ID in bits 7 to 0. It then places, buffers, clocks and stitches the
new cells:

::

   eco_patch: 25 new registers, 83 new gates, 108 new nets
   eco_mute: address[2] is taken from net11100
   eco_mute: 17 clk registers join chain 14 ahead of egress.td_q\[1\]$_SDFF_PN0_
   eco_mute: 8 s_axi_aclk registers join chain 15 ahead of regs.groups\[3\].lanes\[0\].inner_byte\[1\]$_DFF_P_
   eco_mute: 210 new cells, 26.27 um2, 43 repeaters; 79 start nets lose their wires

- New registers start among their unit's registers and new gates at the mean of the pins they
  drive, so that each cone sits beside the register it feeds. Legalisation moves only new cells,
  with every start cell locked and one free site on each side of a new cell.
- A net whose far loads lie over 60 um from its driver gets a chain of BUFx4 repeaters along the
  line, at most 60 um apart. Each MUTE net has three.
- ``address[2]`` comes from its flop's buffered branch (``net11100``, behind ``place11103``), not
  from the inverter's net at 120.0 ps.
- Each new register hangs on the nearest leaf of its own ungated tree (``clknet_leaf_65_clk_regs``
  and ``clknet_1_1__leaf_s_axi_aclk_regs``).

The repair sessions of the ECO stage then ran at the production targets with 5 ps of hold
margin: 31 hold buffers in ``func`` (the worst miss was -44.0 ps at the SI pin of a new register,
on unextracted wires), none in ``shift``, one flavour swap for slew, and no pin over 120 ps.

On the repaired database, before routing, sign-off's ``equiv``, ``structure``, ``crossings`` and
``frozen`` (with the 25 new sinks excepted) passed, and ``scripts/scan_shift_sim.tcl`` passed
through all 16 chains with the 25 new registers (7,377 scan flops).

DRT-1231
--------

The closing trial on the base revision, and the first route of this revision, stopped with
DRT-1231 at scan pins of flops far from any change:

::

   [ERROR DRT-1231] Pin coef_port.coef_read_data\[27\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin sharpen.self_mult_q.b_reg\[0\]$_DFF_P_/SI does not have access point

Both errors came in the 2nd optimisation iteration, not in pin access. The guides of every net
that kept its wires are cleared, but the detailed router still takes up any net with a shape in
a window that holds a violation, and for such a net it finds pins from their shapes. A pin whose
M1 or M2 shape crosses the edge of the window while all its access points lie outside it has no
access point in that window, and the run stops. The first pass left 1,416 violations, most of
them where new cells stand under wires of nets that kept theirs (a scan flop's M2 pin bars under
a neighbour's M2 wire), so the later iterations took up neighbouring nets all over the change,
and each retry found another such pin. With the nets that kept their wires held as special nets,
the router never takes them up, and DRT-1231 did not occur.

A later trial on a copy of the production database with a synthetic change of the same kind
(113 cells, 228 nets, 4 threads) found what fills those windows. Read back, the kept clock nets
break their tree's double-spacing rule (36 nm on M1 to M3) against the rails and neighbours at
about 500 places all over the die, a rule of the router that the first route and sign-off's DRC
accept. Of 575 violations after pass 1, 503 were of that kind, and the error stopped pass 2 at
``coef_port.coef_read_data[27]/SI``, whose M2 bar (x 124.721 to 124.844 um, access point at
124.749) the pass-2 window edge at x 124.830 cuts, next to two violations of
``clknet_0_coef_port.read_clk`` against VDD. With the rule taken off the kept clock nets, pass 0
fell to 574 violations and no DRT-1231 came up to pass 4.

Holding the kept nets needs two more things. The access points stored by the last route stop the
router once their nets are special (DRT-0300 in the trial, and the crash in write-back below),
so the script clears them before routing. A new cell under a held wire is never checked against
it, so the script stops with a list of such cells, or with ``ECO_RELEASE_OVER_CELLS=1`` routes
those nets again. On the synthetic change, with its cells placed clear of held wires, the script
routed the 228 nets to zero violations in 11.5 minutes (442, 44, 19, 10, 10 and 0 by pass),
changed no other net's wires, and gave the same database in three runs. It has not been run on
revision ``mute`` yet.

Incremental route
-----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - 1
     - ``flow/eco_route.tcl``: 347 nets open, guides of the other nets cleared, a net at a
       DRT-1231 pin loses its wires for the next session
     - DRT-1231 in sessions 1 and 2; session 3 stopped at 554 violations after 9 iterations
   * - 2
     - ``flow/eco_route_incremental.tcl`` with ``flow/held_wires.tcl`` as at 2e58b7e: every other
       net held as special wires, and the 15 held nets whose M1 or M2 wires
       cross a new cell's shapes lose theirs too (361 nets open)
     - 952, 124, 116, 35 and 23 violations in the first five iterations, then 12 to 25 up to the
       64th; 10 M2 shorts left; the router crashed writing its result
   * - 3
     - as 2, and a held net is also routed again when its M2 wires cross the whole area of a new
       cell, whose pins need those tracks (575 nets open, 228 of them released held nets)
     - 1,539, 133, 104, 11, 5, then 1 to 8 up to the 64th; one M2 short left; the same crash

Attempt 1 was stopped in its third session after 9 iterations at 8 threads (about 25 minutes a
session), since the violations had stayed near 560 for five iterations. Attempt 2 held 56,888
nets unchanged and routed 361 in about 3 minutes an iteration, with DRT-1231 gone, but ended
with 10 shorts on M2, each between a held net and a new one:

::

   violation type: Short
   	srcs: net:regs.groups\[2\].lanes\[0\].inner_gate.enable net:mute_net_15593_
   	bbox = (63.0850, 85.4640) - (63.1310, 85.4820) on Layer M2
   violation type: Short
   	srcs: net:_04690_ net:mute_repeater7_y
   	bbox = (154.6510, 54.8460) - (154.7150, 54.8640) on Layer M2

Eight of them lie around (62.4 to 63.6, 84.2 to 86.5) among the new registers of the register
block, and two at repeaters. A new gate's pins are on M1, and its only way up is a via to M2,
which a held M2 wire above the pin blocks. The check for cells under held wires looks at the
cells' own M1 and M2 shapes, not at the M2 tracks that their pins need. After the last
iteration OpenROAD stopped with a segmentation fault in ``drt::io::Writer::updateDb``, so the
routed state was not written.

Attempt 3 gave up the held nets with M2 wires over any new cell as well, which cleared every
short but one:

::

   violation type: Short
   	srcs: net:ingress.inner_self\[49\] net:mute_net_45208_
   	bbox = (63.6030, 84.0060) - (63.6350, 84.0240) on Layer M2

It crashed again after the last iteration, in ``odb::dbITerm::setAccessPoint`` called from
``drt::io::Writer::updateDbAccessPoints``: the router writes access points back to every pin,
and the held nets' pins are marked special for the run. Both attempts ran from the same repaired
database (the ECO stage of 7d74dcd, 6 minutes at 8 threads up to routing). Attempts 2 and 3
took about 45 and 25 minutes at 8 threads.

Three attempts have not routed the change incrementally. The next steps are to leave the held
nets' pins unmarked (or to write the routed nets back in a session of their own, as the DEF
splice of the method suggests), and to give up the held net in the last short or keep new cells
a site further from the register block's wires. Routing the revision as the production revision
was, every signal net again, would break the 500-net ceiling, which would then stay a listed
miss. The revision is therefore not routed, and sign-off of revision ``mute`` has not been run on
a routed database.

What was not run
----------------

- Routing of revision ``mute`` to zero violations, and everything after it: extraction, timing
  at every corner, ``electrical``, ``goals`` (cells moved, added area, nets routed again),
  ``lvs``, ``drc``, power and IR drop, the hand-off views of ``handoff/mute/`` and the
  before-and-after table against the production revision.
- ``make signoff`` of the three revisions from a clean checkout.
