# mykonos-sfb

mykonos-sfb is the 64-subband polyphase synthesis filter bank of an f-OFDM transmit front end. It
serves eight antenna streams at 122.88 MSps: an ingress mapper places up to four numerology groups
on the 64 subbands, edge sharpening cuts the leakage at group boundaries, a streaming 64-point IDFT
feeds a polyphase network with overlap factor 4, and a commutator writes the time samples out in
natural order. An AXI4-Lite register block holds the map, the weights and the two prototype sets.
It is one flat hard block in ASAP7 at 1228.8 MHz with one output sample per cycle, about 51,000
cells and 10 SRAM macros.

![Routed layout of the production revision, release 1.0](doc/images/layout_final.png)

The picture is the production revision's final database, as the release 1.0 build makes it. Flops
are coloured by unit (register block purple, ingress and sharpening green, IDFT blue, PPN orange,
commutator yellow), other cells are grey, macros dark and the partial blockages hatched. The IDFT
fills the west half under its lower-density region, the four bank columns stand in pairs with the
coefficient macro between them, and the register file sits at the east end.

## Status

Release 1.0 is commit fa4545c. Both revisions are **signed off** there: `make signoff` built
both from an empty build folder in a clean clone inside the project's home, each ended SIGNOFF
PASS with `--release`, no pending row and the lock compared, and the project's own scripts passed
on both final databases (`runs/release-1.0.rst`). Release notes are in `doc/release-1.0.rst`.

- `base`, the engineering-sample revision, is built to the base targets: hold uncertainty 5 ps
  (15 ps between the clocks) and a transition limit of 160 ps.
- `eco`, the production revision, takes the foundry's revised variation guidance as a timing ECO
  on the frozen base layout: hold uncertainty 10 ps (20 ps between the clocks) and 120 ps of
  transition, with setup, budgets and OCV unchanged (`runs/eco-production.rst`).

Release 1.1 is commit b4f777f. It adds per-stream transmit muting as revision `mute`, a
functional ECO on the production revision's routed database. `make signoff` from an empty build
folder in a clean clone inside the project's home at b4f777f built all three revisions, with the
netlists, SPEF and views that are committed, and signed them off (`runs/release-1.1.rst`): `base`
and `eco` end SIGNOFF PASS with `--release` and their figures equal `runs/signoff.csv` again.
**`mute` is not signed off in full**: 30 checks pass and `goals` fails on the number of nets
routed again (22,247 against the ceiling of 500), the one row in `signoff/pending`, listed after
four incremental route attempts (`runs/eco-mute.rst`). Its verdict therefore reads SIGNOFF FAIL
and `make signoff` exits non-zero. The project's own scripts passed on all three final
databases. Release notes are in `doc/release-1.1.rst`.

Figures in the next table are from the release 1.0 run at fa4545c unless another run is named;
the release 1.1 run gave the same recorded figures for both revisions.

| Target | Specification | `base` | `eco` |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | 1.0 |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 in all 11 runs | same RTL |
| Bench, gate-level runs, coverage, mutants | pass, 90% lines and branches | pass; 99.4% lines, 98.0% branches; 90% of all mutants and 80% of control mutants caught, 7 survivors (see below) | same |
| Equivalence, LVS, routing | clean | pass (the kit has no antenna rules) | pass; `equiv` also against the frozen `base` netlist |
| Frozen ports, pins, pin order, outline, clock tree, logic | unchanged from `base` | | pass; supply wires equal (`make check-grid-frozen`) |
| No unknown control output after reset | none | none | none |
| Cells in the layout | about 50,000 | 56,854, 8,126.6 um2 of cells | 56,926, 8,134.6 um2 of cells |
| Die | 2:1, long side west to east | 199.8 x 99.9 um (19,960 um2) | same |
| Setup WNS, func, SS / TT / FF | 0 | +10.1 / +230.1 / +299.3 ps | +11.7 / +231.9 / +299.7 ps |
| Hold WNS, func, SS / TT / FF | 0 | +21.8 / +12.4 / +5.4 ps (5 ps uncertainty) | +19.9 / +10.3 / +2.6 ps (10 ps) |
| Hold WNS, shift, SS / TT / FF | 0 | +21.8 / +12.4 / +5.0 ps (5 ps) | +19.9 / +10.3 / +2.6 ps (10 ps) |
| Max transition, worst at SS | 160 ps `base`, 120 ps `eco` | 156.0 ps | 120.0 ps |
| Cell area added, cells moved | at most 3% and 2% of `base` | | 7.93 um2 (0.10%), 3 cells (0.005%) |
| Clock trees | built, port registers near the mean | clock pin slew 45.3 ps; s_axi_aclk mean 7.4 ps (SS) and 7.0 ps (FF) before clk; port registers within 29.9 ps | clock pin slew 46.0 ps; 7.2 ps (SS) and 6.8 ps (FF); within 29.6 ps |
| Ports with a buffer | every switching port | all | all |
| SLVT share | at most 28% of cells | 1.9% (1,071 cells) | 1.9% (1,110 cells) |
| Hold buffers | under 8% of cell area | 3.45% (3,829 buffers, 280.8 um2) | 3.54% (3,897 buffers, 287.7 um2) |
| Scan | 16 chains, 15 on clk and 1 on s_axi_aclk | 16 chains over 7,352 flops, shifted clean | same |
| Static IR drop | at most 2.5% per rail | 1.51% VDD, 1.41% VSS | 1.50% VDD, 1.41% VSS |
| DRC beyond a stock block | none | none in 40 of 200 windows | none in 40 of 200 windows |
| Power at 80% load | | 74.6 mW (macros 32.4 mW, an estimate) | 74.7 mW (an estimate) |

The production ECO before and after, on the base revision's signed-off database and on the
production database, both timed at the production targets with sign-off's Liberty lists and
extraction (`runs/eco-production.rst`):

| Figure | `base` database | `eco` database |
|---|---|---|
| Hold WNS, func, SS / TT / FF (10 ps) | +16.82 / +7.36 / +0.42 ps | +19.90 / +10.29 / +2.59 ps |
| Hold WNS, shift, SS / TT / FF (10 ps) | +16.82 / +7.36 / +0.02 ps | +19.90 / +10.29 / +2.59 ps |
| Pins over 120 ps, SS (both modes) | 316, worst 156.0 ps | 0, worst 120.0 ps |
| Pins over 120 ps, TT | 64, worst 131.2 ps | 0, worst 109.7 ps |
| Pins over 120 ps, FF | 66, worst 134.7 ps | 0, worst 111.2 ps |
| Setup WNS and TNS at SS, func | +10.1 ps, 0 | +11.7 ps, 0 |
| Setup WNS and TNS at SS, shift | +4,410.3 ps, 0 | +4,407.3 ps, 0 |
| Cells added, resized, moved | | 72, 60, 3 (budget for moved: 1,137) |
| Added cell area | | 7.93 um2, 0.10% of 8,126.6 um2 (budget 243.79 um2) |
| SLVT share | 1.9% (1,071 of 56,854) | 1.9% (1,110 of 56,926) |
| Hold-buffer share | 3.45% (3,829, 280.8 um2) | 3.54% (3,897, 287.7 um2) |

The `base` column is sign-off's production configuration run on the base database
(`signoff run signoff/mykonos_sfb_eco.toml --only parasitics,slack,electrical -D variant=base`,
which fails on slew as it should), the `eco` column the release run. TNS is 0 where the WNS is
positive. Resized counts flavour swaps with size changes. The SLVT and hold-buffer shares are
`make check-final` and `make report-clocks` on each database.

The RTL is frozen. The block synthesises to 51,573 cells with 6,788 um2 of cell area, beside
3,404 um2 in the ten macros. At 53% starting utilisation that gives a core of 197.64 x 97.74 um
in a die of 199.8 x 99.9 um (2:1), and placement holds 51,178 cells before the clock trees
(real-7).

The synthesised count at OVERLAP 3 was about 8% lower in a generic Yosys mapping (42,558 against
46,470 generic cells at OVERLAP 4), and OVERLAP 5 would need a second coefficient macro that the
register map cannot write, so OVERLAP stays at 4, the value nearest 50,000 cells.

The seven surviving mutants of the release run are a clock pin of the register file inverted (no
read meets a write of the same word, so a half-cycle shift cannot be seen), the reset value of
the write-bank pointer (two draws; the banks are symmetric under rotation and unwritten history
reads as zero), the clear flag of a butterfly copied at every cycle instead of at the start (two
draws, in two butterflies; the flag is only read at the start), the sharpening pipeline's clock-gate enable stuck on (power
only), and the error-clear level inverted, which shifts the clear by two core cycles, inside the
window that the interface leaves open. No test was found that tells these apart at the ports.

### Checks at release 1.0

`make signoff` ran `signoff run --release` on each revision's final database, then the project's
own scripts (`runs/release-1.0.rst`):

- `base`: SIGNOFF PASS, 30 checks passed, among them `rebuilt` (14 committed views equal to a
  fresh build), `record` (20 figures within 2% of `runs/signoff.csv`; 21 for `eco`), `lock`, `equiv`, `lvs`,
  `drc`, `slack` (36 items), `electrical` and `mutants`. Not applicable: `frozen` (the base
  revision freezes nothing), `antenna` (the kit has no antenna rules), `levels` (the block has one
  level) and `faults` (none listed).
- `eco`: SIGNOFF PASS, 31 checks passed: the same, and `frozen` (ports, pins, pin order, outline,
  clock tree and logic unchanged from the base database). `equiv` proved the production netlist
  equal to the frozen base netlist (94 outputs, 7,352 registers, 562 macro inputs), and `rtl`
  compared it with the RTL. The goals held the moved cells (3, at most 1,137) and the added cell
  area (7.93 um2, at most 243.79 um2).
- Own scripts, on both final databases: `check-final` PASS, `report-clocks` (trees matched within
  7.4 ps, hold buffers under 8%), the scan shift through all 16 chains PASS (814 shifts) and the
  four-state reset PASS. On `eco` also `check-grid-frozen` PASS (53,731 supply shapes in each
  database, all equal) and `check-grid-frozen-fault`, which moves one VDD strap by 0.048 um in a
  copy and sees the check fail on it.

### Revision `mute` (release 1.1)

![Routed layout of revision mute, new cells marked](doc/images/layout_mute.png)

STREAM_MUTE at 0x040 mutes the output blocks of single streams, and ID reads 0x5346_4202
(`doc/interface.rst`, Stream muting). The RTL and bench changes are patches in `eco/mute/` that
make applies to copies of `rtl/` and `tb/`, so the released revisions build as before. The
picture is its final database with the 263 cells that the production database lacks marked by
2 um squares (magenta): the new registers and read decode in the register block (north-west),
the output zeroing and block-select registers at the egress (east end), and repeaters between.

The revision is built in two rounds, as the production revision was: `mute-route` adds the
patched logic (`flow/eco_patch.py`, `flow/eco_mute.tcl`), repairs on the production revision's
extraction and routes every signal net again; `mute` mends on the extraction of `mute-route`
by flavour swaps alone. Figures are from the development build at 7959cf6 (views and
`runs/signoff.csv` rows committed at d138f25), started from the release 1.0 databases, and
sign-off with `--release`. The release 1.1 run at b4f777f built the same netlist and SPEF from
an empty build folder, and its sign-off compared every recorded figure with `runs/signoff.csv`
and passed (`runs/release-1.1.rst`):

| Target | Specification | `eco` (release 1.0) | `mute` |
|---|---|---|---|
| Function | STREAM_MUTE, ID 0x5346_4202 | | bench 12 runs pass (the `mute` run fails on the released RTL, as it must); `equiv` against the patched synthesis and `rtl` pass |
| Setup WNS, func, SS / TT / FF | 0 | +11.7 / +231.9 / +299.7 ps | +6.8 / +229.6 / +299.3 ps |
| Hold WNS, func and shift, SS / TT / FF (10 ps) | 0 | +19.9 / +10.3 / +2.6 ps | +21.2 / +9.6 / +2.8 ps |
| TNS, setup and hold, every mode and corner | 0 | 0 | 0 |
| Max transition, worst at SS | 120 ps | 120.0 ps | 119.4 ps |
| MUTE nets (48, with their repeaters): transition, setup, hold | 120 ps, 0, 0 | | 103.5 ps, +162.2 ps, +22.0 ps |
| `address[2]` net at 120.0 ps in `eco` (`_15092_`) | 120 ps | 120.0 ps | 95.0 ps; the decode reads the branch `net11100` (100.3 ps) |
| Cells moved | 0 | | 0 |
| Cell area added | at most 81.34 um2 | | 31.19 um2 (263 cells added, 6 swapped) |
| Nets routed again | at most 500 | | **22,247, a listed miss** (`signoff/pending`) |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged from `eco` | | pass, 25 new sinks excepted; supply wires equal (`make check-grid-frozen`) |
| SLVT share | at most 28% | 1.9% (1,110) | 1.9% (1,112 of 57,189) |
| Hold buffers | under 8% of cell area | 3.54% (3,897) | 3.57% (3,931, 291.2 um2) |
| Scan | 16 chains | shifted clean | 16 chains with the 25 new registers, 822 shifts, clean |
| Four-state reset, IR drop, DRC (40 of 200 windows), LVS, power | | pass | pass; power 74.7 mW at 80% load (an estimate) |

The full before-and-after table, with every mode and corner, is in `runs/eco-mute.rst`. The
`rtl` check elaborates the patched RTL itself and names the registers of the IDFT's first three
delay lines by other aliases than the released netlist, whose names the revision keeps for the
frozen placement; `signoff/mykonos_sfb_mute.toml` lists those registers under `[[retimed]]`, so
that in `rtl` what they feed rests on its random runs, while `equiv` proves them against the
patched synthesis with the released names.

### Hand-off views

`handoff/base/` and `handoff/eco/` hold what chip integration reviews: the LEF abstract, Liberty
and stand-alone SDC for each mode and corner, and the pin order. `built.txt` beside them gives
the size, checksum and source commit of the GDS, Verilog netlist and SPEF that `make handoff
VARIANT=NAME` builds. Each sign-off configuration compares the committed views with a fresh build
(`rebuilt`). `doc/integration.rst` covers their use, the 10 ps port skew between `clk` and
`s_axi_aclk`, resets, scan, the pin order and the block's own IR drop.

### Open

In release 1.1, revision `mute` is open on:

- **Nets routed again: 22,247 against the ceiling of 500**, listed in `signoff/pending`. Routing
  only the changed nets beside the kept wires was tried four times (`runs/eco-mute.rst`). The
  fourth reached zero router violations at 626 nets, but sign-off then found 155 corner-spacing
  and end-of-line violations between routed wires and the held ones, which the router had not
  checked, so the revision is routed again on every signal net.
- `make signoff` exits non-zero on `mute` as long as the pending row stands, since `--release`
  counts an open row as failed.
- `rtl` does not pair 1,440 delay-line registers of the IDFT's first three butterflies with the
  RTL and compares what they feed by random runs only (`[[retimed]]`, above); `equiv` proves
  them against the patched synthesis.

Nothing that release 1.0 is judged on is open: both revisions sign off with the release bars
and no pending row. What the release does not cover, or covers only as an estimate:

- The memories are timed on the platform's typical-only views with a 10% derate, and their power
  is the specification's figure, so every figure that touches a macro, the power and the IR drop
  are estimates.
- Sign-off's DRC ran on 40 of the die's 200 windows in each revision. The kit has no antenna
  rules.
- The production margins are thin: hold +2.59 ps at FF with 10 ps of uncertainty, and a worst
  transition of 120.0 ps at SS (`place10063/A`) against the 120 ps limit.
- Seven mutants survive the bench (above). The rehearsal at fa07183 listed six, without mutant
  103; the cause of the difference was not traced (`runs/release-1.0.rst`). In `mute`'s sign-off
  at 8224b49 and in the release 1.1 run six survive: the same seven less mutant 107, which those
  runs set aside by rule and redrew (`runs/release-1.1.rst`).
- The production limits (`signoff/mykonos_sfb_eco.limits.toml`) were the project's own copy of the
  locked base limits with the production figures when release 1.0 was signed off, and `lock`
  then compared the base limits alone. The lock now holds the production and muting limits
  too, equal to the project's copies, and `lock` passed in each revision's sign-off in the
  release 1.1 run.
- The GDS carries the date it was written, so its checksum in `built.txt` changes with every
  build; the netlist and SPEF checksums repeat.
- The flow's own final report (`6_finish.rpt`) of each revision read setup WNS -90.9 ps (`base`)
  and -91.6 ps (`eco`) before release 1.0. The ECO stage wrote the SDC for that report without
  the port delays' clock reference, so every output path lost its register's clock arrival.
  Sign-off reads the project's constraints and was not affected. The stage now writes that SDC in
  a session of its own (`flow/eco_sdc.tcl`), and in the release run the report reads +10.09 ps
  and +11.70 ps, sign-off's figures at SS.

## Using the repository

    make test          # what CI runs: model cases, bench, coverage and mutants on the patched RTL,
                       # flow to placement, checks
    make place         # synthesis, floorplan, scan swap, placement and scan stitching
    make cts route     # clock trees, shift-mode hold, global and detailed routing
    make layout        # fill, final report and GDS of the routed flow (variant base-route)
    make final         # the ECO stage on it, giving the base revision (VARIANT=eco: the production revision)
    make signoff       # all three revisions from a clean checkout, their hand-off views, signoff --release
                       # and the own scripts; SIGNOFF_FLAGS=--record writes runs/signoff.csv instead
    make check-final report-clocks   # the own scripts on the final database
    make handoff       # GDS, LEF, Liberty, netlist, SPEF, SDC and pin order into build/handoff/VARIANT
    make mute-rtl mute-tb mute-synth   # revision mute: patched RTL and bench, and their synthesis
    make final VARIANT=mute            # the muting ECO on the production revision's final database, two rounds
    make revision-report VARIANT=NAME  # slack, TNS and the changed nets per mode and corner on the hand-off SPEF
    python3 scripts/revision_table.py eco=... mute=...   # before-and-after table from those (see its header)
    make image IMAGE_ODB=... IMAGE_START_ODB=...         # layout picture, cells new since the start marked

The flow lays the block out once, as variant `base-route`. The ECO stage (`flow/eco.tcl`,
`flow/eco_route.tcl`, `flow/eco_slew.tcl`) runs on a routed database with sign-off's extraction.
It swaps cell flavours in place for slew, hold and setup, sizes up or clones the drivers that a
swap cannot mend, repairs hold in each mode with every unchanged cell locked, and routes the nets
that lost their wires, or every signal net. It turns `base-route` into the base revision
(`VARIANT=base`, the default), and the base revision into the production revision in two rounds:
`eco-route` repairs and routes every net again, and `eco` mends what the new wires moved without
touching a wire. `ECO_HOLD_MARGIN`, `ECO_SLEW_REPAIR`, `ECO_REROUTE_ALL`, `ECO_SDC_FUNC` and
`ECO_SDC_SHIFT` set a round's targets. Sign-off follows the revision with `-D variant=NAME`, and
the production revision has its own configuration, `signoff/mykonos_sfb_eco.toml`. A stage is
rebuilt when its own scripts, its sections of `flow/config.mk` or its settings change, comments
aside. The production rounds take the built base revision as an order-only start, so a remade
base that is unchanged does not remake them.

From an empty build folder, `make signoff` took 3 hours 5 minutes for all three revisions in
the release 1.1 run and 3 hours 21 minutes in its rehearsal on another machine
(`runs/release-1.1.rst`), and 2 hours 34 minutes for the two revisions
of release 1.0 (`runs/release-1.0.rst`): the layout at 8 threads, the production and muting
rounds at 12 threads (set per round in the Makefile, since detailed routing repeats exactly only
at a fixed thread count), and the base and production revisions' sign-offs on 4 threads beside
them. `make signoff` compares the
figures with `runs/signoff.csv` and fails on any open item; after a change that moves a figure,
`make signoff SIGNOFF_FLAGS=--record` writes that file anew, to be committed.

The tools that the project needs are installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD and KLayout. `build/` holds every generated file
and may be a link to a cache folder.

The project's own scripts cover what `signoff` does not measure.

| Script | Checks | Make target |
|---|---|---|
| `scripts/scan_shift_sim.tcl` | a pattern shifted through all 16 chains of the layout's netlist | `make scan-shift` |
| `scripts/four_state_reset.sh` | no control output unknown after reset (Icarus, four-state) | `make four-state` |
| `flow/check_floorplan.tcl` | flow settings, outline, starting utilisation, macros and keep-outs, pin sides, supply and routing layers, scan chains, SLVT share (at most 28%) | `make check-floorplan`, `make check-final` |
| `flow/check_place.tcl` | constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies | `make check-place` |
| `flow/report_clocks.tcl` | insertion delay of both trees at SS and FF, their match (10 ps), port-register skew, hold buffers by endpoint group (under 8% of cell area) | `make report-clocks` |
| `flow/check_grid_frozen.tcl` | the production revision's supply wires equal the base revision's, shape by shape; `flow/move_strap.tcl` moves one strap in a copy to show it failing | `make check-grid-frozen`, `make check-grid-frozen-fault` |

The block has one level, so flat timing across a hierarchy does not apply.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/`, `models/` | the RTL, one module per file, and the behavioural models of the three macros |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench (11 runs) |
| `eco/mute/` | the RTL and bench patches of revision `mute` (12 runs) and its design description |
| `constraints/` | the SDC of each mode, `func` and `shift`, and the production revision's (`_eco`) |
| `flow/` | the ORFS configuration, the floorplan, pin, macro, grid, scan, clock and repair hooks, the ECO stage, the hand-off writers (`flow/handoff/`) and the own checks |
| `scripts/`, `tests/` | the scan shift and four-state simulations |
| `signoff/` | the sign-off configuration of each revision, the locked limits, the production limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `handoff/` | the views of each revision that an integrator reviews (LEF, Liberty and SDC per mode and corner, pin order), and the sizes and commit of its GDS, netlist and SPEF |
