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
TIME_LIMIT = 600

# name: RTL file, line, expression as sign-off quotes it, change, miter. The change is the bit of the
# expression's constant that is inverted, or a signal of the expression and the value that it is stuck at.
MUTANTS = {
    "add_246_bit0": ("rtl/gsd_lane_add.sv", 246, "s2_big_exp + 8'd2", 0, "gsd_lane_add_miter"),
    "lane_21_bit6": ("rtl/gsd_lane.sv", 21, "fmt_bf16 ? addend_a : 32'd0", 6, "gsd_lane_miter"),
    "lane_21_bit22": ("rtl/gsd_lane.sv", 21, "fmt_bf16 ? addend_a : 32'd0", 22, "gsd_lane_miter"),

    "rsp_buffer_99_valid1": ("rtl/gsd_rsp_buffer.sv", 99, "rsp_valid_q && write_select[buffer]",
                             ("rsp_valid_q", 1), "gsd_rsp_fanout_miter"),

    # not equivalent, so each must end in a counterexample
    "add_243_bit1": ("rtl/gsd_lane_add.sv", 243, "s2_big_exp + 8'd1", 1, "gsd_lane_add_miter"),
    "lane_21_bit7": ("rtl/gsd_lane.sv", 21, "fmt_bf16 ? addend_a : 32'd0", 7, "gsd_lane_miter"),
    "rsp_buffer_99_valid0": ("rtl/gsd_rsp_buffer.sv", 99, "rsp_valid_q && write_select[buffer]",
                             ("rsp_valid_q", 0), "gsd_rsp_fanout_miter"),
}

# Registers of the buffer and fan-out that the response miter reads, by instance
BUFFER_REGISTERS = ["rsp_valid_q", "rsp_entry_q", "rsp_data_q", "valid_q", "waiter_q", "data_q", "pending_q",
                    "credit_owed_q"]
RSP_FANOUT_PROBES = [(f"{copy}_{register}", f"u_{copy}_buffer.{register}")
                     for copy in ["original", "mutant"] for register in BUFFER_REGISTERS]
RSP_FANOUT_PROBES += [(f"{copy}_same_slot_q", f"u_{copy}_fanout.same_slot_q") for copy in ["original", "mutant"]]

# RTL under each miter, the assertions that the miter holds, the miter's wires that the script drives from
# registers of the flattened copies, and whether the RTL is read by the slang frontend
MITERS = {
    "gsd_lane_add_miter": (["rtl/gsd_lane_add.sv"], 1, [], False),
    "gsd_lane_miter": (["rtl/gsd_lane_add.sv", "rtl/gsd_lane_half.sv", "rtl/gsd_lane.sv"], 2, [], False),
    "gsd_rsp_fanout_miter": (["rtl/gsd_rsp_buffer.sv", "rtl/gsd_fanout.sv"], 1, RSP_FANOUT_PROBES, True),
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
    source, line, expression, change, _ = MUTANTS[name]
    text = (ROOT / source).read_text()
    module = Path(source).stem

    # the expression must be on its line and nowhere else
    found = once(re.escape(expression), text, f"{source}: '{expression}'")
    found_line = text.count("\n", 0, found.start()) + 1
    if found_line != line:
        raise Undecided(f"{source}: '{expression}' is on line {found_line}, not {line}")

    if isinstance(change, int):
        target = once(r"(\d+)'d(\d+)", expression, f"a decimal constant in '{expression}'")
        width = int(target.group(1))
        value = int(target.group(2))
        if change >= width:
            raise Undecided(f"'{expression}' has no bit {change}")
        replacement = f"{width}'d{value ^ (1 << change)}"
    else:
        signal, value = change
        target = once(rf"\b{re.escape(signal)}\b", expression, f"'{signal}' in '{expression}'")
        replacement = f"1'b{value}"
    mutated = expression[:target.start()] + replacement + expression[target.end():]
    text = text[:found.start()] + mutated + text[found.end():]

    description = f"{source}:{line} '{mutated}'"

    header = once(rf"^module {module}\b", text, f"{source}: 'module {module}'")
    text = text[:header.start()] + f"module {module}_mutant" + text[header.end():]

    path = case_dir / f"{module}_mutant.sv"
    path.write_text(text)
    return path, description


def write_sby(name, case_dir, mutant):
    miter = MUTANTS[name][4]
    sources, asserts, probes, slang = MITERS[miter]
    rtl = [ROOT / source for source in sources] + [mutant]
    files = rtl + [HERE / f"{miter}.sv"]

    # A counterexample is replayed on z3 rather than the default Yices, which gives wrong answers
    # on some wide sums. The built-in reader cannot parse some of the tile's RTL, which is read by the
    # slang frontend instead. That frontend takes none of the RTL's implications, and those assertions
    # state what the rest of the tile keeps, which free inputs need not, so the RTL is read without its
    # assertions and only the miter's are proved. It elaborates each unit with its default parameters,
    # which are the tile's. A miter's copies of registers are connected before prep can drop a register
    # that nothing reads, and with -nounset, which keeps the wire's other connections. The assertion
    # count keeps a miter whose checks were lost from passing.
    if slang:
        read = ["read_slang --ignore-assertions " + " ".join(path.name for path in rtl),
                f"read -formal {miter}.sv"]
    else:
        read = ["read -formal " + " ".join(path.name for path in files)]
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
    ] + read + [
        f"hierarchy -top {miter}",
        "proc",
    ] + (["flatten"] if probes else []) + [
        f"connect -nounset -set {wire} {register}" for wire, register in probes
    ] + [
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
