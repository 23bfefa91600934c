# Molasse-EVM

Molasse-EVM (`molasse_evm`) is a flat sky130hd block that measures the error
vector magnitude of an NB-IoT carrier inside or beside a 10 MHz LTE host
carrier, on the four transmit branches of a radio unit. Four 15.36 Msps
observation-receiver lanes, each on its own recovered clock, are deskewed into
a 76.8 MHz core, mixed to DC, decimated to 1.92 Msps, filtered to the 180 kHz
PRB, transformed by a 128-point FFT, tracked, equalized and scored. Equalized
points and EVM sums leave on a 32-bit AXI4-Stream, and configuration uses
APB3. The block holds about 44,000 cells and eight SRAM macros.

![Routed layout of run r007: macros blue, cells coloured by unit](doc/images/layout.png)

**Status: not signed off.** The first full pass (run r007) reached a routed,
filled and streamed layout with no router violation and no antenna fault, and
ran the sign-off command on it group by group. Setup at ss, the clock trees
and the electrical checks miss, and no single full `make signoff` has
completed yet. Every open item stands in `signoff/pending`. Timing figures
rest on the SRAMs' typical-only view and are estimates.

**RTL freeze.** The RTL is frozen at commit ddd182e. Synthesis gives 44,990
cells and 535,703 um2 of cells after the scan swap, beside 1,994,830 um2 of
SRAM macros. At 46 % utilization and 1.6:1 that is a core of 2,967.0 x
1,855.0 um; on the row and macro grid the floorplan takes a core of
2,920.54 x 1,825.12 um in a die of 2,940.66 x 1,846.00 um. From here an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and measured results

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Bit-exact with the model, skews 0 to 6 samples, swept phases (E3) | every packet | 9 of 9 runs pass, RTL and both netlists | 5a7cbed, r007 | met |
| Branch-symbol period | 1,372 cycles | 1,371 | 5a7cbed, r007 | met |
| Deskew latency | 8 cycles | 7 measured, 8 worst case by analysis | 5a7cbed, r007 | met |
| Coverage | 90 % lines and branches | 99.3 % lines, 98.1 % branches | a78d0ed | met |
| Mutants caught, all modules | 26 of 30 | bar met (two survivors set aside and redrawn) | a5bcd05 | met |
| Mutants caught, control logic | 14 of 20 | 18 | a5bcd05 | met |
| Cells | about 40,000, ceiling 80,000 | 44,990 | ddd182e | met |
| Outline | 1.6:1 | 2,920.54 x 1,825.12 um core | 3058f37, r007 | met |
| Starting utilization | 46 % | 49.4 % after taps, tree and repair | 3058f37, r007 | met |
| Global-route overflow | 0 | 0 | 3058f37, r007 | met |
| Router violations, antennas | 0 | 0, 0 | 3058f37, r007 | met |
| Setup in both modes at ss and ff (E1) | 0 | -2.402 ns, func ss, from `axis_tready` | bf6404d, r008 | open |
| Hold in both modes at ss and ff (E1) | 0 | +0.029 ns | 3058f37, r007 | met |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.33-4.54 ns, 2.20 ns | 3058f37, r007 | open |
| Lane clock insertion, skew at ss | 3.0 ns, 0.5 ns | at most 1.87 ns, at most 0.45 ns | 3058f37, r007 | met |
| pclk insertion at ss | 4.0 ns | 1.20 ns | 3058f37, r007 | met |
| Clock-pin slew at tt | 150 ps | 236 ps, 2,950 pins over | bf6404d, r008 | open |
| Gray-bus spread and delay at ss and ff (E2) | 1.0 ns, 6.5 ns | 0.749 ns, 1.508 ns | 3058f37, r007 | met |
| Scan flush through 16 chains | every flop in order | 11,368 flops pass | 3058f37, r007 | met |
| Four-state run, control outputs known after reset | none unknown | none unknown | a78d0ed | met |
| Slew, capacitance, port buffers | none over | 642, 104, 196 | 3058f37, r007 | open |
| IR drop | 3 % | 0.21 %, SRAMs at their Liberty power only (estimate) | 3058f37, r007 | open |
| DRC, routing rules | 0 | 1,131 met3 minimum-area markers | 3058f37, r007 | open |
| LVS | 0 | 11 of 11 items pass | 3058f37, r007 | met |

Run r007 used the flow of commit 3058f37 with the router options of commit
f73a5c9, and the RTL before the `axis_tlast` reset; `runs/r007_first_route.rst`
says what ran and what did not.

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
parasitics, `check-floorplan`, `scan-sim` and `four-state`. It takes several
hours. `make picture` draws the layout picture from the final database.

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
