#!/usr/bin/env python3
"""Compare the port trace of the current RTL with the trial RTL's, run by run."""

import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "trace"
TRIAL_COMMIT_FILE = ROOT / "tests" / "trace" / "trial_commit"
TRACE_MODULE = ROOT / "tests" / "trace" / "wdb_port_trace.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "trace" / "sg13g2_slgcp_1_model.sv"
SRAM_MODELS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
JOBS = int(os.environ.get("TRACE_JOBS", "4"))
STATUS_ADDRESS = 0x002


class TraceFailure(Exception):
    pass


def fail(message):
    raise TraceFailure(message)


def design(tree):
    with open(tree / "designs" / "wdb.json") as handle:
        return json.load(handle)


def file_digest(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def folder_digest(folder):
    if not folder.is_dir():
        fail(f"{folder} is missing")
    files = sorted(path for path in folder.rglob("*") if path.is_file())
    return [[str(path.relative_to(folder)), file_digest(path)] for path in files]


def digest(value):
    return hashlib.sha256(json.dumps(value, sort_keys=True).encode()).hexdigest()


def verilator_version():
    try:
        result = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    except FileNotFoundError:
        fail("verilator is missing")
    if result.returncode != 0:
        fail(f"verilator --version failed: {result.stderr.strip()}")
    return result.stdout.strip()


def extract_trial(work):
    if not TRIAL_COMMIT_FILE.exists():
        fail(f"{TRIAL_COMMIT_FILE.relative_to(ROOT)} is missing")
    commit = TRIAL_COMMIT_FILE.read_text().split()[0]
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit, "rtl", "designs"],
                             capture_output=True)
    if archive.returncode != 0:
        fail(f"trial commit {commit} cannot be read: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(work)], input=archive.stdout, check=True)
    return work


class Bench:
    """The bench built on one RTL tree, and its runs, kept in the cache under the digest of their inputs."""

    def __init__(self, name, rtl_tree, bench, version, cache):
        self.name = name
        self.bench = bench
        rtl = design(rtl_tree)
        models = [SRAM_MODELS / f"{macro}.v" for macro in rtl["macros"]]
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        sources = models + [CLOCK_GATE_MODEL]
        sources += [rtl_tree / path for path in rtl["files"]]
        sources.append(TRACE_MODULE)
        sources += [ROOT / path for path in bench["files"]]
        include_folders = [ROOT / path for path in bench.get("inc", [])]
        include_folders += sorted({(ROOT / path).parent for path in bench["files"]})
        self.options = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                        "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"]]
        self.sources = [str(path) for path in sources]
        self.includes = [f"-I{folder}" for folder in include_folders]

        # Paths stay out of the key, so that the same files in another tree give the same bench.
        key = digest({
            "verilator": version,
            "options": self.options,
            "sources": [[path.name, file_digest(path)] for path in sources],
            "includes": [folder_digest(folder) for folder in include_folders],
        })
        self.work = cache / key
        self.lock_path = cache / f"{key}.lock"
        self.lines = []

    def build(self):
        binary = self.work / "bench"
        if binary.exists():
            self.lines.append(f"{self.name:8s} bench {self.work.name[:12]} from the cache")
            return binary
        objects = self.work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", *self.options, "-j", str(JOBS), "--Mdir", str(objects), "-o", "bench"]
        log = self.work / "build.log"
        with open(log, "w") as handle:
            result = subprocess.run(command + self.includes + self.sources, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=ROOT)
        if result.returncode != 0 or not (objects / "bench").exists():
            fail(f"the {self.name} RTL does not build with the bench, see {log}")

        # Keep the binary alone
        (objects / "bench").rename(binary)
        shutil.rmtree(objects)
        self.lines.append(f"{self.name:8s} bench {self.work.name[:12]} built")
        return binary

    def run_one(self, binary, entry, period_ns, data):
        label = entry.replace("+", "").replace(" ", ",").replace("=", "_") or "default"
        stem = f"{label}.{digest({'plusargs': entry, 'period_ns': period_ns, 'data': data})[:16]}"
        trace = self.work / "runs" / f"{stem}.trace"
        log = self.work / "runs" / f"{stem}.log"
        verdict_file = self.work / "runs" / f"{stem}.verdict"
        if trace.exists() and verdict_file.exists():
            return label, trace, verdict_file.read_text().strip(), True

        # The trace is renamed into place last, so that only a finished run is found in the cache.
        partial = trace.with_suffix(".partial")
        partial.unlink(missing_ok=True)
        arguments = entry.split() + [f"+trace={partial}", f"+period_ns={period_ns}"]
        try:
            with open(log, "w") as handle:
                result = subprocess.run([str(binary)] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                        cwd=ROOT, timeout=600)
        except subprocess.TimeoutExpired:
            fail(f"run {label} of the {self.name} RTL timed out after 600 s")
        if not partial.exists() or partial.stat().st_size == 0:
            fail(f"run {label} of the {self.name} RTL left no trace")
        verdict = "pass" if result.returncode == 0 and "BENCH PASS" in log.read_text() else "fail"
        verdict_file.write_text(verdict + "\n")
        partial.rename(trace)
        return label, trace, verdict, False

    def simulate(self, period_ns, data):
        self.work.mkdir(parents=True, exist_ok=True)
        with open(self.lock_path, "w") as lock:
            # Wait here while another comparison builds or runs the same bench, then read its results.
            fcntl.flock(lock, fcntl.LOCK_EX)
            binary = self.build()
            (self.work / "runs").mkdir(exist_ok=True)
            with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
                results = list(pool.map(lambda entry: self.run_one(binary, entry, period_ns, data),
                                        self.bench["plusargs"]))
        traces = {}
        for label, trace, verdict, cached in results:
            self.lines.append(f"{self.name:8s} {label:32s} {verdict}{' (from the cache)' if cached else ''}")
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
    parser.add_argument("--cache", type=pathlib.Path, default=BUILD / "cache",
                        help="folder of built benches and their traces, shared between comparisons")
    arguments = parser.parse_args()
    current_tree = arguments.tree.resolve()
    cache = arguments.cache.resolve()
    cache.mkdir(parents=True, exist_ok=True)
    BUILD.mkdir(parents=True, exist_ok=True)
    current_design = design(ROOT)
    bench = current_design["bench"]
    period_ns = current_design["clocks"][0]["period_ns"]
    data = [folder_digest(ROOT / path) for path in bench.get("data", [])]
    version = verilator_version()

    # Trial and current sides build and run side by side.
    with tempfile.TemporaryDirectory(dir=BUILD, prefix="trial_tree.") as trial_folder:
        trial_bench = Bench("trial", extract_trial(pathlib.Path(trial_folder)), bench, version, cache)
        current_bench = Bench("current", current_tree, bench, version, cache)
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            trial_job = pool.submit(trial_bench.simulate, period_ns, data)
            current_job = pool.submit(current_bench.simulate, period_ns, data)
            trial = trial_job.result()
            current = current_job.result()
    for line in trial_bench.lines + current_bench.lines:
        print(line)
    compare(trial, current, arguments.ignore_status_bit)
    print("TRACE PASS")


if __name__ == "__main__":
    try:
        main()
    except TraceFailure as failure:
        print(f"TRACE FAIL: {failure}")
        sys.exit(1)
