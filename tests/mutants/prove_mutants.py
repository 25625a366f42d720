#!/usr/bin/env python3
"""Prove named RTL mutants equivalent to the RTL, or find their counterexample, with SymbiYosys."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "mutants"
BUILD = ROOT / "build" / "mutants"
TIME_LIMIT = 300

# name: RTL file, line, expression as sign-off quotes it, bit of its constant inverted, miter
MUTANTS = {
    "add_246_bit0": ("rtl/gsd_lane_add.sv", 246, "s2_big_exp + 8'd2", 0, "gsd_lane_add_miter"),
    "lane_21_bit6": ("rtl/gsd_lane.sv", 21, "fmt_bf16 ? addend_a : 32'd0", 6, "gsd_lane_miter"),
    "lane_21_bit22": ("rtl/gsd_lane.sv", 21, "fmt_bf16 ? addend_a : 32'd0", 22, "gsd_lane_miter"),

    # not equivalent, so each must end in a counterexample
    "add_243_bit1": ("rtl/gsd_lane_add.sv", 243, "s2_big_exp + 8'd1", 1, "gsd_lane_add_miter"),
    "lane_21_bit7": ("rtl/gsd_lane.sv", 21, "fmt_bf16 ? addend_a : 32'd0", 7, "gsd_lane_miter"),
}

# RTL under each miter, and the assertions that the miter holds
MITERS = {
    "gsd_lane_add_miter": (["rtl/gsd_lane_add.sv"], 1),
    "gsd_lane_miter": (["rtl/gsd_lane_add.sv", "rtl/gsd_lane_half.sv", "rtl/gsd_lane.sv"], 2),
}

TOOLS = ["sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3"]


class Undecided(Exception):
    pass


def once(pattern, text, what):
    matches = list(re.finditer(pattern, text, re.MULTILINE))
    if len(matches) != 1:
        raise Undecided(f"{what} matches {len(matches)} times, not once")
    return matches[0]


def write_mutant(name, case_dir):
    source, line, expression, bit, _ = MUTANTS[name]
    text = (ROOT / source).read_text()
    module = Path(source).stem

    # the expression must be on its line and nowhere else
    found = once(re.escape(expression), text, f"{source}: '{expression}'")
    found_line = text.count("\n", 0, found.start()) + 1
    if found_line != line:
        raise Undecided(f"{source}: '{expression}' is on line {found_line}, not {line}")

    constant = once(r"(\d+)'d(\d+)", expression, f"a decimal constant in '{expression}'")
    width = int(constant.group(1))
    value = int(constant.group(2))
    if bit >= width:
        raise Undecided(f"'{expression}' has no bit {bit}")
    mutated = expression[:constant.start()] + f"{width}'d{value ^ (1 << bit)}" + expression[constant.end():]
    text = text[:found.start()] + mutated + text[found.end():]

    header = once(rf"^module {module}\b", text, f"{source}: 'module {module}'")
    text = text[:header.start()] + f"module {module}_mutant" + text[header.end():]

    path = case_dir / f"{module}_mutant.sv"
    path.write_text(text)
    return path, f"{source}:{line} '{mutated}'"


def write_sby(name, case_dir, mutant):
    miter = MUTANTS[name][4]
    sources, asserts = MITERS[miter]
    files = [ROOT / source for source in sources] + [mutant, HERE / f"{miter}.sv"]

    # A counterexample is replayed on z3 rather than the default Yices, which gives wrong answers
    # on some wide sums. The assertion count keeps a miter whose checks were lost from passing.
    config = [
        "[options]",
        "mode prove",
        f"timeout {TIME_LIMIT}",
        "aigsmt z3",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        "read -formal " + " ".join(path.name for path in files),
        f"prep -top {miter}",
        f"select -assert-count {asserts} t:$check r:FLAVOR=assert %i t:$assert %u",
        "",
        "[files]",
    ] + [str(path) for path in files]
    path = case_dir / f"{name}.sby"
    path.write_text("\n".join(config) + "\n")
    return path


def run_sby(config, case_dir):
    log_path = case_dir / "sby.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "-j", "1", "-d", str(case_dir / "proof"), str(config)],
                                   cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=TIME_LIMIT + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Undecided(f"sby still running after {TIME_LIMIT + 60} s, see {log_path.relative_to(ROOT)}")
    return code, log_path.read_text()


def verdict(name, code, log):
    miter = MUTANTS[name][4]
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    if len(done) != 1:
        raise Undecided(f"no single result line in the log (exit {code})")
    status, rc = done[0][0], int(done[0][1])
    engine = re.findall(r"summary: engine_0 \(abc pdr\) returned (\w+)", log)
    if (status, rc) not in [("PASS", 0), ("FAIL", 2)] or code != rc or engine != [status]:
        raise Undecided(f"sby ended {status} (exit {code}), engine {' '.join(engine) or 'without a status'}")

    if status == "PASS":
        return "PASS", ""

    # a failure counts only with a written trace against the miter's own assertion
    traces = re.findall(r"summary: counterexample trace: (\S+\.vcd)", log)
    failed = re.findall(rf"summary:\s+failed assertion {miter}\.\S+ at (\S+)", log)
    if len(traces) != 1 or not (ROOT / traces[0]).is_file() or not failed:
        raise Undecided("FAIL without a counterexample trace of the miter's assertion")
    trace = os.path.relpath(ROOT / traces[0], ROOT)
    return "FAIL", f"counterexample {trace}, failed assertion at {failed[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="+", choices=sorted(MUTANTS))
    args = parser.parse_args()

    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    results = []
    for name in args.mutants:
        case_dir = BUILD / name
        shutil.rmtree(case_dir, ignore_errors=True)
        case_dir.mkdir(parents=True)
        start = time.monotonic()
        change = ""
        try:
            if missing:
                raise Undecided("not found: " + ", ".join(missing))
            mutant, change = write_mutant(name, case_dir)
            config = write_sby(name, case_dir, mutant)
            code, log = run_sby(config, case_dir)
            result, detail = verdict(name, code, log)
        except Undecided as error:
            result, detail = "ERROR", str(error)
        seconds = time.monotonic() - start
        results.append(result)
        print(f"{name:14} {result:5} {seconds:5.1f} s  {change}{', ' if change and detail else ''}{detail}", flush=True)

    # exit 1 only when every proof was decided and one found a counterexample
    if "ERROR" in results:
        print(f"mutant proofs: {results.count('ERROR')} of {len(results)} undecided")
        return 2
    if "FAIL" in results:
        print(f"mutant proofs: counterexample in {results.count('FAIL')} of {len(results)}")
        return 1
    print(f"mutant proofs: {len(results)} of {len(results)} equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
