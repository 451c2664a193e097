#!/usr/bin/env python3
# Strict tool run for the views

import argparse
import re
import subprocess
import sys
from pathlib import Path

# OpenROAD tags its messages, OpenSTA starts them with the word, and Tcl reports a failed command.
PROBLEM = re.compile(r"^(\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error|WARNING|ERROR)\b|invalid command name|\s+while executing)")


def main():
    parser = argparse.ArgumentParser(description="Run OpenROAD or OpenSTA on a views script and fail on any warning, error or early stop.")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--done", default="views: done", help="the line that the script prints last")
    parser.add_argument("--inputs", nargs="*", default=[], type=Path, help="files that must exist before the tool starts")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    name = arguments.log.stem

    # refuse missing inputs
    missing = [str(path) for path in arguments.inputs if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            print(f"views_check: FAIL {name}: {path} is missing or empty")
        return 1

    # run the tool
    arguments.log.parent.mkdir(parents=True, exist_ok=True)
    print(f"views_check: {name}: {' '.join(command)}", flush=True)
    problems, last = [], ""
    with open(arguments.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
            if PROBLEM.match(line):
                problems.append(line.rstrip())
            if line.strip():
                last = line.strip()
        status = process.wait()

    # judge the log
    failures = 0
    if status != 0:
        print(f"views_check: FAIL {name}: exit status {status}")
        failures += 1
    for line in problems:
        print(f"views_check: FAIL {name}: {line}")
        failures += 1
    if last != arguments.done:
        print(f"views_check: FAIL {name}: the last line is not '{arguments.done}' but '{last}'")
        failures += 1
    print(f"views_check: {name} {'passed' if failures == 0 else 'failed'} (log {arguments.log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
