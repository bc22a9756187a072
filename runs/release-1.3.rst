release-1.3: make signoff of all five revisions
===============================================

Release 1.3 is built and signed off by ``make signoff`` from an empty build folder, in a fresh
clone inside the project's home, as releases 1.0 to 1.2 were (``release-1.0.rst`` to
``release-1.2.rst``). For five revisions the target builds the base layout (``base-route``) and
the base revision, the two production rounds (``eco-route``, ``eco``), the patched synthesis and
the two muting rounds (``mute-synth``, ``mute-route``, ``mute``), and, beside that chain, the
compact layout (``compact-route``), its two rounds (``compact-reroute``, ``compact``), the
metal-only patch and its routing rounds (``compact_metal``). It writes each revision's hand-off
views, runs ``signoff run --release`` on each revision and then the project's own scripts.

This record holds the run of ``make signoff`` at 6e82375. It is the first whole run with the route
lock (``ROUTE_LOCK``) and with the target's rule that a failed ``final`` stops it at once. It built
all five revisions in one command in 4 hours 49 minutes, with no step run by hand and no session
paused or run again, and ``base``, ``eco``, ``mute`` and ``compact`` signed off as released. But
the sign-off of ``compact_metal`` stopped on a missing file: no stage of the target had built its
patched synthesis, which ``files.synth`` names, so ``size``, ``equiv`` and ``gatesim`` ended in an
error. **6e82375 is therefore not release 1.3.** The Makefile is mended at 4b543ca, and release
1.3 needs one more whole run.

Release run at 6e82375
----------------------

A fresh clone of main at 6e82375 in ``/work``, with ``build`` linked to an empty folder under
``/var/cache``, ran ``make signoff`` with no other setting from 01:55 to 06:44 UTC on 2026-12-25
(4 hours 49 minutes by ``/usr/bin/time``), and ended with exit 2. It would end non-zero in any case
while ``mute``'s and ``compact_metal``'s pending rows stand. The machine has 15 cores and 47 GB; signoff 1.6d, OpenROAD 26Q2,
Yosys 0.69, Debian 13.6.

Detailed routing repeated the violation sequences of the release 1.2 run and of the development
build::

   base-route       16878, 2570, 2064, 105, 4, 0          (8 threads, 02:16 to 02:54)
   compact-route    17956, 2600, 2031, 85, 7, 2, 2, 0     (8 threads, 02:54 to 03:37)
   eco-route        17007, 2482, 2073, 123, 1, 0          (12 threads, 03:45 to 04:17)
   compact-reroute  17950, 2684, 2042, 99, 1, 1, 0        (8 threads, 04:17 to 05:00)
   mute-route       16939, 2321, 1932, 126, 8, 0          (12 threads, 05:12 to 05:47)
   base, eco, compact, mute rounds: "eco: 0 nets to route"
   compact_metal-round1   230, 20, 6, 5, 0                (50 nets routed, 05:47 to 05:50)

Memory and the route lock
~~~~~~~~~~~~~~~~~~~~~~~~~

Every routing session took the lock, and at no time did two detailed routes run at once. From
the logs' write times and the process list: ``compact-route`` waited from 02:20 to 02:54 behind
``base-route``; the base revision's round from 03:02 to 03:37 behind ``compact-route``;
``compact-reroute`` from 03:45 to 04:17 behind ``eco-route``; the production round from 04:25 to
05:00 behind ``compact-reroute``; and ``compact_metal``'s round 1 from 05:14 to 05:47 behind
``mute-route``. The rounds that route no net took under a minute once they held the lock.

A sampler outside the repository read the machine's memory in use every 30 seconds. The peak
was 29.6 GB at 03:55, when the ``eco-route`` detailed route (18.3 GB) ran beside the base
revision's sign-off (an OpenROAD session of 6.3 GB and the sign-off process of 4.2 GB). In the
release 1.2 run, without the lock, memory read 46.4 GB before the kernel stopped a detailed route.
``/usr/bin/time`` read a largest resident set of 22.0 GB for a single process of the command.

The lock costs time: the routes that ran side by side in 1.2 now run one after the other, and
the run took 4 hours 49 minutes for five revisions against 4 hours 20 minutes in 1.2 for four,
which included a rebuilt route. The compact chain was done at about 06:00, and its two sign-offs
waited until 06:17 for ``mute``'s, as the target orders them.

compact_metal in the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal patch and routing round 1 repeated the development build (``compact-metal.rst``):
the same 50 nets routed, the same router sequence, and sign-off's ``routing`` and ``drc`` found
the same 24 violations and the one M3.S.6 marker, now at the two rows of ``signoff/pending``::

   OPEN  drc       3 of 4 items passed (rule/M3.S.6: 1 at (55.47, 61.62))
   OPEN  routing   5 of 9 items passed (Corner_Spacing/M2 5, Corner_Spacing/M3 11,
                   Lef58EolKeepOut/M4 6, Lef58SpacingEndOfLine/M4 2)
   compact_metal: the revision is routing round 1

Rounds 2 and 3 were not run. The ``final`` step takes the first round whose ``signoff run
--only routing,drc`` does not fail, and with the pending rows committed that check ends OPEN,
not FAIL, so round 1 was taken as it stood. The revision is round 1 either way, since rounds 2
and 3 of the development build left more violations (32 and 58). The step was written before the
pending rows existed; the record of rounds 2 and 3 is the development build's.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mykonos_sfb_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL mykonos_sfb_mute (not signed off): 30 passed; failed: goals; not applicable:
     antenna, levels, faults
     fail nets_rerouted: 22247 (at most 500) [open: 22,247 against 500. ...]
   SIGNOFF PASS mykonos_sfb_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL mykonos_sfb_compact_metal (not signed off): 25 passed; failed: gatesim, size,
     equiv, routing, drc, record; not applicable: antenna, levels, faults
   ERROR size      error run: files.synth: there is no file
                   build/flow/results/asap7/mykonos_sfb/compact_metal-synth/1_2_yosys_named.v
   ERROR equiv     (the same)
   ERROR gatesim   12 of 13 items passed (the same, in synth/build)
   FAIL  record    fail measured: 1 recorded figures were not measured: synth_cells
   FAIL  routing   Corner_Spacing/M2 5, M3 11, Lef58EolKeepOut/M4 6, Lef58SpacingEndOfLine/M4 2
   FAIL  drc       rule/M3.S.6: 1 at (55.47, 61.62)
   PASS  lock, rebuilt (14 of 14), frozen (15 of 15), goals (9 of 9), lvs, rtl, bench (16 of
         16), coverage, mutants, slack (36 of 36), electrical, clocks, ir, power (compact_metal)
   check_floorplan: PASS, report_clocks: PASS                      (all five revisions)
   check_floorplan: 28 spare clusters, 57.2 um2, 0 spare cells in use (compact), 23 (compact_metal)
   check_grid_frozen: PASS                                         (eco against base, mute against eco)
   check_grid_frozen: FAIL 2 supply shapes differ                  (check-grid-frozen-fault, as required)
   SCAN SHIFT PASS: 16 chains, 814 shifts                          (base, eco, compact, compact_metal)
   SCAN SHIFT PASS: 16 chains, 822 shifts                          (mute)
   four_state_reset: PASS                                          (released RTL, and both patched RTLs)
   mask report: M1 to M5 and V1 to V4 differ from compact, every other layer equal (compact_metal)

``base``, ``eco`` and ``compact`` end SIGNOFF PASS with ``--release`` and ``mute`` as in releases
1.1 and 1.2: 30 checks pass and ``goals`` fails on its one row in ``signoff/pending``, which
``--release`` counts as failed. ``record`` passed in those four. The own scripts read as in 1.2:
SLVT 1.9% in ``base``, ``eco`` and ``mute`` and 2.2% in ``compact`` and ``compact_metal``; hold
buffers 3.45%, 3.54%, 3.57%, 5.39% and 5.39% of the cell area.

``compact_metal`` ends SIGNOFF FAIL. ``routing`` and ``drc`` fail on the findings of the two rows
in ``signoff/pending`` (24 violations, one marker), which ``--release`` counts as failed, as for
``mute``. ``size``, ``equiv`` and ``gatesim`` could not run, since ``compact_metal-synth`` had not
been built, and ``record`` failed on the one figure that they measure (``synth_cells``). The
development build had built the patched synthesis by hand (``make compact_metal-synth``) before
its sign-off, so the gap did not show there. The other 25 checks passed with the figures of the
development build.

What the release run built equals what was committed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The netlist and the three SPEF files of each of the five revisions have the checksums in
  ``handoff/*/built.txt``: those of the release 1.0 build for ``base`` and ``eco``, of the
  development builds at 7959cf6 for ``mute``, at 921d742 for ``compact`` and of the development
  build of ``compact_metal`` (tree b8d9284). The GDS files have the committed sizes and other
  checksums, as each GDS carries its write date.
- All 14 committed views of each revision are byte for byte those that the run wrote (``cmp`` on
  70 files), and ``rebuilt`` passed in each revision's sign-off.
- The metal patch, its 50 routed nets and round 1's database repeat the development build, and
  the mask report and the own scripts read the same.

Mutants
~~~~~~~

Line coverage is 99.4% and branch coverage 98.0% on the released RTL, 98.1% on the patched RTLs.
``mutants`` passed in all five, over all modules with 27 of 30 caught each time. Mutant 103
(``idft.butterfly2.in_start`` stuck at 1, a control mutant) was again handled differently between
runs on the same netlist and bench, and this time the other way round from 1.2:

- ``base`` and ``eco``: 103 was not set aside and survived; 16 of 20 control mutants caught
  (80%), seven survivors (17, 21, 29, 96, 103, 105, 107). In 1.2, 103 was set aside in both.
- ``compact`` and ``compact_metal``: 103 was set aside by rule and redrawn; 17 of 20 caught
  (85%), six survivors (17, 21, 29, 96, 105, 107). In 1.2, 103 survived in ``compact``.
- ``mute``: 17 of 20 (three proved equivalent), six survivors (17, 21, 29, 96, 103, 105), as in
  releases 1.1 and 1.2.

The cause of the difference was not traced.

The mended sign-off step in the same clone
------------------------------------------

After 4b543ca, which adds ``compact_metal-synth`` to the sources that ``compact_metal``'s sign-off
step builds, the clone was brought to 4b543ca and that step alone ran on the databases of the
run, by hand: ``make VARIANT=compact_metal THREADS=4 SIGNOFF_JOBS=4 signoff-revision``, from
06:53 to 07:20. It synthesised the patched RTL, left the hand-off views as they were (their
``built.txt`` kept its time from the run) and ended::

   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       20 of 20 items passed
   FAIL  routing      5 of 9 items passed   (the 24 violations of the pending row)
   FAIL  drc          3 of 4 items passed   (the M3.S.6 marker of the pending row)
   SIGNOFF FAIL mykonos_sfb_compact_metal (not signed off): 29 passed; failed: routing, drc;
     not applicable: antenna, levels, faults
   check_floorplan: PASS, report_clocks: PASS, SCAN SHIFT PASS: 16 chains, 814 shifts,
   four_state_reset: PASS, mask report as in the run; make exits 1 on the sign-off verdict

This is the verdict that a whole run at 4b543ca should give: 29 checks pass, and ``routing`` and
``drc`` fail only on the two rows in ``signoff/pending``, which ``--release`` counts as failed. It
is one step run by hand, so it does not make a release; release 1.3 needs one whole ``make
signoff`` at the mended commit.

What stays open
---------------

- ``compact_metal``: 24 routing violations and one DRC marker, the two rows in
  ``signoff/pending`` (``compact-metal.rst``).
- ``mute``: 22,247 nets routed again against the ceiling of 500 (``eco-mute.rst``).
- ``make signoff`` exits non-zero while those rows stand.
- Release 1.3 itself: one whole ``make signoff`` at 4b543ca or later, about five hours.
- The mutant handling above.
