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
``record`` check (20 figures for each revision, all equal to ``runs/signoff.csv``), and the
checksums of the netlist and SPEF of both revisions against the committed ``built.txt``. Only the
GDS checksums differ, at the same sizes, as the GDS carries its write date.

Two gaps were closed after it, in the release commit:

- The flow's final report of each ECO revision read setup WNS -90.9 ps (``base``) and -91.6 ps
  (``eco``) on ``td_q[8]``, with an output delay of 410 ps and no clock reference. The ECO
  route session read the constraints before the tree was marked built, so the SDC that it wrote
  for the report had flat port delays. A session of its own, ``flow/eco_sdc.tcl``, now writes
  that SDC after routing (see below for why not the route session).
- The frozen-grid check had not been seen to fail. ``make check-grid-frozen-fault`` now moves one
  VDD strap by 0.048 um in a copy of the production database and requires the check to fail on
  it (2 shapes differ), and ``make signoff`` runs it with the production revision's own scripts.
