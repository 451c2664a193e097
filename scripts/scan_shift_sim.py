#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_ODB = ROOT / "build/flow/results/asap7/gap_recovery/base/3_3_place_gp.odb"
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
EXTRA_CYCLES = 256


def fail(message):
    print(f"scan shift: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def write_netlist(odb, netlist, build):
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
        build / "write_netlist.log")
    if not netlist.exists():
        fail(f"openroad wrote no {netlist}")


def parse_netlist(text, top):
    match = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    body = match.group(0)

    ports = {}
    instances = []
    aliases = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("module "):
            continue
        declaration = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            ports[declaration.group(5)] = (declaration.group(1), width)
            continue
        if statement.startswith("wire ") or statement.startswith("endmodule"):
            continue
        assignment = re.match(r"^assign (.+?) = (.+)$", statement)
        if assignment:
            aliases[assignment.group(1).strip()] = assignment.group(2).strip()
            continue
        cell = re.match(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not cell:
            fail(f"unparsed netlist statement: {statement[:120]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}
        instances.append((cell.group(1), cell.group(2).strip(), pins))
    return ports, instances, aliases


def trace_chains(ports, instances, aliases):
    drivers = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (master, name, pins)
    for target, source in aliases.items():
        drivers[target] = ("assign", target, {"A": source})

    inputs = set()
    for port, (direction, width) in ports.items():
        if direction == "input":
            inputs.update([f"{port}[{bit}]" for bit in range(width)] if width else [port])

    outputs = []
    for port, (direction, width) in sorted(ports.items()):
        if direction == "output" and port.startswith("scan"):
            outputs.extend([f"{port}[{bit}]" for bit in range(width)] if width else [port])

    chains = []
    for out_port in outputs:
        net, flops, lockups, inversions = out_port, 0, 0, 0
        while net not in inputs:
            if net not in drivers:
                fail(f"{out_port}: net {net} has no driver")
            master, name, pins = drivers[net]
            if master.startswith("SDFH"):
                # SDFH has only QN, so every flop inverts the shifted bit
                flops += 1
                inversions += 1
                net = pins["SI"]
            elif master.startswith("DLLx"):
                # a lockup latch, open while its clock is low, holds the bit for half a cycle
                lockups += 1
                net = pins["D"]
            elif master == "assign" or re.match(r"^(BUF|HB)", master):
                net = pins["A"]
            elif re.match(r"^(INV|CKINV)", master):
                inversions += 1
                net = pins["A"]
            else:
                fail(f"{out_port}: the chain passes through {name} ({master})")
            if flops > 100000:
                fail(f"{out_port}: the chain loops")
        chains.append({"in": net, "out": out_port, "length": flops, "lockups": lockups, "invert": inversions % 2})
    return chains


def read_liberty_cells(masters, build):
    groups = {}
    for flavor in sorted({FLAVORS[m.rsplit("_", 1)[1]] for m in masters if m.rsplit("_", 1)[1] in FLAVORS}):
        for path in sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_*_{flavor}_TT_*.lib*")):
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for master in masters:
                if master in groups:
                    continue
                start = text.find(f"cell ({master})")
                if start < 0:
                    continue
                depth, index = 0, text.index("{", start)
                while True:
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                groups[master] = text[start:index + 1]
    missing = sorted(set(masters) - set(groups))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    liberty = build / "cells.lib"
    liberty.write_text("library (scan_cells) {\n" + "\n".join(groups[m] for m in sorted(groups)) + "\n}\n")
    return liberty


def write_models(instances, build):
    masters = sorted({master for master, _, _ in instances})
    own = {path.stem: path for path in (ROOT / "sim/cells").glob("*.v")}
    own.update({path.stem: path for path in (ROOT / "sim/macros").glob("*.v")})
    empty = [m for m in masters if m.startswith("TAPCELL") or m.startswith("FILLER") or m.startswith("DECAP")]
    kit = [m for m in masters if m not in own and m not in empty]

    # Liberty functions to Verilog
    liberty = read_liberty_cells(kit, build)
    models = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        build / "cells_yosys.log")
    with open(models, "a") as handle:
        for master in empty:
            handle.write(f"\nmodule {master} ();\nendmodule\n")

    return [models] + [own[m] for m in masters if m in own]


def write_bench(ports, chains, clocks, build):
    total = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    chain_ports = {c["in"].split("[")[0] for c in chains}
    for port, (direction, width) in sorted(ports.items()):
        kind = "wire" if direction == "output" or port in chain_ports else "logic"
        lines.append(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{port};")
    count = len(chains)
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int TOTAL = {total};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "  localparam int LOCKUPS [CHAINS] = '{" + ", ".join(str(c["lockups"]) for c in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};",
        "  localparam string NAME [CHAINS] = '{" + ", ".join(f'"{c["in"]} -> {c["out"]}"' for c in chains) + "};",
        "",
        "  logic [CHAINS-1:0] chain_in;",
        "  logic [CHAINS-1:0] chain_out;",
        "  bit history [CHAINS][TOTAL];",
        "  int first_error [CHAINS];",
        "  int checked [CHAINS];",
        "  int failed;",
        "  logic [31:0] lfsr;",
        "",
        "  gap_recovery dut (.*);",
        "",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"  assign {chain['in']} = chain_in[{index}];")
        lines.append(f"  assign chain_out[{index}] = {chain['out']};")
    driven = chain_ports | set(clocks) | {"scan_en", "scan_mode"}
    rests = [p for p, (d, _) in sorted(ports.items()) if d == "input" and p not in driven]
    lines += [
        "",
        "  initial begin",
        "    " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        "    scan_en = 1'b1;",
        "    scan_mode = 1'b1;",
    ]
    for port in rests:
        value = "'1" if port.endswith("rst_n") else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    lfsr = 32'h1d872b41;",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      first_error[c] = -1;",
        "      checked[c] = 0;",
        "    end",
        "",
        "    // shift every chain at once",
        "    for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle >= LENGTH[c]) begin",
        "          checked[c]++;",
        "          if (chain_out[c] !== (history[c][cycle - LENGTH[c]] ^ INVERT[c]) && first_error[c] < 0) begin",
        "            first_error[c] = cycle - LENGTH[c];",
        "            $display(\"chain %s: bit %0d came out as %b, expected %b\", NAME[c], cycle - LENGTH[c],",
        "                     chain_out[c], history[c][cycle - LENGTH[c]] ^ INVERT[c]);",
        "          end",
        "        end",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        history[c][cycle] = lfsr[0];",
        "        chain_in[c] = lfsr[0];",
        "      end",
        "      #1;",
        "      " + " ".join(f"{clock} = 1'b1;" for clock in clocks),
        "      #5;",
        "      " + " ".join(f"{clock} = 1'b0;" for clock in clocks),
        "      #4;",
        "      if ((cycle + 1) % 500 == 0) $display(\"shifted %0d of %0d cycles\", cycle + 1, TOTAL);",
        "    end",
        "",
        "    // report each chain",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (first_error[c] >= 0 || checked[c] == 0) begin",
        "        failed++;",
        "        $display(\"chain %s: %0d flops, %0d lockup latches, FAILED at bit %0d\", NAME[c], LENGTH[c], LOCKUPS[c],",
        "                 first_error[c]);",
        "      end else begin",
        "        $display(\"chain %s: %0d flops, %0d lockup latches, %0s, %0d bits passed\", NAME[c], LENGTH[c], LOCKUPS[c],",
        "                 INVERT[c] ? \"inverting\" : \"non-inverting\", checked[c]);",
        "      end",
        "    end",
        "    if (failed > 0) begin",
        "      $display(\"scan shift: %0d of %0d chains failed\", failed, CHAINS);",
        "      $fatal(1);",
        "    end",
        "    $display(\"scan shift: %0d chains passed\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    bench = build / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=DEFAULT_ODB)
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--edit", type=Path, help="sed script applied to the netlist before simulation")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    build = args.build.resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    if not args.odb.exists():
        fail(f"no database {args.odb}")
    start = time.time()

    # write and trace the netlist
    netlist = build / f"{top}.v"
    print(f"writing the netlist of {args.odb}", flush=True)
    write_netlist(args.odb.resolve(), netlist, build)
    text = netlist.read_text()
    ports, instances, aliases = parse_netlist(text, top)
    chains = trace_chains(ports, instances, aliases)
    if not chains:
        fail("the netlist has no scan outputs")
    for chain in chains:
        print(f"traced {chain['in']} -> {chain['out']}: {chain['length']} flops, {chain['lockups']} lockup latches", flush=True)

    # cut the netlist for a bad case
    if args.edit:
        edited = build / f"{top}_edited.v"
        with open(edited, "w") as handle:
            result = subprocess.run(["sed", "-f", str(args.edit.resolve()), str(netlist)], stdout=handle)
        if result.returncode != 0:
            fail(f"sed -f {args.edit} failed")
        if edited.read_text() == text:
            fail(f"{args.edit} changed nothing")
        print(f"applied {args.edit.name} to the netlist", flush=True)
        netlist = edited

    # build the simulation
    models = write_models(instances, build)
    bench = write_bench(ports, chains, clocks, build)
    print(f"building with Verilator ({len(instances)} instances)", flush=True)
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--Mdir", str(build / "obj"), str(bench), str(netlist)] + [str(m) for m in models],
        build / "verilator.log")
    print(f"built in {time.time() - start:.0f} s", flush=True)

    # shift
    shift_start = time.time()
    log = build / "shift.log"
    with open(log, "w") as handle:
        process = subprocess.Popen([str(build / "obj/Vscan_shift_tb")], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            print(line, end="", flush=True)
            handle.write(line)
        process.wait()
    passed = re.search(r"^scan shift: (\d+) chains passed$", log.read_text(), re.M)
    print(f"shifted in {time.time() - shift_start:.0f} s", flush=True)
    if process.returncode != 0 or not passed or int(passed.group(1)) != len(chains):
        fail(f"simulation exited with {process.returncode}, see {log}")


if __name__ == "__main__":
    main()
