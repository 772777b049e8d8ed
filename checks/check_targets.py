# ============================================================================
# check_targets.py : floorplan, threshold and drop targets of both levels
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
LANE_RESULTS = ROOT / "build/rxe_lane/results/asap7/rxe_lane/base"
CLUSTER_RESULTS = ROOT / "build/rxe_cluster/results/asap7/rxe_cluster/base"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
LANE_UTILIZATION      = 54.0
CLUSTER_UTILIZATION   = 52.0
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT            = 32.0
CHANNEL_LIMIT         = 12.0
CLUSTER_ASPECT        = 1.5
ASPECT_TOLERANCE      = 0.03
LANE_ASPECT_LIMIT     = 2.0
LANE_TOP_LAYER        = "M6"
CLUSTER_TOP_LAYER     = "M7"
CLUSTER_POWER_LAYERS  = {"M8", "M9"}
IR_DROP_LIMIT         = 2.0
LANE_COUNT            = 4

# Later stages first
STAGES = ["6_final", "5_route", "5_2_route", "5_1_grt", "4_cts", "3_place"]

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item:<28} {figure}")


# openroad -python prints a traceback for sys.exit, so the process ends here
def finish(failed):
    print("TARGETS PASS" if failed == 0 else "TARGETS FAIL")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


def stop(message):
    print(f"FAIL  {message}")
    finish(1)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_config(path):
    if not path.is_file():
        stop(f"missing flow settings {path}")
    settings = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, path):
    if name not in settings or settings[name] == "":
        stop(f"{path} sets no {name}")
    return settings[name]


def latest_stage(results):
    placed = results / "3_place.odb"
    if not placed.is_file():
        stop(f"missing {placed}")
    for stage in STAGES:
        path = results / f"{stage}.odb"
        if path.is_file() and path.stat().st_mtime >= placed.stat().st_mtime:
            return path
    return placed


def read_block(path):
    if not path.is_file():
        stop(f"missing {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        stop(f"cannot read {path}")
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def instance_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def lef_size(path, macro):
    if not path.is_file():
        stop(f"missing lane LEF {path}")
    text = path.read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        stop(f"{path} gives no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def ir_figure(path):
    if not path.exists():
        return None, None
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, ValueError):
        stop(f"cannot read {path}")
    if "ir_drop_pct" in figures:
        return float(figures["ir_drop_pct"]), path
    return None, None


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
def utilization(block_floorplan, settings, config):
    cells = instance_area(block_floorplan)
    measured = 100.0 * cells / area(block_floorplan, block_floorplan.getCoreArea())
    if "CORE_AREA" in settings:
        x0, y0, x1, y1 = map(float, settings["CORE_AREA"].split())
        configured = 100.0 * cells / ((x1 - x0) * (y1 - y0))
    else:
        configured = float(setting(settings, "CORE_UTILIZATION", config))
    return configured, measured


def slvt_share(block):
    logic = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock()
             and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
    slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]
    return 100.0 * len(slvt) / max(len(logic), 1), len(slvt), len(logic)


def pins_off_north(block):
    top = block.getDieArea().yMax()
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
        if not boxes or any(box.yMax() != top for box in boxes):
            misplaced.append(bterm.getName())
    return misplaced


def pin_layers(block):
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
    return layers


def supply_layers(block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.add(wire.getTechLayer().getName())
    return layers


def signal_layers(block):
    layers = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layers.add(decoder.getLayer().getName())
    return layers


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def highest(layers):
    return max(layers, key=layer_number) if layers else "none"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-config", type=pathlib.Path, default=ROOT / "flow/rxe_lane/config.mk")
    parser.add_argument("--cluster-config", type=pathlib.Path, default=ROOT / "flow/cluster/config.mk")
    parser.add_argument("--lane-odb", type=pathlib.Path)
    parser.add_argument("--cluster-odb", type=pathlib.Path)
    parser.add_argument("--lane-lef", type=pathlib.Path, default=ROOT / "build/rxe_lane/abstract/rxe_lane.lef")
    parser.add_argument("--lane-signoff", type=pathlib.Path, default=ROOT / "build/signoff/rxe_lane")
    parser.add_argument("--cluster-signoff", type=pathlib.Path, default=ROOT / "build/signoff/rxe_cluster")
    arguments = parser.parse_args()

    lane_settings = read_config(arguments.lane_config)
    cluster_settings = read_config(arguments.cluster_config)
    lane_odb = arguments.lane_odb or latest_stage(LANE_RESULTS)
    cluster_odb = arguments.cluster_odb or latest_stage(CLUSTER_RESULTS)
    print(f"lane    {lane_odb}")
    print(f"cluster {cluster_odb}")

    # Utilization at the floorplan
    for name, results, settings, config, target in (
            ("lane", LANE_RESULTS, lane_settings, arguments.lane_config, LANE_UTILIZATION),
            ("top", CLUSTER_RESULTS, cluster_settings, arguments.cluster_config, CLUSTER_UTILIZATION)):
        _, floorplan = read_block(results / "2_1_floorplan.odb")
        configured, measured = utilization(floorplan, settings, config)
        passed = all(abs(value - target) <= UTILIZATION_TOLERANCE for value in (configured, measured))
        report(passed, f"utilization {name}",
               f"{configured:.1f}% set, {measured:.1f}% floorplan, target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")

    lane_database, lane = read_block(lane_odb)
    cluster_database, cluster = read_block(cluster_odb)

    # Threshold voltage
    for name, block in (("lane", lane), ("top", cluster)):
        share, slvt, cells = slvt_share(block)
        report(share <= SLVT_LIMIT, f"SLVT share {name}", f"{share:.1f}% ({slvt} of {cells} cells), limit {SLVT_LIMIT:.0f}%")

    # Lane placement at the top
    lanes = sorted((inst for inst in cluster.getInsts() if inst.getMaster().getName() == "rxe_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(lanes) != LANE_COUNT:
        report(False, "lane channels", f"{len(lanes)} rxe_lane instances, {LANE_COUNT} expected")
    else:
        channels = [microns(cluster, right.getBBox().xMin() - left.getBBox().xMax())
                    for left, right in zip(lanes, lanes[1:])]
        report(all(0 <= width <= CHANNEL_LIMIT for width in channels), "lane channels",
               " ".join(f"{width:.2f}" for width in channels) + f" um, limit {CHANNEL_LIMIT:.0f} um")

    # Aspect ratios
    core = cluster.getCoreArea()
    aspect = core.dx() / core.dy()
    report(abs(aspect - CLUSTER_ASPECT) <= ASPECT_TOLERANCE, "aspect top",
           f"{aspect:.3f} ({microns(cluster, core.dx()):.2f} x {microns(cluster, core.dy()):.2f} um), "
           f"target {CLUSTER_ASPECT} +/- {ASPECT_TOLERANCE}")
    core = lane.getCoreArea()
    aspect = max(core.dx(), core.dy()) / min(core.dx(), core.dy())
    report(aspect <= LANE_ASPECT_LIMIT, "aspect lane",
           f"{aspect:.3f} ({microns(lane, core.dx()):.2f} x {microns(lane, core.dy()):.2f} um), limit {LANE_ASPECT_LIMIT}")

    # Pins
    for name, block in (("top", cluster), ("lane", lane)):
        misplaced = pins_off_north(block)
        signals = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
        report(not misplaced, f"north pins {name}",
               f"{signals - len(misplaced)} of {signals} on the north edge"
               + (f", off: {' '.join(misplaced[:5])}" if misplaced else ""))

    # Lane outline against the LEF that the top reads
    die = lane.getDieArea()
    outline = (microns(lane, die.dx()), microns(lane, die.dy()))
    lef_outline = lef_size(arguments.lane_lef, "rxe_lane")
    master = cluster_database.findMaster("rxe_lane")
    top_outline = (microns(cluster, master.getWidth()), microns(cluster, master.getHeight())) if master else (0, 0)
    report(all(abs(a - b) < 0.001 for a, b in zip(outline, lef_outline)) and
           all(abs(a - b) < 0.001 for a, b in zip(outline, top_outline)), "lane outline",
           f"{outline[0]:.3f} x {outline[1]:.3f} um, LEF {lef_outline[0]:.3f} x {lef_outline[1]:.3f}, "
           f"top {top_outline[0]:.3f} x {top_outline[1]:.3f}")

    # Routing layers
    for name, block, settings, top_layer in (("lane", lane, lane_settings, LANE_TOP_LAYER),
                                             ("top", cluster, cluster_settings, CLUSTER_TOP_LAYER)):
        configured = setting(settings, "MAX_ROUTING_LAYER", name)
        pins = highest(pin_layers(block))
        wires = highest(signal_layers(block))
        passed = configured == top_layer and all(layer_number(layer) <= layer_number(top_layer)
                                                 for layer in (pins, wires) if layer != "none")
        report(passed, f"signal layers {name}",
               f"MAX_ROUTING_LAYER {configured}, pins up to {pins}, wires up to {wires}, limit {top_layer}")
    supplies = supply_layers(cluster)
    above = {layer for layer in supplies if layer_number(layer) > layer_number(CLUSTER_TOP_LAYER)}
    report(CLUSTER_POWER_LAYERS <= supplies and above <= CLUSTER_POWER_LAYERS, "supply layers top",
           " ".join(sorted(supplies, key=layer_number)))
    supplies = supply_layers(lane)
    report(layer_number(highest(supplies)) <= layer_number(LANE_TOP_LAYER), "supply layers lane",
           " ".join(sorted(supplies, key=layer_number)))

    # Static drop of both levels together
    lane_drop, lane_report = ir_figure(arguments.lane_signoff / "report.json")
    cluster_drop, cluster_report = ir_figure(arguments.cluster_signoff / "report.json")
    if lane_drop is None or cluster_drop is None:
        missing = " and ".join(str(folder) for folder, drop in ((arguments.lane_signoff, lane_drop),
                                                               (arguments.cluster_signoff, cluster_drop))
                               if drop is None)
        report(False, "IR drop both levels", f"no signoff ir_drop_pct for {missing} yet")
    else:
        total = lane_drop + cluster_drop
        report(total <= IR_DROP_LIMIT, "IR drop both levels",
               f"{lane_drop:.2f}% + {cluster_drop:.2f}% = {total:.2f}%, limit {IR_DROP_LIMIT:.1f}%")

    finish(failures)


main()
