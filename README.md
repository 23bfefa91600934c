# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 45,000 cells and eight SRAM macros.

![Routed layout of run r016, commit 91f2875: SRAM macros blue, cells coloured by unit, pin groups on the south and west edges](doc/images/layout.png)

**Status: not signed off.** Run r016, one uninterrupted `make signoff` of
commit 91f2875 from a clean clone, gave SIGNOFF FAIL with 26 checks passed.
Setup and hold are met in both modes at every corner (+0.137 ns, +0.100 ns),
and slack failed only because `signoff/pending` still listed it. Open: the
core clock tree at ss (3.553 ns insertion, 0.793 ns skew against 3.5 and
0.6 ns), clock-pin slew at tt on 6 pins (156.25 ps against 150 ps), and
slew and capacitance on lane buffer entries (71 and 17 pins).
`runs/r016_final_run.rst` records the run.
Timing figures rest on the SRAMs' typical-only view and are estimates.

Since run r016 the ECO balances the routed core tree and sizes up the
drivers that the resizer leaves over the slew and capacitance limits. Run
r018, a `make signoff` of commit a439381 from a clean clone, reached the GDS
and the views and was stopped in the sign-off command. On its final
database the sign-off command's parasitics, slack, clocks and electrical
groups pass (setup +0.162 ns, hold +0.101 ns, 135.19 ps at tt, no slew or
capacitance miss), so those two rows are gone from `signoff/pending`. The
core tree came to 2.933-3.549 ns with 0.617 ns of skew, still over both
limits, and stays listed after five attempts (`runs/r019_routed_clock_balance.rst`).

**Release 1.0, not signed off.** Version 1.0 is commit 91f2875 with the
records of run r016. It is not signed off, because of the open items
above.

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
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | 9 of 9 runs pass, RTL and both netlists | 91f2875, r016 | met |
| Same with a random capture delay at every synchronizer | every packet | 16 of 16 runs as expected | 0b9ac76, r011 | met |
| Branch-symbol period | 1,372 cycles | 1,371 | 91f2875, r016 | met |
| Deskew latency | 8 cycles | 7 measured, 8 with random capture delay | 91f2875, r016; r011 | met |
| Coverage, mutants | sign-off bars | pass | 91f2875, r016 | met |
| Cells | about 40,000, ceiling 80,000 | 46,877 | 91f2875, r016 | met |
| Outline, die area | 1.58 to 1.62, 5,545,000 to 5,657,000 um2 | 1.593, 5,638,000 um2 | 91f2875, r016 | met |
| Starting utilization | 46 % | 46.00 % | 91f2875, r016 | met |
| Global-route overflow, router violations, antennas | 0 | 0, 0, 0 | 91f2875, r016 | met |
| Setup in both modes at ss and ff (E1) | 0 | +0.137 ns | 91f2875, r016 | met |
| Hold in both modes at ss and ff (E1) | 0 | +0.100 ns | 91f2875, r016 | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.933-3.549 ns, 0.617 ns (r016: 2.760-3.553 ns, 0.793 ns; ff 1.038-1.296 ns, 0.258 ns) | a439381, r018 | open |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | at most 2.047 ns, at most 0.486 ns | 91f2875, r016 | met |
| pclk insertion at ss | 4.0 ns | 1.197 ns | 91f2875, r016 | met |
| Port-register skew | 0.5 ns | within | 91f2875, r016 | met |
| Clock-pin slew at tt | 150 ps | 135.19 ps, none over (r016: 156.25 ps on 6 pins) | a439381, r018 | met |
| Gray-bus spread and delay at ss and ff (E2) | 1.0 ns, 6.5 ns | 8 buses within at both corners | 91f2875, r016 | met |
| Scan flush through 16 chains | every flop in order | 16 chains, 11,368 flops pass | 91f2875, r016 | met |
| Scan capture, one domain at a time | held domains unchanged, captures equal a zero-delay run | every domain at ss and ff pass | 91f2875, r016 | met |
| Four-state run, control outputs known after reset | none unknown | 1,323 checks, none unknown | 91f2875, r016 | met |
| Slew, capacitance at ss | none over | 0, 0, worst 102.4 of 102.5 fF (r016: 71, 17) | a439381, r018 | met |
| IR drop, power | 3 % | pass; 129.8 mW at tt (estimates) | 91f2875, r016 | met |
| DRC, LVS | 0 | pass, pass | 91f2875, r016 | met |
| Hand-off views checked as a macro | every port timed, abstract routed | pass | 91f2875, r016 | met |

Run r016 made every figure above from one `make signoff` of commit 91f2875
and a `make scan-capture` on the same build, except the three rows that name
run r018, whose sign-off groups ran apart on its final database;
`runs/runs.rst` lists every run.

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
1.5 hours and is not part of `make signoff`. `make picture` draws the layout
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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
