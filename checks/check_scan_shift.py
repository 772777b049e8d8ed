#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : scan shift simulation of the placed netlists
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKS = ROOT / "checks"
LANE_RESULTS = ROOT / "build/rxe_lane/results/asap7/rxe_lane/base"
CLUSTER_RESULTS = ROOT / "build/rxe_cluster/results/asap7/rxe_cluster/base"
STAGES = ["6_final", "5_route", "5_2_route", "5_1_grt", "4_cts", "3_place"]
PATTERN_BITS = 64
TIME_LIMIT = 3600


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT, env=dict(os.environ, **(environment or {})))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIME_LIMIT} s")
    log.write_text(result.stdout)
    return result


def latest_stage(results):
    placed = results / "3_place.odb"
    if not placed.is_file():
        fail(f"missing {placed}")
    for stage in STAGES:
        path = results / f"{stage}.odb"
        if path.is_file() and path.stat().st_mtime >= placed.stat().st_mtime:
            return path
    return placed


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only, so each module is copied for L and SL under
# build/. Flop outputs get 20 ps, because with zero delays a flop behind a
# longer clock branch takes its neighbour's new value.
def cell_models(work):
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    names = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
    primitives = {}
    modules = []
    for name in names:
        path = folder / name
        if not path.is_file():
            fail(f"missing cell models {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)
        if "SEQ" in name:
            text = re.sub(r"\bbuf \((QN?), ", r"buf #0.02 (\1, ", text)
        modules.append(text)

    models = work / "asap7_cells.v"
    with models.open("w") as output:
        output.write("`timescale 1ns/10ps\n")
        output.write("\n".join(primitives.values()) + "\n")
        for flavour in ("R", "L", "SL"):
            for text in modules:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    return models


# ----------------------------------------------------------------------------
# Netlist and chains of one level
# ----------------------------------------------------------------------------
def netlist_and_chains(name, database, work, lane_chains=None):
    if not database.is_file():
        fail(f"missing {database}")
    netlist = work / f"{name}.v"
    result = run(["openroad", "-no_splash", "-exit", "-threads", "1", str(CHECKS / "write_netlist.tcl")],
                 work / f"{name}_netlist.log", {"NETLIST_ODB": str(database), "NETLIST_FILE": str(netlist)})
    if result.returncode != 0 or not netlist.is_file():
        fail(f"write_verilog of {database} failed, see {work / (name + '_netlist.log')}")

    chains = work / f"{name}_chains.json"
    command = ["openroad", "-python", "-no_splash", str(CHECKS / "scan_chains.py"),
               "--odb", str(database), "--out", str(chains)]
    if lane_chains:
        command += ["--lane-chains", str(lane_chains)]
    result = run(command, work / f"{name}_chains.log")
    print("\n".join(line for line in result.stdout.splitlines() if "ORD-0039" not in line))
    if result.returncode != 0 or not chains.is_file():
        fail(f"{name}: chains could not be traced")
    return netlist, chains


def port_list(netlist, module):
    text = netlist.read_text()
    header = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"{netlist} holds no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              header.group(2), re.M):
        for port in names.split(","):
            ports[port.strip()] = direction
    return ports


def testbench_includes(module, netlist, chains, work):
    ports = port_list(netlist, module)
    connections = []
    for port, direction in ports.items():
        if port in ("core_clk", "apb_clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in ("core_rst_n", "apb_rst_n", "scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
    (work / "dut.svh").write_text(f"{module} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    entries = json.load(open(chains))["chains"]
    count = len(entries)
    if sorted(map(int, entries)) != list(range(count)):
        fail(f"{module}: scan outputs are not numbered 0 to {count - 1}")
    order = [entries[str(chain)] for chain in reversed(range(count))]
    lengths = "".join(f"    {chain}: return {entries[str(chain)]['length']};\n" for chain in range(count))
    inverted = "".join(str(entry["inverted"]) for entry in order)
    on_apb = "".join("1" if entry["clocks"] == ["apb_clk"] else "0" for entry in order)
    (work / "chains.svh").write_text(
        f"localparam int CHAINS       = {count};\n"
        f"localparam int PATTERN_BITS = {PATTERN_BITS};\n"
        f"localparam int MAX_LENGTH   = {max(entry['length'] for entry in order)};\n"
        f"localparam logic [CHAINS-1:0] INVERTED = {count}'b{inverted};\n"
        f"localparam logic [CHAINS-1:0] ON_APB   = {count}'b{on_apb};\n"
        f"function automatic int chain_length(int chain);\n  case (chain)\n{lengths}"
        f"    default: return 0;\n  endcase\nendfunction\n")


def simulate(module, files, netlist, chains, work):
    testbench_includes(module, netlist, chains, work)
    image = work / "scan_shift.vvp"
    result = run(["iverilog", "-g2012", "-I", str(work), "-o", str(image), "-s", "scan_shift_tb",
                  str(CHECKS / "scan_shift_tb.sv"), *map(str, files)], work / "compile.log")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{module}: iverilog exited with {result.returncode}, see {work / 'compile.log'}")
    result = run(["vvp", "-n", str(image)], work / "simulation.log")
    for line in result.stdout.splitlines():
        if line.startswith("SCAN"):
            print(line)
    if result.returncode != 0 or "SCAN PASS" not in result.stdout:
        fail(f"{module}: see {work / 'simulation.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--lane-odb", type=pathlib.Path)
    parser.add_argument("--cluster-odb", type=pathlib.Path)
    arguments = parser.parse_args()

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    work = arguments.work.resolve()
    lane_odb = (arguments.lane_odb or latest_stage(LANE_RESULTS)).resolve()
    cluster_odb = (arguments.cluster_odb or latest_stage(CLUSTER_RESULTS)).resolve()
    macros = sorted((ROOT / "rtl/macros").glob("*.sv"))

    # Lane alone
    print(f"rxe_lane from {lane_odb}")
    (work / "lane").mkdir(parents=True, exist_ok=True)
    models = cell_models(work)
    lane_netlist, lane_chains = netlist_and_chains("rxe_lane", lane_odb, work / "lane")
    simulate("rxe_lane", [models, *macros, lane_netlist], lane_netlist, lane_chains, work / "lane")

    # Cluster with the lane netlist in each lane
    print(f"rxe_cluster from {cluster_odb}")
    (work / "cluster").mkdir(parents=True, exist_ok=True)
    cluster_netlist, cluster_chains = netlist_and_chains("rxe_cluster", cluster_odb, work / "cluster",
                                                         lane_chains)
    simulate("rxe_cluster", [models, *macros, lane_netlist, cluster_netlist], cluster_netlist,
             cluster_chains, work / "cluster")

    print("SCAN PASS both levels")


if __name__ == "__main__":
    main()
