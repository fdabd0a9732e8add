#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a usmac database, placed or final."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = [PDK / "sg13g2_sram" / "verilog" / f"{name}.v" for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)]
CHAINS = 16
THREADS = 4


def fail(message):
    print(message)
    print("SCAN FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{command[0]} stopped with status {status}, see {log}")


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$", line)
        if header:
            index, clock, length, first, last = header.groups()
            if not index == first == last:
                fail(f"chain {index} runs from scan_in[{first}] to scan_out[{last}]")
            current = int(index)
            chains[current] = {"clock": clock, "length": int(length), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip())
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


def count_flops(netlist):
    scan = 0
    plain = []
    cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)")
    for line in Path(netlist).read_text().splitlines():
        match = cell.match(line)
        if not match:
            continue
        master = match.group(1)
        if master.startswith("sg13g2_sdf"):
            scan += 1
        # Hold buffers (sg13g2_dlygate*) share the latches' prefix, so latches are matched as dlh and dll.
        elif re.match(r"sg13g2_(df|dl[hl])", master):
            plain.append(f"{match.group(2)} ({master})")
    return scan, plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default="build/flow/results/ihp-sg13g2/usmac/base/3_place.odb")
    parser.add_argument("--chains", default="build/flow/reports/ihp-sg13g2/usmac/base/3_scan_chains.txt")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)

    # Netlist from the database
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = work / f"{Path(args.database).stem}.v"
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {args.database}\nwrite_verilog {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)],
            work / "write_netlist.log")

    # Full scan: every flop is a scan flop and sits on exactly one chain
    scan, plain = count_flops(netlist)
    listed = sum(chain["length"] for chain in chains.values())
    if plain:
        fail(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    if scan != listed:
        fail(f"netlist has {scan} scan flops, chains list {listed}")

    # Cell models from Liberty, SRAMs as empty modules
    # The SRAM outputs reach no scan input, because test_mode holds MEN low, so a stub leaves the shift path as built.
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
        work / "cells.log")
    macros = work / "macros.v"
    run(["yosys", "-q", "-p",
         f"read_verilog -DFUNCTIONAL -lib {' '.join(map(str, MACROS))}; write_verilog -noattr -blackboxes {macros}"],
        work / "macros.log")
    if re.search(r"^module sg13g2_slgcp_1\b", cells.read_text(), re.M):
        fail("Yosys wrote a model of sg13g2_slgcp_1, which the testbench also defines")

    # Build
    objects = work / "obj"
    run(["verilator", "--binary", "--timing", "-O1", "--threads", "1", "-j", str(THREADS),
         "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique",
         "--top-module", "usmac_scan_tb", "--timescale", "1ns/1ps", "-Mdir", str(objects),
         str(cells), str(macros), str(netlist), "tb/usmac_scan_tb.sv"],
        work / "verilator.log")

    # Shift from a random start
    lengths = [f"+length{index}={chain['length']}" for index, chain in sorted(chains.items())]
    command = [str(objects / "Vusmac_scan_tb"), *lengths, f"+seed={args.seed}",
               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (work / "shift.log").write_text(result.stdout + result.stderr)

    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        match = re.match(r"chain\s+(\d+)\s+(.*)$", line)
        if match:
            index = int(match.group(1))
            print(f"chain {index:2d}  {chains[index]['clock']:7s}  {match.group(2)}")
    chain_lines = [line for line in lines if line.startswith("chain")]
    if result.returncode != 0 or len(chain_lines) != CHAINS or not lines or lines[-1] != "SCAN PASS":
        print(f"see {work / 'shift.log'}")
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
