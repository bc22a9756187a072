Closing the base revision
=========================

The ``make signoff`` run at b0baa44 (``runs/signoff-make-b0baa44.rst``) measured every check
clean except hold at five scan chain heads in shift mode and at one coefficient macro data pin at
FF. Both were traced to their causes on that run's database and parasitics and fixed in the flow,
and added the ECO stage on the routed database that catches what is left.

Chain heads: the flow did not time them
---------------------------------------

The worst path, ``scan_in[11]`` into the SI pin of
``ppn.g_pair[0].multiply_i.a_reg[11]``, was timed on the b0baa44 database with sign-off's SS
extraction, once in the flow's own session (the ORFS Liberty lists, both corners loaded) and once with
sign-off's Liberty lists, reading the shift constraints in both.

======================================  ==============================  ==============  ==========
Term (SS, ps)                           flow session, scan_en held at 1  flow session,   sign-off
                                                                         gates timed
======================================  ==============================  ==============  ==========
path timed                              no ("No paths found")           yes             yes
mean-arrival reference register         idft.twiddle2 ... carry_reg[27]  same            ingress.out_i[15]
input delay (reference arrival)         275.8                           275.8           260.7
port, port buffer and wire              44.1                            44.1            44.1
capture clock at the SI flop            untimed                         332.6           332.6
slack                                   WNS +8.5 over what was timed    -22.2           -37.3
======================================  ==============================  ==============  ==========

The kit's clock gate Liberty gives the CLK to GCLK arc the condition ``ENA + !ENA * SE``. With
``scan_en`` held at 1 by case analysis in shift mode, OpenSTA passed no clock edge through the
gates, so every register behind a gate had no clock in the flow's shift session. Sign-off reads
copies of the sequential libraries without that condition and timed them. The gap was therefore
a difference of model, not of parasitics: the shift-mode hold repair after the tree never saw the
gated chain heads, and the mean clock arrival that sets the port budgets was taken over the
ungated registers only (275.8 against 260.7 ps).

The flow now reads build copies of the six sequential libraries without the condition (Makefile,
``SEQ_LIBS``; ``flow/config.mk``, ``gate_views``). Timed with them on the same database and
extraction, the shift session reported -37.33 ps at the same endpoint, sign-off's figure.

Macro data pins at FF
---------------------

On the b0baa44 database each of the 551 macro input pins' hold slack on placement estimates
was compared with its slack on sign-off's extraction.

=======  =====  ======  =====  =====  ===============================
Corner   mean   median  p90    p99    worst loss (ps)
=======  =====  ======  =====  =====  ===============================
SS       3.8    4.4     13.0   23.0   27.2, slack stays above 65 ps
FF       2.1    2.3     8.6    15.7   19.3
=======  =====  ======  =====  =====  ===============================

Routing takes up to 19 ps at FF, more than the flow's 10 ps margin. The flow now gives every
macro clock pin 10 ps more hold uncertainty than the constraints (``flow/macro_hold_margin.tcl``,
sourced in the repair after the tree and in the shift session). The timer lets the uncertainty
between two clocks override a pin's, so paths from ``s_axi_aclk`` into ``clk`` carry the same
10 ps, since the coefficient macro's write data comes from that clock. At SS one figure serves,
because those pins keep more than 60 ps of slack.

The ECO stage and the 726,697 violations
----------------------------------------

The first ECO stage (removed in b0baa44) destroyed the wires of 1,462 nets and then ran
``global_route -start_incremental`` and ``-end_incremental`` before detailed routing. Its log
shows the router reading guides for every net and assigning tracks to the whole design again::

   [INFO DRT-0157] Number of guides:     485308        (482913 in the first routing)
   [INFO DRT-0184] Done with 228690 vertical wires ... (227667 in the first routing)

Global routing writes a guide for every net into the database, and the detailed router takes up
every net that has a guide and routes it afresh over its old wires, so the first pass met the
whole design's kept wires as obstacles. The new stage (``flow/eco.tcl``, ``flow/eco_route.tcl``)
clears the guides of every net that kept its wires, so the router works only on the nets that the
repair sessions left without wires.

The stage was tried on the b0baa44 database with its sign-off extraction, at 4 threads beside
other runs (``make final`` with the routed layout marked old):

::

   eco: func   RSZ-0032 Inserted 7 hold buffers,  WNS min -3.025 -> +5.549 ps (margin 5)
   eco: shift  RSZ-0032 Inserted 4 hold buffers,  WNS min -37.326 -> +5.413 ps
   eco: 22 nets to route
   [INFO DRT-0157] Number of guides:     155
   [INFO DRT-0184] Done with 77 vertical wires in 7 frboxes and 50 horizontal wires in 4 frboxes.
   [ERROR DRT-1231] Pin regs.groups\[3\].last\[2\]$_DFF_P_/SE does not have access point
   eco: net12672 at regs.groups\[3\].last\[2\]$_DFF_P_/SE loses its wires for the next session
   eco: 23 nets to route
   [INFO DRT-0199]   Number of violations = 512.
   [INFO DRT-0199]   Number of violations = 491.
   [ERROR DRT-1231] Pin idft.twiddle1.i_sine_mult.b_reg\[8\]$_DFF_P_/SI does not have access point

The router no longer took up the whole design, but it stopped twice on scan pins (SE, then SI)
of flops whose nets the stage had not touched. A second ``detailed_route`` in the same session
started from the first one's half-finished state, so a route session that meets DRT-1231 now
takes the wires off the nets named, writes its database and exits, and the Makefile runs the next
session on it, up to three. Padding the new cells by a site did not keep the error away. The
router's passes cover the whole die however few nets are open: on the closing layout, with two
nets open at 8 threads, its first pass took 20.5 minutes against 20.4 for the first pass of the
full routing. The trial was stopped in its third session after
170 minutes, so routing an ECO to zero violations has not been shown yet. That is the open risk
of the production revision, which adds over a hundred buffers.

Multiplier pairs 0 and 1
------------------------

The ten worst setup paths at SS in ``func`` on the b0baa44 layout, by group: nine run inside the
IDFT's twiddle multipliers (+11.8 to +18.0 ps) and one inside pair 3's multiplier (+18.1 ps). None
runs through pairs 0 or 1 or their bank reads. The worst path into each pair's multipliers and
the worst bank read of each pair:

=====  ================  ==========
Pair   multiplier (ps)   bank read
=====  ================  ==========
0      +18.6             +328.4
1      +20.0             +332.5
2      +20.4             +330.0
3      +18.1             +329.2
=====  ================  ==========

Pairs 0 and 1, east of bank 1, are no slower than pairs 2 and 3, and the bank reads keep more
than 300 ps, so the pairs were left where the placer put them.

Stage stamps
------------

Each stage's stamp now covers its own scripts and constraints, its sections of
``flow/config.mk`` and its settings, with comment lines and blank lines left out. A closure change
restarts at the stage that reads it: a change to the ECO stage reruns only that stage, and a
comment edit reruns nothing.

Result
------

The make signoff run at 46577bf (``runs/signoff-make-46577bf.rst``) ended SIGNOFF PASS. With the
two causes fixed upstream, the ECO stage found no hold miss in either mode on sign-off's
extraction of the routed flow (worst +5.4 ps in ``func``, +5.0 ps in ``shift``, both at FF) and
only two pins over the transition limit, mended by one Vt swap in place, so it routed nothing.

On that layout, with the production revision's constraints (10 ps of hold uncertainty, 20 ps
between the clocks, 120 ps transition), one session per mode and corner with sign-off's
Liberty lists and extraction gave:

=====  ======  =================  ====================  ================
Mode   Corner  hold misses        worst hold            nets over 120 ps
=====  ======  =================  ====================  ================
func   SS      0                  +16.8 ps              42 (156.0 ps)
func   TT      0                  +7.4 ps               5 (131.2 ps)
func   FF      0                  +0.4 ps               4 (134.7 ps)
shift  SS      0                  +16.8 ps              42 (156.0 ps)
shift  TT      0                  +7.4 ps               5 (131.2 ps)
shift  FF      0                  +0.0 ps               4 (134.7 ps)
=====  ======  =================  ====================  ================

The production revision therefore needs slew repair far more than hold repair. A Vt swap in place
needs no routing; a driver that stays over the limit after it needs a buffer or a larger cell,
and with them a route of the changed nets, which is what the trial above has not yet finished.
