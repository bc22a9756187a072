# mykonos-sfb

mykonos-sfb is the 64-subband polyphase synthesis filter bank of an f-OFDM transmit front end. It
serves eight antenna streams at 122.88 MSps: an ingress mapper places up to four numerology groups
on the 64 subbands, edge sharpening cuts the leakage at group boundaries, a streaming 64-point IDFT
feeds a polyphase network with overlap factor 4, and a commutator writes the time samples out in
natural order. An AXI4-Lite register block holds the map, the weights and the two prototype sets.
It is one flat hard block in ASAP7 at 1228.8 MHz with one output sample per cycle, about 51,000
cells and 10 SRAM macros.

![Placed layout, run real-5](doc/images/layout_place.png)

The picture is the placed database of run real-5: the IDFT in the west (hatched, the lower density
kept for the delay lines), the four bank columns around the multiplier pairs, the coefficient macro
between the two clusters and the register file at the east end.

## Status

The figures below come from commit `COMMIT` and the runs named beside them (records in `runs/`).
The RTL, the bench and the flow through clock tree synthesis exist. Routing, GDS and the whole
sign-off run have not been made yet, so the design is **not signed off**, and the ECO has not
been started.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 1 sample per cycle | 1.0 | bench `+test=workload` (signoff bench) |
| Latency, first sample in to first sample out | at most 150 cycles, equal for all | 148, spread 0 over 11 runs | signoff bench |
| Bench, coverage, mutants | pass | pass (90% bars; 7 survivors, listed below) | signoff `--only function` |
| Cells, synthesised | about 50,000 | 50,778 (7,336 um2 placed) | real-5 |
| Starting utilisation | 53% | 52.8% | real-5 |
| Die | 2:1, long side west to east | 199.8 x 99.9 um | real-5 |
| Setup WNS at SS, placed (func) | within 41 ps of 813.8 ps | -31.4 ps (TNS -637 ps) | real-5 |
| Setup WNS at SS after CTS | 0 | -1.3 ps (TNS -4.6 ps) | real-5 CTS |
| Hold WNS after CTS | 0 | +7.4 ps | real-5 CTS |
| SLVT share | at most 28% of cells | 1.1% | real-5 CTS |
| Hold buffers | under 8% of cell area | 3.98% (4,404 buffers) | real-5 CTS |
| Max transition | 160 ps | not measured after routing yet | |
| Static IR drop | at most 2.5% per rail | not run yet | |
| Routing, DRC, LVS, antennas | clean | not run yet | |
| Setup and hold with extracted parasitics | 0 | not run yet | |
| ECO revision (10 ps hold, 120 ps slew) | signs off | not started | |

Open items are listed in `signoff/pending`.

## Using the repository

    make test        # what CI runs: model cases, bench, coverage, mutants, flow to placement, checks
    make place       # synthesis, floorplan, scan swap, placement and scan stitching
    make cts route final
    make check-place check-floorplan

The tools that the project needs are installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD and KLayout. `build/` holds every generated file
and may be a link to a cache folder.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/`, `models/` | the RTL, one module per file, and the behavioural models of the three macros |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench (11 runs) |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the ORFS configuration and the floorplan, pin, macro, grid, scan, clock and repair hooks |
| `scripts/`, `tests/` | the scan shift simulation |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
