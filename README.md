# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 45,000 cells and eight SRAM macros.

![Routed layout of run r031, commit 1b7ee57: SRAM macros blue, cells coloured by unit, pin groups on the south and west edges](doc/images/layout.png)

**Status: signed off.** Run r031, one uninterrupted `make signoff` of commit
1b7ee57 from a clean clone, gave SIGNOFF PASS with 30 checks passed, and
every project check passed on the same layout: Gray buses, clock reports at
ss, tt and ff, floorplan, scan flush, four-state and the hand-off views. The
scan capture run on the same build passed too. Setup and hold are met in
both modes at every corner (+0.451 ns, +0.079 ns), and the core clock tree
reaches its registers between 2.898 and 3.421 ns at ss with 0.523 ns of
skew. `runs/r031_final_run.rst` records the run. Timing and power figures
rest on the SRAMs' typical-only view and are estimates.

**Release 1.0, signed off.** Version 1.0 is commit ca402ef. It differs from
commit 1b7ee57 of run r031 only in `runs/signoff.csv`, renewed from that run,
and in `signoff/pending`, removed because no item is open. `signoff run
signoff/molasse_evm.toml --release` on run r031's clone and build gave
SIGNOFF PASS with 31 checks passed, the record check included.

**RTL freeze.** The RTL is frozen at commit ddd182e; since then only the
assertion `step_outside_slot_gap` (design review S5) was added, which
synthesis does not read. Synthesis of commit e5aa90c gives 46,846 cells and
552,475 um2 of cells after the scan swap, beside 1,994,830 um2 of SRAM
macros. At 46 % utilization and 1.6:1 the floorplan takes a core of
2,976.66 x 1,860.48 um in a die of 2,996.78 x 1,881.36 um. An RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and measured results

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | 9 of 9 runs pass, RTL and both netlists | 1b7ee57, r031 | met |
| Same with a random capture delay at every synchronizer | every packet | 16 of 16 runs as expected | 0b9ac76, r011 | met |
| Branch-symbol period | 1,372 cycles | 1,371 | 1b7ee57, r031 | met |
| Deskew latency | 8 cycles | 7 measured, 8 with random capture delay | 1b7ee57, r031; 0b9ac76, r011 | met |
| Coverage, mutants | sign-off bars | pass; 4 survivors, listed with their reasons in the run record | 1b7ee57, r031 | met |
| Cells | about 40,000, ceiling 80,000 | 46,877 | 1b7ee57, r031 | met |
| Outline, die area | 1.58 to 1.62, 5,545,000 to 5,657,000 um2 | 1.593, 5,638,000 um2 | 1b7ee57, r031 | met |
| Starting utilization | 46 % | 46.00 % | 1b7ee57, r031 | met |
| Global-route overflow, router violations, antennas | 0 | 0, 0, 0 | 1b7ee57, r031 | met |
| Setup in both modes at ss and ff (E1) | 0 | +0.451 ns | 1b7ee57, r031 | met |
| Hold in both modes at ss and ff (E1) | 0 | +0.079 ns | 1b7ee57, r031 | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.898-3.421 ns, 0.523 ns (ff 1.073-1.269 ns, 0.196 ns; r021: 2.933-3.549 ns, 0.617 ns) | 1b7ee57, r031 | met |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | at most 2.083 ns, at most 0.480 ns | 1b7ee57, r031 | met |
| pclk insertion at ss | 4.0 ns | 1.196 ns | 1b7ee57, r031 | met |
| Port-register skew | 0.5 ns | 0.296 ns at ss | 1b7ee57, r031 | met |
| Clock-pin slew at tt | 150 ps | 137.6 ps, none over (r016: 156.25 ps on 6 pins) | 1b7ee57, r031 | met |
| Gray-bus spread and delay at ss and ff (E2) | 1.0 ns, 6.5 ns | 8 buses within at both corners, worst 0.699 ns and 1.438 ns | 1b7ee57, r031 | met |
| Scan flush through 16 chains | every flop in order | 16 chains, 11,368 flops pass | 1b7ee57, r031 | met |
| Scan capture, one domain at a time | held domains unchanged, captures equal a zero-delay run | every domain at ss and ff pass, 18 of 18 checks | 1b7ee57, r031 | met |
| Four-state run, control outputs known after reset | none unknown | 1,588 checks, none unknown | 1b7ee57, r031 | met |
| Slew, capacitance at ss | none over | none over; nearest 19.11 of 20.15 fF (r028: 25 pins and 1 on one net) | 1b7ee57, r031 | met |
| IR drop, power | 3 % | 0.276 % and 0.276 % (4.96 and 4.97 mV); 130.0 mW at tt (estimates) | 1b7ee57, r031 | met |
| DRC, LVS | 0 | pass, pass | 1b7ee57, r031 | met |
| Hand-off views checked as a macro | every port timed, abstract routed | pass | 1b7ee57, r031 | met |

Run r031 made every figure above that names it, from one `make signoff` of
commit 1b7ee57, except the scan capture row, which `make scan-capture` gave
on the same build. `runs/runs.rst` lists every run.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs the sign-off command on the lock, the design, the testbench,
its coverage and its mutants, checks the reference model against the
committed test cases, runs the flow through placement, runs
`signoff run --early` on the placed database and checks the floorplan and
scan settings (`scripts/check_floorplan.tcl`). It takes about 17 minutes on
two cores.

`make signoff` takes a clean checkout through every stage (`synth`,
`floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `finish`,
`gds`, `views`) and then runs the sign-off command and the project's own
checks on the final layout: `gray-bus` and `clock-report` with the sign-off
parasitics, `check-floorplan`, `scan-sim`, `four-state` and `views-check`,
which times the hand-off timing models against the flat layout and routes to
the abstract as a macro. It takes about four hours on eight cores.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from the run's figures.
`make sync-delay-sweep` runs the testbench with a random capture delay at
every synchronizer (about 6 minutes), and `make pin-table` writes the pin
tables of the integration notes from the final database. `make scan-capture` runs the scan capture
simulation of each clock domain on the final layout, which takes about
about 1.5 to 2 hours and is not part of `make signoff`. `make picture` draws the layout
picture from the final database.

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the project's sign-off command (only SIGNOFF PASS is signed off)
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog
- KLayout's Python module (`$PYTHON_EXE`) for the stream and the picture
- the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`
- Python 3 with NumPy for the reference model

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and test-case generator |
| `tests/cases/` | generated test inputs and expected streams |
| `constraints/` | SDC for the `func` and `shift` modes, crossings |
| `flow/` | Tcl flow, one file per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
