#!/usr/bin/env python3
"""Core clock insertion check of prx_chip"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = Path("build/own/clock_insertion")
SCRIPT = Path("scripts/check_clock_insertion.tcl")
SDC = Path("constraints/prx_chip_func.sdc")
LIMIT_NS = 3.5
GOOD_CASE = Path("tests/cases/own_clock_tree.v")
BAD_CASE = Path("tests/cases/own_clock_tree_delayed.v")
CASE_SDC = Path("tests/cases/own_clock_tree.sdc")

HELP = f"""\
Reads the database with the slow-corner Liberty (slow_1p08V_125C, cells, pads
and SRAMs) and the functional SDC with propagated clocks, and measures the
rising core_clk arrival at every register clock pin and SRAM A_CLK pin of
core_clk from the pad pin of pad_core_clk. The check fails if the latest
arrival exceeds {LIMIT_NS} ns, or if a SRAM or register of core_clk is not
reached by the clock. A register that no clock reaches fails too, unless it
is a spare flop (an instance named spare_c...) whose clock pin is on the net
of a tie cell; those are counted and printed apart.

Parasitics come from --spef when it is given, or from parasitics/slow*.spef
in the sign-off run's folder when that run left one, else they are estimated
from placement with the flow's slow-corner layer RC.
"""


class CannotRun(Exception):
    pass


def say(message):
    print(f"check_clock_insertion: {message}", flush=True)


def measure(database, netlist, sdc, parasitics, spef, folder, timeout):
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            raise CannotRun(f"{name} is not set")
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, INSERTION_DB=str(database or ""), INSERTION_NETLIST=str(netlist or ""),
                       INSERTION_SDC=str(sdc), INSERTION_PARASITICS=parasitics, INSERTION_SPEF=str(spef or ""),
                       THREADS=os.environ.get("OWN_THREADS", "2"))
    log = folder / "insertion.log"
    say(f"timing {database or netlist} with {parasitics} parasitics, log in {log}")
    begin = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", environment["THREADS"], str(ROOT / SCRIPT)],
                                    cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"openroad timed out after {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, flags=re.M):
        tail = "\n    ".join(text.strip().splitlines()[-5:])
        raise CannotRun(f"openroad failed (exit {result.returncode}), see {log}:\n    {tail}")
    say(f"timed in {time.time() - begin:.1f} s")

    found = {"worst": [], "unclocked": [], "unreached": [], "noclock": []}
    for line in text.splitlines():
        if not line.startswith("INSERTION "):
            continue
        words = line.split()[1:]
        kind = words[0] if words else ""
        if kind in ("worst", "unclocked", "unreached", "noclock"):
            found[kind].append(words[1:])
        elif kind == "registers" and len(words) == 4:
            found["all_registers"], found["no_clock"] = int(words[1]), int(words[3])
        elif kind in ("latest", "earliest", "origin") and len(words) == 3:
            found[kind] = (words[1], words[2]) if kind == "origin" else (float(words[1]), words[2])
        elif kind == "sinks" and len(words) == 5:
            found["registers"], found["macros"] = int(words[2]), int(words[4])
        elif kind == "spares" and len(words) == 2:
            found["spares"] = int(words[1])
        elif kind == "measured" and len(words) == 2:
            found["measured"] = int(words[1])
        elif kind == "parasitics":
            found["parasitics"] = " ".join(words[1:])
        else:
            raise CannotRun(f"unparsed line in {log}: {line}")
    for key in ("parasitics", "registers", "macros", "all_registers", "spares", "origin", "measured", "latest", "earliest"):
        if key not in found:
            raise CannotRun(f"{log} has no {key} line")
    return found


def judge(found, limit, expect_macros):
    say(f"parasitics: {found['parasitics']}")
    say(f"sinks: {found['registers']} register clock pins and {found['macros']} SRAM clock pins of core_clk, "
        f"measured from {found['origin'][0]}")
    for value, pin in found["worst"][:5]:
        say(f"  {float(value):7.3f} ns  {pin}")
    if found["spares"]:
        say(f"{found['spares']} spare flops with their clock pins tied are not clock sinks")
    problems = []
    if found["unclocked"]:
        problems.append(f"{len(found['unclocked'])} SRAM clock pins are not on core_clk, the first {found['unclocked'][0][0]}")
    if found["no_clock"]:
        problems.append(f"{found['no_clock']} of {found['all_registers']} register clock pins are on no clock, "
                        f"the first {found['noclock'][0][0]}")
    if found["unreached"]:
        problems.append(f"{len(found['unreached'])} clock pins have no arrival, the first {found['unreached'][0][0]}")
    if found["macros"] != expect_macros:
        problems.append(f"{found['macros']} SRAM clock pins are on core_clk, not {expect_macros}")
    latest, pin = found["latest"]
    earliest, _ = found["earliest"]
    say(f"insertion from {earliest:.3f} ns to {latest:.3f} ns against at most {limit:.3f} ns")
    if latest > limit:
        problems.append(f"the latest arrival, {latest:.3f} ns at {pin}, exceeds {limit:.3f} ns")
    for problem in problems:
        say(f"FAIL: {problem}")
    if not problems:
        say(f"PASS: every core_clk register and SRAM clock pin is reached within {latest:.3f} ns")
    return problems


def self_test(timeout, limit):
    outcomes = []
    for case, passes in ((GOOD_CASE, True), (BAD_CASE, False)):
        say(f"self-test: {case} must {'pass' if passes else 'fail'}")
        found = measure(None, ROOT / case, ROOT / CASE_SDC, "none", None, ROOT / BUILD / f"self_test_{case.stem}", timeout)
        problems = judge(found, limit, 1)
        outcomes.append(not problems if passes else len(problems) == 1 and "exceeds" in problems[0])

    # Write the good tree with one flop whose clock pin is tied low, named as a spare and then not
    text = (ROOT / GOOD_CASE).read_text()
    for name, passes in (("spare_c00_flop0", True), ("stray_flop", False)):
        flop = f"  sg13g2_sdfrbp_1 {name} (.Q(), .CLK(low), .D(low), .RESET_B(low), .SCD(low), .SCE(low));\nendmodule"
        folder = ROOT / BUILD / f"self_test_{name}"
        folder.mkdir(parents=True, exist_ok=True)
        case = folder / "tree.v"
        case.write_text(text.replace("endmodule", flop, 1))
        say(f"self-test: a tied clock pin on {name} must {'be set apart' if passes else 'fail'}")
        found = measure(None, case, ROOT / CASE_SDC, "none", None, folder, timeout)
        problems = judge(found, limit, 1)
        if passes:
            outcomes.append(not problems and found["spares"] == 1)
        else:
            outcomes.append(len(problems) == 1 and "on no clock" in problems[0] and found["spares"] == 0)
    say(f"self-test: the short tree {'passes' if outcomes[0] else 'does NOT pass'}, "
        f"the planted delay is {'caught' if outcomes[1] else 'NOT caught'}, "
        f"the tied spare flop is {'set apart' if outcomes[2] else 'NOT set apart'}, "
        f"the tied stray flop is {'caught' if outcomes[3] else 'NOT caught'}")
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--db", default="build/flow/final/prx_chip.odb", help="final or clock tree database")
    parser.add_argument("--spef", help="slow-corner parasitics (default: slow*.spef in the sign-off run's parasitics folder)")
    parser.add_argument("--signoff", default="build/signoff/full", help="sign-off run folder (default build/signoff/full)")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help=f"largest insertion in ns (default {LIMIT_NS})")
    parser.add_argument("--self-test", action="store_true", help=f"require {GOOD_CASE} to pass and {BAD_CASE} to fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the timing run (default 1800)")
    args = parser.parse_args()

    try:
        if args.self_test:
            return 0 if self_test(args.timeout, args.limit) else 1
        database = Path(args.db)
        if not database.is_file():
            raise CannotRun(f"{database} does not exist; the flow writes it after clock tree synthesis")
        spef = Path(args.spef) if args.spef else None
        if spef is None:
            found = sorted((Path(args.signoff) / "parasitics").glob("slow*.spef"))
            spef = found[0] if found else None
        if spef is not None and not spef.is_file():
            raise CannotRun(f"{spef} does not exist")
        found = measure(database.resolve(), None, ROOT / SDC, "spef" if spef else "placement", spef,
                        ROOT / BUILD, args.timeout)
        problems = judge(found, args.limit, 9)
    except CannotRun as error:
        say(f"FAIL, cannot run: {error}")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
