# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 45,000 cells and eight SRAM macros.

![Layout of run r015 after global route, from commit 49cbcbb: SRAM macros blue, cells coloured by unit, pin groups on the south and west edges](doc/images/layout.png)

**Status: not signed off.** The last full run, r009, took a clean clone
through every stage to a routed, filled and streamed layout and gave SIGNOFF
FAIL with setup, the core clock tree and some electrical items open. Since
then the core keeps the size of 46 % starting utilization, synthesis no
longer turns prefix adders into ripple carries, every SRAM read-data pin has
a buffer at the pin, and the core tree delays its early leaves. These were
judged through global route (runs r014 and r015). Run r016, one uninterrupted
`make signoff` of commit 91f2875, is in progress. Every open item stands in
`signoff/pending`. Timing figures rest on the SRAMs' typical-only view and
are estimates.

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
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | 9 of 9 runs pass, RTL and both netlists | 7162075, r009 | met |
| Branch-symbol period | 1,372 cycles | 1,371 | 7162075, r009 | met |
| Deskew latency | 8 cycles | 7 measured, 8 worst case by analysis | 7162075, r009 | met |
| Coverage | 90 % lines and branches | 99.3 % lines, 98.1 % branches | a78d0ed | met |
| Mutants caught, all modules | 26 of 30 | 28 (93.3 %) | 7162075, r009 | met |
| Mutants caught, control logic | 14 of 20 | 18 (90 %) | 7162075, r009 | met |
| Cells | about 40,000, ceiling 80,000 | 46,846 after synthesis | e5aa90c, r015 | met |
| Outline, die area | 1.58 to 1.62, 5,545,000 to 5,657,000 um2 | 1.593, 5,638,050 um2 (r009: 5,428,458 um2) | 49cbcbb, r015 | met at placement |
| Starting utilization | 46 % | 46.00 % (r009: 47.47 %) | 49cbcbb, r015 | met |
| Global-route overflow | 0 | 0 | 7162075, r009 | met |
| Router violations, antennas | 0 | 0, 0 | 7162075, r009 | met |
| Setup in both modes at ss and ff (E1) | 0 | -0.488 ns, func ss, one carry path in the tracker; +0.03 ns at global route after the adder fix | 7162075, r009; 49cbcbb, r015 | open |
| Hold in both modes at ss and ff (E1) | 0 | +0.082 ns | 7162075, r009 | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.554-3.824 ns, 1.270 ns (ff 0.996-1.471 ns, 0.475 ns) | 7162075, r009 | open |
| core_clk tree of commit 91f2875 at ss, not yet routed | 3.5 ns, 0.6 ns | 2.824-3.291 ns, 0.468 ns with global-route estimates (r009's tree: 1.060 ns) | 91f2875, r014 | open |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | at most 2.01 ns, at most 0.39 ns | 7162075, r009 | met |
| pclk insertion at ss | 4.0 ns | 1.19 ns | 7162075, r009 | met |
| Port-register skew, core_clk at ss | 0.5 ns | 0.642 ns on 6 of 60 registers | 7162075, r009 | open |
| Clock-pin slew at tt | 150 ps | 167.6 ps on 11 of 11,368 pins | 7162075, r009 | open |
| Gray-bus spread and delay at ss and ff (E2) | 1.0 ns, 6.5 ns | 0.628 ns, 1.348 ns at ss; 0.245 ns, 0.481 ns at ff | 7162075, r009 | met |
| Scan flush through 16 chains | every flop in order | 16 chains, 11,368 flops pass | 7162075, r009 | met |
| Scan capture, one domain at a time | held domains unchanged, captures equal a zero-delay run | 18 of 18 checks; verdict failed on an SDF header line, mended, not rerun | bf6404d, r008 | open |
| Four-state run, control outputs known after reset | none unknown | 1,588 checks, none unknown | 7162075, r009 | met |
| Slew, capacitance, port buffers | none over | 37, 16, 0 | 7162075, r009 | open |
| IR drop | 3 % | 0.267 % with 5 mW for each SRAM (estimate) | 7162075, r009 | met |
| DRC, routing rules | 0 | 0 (run r007: 1,131 met3 minimum-area markers) | 7162075, r009 | met |
| LVS | 0 | 11 of 11 items pass | 7162075, r009 | met |

Run r009 ran synthesis to placement at commit 717cc71, the route stage at
commit 128a063 and the later stages at commit 7162075, which share their
inputs. `runs/r009_eco_and_full_signoff.rst` says what ran and what did not,
and `runs/runs.rst` lists every run.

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
