# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 45,000 cells and eight SRAM macros.

![Routed layout of release 1.1, run r036, commit 6119921: SRAM macros blue, cells coloured by unit, pin groups on the south and west edges](doc/images/layout.png)

**Releases.** Release 1.0 is commit ca402ef and is signed off (run r031).
Release 1.1 adds a clear on write to `DROP_COUNT` and `INVALID_COUNT` and
reads 0x4D45_0101 from `ID`. It is an ECO on release 1.0's final database,
with its RTL and testbench changes as patches in `eco/counter_clear/` and
its own sign-off configuration, `signoff/molasse_evm_eco.toml`. The
specification's section "Release 1.1 ECO" describes it. Both configurations
hold the 170 SRAM address and mask pins to 0.11 ns, through a copy of the
SRAM views that `flow/kit.tcl` writes, because an SDC can't name an
instance pin's limit.

**Status: both releases signed off.** Run r036 took a clean clone of
commit 6119921 through one uninterrupted `make signoff RECORD=1.1 THREADS=8`
on 13 cores, from 06:34 to 09:15, and make exited 0. It rebuilt release 1.0,
whose sign-off gave SIGNOFF PASS with 31 checks passed, the record check
against `runs/signoff.csv` among them. It then built release 1.1 as an ECO
on that database, whose sign-off gave SIGNOFF PASS with 31 checks passed.
Every project check passed on both layouts. `signoff run
signoff/molasse_evm_eco.toml --release` on the same build gave SIGNOFF PASS
with 32 checks passed. `runs/r036_signoff_both_releases.rst` records the
run. Commits after 6119921 change only documents, `runs/` and
`signoff/pending`.

Timing and power figures rest on the SRAMs' typical-only view and are
estimates.

**RTL freeze.** The RTL is frozen at commit ddd182e; since then only the
assertion `step_outside_slot_gap` (design review S5) was added, which
synthesis does not read. Synthesis of commit e5aa90c gives 46,846 cells and
552,475 um2 of cells after the scan swap, beside 1,994,830 um2 of SRAM
macros. At 46 % utilization and 1.6:1 the floorplan takes a core of
2,976.66 x 1,860.48 um in a die of 2,996.78 x 1,881.36 um. An RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Since release 1.0, `rtl/` and `tb/` stay as released, and a change
is a patch in `eco/`.

## Targets and measured results

Both columns come from run r036 at commit 6119921. Release 1.0's layout in
that run is the one that run r031 signed off, with the same figures.

| Target | Limit | Release 1.1, r036 | Release 1.0, r036 | Status |
|---|---|---|---|---|
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | bench check 18 of 18 items on RTL, gate-level 20 of 20 on both netlists | 17 of 17, 18 of 18 | met |
| Counter clears and ID of release 1.1 | interface document | counters run passes on RTL and both netlists; same-cycle rule held by two RTL assertions | n/a | met |
| Same with a random capture delay at every synchronizer | every packet | not run | 16 of 16 runs as expected (r011) | not run for 1.1 |
| Branch-symbol period | 1,372 cycles | 1,371 | 1,371 | met |
| Deskew latency | 8 cycles | 7 | 7, 8 with random capture delay (r011) | met |
| Coverage, mutants | sign-off bars | lines 99.3 %, branches 98.1 %, mutants 96.7 % and 90 % in control | same | met |
| Equivalence with the RTL's netlist | every register | pass, 6 of 6 | pass | met |
| Frozen ports, pins, pin order, outline, clock trees | no change | no change | n/a | met |
| ECO size goals | 300 added, 200 removed, 400 moved, 1,200 nets | 259, 111, 12, 990 | n/a | met |
| Cells | about 40,000, ceiling 80,000 | 46,916 synthesized, 46,661 logic cells in the final netlist | 46,877, 46,622 | met |
| Outline, die area | 1.58 to 1.62, 5,545,000 to 5,657,000 um2 | 1.593, 5,638,000 um2 | same | met |
| Router violations, antennas | 0 | 0, 0 | 0, 0 | met |
| Setup in both modes at ss and ff (E1) | 0 | +0.355 ns | +0.451 ns | met |
| Hold in both modes at ss and ff (E1) | 0 | +0.080 ns | +0.079 ns | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.908-3.432 ns, 0.524 ns | 2.898-3.421 ns, 0.523 ns | met |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | at most 2.083 ns, at most 0.480 ns | same | met |
| pclk insertion at ss | 4.0 ns | 1.195 ns | 1.196 ns | met |
| Port-register skew | 0.5 ns | 0.296 ns at ss | 0.296 ns | met |
| Clock-pin slew at tt | 150 ps | 137.8 ps | 137.6 ps | met |
| Gray-bus spread and delay at ss and ff (E2) | 1.0 ns, 6.5 ns | 8 buses within, worst 0.707 ns and 1.438 ns | worst 0.699 ns and 1.438 ns | met |
| Scan flush through 16 chains | every flop in order | 16 chains, 11,368 flops pass | same | met |
| Scan capture, one domain at a time | held domains unchanged | not run | 18 of 18 checks (r031) | not run for 1.1 |
| Four-state run, control outputs known after reset | none unknown | 1,588 checks, none unknown | same | met |
| Slew, capacitance at ss and ff | none over | none over | none over | met |
| SRAM address and mask pin transition, 170 pins | 0.11 ns (the views' own 0.04 ns is met by no kit cell) | 0.1074 ns at ss, 0.0519 ns at ff | 0.1075 ns, 0.0519 ns | met |
| IR drop, power | 3 % | 0.277 % (4.99 mV); 130.1 mW at tt (estimates) | 0.276 %; 130.0 mW | met |
| DRC, LVS | 0 | pass, pass | pass, pass | met |
| Hand-off views checked as a macro | every port timed, abstract routed | pass: five model checks and the abstract | pass | met |
| One uninterrupted `make signoff` of both releases | SIGNOFF PASS at both | SIGNOFF PASS (r036) | SIGNOFF PASS with the record check (r036) | met |

`runs/runs.rst` lists every run.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs the sign-off command on the lock, the design, the testbench,
its coverage and its mutants, for release 1.0 and, side by side, for the
patched sources of release 1.1. It then checks the reference model against
the committed test cases, runs release 1.0's flow through placement, runs
`signoff run --early` on the placed database and checks the floorplan and
scan settings (`scripts/check_floorplan.tcl`). On a clean clone of commit
6119921 with an empty home folder, `.ci/run` passed in 9 minutes on seven
cores, while a flow ran on the others. Most of that is the mutants (5.5
minutes of the two releases' function checks, which run side by side).

`make RELEASE=1.1 TARGET` builds or checks release 1.1 in `build/eco`, and
`RELEASE=1.0`, the default, release 1.0 in `build/flow`. For release 1.1,
make applies the patches in `eco/counter_clear/` to a copy of `rtl/` and
`tb/` in `build/eco/src`, synthesizes it with the released script, finds the
changed cones (`flow/eco_cones.py`), copies them into release 1.0's final
database (`flow/eco_patch.tcl`, `flow/eco_diodes.tcl`) and then runs
release 1.0's ECO passes, finish, stream and views.

`make signoff` takes a clean checkout through every stage of release 1.0
(`synth`, `floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`,
`finish`, `gds`, `views`), then signs off release 1.0 while it builds
release 1.1, and then signs off release 1.1. Each sign-off runs the sign-off
command and the project's own checks on that release's final layout:
`gray-bus`, `clock-report` and `sram-pin-slew` (the transition at the
SRAM address and mask pins) with the sign-off parasitics, `check-floorplan`,
`scan-sim`, `four-state` and `views-check`, which times the hand-off timing
models against the flat layout and routes to the abstract as a macro. The
logs are `build/signoff_1.0.log` and `build/signoff_1.1.log`. Both releases
took 2 hours 41 minutes on 13 cores with eight flow threads (run r036).
`RECORD=1.1` renews release 1.1's rows of `runs/signoff.csv`. `make
sync-delay-sweep` runs the testbench with a random
capture delay at every synchronizer (about 6 minutes), and `make pin-table`
writes the pin tables of the integration notes from the final database.
`make scan-capture` runs the scan capture simulation of each clock domain on
the final layout, which takes about 1.5 to 2 hours and is not part of `make
signoff`. `make RELEASE=1.1 picture` draws the layout picture from release
1.1's final database.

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
| `rtl/` | SystemVerilog, one module per file, as released in 1.0 |
| `tb/` | self-checking top-level testbench, as released in 1.0 |
| `eco/` | release 1.1's patches to `rtl/` and `tb/` |
| `designs/` | design description of release 1.1's patched sources |
| `model/` | bit-exact reference model and test-case generator |
| `tests/cases/` | generated test inputs and expected streams |
| `tests/faults/` | deliberate faults that the sign-off command plants |
| `constraints/` | SDC for the `func` and `shift` modes, crossings |
| `flow/` | Tcl flow, one file per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
