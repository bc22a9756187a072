# mykonos-sfb

mykonos-sfb is the 64-subband polyphase synthesis filter bank of an f-OFDM transmit front end. It
serves eight antenna streams at 122.88 MSps: an ingress mapper places up to four numerology groups
on the 64 subbands, edge sharpening cuts the leakage at group boundaries, a streaming 64-point IDFT
feeds a polyphase network with overlap factor 4, and a commutator writes the time samples out in
natural order. An AXI4-Lite register block holds the map, the weights and the two prototype sets.
It is one flat hard block in ASAP7 at 1228.8 MHz with one output sample per cycle, about 51,000
cells and 10 SRAM macros.

![Routed layout of the base revision, make signoff at 46577bf](doc/images/layout_final.png)

The picture is the base revision's final database from the make signoff run at 46577bf. Flops are coloured by unit (register block
purple, ingress and sharpening green, IDFT blue, PPN orange, commutator yellow), other cells are
grey, macros dark and the partial blockages hatched. The IDFT fills the west half under its
lower-density region, the four bank columns stand in pairs with the coefficient macro between
them, and the register file sits at the east end.

## Status

The base revision is **signed off**. `make signoff` was run in a fresh clone inside the project's
home with an empty build folder (`runs/signoff-make-46577bf.rst`). The clone was made at 586ab80,
which built synthesis to the routed layout, and was brought to 46577bf before its last start,
which changed only the ECO stage and the Makefile, so the stamps kept the flow stages. That run
ended SIGNOFF PASS with no pending row and the locked limits compared, and the project's own
scripts passed on the final database. The causes of the
hold misses of the previous run were found and fixed in the flow (`runs/closing-base.rst`): the
flow's shift-mode timing lost every register behind a clock gate, and routing took more hold
slack from the macro data pins than the flow's margin. An ECO stage on the routed database now
catches what is left. The production revision (ECO) has its constraints, sign-off configuration
and scripts, but has not been run. Figures below are from the make signoff run at 46577bf unless
another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | signoff bench, `+test=workload` |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 in all 11 runs | signoff bench |
| Bench, gate-level runs, coverage, mutants | pass, 90% lines and branches | pass; 99.4% lines, 98.0% branches; 90% of mutants caught, 7 survivors (see below) | make signoff |
| Equivalence, LVS, routing | clean | pass (the kit has no antenna rules) | make signoff |
| No unknown control output after reset | none | none | `make four-state` |
| Cells at synthesis | about 50,000 | 51,573 (OVERLAP 4), 6,788 um2 | make signoff |
| Cells in the layout | about 50,000 | 56,854, 8,127 um2 of cells and 3,404 um2 of macros | make signoff |
| Starting utilisation | 53% | 52.8% | make signoff |
| Die | 2:1, long side west to east | 199.8 x 99.9 um (19,960 um2) | make signoff |
| Setup WNS, func, SS / TT / FF | 0 | +10.1 / +230.1 / +299.3 ps | make signoff |
| Hold WNS, func, SS / TT / FF | 0 | +21.8 / +12.4 / +5.4 ps | make signoff |
| Hold WNS, shift, SS / TT / FF | 0 | +21.8 / +12.4 / +5.0 ps | make signoff |
| Max transition | 160 ps | met; one driver taken to LVT by the ECO stage (165.8 ps before) | make signoff |
| Clock trees | built, port registers near the mean | clock pin slew 45.3 ps; s_axi_aclk mean 7.4 ps (SS) and 7.0 ps (FF) before clk; port registers within 29.9 ps of their mean | make signoff, `make report-clocks` |
| Ports with a buffer | every switching port | all | make signoff |
| SLVT share | at most 28% of cells | 1.9% (1,071 cells) | make signoff, `make check-final` |
| Hold buffers | under 8% of cell area | 3.45% (3,829 buffers, 280.8 um2) | make signoff, `make report-clocks` |
| Scan | 16 chains, 15 on clk and 1 on s_axi_aclk | 16 chains over 7,352 flops, shifted clean | make signoff, `make scan-shift` |
| Static IR drop | at most 2.5% per rail | 1.51% VDD, 1.41% VSS | make signoff |
| DRC beyond a stock block | none | none in 40 of 200 windows | make signoff |
| Power at 80% load | | 74.6 mW (macros 32.4 mW, an estimate) | make signoff |
| ECO revision (10 ps hold, 120 ps slew) | signs off | not run; on the signed-off base layout no endpoint misses hold at 10 ps (worst +0.02 ps), and 42 / 5 / 4 signal nets exceed 120 ps at SS / TT / FF (worst 156.0 ps) | measured on the make signoff layout at 46577bf |

The RTL is frozen at this commit. The block synthesises to 51,573 cells with 6,788 um2 of cell
area, beside 3,404 um2 in the ten macros. At 53% starting utilisation that gives a core of
197.64 x 97.74 um in a die of 199.8 x 99.9 um (2:1), and placement holds 51,178 cells before
the clock trees (real-7). From here an RTL change needs a reason from a report, a review or a
failing test.

The synthesised count at OVERLAP 3 was about 8% lower in a generic Yosys mapping (42,558 against
46,470 generic cells at OVERLAP 4), and OVERLAP 5 would need a second coefficient macro that the
register map cannot write, so OVERLAP stays at 4, the value nearest 50,000 cells.

The seven surviving mutants of the last run are a clock pin of the register file inverted (no
read meets a write of the same word, so a half-cycle shift cannot be seen), the reset value of
the write-bank pointer (two draws; the banks are symmetric under rotation and unwritten history
reads as zero), the clear flag copied at every cycle instead of at the start in two butterflies
(the flag is only read at the start), the sharpening pipeline's clock-gate enable stuck on (power
only), and the error-clear level inverted, which shifts the clear by two core cycles, inside the
window that the interface leaves open. No test was found that tells these apart at the ports.

Passed in sign-off (make signoff at 46577bf): lock, design, size, bench, goals, coverage,
mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs,
power, ir, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions. Not
applicable: frozen, antenna (the kit has no antenna rules), rebuilt (no hand-off view is
committed yet), levels, faults and record. DRC ran on 40 of the die's 200 windows, and power and
IR rest on typical-only macro views, so they are estimates.

Open: the production revision. Its constraints (`constraints/*_eco.sdc`), sign-off configuration
(`signoff/mykonos_sfb_eco.toml` with its own limits file, which is not in the lock yet), frozen-grid
check and hand-off scripts are in place, but the ECO stage has not been run on the base revision.
On the signed-off base layout, 10 ps of hold uncertainty leaves every endpoint met (worst +0.02 ps,
shift at FF), and 42 signal nets at SS, 5 at TT and 4 at FF exceed 120 ps (worst 156.0 ps at SS).
An ECO stage that must route new cells has not yet reached zero router violations in a trial
(`runs/closing-base.rst`).

## Using the repository

    make test          # what CI runs: model cases, bench, coverage, mutants, flow to placement, checks
    make place         # synthesis, floorplan, scan swap, placement and scan stitching
    make cts route     # clock trees, shift-mode hold, global and detailed routing
    make layout        # fill, final report and GDS of the routed flow (variant base-route)
    make final         # the ECO stage on it, giving the base revision (VARIANT=eco: the production revision)
    make signoff       # all of the above from a clean checkout, then signoff and the own scripts
    make check-final report-clocks   # the own scripts on the final database
    make handoff       # GDS, LEF, Liberty, netlist, SPEF, SDC and pin order into build/handoff/VARIANT

The flow lays the block out once, as variant `base-route`. The ECO stage (`flow/eco.tcl`,
`flow/eco_route.tcl`) runs on a routed database with sign-off's extraction: it mends slew by a Vt
swap in place, repairs hold in each mode with every unchanged cell locked, and routes only the
nets that lost their wires. It turns `base-route` into the base revision (`VARIANT=base`, the
default) and the base revision into the production revision (`VARIANT=eco`), each with its own
constraints. `ECO_HOLD_MARGIN`, `ECO_REPAIR_DESIGN`, `ECO_SDC_FUNC` and `ECO_SDC_SHIFT` set the
stage's targets. Sign-off follows the revision with `-D variant=NAME`, and the production
revision has its own configuration, `signoff/mykonos_sfb_eco.toml`. A stage is rebuilt when its
own scripts, its sections of `flow/config.mk` or its settings change, comments aside.

`make signoff` took about three hours on 8 threads (`runs/signoff-make-46577bf.rst`) and writes the
sign-off figures to `runs/signoff.csv`.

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
| `flow/check_grid_frozen.tcl` | the production revision's supply wires equal the base revision's, shape by shape | `make check-grid-frozen` |

The block has one level, so flat timing across a hierarchy does not apply.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | the RTL, one module per file, and the behavioural models of the three macros |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench (11 runs) |
| `constraints/` | the SDC of each mode, `func` and `shift`, and the production revision's (`_eco`) |
| `flow/` | the ORFS configuration, the floorplan, pin, macro, grid, scan, clock and repair hooks, the ECO stage, the hand-off writers (`flow/handoff/`) and the own checks |
| `scripts/`, `tests/` | the scan shift and four-state simulations |
| `signoff/` | the sign-off configuration of each revision, the locked limits, the production limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `handoff/` | the views of each revision that an integrator reviews (LEF, Liberty and SDC per mode and corner, pin order), and the sizes and commit of its GDS, netlist and SPEF; base only so far |
