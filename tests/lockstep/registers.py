#!/usr/bin/env python3
# Register list of an RTL tree

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
PASS_CELLS = {"$buf": ("\\A", "\\Y"), "$pos": ("\\A", "\\Y")}
CLOCK_CELLS = {"sg13g2_slgcp_1": "CLK", "sg13g2_IOPadIn": "pad"}
MACRO_PREFIX = "RM_IHPSG13_"


def kit_libraries():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/RM_IHPSG13_1P_{shape}_c2_bm_bist_typ_1p20V_25C.lib"
                  for shape in ("512x16", "512x32", "512x64")]
    for library in libraries:
        if not library.is_file():
            sys.exit(f"registers: kit library {library} is missing")
    return libraries


def elaborate(files, top, rtlil, log):
    # Read the kit cells and macros as black boxes, then keep one module per instance
    reads = " ".join(f"read_liberty -lib {library};" for library in kit_libraries())
    script = (f"{reads} read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy "
              f"--top {top} {' '.join(str(path) for path in files)}; hierarchy -top {top}; write_rtlil {rtlil}")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        sys.exit("registers: yosys failed on %s\n%s" % (top, "\n".join(tail)))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.attributes = set()
        self.wires = {}
        self.ports = {}
        self.memories = {}
        self.cells = []
        self.connections = []


def parse_rtlil(text):
    # Read modules, wires, memories, cells and connections; processes are already gone after read_slang
    modules = {}
    module = None
    cell = None
    pending = set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "attribute":
            pending.add(words[1])
            continue
        if words[0] == "module":
            module = Module(unescape(words[1]))
            module.attributes = pending
            modules[module.name] = module
        elif words[0] == "wire" and cell is None:
            width, offset, direction = 1, 0, None
            for index, word in enumerate(words[1:-1], 1):
                if word == "width":
                    width = int(words[index + 1])
                elif word == "offset":
                    offset = int(words[index + 1])
                elif word in ("input", "output", "inout"):
                    direction = word
            module.wires[words[-1]] = (width, offset)
            if direction:
                module.ports[words[-1]] = direction
        elif words[0] == "memory":
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            size = int(words[words.index("size") + 1]) if "size" in words else 1
            module.memories[words[-1]] = (width, size)
        elif words[0] == "cell":
            cell = {"type": words[1], "name": words[2], "parameters": {}, "connections": {}}
        elif words[0] == "parameter" and cell is not None:
            cell["parameters"][words[1]] = " ".join(words[2:])
        elif words[0] == "connect" and cell is not None:
            cell["connections"][words[1]] = " ".join(words[2:])
        elif words[0] == "connect":
            left, right = split_pair(" ".join(words[1:]))
            module.connections.append((left, right))
        elif words[0] in ("process", "switch"):
            raise ValueError("process left in RTLIL")
        elif words[0] == "end":
            if cell is not None:
                module.cells.append(cell)
                cell = None
            else:
                module = None
        pending = set()
    return modules


def tokens(spec):
    return re.findall(r"\{|\}|\[[0-9:]+\]|[^\s{}\[]\S*", spec)


def split_pair(spec):
    # Split "A B" into its two sigspecs
    items = []
    depth = 0
    for token in tokens(spec):
        if depth == 0 and (token.startswith("[") and items):
            items[-1].append(token)
            continue
        if depth == 0:
            items.append([])
        items[-1].append(token)
        depth += (token == "{") - (token == "}")
    if len(items) != 2:
        raise ValueError(f"cannot split connection {spec!r}")
    return " ".join(items[0]), " ".join(items[1])


def bits(module, spec):
    # Bits of a sigspec, least significant first, as (wire, index) or (None, constant)
    chunks = []
    stack = [chunks]
    for token in tokens(spec):
        if token == "{":
            stack.append([])
        elif token == "}":
            inner = stack.pop()
            stack[-1].append(("concat", inner))
        elif token.startswith("["):
            kind, name, _ = stack[-1][-1]
            width, offset = module.wires[name]
            if ":" in token:
                high, low = (int(value) for value in token[1:-1].split(":"))
            else:
                high = low = int(token[1:-1])
            stack[-1][-1] = (kind, name, list(range(low - offset, high - offset + 1)))
        elif re.match(r"^-?\d+$", token):
            stack[-1].append(("const", format(int(token) & 0xFFFFFFFF, "032b"), None))
        elif re.match(r"^\d+'", token):
            size, value = token.split("'")
            stack[-1].append(("const", value[-int(size):] if int(size) else "", None))
        else:
            width, _ = module.wires[token]
            stack[-1].append(("wire", token, list(range(width))))

    def flatten(items):
        result = []
        for item in reversed(items):
            if item[0] == "concat":
                result.extend(flatten(item[1]))
            elif item[0] == "const":
                result.extend((None, character) for character in reversed(item[1]))
            else:
                result.extend((item[1], index) for index in item[2])
        return result

    return flatten(chunks)


class Design:
    def __init__(self, rtlil, top):
        self.modules = parse_rtlil(Path(rtlil).read_text())
        self.top = top
        if top not in self.modules:
            sys.exit(f"registers: top {top} not in {rtlil}")
        self.paths = {}
        self.parents = {}
        self.walk(top, "")
        self.drivers = {path: self.driver_map(path) for path in self.paths}
        self.readers = {}

    def walk(self, name, path):
        # Name every instance of a project module by its path from the top
        self.paths[path] = name
        for cell in self.modules[name].cells:
            child = unescape(cell["type"])
            if not cell["type"].startswith("$") and child in self.modules and not self.blackbox(child):
                child_path = f"{path}.{unescape(cell['name'])}" if path else unescape(cell["name"])
                self.parents[child_path] = (path, cell)
                self.walk(child, child_path)

    def blackbox(self, name):
        module = self.modules.get(name)
        return module is None or "\\blackbox" in module.attributes or "\\whitebox" in module.attributes

    def driver_map(self, path):
        # Map each bit to the net or child output that drives it
        module = self.modules[self.paths[path]]
        drivers = {}
        for left, right in module.connections:
            for target, source in zip(bits(module, left), bits(module, right)):
                drivers[target] = ("net", source)
        for cell in module.cells:
            kind = cell["type"]
            if kind in PASS_CELLS:
                source, target = PASS_CELLS[kind]
                for out, into in zip(bits(module, cell["connections"][target]),
                                     bits(module, cell["connections"][source])):
                    drivers[out] = ("net", into)
            elif not kind.startswith("$"):
                child = self.modules.get(unescape(kind))
                if child is None:
                    continue
                for port, spec in cell["connections"].items():
                    if child.ports.get(port) == "output":
                        for index, bit in enumerate(bits(module, spec)):
                            drivers[bit] = ("cell", cell, port, index)
        return drivers

    def trace_clock(self, path, bit):
        # Follow a clock bit to a top port, noting the clock gates on the way
        gates = []
        for _ in range(200):
            module = self.modules[self.paths[path]]
            wire, index = bit
            if wire is None:
                return "constant", gates
            driver = self.drivers[path].get(bit)
            if driver is None and module.ports.get(wire) == "input":
                if path == "":
                    return unescape(wire), gates
                parent, cell = self.parents[path]
                bit = bits(self.modules[self.paths[parent]], cell["connections"][wire])[index]
                path = parent
                continue
            if driver is None:
                return f"{path}.{unescape(wire)}".lstrip("."), gates
            if driver[0] == "net":
                bit = driver[1]
                continue
            _, cell, port, index = driver
            kind = unescape(cell["type"])
            child_path = f"{path}.{unescape(cell['name'])}".lstrip(".")
            if self.blackbox(kind):
                if kind not in CLOCK_CELLS:
                    return f"{child_path}.{unescape(port)}", gates
                if kind == "sg13g2_slgcp_1":
                    gates.append(path)
                bit = bits(module, cell["connections"]["\\" + CLOCK_CELLS[kind]])[0]
                continue
            path = child_path
            bit = (port, index)
        return "unresolved", gates

    def gates_driven(self, path, start):
        # Clock gates whose enable the given bits reach through logic in the same module
        module = self.modules[self.paths[path]]
        readers = self.readers.get(path)
        if readers is None:
            readers = {}
            for left, right in module.connections:
                for target, source in zip(bits(module, left), bits(module, right)):
                    readers.setdefault(source, []).append(("net", target))
            for cell in module.cells:
                if cell["type"] in FLIP_FLOPS:
                    continue
                outputs = [spec for port, spec in cell["connections"].items() if port in ("\\Y", "\\DATA")]
                for port, spec in cell["connections"].items():
                    if port in ("\\Y", "\\DATA"):
                        continue
                    for bit in bits(module, spec):
                        readers.setdefault(bit, []).append(("cell", cell, port, outputs))
            self.readers[path] = readers
        found = set()
        seen = set(start)
        frontier = list(start)
        for _ in range(12):
            following = []
            for bit in frontier:
                for reader in readers.get(bit, []):
                    if reader[0] == "net":
                        targets = [reader[1]]
                    else:
                        _, cell, port, outputs = reader
                        if unescape(cell["type"]).startswith("prx_clock_gate") and port == "\\enable":
                            found.add(f"{path}.{unescape(cell['name'])}".lstrip("."))
                            continue
                        if not cell["type"].startswith("$"):
                            continue
                        targets = [bit for spec in outputs for bit in bits(module, spec)]
                    for target in targets:
                        if target not in seen and target[0] is not None:
                            seen.add(target)
                            following.append(target)
            frontier = following
        return sorted(found)

    def registers(self):
        # Group flip-flop bits by the variable that they drive, then add the register arrays
        found = []
        failures = []
        for path, name in sorted(self.paths.items()):
            module = self.modules[name]
            grouped = {}
            for cell in module.cells:
                if cell["type"] in LATCHES:
                    failures.append(f"{path}: latch {cell['name']} in RTL")
                if cell["type"] not in FLIP_FLOPS:
                    continue
                clock = bits(module, cell["connections"]["\\CLK"])[0]
                for wire, index in bits(module, cell["connections"]["\\Q"]):
                    if wire is None:
                        continue
                    grouped.setdefault(wire, {"bits": set(), "clock": clock})["bits"].add(index)
            memories = {}
            for cell in module.cells:
                if cell["type"] in ("$memwr", "$memwr_v2"):
                    memory = "\\" + cell["parameters"]["\\MEMID"].strip('"').replace("\\\\", "")
                    memories[memory] = bits(module, cell["connections"]["\\CLK"])[0]
            for wire, entry in sorted(grouped.items()):
                width = module.wires[wire][0]
                root, gates = self.trace_clock(path, entry["clock"])
                found.append({"path": path, "module": name.split("$")[0], "name": unescape(wire), "kind": "flop",
                              "width": width,
                              "mask": None if len(entry["bits"]) == width
                              else "".join("1" if i in entry["bits"] else "0" for i in reversed(range(width))),
                              "clock": root, "gate": gates[0] if gates else None,
                              "enables": self.gates_driven(path, [(wire, i) for i in sorted(entry["bits"])]),
                              "named": wire.startswith("\\")})
            for memory, clock in sorted(memories.items()):
                width, size = module.memories[memory]
                root, gates = self.trace_clock(path, clock)
                found.append({"path": path, "module": name.split("$")[0], "name": unescape(memory), "kind": "array",
                              "width": width * size,
                              "mask": None, "clock": root, "gate": gates[0] if gates else None, "enables": [],
                              "named": memory.startswith("\\")})
        return found, failures

    def macros(self):
        # List the SRAM macro instances
        found = []
        for path, name in sorted(self.paths.items()):
            for cell in self.modules[name].cells:
                if unescape(cell["type"]).startswith(MACRO_PREFIX):
                    found.append(f"{path}.{unescape(cell['name'])}".lstrip("."))
        return found

    def inputs(self):
        module = self.modules[self.top]
        return [[unescape(wire), module.wires[wire][0]] for wire, direction in module.ports.items()
                if direction == "input"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="register list (JSON)")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    rtlil = out.with_suffix(".il")
    elaborate(args.files, args.top, rtlil, out.with_suffix(".yosys.log"))
    design = Design(rtlil, args.top)
    registers, failures = design.registers()
    for register in registers:
        if not register["named"]:
            failures.append(f"{register['path']}: unnamed register {register['name']}")
    listing = {"top": args.top, "inputs": design.inputs(), "instances": sorted(design.paths),
               "registers": registers, "macros": design.macros(), "failures": failures}
    out.write_text(json.dumps(listing, indent=1) + "\n")
    flops = sum(r["mask"].count("1") if r["mask"] else r["width"] for r in registers if r["kind"] == "flop")
    print(f"registers: {args.top}: {len(registers)} registers, {flops} flip-flops, "
          f"{len(design.macros())} macros, {len(failures)} problems")
    for failure in failures:
        print(f"registers: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
