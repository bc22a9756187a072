release-1.1: make signoff of all three revisions
================================================

Release 1.1 is built and signed off by ``make signoff`` from an empty build folder, in a
clean clone inside the project's home, as release 1.0 was (``release-1.0.rst``). For three
revisions the target builds the layout (``base-route``), the base revision, the two production
rounds (``eco-route``, ``eco``), the synthesis of the patched RTL (``mute-synth``), the two muting
rounds (``mute-route``, ``mute``) and each revision's hand-off views, runs ``signoff run
--release`` on each revision and then the project's own scripts. The base and production
revisions are signed off on 4 threads while the next revision builds.

This record holds a rehearsal at 4566964, which found one gap, a second ``make signoff`` in the
same clone at 8224b49, after the gap was closed, and the release run at b4f777f: one ``make
signoff`` from an empty build folder in a fresh clone, which makes b4f777f release 1.1.

Rehearsal at 4566964
--------------------

A fresh clone of main at 4566964 inside the project's home, with ``build`` linked to an empty
folder, ran ``make signoff`` with no other setting from 15:10 to 18:31 UTC on 2026-12-23 (3 hours
21 minutes), and ended with exit 2. Detailed routing took 48 minutes for ``base-route`` at 8
threads, 26 minutes for ``eco-route`` and 31 minutes for ``mute-route`` at 12. Excerpts of its
log::

   [INFO DRT-0199]   Number of violations = 16878, 2570, 2064, 105, 4, 0   (base-route)
   finish report_worst_slack: worst slack max 10.09                (base, 6_finish.rpt)
   [INFO RSZ-0032] Inserted 67 hold buffers.                       (eco-route, func)
   [INFO DRT-0199]   Number of violations = 17007, 2482, 2073, 123, 1, 0   (eco-route)
   eco: func: 3 flavour steps for slew, 0 pins left over the limit (eco)
   finish report_worst_slack: worst slack max 11.70                (eco, 6_finish.rpt)
   eco_mute: 229 new cells, 27.72 um2, 43 repeaters; 92 start nets lose their wires
   [INFO RSZ-0032] Inserted 34 hold buffers.                       (mute-route, func)
   [INFO DRT-0199]   Number of violations = 16939, 2321, 1932, 126, 8, 0   (mute-route)
   eco: 6 drivers swapped to a faster flavour for slew             (mute)
   finish report_worst_slack: worst slack max 6.82                 (mute, 6_finish.rpt)
   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL mykonos_sfb_mute (not signed off): 22 passed; failed: design, bench, coverage,
     mutants, gatesim, power, ir, goals, record; not applicable: antenna, levels, faults
     error run: the design's bench: there is no file build/mute/tb/sfb_tb_pkg.sv

The base and production revisions signed off as in release 1.0, and their own scripts passed.
Revision ``mute`` was built, but its sign-off found no patched bench: ``build/mute/tb`` is made by
``make mute-tb``, which only ``make test`` called, and in the development build it had been made
before. Every check that runs the bench (``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power`` and ``ir``) stopped with an error, and ``goals`` and ``record`` missed the
bench's figures. Every other check passed, among them ``rebuilt``, ``equiv``, ``rtl``,
``frozen``, ``lvs``, ``slack``, ``electrical`` and ``drc``, and the own scripts on ``mute``
passed.

What the rehearsal built equals what was committed:

- The netlist and the three SPEF files of each revision have the checksums in
  ``handoff/*/built.txt``: for ``base`` and ``eco`` those of the release 1.0 build (fa4545c), for
  ``mute`` those of the development build (7959cf6). The GDS checksums differ at the same sizes,
  as each GDS carries its write date.
- All 14 committed views of each revision are byte for byte those that the rehearsal wrote
  (``cmp`` on 42 files).
- The flow's repair and routing logs give the counts of the release 1.0 run for ``base-route``
  and ``eco-route`` and of the development build for ``mute-route`` and ``mute``.

Sign-off at 8224b49 on the rehearsal's build
--------------------------------------------

8224b49 has ``make signoff-revision`` make the generated sources that a revision's design
description reads before it signs off (``SOURCES_SIGNOFF_mute := mute-rtl mute-tb``). It changes
only that recipe. In the same clone, pulled to 8224b49, ``make signoff`` ran from 18:45 to 19:13
UTC (28 minutes) and ended with exit 2, as it must while the pending row stands. It rebuilt no
stage: the six final databases (``base-route`` to ``mute``) and the three ``built.txt`` files have
the checksums they had before it. It made ``build/mute/tb`` and signed off all three revisions::

   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL mykonos_sfb_mute (not signed off): 30 passed; failed: goals; not applicable:
     antenna, levels, faults
     fail nets_rerouted: 22247 (at most 500) [open: 22,247 against 500. ...]
   PASS  record       20 of 20 items passed                          (base)
   PASS  record       21 of 21 items passed                          (eco, mute)
   check_floorplan: PASS, report_clocks: PASS                      (all three revisions)
   check_grid_frozen: PASS                                         (eco against base, mute against eco)
   check_grid_frozen: FAIL 2 supply shapes differ                  (check-grid-frozen-fault, as required)
   SCAN SHIFT PASS: 16 chains, 814 shifts                          (base, eco)
   SCAN SHIFT PASS: 16 chains, 822 shifts                          (mute)
   four_state_reset: PASS                                          (released RTL, and patched RTL with ID 0x5346_4202)

``mute`` fails only on ``goals``, on the nets routed again, which is the row in
``signoff/pending``; ``--release`` counts an open row as failed, so its verdict reads SIGNOFF
FAIL and the target exits non-zero. ``record`` compared every recorded figure of each revision
with ``runs/signoff.csv`` and all passed. In ``mute``'s sign-off, ``mutants`` caught 27 of 30
over all modules and 17 of 20 in control logic (one set aside by rule and redrawn); the six
survivors are 17, 21 and 29 over all modules and 96, 103 and 105 in control logic, the
survivors of release 1.0 less mutant 107, which was set aside here. Line coverage is 99.4% and
branch coverage 98.1% on the patched RTL.

Release run at b4f777f
----------------------

A fresh clone of main at b4f777f inside the project's home, with ``build`` linked to an empty
folder, ran ``make signoff`` with no other setting from 20:12 to 23:17 UTC on 2026-12-23 (3 hours
5 minutes), and ended with exit 2, as it must while the pending row stands. The machine had been
set up anew since the rehearsal: Debian 13.6, with signoff 1.6d, OpenROAD 26Q2 and Yosys 0.69.
Detailed routing took 41 minutes for ``base-route`` at 8 threads, 29 minutes for ``eco-route``
and 28 minutes for ``mute-route`` at 12. Excerpts of its log::

   [INFO DRT-0199]   Number of violations = 16878, 2570, 2064, 105, 4, 0   (base-route)
   worst slack max 10.09                                           (base, 6_finish.rpt)
   [INFO RSZ-0032] Inserted 67 hold buffers.                       (eco-route, func)
   [INFO DRT-0199]   Number of violations = 17007, 2482, 2073, 123, 1, 0   (eco-route)
   eco: func: 3 flavour steps for slew, 0 pins left over the limit (eco)
   worst slack max 11.70                                           (eco, 6_finish.rpt)
   eco_mute: 229 new cells, 27.72 um2, 43 repeaters; 92 start nets lose their wires
   [INFO RSZ-0032] Inserted 34 hold buffers.                       (mute-route, func)
   [INFO DRT-0199]   Number of violations = 16939, 2321, 1932, 126, 8, 0   (mute-route)
   eco: 6 drivers swapped to a faster flavour for slew             (mute)
   worst slack max 6.82                                            (mute, 6_finish.rpt)
   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL mykonos_sfb_mute (not signed off): 30 passed; failed: goals; not applicable:
     antenna, levels, faults
     fail nets_rerouted: 22247 (at most 500) [open: 22,247 against 500. ...]
   PASS  record       20 of 20 items passed                          (base)
   PASS  record       21 of 21 items passed                          (eco, mute)
   PASS  lock         2 of 2 items passed                            (each revision)
   check_floorplan: PASS, report_clocks: PASS                      (all three revisions)
   check_grid_frozen: PASS                                         (eco against base, mute against eco)
   check_grid_frozen: FAIL 2 supply shapes differ                  (check-grid-frozen-fault, as required)
   SCAN SHIFT PASS: 16 chains, 814 shifts                          (base, eco)
   SCAN SHIFT PASS: 16 chains, 822 shifts                          (mute)
   four_state_reset: PASS                                          (released RTL, and patched RTL)

The figures of the own scripts read as before: SLVT 1,071 cells (1.9%) in ``base``, 1,110 in
``eco`` and 1,112 in ``mute``; hold buffers 3.45%, 3.54% and 3.57% of the cell area. In
``mute``'s sign-off ``mutants`` caught 27 of 30 over all modules and 17 of 20 in control logic
(mutant 107 set aside by rule and redrawn), with the six survivors of the run at 8224b49 (17, 21
and 29 over all modules, 96, 103 and 105 in control logic); line coverage is 99.4% (661 of 665)
and branch coverage 98.1% (263 of 268). ``base`` and ``eco`` keep the seven survivors of release
1.0.

What the release run built equals what was committed:

- The netlist and the three SPEF files of each revision have the checksums in
  ``handoff/*/built.txt`` (those of the release 1.0 build for ``base`` and ``eco``, of the
  development build at 7959cf6 for ``mute``). The GDS files have the committed sizes and other
  checksums, as each GDS carries its write date. The committed ``built.txt`` files still name the
  commits of those builds.
- All 14 committed views of each revision are byte for byte those that the release run wrote
  (``cmp`` on 42 files), and ``rebuilt`` passed in each revision's sign-off.
- ``record`` compared every recorded figure of each revision with ``runs/signoff.csv`` and all
  passed.

What stays open
---------------

- Revision ``mute`` stays open on ``nets_rerouted`` (``eco-mute.rst``): 22,247 nets routed again
  against the ceiling of 500, the row in ``signoff/pending``. ``--release`` counts an open row as
  failed, so ``mute``'s verdict is SIGNOFF FAIL and ``make signoff`` exits non-zero; every other
  check of ``mute`` passed.
