#!/usr/bin/env python3
"""Zero-delay cell models from a Liberty file"""

import re
import sys


def expression(text, cell):
    """Translate a Liberty function into a Verilog expression."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    result = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    if not re.fullmatch(r"[\w\s~&|^()]+", result):
        raise ValueError("cell %s: cannot translate function %r" % (cell, text))
    return result


def read_cells(path, wanted):
    """Collect pins and state groups of the wanted cells, leaving out test_cell views."""
    cells = {}
    stack = []
    cell = None
    with open(path) as stream:
        for line in stream:
            line = line.split("/*")[0]
            opening = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
            if opening:
                kind, name = opening.group(1), opening.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2 and name in wanted:
                    cell = cells[name] = {"pins": {}, "ff": None, "latch": None, "gate": None}
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    cell[kind] = {"names": [part.strip() for part in name.split(",")]}
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    cell["pins"][name] = {}
            else:
                attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif len(stack) == 3 and kind in ("ff", "latch"):
                        cell[kind][key] = value
                    elif len(stack) == 3 and kind == "pin":
                        cell["pins"][name][key] = value
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    return cells


def model(name, cell):
    """Write one cell as a module."""
    pins = {pin: values for pin, values in cell["pins"].items() if values.get("direction") in ("input", "output")}
    inputs = [pin for pin, values in pins.items() if values["direction"] == "input"]
    outputs = [pin for pin, values in pins.items() if values["direction"] == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    if cell["gate"]:
        def role(attribute):
            return [pin for pin, values in pins.items() if values.get(attribute)]
        clock, = role("clock_gate_clock_pin")
        enables = role("clock_gate_enable_pin") + role("clock_gate_test_pin")
        out, = role("clock_gate_out_pin")
        if not cell["gate"].startswith("latch_posedge"):
            raise ValueError("cell %s: clock gate %s is not modelled" % (name, cell["gate"]))
        lines += ["  reg enable_latched;",
                  "  always_latch if (!%s) enable_latched <= %s;" % (clock, " | ".join(enables)),
                  "  assign %s = %s & enable_latched;" % (out, clock)]
    for kind in ("ff", "latch"):
        state = cell[kind]
        if not state:
            continue
        true, inverse = state["names"]
        lines += ["  reg %s;" % true, "  wire %s = ~%s;" % (inverse, true)]
        clear = expression(state["clear"], name) if "clear" in state else "1'b0"
        preset = expression(state["preset"], name) if "preset" in state else "1'b0"
        lines += ["  wire clear = %s;" % clear, "  wire preset = %s;" % preset]
        if kind == "ff":
            lines += ["  wire clock = %s;" % expression(state["clocked_on"], name),
                      "  always @(posedge clock or posedge clear or posedge preset)",
                      "    if (clear) %s <= 1'b0;" % true,
                      "    else if (preset) %s <= 1'b1;" % true,
                      "    else %s <= %s;" % (true, expression(state["next_state"], name))]
        else:
            lines += ["  always_latch",
                      "    if (clear) %s <= 1'b0;" % true,
                      "    else if (preset) %s <= 1'b1;" % true,
                      "    else if (%s) %s <= %s;" % (expression(state["enable"], name), true,
                                                   expression(state["data_in"], name))]
    for pin in outputs:
        values = pins[pin]
        if cell["gate"] and "state_function" in values:
            continue
        function = values.get("function") or values.get("state_function")
        if function is None:
            raise ValueError("cell %s: output %s has no function" % (name, pin))
        if "three_state" in values:
            lines.append("  assign %s = (%s) ? 1'bz : %s;" % (pin, expression(values["three_state"], name),
                                                          expression(function, name)))
        else:
            lines.append("  assign %s = %s;" % (pin, expression(function, name)))
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_models.py LIBERTY NETLIST OUTPUT")
    liberty, netlist, output = sys.argv[1:]

    # Find the cells that the netlist instantiates
    with open(netlist) as stream:
        used = set(re.findall(r"^\s*(sg13g2_\w+)\s", stream.read(), re.MULTILINE))
    cells = read_cells(liberty, used)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit("cell_models: not in %s: %s" % (liberty, " ".join(missing)))

    # Write one module per cell
    with open(output, "w") as stream:
        stream.write("// Zero-delay cell models from %s\n\n" % liberty)
        for name in sorted(cells):
            stream.write(model(name, cells[name]))
    print("cell_models: %d cells from %s" % (len(cells), liberty))


if __name__ == "__main__":
    main()
