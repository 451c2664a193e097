#!/usr/bin/env python3
# Unit test runner

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

HEAP_SOURCES = [
    "rtl/deadline_heap.sv",
    "rtl/heap_level.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_64x64.sv",
    "sim/macros/fakeregfile_64x64.v",
    "sim/cells/ICGx2_ASAP7_75t_L.v",
]

# name: (bench top, bench file, design files, parameter sets, seeds)
TESTS = {
    "deadline_heap": (
        "deadline_heap_tb",
        "tests/unit/deadline_heap_tb.sv",
        HEAP_SOURCES,
        [{"HEAP_FLOP_LEVELS": 6}, {"HEAP_FLOP_LEVELS": 5}],
        [1, 2],
    ),
    "request_issuer": (
        "request_issuer_tb",
        "tests/unit/request_issuer_tb.sv",
        ["rtl/request_issuer.sv", "rtl/issuer_buffer.sv"] + HEAP_SOURCES,
        [{"HEAP_FLOP_LEVELS": 6}, {"HEAP_FLOP_LEVELS": 5}],
        [1, 2],
    ),
    "ring_path": (
        "ring_path_tb",
        "tests/unit/ring_path_tb.sv",
        [
            "rtl/ring_node.sv",
            "rtl/ring_bridge.sv",
            "rtl/control_registers.sv",
            "rtl/event_counter.sv",
            "rtl/reset_sync.sv",
            "rtl/sync_2ff.sv",
            "rtl/clock_gate.sv",
            "sim/cells/ICGx2_ASAP7_75t_L.v",
        ],
        [{}],
        [1, 2, 3],
    ),
}

# Bad cases: a patch on the RTL that the named test must catch
BAD_CASES = {
    "unit_heap_no_bypass.patch": "deadline_heap",
    "unit_issuer_room.patch": "request_issuer",
    "unit_ring_stale_ack.patch": "ring_path",
}


def build(name, source_root, work, parameters, threads):
    top, bench, design, _, _ = TESTS[name]
    label = "_".join([name] + [f"{key}{value}" for key, value in parameters.items()])
    object_dir = work / label
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", top, "-Mdir", str(object_dir), "-o", "sim",
    ]
    command += [f"-G{key}={value}" for key, value in parameters.items()]
    command += [str(source_root / path) for path in [bench] + design]
    print(f"build {label}", flush=True)
    log = work / f"{label}.build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL build {label}, see {log}", flush=True)
        return None
    return object_dir / "sim", label


def run(binary, label, seed, timeout, quiet, bad_case=False):
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {label} seed {seed}: timed out after {timeout} s", flush=True)
        return False
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    if not quiet:
        for line in lines:
            print(f"  {line}", flush=True)
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "UNIT PASS"
    if bad_case:
        print(f"     {label} seed {seed} {'passed' if passed else 'failed'}", flush=True)
    else:
        print(f"{'ok  ' if passed else 'FAIL'} {label} seed {seed}", flush=True)
    return passed


def run_test(name, source_root, work, threads, timeout, quiet, bad_case=False):
    passed = True
    for parameters in TESTS[name][3]:
        built = build(name, source_root, work, parameters, threads)
        if built is None:
            passed = False
            continue
        binary, label = built
        for seed in TESTS[name][4]:
            passed &= run(binary, label, seed, timeout, quiet, bad_case)
    return passed


def run_case(patch, name, work, threads, timeout):
    copy = work / "cases" / patch.removesuffix(".patch")
    if copy.exists():
        shutil.rmtree(copy)
    for folder in ["rtl", "sim", "tests/unit"]:
        shutil.copytree(ROOT / folder, copy / folder)
    applied = subprocess.run(["patch", "-p1", "-s", "-d", str(copy), "-i", str(CASES / patch)])
    if applied.returncode != 0:
        print(f"FAIL case {patch}: the patch does not apply", flush=True)
        return False
    print(f"case {patch}: {name} must fail", flush=True)
    caught = not run_test(name, copy, copy, threads, timeout, quiet=True, bad_case=True)
    print(f"{'ok  ' if caught else 'FAIL'} case {patch} {'caught' if caught else 'not caught'}", flush=True)
    return caught


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit tests")
    parser.add_argument("tests", nargs="*", help="tests to run (default: all)")
    parser.add_argument("--build", default="build/unit", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    parser.add_argument("--cases", action="store_true", help="check that each bad case fails its test")
    parser.add_argument("--quiet", action="store_true", help="print only the verdict of each run")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return 1
    work = (ROOT / arguments.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    results = []
    if arguments.cases:
        for patch, name in BAD_CASES.items():
            if not arguments.tests or name in arguments.tests:
                results.append(run_case(patch, name, work, arguments.threads, arguments.timeout))
    else:
        for name in arguments.tests or TESTS:
            if name not in TESTS:
                print(f"FAIL unknown test {name}")
                return 1
            results.append(run_test(name, ROOT, work, arguments.threads, arguments.timeout, arguments.quiet))

    what = "bad cases" if arguments.cases else "unit tests"
    if results and all(results):
        print(f"{what}: all {'caught' if arguments.cases else 'passed'}")
        return 0
    print(f"{what}: FAILED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
