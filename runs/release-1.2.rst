release-1.2: make signoff of all four revisions
================================================

Release 1.2 is built and signed off by ``make signoff`` from an empty build folder, in a fresh
clone inside the project's home, as releases 1.0 and 1.1 were (``release-1.0.rst``,
``release-1.1.rst``). For four revisions the target builds the base layout (``base-route``) and
the base revision, the two production rounds (``eco-route``, ``eco``), the patched synthesis and
the two muting rounds (``mute-synth``, ``mute-route``, ``mute``), and, beside that chain, the
compact layout (``compact-route``) and its two rounds (``compact-reroute``, ``compact``). It
writes each revision's hand-off views, runs ``signoff run --release`` on each revision and then
the project's own scripts.

This record holds the release run at a305103, which makes a305103 release 1.2. One detailed
route of the run was stopped by the kernel for lack of memory; the target rebuilt it and went
on, and the production revision's sign-off, which had started on the missing database, was run
again in the same clone once the database was built. The sections below say what ran when.

Release run at a305103
----------------------

A fresh clone of main at a305103 in ``/work``, with ``build`` linked to an empty folder under
``/var/cache``, ran ``make signoff`` with no other setting from 14:56 to 19:16 UTC on 2026-12-24
(4 hours 20 minutes), and ended with exit 2, as it must while ``mute``'s pending row stands. The
machine has 15 cores and 47 GB; signoff 1.6d, OpenROAD 26Q2, Yosys 0.69, Debian 13.6.

Detailed routing repeated the violation sequences of the release 1.1 run and of the
development build::

   base-route       16878, 2570, 2064, 105, 4, 0            (46 min 1 s at 8 threads)
   compact-route    17956, 2600, 2031, 85, 7, 2, 2, 0       (48 min 27 s at 8 threads, beside it)
   eco-route        17007, 2482, 2073, 123, 1, 0            (12 threads, the rebuilt route)
   compact-reroute  17950, 2684, 2042, 99, 1, 1, 0          (8 threads)
   mute-route       16939, 2321, 1932, 126, 8, 0            (12 threads)
   [INFO RSZ-0032] Inserted 34 hold buffers.                (mute-route, func)
   eco: 2 clock buffers for slow clock pins                 (compact-reroute)
   worst slack max 10.09 / 11.70 / 6.82 / 9.74              (6_finish.rpt of base / eco / mute / compact)

The route that was lost
~~~~~~~~~~~~~~~~~~~~~~~

At 16:42:28 the kernel's out-of-memory killer stopped the detailed route of ``eco-route``
(19.7 GB, in its first optimisation pass). Beside it ran the detailed route of
``compact-reroute`` (18.3 GB) and the base revision's sign-off (4.2 GB, and an OpenROAD session
of 6.7 GB); the machine's memory use had read 46.4 GB two minutes before. The base layout's and
the compact layout's routes had run side by side before that without trouble (38 GB at most),
since no sign-off ran beside them.

The target then went on as written. ``make VARIANT=eco final`` failed, so the production
revision's sign-off started on a database that did not exist: every layout check ended in an
error and its verdict was SIGNOFF FAIL (``make VARIANT=eco signoff-revision`` inside the target,
16:43 to 16:49). ``make VARIANT=mute final``, whose start is the production revision, built
``eco-route`` and ``eco`` again from the start, and then ``mute-route`` and ``mute``.

From 16:47 a shell loop outside the repository held every later routing session stopped while
an earlier one ran, so that only one detailed route held memory at a time. It held the rebuilt
``eco-route`` route from 16:48 to 17:18, behind the ``compact-reroute`` route, and the
``compact`` round from 17:27 to 17:49, which in the development build routed no net and which
was let go at 17:49, as the ``eco-route`` route ended. Pausing a session does not change what
it computes, and the sequences above and the checksums below are those of the committed builds.

Once the production revision's database was built, ``make VARIANT=eco THREADS=4 SIGNOFF_JOBS=4
signoff-revision``, the target's own step for it, ran in the same clone from 18:10 to 18:42 and
ended with exit 0. The base, muting and compact sign-offs are those of the ``make signoff`` run.

The commit after the release makes every routing session of the Makefile take one lock
(``ROUTE_LOCK``), so that two detailed routes no longer run at once. It has not yet been run in
a whole ``make signoff``.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults      (18:10 to 18:42)
   SIGNOFF FAIL mykonos_sfb_mute (not signed off): 30 passed; failed: goals; not applicable:
     antenna, levels, faults
     fail nets_rerouted: 22247 (at most 500) [open: 22,247 against 500. ...]
   SIGNOFF PASS mykonos_sfb_compact: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed                            (each revision)
   PASS  rebuilt      14 of 14 items passed                          (each revision)
   PASS  record       20 of 20 items passed                          (base, compact)
   PASS  record       21 of 21 items passed                          (eco, mute)
   check_floorplan: PASS, report_clocks: PASS                      (all four revisions)
   check_floorplan: die 180.04 x 99.90 um, starting utilisation 59.0%   (compact)
   check_floorplan: 28 spare clusters, 57.2 um2 (0.66% of 8643.4 um2 of cells)
   check_grid_frozen: PASS                                         (eco against base, mute against eco)
   check_grid_frozen: FAIL 2 supply shapes differ                  (check-grid-frozen-fault, as required)
   SCAN SHIFT PASS: 16 chains, 814 shifts                          (base, eco, compact)
   SCAN SHIFT PASS: 16 chains, 822 shifts                          (mute)
   four_state_reset: PASS                                          (released RTL, and patched RTL)

``compact`` ends SIGNOFF PASS with ``--release`` and no pending row, and ``record`` compared its
20 recorded figures with the rows of ``runs/signoff.csv`` written by its sign-off at 921d742;
all passed. ``base`` and ``eco`` end SIGNOFF PASS with ``--release`` as in releases 1.0 and 1.1,
and ``mute`` as in release 1.1: 30 checks pass and ``goals`` fails on the one row in
``signoff/pending``, which ``--release`` counts as failed.

The own scripts read as before: SLVT 1,071 cells (1.9%) in ``base``, 1,110 in ``eco``, 1,112 in
``mute`` and 1,359 (2.2%) in ``compact``; hold buffers 3.45%, 3.54%, 3.57% and 5.39% of the cell
area.

Mutants
~~~~~~~

Line coverage is 99.4% and branch coverage 98.0% on the released RTL in every revision, 98.1% on
the patched RTL. ``mutants`` passed in all four, over all modules with 27 of 30 caught each time,
but the handling of mutant 103 (``idft.butterfly2.in_start`` stuck at 1, a control mutant)
differs between runs on the same netlist and bench:

- ``base`` and ``eco``: 103 was set aside by rule and redrawn; 17 of 20 control mutants caught
  (85%), six survivors (17, 21, 29, 96, 105, 107). The release 1.0 and 1.1 runs listed seven,
  with 103.
- ``compact``: 103 was not set aside and survived; 16 of 20 control mutants caught (80%, at
  least 70), seven survivors. Its sign-off at 921d742 in the development build had 85% and six.
- ``mute``: 17 of 20 (three proved equivalent, 107 among them), six survivors (17, 21, 29, 96,
  103, 105), as in release 1.1.

The mutant percentages are not recorded figures, so ``record`` does not compare them. Why the
set-aside rule takes 103 in one run and not in another was not traced.

What the release run built equals what was committed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlist and the three SPEF files of each of the four revisions have the checksums in
  ``handoff/*/built.txt``: those of the release 1.0 build for ``base`` and ``eco``, of the
  development build at 7959cf6 for ``mute`` and at 921d742 for ``compact``. The GDS files have
  the committed sizes and other checksums, as each GDS carries its write date.
- All 14 committed views of each revision are byte for byte those that the release run wrote
  (``cmp`` on 56 files), and ``rebuilt`` passed in each revision's sign-off.
- The committed ``built.txt`` files still name the commits of those builds.

What stays open
---------------

- Revision ``mute`` stays open on ``nets_rerouted`` (``eco-mute.rst``): 22,247 nets routed again
  against the ceiling of 500, the row in ``signoff/pending``, so ``make signoff`` exits non-zero.
- ``make signoff`` at a305103 can run out of memory on a 47 GB machine when two detailed routes
  and a sign-off overlap, as it did here. The route lock of the next commit serialises the routes;
  a whole run with it has not been made.
- The mutant 103 difference above.
