mykonos-sfb release 1.1
=======================

Release 1.1 adds per-stream transmit muting to the production stepping as a third revision,
``mute``, built as a functional ECO on the production revision's routed database. The ``base``
and ``eco`` revisions of release 1.0 stay as released.

Release commit: b4f777f. ``make signoff`` from an empty build folder in a clean clone at
b4f777f built all three revisions with the committed netlists, SPEF and views, and signed them
off (``runs/release-1.1.rst``). ``base`` and ``eco`` end SIGNOFF PASS with ``--release``.
``mute`` is not signed off in full: it fails the release bars only on the number of nets routed
again, a listed miss (below), so its verdict reads SIGNOFF FAIL with every other check passed.


What changes
------------

- STREAM_MUTE at offset 0x040 (RW, not shadowed, reset 0): bit *n* mutes the output blocks of
  stream index *n*. A muted block has ``td_i`` and ``td_q`` at zero on all 64 samples;
  ``td_valid``, ``td_start``, ``td_stream``, the block order and the latency of 148 cycles are
  unchanged. Each block takes its stream's bit at edge 146 of the block, the edge before
  ``td_start`` rises (``doc/interface.rst``, Stream muting).
- An AXI reset alone clears STREAM_MUTE, but a block that takes its bit during the reset or in
  the 148 cycles after it stays muted if its stream's bit was set at any edge since the reset
  began. A core reset alone keeps STREAM_MUTE.
- ID reads 0x5346_4202.
- Ports, pins, pin order, outline, power grid, placement of every production cell and the clock
  trees are those of ``eco``. The 25 new registers hang on existing leaf buffers and join scan
  chains 14 (``clk``) and 15 (``s_axi_aclk``), so those chains are 17 and 8 flops longer.


Measured
--------

Sign-off of revision ``mute`` with ``--release`` (``runs/eco-mute.rst``; the same figures in
the release run at b4f777f, ``runs/release-1.1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``eco`` (release 1.0)
     - ``mute``
   * - Setup WNS, func, SS / TT / FF
     - +11.7 / +231.9 / +299.7 ps
     - +6.8 / +229.6 / +299.3 ps
   * - Hold WNS, func and shift, SS / TT / FF
     - +19.9 / +10.3 / +2.6 ps
     - +21.2 / +9.6 / +2.8 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - Worst transition, SS (limit 120 ps)
     - 120.0 ps
     - 119.4 ps
   * - Cells, cell area
     - 56,926, 8,134.6 um2
     - 57,189, 8,165.75 um2 (263 added, 6 swapped, none moved)
   * - Nets routed again (ceiling 500)
     - 22,681 against ``base``
     - 22,247 against ``eco``, a listed miss
   * - SLVT share, hold-buffer share
     - 1.9%, 3.54%
     - 1.9%, 3.57%
   * - Power at 80% load, TT
     - 74.7 mW
     - 74.7 mW

Every other check passed: ``equiv`` against the patched synthesis, ``rtl``, ``frozen`` (the 25
new sinks excepted in the clock tree), ``lvs``, ``routing``, ``drc`` on 40 of 200 windows,
``electrical``, ``clocks``, ``ir``, ``gatesim``, the bench with its twelfth run ``mute``,
``coverage``, ``mutants`` and ``record``. The project's own scripts passed: SLVT share, hold
buffers and trees, the scan shift through all 16 chains, the four-state reset on the patched
RTL and the supply wires against the production database.


Views
-----

``handoff/mute/`` holds the LEF, Liberty and stand-alone SDC of each mode and corner and the pin
order, as for the other two revisions; ``built.txt`` gives the GDS, netlist and SPEF that ``make
handoff VARIANT=mute`` builds. The LEF and pin order equal the production revision's.


Known limitations
-----------------

- 22,247 nets are routed again, against the ceiling of 500. Four attempts to route only the
  changed nets beside the kept wires did not give a clean route (``runs/eco-mute.rst``), so the
  revision is routed again on every signal net, as the production revision was. Placement,
  clock tree cells and supply wires are unchanged, but the signal wires are new.
- ``rtl`` leaves 1,440 delay-line registers of the IDFT's first three butterflies unpaired with
  the RTL, since its own elaboration of the patched RTL names them by other aliases, and compares
  what they feed by random runs; ``equiv`` proves them against the patched synthesis.
- Setup at SS has 6.8 ps left, against 11.7 ps in ``eco``.
- The limitations of release 1.0 stand: estimated memories, power and IR drop; DRC on 40 of
  200 windows; no antenna rules in the kit; the dated GDS checksum.
