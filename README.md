# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 44,000 cells and eight SRAM macros.

**Status: not signed off.** The design has reached global placement only. See
the table below and `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Cells (synthesis) | about 40,000 planned, 80,000 ceiling | see runs | `runs/runs.rst` | open |

## Running

The test command, which CI runs through `.ci/run`:

    make ci

`make ci` runs the sign-off command on the lock, the design and the
testbench, checks the reference model against the committed test cases, runs
the flow through global placement, runs `signoff run --early` on the placed
database and checks the floorplan and scan settings. `make signoff` rebuilds
everything from a clean checkout and runs the whole sign-off, which takes
hours.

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
