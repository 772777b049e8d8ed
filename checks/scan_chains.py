# ============================================================================
# scan_chains.py : trace scan chains of a database from their outputs
# ============================================================================

import argparse
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lane-chains")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None:
    print(f"SCAN FAIL cannot read {arguments.odb}")
    sys.stdout.flush()
    os._exit(1)
block = database.getChip().getBlock()
lane_chains = json.load(open(arguments.lane_chains))["chains"] if arguments.lane_chains else None


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return drivers, inputs


def clock_port(net):
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers, _ = driver_of(net)
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


# ----------------------------------------------------------------------------
# Walk back from each scan output
# ----------------------------------------------------------------------------
# Buffers and delay cells pass the bit, inverters and scan flops invert it.
# A lane instance adds the length and inversion of its own chain.
visited = set()
chains = {}
errors = []
outputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())),
                 key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))

for bterm in outputs:
    chain = int(re.search(r"\d+", bterm.getName()).group())
    net = bterm.getNet()
    length = 0
    inverted = 0
    clocks = set()
    start = None
    problem = None
    for _ in range(100000):
        if net is None:
            problem = "unconnected"
            break
        drivers, inputs = driver_of(net)
        if not drivers and len(inputs) == 1 and re.fullmatch(r"scan_in\[\d+\]", inputs[0].getName()):
            start = int(re.search(r"\d+", inputs[0].getName()).group())
            break
        if len(drivers) != 1:
            problem = f"net {net.getName()} has {len(drivers)} drivers"
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|HB\d|CKBUF)", master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"(INV|CKINV)", master):
            inverted ^= 1
            net = inst.findITerm("A").getNet()
        elif master.startswith("SDFH"):
            if inst.getName() in visited:
                problem = f"{inst.getName()} is reached twice"
                break
            visited.add(inst.getName())
            length += 1
            inverted ^= 1
            clocks.add(clock_port(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("SI").getNet()
        elif master == "rxe_lane" and lane_chains is not None:
            pin = drivers[0].getMTerm().getName()
            lane_chain = lane_chains.get(re.search(r"\d+", pin).group())
            if lane_chain is None or lane_chain["start"] is None:
                problem = f"lane chain behind {inst.getName()}/{pin} is broken"
                break
            length += lane_chain["length"]
            inverted ^= lane_chain["inverted"]
            clocks.add("core_clk")
            net = inst.findITerm(f"scan_in[{lane_chain['start']}]").getNet()
        else:
            problem = f"reaches {inst.getName()} ({master})"
            break
    else:
        problem = "does not end"

    chains[str(chain)] = {"start": start, "length": length, "inverted": inverted,
                          "clocks": sorted(clock for clock in clocks if clock)}
    if problem:
        errors.append(f"chain {chain} {problem}")
    elif start != chain:
        errors.append(f"chain {chain} starts at scan_in[{start}]")
    elif len(clocks) != 1 or None in clocks:
        errors.append(f"chain {chain} is clocked from {sorted(map(str, clocks))}")

# ----------------------------------------------------------------------------
# Every scan flop on a chain
# ----------------------------------------------------------------------------
scan_flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
missing = [name for name in scan_flops if name not in visited]
if missing:
    errors.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, e.g. {missing[0]}")

json.dump({"design": block.getName(), "scan_flops": len(scan_flops), "chains": chains, "errors": errors},
          open(arguments.out, "w"), indent=1)
for chain, entry in chains.items():
    print(f"chain {chain:>2}: {entry['length']:>4} flops from scan_in[{entry['start']}], "
          f"{'inverting' if entry['inverted'] else 'non-inverting'}, {' '.join(entry['clocks'])}")
for error in errors:
    print(f"SCAN FAIL {block.getName()}: {error}")
sys.stdout.flush()
os._exit(1 if errors else 0)
