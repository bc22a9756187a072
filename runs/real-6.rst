real-6: test controls left free in the flow
===========================================

Up to real-5 the flow read the functional SDC, whose case analysis holds ``test_mode`` and
``scan_en`` at 0. That left every scan path from a QN to the next SI untimed in the flow, so hold
repair never saw the shift paths, and ``scan_en`` stayed an unbuffered net of 7,445 pins because
case analysis stops port buffering and net repair. ``flow/test_nets.tcl`` now lifts the held
values in the global placement and resize sessions, so the net is buffered as a tree and the
later repair sees the shift paths.

================  =========  =========  ==========
Figure            real-5     real-6     real-6 CTS
================  =========  =========  ==========
setup WNS at SS   -31.4 ps   -35.2 ps   -1.1 ps
setup TNS         -637.1 ps  -745.2 ps  -2.4 ps
hold WNS          -17.5 ps   -10.7 ps   +9.1 ps
hold buffers                            3,767 (3.39% of cell area)
================  =========  =========  ==========

Still open: the post-CTS repair reads the functional SDC again, so hold at the chain heads in
``shift`` mode is judged only at sign-off.
