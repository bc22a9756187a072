real-8 route: detailed routing, and an ECO stage that did not route
=====================================================================

Detailed routing of the real-8 global route (commit 08b3bcb) took 92 minutes on 8 threads and
ended clean after six passes, while the real-7 routing ran beside it for most of that time.

::

   [INFO DRT-0199]   Number of violations = 15777.
   [INFO DRT-0199]   Number of violations = 2131.
   [INFO DRT-0199]   Number of violations = 1647.
   [INFO DRT-0199]   Number of violations = 105.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

An ECO stage was then tried on the routed database, as a script between routing and the final
stage (commits 08b3bcb to a6847ae). It extracted the routed wires with the platform's rules, read
the functional constraints, buffered the 16 scan ports that still met logic directly, repaired
hold with a 5 ps margin, destroyed the wires of every net on a new, resized or moved cell, and
routed again between ``global_route -start_incremental`` and ``-end_incremental``.

::

   worst slack max 51.32
   worst slack min -26.40
   [INFO RSZ-0032] Inserted 248 hold buffers.
   eco: 881 cells new, resized or moved; 1462 nets routed again
       Completing 60% with 726697 violations.

The first pass of the router reported 726,697 violations at 60% after 14 minutes, against
15,777 for the whole design routed from scratch, so the run was stopped. The cause was not found.
Repair also warned that it had no estimated parasitics and used wire-load models for the nets it
made (EST-0027). The hold figure of -26.4 ps disagrees with sign-off's +4.5 ps on the real-7
layout, which used the same rules, so the stage's own timing was not trusted either.

The stage was taken out of the flow (commit b0baa44). The scan ports are now buffered when the
chains are stitched, and the first rebuild with that change is the ``make signoff`` run. The
last misses of a routed database are therefore mended by a change upstream and a new route, not
by a scripted ECO, until an ECO stage routes cleanly.

=====================  ==============  ===============
Figure                 real-8 routed   ECO attempt
=====================  ==============  ===============
router violations      0               726,697 at 60%
hold buffers added                     248
port buffers added                     16
=====================  ==============  ===============
