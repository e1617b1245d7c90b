#!/usr/bin/env python3
# Reset-domain crossing check

import argparse
import json
import os
import subprocess
import sys
import time
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clock ports and the reset that is synchronous to each
DOMAINS = {"clk": "rst_n", "s_axil_aclk": "s_axil_aresetn"}

# Output ports by name prefix, first match wins (None leaves a port unchecked)
PORT_DOMAINS = [("scan_", None), ("s_axil_", "s_axil_aclk"), ("", "clk")]

# Kit cells
CLOCK_GATES = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MACRO_PREFIX = "RM_IHPSG13_1P_"
MACRO_CLOCKS = ("A_CLK", "A_BIST_CLK")

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$logic_not", "$logic_and", "$logic_or",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux", "$alu", "$macc", "$lcu",
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
SINKS = {"$meminit", "$meminit_v2", "$print", "$scopeinfo"}

# Flip-flop inputs that are timed against the clock, and the asynchronous pins
FLOPS = {
    "$dff": (("D",), ()),
    "$dffe": (("D", "EN"), ()),
    "$sdff": (("D", "SRST"), ()),
    "$sdffe": (("D", "EN", "SRST"), ()),
    "$sdffce": (("D", "EN", "SRST"), ()),
    "$adff": (("D",), ("ARST",)),
    "$adffe": (("D", "EN"), ("ARST",)),
    "$aldff": (("D",), ("ALOAD",)),
    "$aldffe": (("D", "EN"), ("ALOAD",)),
    "$dffsr": (("D",), ("SET", "CLR")),
    "$dffsre": (("D", "EN"), ("SET", "CLR")),
}


def log(message):
    print(f"rdc: {message}", flush=True)


def elaborate(top, files, includes, macros, build):
    os.makedirs(build, exist_ok=True)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    for macro in macros:
        libraries.append(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib"))
    for path in libraries + files:
        if not os.path.isfile(path):
            raise RuntimeError(f"missing input {path}")

    # Read kit cells as black boxes, then flatten the RTL with its processes
    netlist = os.path.join(build, f"{top}.json")
    script = os.path.join(build, f"{top}.ys")
    include_args = " ".join(f"-I {path}" for path in includes)
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_slang --no-implicit-memories {include_args} --top {top} {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write("chformal -remove\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {netlist}\n")

    if os.path.exists(netlist):
        os.remove(netlist)
    yosys_log = os.path.join(build, f"{top}.log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", yosys_log, "-s", script], cwd=ROOT,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise RuntimeError("yosys timed out after 600 s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise RuntimeError(f"yosys failed, see {yosys_log}: {result.stderr.strip()[-400:]}")
    with open(netlist) as handle:
        return json.load(handle)


class Design:
    def __init__(self, data, top):
        if top not in data["modules"]:
            raise RuntimeError(f"top {top} is not in the netlist")
        module = data["modules"][top]
        self.cells = module["cells"]
        self.problems = []

        # Name every bit after a wire, public names first
        self.bit_names = {}
        for hidden in (0, 1):
            for name, net in module["netnames"].items():
                if net.get("hide_name", 0) != hidden:
                    continue
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int) and bit not in self.bit_names:
                        self.bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

        # Index top-level ports
        self.input_ports = {}
        self.output_ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.input_ports[bit] = name
                else:
                    self.output_ports.setdefault(bit, []).append(name)

        # Index drivers and loads of every bit
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                self.problems.append(f"cell {name} of type {cell['type']} has no port directions")
                continue
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[port] == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))

        self.all_outputs = {}

    def cell_name(self, name):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if name.startswith("$"):
            cell = self.cells[name]
            for port in ("Q", "DATA", "Y"):
                bits = cell["connections"].get(port, [])
                if bits and isinstance(bits[0], int) and bits[0] in self.bit_names:
                    return self.bit_names[bits[0]].split("[")[0]
        return name

    def bit_name(self, bit):
        return self.bit_names.get(bit, f"net {bit}")

    # Follow a clock net back through clock gates to a clock port
    def trace_clock(self, bit, what):
        seen = set()
        while True:
            if not isinstance(bit, int):
                self.problems.append(f"{what}: clock is the constant {bit}")
                return None
            if bit in self.input_ports:
                port = self.input_ports[bit]
                if port in DOMAINS:
                    return port
                self.problems.append(f"{what}: clock comes from input {port}, which is not a domain clock")
                return None
            driver = self.drivers.get(bit)
            if driver is None or bit in seen:
                self.problems.append(f"{what}: clock net {self.bit_name(bit)} has no driver that can be traced")
                return None
            seen.add(bit)
            name, port, _ = driver
            cell_type = self.cells[name]["type"]
            if cell_type in CLOCK_GATES and port == CLOCK_GATES[cell_type][1]:
                bit = self.cells[name]["connections"][CLOCK_GATES[cell_type][0]][0]
                continue
            self.problems.append(f"{what}: clock net {self.bit_name(bit)} is driven by {cell_type} {self.cell_name(name)}")
            return None

    # Collect the reset ports behind an asynchronous pin through combinational logic
    def trace_reset(self, bit, what):
        resets = set()
        pending = [bit]
        seen = set()
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.input_ports:
                port = self.input_ports[bit]
                if port not in DOMAINS.values():
                    self.problems.append(f"{what}: asynchronous pin comes from input {port}, which is not a domain reset")
                    return None
                resets.add(port)
                continue
            driver = self.drivers.get(bit)
            if driver is None or self.cells[driver[0]]["type"] not in COMBINATIONAL:
                source = "nothing" if driver is None else self.cell_name(driver[0])
                self.problems.append(f"{what}: asynchronous pin net {self.bit_name(bit)} is driven by {source}")
                return None
            cell = self.cells[driver[0]]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    pending.extend(bits)
        if not resets:
            self.problems.append(f"{what}: asynchronous pin is tied off")
            return None
        return resets

    def classify(self):
        self.sequential = {}
        for name, cell in self.cells.items():
            cell_type = cell["type"]
            connections = cell["connections"]
            what = f"{cell_type} {self.cell_name(name)}"
            if cell_type in COMBINATIONAL or cell_type in SINKS:
                continue

            # Flip-flops
            if cell_type in FLOPS:
                timed, asynchronous = FLOPS[cell_type]
                if cell_type.startswith("$aldff") and any(isinstance(bit, int) for bit in connections["AD"]):
                    self.problems.append(f"{what}: asynchronous load of a variable value")
                    continue
                resets = set()
                for port in asynchronous:
                    for bit in set(connections[port]):
                        found = self.trace_reset(bit, what)
                        if found is not None:
                            resets |= found
                clock = self.trace_clock(connections["CLK"][0], what)
                self.sequential[name] = {"clock": clock, "timed": timed, "resets": resets, "flop": True}
                continue

            # Memory ports
            if cell_type == "$memrd_v2" and cell["parameters"]["CLK_ENABLE"].strip("0") == "":
                continue
            if cell_type in ("$memrd_v2", "$memwr_v2"):
                if any(isinstance(bit, int) for bit in connections.get("ARST", [])):
                    self.problems.append(f"{what}: memory read port with an asynchronous reset")
                    continue
                clock = self.trace_clock(connections["CLK"][0], what)
                timed = tuple(port for port in connections if port not in ("CLK", "DATA")
                              or cell_type == "$memwr_v2" and port == "DATA")
                self.sequential[name] = {"clock": clock, "timed": timed, "resets": set(), "flop": False}
                continue

            # Clock gates, whose enable latch is timed against the ungated clock
            if cell_type in CLOCK_GATES:
                clock_pin, gated_pin = CLOCK_GATES[cell_type]
                clock = self.trace_clock(connections[clock_pin][0], what)
                timed = tuple(port for port in connections if port not in (clock_pin, gated_pin))
                self.sequential[name] = {"clock": clock, "timed": timed, "resets": set(), "flop": False}
                continue

            # SRAM macros, every input timed against A_CLK
            if cell_type.startswith(MACRO_PREFIX):
                clock = self.trace_clock(connections["A_CLK"][0], what)
                for pin in MACRO_CLOCKS[1:]:
                    if any(isinstance(bit, int) for bit in connections.get(pin, [])):
                        self.problems.append(f"{what}: {pin} is not tied off")
                timed = tuple(port for port, direction in cell["port_directions"].items()
                              if direction == "input" and port not in MACRO_CLOCKS)
                self.sequential[name] = {"clock": clock, "timed": timed, "resets": set(), "flop": False}
                continue

            self.problems.append(f"{what}: unknown cell type")

    # Output bits that an input bit of a combinational cell can reach
    def propagate(self, name, port, index):
        cell = self.cells[name]
        cell_type = cell["type"]
        connections = cell["connections"]
        if cell_type in BITWISE or cell_type in ("$mux", "$pmux") and port in ("A", "B"):
            output = connections["Y"]
            inputs = [connections[pin] for pin in ("A", "B", "S") if pin in connections
                      and (cell_type == "$bwmux" or pin != "S")]
            if cell_type in BITWISE and all(len(bits) == len(output) for bits in inputs):
                return [output[index]]
            if cell_type in ("$mux", "$pmux"):
                return [output[index % len(output)]]
        if name not in self.all_outputs:
            self.all_outputs[name] = [bit for pin, bits in connections.items()
                                      if cell["port_directions"][pin] == "output"
                                      for bit in bits if isinstance(bit, int)]
        return self.all_outputs[name]

    # Walk the combinational fan-out of one register's outputs
    def fanout(self, name):
        cell = self.cells[name]
        start = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        parent = {bit: None for bit in start}
        queue = deque(start)
        reached = []
        while queue:
            bit = queue.popleft()
            for load, port, index in self.loads.get(bit, ()):
                if load in self.sequential:
                    if port in self.sequential[load]["timed"]:
                        reached.append((load, port, bit))
                    continue
                if self.cells[load]["type"] in SINKS:
                    continue
                for output in self.propagate(load, port, index):
                    if output not in parent:
                        parent[output] = bit
                        queue.append(output)
            for port in self.output_ports.get(bit, ()):
                reached.append((None, port, bit))
        return reached, parent

    def path(self, parent, bit):
        names = []
        while bit is not None:
            names.append(self.bit_name(bit))
            bit = parent[bit]
        return " -> ".join(reversed(names))


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def port_domain(port):
    for prefix, clock in PORT_DOMAINS:
        if port.startswith(prefix):
            return clock
    return None


def check(top, files, includes, macros, build, verbose):
    start = time.time()
    log(f"elaborating {top} from {len(files)} files")
    design = Design(elaborate(top, files, includes, macros, build), top)
    log(f"classifying {len(design.cells)} cells")
    design.classify()

    # Count registers by clock and reset
    domain_of = {reset: clock for clock, reset in DOMAINS.items()}
    counts = {}
    sources = []
    for name, info in design.sequential.items():
        if not info["flop"]:
            continue
        width = len(design.cells[name]["connections"]["Q"])
        resets = "/".join(sorted(info["resets"])) or "none"
        key = f"{info['clock'] or 'an untraced clock'} with pin reset {resets}"
        counts[key] = counts.get(key, 0) + width
        if info["resets"]:
            sources.append(name)
    for key in sorted(counts):
        log(f"{counts[key]} flip-flop bits clocked by {key}")

    # Walk from every pin-reset register
    # Report each destination timed against another clock than the domain of the
    # source's reset. A destination pin-reset by that same reset is covered, because
    # the reset that moves its D also clears it. A synchronous reset does not cover
    # it, because the source's change can reach D before the reset is sampled.
    log(f"walking the fan-out of {len(sources)} pin-reset registers")
    violations = []
    for name in sorted(sources, key=design.cell_name):
        info = design.sequential[name]
        reached, parent = design.fanout(name)
        crossings = []
        for reset in sorted(info["resets"]):
            for load, port, bit in reached:
                if load is None:
                    clock = port_domain(port)
                    target = f"output {port}"
                    covered = False
                    rank = 2
                else:
                    clock = design.sequential[load]["clock"]
                    target = f"{design.cell_name(load)}.{port}"
                    covered = reset in design.sequential[load]["resets"]
                    rank = 0 if design.sequential[load]["flop"] else 1
                if clock is None or clock == domain_of[reset] or covered:
                    continue
                crossings.append((rank, target, clock, reset, bit))

        # Name a flip-flop as the example where there is one
        if crossings:
            targets = sorted(set(crossing[1] for crossing in crossings))
            _, target, clock, reset, bit = min(crossings)
            more = f" and {len(targets) - 1} more" if len(targets) > 1 else ""
            log(f"VIOLATION {design.cell_name(name)} (pin reset {reset}) reaches {target} (clock {clock}){more}")
            if verbose:
                log(f"  path {design.path(parent, bit)} -> {target}")
                for other in targets:
                    if other == target:
                        continue
                    log(f"  also {other}")
            violations.append(name)

    for problem in design.problems:
        log(f"UNCLASSIFIED {problem}")
    elapsed = time.time() - start
    if design.problems:
        log(f"FAIL, {plural(len(design.problems), 'item')} could not be classified ({elapsed:.0f} s)")
        return 2
    if violations:
        verb = "reaches" if len(violations) == 1 else "reach"
        log(f"FAIL, {plural(len(violations), 'pin-reset register')} {verb} the other clock domain ({elapsed:.0f} s)")
        return 1
    log(f"PASS, no pin-reset register reaches the other clock domain ({elapsed:.0f} s)")
    return 0


# Run a stored case and compare the outcome with its expectation
def run_case(directory, build, verbose):
    with open(os.path.join(directory, "case.json")) as handle:
        case = json.load(handle)
    with open(os.path.join(directory, "expected.txt")) as handle:
        expected = [line.rstrip("\n") for line in handle if line.strip()]
    command = [sys.executable, os.path.abspath(__file__), "--top", case["top"],
               "--build", os.path.join(build, os.path.basename(os.path.normpath(directory))),
               "--files"] + case["files"]
    if verbose:
        command.append("--verbose")
    log(f"case {directory}")
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    good = True
    if (result.returncode == 0) != case["passes"]:
        log(f"case {directory}: exit status {result.returncode} is not what the case expects")
        good = False
    for line in expected:
        if line not in result.stdout:
            log(f"case {directory}: missing line: {line}")
            good = False
    log(f"case {directory}: {'as expected' if good else 'NOT as expected'}")
    return good


def main():
    parser = argparse.ArgumentParser(description="Find pin-reset registers that reach the other clock domain.")
    parser.add_argument("--top", help="top module (default from design.json)")
    parser.add_argument("--files", nargs="+", help="RTL files (default from design.json)")
    parser.add_argument("--case", action="append", default=[], help="run a stored case directory instead")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_domains"))
    parser.add_argument("--verbose", action="store_true", help="print a path and every destination")
    args = parser.parse_args()

    if args.case:
        results = [run_case(directory, args.build, args.verbose) for directory in args.case]
        return 0 if all(results) else 1

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    top = args.top or design["top"]
    files = args.files or design["files"]
    files = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in files]
    includes = [os.path.join(ROOT, path) for path in design.get("inc", [])]
    try:
        return check(top, files, includes, design.get("macros", []), args.build, args.verbose)
    except (RuntimeError, OSError, KeyError, json.JSONDecodeError) as error:
        log(f"FAIL, the check could not run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
