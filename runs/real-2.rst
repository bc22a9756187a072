real-2: detailed placement stalled on partial blockages
=======================================================

The floorplan keeps a lower placement density beside the IDFT delay lines, at the macro input
pins and where the settings enter the core, so that hold buffers of the base and the ECO find
free sites. The first full run drew these areas as partial placement blockages. Global placement
honoured them, but the detailed placer treated them as hard, and after 25 minutes it had not
finished legalising about 50,000 cells.

::

   make[1]: *** [/opt/orfs/flow/Makefile:479: do-place] Terminated

The run was stopped, and the fix changed ``flow/post_global_place.tcl`` to turn the blockages soft once
global placement has spread the cells. Detailed placement of the next run (real-3) took about a
second for that step, and the density beside the delay lines stayed low because global placement
had already set it.

======================  ===========  ==========
Figure                  real-2       real-3
======================  ===========  ==========
stage reached           3_5 stopped  3_place
setup WNS at SS         n/a          -35.1 ps
setup TNS               n/a          -212.2 ps
======================  ===========  ==========
