#!/usr/bin/env python3
"""Registers that an asynchronously asserted reset keeps must not read it.

A reset that is asserted asynchronously may fall inside the setup and hold
window of any register whose D or enable input depends on it. A register
that the reset holds (its reset input is active whenever the reset is
asserted) is cleared at the next edge anyway, and a register whose D and
enable read nothing but the reset (the reset's own sample) only settles an
edge late. Any other register whose D or enable reads the reset may settle
with each bit at its old or its new value, and keeps that value after the
release. This check reads the RTL with Yosys, keeps the registers unmapped
(proc, flatten, opt -fast, opt_dff), and lists every such register.

Prints "CHECK reset_keep PASS|FAIL ..." and exits 1 on a failure, on a
missing net, or when Yosys or its output cannot be read.
"""

import argparse
import json
import os
import subprocess
import sys

# Register cells after proc and opt_dff, with the inputs that load them
# (data and enables) and the inputs that reset them.
REGISTERS = {
    "$dff": (["D"], []),
    "$dffe": (["D", "EN"], []),
    "$sdff": (["D"], ["SRST"]),
    "$sdffe": (["D", "EN"], ["SRST"]),
    "$sdffce": (["D", "EN"], ["SRST"]),
    "$adff": (["D"], ["ARST"]),
    "$adffe": (["D", "EN"], ["ARST"]),
    "$aldff": (["D"], ["ALOAD"]),
    "$aldffe": (["D", "EN"], ["ALOAD"]),
    "$dffsr": (["D"], ["SET", "CLR"]),
    "$dffsre": (["D", "EN"], ["SET", "CLR"]),
    "$dlatch": (["D", "EN"], []),
    "$adlatch": (["D", "EN"], ["ARST"]),
    "$dlatchsr": (["D", "EN"], ["SET", "CLR"]),
}
RESET_POLARITY = {"SRST": "SRST_POLARITY", "ARST": "ARST_POLARITY", "ALOAD": "ALOAD_POLARITY",
                  "SET": "SET_POLARITY", "CLR": "CLR_POLARITY"}
STATE_OUTPUTS = {"Q"}


def fail(message):
    print(f"CHECK reset_keep FAIL {message}")
    sys.exit(1)


def bits(value):
    return [bit for bit in value]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}      # bit -> cell name
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, connection in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in connection:
                        if isinstance(bit, int):
                            self.driver[bit] = name
        self.names = {}       # bit -> net name, shortest public name first
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                old = self.names.get(bit)
                if old is None or (old.startswith("$") and not label.startswith("$")) or \
                        (old.startswith("$") == label.startswith("$") and len(label) < len(old)):
                    self.names[bit] = label
        self.cone_cache = {}

    def is_state(self, cell):
        kind = cell["type"]
        if kind in REGISTERS:
            return True
        if kind.startswith("$mem"):
            return True
        # A kit cell (the clock gate) is opaque: its output is a leaf.
        return not kind.startswith("$")

    def leaves(self, start, stops=()):
        """Bits that the start bits read through combinational cells: module
        inputs, register and memory outputs, constants and the stop bits."""
        seen = set()
        result = set()
        stack = list(start)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if not isinstance(bit, int) or bit in stops:
                result.add(bit)
                continue
            name = self.driver.get(bit)
            if name is None:
                result.add(bit)
                continue
            cell = self.cells[name]
            if self.is_state(cell):
                result.add(bit)
                continue
            directions = cell.get("port_directions", {})
            for port, connection in cell["connections"].items():
                if directions.get(port) == "input":
                    stack.extend(connection)
        return result

    def value(self, bit, assigned, depth=0):
        """Three-valued value of a bit with the assigned bits fixed, others unknown."""
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int) or depth > 200:
            return None
        if bit in assigned:
            return assigned[bit]
        name = self.driver.get(bit)
        if name is None:
            return None
        cell = self.cells[name]
        if self.is_state(cell):
            return None
        kind = cell["type"]
        con = cell["connections"]
        outputs = [b for port, c in con.items() if cell["port_directions"].get(port) == "output" for b in c]
        if len(outputs) != 1:
            return None

        def get(port):
            return [self.value(b, assigned, depth + 1) for b in con.get(port, [])]

        def any_one(values):
            if 1 in values:
                return 1
            return 0 if all(v == 0 for v in values) else None

        def all_one(values):
            if 0 in values:
                return 0
            return 1 if all(v == 1 for v in values) else None

        def invert(value):
            return None if value is None else 1 - value

        if kind in ("$not", "$logic_not"):
            a = get("A")
            return invert(a[0] if kind == "$not" else any_one(a))
        if kind in ("$and", "$logic_and"):
            if kind == "$logic_and":
                return all_one([any_one(get("A")), any_one(get("B"))])
            return all_one(get("A") + get("B"))
        if kind in ("$or", "$logic_or"):
            if kind == "$logic_or":
                return any_one([any_one(get("A")), any_one(get("B"))])
            return any_one(get("A") + get("B"))
        if kind in ("$reduce_or", "$reduce_bool"):
            return any_one(get("A"))
        if kind == "$reduce_and":
            return all_one(get("A"))
        if kind == "$mux":
            select = get("S")[0]
            a, b = get("A"), get("B")
            if select == 0:
                return a[0]
            if select == 1:
                return b[0]
            return a[0] if a[0] == b[0] else None
        if kind in ("$pos", "$buf"):
            return get("A")[0]
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", help="design JSON with top and files")
    parser.add_argument("--top", help="module to elaborate, default the design's top")
    parser.add_argument("--files", nargs="*", help="source files, default the design's")
    parser.add_argument("--reset", required=True, action="append",
                        help="reset net after flattening, active low, asserted asynchronously")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file whose cells the sources instantiate")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    design = {}
    if args.design:
        try:
            with open(args.design) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"design {args.design}: {error}")
    elif not (args.top and args.files):
        fail("give --design, or --top and --files")
    top = args.top or design["top"]
    files = args.files if args.files else design["files"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"no source {path}")
    os.makedirs(args.work, exist_ok=True)
    netlist_json = os.path.join(args.work, f"{top}.json")
    if os.path.exists(netlist_json):
        os.remove(netlist_json)
    for path in args.lib:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
    script = "; ".join([f"read_liberty -lib {path}" for path in args.lib] + [
        "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top " + top + " " + " ".join(files),
        "proc", "flatten", "opt -fast", "opt_dff", "write_json " + netlist_json,
    ])
    log = os.path.join(args.work, "yosys.log")
    with open(log, "w") as handle:
        run = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.isfile(netlist_json):
        fail(f"yosys exit {run.returncode}, see {log}")
    with open(netlist_json) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        fail(f"no module {top} in {netlist_json}")
    net = Netlist(modules[top])

    nets = modules[top]["netnames"]
    status = 0
    summary = []
    for reset in args.reset:
        if reset not in nets or len(nets[reset]["bits"]) != 1 or not isinstance(nets[reset]["bits"][0], int):
            fail(f"no one-bit net {reset} in {top}")
        reset_bit = nets[reset]["bits"][0]
        readers = 0
        held = 0
        sampled = 0
        found = {}
        for name, cell in net.cells.items():
            kind = cell["type"]
            if kind.startswith("$mem"):
                loads = [p for p in cell["connections"] if p.startswith("WR_")]
                resets = []
            elif kind in REGISTERS:
                loads, resets = REGISTERS[kind]
            elif kind.startswith("$") and ("dff" in kind or "latch" in kind):
                fail(f"register cell {name} of unknown type {kind}")
            else:
                continue
            load_bits = [b for port in loads for b in cell["connections"].get(port, [])]
            leaves = net.leaves(load_bits, {reset_bit})
            if reset_bit not in leaves:
                continue
            readers += 1
            # Held: asserting the reset makes one of the register's resets active.
            holds = False
            for port in resets:
                active = int(str(cell["parameters"].get(RESET_POLARITY[port], "1")), 2) & 1
                for bit in cell["connections"][port]:
                    if net.value(bit, {reset_bit: 0}) == active:
                        holds = True
            # Held through its D: a synchronous reset that synthesis left in
            # the data path, with the reset forcing D to constants and the
            # enable on.
            if not holds:
                forced = {reset_bit: 0}
                data = [net.value(b, forced) for b in cell["connections"].get("D", [])]
                enables = []
                if "EN" in cell["connections"]:
                    active = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) & 1
                    enables = [net.value(b, forced) == active for b in cell["connections"]["EN"]]
                holds = bool(data) and None not in data and all(enables) and not kind.startswith("$mem")
            if holds:
                held += 1
                continue
            # The reset's own sample: nothing but the reset and constants.
            if all(leaf == reset_bit or not isinstance(leaf, int) for leaf in leaves):
                sampled += 1
                continue
            outputs = cell["connections"].get("Q", cell["connections"].get("RD_DATA", []))
            labels = sorted({net.names.get(b, str(b)).split("[")[0] for b in outputs}) or [name]
            for label in labels:
                found[label] = found.get(label, 0) + len(outputs) // max(len(labels), 1)
        for label in sorted(found):
            print(f"  {reset}: {label} ({found[label]} bits) reads the reset and is not held by it")
        summary.append(f"{reset} readers {readers} held {held} sampled {sampled} kept {len(found)}")
        if found:
            status = 1
    verdict = "FAIL" if status else "PASS"
    print(f"CHECK reset_keep {verdict} top {top} " + " ; ".join(summary))
    sys.exit(status)


if __name__ == "__main__":
    main()
