#!/usr/bin/env python3
"""Scan capture simulation, one clock domain at a time."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

REPORT_LIMIT = 5


def say(message):
    print(f"scan_capture: {message}", flush=True)


def compile_bench(run, models, name, options):
    target = run / f"{name}.vvp"
    sources = [models / "primitives.v", models / "sky130_fd_sc_hd.v",
               *sorted(run.glob("sky130_sram_*.v")), run / "netlist.v", run / "scan_capture_tb.sv"]
    for source in sources:
        if not source.is_file():
            return f"no {source}"
    command = ["iverilog", "-g2012", *options, "-s", "scan_capture_tb", "-o", str(target), *map(str, sources)]
    say(f"compiling the {name} bench")
    with open(run / f"{name}_compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not target.is_file():
        return f"iverilog failed on the {name} bench, see {run / (name + '_compile.log')}"
    return None


class Simulation:
    """One vvp run, with its SDF messages counted and its progress printed."""

    def __init__(self, run, name, image, captures, windows, sdf, timeout):
        self.name = name
        self.dump = run / f"{name}.dump"
        self.log_path = run / f"{name}.log"
        self.command = ["vvp", "-n", str(run / f"{image}.vvp"), "-sdf-warn", f"+stimulus={run / 'stimulus'}",
                        f"+captures={captures}", f"+dump={self.dump}", f"+windows={windows}"]
        if sdf:
            self.command.append(f"+sdf={sdf}")
        self.timeout = timeout
        self.messages = {}
        self.errors = []
        self.arrival = None
        self.finished = False
        self.returncode = None

    def run(self):
        start = time.time()
        with open(self.log_path, "w") as log:
            process = subprocess.Popen(self.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(self.timeout, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                self.classify(line.rstrip())
            process.wait()
            timer.cancel()
        self.returncode = process.returncode
        say(f"{self.name}: vvp ended with {self.returncode} after {(time.time() - start) / 60:.1f} min")

    def classify(self, line):
        if line.startswith("SDF WARNING") and line.endswith("TIMINGCHECK not supported."):
            self.messages["timingcheck"] = self.messages.get("timingcheck", 0) + 1
        elif line.startswith(("SDF ERROR", "SDF WARNING", "VPI error", "ERROR")):
            key = re.sub(r"\d+", "N", line.split(":", 3)[-1].strip())
            self.messages[key] = self.messages.get(key, 0) + 1
            if len(self.errors) < REPORT_LIMIT:
                self.errors.append(line)
        elif line.startswith("scan_capture: clock arrival"):
            self.arrival = {clock: float(value) for clock, value in re.findall(r"(\w+) (-?[\d.]+) ns", line)}
            say(f"{self.name}: {line[len('scan_capture: '):]}")
        elif line.startswith("scan_capture: done"):
            self.finished = True
        elif line.startswith("scan_capture:"):
            say(f"{self.name}: {line[len('scan_capture: '):]}")
        elif line.strip() and not line.startswith("\t"):
            if len(self.errors) < REPORT_LIMIT and ("error" in line.lower() or "fatal" in line.lower()):
                self.errors.append(line)


def read_dump(path, plan):
    """States by kind, capture and chain, as strings in shift position order."""
    states = {}
    lengths = [len(chain["flops"]) for chain in plan["chains"]]
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("before", "after", "unload"):
            return None
        chain = int(fields[2])
        bits = fields[3].lower()
        if len(bits) != lengths[chain]:
            return None
        states[(fields[0], int(fields[1]), chain)] = bits[::-1]
    return states


def differences(plan, chains, left, right):
    found = []
    for chain in chains:
        names = plan["chains"][chain]["flops"]
        for position, (a, b) in enumerate(zip(left[chain], right[chain])):
            if a != b:
                found.append(f"{names[position]} ({b} for {a})")
    return found


def check_annotation(simulation, counts):
    """Problems with the SDF annotation of a timed run, and a note of the checks left out."""
    problems = []
    for key, number in simulation.messages.items():
        if key != "timingcheck":
            problems.append(f"{number} x {key}")
    if counts["iopath"] == 0 or counts["interconnect"] == 0:
        problems.append("the SDF holds no cell or interconnect delay")
    if counts["wire_without_delay"]:
        problems.append(f"{counts['wire_without_delay']} wire cells have no interconnect delay in the SDF")
    if simulation.arrival is None:
        problems.append("the run reported no clock arrival")
    elif min(simulation.arrival.values(), default=0.0) <= 0.0:
        problems.append("a clock reached its first flop with no delay, so the SDF did not take effect")
    note = (f"{counts['iopath']} cell IOPATH and {counts['interconnect']} interconnect delays (on wire cells) annotated; "
            f"{counts['timingcheck']} timing checks in {simulation.messages.get('timingcheck', 0)} cells not applied, "
            f"since Icarus has no timing checks; left out {counts['diode_interconnect']} diode interconnects, "
            f"{counts['sram_iopath']} SRAM IOPATH and {counts['sram_timingcheck']} SRAM checks")
    return problems, note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="folder written by scan_capture_bench.py")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--capture", choices=["domain", "all-clocks", "extra-clock"], default="domain",
                        help="clock ports pulsed at capture; the last two must fail")
    parser.add_argument("--limit", type=int, default=0, help="stop after this many captures (0 for all)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=4.0, help="hours for each simulation")
    arguments = parser.parse_args()

    run = arguments.run
    models = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    started = time.time()
    failures = []

    plan_file = run / "stimulus" / "plan.json"
    if not plan_file.is_file():
        say(f"FAIL  no {plan_file}")
        return 1
    plan = json.loads(plan_file.read_text())
    counts = json.loads((run / "sdf_counts.json").read_text()) if (run / "sdf_counts.json").is_file() else {}
    for corner in arguments.corners:
        if corner not in counts or not (run / f"{corner}.sdf").is_file():
            say(f"FAIL  no SDF of {corner} in {run}")
            return 1

    # Pulse the planned domain alone, or break the plan on purpose
    if arguments.limit:
        plan["captures"] = plan["captures"][:arguments.limit]
    clocks = plan["clocks"]
    masks = []
    for window, clock in enumerate(plan["captures"]):
        mask = 1 << clocks.index(clock)
        if arguments.capture == "all-clocks":
            mask = (1 << len(clocks)) - 1
        elif arguments.capture == "extra-clock":
            mask |= 1 << ((clocks.index(clock) + 1) % len(clocks))
        masks.append(mask)
    captures = run / f"captures_{arguments.capture}.hex"
    captures.write_text("\n".join(f"{mask:02x}" for mask in masks) + "\n00\n")
    say(f"capture mode {arguments.capture}: {len(masks)} captures, seed {plan['seed']}, {plan['patterns']} pattern(s) a domain")

    # Zero-delay reference with unit-delay flops, and the timed netlist
    for name, options in (("zero_delay", ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]),
                          ("timed", ["-gspecify", "-ginterconnect", "-DTIMED"])):
        problem = compile_bench(run, models, name, options)
        if problem:
            say(f"FAIL  {problem}")
            return 1

    suffix = "" if arguments.capture == "domain" else f"_{arguments.capture}"
    windows = len(masks) + 1
    simulations = [Simulation(run, f"zero_delay{suffix}", "zero_delay", captures, windows, None, arguments.timeout * 3600)]
    simulations += [Simulation(run, f"{corner}{suffix}", "timed", captures, windows, run / f"{corner}.sdf",
                               arguments.timeout * 3600) for corner in arguments.corners]
    say(f"running {', '.join(simulation.name for simulation in simulations)}, {arguments.jobs} at a time")
    pending = list(simulations)
    active = []
    while pending or active:
        while pending and len(active) < arguments.jobs:
            thread = threading.Thread(target=pending.pop(0).run)
            thread.start()
            active.append(thread)
        active[0].join()
        active = [thread for thread in active if thread.is_alive()]

    # Every run must finish and leave a complete dump
    reference = None
    results = {}
    for simulation in simulations:
        states = read_dump(simulation.dump, plan)
        if simulation.returncode != 0 or not simulation.finished or states is None:
            failures.append(f"{simulation.name}: did not finish or left no complete dump")
            for line in simulation.errors:
                say(f"{simulation.name}: {line}")
            continue
        results[simulation.name] = states
        if simulation.name.startswith("zero_delay"):
            reference = states
            if simulation.arrival is None or max(simulation.arrival.values(), default=1.0) != 0.0:
                failures.append(f"{simulation.name}: the zero-delay clocks arrive late ({simulation.arrival})")

    # Delay annotation of each timed run
    notes = {}
    for simulation in simulations[1:]:
        corner = simulation.name[:len(simulation.name) - len(suffix)] if suffix else simulation.name
        problems, notes[simulation.name] = check_annotation(simulation, counts[corner])
        for problem in problems:
            failures.append(f"{simulation.name}: {problem}")
            say(f"{simulation.name}: annotation: {problem}")
        for line in simulation.errors[:REPORT_LIMIT]:
            say(f"{simulation.name}: {line}")
        say(f"{simulation.name}: {notes[simulation.name]}")

    # Checks of each capture
    chain_count = len(plan["chains"])
    verdicts = []
    for simulation in simulations:
        states = results.get(simulation.name)
        if states is None:
            continue
        for window, clock in enumerate(plan["captures"]):
            captured = [chain for chain in range(chain_count) if plan["chains"][chain]["domain"] == clock]
            held = [chain for chain in range(chain_count) if chain not in captured]
            load = plan["loads"][window]
            before = [states[("before", window, chain)] for chain in range(chain_count)]
            after = [states[("after", window, chain)] for chain in range(chain_count)]
            unload = [states[("unload", window, chain)] for chain in range(chain_count)]
            problems = []

            shifted_in = differences(plan, range(chain_count), load, before)
            if shifted_in:
                problems.append(f"{len(shifted_in)} flops did not load their pattern bit: {', '.join(shifted_in[:REPORT_LIMIT])}")
            shifted_out = differences(plan, range(chain_count), after, unload)
            if shifted_out:
                problems.append(f"{len(shifted_out)} flops did not unload their state: {', '.join(shifted_out[:REPORT_LIMIT])}")
            moved = differences(plan, held, load, unload)
            if moved:
                problems.append(f"{len(moved)} flops of held domains moved: {', '.join(moved[:REPORT_LIMIT])}")
            changed = len(differences(plan, captured, load, unload))
            held_flops = sum(len(plan["chains"][chain]["flops"]) for chain in held)
            captured_flops = sum(len(plan["chains"][chain]["flops"]) for chain in captured)

            if simulation is simulations[0]:
                if changed == 0 and arguments.capture == "domain":
                    problems.append(f"no flop of {clock} changed at capture, so the capture proves nothing")
                summary = f"{held_flops} held flops unloaded as loaded, {changed} of {captured_flops} {clock} flops changed"
                label = "zero-delay"
            else:
                if reference is None:
                    problems.append("no zero-delay reference")
                else:
                    reference_unload = [reference[("unload", window, chain)] for chain in range(chain_count)]
                    races = differences(plan, range(chain_count), reference_unload, unload)
                    if races:
                        problems.append(f"{len(races)} flops differ from the zero-delay run: {', '.join(races[:REPORT_LIMIT])}")
                summary = (f"{held_flops} held flops unloaded as loaded, {captured_flops} {clock} flops equal "
                           f"the zero-delay run ({changed} changed)")
                label = simulation.name[:len(simulation.name) - len(suffix)] if suffix else simulation.name
            pulsed = "+".join(clocks[bit] for bit in range(len(clocks)) if masks[window] >> bit & 1)
            if problems:
                for problem in problems:
                    say(f"{simulation.name} capture {window} ({pulsed}): {problem}")
                verdicts.append(f"FAIL  {clock:8} {label:14} capture {window}, pulsed {pulsed}")
                failures.append(f"{simulation.name} capture {window}")
            else:
                verdicts.append(f"PASS  {clock:8} {label:14} capture {window}, {summary}")

    for verdict in verdicts:
        say(verdict)
    minutes = (time.time() - started) / 60
    if failures:
        for failure in failures:
            say(f"failed: {failure}")
        say(f"FAIL  {len(failures)} failures in {minutes:.0f} min")
        return 1
    say(f"PASS  every domain captured alone at {', '.join(arguments.corners)} in {minutes:.0f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
