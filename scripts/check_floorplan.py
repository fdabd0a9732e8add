#!/usr/bin/env python3
"""Hold the placed usmac layout and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

PLANNED_ORIENT = {
    **{f"u_bank{k}": ("N" if k % 2 == 0 else "FS") for k in range(8)},
    **{f"u_grant_table{n}": "N" for n in range(4)},
    "u_link_ram": "N",
    "u_flow_table": "N",
}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CHAINS = 16
DOMAINS = {"clk", "cfg_clk"}
TAP_FRACTIONS_NORTH = (1 / 6, 1 / 2, 5 / 6)
RELEASE_REGISTER = re.compile(r"u_builder(\d)\.(next_|slot_|lead_copy|enable_copy|max_burst_copy|pad_copy|"
                              r"timebase_sample|release_time|dispatch_|copies_fresh)")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|slgcp)")
# Legalisation moves the registers at the ends of a band sideways by up to about 19 um
BAND_SLACK = 20.0


def unescape(name):
    return name.replace("\\", "")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_def(path):
    """Die, components, pins, nets, blockages and special-wire layers of a DEF."""
    layout = {"components": {}, "pins": defaultdict(list), "nets": {}, "blockages": [],
              "special_layers": set(), "net_layers": set()}
    with open(path) as handle:
        text = handle.read()
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            layout["components"][unescape(name)] = (master, int(x), int(y), orient, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section):
        name = entry.split()[0] if entry.split() else None
        if not name:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry):
            layer, x1, y1, x2, y2, x, y, _ = port.groups()
            layout["pins"][unescape(name)].append((layer, int(x) + (int(x1) + int(x2)) // 2, int(y) + (int(y1) + int(y2)) // 2))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))]
        layout["nets"][unescape(found.group(1))] = connections
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", found.group(2)))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        found = re.search(r"PLACEMENT\s*(\+ SOFT)?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if found:
            layout["blockages"].append((bool(found.group(1)),) + tuple(int(value) for value in found.groups()[1:]))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", section.group(1)))
        layout["special_layers"].update(re.findall(r"\+ LAYER (\w+)", section.group(1)))
    return layout


def expand_pin_order(path):
    order = []
    with open(path) as pins:
        for line in pins:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            edge, port = line.split()[:2]
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", port)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                order += [(edge, f"{bus.group(1)}[{bit}]") for bit in range(first, last + step, step)]
            else:
                order.append((edge, port))
    return order


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, rule, detail):
        print(f"{'PASS' if condition else 'FAIL'} {rule}: {detail}")
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    sizes, blocks = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.def_file)
    check = Check()
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu

    # Outline and utilisation
    aspect = width / height
    check.expect(abs(aspect - 1.6) <= 0.01, "aspect", f"die {width:.1f} x {height:.1f} um is {aspect:.3f}:1")
    margin = float(config["CORE_MARGIN"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    skip = re.compile(r"sg13g2_(fill|decap|antenna)")
    missing = {component[0] for component in layout["components"].values() if component[0] not in sizes}
    check.expect(not missing, "views", f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout["components"].values()
                    if c[0] in sizes and c[0] not in blocks and not skip.match(c[0]))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout["components"].values() if c[0] in blocks)
    utilisation = (cell_area + macro_area) / core_area
    check.expect(0.45 <= utilisation <= 0.58, "utilisation",
                 f"{100 * utilisation:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2), "
                 "planned 50% at the start plus placement repair")

    # Macros: orientation, rows and keep-outs
    halo = float(config["MACRO_PLACE_HALO"].split()[0])
    macros = {}
    for name, (master, x, y, orient, status) in layout["components"].items():
        if master not in blocks:
            continue
        role = re.search(r"(u_bank\d|u_grant_table\d|u_link_ram|u_flow_table)[./]", name)
        role = role.group(1) if role else name
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        macros[role] = (x / dbu, y / dbu, x / dbu + w, y / dbu + h, orient, status)
    check.expect(set(macros) == set(PLANNED_ORIENT), "macros", f"{len(macros)} SRAMs, planned {len(PLANNED_ORIENT)}")
    for role, orient in sorted(PLANNED_ORIENT.items()):
        if role in macros:
            check.expect(macros[role][4] == orient and macros[role][5] in ("FIXED", "FIRM"), f"orientation {role}",
                         f"{macros[role][4]} {macros[role][5]}, planned {orient}")
    if set(macros) == set(PLANNED_ORIENT):
        west = all(macros[f"u_bank{k}"][0] < width / 2 for k in range(4))
        east = all(macros[f"u_bank{k}"][2] > width / 2 for k in range(4, 8))
        check.expect(west and east, "bank columns", "banks 0 to 3 west, 4 to 7 east")
        stacked = all(macros[f"u_bank{k}"][1] > macros[f"u_bank{k + 1}"][1] for k in (0, 1, 2, 4, 5, 6))
        check.expect(stacked, "bank order", "bank 0 (and 4) on top of each column down to bank 3 (and 7)")
        north = min(macros[f"u_grant_table{n}"][1] for n in range(4)) > max(m[3] for r, m in macros.items() if not r.startswith("u_grant"))
        check.expect(north, "grant tables", "all four above every other macro")
        centre = macros["u_flow_table"][1] > macros["u_link_ram"][3] and all(
            macros["u_bank0"][2] < m[0] and m[2] < macros["u_bank4"][0] for m in (macros["u_link_ram"], macros["u_flow_table"]))
        check.expect(centre, "centre strip", "flow table above the link RAM, both between the bank columns")
        overlaps = []
        roles = sorted(macros)
        for i, first in enumerate(roles):
            for second in roles[i + 1:]:
                a, b = macros[first], macros[second]
                if a[0] < b[2] + halo and b[0] < a[2] + halo and a[1] < b[3] + halo and b[1] < a[3] + halo:
                    overlaps.append(f"{first}/{second}")
        check.expect(not overlaps, "macro spacing", f"at least the {halo:.0f} um halo between macros {overlaps[:4]}")

    hard = [b for b in layout["blockages"] if not b[0]]
    soft = [b for b in layout["blockages"] if b[0]]
    covered = [role for role, m in macros.items()
               if any(b[1] / dbu <= m[0] - halo + 0.5 and b[2] / dbu <= m[1] - halo + 0.5 and
                      b[3] / dbu >= m[2] + halo - 0.5 and b[4] / dbu >= m[3] + halo - 0.5 for b in hard)]
    check.expect(len(covered) == len(macros), "keep-outs", f"{len(covered)} of {len(macros)} macros inside a {halo:.0f} um hard blockage")
    check.expect(len(soft) >= 4, "channel mouths", f"{len(soft)} soft blockages, planned 4")
    intruders = []
    for name, (master, x, y, orient, status) in layout["components"].items():
        if master in blocks or master not in sizes:
            continue
        cx, cy = x / dbu, y / dbu
        for role, m in macros.items():
            if cx < m[2] + halo and cx + sizes[master][0] > m[0] - halo and cy < m[3] + halo and cy + sizes[master][1] > m[1] - halo:
                intruders.append(f"{name} at {role}")
                break
    check.expect(not intruders, "halo clear", f"{len(intruders)} cells inside a macro halo {intruders[:3]}")

    # Release registers of each builder in the south band, over its own burst pins
    if set(macros) == set(PLANNED_ORIENT):
        band_top = min(macros["u_bank3"][1], macros["u_bank7"][1])
        outside, counts = [], defaultdict(int)
        for n in range(4):
            spans = [x / dbu for name, ports in layout["pins"].items() if name.startswith(f"burst{n}_") for _, x, _ in ports]
            if not spans:
                outside.append(f"builder {n} has no burst pins")
                continue
            low, high = min(spans), max(spans)
            for name, (master, x, y, orient, status) in layout["components"].items():
                found = RELEASE_REGISTER.match(name)
                if not found or int(found.group(1)) != n or not SEQUENTIAL.match(master):
                    continue
                counts[n] += 1
                right, top = x / dbu + sizes.get(master, (0, 0))[0], y / dbu + sizes.get(master, (0, 0))[1]
                if x / dbu < low - BAND_SLACK or right > high + BAND_SLACK or top > band_top:
                    outside.append(f"{name} at ({x / dbu:.0f}, {y / dbu:.0f})")
        found_all = all(counts[n] for n in range(4))
        check.expect(found_all and not outside, "release bands",
                     f"{sum(counts.values())} release registers of builders 0 to 3, {len(outside)} more than "
                     f"{BAND_SLACK:.0f} um outside their builder's burst pin span or above y = {band_top:.0f} um "
                     f"{outside[:4]}")

    # Pins against the pin-order file
    order = expand_pin_order(arguments.pins)
    signal_pins = {name for name in layout["pins"] if name not in ("VDD", "VSS")}
    listed = [name for _, name in order]
    check.expect(set(listed) == signal_pins and len(listed) == len(set(listed)), "pin list",
                 f"{len(listed)} listed, {len(signal_pins)} in the layout")
    wrong_side, by_edge = [], defaultdict(list)
    for edge, name in order:
        if name not in layout["pins"]:
            continue
        _, x, y = layout["pins"][name][0]
        x, y = x / dbu, y / dbu
        distance = {"south": y, "north": height - y, "west": x, "east": width - x}
        side = min(distance, key=distance.get)
        if side != edge or distance[side] > 2.0:
            wrong_side.append(f"{name} on {side}")
        by_edge[edge].append((name, x if edge in ("south", "north") else y))
    check.expect(not wrong_side, "pin sides", f"{len(wrong_side)} pins off their edge {wrong_side[:4]}")
    unordered = [edge for edge, pins in by_edge.items() if any(b[1] <= a[1] for a, b in zip(pins, pins[1:]))]
    check.expect(not unordered, "pin order", f"edges out of order {unordered}")

    # Supply taps: five a rail on TopMetal1, VSS one strap pitch east of VDD
    for net in ("VDD", "VSS"):
        taps = layout["pins"].get(net, [])
        layers = {layer for layer, _, _ in taps}
        north = sorted(x / dbu for _, x, y in taps if y / dbu > 0.9 * height)
        sides = [(x / dbu, y / dbu) for _, x, y in taps if abs(y / dbu - 0.75 * height) < 2.0]
        check.expect(len(taps) == 5 and layers == {"TopMetal1"} and len(north) == 3 and len(sides) == 2,
                     f"taps {net}", f"{len(taps)} on {sorted(layers)}, {len(north)} north, {len(sides)} at 3/4 height")
    vdd_north = sorted(x / dbu for _, x, y in layout["pins"].get("VDD", []) if y / dbu > 0.9 * height)
    if len(vdd_north) == 3:
        check.expect(all(abs(x - f * width) < 2.0 for x, f in zip(vdd_north, TAP_FRACTIONS_NORTH)), "north taps",
                     "VDD at " + ", ".join(f"{x / width:.3f}" for x in vdd_north) + " of the width")
    vdd_all = sorted((x / dbu, y / dbu) for _, x, y in layout["pins"].get("VDD", []))
    vss_all = sorted((x / dbu, y / dbu) for _, x, y in layout["pins"].get("VSS", []))
    if len(vdd_all) == 5 and len(vss_all) == 5:
        offsets = [b[0] - a[0] for a, b in zip(vdd_all, vss_all)]
        check.expect(max(offsets) - min(offsets) < 1.0 and min(offsets) > 0, "tap pairs",
                     f"VSS {min(offsets):.1f} to {max(offsets):.1f} um east of VDD")

    # Layers
    check.expect(config.get("MAX_ROUTING_LAYER") == "Metal5" and config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 "routing layers", f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    high_signal = sorted(layout["net_layers"] - SIGNAL_LAYERS)
    check.expect(not high_signal, "signal layers", f"signal wires above Metal5: {high_signal}")
    pin_layers = {layer for name, ports in layout["pins"].items() if name not in ("VDD", "VSS") for layer, _, _ in ports}
    check.expect(pin_layers <= SIGNAL_LAYERS, "pin layers", f"{sorted(pin_layers)}")
    top = sorted(layer for layer in layout["special_layers"] | layout["net_layers"] if layer in ("TopMetal2", "TopVia2"))
    check.expect(not top, "TopMetal2", f"shapes on {top}" if top else "nothing")

    # Scan chains traced from the netlist
    components = layout["components"]
    pin_nets = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
    port_nets = {pin: net for net, connections in layout["nets"].items() for inst, pin in connections if inst == "PIN"}

    def is_buffer(inst):
        return re.match(r"sg13g2_(buf|dlygate)", components.get(inst, ("",))[0])

    def loads(net, pin_name):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                continue
            if pin == pin_name:
                found.append(inst)
            elif pin == "A" and is_buffer(inst) and (inst, "X") in pin_nets:
                found += loads(pin_nets[(inst, "X")], pin_name)
        return found

    def reaches_port(net, port):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN" and pin == port:
                return True
            if pin == "A" and is_buffer(inst) and (inst, "X") in pin_nets and reaches_port(pin_nets[(inst, "X")], port):
                return True
        return False

    def clock_domain(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            connections = layout["nets"].get(net, [])
            ports = [pin for owner, pin in connections if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in connections if pin in ("GCLK", "X", "Y")]
            if not drivers:
                return None
            owner, pin = drivers[0]
            net = pin_nets.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    scan_flops = {name for name, component in components.items() if component[0].startswith("sg13g2_sdf")}
    chained, problems, lengths = set(), [], []
    for index in range(CHAINS):
        start = port_nets.get(f"scan_in[{index}]")
        flops = loads(start, "SCD") if start else []
        chain = []
        while len(flops) == 1 and flops[0] not in chained and len(chain) <= len(scan_flops):
            chain.append(flops[0])
            chained.add(flops[0])
            flops = loads(pin_nets.get((flops[0], "Q")), "SCD")
        ends = chain and reaches_port(pin_nets.get((chain[-1], "Q")), f"scan_out[{index}]")
        domains = {clock_domain(inst) for inst in chain}
        lengths.append(len(chain))
        if not chain or not ends:
            problems.append(f"chain {index} broken after {len(chain)} flops")
        elif len(domains) != 1 or not domains <= DOMAINS:
            problems.append(f"chain {index} mixes {sorted(str(d) for d in domains)}")
        else:
            last = chain[-1]
            driver = [owner for owner, pin in layout["nets"].get(pin_nets.get((last, "D")), []) if owner != last and pin in ("L_HI", "L_LO")]
            if driver:
                problems.append(f"chain {index} ends on synchroniser stage {last}")
    check.expect(not problems, "scan chains", f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops {problems[:4]}")
    check.expect(scan_flops and chained == scan_flops, "scan coverage", f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} rule(s) broken")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
