#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "scripts/four_state_tb.sv"
TIMEOUT_SECONDS = 1200


def fail(message):
    print(f"four-state: FAIL: {message}", flush=True)
    sys.exit(1)


def cast_enum_choices(path):
    # Icarus refuses a bare "state <= c ? A : B" into an enum variable. Wrap it in
    # a cast to the enum's type rather than rewriting it as an if, which would
    # turn an unknown condition into a known branch.
    text = path.read_text()
    types = dict((name, kind) for kind, name in re.findall(r"^\s*(\w+_t)\s+(\w+)\s*;", text, re.M))
    count = 0

    def wrap(match):
        nonlocal count
        if match.group(2) not in types:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{types[match.group(2)]}'({match.group(3)});"

    text = re.sub(r"^(\s*(\w+)\s*<=\s*)([^;?]+\?\s*[A-Z]\w*\s*:\s*[A-Z]\w*)\s*;", wrap, text, flags=re.M)
    path.write_text(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build/fourstate")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    for tool in ("iverilog", "vvp", "patch"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    start = time.time()

    # copy the sources
    sources = []
    for name in design["files"]:
        copy = build / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy)
        sources.append(copy)
    models = sorted((ROOT / "sim/macros").glob("*.v")) + sorted((ROOT / "sim/cells").glob("*.v"))

    # apply the bad case
    if args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "-i", str(args.patch.resolve())], cwd=build)
        if result.returncode != 0:
            fail(f"{args.patch} does not apply")
        print(f"applied {args.patch.name} to the RTL copy", flush=True)

    for source in sources:
        count = cast_enum_choices(source)
        if count:
            print(f"cast {count} enum choices in {source.name} for Icarus", flush=True)

    # compile
    image = build / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb",
               f"-Pfour_state_tb.CORE_PERIOD_PS={round(periods['clk'] * 1000)}",
               f"-Pfour_state_tb.RING_PERIOD_PS={round(periods['ring_clk'] * 1000)}",
               str(BENCH)] + [str(path) for path in sources + models]
    with open(build / "iverilog.log", "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((build / "iverilog.log").read_text()[-3000:])
        fail(f"iverilog exited with {result.returncode}")
    print(f"compiled {len(sources)} RTL files and {len(models)} models in {time.time() - start:.0f} s", flush=True)

    # simulate
    log = build / "sim.log"
    with open(log, "w") as handle:
        process = subprocess.Popen(["timeout", str(TIMEOUT_SECONDS), "vvp", "-n", str(image)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=build)
        for line in process.stdout:
            print(line, end="", flush=True)
            handle.write(line)
        process.wait()
    if process.returncode == 124:
        fail(f"vvp ran past {TIMEOUT_SECONDS} s")
    output = log.read_text()
    print(f"simulated in {time.time() - start:.0f} s", flush=True)
    if process.returncode != 0 or "FAIL" in output or not re.search(r"^four-state: control outputs known", output, re.M):
        fail(f"vvp exited with {process.returncode}, see {log}")


if __name__ == "__main__":
    main()
