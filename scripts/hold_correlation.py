# Flow and sign-off hold slack by path class

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

MARGINS = [0, 2, 4, 6, 8, 10, 15]


def fail(message):
    print(f"hold_correlation: FAIL {message}", flush=True)
    sys.exit(1)


# Read the endpoint table of 'report_checks -path_delay min -format end' (slack in ps).
def read_flow(path):
    slack = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            slack[match.group(1)] = float(match.group(4))
    if not slack:
        fail(f"no endpoint in {path}")
    return slack


# Read sign-off's hold slack per endpoint at one corner, the worse of the modes (ps).
def read_signoff(folder, corner, modes):
    slack, start = {}, {}
    for mode in modes:
        table = Path(folder) / mode / corner / "sta.tsv"
        if not table.exists():
            fail(f"no {table}")
        for line in table.read_text().splitlines():
            field = line.split("\t")
            if field[0] != "slack" or field[1] != "min" or field[2] not in ("hold", "output"):
                continue
            end, value = field[5], float(field[4]) * 1000
            if end not in slack or value < slack[end]:
                slack[end] = value
                start[end] = field[6] if len(field) > 6 else ""
    if not slack:
        fail(f"no hold slack in {folder}")
    return slack, start


def read_branches(path):
    branch = {}
    for line in Path(path).read_text().splitlines():
        name, clock_branch = line.split("\t")[:2]
        branch[name.replace("\\", "")] = clock_branch
    return branch


def path_class(end, start, branch):
    if "/" not in end:
        return "output port"
    inst, pin = end.rsplit("/", 1)
    if "/" not in start:
        return "input port"
    source = start.rsplit("/", 1)[0]
    if branch.get(inst) == "macro":
        return "functional, macro input"
    if pin == "SI" and source in branch:
        return "scan link, same branch" if branch[source] == branch.get(inst) else "scan link, other branch"
    return "functional, register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's endpoint table at the fast corner")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--branches", required=True, help="register, clock branch (from hold_branches.py)")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--below", type=float, default=18.0, help="the flow's slack that counts as near its margin (ps)")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff, start = read_signoff(args.signoff, args.corner, ["func", "shift"])
    branch = read_branches(args.branches)
    missing = [end for end in signoff if end not in flow]
    if missing:
        fail(f"{len(missing)} sign-off endpoints are not in the flow's table, {missing[0]} first")

    every = collections.defaultdict(list)
    near = collections.defaultdict(list)
    for end, value in signoff.items():
        kind = path_class(end, start[end], branch)
        every[kind].append(value - flow[end])
        if flow[end] < args.below:
            near[kind].append(value - flow[end])
    print(f"hold_correlation: {len(signoff)} endpoints at {args.corner}, sign-off minus flow in ps")
    print(f"{'class':28s} {'count':>6s} {'mean':>7s} {'worst':>7s} {'p1':>7s}")
    for kind, values in sorted(every.items()):
        values.sort()
        print(f"{kind:28s} {len(values):6d} {statistics.mean(values):7.2f} {values[0]:7.2f} "
              f"{values[max(0, len(values) // 100 - 1)]:7.2f}")
    print(f"hold_correlation: endpoints that the flow reads under {args.below} ps, and how many of them"
          " sign-off reads more than M ps lower")
    print(f"{'class':28s} {'count':>6s} " + " ".join(f"{'M=' + str(margin):>6s}" for margin in MARGINS))
    for kind, values in sorted(near.items()):
        print(f"{kind:28s} {len(values):6d} " + " ".join(f"{sum(value < -margin for value in values):6d}" for margin in MARGINS))


if __name__ == "__main__":
    main()
