# Changed registers and their fan-in cones
"""Compare two synthesized netlists (Yosys JSON) of one design, find every
register, clock gate, macro and output whose inputs compute a different
function of the registers, ports and constants, and write the fan-in cones of
those inputs in the new netlist. The functional ECO copies the cones into the
routed database.

Both netlists are simulated bit-parallel from the same random values at every
register output and input port, so registers are matched by the names that
every build keeps, and net names do not matter. A difference on any pattern
marks a change. Equal inputs on every pattern are not a proof: the sign-off
equivalence check gives that.

Random patterns rarely meet a condition on many bits at once, such as an
address decode and a command, so a patch may also name the registers whose
inputs it changes (--force, a regular expression on instance names). Their
cones are copied whether or not a pattern tells the netlists apart.

Usage: eco_cone.py [--force REGEX] OLD_JSON NEW_JSON OUTPUT_JSON LIBERTY...
"""

import gzip
import hashlib
import json
import re
import sys

BLOCK_BITS = 512
ONE_THRESHOLDS = [128, 26, 5, 230, 251]
PATTERN_BITS = BLOCK_BITS * len(ONE_THRESHOLDS)
MASK = (1 << PATTERN_BITS) - 1
STATE = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
CLOCK_PINS = {"CLK", "clk"}


def read_functions(paths):
    """Map each cell to the Python expression of each output pin."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, cell_match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell_match.end():end]
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            pins = {}
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                chunk = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if direction and direction.group(1) == "output" and function:
                    pins[pin_match.group(1)] = python_expression(function.group(1))
            functions[cell_match.group(1)] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def pattern(key):
    """Random bits for one leaf, a block of them at each probability of a 1,
    so that wide AND and OR conditions are met too."""
    value = 0
    for index, threshold in enumerate(ONE_THRESHOLDS):
        draws = hashlib.shake_256(f"{key}:{index}".encode()).digest(BLOCK_BITS)
        block = 0
        for position, draw in enumerate(draws):
            if draw < threshold:
                block |= 1 << position
        value |= block << (index * BLOCK_BITS)
    return value


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            netlist = json.load(handle)
        tops = [name for name, module in netlist["modules"].items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"eco_cone: {path}: expected one top module, found {tops}")
        module = netlist["modules"][tops[0]]
        self.functions = functions
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                width = len(port["bits"])
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name if width == 1 else f"{name}[{index}]")
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)
        self.values = {}

    def is_state(self, name):
        return bool(STATE.match(self.cells[name]["type"]))

    def sinks(self):
        """Inputs of state cells and outputs of the block, by stable names."""
        found = {}
        for name, cell in self.cells.items():
            if not self.is_state(name):
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "input" and pin not in CLOCK_PINS:
                    for index, bit in enumerate(cell["connections"][pin]):
                        found[(name, pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]")] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                width = len(port["bits"])
                for index, bit in enumerate(port["bits"]):
                    found[("port", name if width == 1 else f"{name}[{index}]")] = bit
        return found

    def reaches(self, bit, targets, memo):
        """Whether the cone of a bit holds an output of one of the targets."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if isinstance(current, str) or current in memo:
                stack.pop()
                continue
            source = self.driver[current]
            if source[0] == "port":
                memo[current] = False
                stack.pop()
                continue
            _, name, pin = source
            if self.is_state(name):
                memo[current] = name in targets
                stack.pop()
                continue
            inputs = [self.cells[name]["connections"][input_pin][0]
                      for input_pin, direction in self.cells[name]["port_directions"].items()
                      if direction == "input"]
            missing = [input_bit for input_bit in inputs if not isinstance(input_bit, str) and input_bit not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = any(memo.get(input_bit, False) for input_bit in inputs)
            stack.pop()
        return memo.get(bit, False)

    def value(self, bit):
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"eco_cone: net bit {current} has no driver")
            if source[0] == "port":
                self.values[current] = pattern("port:" + source[1])
                stack.pop()
                continue
            _, name, pin = source
            cell = self.cells[name]
            if self.is_state(name):
                self.values[current] = pattern(f"state:{name}:{pin}")
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin, direction in cell["port_directions"].items():
                if direction != "input":
                    continue
                input_bit = cell["connections"][input_pin][0]
                if isinstance(input_bit, str):
                    inputs[input_pin] = MASK if input_bit == "1" else 0
                elif input_bit in self.values:
                    inputs[input_pin] = self.values[input_bit]
                else:
                    missing.append(input_bit)
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get(cell["type"], {}).get(pin)
            if expression is None:
                sys.exit(f"eco_cone: no function for {cell['type']} pin {pin}")
            self.values[current] = eval(expression, {}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[bit]

    def cone(self, bits):
        """Cells between the given bits and state outputs, ports or constants."""
        cells = {}
        leaves = {}
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if isinstance(bit, str):
                leaves[bit] = {"kind": "constant", "value": bit}
                continue
            source = self.driver[bit]
            if source[0] == "port":
                leaves[bit] = {"kind": "port", "port": source[1]}
                continue
            _, name, pin = source
            if self.is_state(name):
                leaves[bit] = {"kind": "register", "instance": name, "pin": pin}
                continue
            if name in cells:
                continue
            cell = self.cells[name]
            cells[name] = cell
            for input_pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][input_pin])
        return cells, leaves


def main():
    arguments = sys.argv[1:]
    forced = None
    if arguments[:1] == ["--force"]:
        forced = re.compile(arguments[1])
        arguments = arguments[2:]
    old_path, new_path, output_path, liberty = arguments[0], arguments[1], arguments[2], arguments[3:]
    functions = read_functions(liberty)
    print(f"[eco] functions of {len(functions)} cells read")
    old = Netlist(old_path, functions)
    new = Netlist(new_path, functions)

    # Compare every sink by name
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    # A sink is changed when it is new, when its cone reads a new register, or
    # when it differs on a pattern
    new_registers = {key[0] for key in new_sinks if key[0] != "port" and key[0] not in old.cells}
    memo = {}
    changed = {}
    changed_bits = []
    for key, bit in sorted(new_sinks.items(), key=str):
        if key not in old_sinks:
            reason = "new"
        elif new.reaches(bit, new_registers, memo):
            reason = "reads a new register"
        elif new.value(bit) != old.value(old_sinks[key]):
            reason = "changed"
        elif forced and key[0] != "port" and forced.fullmatch(key[0]):
            reason = "named by the patch"
        else:
            continue
        changed.setdefault(key[0], []).append(f"{key[1]} {reason}")
        changed_bits.append(bit)
    removed = sorted({key[0] for key in old_sinks if key not in new_sinks})
    print(f"[eco] {len(new_sinks)} sinks compared on {PATTERN_BITS} patterns: "
          f"{len(changed)} instances changed or new, {len(removed)} removed")
    for name in sorted(changed):
        print(f"[eco] {name}: {', '.join(changed[name][:4])}{' ...' if len(changed[name]) > 4 else ''}")
    if forced and not any(forced.fullmatch(name) for name in changed):
        sys.exit(f"eco_cone: --force {forced.pattern} names no register")
    if "port" in changed:
        sys.exit("eco_cone: an output port changed function; the ECO handles registers only")
    if removed:
        sys.exit(f"eco_cone: registers removed, which the ECO does not handle: {removed[:10]}")
    for name in changed:
        if not new.cells[name]["type"].startswith(("DFF", "ASYNC_DFF")):
            sys.exit(f"eco_cone: {name} is a {new.cells[name]['type']}; the ECO handles flops only")

    # Cones of the changed inputs in the new netlist
    cells, leaves = new.cone(changed_bits)
    net_names = {}
    for name, net in new.netnames.items():
        for bit in net["bits"]:
            if not isinstance(bit, str) and (bit not in net_names or net_names[bit].startswith("$")):
                net_names[bit] = name
    output = {
        "registers": {name: {"type": new.cells[name]["type"],
                             "status": "new" if name not in old.cells else "changed",
                             "changed_pins": [entry.split()[0] for entry in changed[name]],
                             "clock": net_names.get(new.cells[name]["connections"]["CLK"][0], ""),
                             "pins": {pin: bits[0] for pin, bits in new.cells[name]["connections"].items()}}
                      for name in sorted(changed)},
        "cells": [{"name": name, "type": cell["type"],
                   "pins": {pin: bits[0] for pin, bits in cell["connections"].items()}}
                  for name, cell in sorted(cells.items())],
        "leaves": {str(bit): leaf for bit, leaf in sorted(leaves.items(), key=lambda item: str(item[0]))},
    }
    with open(output_path, "w") as handle:
        json.dump(output, handle, indent=1)
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    print(f"[eco] cones of {len(cells)} cells, leaves {kinds} ({output_path})")


if __name__ == "__main__":
    main()
