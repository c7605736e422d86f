#!/usr/bin/env python3
"""Sign-off power by cell class, with registers, SRAM enable duty and hold area"""

import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
import tomllib

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
HOLD_NAME = re.compile(r"hold[0-9]+$")
BUFFER = re.compile(r"(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLASSES = [
    "macro clock pins",
    "SRAM outputs",
    "registers, free clock",
    "registers, gated clock",
    "clock buffers and gates",
    "logic",
    "data buffers",
    "hold cells",
]


def fail(message):
    print(f"power_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "area": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name -> master, and nets as name -> [(instance or PIN, pin)]"""
    components = {}
    nets = {}
    section = None
    net = None
    header = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    header = True
                    words = words[2:]
                if not header:
                    continue
                for index, word in enumerate(words):
                    if word == "+" or word == ";":
                        header = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((unescape(words[index + 1]), words[index + 2]))
    if not components or not nets:
        fail(f"{path} holds no components or no nets")
    return components, nets


def clock_ports(sdc):
    ports = []
    with open(sdc) as constraints:
        for line in constraints:
            found = re.search(r"create_clock .*\[get_ports (\S+)\]", line)
            if found:
                ports.append(found.group(1))
    if not ports:
        fail(f"{sdc} creates no clock")
    return ports


def walk_clocks(ports, components, nets, macros):
    """Clock cells, and for each sink instance the nearest clock gate or None"""
    loads = collections.defaultdict(list)
    outputs = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            direction = macros[components[instance]]["pins"].get(pin, "")
            if direction == "OUTPUT":
                outputs.setdefault(instance, {})[pin] = net
            else:
                loads[net].append((instance, pin))
    clock_cells = set()
    sinks = {}
    front = []
    for port in ports:
        port_nets = [net for net, pins in nets.items() if ("PIN", port) in pins]
        if not port_nets:
            fail(f"clock port {port} drives no net")
        front += [(net, None) for net in port_nets]
    seen = set()
    while front:
        net, gate = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            master = components[instance]
            if BUFFER.match(master) or (master.startswith("ICG") and pin == "CLK"):
                clock_cells.add(instance)
                below = instance if master.startswith("ICG") else gate
                front += [(out, below) for out in outputs.get(instance, {}).values()]
            elif not master.startswith("ICG"):
                sinks[instance] = gate
    return clock_cells, sinks


def unit_of(instance, depth=1):
    parts = instance.split(".")
    if len(parts) == 1:
        parts = ["(level's own)"] + parts
    key = parts[:depth]
    if len(parts) == depth:
        key[-1] = re.sub(r"(\[[0-9]+\])*\$_.*$", "", key[-1])
    return re.sub(r"\[[0-9]+\]", "[*]", ".".join(key))


def sram_duty(activity_path, srams):
    duty = {}
    clock_density = None
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(activity_path) as activity:
        for line in activity:
            found = pattern.match(line)
            if not found:
                continue
            name = unescape(found.group(1))
            if name == "clk":
                clock_density = float(found.group(2))
            instance, _, pin = name.rpartition(".")
            if instance in srams and pin == "ce_in":
                duty[instance] = (float(found.group(2)), float(found.group(3)))
    missing = sorted(set(srams) - set(duty))
    if missing or clock_density is None:
        fail(f"{activity_path} gives no clock or no ce_in for {', '.join(missing)}")
    return clock_density, duty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that sign-off read")
    parser.add_argument("--sdc", required=True, help="functional constraints of the level")
    parser.add_argument("--limits", help="the level's sign-off limits, for the SRAM power")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=SIGNOFF",
                        help="a partition master and its sign-off folder")
    parser.add_argument("--partition-classes", action="append", default=[], metavar="MASTER=TSV",
                        help="a partition's own class table, for the whole chip")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--bench-log", help="workload run with the chip-enable counters bound into the SRAM wrappers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read the kit, the layout and the instance table
    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
    lefs += sorted(glob.glob(f"{PLATFORM}/lef/fakeram*.lef")) + args.block_lef
    macros = read_lefs(lefs)
    components, nets = read_def(args.layout)
    print(f"power_classes: {args.level}, {len(components)} components and {len(nets)} nets in {args.layout}")
    unknown = sorted({master for master in components.values() if master not in macros})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")
    with open(os.path.join(args.signoff, "power", "instances.tsv")) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    with open(os.path.join(args.signoff, "report.json")) as report:
        power_mw = json.load(report)["figures"]["power_mw"]
    names = {row["instance"] for row in rows}
    if names != set(components):
        fail(f"instance table and layout differ in {len(names ^ set(components))} instances")

    # Trace the clock network
    clock_cells, sinks = walk_clocks(clock_ports(args.sdc), components, nets, macros)
    gates = {name for name in clock_cells if components[name].startswith("ICG")}
    strange = sorted(name for name in sinks if not macros[components[name]]["class"].startswith("BLOCK")
                     and not SEQUENTIAL.match(components[name]))
    if strange:
        fail(f"{len(strange)} clock sinks are no registers, such as {strange[0]} ({components[strange[0]]})")
    print(f"power_classes: {len(clock_cells)} clock cells ({len(gates)} gates), {len(sinks)} clock sinks")

    # Sort every instance into its class
    partitions = dict(item.split("=", 1) for item in args.partition)
    power = collections.defaultdict(float)
    cells = collections.Counter()
    leakage = 0.0
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    srams = []
    area = collections.defaultdict(float)
    area_cells = collections.Counter()
    for row in rows:
        name, master = row["instance"], row["cell"]
        kind = macros[master]["class"]
        dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
        leakage += float(row["leakage_w"]) * 1e3
        if master in partitions:
            cells["partitions"] += 1
            continue
        if kind.startswith("BLOCK"):
            srams.append(name)
            power["macro clock pins"] += float(row["internal_w"]) * 1e3
            power["SRAM outputs"] += float(row["switching_w"]) * 1e3
            cells["macro clock pins"] += 1
            continue
        if kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith("TAPCELL"):
            if dynamic:
                fail(f"physical cell {name} draws {dynamic} mW")
            continue
        held = bool(HOLD_NAME.match(name)) or master.startswith("HB")
        if name in clock_cells:
            kind = "clock buffers and gates"
        elif name in sinks:
            gated = sinks[name] is not None
            kind = "registers, gated clock" if gated else "registers, free clock"
            for depth in (1, 2):
                unit = units[depth, unit_of(name, depth)]
                unit["gated" if gated else "free"] += 1
                unit["gated_mw" if gated else "free_mw"] += dynamic
        elif held:
            kind = "hold cells"
        elif BUFFER.match(master):
            kind = "data buffers"
        else:
            kind = "logic"
        power[kind] += dynamic
        cells[kind] += 1
        area["cells"] += macros[master]["area"]
        area_cells["cells"] += 1
        if held:
            area["hold"] += macros[master]["area"]
            area_cells["hold"] += 1

    # Add the fixed SRAM power and the partitions' own runs
    fixed = 0.0
    if args.limits:
        with open(args.limits, "rb") as limits:
            macro_mw = tomllib.load(limits)["power"]["macro_mw"]
        fixed = sum(macro_mw[components[name]] for name in srams)
    partition_mw = 0.0
    partition_rows = []
    for master, folder in partitions.items():
        with open(os.path.join(folder, "report.json")) as report:
            each = json.load(report)["figures"]["power_mw"]
        copies = sum(1 for value in components.values() if value == master)
        partition_rows.append((master, copies, each))
        partition_mw += copies * each
    total = sum(power.values()) + leakage + fixed + partition_mw

    # Write the class table
    with open(os.path.join(args.out, "power_classes.tsv"), "w") as out:
        out.write("class\tcells\tpower_mw\tshare_pct\n")
        for kind in CLASSES:
            out.write(f"{kind}\t{cells[kind]}\t{power[kind]:.4f}\t{100 * power[kind] / total:.2f}\n")
        out.write(f"leakage\t\t{leakage:.4f}\t{100 * leakage / total:.2f}\n")
        out.write(f"fixed SRAM power\t{len(srams)}\t{fixed:.4f}\t{100 * fixed / total:.2f}\n")
        for master, copies, each in partition_rows:
            out.write(f"{master} ({copies} x {each:.4f})\t{copies}\t{copies * each:.4f}\t{100 * copies * each / total:.2f}\n")
        out.write(f"total\t\t{total:.4f}\t100.00\n")
        out.write(f"sign-off power_mw\t\t{power_mw:.4f}\t\n")
    print(open(os.path.join(args.out, "power_classes.tsv")).read(), end="")
    if abs(total - power_mw) > 1e-6 * power_mw:
        fail(f"classes add up to {total:.6f} mW against sign-off's {power_mw:.6f} mW")
    print(f"power_classes: classes match power_mw within {abs(total - power_mw):.2e} mW")

    # Add up the whole chip from the partitions' class tables
    if args.partition_classes:
        own = {kind: power[kind] for kind in CLASSES}
        own["leakage"] = leakage
        own["fixed SRAM power"] = fixed
        copies = {master: count for master, count, _ in partition_rows}
        columns = []
        for item in args.partition_classes:
            master, path = item.split("=", 1)
            with open(path) as table:
                values = {row["class"]: float(row["power_mw"]) for row in csv.DictReader(table, delimiter="\t")}
            if abs(values["total"] - dict((m, e) for m, _, e in partition_rows)[master]) > 1e-3:
                fail(f"{path} adds up to {values['total']} mW, not to the partition's sign-off power")
            columns.append((master, copies[master], values))
        with open(os.path.join(args.out, "chip_classes.tsv"), "w") as out:
            out.write("class\t" + "\t".join(f"{master} x{count}" for master, count, _ in columns) + f"\t{args.level} own\tchip\tshare_pct\n")
            chip_total = 0.0
            for kind in list(own):
                parts = [count * values[kind] for _, count, values in columns]
                chip = sum(parts) + own[kind]
                chip_total += chip
                out.write(f"{kind}\t" + "\t".join(f"{part:.3f}" for part in parts) + f"\t{own[kind]:.3f}\t{chip:.3f}\t{100 * chip / total:.2f}\n")
            out.write("total\t" + "\t".join(f"{count * values['total']:.3f}" for _, count, values in columns)
                      + f"\t{total - partition_mw:.3f}\t{chip_total:.3f}\t\n")
        print(open(os.path.join(args.out, "chip_classes.tsv")).read(), end="")
        if abs(chip_total - power_mw) > 1e-3:
            fail(f"the chip's classes add up to {chip_total:.4f} mW against sign-off's {power_mw:.4f} mW")

    # Write the registers by unit, and by the unit's own blocks and registers
    for depth, file_name in ((1, "register_units.tsv"), (2, "register_groups.tsv")):
        keys = [key for key in units if key[0] == depth]
        with open(os.path.join(args.out, file_name), "w") as out:
            out.write("unit\tfree\tgated\tfree_mw\tgated_mw\n")
            for key in sorted(keys, key=lambda key: -(units[key]["free_mw"] + units[key]["gated_mw"])):
                value = units[key]
                out.write(f"{key[1]}\t{value['free']:.0f}\t{value['gated']:.0f}\t{value['free_mw']:.4f}\t{value['gated_mw']:.4f}\n")
    print(open(os.path.join(args.out, "register_units.tsv")).read(), end="")

    # Write the SRAM enable duty from sign-off's activity
    if srams:
        clock_density, duty = sram_duty(os.path.join(args.signoff, "activity", "activity.tcl"), srams)
        with open(os.path.join(args.out, "sram_duty.tsv"), "w") as out:
            out.write("instance\tcell\tce_high_pct\tce_edges_per_kcycle\n")
            for name in sorted(srams):
                density, high = duty[name]
                out.write(f"{name}\t{components[name]}\t{100 * high:.2f}\t{2000 * density / clock_density:.1f}\n")
        print(open(os.path.join(args.out, "sram_duty.tsv")).read(), end="")

    # Write the chip-enable duty of every SRAM copy from the bench run
    if args.bench_log:
        counted = []
        with open(args.bench_log) as log:
            for line in log:
                found = re.match(r"CE_DUTY (\S+)\.u_ce_count ([0-9]+) ([0-9]+)$", line.strip())
                if found:
                    counted.append((found.group(1), int(found.group(2)), int(found.group(3))))
        if not counted:
            fail(f"{args.bench_log} holds no CE_DUTY line")
        with open(os.path.join(args.out, "sram_bench_duty.tsv"), "w") as out:
            out.write("instance\tce_high_cycles\tcycles\tce_high_pct\n")
            for name, high, cycles in counted:
                out.write(f"{name}\t{high}\t{cycles}\t{100 * high / cycles:.2f}\n")
        print(open(os.path.join(args.out, "sram_bench_duty.tsv")).read(), end="")

    # Write placed cells and hold area as the area check counts them
    share = 100 * area["hold"] / area["cells"]
    with open(os.path.join(args.out, "hold_area.tsv"), "w") as out:
        out.write("placed_cells\tcell_um2\thold_cells\thold_um2\thold_pct\thold_mw\n")
        out.write(f"{area_cells['cells']}\t{area['cells']:.1f}\t{area_cells['hold']}\t{area['hold']:.1f}\t{share:.2f}\t{power['hold cells']:.4f}\n")
    print(open(os.path.join(args.out, "hold_area.tsv")).read(), end="")


if __name__ == "__main__":
    main()
