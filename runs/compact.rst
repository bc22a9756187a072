Compact derivative: detailed routing, ECO rounds and sign-off
=============================================================

The routing and closing runs of revision ``compact`` at 734be71 and after, on the global-routed
layout of ``runs/compact-place.rst``, at 8 threads. The development build kept the released
revisions' build folder, so ``base`` and ``eco`` were not built again here.

Detailed routing
----------------

Detailed routing of ``compact-route`` took 44 min 8 s and ended clean, with about the same
violation sequence as the released layout (16,878, 2,570, 2,064, 105, 4, 0)::

   [INFO DRT-0199]   Number of violations = 18699.
   [INFO DRT-0199]   Number of violations = 2705.
   [INFO DRT-0199]   Number of violations = 1991.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

ECO stage
---------

On sign-off's extraction of the routed layout the production targets were met except for
transition: setup +2.54 ps and hold +4.51 ps at the worst corner in one session, and 44 pins
over 120 ps at SS, the worst being ``s_axi_rdata[26]`` at 166.5 ps and the D pin of
``ingress.out_weight_nb[10]`` at 158.1 ps. Flavour swaps, larger sizes and one cloned driver
mended all but four nets:

::

   ingress.out_weight_nb[10]$_DFF_P_/D   120.00  158.12  -38.12 (VIOLATED)
   s_axi_rdata[31]                       120.00  126.05   -6.05 (VIOLATED)
   s_axi_rdata[28]                       120.00  123.43   -3.43 (VIOLATED)
   s_axi_rdata[27]                       120.00  121.78   -1.78 (VIOLATED)

The cause is in the placement. The mux of ``weight_nb[10]`` (``_55759_``) and its buffer
(``place14199``) sit at the east edge (x = 178 um), 131 um from the ingress register that reads
them, and the last buffers of the coefficient read data on ``s_axi_rdata[26:31]`` sit beside the
coefficient macro at x = 144 um, 70 um from their pins. In the released layout the same mux sits
at x = 83.5 um. Global placement pushed most of the register block's settings registers and
their muxes out of the denser west region towards the east end (``runs/compact-place.rst``).
Such a net is too long for any driver, and the ECO stage had no step for it, since its clones
need four loads and its slew list leaves out ports. ``ECO_SPLIT_WIRES`` (compact only) adds one:
a net still over the limit takes a buffer every 45 um along the way from its driver to the
middle of its loads, with output ports counted as loads. It put two buffers on the weight net
and one on each of the three AXI nets.

The first ECO round routed only the 16 nets that changed, as the base revision's ECO does. The
router's first pass left 689 violations and the next two 502 and 498, nearly all spacing on
M1 (149) and M2 (345), which did not fall::

   [INFO DRT-0199]   Number of violations = 502.
   Viol/Layer          M1     M2     V3     V5
   CutSpcTbl            0      0      1      4
   Metal Spacing      149    345      0      0

With each pass taking 3.5 min over the whole die and 64 passes allowed, we stopped the session
and did not trace the violations to their cells. The likeliest cause is the one met in the muting
revision: the new and resized cells stand under wires of untouched nets, whose guides the stage
clears, so the router cannot move those wires. The round now routes every signal net again, as
the production revision's first round does (``compact-reroute``), and a second round
(``compact``) mends what the new wires moved by flavour swaps alone.

The first pair of rounds ended with setup at -57.4 ps on one endpoint and 17 pins over 120 ps
after the flavour swaps of ``compact``. The failing path ran through the two buffers on the
weight net, in the wrong order::

   place14199/Y (BUFx10_ASAP7_75t_SL)       x = 178 um   972.4
   split_wire025945/Y (BUFx6f_ASAP7_75t_L)  x =  92 um  1051.6
   split_wire125946/Y (BUFx6f_ASAP7_75t_L)  x = 143 um  1102.7
   ingress.out_weight_nb[10]$_DFF_P_/D      x =  48 um  1122.8   slack -57.44

``insert_buffer`` leaves the original net on the load side, so the buffer placed nearest the
loads, inserted first, ended up driven straight from the driver, and the wire ran 216 um instead
of 131. The buffers are now inserted from the driver's side. The other pins over the limit came
from wires that the reroute lengthened (for example the clone of ``rebuffer19286`` at 151 ps and
the weight net ``out_weight_nb[13]`` at 141 ps), which a round of flavour swaps cannot mend.

Delay-line register names
-------------------------

A trial of ``equiv``, ``structure`` and ``rtl`` on the routed layout before the ECO passed
``equiv`` and ``structure`` with the spare cells in, and failed ``rtl``::

   FAIL  rtl          5 of 6 items passed, 140 s
         fail registers: 279 of 6836 registers' next states differ from the RTL: idft.butterfly1.line_q[0][0], ...
         note: 629 registers of the RTL have no partner: idft.butterfly3.line_q[5][18], ...
         note: 627 registers of the final netlist have no partner: idft.butterfly1.line_q[0][100], ...

These are the figures of revision ``mute``. The released synthesis stores five of the IDFT's
delay lines as two wide words each and names every flop by word and bit, so
``idft.butterfly1.line_q[1][5]`` holds element 16, and 93 such names are other elements' names
in the RTL. The layout keeps the released names, and ``rtl`` passes on the base revision's
netlist with the same names and the same RTL, so its pairing takes another turn on this netlist;
we did not find what decides it. The RTL side of the check was the same in both runs (its
elaboration logs are identical), and the outcome did not follow the output folder's name.

In a copy of the routed layout we renamed the 1,347 flops whose names are not their elements
(element = (word x word width + bit) / element width). ``rtl`` then passed with every register
proved, and ``equiv`` against the released synthesis failed on 186 registers, the 93 colliding
names on both sides. Since ``files.synth`` is the released synthesis, the names stay, and the
five lines are listed under ``[[retimed]]`` in ``signoff/mykonos_sfb_compact.toml`` with that
reason, as in ``mute``. ``equiv`` proves every one of them.
