release-1.0: make signoff of both revisions
===========================================

Release 1.0 is built and signed off by ``make signoff`` from an empty build folder, in a clean
clone inside the project's home, so that ``lock`` compares the locked limits. The target builds
the layout (``base-route``), the base revision, the two production rounds and each revision's
hand-off views, runs ``signoff run --release`` on each revision and then the project's own
scripts. The base revision is signed off on 4 threads while the production rounds build at 12.

Rehearsal at fa07183
--------------------

``make signoff`` ran first at fa07183 (both revisions, the release bars, the production
revision's record), on a machine that had lost every earlier build. It took 2 hours 6 minutes
and ended with exit 0::

   [INFO RSZ-0032] Inserted 3532 hold buffers.                     (base-route, as in 46577bf)
   [INFO DRT-0199]   Number of violations = 16878, 2570, 2064, 105, 4, 0   (base-route)
   eco: 1 drivers swapped to a faster flavour for slew             (base)
   [INFO DRT-0199]   Number of violations = 17007, 2482, 2073, 123, 1, 0   (eco-route, 25 min)
   eco: func: 3 flavour steps for slew, 0 pins left over the limit (eco)
   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults
   check_grid_frozen: PASS
   SCAN SHIFT PASS: 16 chains, 814 shifts                          (both revisions)
   four_state_reset: PASS                                          (both revisions)

Every figure repeated the earlier runs: the flow's repair and routing logs line for line, the
``record`` check (every figure equal to ``runs/signoff.csv``), and the checksums of the netlist
and SPEF of both revisions against the committed ``built.txt``. Only the GDS checksums differ, at
the same sizes, as the GDS carries its write date.

Two gaps were closed after it, in the release commit:

- The flow's final report of each ECO revision read setup WNS -90.9 ps (``base``) and -91.6 ps
  (``eco``) on ``td_q[8]``, with an output delay of 410 ps and no clock reference. The ECO
  route session read the constraints before the tree was marked built, so the SDC that it wrote
  for the report had flat port delays. A session of its own, ``flow/eco_sdc.tcl``, now writes
  that SDC after routing (see below for why not the route session).
- The frozen-grid check had not been seen to fail. ``make check-grid-frozen-fault`` now moves one
  VDD strap by 0.048 um in a copy of the production database and requires the check to fail on
  it (2 shapes differ), and ``make signoff`` runs it with the production revision's own scripts.

A first start of the release run at 44ddae4 was stopped in the production rounds. That commit had
the route session itself read the constraints with the tree marked built, and its routed result
changed: 16,783 violations in the first pass of ``eco-route`` against 17,007, and 24 pins over
120 ps for ``eco`` to mend instead of one. Since the production revision's committed views and
record come from the 17,007 route, the route session went back to its earlier reading, and the
SDC for the report is written in a session of its own (``flow/eco_sdc.tcl``), which reads no
part of the routing.

Release run at fa4545c
----------------------

The release run started from an empty build folder on a new machine, in a fresh clone of main
at fa4545c inside the project's home, with ``make signoff`` and no other setting. It ran from
19:18 to 21:52 UTC on 2026-12-22, 2 hours 34 minutes, and ended with exit 0. The machine was slower
than the rehearsal's: detailed routing of ``base-route`` took 37 minutes at 8 threads and that of
``eco-route`` 37 minutes at 12 (25 in the rehearsal). Excerpts of its log::

   [INFO RSZ-0032] Inserted 3532 hold buffers.                     (base-route)
   [INFO DRT-0199]   Number of violations = 16878, 2570, 2064, 105, 4, 0   (base-route)
   eco: 1 drivers swapped to a faster flavour for slew             (base)
   finish report_wns: worst slack max 10.09, tns max 0.00          (base, 6_finish.rpt)
   eco: 46 drivers swapped to a faster flavour for slew            (eco-route)
   [INFO RSZ-0032] Inserted 67 hold buffers.                       (eco-route, func; 1 in shift)
   [INFO DRT-0199]   Number of violations = 17007, 2482, 2073, 123, 1, 0   (eco-route)
   eco: func: 3 flavour steps for slew, 0 pins left over the limit (eco)
   finish report_wns: worst slack max 11.70, tns max 0.00          (eco, 6_finish.rpt)
   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults
   check_floorplan: PASS, report_clocks: PASS                      (both revisions)
   check_grid_frozen: PASS                                         (53,731 supply shapes each)
   check_grid_frozen: FAIL 2 supply shapes differ                  (check-grid-frozen-fault, as required)
   SCAN SHIFT PASS: 16 chains, 814 shifts                          (both revisions)
   four_state_reset: PASS                                          (both revisions)

In the sign-off runs, ``lock``, ``rebuilt`` (14 committed views each), ``equiv``, ``goals`` and
``record`` passed; ``record`` compared 20 figures for the base revision and 21 for the production
revision, and every figure printed equals its value in ``runs/signoff.csv`` to the digits
printed. The flow's final report now reads setup WNS +10.09 ps (``base``) and +11.70 ps
(``eco``), the figures of sign-off at SS, where it read -90.9 and -91.6 ps before fa4545c. The
netlist and the three SPEF files of both revisions have the checksums of the views committed
from the closing clone (16d859c); the GDS checksums differ at the same sizes, as each GDS carries
its write date. ``handoff/base/built.txt`` and ``handoff/eco/built.txt`` now come from this run.

``mutants`` found seven survivors in each revision, where the rehearsal had listed six: 17, 21
and 29 of the 30 drawn over all modules (27 caught, 26 needed) and 96, 103, 105 and 107 of the
20 in control logic (16 caught, 14 needed). Mutant 103 (``idft.butterfly2.in_start`` stuck at
1 in the logic of ``out_clear``) is the change of mutant 107 in another butterfly: the bench
passes with it, and its equivalence proof stops at the limit of 8 time frames. ``signoff run
signoff/mykonos_sfb.toml --only mutants`` alone on the idle machine gave the same seven. Why the
rehearsal did not list 103 was not traced; its logs were on the machine that was replaced.
