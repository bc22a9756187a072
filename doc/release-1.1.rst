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
- The RTL and bench changes are patches in ``eco/mute/`` that make applies to copies of ``rtl/``
  and ``tb/``, so the released revisions build as before.

.. image:: images/layout_mute.png
   :alt: Routed layout of revision mute, new cells marked

The picture is the final database of ``mute`` with the 263 cells that the production database
lacks marked by 2 um squares (magenta): the new registers and read decode in the register block
(north-west), the output zeroing and block-select registers at the egress (east end), and
repeaters between.

The revision is built in two rounds, as the production revision was. ``mute-route`` adds the
patched logic (``flow/eco_patch.py``, ``flow/eco_mute.tcl``), repairs on the production
revision's extraction and routes every signal net again. ``mute`` mends on the extraction of
``mute-route`` by flavour swaps alone.


Measured
--------

The figures are from the development build at 7959cf6 (views and ``runs/signoff.csv`` rows
committed at d138f25), started from the release 1.0 databases, and its sign-off with
``--release`` (``runs/eco-mute.rst``). The release run at b4f777f built the same netlist and SPEF
from an empty build folder, and its sign-off compared every recorded figure with
``runs/signoff.csv`` and passed (``runs/release-1.1.rst``). Coverage, mutants, scan and the
SLVT and hold-buffer counts of ``mute`` are from the release run.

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
   * - MUTE nets (48, with their repeaters): transition, setup, hold
     -
     - 103.5 ps, +162.2 ps, +22.0 ps
   * - ``address[2]`` net at 120.0 ps in ``eco`` (``_15092_``), limit 120 ps
     - 120.0 ps
     - 95.0 ps, and the decode reads the branch ``net11100`` (100.3 ps)
   * - Cells, cell area
     - 56,926, 8,134.6 um2
     - 57,189, 8,165.75 um2 (263 added, 6 swapped, none moved)
   * - Cell area added (at most 81.34 um2)
     -
     - 31.19 um2
   * - Nets routed again (ceiling 500)
     - 22,681 against ``base``
     - 22,247 against ``eco``, a listed miss
   * - SLVT share, hold-buffer share
     - 1.9% (1,110), 3.54% (3,897)
     - 1.9% (1,112 of 57,189), 3.57% (3,931, 291.2 um2)
   * - Bench
     - 11 runs pass
     - 12 runs pass (the ``mute`` run fails on the released RTL, as it must)
   * - Coverage, lines and branches
     - 99.4%, 98.0%
     - 99.4% (661 of 665), 98.1% (263 of 268)
   * - Mutants caught, all modules and control logic
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - Scan shift, 16 chains
     - shifted clean
     - 822 shifts with the 25 new registers, clean
   * - Power at 80% load, TT
     - 74.7 mW (an estimate)
     - 74.7 mW (an estimate)

Every other check passed: ``equiv`` against the patched synthesis, ``rtl``, ``frozen`` (the 25
new sinks excepted in the clock tree), ``lvs``, ``routing``, ``drc`` on 40 of 200 windows,
``electrical``, ``clocks``, ``ir``, ``gatesim``, the bench with its twelfth run ``mute``,
``coverage``, ``mutants`` and ``record``. The project's own scripts passed: SLVT share, hold
buffers and trees, the scan shift through all 16 chains, the four-state reset on the patched
RTL and the supply wires against the production database.

In ``mute``'s sign-off ``mutants`` set mutant 107 aside by rule and redrew it. The six
survivors are 17, 21 and 29 over all modules and 96, 103 and 105 in control logic, the
survivors of release 1.0 less mutant 107. ``base`` and ``eco`` keep the seven of release 1.0.

``lock`` passed in each revision's sign-off in the release run. The lock now holds the production
and muting limits as well as the base limits, equal to the project's copies.

The full before-and-after table, with every mode and corner, is in ``runs/eco-mute.rst``.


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
  clock tree cells and supply wires are unchanged, but the signal wires are new. The fourth
  attempt reached zero router violations at 626 nets, but sign-off then found 155 rule
  violations (corner spacing, end-of-line and one metal spacing), most of them between routed
  wires and the held ones, which the router had not checked.
- ``make signoff`` exits non-zero as long as that row stands in ``signoff/pending``, since
  ``--release`` counts an open row as failed.
- Synthesis stores five delay lines of the IDFT's first three butterflies as two wide words
  each and names every flop by word and bit, so ``idft.butterfly1.line_q[1][5]`` in the
  released netlist is bit 5 of the second word and holds element 16. The revision keeps these
  names for its frozen placement. On its netlist ``rtl`` pairs the 93 flops whose names are
  other elements' names with those elements (279 next states differ and 627 registers have no
  partner when the lines are not excluded), although it pairs the same names correctly on the
  base revision's netlist. No register was moved. Renaming the 93 registers makes ``rtl`` pass
  in full, but changes the released netlist and SPEF, so the lines stay under ``[[retimed]]`` in
  ``signoff/mykonos_sfb_mute.toml`` and ``equiv`` proves every register against the patched
  synthesis with the released names. The compact derivative meets the same behaviour
  (``runs/compact.rst``).
- Setup at SS has 6.8 ps left, against 11.7 ps in ``eco``.
- The limitations of release 1.0 stand: estimated memories, power and IR drop; DRC on 40 of
  200 windows; no antenna rules in the kit; the dated GDS checksum.
