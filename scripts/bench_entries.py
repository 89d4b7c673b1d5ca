#!/usr/bin/env python3
# Close latency with 16 and 64 rename entries

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_entries_cases as entries_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
TOP_FILE = "contour_tracer.sv"
ENTRIES_DEFAULT = re.compile(r"(parameter int RENAME_ENTRIES = )(\d+)")


class CannotRun(Exception):
    pass


def relative(path):
    return os.path.relpath(path, ROOT)


def read_design(path):
    # Take the RTL and the bench from a design description
    if not os.path.isfile(path):
        raise CannotRun("missing %s" % relative(path))
    with open(path) as f:
        design = json.load(f)
    files = design["files"]
    bench = design["bench"]["files"]
    for name in files + bench:
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise CannotRun("missing %s" % name)
    return files, bench, design["bench"]["top"]


def latency_limit(bench):
    with open(os.path.join(ROOT, bench[0])) as f:
        found = re.search(r"localparam int LATENCY_LIMIT = (\d+);", f.read())
    if not found:
        raise CannotRun("the bench has no LATENCY_LIMIT")
    return int(found.group(1))


def copy_top(files, entries, folder):
    # Copy the top with the entry count as RENAME_ENTRIES default, and list the copy instead
    tops = [name for name in files if os.path.basename(name) == TOP_FILE]
    if len(tops) != 1:
        raise CannotRun("the design names %d files %s" % (len(tops), TOP_FILE))
    with open(os.path.join(ROOT, tops[0])) as f:
        text, count = ENTRIES_DEFAULT.subn(r"\g<1>%d" % entries, f.read())
    if count != 1:
        raise CannotRun("%s sets RENAME_ENTRIES %d times, not once" % (tops[0], count))
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, TOP_FILE)
    with open(copy, "w") as f:
        f.write(text)
    return [copy if name == tops[0] else os.path.join(ROOT, name) for name in files]


def build(files, bench, top, folder, jobs):
    # Check the tools and the kit
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on PATH")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A", "libs.ref", "sky130_fd_sc_hd",
                       "verilog")
    cells = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
    for path in cells:
        if not os.path.isfile(path):
            raise CannotRun("missing %s (is PDK_ROOT set?)" % path)
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v")))
    if not models:
        raise CannotRun("no SRAM models in tb/models")

    # Build the bench on the copied top
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "--top-module", top,
               "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    command += cells + models + files + [os.path.join(ROOT, name) for name in bench]
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CannotRun("the build failed with status %d, see %s" % (status, relative(log_path)))
    return os.path.join(folder, "obj", "bench")


def play(binary, stem, folder, timeout):
    # Check the case files
    for kind in ("stim", "expected"):
        path = os.path.join(CASES, "%s_%s.hex" % (stem, kind))
        if not os.path.isfile(path):
            raise CannotRun("missing %s" % relative(path))

    # Play the case with the records traced
    log_path = os.path.join(folder, os.path.basename(stem) + ".log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([binary, "+test=" + stem, "+trace"], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CannotRun("%s gave no verdict within %d s" % (stem, timeout))
    with open(log_path) as f:
        lines = f.read().splitlines()
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    if status != 0 or not verdicts:
        raise CannotRun("%s: the simulator exited with status %d and %s, see %s" %
                        (stem, status, "a verdict" if verdicts else "no verdict",
                         relative(log_path)))

    # Collect the closes, timed and late, and the bench's reason for a failure
    timed = [int(line.split()[2]) for line in lines if line.startswith("TIMED ")]
    late = [int(line.split()[2]) for line in lines if line.startswith("LATE ")]
    reason = None
    if verdicts[-1] != "BENCH PASS":
        reason = re.sub(r" \(clk_px cycle.*$", "", verdicts[-1].split(": ", 1)[1])
    return timed, late, reason


def run_entries(entries, files, bench, top, out, jobs, timeout, limit):
    folder = os.path.join(out, "entries%d" % entries)
    print("Building the bench with RENAME_ENTRIES %d" % entries)
    start = time.time()
    binary = build(copy_top(files, entries, folder), bench, top, folder, jobs)
    print("  built in %.1f s" % (time.time() - start))

    # Play every scene
    worst = None
    failed = 0
    listed = entries_cases.scenes()
    for label, stem, _, _ in listed:
        timed, late, reason = play(binary, "%s/%s" % (entries_cases.folder(entries), stem),
                                   folder, timeout)
        if timed:
            worst = max([worst or 0] + timed)
        parts = []
        if timed:
            over = max(timed) > limit
            parts.append("%d cycles%s" % (max(timed), ", over the limit" if over else ""))
        if late:
            parts.append("at the line end as expected, %s" %
                         ("%d cycles" % late[0] if len(late) == 1 else
                          "%d to %d cycles for %d records" % (min(late), max(late), len(late))))
        if reason and not (timed and max(timed) > limit):
            parts.append("bench: %s" % reason)
        if reason:
            failed += 1
        print("  %s%s: %s" % ("FAIL " if reason else "", label,
                              ", ".join(parts) or "no close checked"))

    # Give the verdict of this entry count
    figure = "worst close %s cycles, limit %d" % ("none timed" if worst is None else worst, limit)
    if failed:
        print("FAIL entries %d: %s, %d of %d scenes fail, %.1f s" %
              (entries, figure, failed, len(listed), time.time() - start))
        return False
    print("PASS entries %d: %s, %d scenes, %.1f s" % (entries, figure, len(listed),
                                                      time.time() - start))
    return True


def main():
    parser = argparse.ArgumentParser(description="Close latency with 16 and 64 rename entries")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description that names the RTL and the bench")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bench_entries"))
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for each scene")
    parser.add_argument("--entries", type=int, nargs="+", default=list(entries_cases.ENTRY_COUNTS))
    args = parser.parse_args()

    passed = 0
    for entries in args.entries:
        try:
            files, bench, top = read_design(os.path.abspath(args.design))
            limit = latency_limit(bench)
            if run_entries(entries, files, bench, top, os.path.abspath(args.out), args.jobs,
                           args.timeout, limit):
                passed += 1
        except (CannotRun, OSError, KeyError, ValueError) as error:
            print("FAIL entries %d: cannot run, %s" % (entries, error))
    print("%d of %d entry counts pass" % (passed, len(args.entries)))
    return 0 if passed == len(args.entries) else 1


if __name__ == "__main__":
    sys.exit(main())
