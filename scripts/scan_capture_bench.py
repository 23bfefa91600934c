#!/usr/bin/env python3
"""Scan capture testbench generator."""

import argparse
import json
import os
import pathlib
import random
import re
import sys

CHAINS = 16
CLOCKS = ("core_clk", "lck0", "lck1", "lck2", "lck3", "pclk")
FIXED_HIGH = ("rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n", "rst_apb_n", "test_mode")
SCAN_PORTS = ("scan_en", "scan_in")
SRAMS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
GROUP_SIZE = 250
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+ ?(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?")
CLOCK_PATH = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?df[xrs]")


# Compare flops without their drive strength, because the ECO sizes up a
# scan flop that drives a long net after the chain files are written
def cell_type(master):
    return re.sub(r"_\d+$", "", master)


def fail(message):
    print(f"scan_capture_bench: FAIL  {message}")
    sys.exit(1)


def say(message):
    print(f"scan_capture_bench: {message}", flush=True)


def plain(name, taken):
    """Plain identifier for a netlist name, unique within taken."""
    base = name.replace("\\", "").strip()
    if not PLAIN_NAME.match(base):
        base = re.sub(r"[^A-Za-z0-9_]", "_", base)
        if not re.match(r"[A-Za-z_]", base):
            base = "n_" + base
    candidate = base
    while candidate in taken:
        candidate += "_"
    taken.add(candidate)
    return candidate


def read_chains(folder):
    chains = []
    for index in range(CHAINS):
        path = folder / f"scan_chain_{index}.txt"
        if not path.is_file():
            fail(f"no chain file {path}")
        members = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: expected an instance and a master, got '{line}'")
            members.append((fields[0].replace("\\", ""), fields[1]))
        if not members:
            fail(f"{path} is empty")
        chains.append(members)
    say(f"read {CHAINS} chains, {sum(len(chain) for chain in chains)} flops")
    return chains


def read_outputs(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        if not path.is_file():
            fail(f"no Liberty file {path}")
        cell = pin = None
        token = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?')
        for match in token.finditer(path.read_text()):
            if match.group(1):
                cell = match.group(1)
                outputs.setdefault(cell, set())
            elif match.group(2):
                pin = match.group(2).split("[")[0]
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(pin)
    if not outputs:
        fail("the Liberty files list no cells")
    return outputs


def read_netlist(path):
    """Ports and cells of the flat top module."""
    ports = []
    cells = []
    statement = None
    with open(path) as netlist:
        for line in netlist:
            if statement is not None:
                statement += line
                if line.rstrip().endswith(");"):
                    cells.append(statement)
                    statement = None
                continue
            declared = re.match(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", line)
            if declared:
                ports.append((declared.group(1), declared.group(3), int(declared.group(2) or 0) + 1))
            elif re.match(r"^\s*(inout|assign)\b", line):
                fail(f"{path}: unexpected statement '{line.strip()}'")
            elif INSTANCE.match(line):
                statement = line
                if line.rstrip().endswith(");"):
                    cells.append(statement)
                    statement = None
    parsed = []
    for text in cells:
        head = INSTANCE.match(text)
        body = text[head.end():]
        pins = [(pin, [net.strip() for net in NET.findall(expression)]) for pin, expression in CONNECTION.findall(body)]
        parsed.append((head.group(1), head.group(2).replace("\\", "").strip(), pins))
    return ports, parsed


def port_bits(ports):
    bits = []
    for direction, name, width in ports:
        if width == 1:
            bits.append((direction, name, name))
        else:
            bits.extend((direction, name, f"{name}[{bit}]") for bit in range(width))
    return bits


def build_graph(cells, outputs, ports):
    """Driver of every net, and the cells that read it."""
    drivers = {}
    readers = {}
    for index, (master, name, pins) in enumerate(cells):
        if master not in outputs:
            fail(f"{name}: no Liberty for {master}")
        for pin, nets in pins:
            for net in nets:
                if pin in outputs[master]:
                    if net in drivers:
                        fail(f"net {net} is driven by {cells[drivers[net]][1]} and {name}")
                    drivers[net] = index
                else:
                    readers.setdefault(net, set()).add(index)
    for direction, _, bit in port_bits(ports):
        if direction == "input" and bit in drivers:
            fail(f"input port {bit} is also driven by {cells[drivers[bit]][1]}")
    return drivers, readers


def trace_clock(net, cells, drivers, inputs):
    """Clock port that reaches a net through buffers, inverters and gates."""
    for _ in range(64):
        if net in inputs:
            return net
        if net not in drivers:
            return None
        master, _, pins = cells[drivers[net]]
        follow = "CLK" if CLOCK_GATE.match(master) else "A" if CLOCK_PATH.match(master) else None
        if follow is None:
            return None
        net = next((nets[0] for pin, nets in pins if pin == follow), None)
    return None


def check_chains(chains, cells, drivers, inputs):
    by_name = {name: (master, pins) for master, name, pins in cells}
    seen = {}
    domains = []
    for index, members in enumerate(chains):
        clocks = set()
        for name, master in members:
            if name in seen:
                fail(f"{name} is in chain {seen[name]} and chain {index}")
            seen[name] = index
            if name not in by_name:
                fail(f"chain {index}: {name} is not in the netlist")
            if cell_type(by_name[name][0]) != cell_type(master):
                fail(f"chain {index}: {name} is {by_name[name][0]} in the netlist, {master} in the chain file")
            clock_net = next((nets[0] for pin, nets in by_name[name][1] if pin == "CLK"), None)
            clock = trace_clock(clock_net, cells, drivers, inputs) if clock_net else None
            if clock not in CLOCKS:
                fail(f"chain {index}: the clock of {name} does not trace back to a clock port")
            clocks.add(clock)
        if len(clocks) != 1:
            fail(f"chain {index} spans the clocks {', '.join(sorted(clocks))}")
        domains.append(clocks.pop())
        say(f"chain {index}: {len(members)} flops on {domains[-1]}")
    missing = [name for master, name, _ in cells if FLOP.match(master) and name not in seen]
    if missing:
        fail(f"{len(missing)} flops are in no chain, first {missing[0]}")
    for clock in CLOCKS:
        if clock not in domains:
            fail(f"no chain on {clock}")
    return domains


def write_netlist(path, ports, cells, outputs, drivers, readers):
    """Grouped netlist with plain names and a wire cell at every load pin.

    Icarus looks up every SDF instance by a linear search of its scope and
    splits SDF paths at every dot, so the flat netlist is regrouped into
    modules of a few hundred cells with plain instance names. Icarus also
    cannot annotate an interconnect that crosses a module boundary or starts
    at a port, so every wire delay is carried by a wire cell in front of its
    load pin, and the SDF interconnect becomes that cell's IOPATH.
    """
    taken = {name for _, name, _ in ports}
    net_names = {}
    instance_names = {}
    port_cells = {}
    lines = ["// Scan capture netlist, generated by scripts/scan_capture_bench.py", "",
             "`timescale 1ns/1ps", "",
             "module capture_port (A, X);", "  input A;", "  output X;", "  buf (X, A);", "endmodule", "",
             "module capture_wire (A, X);", "  input A;", "  output X;", "  buf (X, A);",
             "  specify", "    (A => X) = (0, 0);", "  endspecify", "endmodule", ""]

    # Name the port buffers, the cells and their nets
    for direction, _, bit in port_bits(ports):
        net_names[bit] = plain(("in_" if direction == "input" else "out_") + bit, taken)
        port_cells[bit] = plain("port_" + bit, taken)
    for master, name, pins in cells:
        instance_names[name] = plain(name, taken)
        for _, nets in pins:
            for net in nets:
                if net not in net_names:
                    net_names[net] = plain(net, taken)

    # Group the cells in netlist order
    groups = [list(range(start, min(start + GROUP_SIZE, len(cells)))) for start in range(0, len(cells), GROUP_SIZE)]
    group_of = {}
    for number, members in enumerate(groups):
        for index in members:
            group_of[index] = number
    group_names = [plain(f"group_{number}", taken) for number in range(len(groups))]
    driven = set(drivers) | {bit for direction, _, bit in port_bits(ports) if direction == "input"}

    # Put a wire cell in front of every driven load pin, keyed by the SDF
    # name of that pin
    wires = {}
    body = []
    for number, members in enumerate(groups):
        group_wires = []
        for index in members:
            master, name, pins = cells[index]
            if "__diode" in master:
                continue
            for pin, nets in pins:
                if pin in outputs[master]:
                    continue
                for position, net in enumerate(nets):
                    if net not in driven:
                        continue
                    sdf_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    wire = plain(f"wire_{instance_names[name]}_{sdf_pin}", taken)
                    wires[(name, sdf_pin)] = f"{group_names[number]}/{wire}"
                    group_wires.append((wire, net, (index, pin, position)))
        rewired = {key: wire for wire, _, key in group_wires}

        used = []
        seen = set()
        for index in members:
            for _, nets in cells[index][2]:
                for net in nets:
                    if net not in seen:
                        seen.add(net)
                        used.append(net)
        outside = set(port_bits_set(ports))
        inputs, group_outputs, local = [], [], []
        for net in used:
            driver = drivers.get(net)
            if driver is not None and group_of[driver] == number:
                leaves = net in outside or any(group_of[reader] != number for reader in readers.get(net, ()))
                (group_outputs if leaves else local).append(net)
            elif driver is None and net not in outside:
                local.append(net)
            else:
                inputs.append(net)
        port_list = [net_names[net] for net in inputs + group_outputs]
        lines.append(f"module {group_names[number]}_cells ({', '.join(port_list)});")
        lines.extend(f"  input {net_names[net]};" for net in inputs)
        lines.extend(f"  output {net_names[net]};" for net in group_outputs)
        lines.extend(f"  wire {net_names[net]};" for net in local)
        lines.extend(f"  wire {wire}_x;" for wire, _, _ in group_wires)
        lines.extend(f"  capture_wire {wire} (.A({net_names[net]}), .X({wire}_x));" for wire, net, _ in group_wires)
        for index in members:
            master, name, pins = cells[index]
            connections = []
            for pin, nets in pins:
                mapped = [f"{rewired[(index, pin, position)]}_x" if (index, pin, position) in rewired else net_names[net]
                          for position, net in enumerate(nets)]
                connections.append(f".{pin}({mapped[0] if len(mapped) == 1 else '{' + ', '.join(mapped) + '}'})")
            lines.append(f"  {master} {instance_names[name]} ({', '.join(connections)});")
        lines.extend(["endmodule", ""])
        connections = ", ".join(f".{net_names[net]}({net_names[net]})" for net in inputs + group_outputs)
        body.append(f"  {group_names[number]}_cells {group_names[number]} ({connections});")

    # Top module with the original ports, a buffer on each port bit and a
    # wire cell in front of each output buffer
    lines.append(f"module molasse_evm ({', '.join(name for _, name, _ in ports)});")
    for direction, name, width in ports:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.extend(f"  wire {net};" for net in sorted(set(net_names.values())))
    for direction, _, bit in port_bits(ports):
        if direction == "input":
            lines.append(f"  capture_port {port_cells[bit]} (.A({bit}), .X({net_names[bit]}));")
        else:
            wire = plain(f"wire_{port_cells[bit]}", taken)
            wires[(bit, "")] = wire
            lines.append(f"  wire {wire}_x;")
            lines.append(f"  capture_wire {wire} (.A({net_names[bit]}), .X({wire}_x));")
            lines.append(f"  capture_port {port_cells[bit]} (.A({wire}_x), .X({bit}));")
    lines.extend(body)
    lines.extend(["endmodule", ""])
    path.write_text("\n".join(lines))

    paths = {name: f"{group_names[group_of[index]]}/{instance_names[name]}" for index, (_, name, _) in enumerate(cells)}
    say(f"wrote {path}: {len(cells)} cells in {len(groups)} groups, {len(wires)} wire cells, {len(port_cells)} port buffers")
    return paths, wires


def port_bits_set(ports):
    return {bit for _, _, bit in port_bits(ports)}


def rewrite_sdf(source, target, paths, wires, masters):
    """SDF with the grouped names, each interconnect on its wire cell.

    Interconnects into antenna diodes are left out because the diode model
    has no logic behind its pin, and the SRAM delay and check entries because
    the kit's SRAM model has no specify block. Both are counted.
    """
    if not source.is_file():
        fail(f"no SDF {source}")
    if source.resolve() == target.resolve():
        fail(f"{source} would be overwritten")
    text = source.read_text().rstrip()
    if not text.endswith(")"):
        fail(f"{source} ends early")
    text = text[:-1]
    if "(DIVIDER /)" not in text:
        fail(f"{source} is not written with the divider /")
    counts = {"iopath": 0, "interconnect": 0, "timingcheck": 0, "diode_interconnect": 0,
              "sram_iopath": 0, "sram_timingcheck": 0}

    def unescape(name):
        return name.replace("\\", "")

    header, *blocks = re.split(r"\n \(CELL\n", text)
    header = re.sub(r"\((VOLTAGE|TEMPERATURE) (-?[\d.]+)::(-?[\d.]+)\)", r"(\1 \2:\2:\3)", header)
    out = [header]
    annotated = set()
    for block in blocks:
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block)
        if instance is None:
            fail(f"{source}: a CELL without INSTANCE")
        name = unescape(instance.group(1).strip())
        checks = sum(1 for line in block.splitlines()
                     if re.match(r"\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) ", line))
        if not name:
            for line in block.splitlines():
                fields = line.split()
                if not fields or fields[0] != "(INTERCONNECT":
                    continue
                load = unescape(fields[2])
                instance_name, _, pin = load.rpartition("/")
                key = (instance_name, pin) if instance_name else (load, "")
                if instance_name and "__diode" in masters.get(instance_name, ""):
                    counts["diode_interconnect"] += 1
                    continue
                if key not in wires:
                    fail(f"{source}: interconnect to {load} has no wire cell")
                delays = line.split(None, 3)[3].rstrip()[:-1]
                out.append(f'  (CELLTYPE "capture_wire")\n  (INSTANCE {wires[key]})\n  (DELAY\n   (ABSOLUTE\n'
                           f'    (IOPATH A X {delays})\n   )\n  )\n )')
                annotated.add(key)
                counts["interconnect"] += 1
            continue
        if name not in paths:
            fail(f"{source}: instance {name} is not in the netlist")
        iopaths = block.count("(IOPATH ")
        if masters[name].startswith("sky130_sram"):
            counts["sram_iopath"] += iopaths
            counts["sram_timingcheck"] += checks
            continue
        counts["iopath"] += iopaths
        counts["timingcheck"] += checks
        out.append(block.replace(instance.group(0), f"(INSTANCE {paths[name]})", 1))
    counts["wire_without_delay"] = len(wires) - len(annotated)
    target.write_text("\n (CELL\n".join(out).rstrip() + "\n)\n")
    say(f"wrote {target}: {counts['iopath']} cell IOPATH, {counts['interconnect']} interconnects on wire cells, "
        f"{counts['timingcheck']} timing checks; left out {counts['diode_interconnect']} diode interconnects, "
        f"{counts['sram_iopath']} SRAM IOPATH and {counts['sram_timingcheck']} SRAM timing checks; "
        f"{counts['wire_without_delay']} wire cells have no SDF entry")
    return counts


def write_bench(path, ports, chains, domains, paths, windows, srams):
    longest = max(len(members) for members in chains)
    functional = [(name, width) for direction, name, width in ports
                  if direction == "input" and name not in CLOCKS + FIXED_HIGH + SCAN_PORTS]
    functional_width = sum(width for _, width in functional)
    lines = [
        "// Scan capture testbench, generated by scripts/scan_capture_bench.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_capture_tb;",
        "",
        f"  localparam CHAINS = {CHAINS};",
        f"  localparam LONGEST = {longest};",
        f"  localparam WINDOWS = {windows};",
        f"  localparam FUNCTIONAL_WIDTH = {functional_width};",
        "",
        "  reg         test_clk = 1'b0;",
        "  reg  [5:0]  clock_on = 6'b111111;",
        "  reg         scan_en = 1'b1;",
        "  reg  [15:0] scan_in = 16'd0;",
        "  wire [15:0] scan_out;",
        "  reg  [FUNCTIONAL_WIDTH-1:0] functional_in = {FUNCTIONAL_WIDTH{1'b0}};",
    ]
    for direction, name, width in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"  wire {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines += ["", "  // Six clock ports on one test clock, each with its own enable"]
    for number, clock in enumerate(CLOCKS):
        lines.append(f"  wire {clock} = test_clk & clock_on[{number}];")

    connections = []
    offset = 0
    for direction, name, width in ports:
        if name in CLOCKS or name in SCAN_PORTS or name == "scan_out" or direction == "output":
            connections.append(f".{name}({name})")
        elif name in FIXED_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}(functional_in[{offset + width - 1}:{offset}])" if width > 1
                               else f".{name}(functional_in[{offset}])")
            offset += width
    lines += ["", "  // Test mode with every reset released", "  molasse_evm dut (",
              ",\n".join(f"    {connection}" for connection in connections), "  );", ""]

    # Flop outputs in shift order
    lines.append("  // Flop outputs in shift order, position 0 next to scan_in")
    for index, members in enumerate(chains):
        lines.append(f"  wire [{len(members) - 1}:0] chain_{index};")
        for position, (name, _) in enumerate(members):
            lines.append(f"  assign chain_{index}[{position}] = dut.{paths[name].replace('/', '.')}.Q;")
    lines.append("")

    # Clock arrival at the first flop of each domain
    lines.append("  // Clock arrival at one flop of each domain")
    lines.append("  realtime edge_time = 0.0;")
    for number, clock in enumerate(CLOCKS):
        chain = domains.index(clock)
        name = chains[chain][0][0]
        lines += [f"  realtime arrival_{clock} = -1.0;",
                  f"  always @(posedge dut.{paths[name].replace('/', '.')}.CLK)",
                  f"    if (arrival_{clock} < 0.0 && edge_time > 0.0) arrival_{clock} = $realtime - edge_time;"]
    lines.append("")

    lines += [
        "  reg [15:0] shift_word [0:WINDOWS*LONGEST-1];",
        "  reg [FUNCTIONAL_WIDTH-1:0] functional_word [0:WINDOWS-1];",
        "  reg [5:0] capture_clocks [0:WINDOWS-1];",
        "  reg [LONGEST-1:0] unloaded [0:CHAINS-1];",
        "  integer dump;",
        "",
        "  task dump_state(input [8*8-1:0] label, input integer capture);",
        "    begin",
    ]
    for index in range(CHAINS):
        lines.append(f'      $fdisplay(dump, "%0s %0d {index} %b", label, capture, chain_{index});')
    lines += ["    end", "  endtask", ""]
    lines += ["  task dump_unload(input integer capture);", "    begin"]
    for index, members in enumerate(chains):
        lines.append(f'      $fdisplay(dump, "unload %0d {index} %b", capture, unloaded[{index}][{len(members) - 1}:0]);')
    lines += ["    end", "  endtask", ""]
    lines += ["  task sample_scan_out(input integer shift);", "    begin"]
    for index, members in enumerate(chains):
        lines.append(f"      if (shift < {len(members)}) unloaded[{index}][{len(members) - 1} - shift] = scan_out[{index}];")
    lines += ["    end", "  endtask", ""]
    lines += ["  task load_srams(input [1023:0] folder);", "    begin"]
    for number, name in enumerate(srams):
        lines.append(f'      $readmemh({{folder, "/sram_{number}.hex"}}, dut.{paths[name].replace("/", ".")}.mem);')
    lines += ["    end", "  endtask", ""]
    lines.append(BENCH_MAIN)
    path.write_text("\n".join(lines))
    say(f"wrote {path}")


BENCH_MAIN = """\
  reg [1023:0] file_name;
  integer window;
  integer shift;
  integer windows = WINDOWS;

  initial begin
    if (!$value$plusargs("stimulus=%s", file_name)) $fatal(1, "scan_capture: no +stimulus folder");
    $readmemh({file_name, "/shift.hex"}, shift_word);
    $readmemh({file_name, "/functional.hex"}, functional_word);
    if (!$value$plusargs("captures=%s", file_name)) $fatal(1, "scan_capture: no +captures file");
    $readmemh(file_name, capture_clocks);
    if (!$value$plusargs("dump=%s", file_name)) $fatal(1, "scan_capture: no +dump file");
    dump = $fopen(file_name, "w");
    if (dump == 0) $fatal(1, "scan_capture: cannot write the dump file");
`ifdef TIMED
    if (!$value$plusargs("sdf=%s", file_name)) $fatal(1, "scan_capture: timed run without +sdf");
    $sdf_annotate(file_name, dut);
`endif
    if (!$value$plusargs("stimulus=%s", file_name)) $fatal(1, "scan_capture: no +stimulus folder");
    load_srams(file_name);
    void'($value$plusargs("windows=%d", windows));
    #50;

    // Load a pattern, capture once, and unload while the next one loads
    for (window = 0; window < windows; window = window + 1) begin
      $display("scan_capture: window %0d, shifting at %0t ns", window, $time / 1000);
      $fflush;
      for (shift = 0; shift < LONGEST; shift = shift + 1) begin
        if (window > 0) sample_scan_out(shift);
        scan_in = shift_word[window * LONGEST + shift];
        #25 test_clk = 1'b1;
        if (window == 0 && shift == LONGEST - 1) edge_time = $realtime;
        #25 test_clk = 1'b0;
      end
      if (window > 0) dump_unload(window - 1);
      if (window < windows - 1) begin
        // Hold every clock low for a period so that scan_en and the inputs settle
        functional_in = functional_word[window];
        scan_en = 1'b0;
        #50 dump_state("before", window);
        clock_on = capture_clocks[window];
        $display("scan_capture: capture %0d, clock ports %b (pclk lck3 lck2 lck1 lck0 core_clk)", window, clock_on);
        $fflush;
        #25 test_clk = 1'b1;
        #25 test_clk = 1'b0;
        clock_on = 6'b111111;
        dump_state("after", window);
        scan_en = 1'b1;
        #50;
      end
    end

    $display("scan_capture: clock arrival after the port edge: core_clk %.3f ns, lck0 %.3f ns, lck1 %.3f ns, lck2 %.3f ns, lck3 %.3f ns, pclk %.3f ns",
             arrival_core_clk, arrival_lck0, arrival_lck1, arrival_lck2, arrival_lck3, arrival_pclk);
    $fclose(dump);
    $display("scan_capture: done at %0t ns", $time / 1000);
    $finish;
  end

endmodule
"""


def write_stimulus(folder, chains, domains, cells, ports, patterns, seed):
    """Shift stream, functional inputs, SRAM contents and the capture plan."""
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(seed)
    longest = max(len(members) for members in chains)
    windows = len(CLOCKS) * patterns + 1

    # Draw every pattern, then order its bits for the shift
    loads = [["".join(generator.choice("01") for _ in members) for members in chains] for _ in range(windows)]
    words = []
    for window in range(windows):
        for shift in range(longest):
            word = 0
            for index, members in enumerate(chains):
                position = longest - 1 - shift
                bit = loads[window][index][position] if position < len(members) else generator.choice("01")
                word |= int(bit) << index
            words.append(f"{word:04x}")
    (folder / "shift.hex").write_text("\n".join(words) + "\n")

    functional_width = sum(width for direction, name, width in ports
                           if direction == "input" and name not in CLOCKS + FIXED_HIGH + SCAN_PORTS)
    digits = (functional_width + 3) // 4
    (folder / "functional.hex").write_text(
        "\n".join(f"{generator.getrandbits(functional_width):0{digits}x}" for _ in range(windows)) + "\n")

    srams = [(name, master) for master, name, _ in cells if master.startswith("sky130_sram")]
    for number, (name, master) in enumerate(srams):
        depth = 512 if "32x512" in master else 256
        (folder / f"sram_{number}.hex").write_text(
            "\n".join(f"{generator.getrandbits(32):08x}" for _ in range(depth)) + "\n")

    # Capture plan: each domain alone, in turn
    captures = [CLOCKS[window // patterns] for window in range(windows - 1)]
    (folder / "captures.hex").write_text(
        "\n".join(f"{1 << CLOCKS.index(clock):02x}" for clock in captures) + "\n00\n")

    plan = {
        "clocks": list(CLOCKS),
        "seed": seed,
        "patterns": patterns,
        "captures": captures,
        "chains": [{"domain": domains[index], "flops": [name for name, _ in members]}
                   for index, members in enumerate(chains)],
        "loads": loads,
    }
    (folder / "plan.json").write_text(json.dumps(plan))
    say(f"wrote {windows} patterns with seed {seed}, {len(captures)} captures and {len(srams)} SRAM images to {folder}")
    return windows, [name for name, _ in srams]


def copy_srams(folder):
    """Copy the kit's SRAM models quietened and with the array declared first."""
    source = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    for name in SRAMS:
        text = (source / f"{name}.v").read_text()
        quiet = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        quiet = quiet.replace("if (!csb0 && !web0 && !csb1 && (addr0 == addr1))",
                              "if (VERBOSE && !csb0 && !web0 && !csb1 && (addr0 == addr1))")
        declaration = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
        # Icarus needs the array declared ahead of the blocks that use it
        if quiet.count(declaration) != 1 or "VERBOSE && !csb0" not in quiet:
            fail(f"the kit's model of {name} has changed, so it cannot be prepared")
        quiet = quiet.replace(declaration, "")
        quiet = quiet.replace("  reg  csb0_reg;", declaration + "\n  reg  csb0_reg;", 1)
        (folder / f"{name}.v").write_text(quiet)
    say(f"copied the SRAM models to {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=pathlib.Path,
                        help="folder of scan_chain_<i>.txt, one flop a line in shift order, instance then master")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", required=True, type=pathlib.Path, nargs="+",
                        help="Liberty files that give the pin directions of every cell")
    parser.add_argument("--sdf", nargs="*", default=[], metavar="CORNER=FILE",
                        help="SDF of each corner, written with the divider /")
    parser.add_argument("--patterns", type=int, default=1, help="patterns for each domain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    outputs = read_outputs(arguments.liberty)
    ports, cells = read_netlist(arguments.netlist)
    say(f"netlist has {len(cells)} cells and {len(port_bits(ports))} port bits")
    drivers, readers = build_graph(cells, outputs, ports)
    inputs = {bit for direction, _, bit in port_bits(ports) if direction == "input"}
    domains = check_chains(chains, cells, drivers, inputs)

    paths, wires = write_netlist(arguments.out / "netlist.v", ports, cells, outputs, drivers, readers)
    masters = {name: master for master, name, _ in cells}
    counts = {}
    for item in arguments.sdf:
        corner, _, file_name = item.partition("=")
        counts[corner] = rewrite_sdf(pathlib.Path(file_name), arguments.out / f"{corner}.sdf", paths, wires, masters)
    (arguments.out / "sdf_counts.json").write_text(json.dumps(counts, indent=1))

    windows, srams = write_stimulus(arguments.out / "stimulus", chains, domains, cells, ports,
                                    arguments.patterns, arguments.seed)
    write_bench(arguments.out / "scan_capture_tb.sv", ports, chains, domains, paths, windows, srams)
    copy_srams(arguments.out)


if __name__ == "__main__":
    main()
