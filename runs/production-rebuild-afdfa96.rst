Production chain rebuilt at afdfa96
===================================

Release 1.2 changes flow scripts that the released revisions also run (floorplan, pins, macros,
keep-outs, scan stitching, the ECO and route sessions), each gated so that ``base``, ``eco`` and
``mute`` come out as released. This run checks that before the release run does: a fresh clone of
main at afdfa96 with ``build`` linked to an empty folder ran ``make VARIANT=base handoff``, then
``VARIANT=eco`` and ``VARIANT=mute``, from 06:10 to 09:11 UTC on 2026-12-24, beside the compact
runs of ``runs/compact.rst``. It did not run sign-off; the checksums and views are the test.

Detailed routing repeated the release runs' violation sequences::

   base-route  16878, 2570, 2064, 105, 4, 0   (41 min 48 s at 8 threads)
   eco-route   17007, 2482, 2073, 123, 1, 0   (12 threads)
   mute-route  16939, 2321, 1932, 126, 8, 0   (12 threads)
   worst slack max 10.09 / 11.70 / 6.82        (6_finish.rpt of base / eco / mute)

For each revision the netlist and the SPEF of every corner in ``build/handoff/*/built.txt``
have the checksums of ``handoff/*/built.txt``, and the 14 review views (LEF, pin list, Liberty
and SDC of both modes at three corners) are byte-identical with the committed ones. Only the GDS
checksums differ, since the GDS carries its write date.

In the development build the base layout's floorplan, global placement and placement were also
built again at afdfa96 and compared with the databases of the release 1.1 build: every instance's
master, place and orientation, every pin shape, every supply wire and the placed netlist (with
its scan chains) are the same.
