#!/usr/bin/env python3
# Lockstep comparison module for one bound unit

import argparse
import json
import re
import sys
from pathlib import Path

PREFIX = "r14_"
PRINT_LIMIT = 20
LISTED_LIMIT = 40


def read_allow_list(path):
    # Read "missing|width <module>.<register> <reason>" and "differ <pattern> <reason>" lines
    allowed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 2)
        if len(words) < 3 or words[0] not in ("missing", "width", "differ"):
            sys.exit(f"generate: {path}:{number}: expected 'missing|width <module>.<register> <reason>' "
                     f"or 'differ <pattern> <reason>'")
        allowed[(words[0], words[1])] = words[2]
    return allowed


def differ_reason(name, allowed):
    # Reason of the first differ pattern that matches the register's path, at any depth; only * is special
    for (kind, pattern), reason in allowed.items():
        if kind != "differ":
            continue
        expression = re.escape(pattern).replace(r"\*", ".*")
        if re.fullmatch(expression, name) or re.fullmatch(r".*\." + expression, name):
            return reason
    return None


def header_parameters(source, module):
    # Parameter declarations in the module header, as written
    text = re.sub(r"//[^\n]*", "", Path(source).read_text())
    match = re.search(rf"\bmodule\s+{module}\b([^;]*?)#\s*\(", text)
    if not match or "(" in match.group(1):
        return []
    depth = 1
    position = match.end()
    while depth and position < len(text):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    items = []
    depth = 0
    current = ""
    for character in text[match.end():position - 1]:
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    items.append(current)
    declarations = []
    for item in items:
        item = " ".join(item.split())
        name = re.search(r"(\w+)\s*=", item)
        if item and name:
            declarations.append((name.group(1), item if item.startswith("parameter") else f"parameter {item}"))
    return declarations


def reason_for_new(register, old_instances):
    # Class a register that release 1.4 does not have
    if register["path"] not in old_instances:
        return "new instance"
    if register.get("enables"):
        return "new enable register, drives " + ", ".join(register["enables"])
    return "new register"


def match_registers(new, old, allowed):
    # Pair the registers by hierarchical name and class the rest
    def key(register):
        return f"{register['path']}.{register['name']}".lstrip(".")

    new_by_name = {key(r): r for r in new["registers"]}
    old_by_name = {key(r): r for r in old["registers"]}
    compared, only_new, only_old, differing, errors = [], [], [], [], []
    for name, register in new_by_name.items():
        previous = old_by_name.get(name)
        if previous is None:
            only_new.append((name, register, reason_for_new(register, set(old["instances"]))))
        elif previous["width"] != register["width"]:
            local = f"{register['module']}.{register['name']}"
            reason = allowed.get(("width", local))
            entry = f"{name}: width {previous['width']} in release 1.4, {register['width']} in release 2.0"
            if reason:
                only_old.append((name, previous, f"width changed, allowed: {reason}"))
            else:
                errors.append(entry + " (not in the allow list)")
        elif differ_reason(name, allowed):
            differing.append((name, register, f"may differ while idle, allowed: {differ_reason(name, allowed)}"))
        else:
            compared.append((name, register, previous))
    for name, register in old_by_name.items():
        if name in new_by_name:
            continue
        local = f"{register['module']}.{register['name']}"
        reason = allowed.get(("missing", local))
        if reason:
            only_old.append((name, register, f"allowed: {reason}"))
        else:
            only_old.append((name, register, "not in release 2.0"))
            errors.append(f"{name}: in release 1.4 only, and not in the allow list")
    return compared, only_new, only_old, differing, errors


def common_mask(register, previous):
    # Flip-flop bits of a partly registered variable, in both releases
    if register["mask"] is None and previous["mask"] is None:
        return None
    full = "1" * register["width"]
    return "".join("1" if a == b == "1" else "0"
                   for a, b in zip(register["mask"] or full, previous["mask"] or full))


def clock_of(register):
    return register["clock"] + (f" gated by {register['gate']}" if register["gate"] else "")


def sample_clocks(inputs):
    # Sample on the core clock, or on every clock of a unit that has no core clock
    names = [name for name, _ in inputs]
    for preferred in ("core_clk", "clk"):
        if preferred in names:
            return [preferred]
    return [name for name in names if name.endswith("clk")]


TEMPLATE = """\
// Lockstep comparison of {module} with release 1.4

`timescale 1ns/1ps

module lockstep_{module}{header} ();

    // Release 1.4 on the same inputs
    {prefix}{module}{overrides} u_r14 (
{connections}
    );

    localparam int REGISTERS = {registers};
    localparam int MACROS = {macros};
    localparam int BITS = {bits};

    // Flattened values of both releases
{scratch}

    longint    cycles = 0;
    longint    differences = 0;
    int        differing = 0;
    int        width_errors = 0;
    int        listed = 0;
    bit        released = 1'b0;
    string     names [REGISTERS + MACROS];
    int        counts [REGISTERS + MACROS];
    realtime   first_time [REGISTERS + MACROS];
    bit        first_in_reset [REGISTERS + MACROS];
    bit        shown [REGISTERS + MACROS];

    task automatic differ(input int index, input string now_value, input string old_value);
        if (counts[index] == 0) begin
            differing++;
            first_time[index] = $realtime;
            first_in_reset[index] = !released;
        end
        counts[index]++;
        differences++;
        if (differences <= {print_limit})
            $display("lockstep: difference at %0.3f ns in %s: release 2.0 %s, release 1.4 %s",
                     $realtime, names[index], now_value, old_value);
    endtask

    task automatic check_width(input int index, input int now_bits, input int old_bits);
        if (now_bits != old_bits) begin
            $display("lockstep: %s is %0d bits in release 2.0 and %0d in release 1.4", names[index], now_bits,
                     old_bits);
            width_errors++;
        end
    endtask

    // Names and widths
    initial begin
{names}
{widths}
    end

    // Compare after every falling edge
    always @({events}) begin
        cycles++;
        {release}
{compare}
    end

    // Summary, differing registers in the order of their first difference
    final begin
        $display("lockstep: %m: %0d registers (%0d bits) and %0d macros over %0d cycles, %0d differences in %0d",
                 REGISTERS, BITS, MACROS, cycles, differences, differing);
        while (listed < {listed_limit} && listed < differing) begin
            int earliest;
            earliest = -1;
            foreach (counts[index])
                if (counts[index] != 0 && !shown[index] && (earliest < 0 || first_time[index] < first_time[earliest]))
                    earliest = index;
            shown[earliest] = 1'b1;
            if (first_in_reset[earliest])
                $display("lockstep:   %s differs in %0d cycles, first at %0.3f ns while {reset} was low from time zero",
                         names[earliest], counts[earliest], first_time[earliest]);
            else
                $display("lockstep:   %s differs in %0d cycles, first at %0.3f ns", names[earliest], counts[earliest],
                         first_time[earliest]);
            listed++;
        end
        if (differences == 0 && width_errors == 0 && cycles > 0 && REGISTERS > 0)
            $display("LOCKSTEP PASS {module} %m registers=%0d cycles=%0d differences=0", REGISTERS, cycles);
        else
            $display("LOCKSTEP FAIL {module} %m registers=%0d cycles=%0d differences=%0d", REGISTERS, cycles,
                     differences);
    end

endmodule

bind {module} lockstep_{module}{bind_overrides} u_lockstep ();
"""

ACCESS = """\
        if ({now}.A_MEN || {then}.A_MEN) begin
            if ({now}.A_MEN != {then}.A_MEN || {now}.A_WEN != {then}.A_WEN || {now}.A_ADDR != {then}.A_ADDR
                || ({now}.A_WEN && ({now}.A_BM != {then}.A_BM
                                    || ({now}.A_DIN & {now}.A_BM) != ({then}.A_DIN & {then}.A_BM))))
                differ({index},
                       $sformatf("men %h we %h addr %h din %h mask %h",
                                 {now}.A_MEN, {now}.A_WEN, {now}.A_ADDR, {now}.A_DIN, {now}.A_BM),
                       $sformatf("men %h we %h addr %h din %h mask %h",
                                 {then}.A_MEN, {then}.A_WEN, {then}.A_ADDR, {then}.A_DIN, {then}.A_BM));
        end"""


def generate(module, new, old, allowed, parameters):
    # Write the comparison module for one unit and class its registers
    compared, only_new, only_old, differing, errors = match_registers(new, old, allowed)
    new_inputs = {name for name, _ in new["inputs"]}
    old_inputs = [name for name, _ in old["inputs"]]
    clocks = sample_clocks(new["inputs"])
    if not clocks:
        errors.append(f"{module} has no clock input to sample on")
    resets = [name for name, _ in new["inputs"] if name.endswith("rst_n")]
    reset = next((name for name in ("rst_n", "core_rst_n") if name in resets), resets[0] if resets else None)
    macros = [path for path in new["macros"] if path in old["macros"]]
    for path in sorted(set(new["macros"]) ^ set(old["macros"])):
        errors.append(f"macro {path} is in one release only")
    new_parameters = [name for name, _ in parameters[0]]
    old_parameters = {name for name, _ in parameters[1]}
    shared = [name for name in new_parameters if name in old_parameters]

    # Release 2.0 is reached upwards by its module name, release 1.4 down through the copy
    scratch, widths, compare = [], [], []
    for index, (name, register, previous) in enumerate(compared):
        scratch.append(f"    logic [$bits({module}.{name})-1:0] new_{index};")
        scratch.append(f"    logic [$bits(u_r14.{name})-1:0] old_{index};")
        widths.append(f"        check_width({index}, $bits(new_{index}), $bits(old_{index}));")
        compare.append(f"        new_{index} = {{>>{{{module}.{name}}}}};")
        compare.append(f"        old_{index} = {{>>{{u_r14.{name}}}}};")
        mask = common_mask(register, previous)
        if mask:
            # Compare only the bits that are flip-flops in both releases
            widths.append(f"        check_width({index}, $bits(old_{index}), {len(mask)});")
            test = f"(new_{index} ^ old_{index}) & {len(mask)}'b{mask}"
        else:
            test = f"new_{index} != old_{index}"
        compare.append(f"        if ({test}) differ({index}, $sformatf(\"'h%h\", new_{index}), "
                       f"$sformatf(\"'h%h\", old_{index}));")
    for offset, path in enumerate(macros):
        compare.append(ACCESS.format(now=f"{module}.{path}", then=f"u_r14.{path}", index=len(compared) + offset))
    names = [name for name, _, _ in compared] + [f"{path} access" for path in macros]

    connections = [f"        .{name}({module}.{name})" if name in new_inputs else f"        .{name}('0)"
                   for name in old_inputs]
    header = ",\n".join(f"    {text}" for _, text in parameters[0])
    text = TEMPLATE.format(
        module=module, prefix=PREFIX,
        header=f" #(\n{header}\n)" if header else "",
        overrides=f" #({', '.join(f'.{name}({name})' for name in shared)})" if shared else "",
        bind_overrides=f" #({', '.join(f'.{name}({name})' for name in new_parameters)})" if new_parameters else "",
        connections=",\n".join(connections),
        registers=len(compared), macros=len(macros), bits=sum(r["width"] for _, r, _ in compared),
        scratch="\n".join(scratch),
        names="\n".join(f"        names[{index}] = \"{name}\";" for index, name in enumerate(names)),
        widths="\n".join(widths),
        events=" or ".join(f"negedge {module}.{clock}" for clock in clocks) or "negedge 1'b0",
        release=f"if ({module}.{reset}) released = 1'b1;" if reset else "released = 1'b1;",
        compare="\n".join(compare),
        print_limit=PRINT_LIMIT, listed_limit=LISTED_LIMIT, reset=reset or "reset")

    summary = {
        "module": module,
        "compared": len(compared),
        "compared_bits": sum(r["width"] for _, r, _ in compared),
        "macros": len(macros),
        "clocks": clocks,
        "gated_new": sum(r["width"] for r in new["registers"] if r["gate"]),
        "gated_old": sum(r["width"] for r in old["registers"] if r["gate"]),
        "only_new": [(name, register["width"], clock_of(register), reason) for name, register, reason in only_new],
        "only_old": [(name, register["width"], clock_of(register), reason) for name, register, reason in only_old],
        "differ": [(name, register["width"], clock_of(register), reason) for name, register, reason in differing],
        "inputs_only_old": [name for name in old_inputs if name not in new_inputs],
        "inputs_only_new": sorted(new_inputs - set(old_inputs)),
        "errors": errors + new["failures"] + old["failures"],
    }
    return text, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--new", required=True, help="register list of release 2.0")
    parser.add_argument("--old", required=True, help="register list of release 1.4")
    parser.add_argument("--new-source", required=True)
    parser.add_argument("--old-source", required=True)
    parser.add_argument("--allow", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new = json.loads(Path(args.new).read_text())
    old = json.loads(Path(args.old).read_text())
    parameters = (header_parameters(args.new_source, args.module), header_parameters(args.old_source, args.module))
    text, summary = generate(args.module, new, old, read_allow_list(args.allow), parameters)
    Path(args.out).write_text(text)
    Path(args.out).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"generate: {args.module}: {summary['compared']} registers compared, {len(summary['only_new'])} in release "
          f"2.0 only, {len(summary['only_old'])} in release 1.4 only, {len(summary['errors'])} errors")
    for error in summary["errors"]:
        print(f"generate: {error}")
    return 1 if summary["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
