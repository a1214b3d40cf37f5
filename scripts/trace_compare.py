#!/usr/bin/env python3
"""Compare the port trace of the current RTL with the trial RTL's, run by run."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "trace"
TRIAL_COMMIT_FILE = ROOT / "tests" / "trace" / "trial_commit"
TRACE_MODULE = ROOT / "tests" / "trace" / "wdb_port_trace.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "trace" / "sg13g2_slgcp_1_model.sv"
SRAM_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
JOBS = os.environ.get("TRACE_JOBS", "4")
STATUS_ADDRESS = 0x002


def fail(message):
    print(f"TRACE FAIL: {message}")
    sys.exit(1)


def design(tree):
    with open(tree / "designs" / "wdb.json") as handle:
        return json.load(handle)


def trial_tree():
    if not TRIAL_COMMIT_FILE.exists():
        fail(f"{TRIAL_COMMIT_FILE.relative_to(ROOT)} is missing")
    commit = TRIAL_COMMIT_FILE.read_text().split()[0]
    tree = BUILD / "trial_tree"
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "designs"],
                             capture_output=True)
    if archive.returncode != 0:
        fail(f"trial commit {commit} cannot be read: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    return tree


def build(name, rtl_tree, bench):
    work = BUILD / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    rtl = design(rtl_tree)
    models = [SRAM_MODELS / f"{macro}.v" for macro in rtl["macros"]]
    models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    sources = [str(path) for path in models]
    sources.append(str(CLOCK_GATE_MODEL))
    sources += [str(rtl_tree / path) for path in rtl["files"]]
    sources.append(str(TRACE_MODULE))
    sources += [str(ROOT / path) for path in bench["files"]]
    includes = [f"-I{ROOT / path}" for path in bench.get("inc", [])]
    includes += sorted({f"-I{(ROOT / path).parent}" for path in bench["files"]})
    command = ["verilator", "--binary", "--timing", "-j", JOBS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench"]
    log = work / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command + includes + sources, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"the {name} RTL does not build with the bench, see {log.relative_to(ROOT)}")
    return work / "obj" / "bench"


def run(name, binary, plusargs, period_ns):
    work = BUILD / name
    traces = {}
    for entry in plusargs:
        label = entry.replace("+", "").replace(" ", ",").replace("=", "_") or "default"
        trace = work / f"{label}.trace"
        log = work / f"{label}.log"
        arguments = entry.split() + [f"+trace={trace}", f"+period_ns={period_ns}"]
        with open(log, "w") as handle:
            result = subprocess.run([str(binary)] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=600)
        verdict = "pass" if result.returncode == 0 and "BENCH PASS" in log.read_text() else "fail"
        print(f"{name:8s} {label:32s} {verdict}")
        if not trace.exists() or trace.stat().st_size == 0:
            fail(f"run {label} of the {name} RTL left no trace")
        traces[label] = trace
    return traces


def status_read(line, bit):
    """A reg_clk line that acknowledges a read of STATUS, with one bit of reg_rdata cleared, else None."""
    # reg CYCLE rst RST in REQ WE ADDR WDATA out ACK RDATA
    fields = line.split()
    if len(fields) != 12 or fields[0] != "reg" or fields[6] != "0" or fields[10] != "1":
        return None
    try:
        if int(fields[7], 16) != STATUS_ADDRESS:
            return None
        read_data = int(fields[11], 16)
    except ValueError:
        return None
    fields[11] = f"{read_data & ~(1 << bit):08x}"
    return " ".join(fields)


def compare(trial, current, ignore_bit=None):
    for label, trial_trace in trial.items():
        reads = 0
        differing = 0
        with open(trial_trace) as trial_handle, open(current[label]) as current_handle:
            for number, (trial_line, current_line) in enumerate(zip(trial_handle, current_handle), 1):
                if ignore_bit is not None and trial_line.startswith("reg "):
                    trial_read = status_read(trial_line, ignore_bit)
                    if trial_read is not None:
                        reads += 1
                        if trial_line != current_line and trial_read == status_read(current_line, ignore_bit):
                            differing += 1
                            continue
                if trial_line != current_line:
                    print(f"run {label}, line {number}:")
                    print(f"  trial   {trial_line.rstrip()}")
                    print(f"  current {current_line.rstrip()}")
                    fail(f"port traces differ in run {label}")
            if trial_handle.readline() or current_handle.readline():
                fail(f"port traces of run {label} differ in length")
        summary = f"run {label}: {sum(1 for _ in open(trial_trace))} port cycles equal"
        if ignore_bit is not None:
            summary += f", {reads} STATUS reads, {differing} of them differ in bit {ignore_bit} alone"
        print(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # A second tree in place of the checkout's RTL serves to show the comparison failing.
    parser.add_argument("tree", nargs="?", type=pathlib.Path, default=ROOT,
                        help="tree whose rtl/ and designs/ are compared, by default the checkout")
    parser.add_argument("--ignore-status-bit", type=int, metavar="BIT",
                        help="leave this bit of reg_rdata out where it answers a read of STATUS")
    arguments = parser.parse_args()
    current_tree = arguments.tree.resolve()
    current_design = design(ROOT)
    bench = current_design["bench"]
    period_ns = current_design["clocks"][0]["period_ns"]
    trial_binary = build("trial", trial_tree(), bench)
    current_binary = build("current", current_tree, bench)
    trial = run("trial", trial_binary, bench["plusargs"], period_ns)
    current = run("current", current_binary, bench["plusargs"], period_ns)
    compare(trial, current, arguments.ignore_status_bit)
    print("TRACE PASS")


if __name__ == "__main__":
    main()
