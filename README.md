# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 44,000 cells and eight SRAM macros.

![Placed layout: macros blue, registers coloured by unit](doc/images/placed.png)

**Status: not signed off.** The design has reached placement with timing
repair and a trial clock tree. Routing, GDS and the whole sign-off are the
next milestone. Open items stand in `signoff/pending`. Timing figures rest on
the SRAMs' typical-only view and are estimates.

## Targets and measured results

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | 10 of 10 runs pass | 4b42edc, r005b | met in RTL simulation |
| Branch-symbol period | 1,372 cycles | 1,371 | 77a9658, r005 | met |
| Deskew latency | 8 cycles | 7 measured, 8 worst case by analysis | 77a9658, r005 | met |
| Mutants caught, all modules | 26 of 30 | 25 | 4b42edc, r005b | open |
| Mutants caught, control logic | 14 of 20 | 18 | 4b42edc, r005b | met |
| Cells | about 40,000, ceiling 80,000 | 44,885 | 5aa2dc2, r006 | met |
| Outline | 1.6:1 | 2,920.5 x 1,825.1 um core | 5aa2dc2, r006 | met |
| Starting utilization | 46 % | sized at 46 %, 48.5 % after taps and repair | 5aa2dc2, r006 | met |
| core_clk setup at ss, placed | 0 (milestone -0.65 ns) | -0.049 ns | 5aa2dc2, r006 | open |
| Other clocks, setup at ss, placed | 0 | met | 5aa2dc2, r006 | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 4.45-6.09 ns, 1.64 ns | 5aa2dc2, r006 | open |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | 2.13-2.48 ns, 0.25-0.32 ns | 5aa2dc2, r006 | met (trial tree) |
| pclk insertion at ss | 4.0 ns | 1.22 ns | 5aa2dc2, r006 | met (trial tree) |
| Early sign-off on the placed design | PARTIAL, no failure | 5 of 5 checks pass | 5aa2dc2, r006 | met |
| Global-route overflow | 0 | 178 (none in the middle-row gaps) | 1189c65, r003 | open |
| Hold in both modes at ss and ff, E1 | 0 | not run | | open |
| Gray-bus spread and delay, E2 | 1.0 ns, 6.5 ns | not run | | open |
| IR drop | 3 % | not run | | open |
| Coverage | 90 % lines and branches | not run | | open |

## Running

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs the sign-off command on the lock, the design, the testbench
and its mutants, checks the reference model against the committed test
cases, runs the flow through placement, runs `signoff run --early` on the
placed database and checks the floorplan and scan settings
(`scripts/check_floorplan.tcl`). It takes about ten minutes. Later stages
run by `make cts`, `make groute` and `make clock-report`. A `make signoff`
that takes a clean checkout to GDS and the whole sign-off is not written yet.

The layout picture is drawn by `scripts/layout_boxes.tcl` and
`scripts/layout_picture.py` from the placed database.

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the project's sign-off command (only SIGNOFF PASS is signed off)
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog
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
