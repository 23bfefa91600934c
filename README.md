# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 45,000 cells and eight SRAM macros.

![Routed layout of run r028, commit 4a3af8f: SRAM macros blue, cells coloured by unit, pin groups on the south and west edges](doc/images/layout.png)

**Status: not signed off.** Run r028, one uninterrupted `make signoff` of
commit 4a3af8f from a clean clone, gave SIGNOFF OPEN: 29 checks passed, and
electrical is open on one net, at 1.503 ns against its 1.495 ns slew limit
and 141.5 fF against 140.1 fF, which the ECO's detailed routing lengthened
after its size-up. Setup and hold are met in both modes at every corner
(+0.460 ns, +0.079 ns), and the core clock tree now meets its limits at ss
(2.898-3.421 ns, 0.524 ns of skew). `runs/r028_final_run.rst` records the
run. Timing figures rest on the SRAMs' typical-only view and are estimates.

Since run r028, commit ee56760 adds an electrical pass to the ECO, which
reads a fresh extraction of the first pass's routes and sizes up every
driver within 3 % of its own slew or capacitance limit. On r028's ECO
database (run r029) the sign-off command's electrical group then finds no
pin over any limit, and the whole ECO stage of commit 8edcfdc on r028's
routed database (run r030) leaves none with the flow's extraction. It is
not in a full run yet. Commit 8edcfdc also mends the project's clock report
at tt, which stopped under make on an empty variable in runs r021 and r028.

**Release 1.0, not signed off.** Version 1.0 is commit 4a3af8f with the
records of run r028. It is not signed off: the electrical miss above stays
open, and `signoff/pending` keeps it under `full_signoff` with its figure
and cause. Its row for the sign-off command is removed, so that the next
full run judges the fix.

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
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | 9 of 9 runs pass, RTL and both netlists | 4a3af8f, r028 | met |
| Same with a random capture delay at every synchronizer | every packet | 16 of 16 runs as expected | 0b9ac76, r011 | met |
| Branch-symbol period | 1,372 cycles | 1,371 | 4a3af8f, r028 | met |
| Deskew latency | 8 cycles | 7 measured, 8 with random capture delay | 4a3af8f, r028; 0b9ac76, r011 | met |
| Coverage, mutants | sign-off bars | pass | 4a3af8f, r028 | met |
| Cells | about 40,000, ceiling 80,000 | 46,877 | 4a3af8f, r028 | met |
| Outline, die area | 1.58 to 1.62, 5,545,000 to 5,657,000 um2 | 1.593, 5,638,000 um2 | 4a3af8f, r028 | met |
| Starting utilization | 46 % | 46.00 % | 4a3af8f, r028 | met |
| Global-route overflow, router violations, antennas | 0 | 0, 0, 0 | 4a3af8f, r028 | met |
| Setup in both modes at ss and ff (E1) | 0 | +0.460 ns | 4a3af8f, r028 | met |
| Hold in both modes at ss and ff (E1) | 0 | +0.079 ns | 4a3af8f, r028 | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.898-3.421 ns, 0.524 ns (ff 1.072-1.269 ns, 0.196 ns; r021: 2.933-3.549 ns, 0.617 ns) | 4a3af8f, r028 | met |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | at most 2.084 ns, at most 0.481 ns | 4a3af8f, r028 | met |
| pclk insertion at ss | 4.0 ns | 1.196 ns | 4a3af8f, r028 | met |
| Port-register skew | 0.5 ns | 0.297 ns at ss | 4a3af8f, r028 | met |
| Clock-pin slew at tt | 150 ps | 137.59 ps, none over (r016: 156.25 ps on 6 pins) | 4a3af8f, r028 | met |
| Gray-bus spread and delay at ss and ff (E2) | 1.0 ns, 6.5 ns | 8 buses within at both corners, worst 0.701 ns and 1.438 ns | 4a3af8f, r028 | met |
| Scan flush through 16 chains | every flop in order | 16 chains, 11,368 flops pass | 4a3af8f, r028 | met |
| Scan capture, one domain at a time | held domains unchanged, captures equal a zero-delay run | every domain at ss and ff pass, 18 of 18 checks | 4a3af8f, r028 | met |
| Four-state run, control outputs known after reset | none unknown | 1,588 checks, none unknown | 4a3af8f, r028 | met |
| Slew, capacitance at ss | none over | 25 pins at up to 1.503 ns, 1 pin at 141.5 fF, on one net (r021: 13 and 1 on two nets); none with ee56760 on r028's ECO database (r029) | 4a3af8f, r028 | open |
| IR drop, power | 3 % | 0.276 % and 0.276 % (4.96 and 4.97 mV); 130.0 mW at tt (estimates) | 4a3af8f, r028 | met |
| DRC, LVS | 0 | pass, pass | 4a3af8f, r028 | met |
| Hand-off views checked as a macro | every port timed, abstract routed | pass | 4a3af8f, r028 | met |

Run r028 made every figure above that names it, from one `make signoff` of
commit 4a3af8f, except the scan capture row, which `make scan-capture` gave on the same
build, and the clock-pin slew at tt, which the sign-off command's clocks
group measured there, since the project's typical clock report stopped on
an empty make variable (mended in commit 8edcfdc). `runs/runs.rst` lists
every run.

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
