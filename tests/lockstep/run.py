#!/usr/bin/env python3
# Lockstep runs of release 2.0 against release 1.4

import argparse
import copy
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True

import generate  # noqa: E402

RELEASE_1_4 = "be4e637"
REPAIRS = HERE / "release_1_4_repairs.patch"
PREFIX = "r14_"
RUN_TIMEOUT = 600
BUILD_TIMEOUT = 1800
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = KIT / "sg13g2_sram" / "verilog"
CASES = ROOT / "tests" / "cases"
UNIT = ROOT / "tests" / "unit"
GATE_MODEL = UNIT / "sg13g2_slgcp_1.v"
UNIT_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style"]


def sram_models(*shapes):
    return [SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [
        SRAM / f"RM_IHPSG13_1P_{shape}_c2_bm_bist.v" for shape in shapes]


class Bench:
    def __init__(self, name, top, tb, targets, runs, flags, models=(), tokens=("PASS", "FAIL"), taps=None,
                 rtl_files=None, timeout=RUN_TIMEOUT):
        self.name = name
        self.timeout = timeout
        self.top = top
        self.tb = [Path(path) for path in tb]
        self.targets = targets
        self.runs = runs
        self.flags = flags
        self.models = [Path(path) for path in models]
        self.tokens = tokens
        self.taps = taps
        self.rtl_files = rtl_files


# Chip runs left out, each with its reason
APART = {
    "reset_stop": "release 1.4 leaves the host_clk side of the output FIFO out of a soft reset while host_clk is "
                  "stopped, so its pointers and synchronizers part from the current RTL for the rest of the run",
    "reset_afe_stop": "release 1.4 leaves the afe_clk side out of an AFE soft reset while afe_clk is stopped, so "
                      "the sample FIFO, the capture and the gain handshake part from the current RTL for the rest of "
                      "the run",
}


def chip_bench():
    # Build and run the chip bench as its own script does, with the runs that design.json lists
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    models = [KIT / "sg13g2_io/verilog/sg13g2_io.v"] + sram_models("512x16", "512x32", "512x64") + \
        [ROOT / "tests/sg13g2_slgcp_1.v"]
    flags = ["--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "--x-initial", "unique",
             "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MODDUP", "-DFUNCTIONAL",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    flags += [f"-D{define}" for define in design.get("defines") or []]
    flags += [f"-I{ROOT / folder}" for folder in design.get("inc") or []]
    # Keep Verilator's default reset of every variable to zero, so that both copies start alike; a random start
    # (+verilator+rand+reset+2) would differ between them in every register that has no reset.
    extra = [line.strip() for line in (ROOT / "tests/bench_extra_runs.txt").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    runs = []
    for plusargs in bench["plusargs"] + extra:
        test = re.search(r"\+test=(\w+)", plusargs).group(1)
        if test in APART:
            say(f"chip/{test}: left out, {APART[test]}")
            continue
        needs = [CASES / f"bench_{test}_script.hex", CASES / f"bench_{test}_expect.hex"]
        runs.append((test, ["+verilator+seed+1", *plusargs.split(), "+period_ns=8.333"], needs))
    return Bench("chip", bench["top"], [ROOT / path for path in bench["files"]], [design["top"]], runs, flags,
                 models, tokens=("BENCH PASS", "BENCH FAIL"), rtl_files=[Path(path).name for path in design["files"]])


def unit_benches():
    # Build and run each unit bench as its run.sh does, on every RTL file so that new gates are found
    benches = []
    vectors = f"+define+VECTORS=\"{CASES}\""

    benches.append(Bench(
        "estimator", "tb_estimator", [UNIT / "estimator/tb_estimator.sv"], ["prx_estimator"],
        [(f"seed_{seed}", [f"+cases={CASES}", f"+verilator+seed+{seed}"], [CASES / "estimator_symbol.hex"])
         for seed in (1, 2, 3)],
        UNIT_FLAGS + ["--assert", "--timescale", "1ns/1ps", "-DFUNCTIONAL"],
        sram_models("512x64") + [UNIT / "estimator/sg13g2_slgcp_1.v"]))

    benches.append(Bench(
        "fft_butterfly", "tb_butterfly", [UNIT / "fft/tb_butterfly.sv"], ["prx_fft_butterfly", "prx_fft_twiddle"],
        [("butterfly", [f"+vectors={CASES / 'fft_butterfly.hex'}"], [CASES / "fft_butterfly.hex"])],
        UNIT_FLAGS + ["--assert", "-DFUNCTIONAL", "-Wno-MULTIDRIVEN"], [GATE_MODEL]))

    stream = [f"+input={CASES / 'fft_stream_in.hex'}", f"+expected={CASES / 'fft_stream_out.hex'}"]
    stream_files = [CASES / "fft_stream_in.hex", CASES / "fft_stream_out.hex"]
    benches.append(Bench(
        "fft", "tb_fft", [UNIT / "fft/tb_fft.sv"], ["prx_fft"],
        [("nominal", stream, stream_files),
         ("stress", stream + ["+gap=10", "+random_grant=1", "+random_reads=1", "+estimator_hold=300",
                              "+check_cycles=0"], stream_files)],
        UNIT_FLAGS + ["--assert", "-DFUNCTIONAL", "-Wno-MULTIDRIVEN"],
        [GATE_MODEL] + sram_models("512x16", "512x32")))

    framer_files = [CASES / f"framer_{kind}.hex" for kind in ("stimulus", "trace", "symbols")]
    benches.append(Bench(
        "framer", "tb_framer", [UNIT / "framer/tb_framer.sv"], ["prx_framer"],
        [("frames", [f"+stimulus={framer_files[0]}", f"+trace={framer_files[1]}", f"+symbols={framer_files[2]}"],
          framer_files)],
        UNIT_FLAGS + ["--assert"], [GATE_MODEL]))

    frontend = UNIT / "frontend"
    benches.append(Bench(
        "frontend_fifo", "tb_async_fifo", [frontend / "tb_async_fifo_port.sv", frontend / "tb_async_fifo.sv"],
        ["prx_async_fifo"],
        [("fifo", ["+case=tests/cases/frontend_fifo"], [CASES / "frontend_fifo/words.hex"])],
        UNIT_FLAGS, [GATE_MODEL]))
    benches.append(Bench(
        "frontend_interpolator", "tb_interpolator", [frontend / "tb_framer.sv", frontend / "tb_interpolator.sv"],
        ["prx_interpolator"],
        [(test, ["+case=tests/cases/frontend_interpolator", f"+test={test}"],
          [CASES / "frontend_interpolator/stream.hex"]) for test in ("real", "jitter")],
        UNIT_FLAGS, [frontend / "sg13g2_slgcp_1.sv"]))
    chain_targets = ["prx_afe_capture", "prx_async_fifo", "prx_correlator", "prx_interpolator"]
    chain_tb = [frontend / "tb_framer.sv", frontend / "tb_frontend_chain.sv"]
    benches.append(Bench(
        "frontend_chain", "tb_frontend_chain", chain_tb, chain_targets,
        [(test, [f"+case=tests/cases/frontend_{test}", f"+test={test}"], [CASES / f"frontend_{test}/config.hex"])
         for test in ("chain", "afe_reset", "dp_reset")],
        UNIT_FLAGS, [frontend / "sg13g2_slgcp_1.sv"]))
    taps_now = int(re.search(r"localparam int CORR_TAPS = (\d+);", (ROOT / "rtl/prx_pkg.sv").read_text()).group(1))
    for taps in (32, 64, 128):
        if taps == taps_now:
            continue
        benches.append(Bench(
            f"frontend_chain_{taps}", "tb_frontend_chain", chain_tb, chain_targets,
            [("chain", [f"+case=tests/cases/frontend_chain_{taps}", "+test=chain"],
              [CASES / f"frontend_chain_{taps}/config.hex"])],
            UNIT_FLAGS, [frontend / "sg13g2_slgcp_1.sv"], taps=taps))

    benches.append(Bench(
        "host_link", "tb_host_link", [UNIT / "host_link/tb_host_link.sv"], ["prx_host_tx", "prx_host_rx",
                                                                            "prx_registers"],
        [("link", [], [CASES / "host_link_packets.stim"])],
        UNIT_FLAGS + ["--timescale", "1ps/1ps", vectors], [GATE_MODEL]))
    benches.append(Bench(
        "registers", "tb_registers", [UNIT / "registers/tb_registers.sv"], ["prx_registers"],
        [("registers", [], [CASES / "host_link_registers.stim"])],
        UNIT_FLAGS + ["--timescale", "1ps/1ps", vectors], [GATE_MODEL]))
    benches.append(Bench(
        "slot_timer", "tb_slot_timer", [UNIT / "slot_timer/tb_slot_timer.sv"], ["prx_slot_timer"],
        [("basic", [f"+stim={CASES / 'slot_timer_basic.stim'}", f"+exp={CASES / 'slot_timer_basic.exp'}"],
          [CASES / "slot_timer_basic.stim", CASES / "slot_timer_basic.exp"])],
        ["--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps"], [GATE_MODEL]))
    return benches


class Tokens:
    # Thread budget shared by builds (two threads each) and runs (one each)
    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def take(self, count):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


def say(text):
    print(f"lockstep: {text}", flush=True)


def module_names(path):
    return re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M)


def set_taps(text, taps):
    # Set the correlator size in a package copy
    changed = re.sub(r"localparam int CORR_TAPS = \d+;", f"localparam int CORR_TAPS = {taps};", text)
    if changed == text and f"CORR_TAPS = {taps};" not in text:
        raise RuntimeError("CORR_TAPS not found in the package")
    return changed


def ordered(folder):
    # Put the package first
    files = sorted(folder.glob("*.sv"))
    package = [path for path in files if path.name.endswith("prx_pkg.sv")]
    return package + [path for path in files if path not in package]


class Trees:
    # Release 2.0 from the checkout or a copy, release 1.4 from the release commit
    def __init__(self, build, rtl, tokens):
        self.build = build
        self.rtl = rtl
        self.tokens = tokens
        self.old = build / "release_1_4" / "rtl"
        self.renamed = build / "release_1_4" / "renamed"
        self.lock = threading.Lock()
        self.listings = {}

    def extract(self):
        # Take release 1.4 from the release commit and rename its modules and package
        shutil.rmtree(self.build / "release_1_4", ignore_errors=True)
        self.old.parent.mkdir(parents=True)
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", RELEASE_1_4, "rtl"], capture_output=True)
        if archive.returncode != 0:
            raise RuntimeError(f"git archive {RELEASE_1_4} failed: {archive.stderr.decode().strip()}")
        subprocess.run(["tar", "-x", "-C", str(self.old.parent)], input=archive.stdout, check=True)

        # Apply release 2.1's repairs, so that both copies differ only by the clock gating
        patched = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(self.old.parent),
                                  "-i", str(REPAIRS)], capture_output=True, text=True)
        if patched.returncode != 0:
            raise RuntimeError(f"{REPAIRS.name} does not apply to release 1.4: {patched.stdout.strip()}")
        names = set()
        for path in self.old.glob("*.sv"):
            names.update(module_names(path))
        pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
        self.renamed.mkdir()
        for path in self.old.glob("*.sv"):
            (self.renamed / (PREFIX + path.name)).write_text(pattern.sub(PREFIX + r"\1", path.read_text()))
        return len(names)

    def variant(self, release, taps, renamed=False):
        # Files of one release, with the package at another correlator size if asked
        source = {"new": self.rtl, "old": self.renamed if renamed else self.old}[release]
        files = ordered(source)
        if taps is None:
            return files
        folder = self.build / f"taps_{taps}" / (f"{release}_renamed" if renamed else release)
        with self.lock:
            if not folder.exists():
                folder.mkdir(parents=True)
                package = files[0]
                (folder / package.name).write_text(set_taps(package.read_text(), taps))
        return [folder / files[0].name] + files[1:]

    def listing(self, release, module, taps):
        # Run the register list once per release, unit and package
        key = (release, module, taps)
        with self.lock:
            if key in self.listings:
                return self.listings[key]
        folder = self.build / "registers"
        folder.mkdir(exist_ok=True)
        out = folder / f"{release}_{module}{'' if taps is None else f'_{taps}'}.json"
        out.unlink(missing_ok=True)
        self.tokens.take(1)
        try:
            result = subprocess.run([sys.executable, str(HERE / "registers.py"), "--top", module, "--out", str(out),
                                     *[str(path) for path in self.variant(release, taps)]],
                                    capture_output=True, text=True)
        finally:
            self.tokens.give(1)
        if result.returncode != 0 and not out.exists():
            raise RuntimeError(f"register list of {module} ({release}) failed:\n{result.stdout}{result.stderr}")
        listing = json.loads(out.read_text())
        with self.lock:
            self.listings[key] = listing
        return listing


def source_of(files, module):
    for path in files:
        if module in module_names(path):
            return path
    raise RuntimeError(f"module {module} not found")


def prepare(bench, trees, allowed, folder):
    # Write the comparison module and bind statement of every unit that the bench drives
    folder.mkdir(parents=True, exist_ok=True)
    new_files = trees.variant("new", bench.taps)
    old_files = trees.variant("old", bench.taps)
    texts = []
    summaries = []
    for module in bench.targets:
        new = trees.listing("new", module, bench.taps)
        old = trees.listing("old", module, bench.taps)
        parameters = (generate.header_parameters(source_of(new_files, module), module),
                      generate.header_parameters(source_of(old_files, module), module))
        text, summary = generate.generate(module, new, old, allowed, parameters)
        texts.append(text)
        summaries.append(summary)
    (folder / "lockstep.sv").write_text("\n".join(texts))
    (folder / "summary.json").write_text(json.dumps(summaries, indent=1) + "\n")
    return summaries


def build(bench, trees, folder, tokens):
    # Build release 2.0, the renamed release 1.4 and the comparison into the bench
    if bench.rtl_files is not None:
        new_files = [trees.rtl / name for name in bench.rtl_files]
        if bench.taps is not None:
            raise RuntimeError("the chip bench runs at the package's own correlator size")
    else:
        new_files = trees.variant("new", bench.taps)
    old_files = trees.variant("old", bench.taps, renamed=True)
    missing = [str(path) for path in bench.models + new_files + bench.tb if not path.is_file()]
    if missing:
        return False, f"missing source {missing[0]}"
    command = ["verilator", *bench.flags, "-j", "2", "--build-jobs", "2", "--top-module", bench.top,
               "--Mdir", str(folder / "obj"), "-o", "bench",
               *[str(path) for path in bench.models + new_files + old_files + bench.tb],
               str(folder / "lockstep.sv")]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    tokens.take(2)
    try:
        with open(folder / "build.log", "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return False, "build timed out"
    finally:
        tokens.give(2)
    if status != 0 or not (folder / "obj" / "bench").is_file():
        errors = [line for line in (folder / "build.log").read_text().splitlines() if "%Error" in line]
        return False, "build failed: " + (errors[0] if errors else f"see {folder / 'build.log'}")
    return True, ""


def judge(bench, log_text, targets):
    # Read the bench's own verdict and one lockstep verdict per bound unit
    lines = log_text.splitlines()
    pass_token, fail_token = bench.tokens
    verdicts = [line for line in lines if line.startswith(pass_token) or line.startswith(fail_token)]
    bench_ok = bool(verdicts) and verdicts[-1].startswith(pass_token) and not any(
        line.startswith(fail_token) for line in verdicts) and not any(
        marker in log_text for marker in ("%Error", "%Fatal", "Assertion failed"))
    records = []
    for line in lines:
        match = re.match(r"LOCKSTEP (PASS|FAIL) (\S+) (\S+) registers=(\d+) cycles=(\d+) differences=(\d+)", line)
        if match:
            records.append({"verdict": match.group(1), "module": match.group(2), "scope": match.group(3),
                            "registers": int(match.group(4)), "cycles": int(match.group(5)),
                            "differences": int(match.group(6))})
    problems = []
    if not verdicts:
        problems.append("no bench verdict")
    elif not bench_ok:
        problems.append("bench verdict FAIL")
    for module in targets:
        if not any(record["module"] == module for record in records):
            problems.append(f"no lockstep verdict from {module}")
    for record in records:
        if record["registers"] == 0:
            problems.append(f"{record['scope']} compared no registers")
        if record["cycles"] == 0:
            problems.append(f"{record['scope']} saw no clock edges")
        if record["verdict"] != "PASS" and record["differences"] > 0:
            problems.append(f"{record['differences']} differences in {record['scope']}")
        elif record["verdict"] != "PASS":
            problems.append(f"{record['scope']} failed")
    differing = [line[len("lockstep: "):].strip() for line in lines if line.startswith("lockstep:   ")]
    first = [line[len("lockstep: "):] for line in lines if line.startswith("lockstep: difference")]
    differences = differing + first[:5]
    return records, problems, differences, bench_ok


def run_one(bench, folder, name, arguments, needs, tokens, targets):
    # Run one case from the project root, as the bench scripts do
    missing = [str(path) for path in needs if not path.is_file()]
    if missing:
        return {"name": name, "problems": [f"case file {missing[0]} is missing"], "records": [], "differences": [],
                "seconds": 0.0, "bench_ok": False}
    log = folder / f"{name}.log"
    tokens.take(1)
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run([str(folder / "obj" / "bench"), *arguments], cwd=ROOT, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=bench.timeout)
        timed_out = False
    except subprocess.TimeoutExpired:
        timed_out = True
    finally:
        tokens.give(1)
    seconds = time.time() - start
    records, problems, differences, bench_ok = judge(bench, log.read_text(errors="replace"), targets)
    if timed_out:
        problems.insert(0, f"did not finish in {bench.timeout} s")
    return {"name": name, "problems": problems, "records": records, "differences": differences,
            "seconds": seconds, "bench_ok": bench_ok}


def bench_job(bench, trees, allowed, build_dir, tokens, pool, results):
    # Generate, build and run one bench
    folder = build_dir / bench.name
    shutil.rmtree(folder, ignore_errors=True)
    try:
        summaries = prepare(bench, trees, allowed, folder)
    except (RuntimeError, ValueError, KeyError) as error:
        results[bench.name] = {"error": f"generation failed: {error}", "summaries": [], "runs": [], "errors": []}
        say(f"{bench.name}: generation failed: {str(error).splitlines()[0]}")
        return
    targets = [summary["module"] for summary in summaries]
    errors = [error for summary in summaries for error in summary["errors"]]
    say(f"{bench.name}: building with {sum(s['compared'] for s in summaries)} registers compared")
    for summary in summaries:
        for name, width, clock, reason in summary["only_new"]:
            say(f"{bench.name}: release 2.0 only: {name} ({bits_of(width)}, {clock}): {reason}")
        for name, width, clock, reason in summary["only_old"]:
            say(f"{bench.name}: release 1.4 only: {name} ({bits_of(width)}, {clock}): {reason}")
        if summary["differ"]:
            say(f"{bench.name}: {len(summary['differ'])} registers not compared, allowed to differ while idle")
    for error in errors:
        say(f"{bench.name}: ERROR {error}")
    start = time.time()
    built, message = build(bench, trees, folder, tokens)
    if not built:
        results[bench.name] = {"error": message, "summaries": summaries, "runs": [], "errors": errors}
        say(f"{bench.name}: {message}")
        return
    say(f"{bench.name}: built in {time.time() - start:.0f} s, running {len(bench.runs)}")
    futures = [pool.submit(run_one, bench, folder, name, arguments, needs, tokens, targets)
               for name, arguments, needs in bench.runs]
    runs = []
    for future in futures:
        outcome = future.result()
        if errors:
            outcome["problems"].insert(0, f"{len(errors)} errors in the register lists")
        runs.append(outcome)
        cycles = sum(record["cycles"] for record in outcome["records"])
        registers = sum(record["registers"] for record in outcome["records"])
        count = sum(record["differences"] for record in outcome["records"])
        verdict = "PASS" if not outcome["problems"] else "FAIL"
        say(f"{bench.name}/{outcome['name']}: {verdict}, {registers} registers, {cycles} cycles, {count} differences, "
            f"bench {'PASS' if outcome['bench_ok'] else 'FAIL'}, {outcome['seconds']:.1f} s")
        for problem in outcome["problems"]:
            say(f"    {problem}")
        for line in outcome["differences"][:15]:
            say(f"    {line}")
    results[bench.name] = {"error": None, "summaries": summaries, "runs": runs, "errors": errors}


def bits_of(width):
    return f"{width} bit" if width == 1 else f"{width} bits"


def report(results, benches, path):
    # Write the register classes and every run's outcome
    lines = []
    for bench in benches:
        result = results.get(bench.name, {"error": "not run", "summaries": [], "runs": []})
        lines.append(f"{bench.name}")
        for summary in result["summaries"]:
            lines.append(f"  {summary['module']}: {summary['compared']} registers ({summary['compared_bits']} bits) "
                         f"and {summary['macros']} macros compared at the falling edge of "
                         f"{' and '.join(summary['clocks'])}; flip-flops on gated clocks: "
                         f"{summary['gated_old']} in release 1.4, {summary['gated_new']} in release 2.0")
            for name, width, clock, reason in summary["only_new"]:
                lines.append(f"    release 2.0 only: {name} ({bits_of(width)}, {clock}): {reason}")
            for name, width, clock, reason in summary["only_old"]:
                lines.append(f"    release 1.4 only: {name} ({bits_of(width)}, {clock}): {reason}")
            for name, width, clock, reason in summary["differ"]:
                lines.append(f"    not compared: {name} ({bits_of(width)}, {clock}): {reason}")
            for name in summary["inputs_only_old"]:
                lines.append(f"    input {name} of release 1.4 is not in release 2.0, tied to 0")
            for name in summary["inputs_only_new"]:
                lines.append(f"    input {name} of release 2.0 is not in release 1.4")
            for error in summary["errors"]:
                lines.append(f"    ERROR {error}")
        if result["error"]:
            lines.append(f"  ERROR {result['error']}")
        for run in result["runs"]:
            verdict = "PASS" if not run["problems"] else "FAIL"
            cycles = sum(record["cycles"] for record in run["records"])
            count = sum(record["differences"] for record in run["records"])
            lines.append(f"  run {run['name']}: {verdict}, {cycles} cycles, {count} differences"
                         + "".join(f"\n    {problem}" for problem in run["problems"])
                         + "".join(f"\n    {line}" for line in run["differences"][:25]))
    path.write_text("\n".join(lines) + "\n")


def run_all(args, benches, build_dir, rtl):
    # Compare release 2.0 in the given folder with release 1.4 on every listed bench
    tokens = Tokens(args.threads)
    trees = Trees(build_dir, rtl, tokens)
    say(f"release 1.4 from {RELEASE_1_4}: {trees.extract()} modules and packages renamed with {PREFIX}")
    say(f"release 2.0 from {rtl}")
    allowed = generate.read_allow_list(HERE / "allow.txt")
    results = {}

    # Register lists of both releases first, one yosys run per unit and package
    keys = sorted({(release, module, bench.taps or 0) for bench in benches for module in bench.targets
                   for release in ("new", "old")})
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        listings = [pool.submit(trees.listing, release, module, taps or None) for release, module, taps in keys]
        for listing in listings:
            try:
                listing.result()
            except RuntimeError as error:
                say("\n    ".join(str(error).splitlines()[:4]))
    say(f"{len(keys)} register lists in {time.time() - start:.0f} s")

    # Builds and runs
    with ThreadPoolExecutor(max_workers=max(1, len(benches))) as bench_pool, \
            ThreadPoolExecutor(max_workers=args.threads) as run_pool:
        jobs = [bench_pool.submit(bench_job, bench, trees, allowed, build_dir, tokens, run_pool, results)
                for bench in benches]
        for job in jobs:
            job.result()
    report(results, benches, build_dir / "report.txt")
    passed = failed = 0
    for bench in benches:
        result = results.get(bench.name)
        if result is None or result["error"]:
            failed += max(1, len(bench.runs))
            continue
        for run in result["runs"]:
            if run["problems"]:
                failed += 1
            else:
                passed += 1
    return passed, failed, results


MUTANTS = [
    # Narrowed: the decoder's field registers skip malformed packets, whose fields no one reads
    ("narrowed", "prx_host_rx_decoder.sv",
     r"end else if \(act\) begin(\s*reg_wr_addr)", r"end else if (act & ~bad) begin\1",
     "u_decoder.reg_wr_addr", ["chip", "host_link"]),
    # Narrowed gate: the products' clock gate loses its stage valids, so the last products of a pass-10 carrier never
    # form; the products themselves may differ, but the pass reads them
    ("narrowed_gate", "prx_estimator.sv",
     r"(assign products_enable = [^;]*?) \| \(\|stage_valid\);", r"\1;",
     "y_re_d", ["chip", "estimator"]),
    # Gross: the estimate delay's clock gate never opens
    ("stuck", "prx_estimator_fifo.sv",
     r"(prx_clock_gate\s+u_stage_gate\s*\([^;]*?\.enable\s*)\([^()]*\)", r"\1(1'b0)",
     "u_delay.stages", ["chip", "estimator"]),
]


def damaged_inputs(args, build_dir):
    # Every way of not running must fail
    failures = 0
    slot_timer = next(bench for bench in unit_benches() if bench.name == "slot_timer")
    good = slot_timer.runs[0]

    def variant(bench, suffix, **changes):
        damaged = copy.copy(bench)
        damaged.name = f"{bench.name}_{suffix}"
        for key, value in changes.items():
            setattr(damaged, key, value)
        return damaged

    def expect_failure(what, bench, rtl, expected):
        nonlocal failures
        passed, failed, results = run_all(args, [bench], build_dir / f"damaged_{bench.name}", rtl)
        result = results[bench.name]
        reasons = [result["error"]] if result["error"] else [p for run in result["runs"] for p in run["problems"]]
        reason = reasons[0].splitlines()[0] if reasons else "no reason given"
        if failed and not passed and re.search(expected, reason):
            say(f"damaged input, {what}: fails as it must ({reason})")
        else:
            say(f"damaged input, {what}: NOT caught as expected ({reason})")
            failures += 1

    # The unit bench follows the checkout's RTL, whatever --rtl names
    checkout = ROOT / "rtl"
    broken = build_dir / "damaged_rtl"
    shutil.rmtree(broken, ignore_errors=True)
    shutil.copytree(checkout, broken)
    with open(broken / "prx_slot_timer.sv", "a") as handle:
        handle.write("\nmodule prx_broken (;\n")
    expect_failure("a source that does not build", variant(slot_timer, "broken"), broken, "failed")

    missing = variant(slot_timer, "missing_case", runs=[(good[0], good[1], [CASES / "slot_timer_missing.stim"])])
    expect_failure("a missing case file", missing, checkout, "is missing")

    expect_failure("a run cut off after 1 s", variant(slot_timer, "timeout", timeout=1), checkout, "did not finish")

    # Logs without a verdict or with nothing compared
    silent = judge(slot_timer, "PASS\n", ["prx_slot_timer"])[1]
    empty = judge(slot_timer, "PASS\nLOCKSTEP PASS prx_slot_timer tb.dut.u_lockstep registers=0 cycles=5 "
                              "differences=0\n", ["prx_slot_timer"])[1]
    for what, problems in (("a log without a lockstep verdict", silent), ("zero registers compared", empty)):
        say(f"damaged input, {what}: " + (f"fails as it must ({problems[0]})" if problems else "NOT caught"))
        failures += not problems

    # A register of release 1.4 missing from release 2.0
    listing = {"registers": [{"path": "", "module": "prx_x", "name": "kept", "width": 1, "mask": None,
                              "gate": None, "clock": "clk", "enables": []}], "instances": [""], "inputs": [["clk", 1]],
               "macros": [], "failures": []}
    dropped = dict(listing, registers=listing["registers"] + [dict(listing["registers"][0], name="dropped")])
    errors = generate.generate("prx_x", listing, dropped, {}, ([], []))[1]["errors"]
    say("damaged input, a release 1.4 register missing from release 2.0: "
        + (f"fails as it must ({errors[0]})" if errors else "NOT caught"))
    failures += not errors
    return failures


def self_test(args, benches, build_dir):
    # Each mutant must fail at least one run, naming its register
    failures = damaged_inputs(args, build_dir)
    for name, file, pattern, replacement, register, names in MUTANTS:
        folder = build_dir / f"mutant_{name}"
        shutil.rmtree(folder, ignore_errors=True)
        mutant_rtl = folder / "rtl"
        shutil.copytree(args.rtl, mutant_rtl)
        text = (mutant_rtl / file).read_text()
        mutated, count = re.subn(pattern, replacement, text)
        if count != 1:
            say(f"mutant {name}: the site in {file} is found {count} times, not once")
            failures += 1
            continue
        (mutant_rtl / file).write_text(mutated)
        changed = [line.strip() for line in mutated.splitlines() if line not in text.splitlines()]
        say(f"mutant {name}: {file} now has '{changed[0] if changed else '?'}'")
        chosen = [bench for bench in benches if bench.name in names]
        passed, failed, results = run_all(args, chosen, folder, mutant_rtl)
        caught = [f"{bench}/{run['name']} (bench {'PASS' if run['bench_ok'] else 'FAIL'})"
                  for bench, result in results.items() for run in result["runs"]
                  if any(register in line for line in run["differences"])]
        if failed and caught:
            say(f"mutant {name}: caught by {len(caught)} of {passed + failed} runs, naming {register}: "
                f"{', '.join(caught)}")
        else:
            say(f"mutant {name}: NOT caught ({failed} runs failed, none naming {register})")
            failures += 1
    say(f"self-test: {failures} checks not caught" if failures else "self-test: every damaged input and mutant caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "lockstep"), help="build folder")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="release 2.0 RTL folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", action="append", default=[], help="bench name (repeatable)")
    parser.add_argument("--self-test", action="store_true", help="run the mutants, which must fail")
    args = parser.parse_args()

    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    args.rtl = Path(args.rtl).resolve()
    if args.threads < 2:
        parser.error("--threads must be at least 2")
    benches = [chip_bench()] + unit_benches()
    if args.only:
        unknown = set(args.only) - {bench.name for bench in benches}
        if unknown:
            parser.error(f"unknown bench {sorted(unknown)[0]}")
        benches = [bench for bench in benches if bench.name in args.only]
    start = time.time()
    if args.self_test:
        status = self_test(args, benches, build_dir)
        say(f"self-test took {time.time() - start:.0f} s")
        return status
    passed, failed, _ = run_all(args, benches, build_dir, args.rtl)
    say(f"report in {build_dir / 'report.txt'}, {time.time() - start:.0f} s in all")
    say(f"{passed} runs passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
