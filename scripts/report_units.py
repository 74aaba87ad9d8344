import argparse
import collections
import json
import re
import sys
import textwrap

# UNITS
# Top-level instances in the order of the plan's unit table.
UNITS = [
    ("candidates", "candidate generator"),
    ("fill", "fill unit"),
    ("banks0", "bank interface"),
    ("banks1", "bank interface"),
    ("engine0", "interpolation engine"),
    ("engine1", "interpolation engine"),
    ("ring", "neighbor ring"),
    ("matcher0", "matcher"),
    ("matcher1", "matcher"),
    ("selector", "selector"),
    ("blend", "blender"),
    ("output_stage", "output stage"),
    ("control", "block controller"),
    ("registers", "register file"),
    ("memory_test", "memory BIST"),
    ("core_reset", "reset synchronizer"),
    ("register_reset", "reset synchronizer"),
    ("", "top level"),
]

# Parts in the order of the data flow, the rest after them by name.
PART_ORDER = ["scheduler", "alignment", "horizontal_coefficients", "horizontal[*].lane", "vertical_coefficients",
              "vertical[*].lane", "skid", "banks[*].window_bank", "vector_store", "cost_store",
              "g_reciprocal[*].divider", "g_weight[*].divider", "accumulator[*].memory"]

# Flop groups of an engine's own logic, which has no module of its own.
ENGINE_GROUPS = [
    ("vertical windows", "column_window, column_load", r"column_(window|load)\b"),
    ("lane and tap selects", "horizontal_select, vertical_select, vertical[*].tap", r"(horizontal_select|vertical_select|vertical\[\d+\]\.tap)\b"),
    ("gearbox and beat register", "row_column, beat_*", r"(row_column|beat_)"),
]

# FLOW-ADDED CELLS
# Instance names given by the flow's own stages and by OpenROAD's repair.
ADDED = [
    ("port", "port buffers", "input*, output*", r"(input|output)\d+"),
    ("repair", "repair buffers", "place*, fanout*, load_slew*, wire*, max_length*, rebuffer*", r"(place|fanout|load_slew|wire|max_length|rebuffer|split)\d+"),
    ("timing_clone", "gates cloned by timing repair", "clone*", r"clone\d+"),
    ("gate_clone", "clock gate clones", "<gate>_clone*", r"_\d+__clone\d+"),
    ("leaf", "clock leaf buffers", "clock_leaf_clk_*, clock_leaf_axi_clk_*, clock_leaf_macro_*", r"clock_leaf_(clk|axi_clk|macro)_\d+"),
    ("tree", "clock tree buffers", "clock_tree_*", r"clock_tree_\d+"),
    ("trunk", "clock trunk buffers and axi_clk delay cells", "clk_trunk_*, axi_clk_trunk_*, axi_clk_delay_*", r"(clk_trunk|axi_clk_trunk|axi_clk_delay)_\d+"),
    ("hold", "hold buffers", "hold*", r"hold\d+"),
    ("eco_skew", "ECO skew buffers", "eco_skew_*", r"eco_skew_\d+(_\d+)?"),
    ("eco_port", "ECO input hold buffers", "eco_port_*", r"eco_port_\d+(_\d+)?"),
]

FLOP = re.compile(r"(DFF|SDF)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    sys.exit(f"report_units: {message}")


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}" if abs(value) >= 100 else f"{value:,.1f}"


def literals(names):
    return ", ".join(f"``{name.strip()}``" for name in names.split(","))


def signed(value, formatter=count):
    return ("+" if value > 0 else "") + formatter(value)


def read_netlist(path):
    # Instance lines: "  MASTER NAME (" with an escaped name ending in a space.
    instance = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
    modules = collections.defaultdict(dict)
    module = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0].lstrip("\\")
                continue
            match = instance.match(line)
            if match:
                if module is None:
                    fail(f"{path}: instance outside a module")
                modules[module][match.group(2).lstrip("\\")] = match.group(1)
    if not modules:
        fail(f"{path}: no instances read")
    return modules


def port_inverters(path):
    # Inverters from a flop's QN straight to an output port of its module. ASAP7's flops
    # have only QN, and a mapping that stops at the port cannot fold the inversion away.
    with open(path) as netlist:
        text = netlist.read()
    total = 0
    for module in re.finditer(r"^module .*?^endmodule", text, re.S | re.M):
        body = module.group(0)
        outputs = {name.lstrip("\\") for name in re.findall(r"^\s+output\s+(?:\[\d+:\d+\]\s+)?(\S+);", body, re.M)}
        flop_outputs = set()
        inverters = []
        for master, connections in re.findall(r"^  (\S+) \S+\s+\((.*?)\);", body, re.S | re.M):
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
            if FLOP.match(master):
                flop_outputs.add(pins.get("QN"))
            elif master.startswith("INV"):
                inverters.append(pins)
        for pins in inverters:
            port = re.sub(r"\s*\[\d+\]$", "", pins.get("Y", "")).lstrip("\\")
            if port in outputs and pins.get("A") in flop_outputs:
                total += 1
    return total


def read_flat_stat(path):
    cells = chip_area = None
    with open(path) as stat:
        for line in stat:
            match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
            if match:
                cells = int(match.group(1))
            match = re.match(r"^\s+Chip area for module '\\concealer': ([\d.]+)$", line)
            if match:
                chip_area = float(match.group(1))
    if cells is None or chip_area is None:
        fail(f"{path}: no cell count or chip area")
    return cells, chip_area


def read_macro_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as library:
            text = library.read()
        for name, value in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[name] = float(value)
    if not areas:
        fail("no macro area read from the macro Liberty files")
    return areas


def read_routed(path):
    instances = {}
    masters = {}
    chain = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split() or [""]
            if fields[0] == "instance" and len(fields) == 5:
                instances[fields[1].replace("\\", "")] = (fields[2], fields[3], float(fields[4]))
            elif fields[0] == "master" and len(fields) == 4:
                masters[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "chain" and len(fields) == 3:
                chain[fields[1].replace("\\", "")] = fields[2] == "1"
            else:
                fail(f"{path}: unparsed line: {line.strip()}")
    if not instances or not masters:
        fail(f"{path}: no instances or masters")
    return instances, masters, chain


# HIERARCHICAL SYNTHESIS
# Slang names every instance's module after its path: filter_lane$concealer.engine0.horizontal[3].lane.
def read_hierarchy(path, macro_areas):
    # Yosys logs its Liberty reads into the same file, ahead of the JSON.
    with open(path) as stat_file:
        text = stat_file.read()
    start = text.find("\n{\n")
    if start < 0:
        fail(f"{path}: no statistics")
    stat = json.loads(text[start:])
    names = {name.lstrip("\\") for name in stat["modules"]}
    parts = {}
    for name, module in stat["modules"].items():
        name = name.lstrip("\\")
        if name == "concealer":
            kind, instance = "concealer", ""
        elif "$concealer." in name:
            kind, instance = name.split("$concealer.", 1)
        else:
            fail(f"{path}: module {name} is not an instance of concealer")
        cells = flops = macros = 0
        macro_area = 0.0
        for cell_type, number in module["num_cells_by_type"].items():
            cell_type = cell_type.lstrip("\\")
            if cell_type in names:
                if number != 1:
                    fail(f"{path}: module {cell_type} is instantiated {number} times in {name}")
                continue
            if cell_type in macro_areas:
                macros += number
                macro_area += number * macro_areas[cell_type]
            elif STANDARD_CELL.search(cell_type):
                cells += number
                flops += number if FLOP.match(cell_type) else 0
            else:
                fail(f"{path}: module {name} holds an unmapped cell {cell_type}")
        if "area" not in module:
            fail(f"{path}: module {name} has no area")
        # A module's area takes in its macros and its submodules.
        children = [t.lstrip("\\") for t in module["num_cells_by_type"] if t.lstrip("\\") in names]
        parts[instance] = {"module": name, "kind": kind, "cells": cells, "flops": flops, "macros": macros,
                           "area": module["area"] - macro_area, "reported": module["area"], "children": children}
    reported = {part["module"]: part["reported"] for part in parts.values()}
    for part in parts.values():
        part["area"] -= sum(reported[child] for child in part["children"])
    design_area = stat["design"]["area"] - sum(
        number * macro_areas[t.lstrip("\\")] for t, number in stat["design"]["num_cells_by_type"].items()
        if t.lstrip("\\") in macro_areas)
    if abs(sum(part["area"] for part in parts.values()) - design_area) > 0.5:
        fail(f"{path}: module areas do not add up to the design's")
    return parts


def owner(name, instances):
    # The deepest instance whose path prefixes the name.
    best = ""
    for instance in instances:
        if instance and name.startswith(instance + ".") and len(instance) > len(best):
            best = instance
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchy-stat", required=True)
    parser.add_argument("--hierarchy-netlist", required=True)
    parser.add_argument("--flat-netlist", required=True)
    parser.add_argument("--flat-stat", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--macro-lib", action="append", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    macro_areas = read_macro_areas(arguments.macro_lib)
    parts = read_hierarchy(arguments.hierarchy_stat, macro_areas)
    instances = sorted(parts)

    # HIERARCHICAL FLOP NAMES
    hierarchy_flops = collections.defaultdict(list)
    hierarchy_netlist = read_netlist(arguments.hierarchy_netlist)
    for module, cells in hierarchy_netlist.items():
        instance = "" if module == "concealer" else module.split("$concealer.", 1)[-1]
        if instance not in parts:
            fail(f"{arguments.hierarchy_netlist}: module {module} missing from the statistics")
        hierarchy_flops[instance] = [name for name, master in cells.items() if FLOP.match(master)]
        if len(hierarchy_flops[instance]) != parts[instance]["flops"]:
            fail(f"{arguments.hierarchy_netlist}: flops of {module} differ from the statistics")

    # FLAT NETLIST
    flat = read_netlist(arguments.flat_netlist)
    if list(flat) != ["concealer"]:
        fail(f"{arguments.flat_netlist}: not a flat netlist")
    flat = flat["concealer"]
    flat_cells, flat_chip_area = read_flat_stat(arguments.flat_stat)
    if len(flat) != flat_cells:
        fail(f"{arguments.flat_netlist}: {len(flat)} instances against {flat_cells} in the statistics")
    flat_macros = {name: master for name, master in flat.items() if master in macro_areas}
    flat_standard = {name: master for name, master in flat.items() if master not in macro_areas}
    unknown = [master for master in flat_standard.values() if not STANDARD_CELL.search(master)]
    if unknown:
        fail(f"{arguments.flat_netlist}: unknown master {unknown[0]}")
    flat_area = flat_chip_area - sum(macro_areas[master] for master in flat_macros.values())
    flat_flops = collections.defaultdict(list)
    for name, master in flat_standard.items():
        if FLOP.match(master):
            base = name.split("$")[0]
            flat_flops[owner(base, instances)].append(name)
    flat_flop_total = sum(len(names) for names in flat_flops.values())

    # ROUTED DATABASE
    routed, masters, chain = read_routed(arguments.routed)
    added = collections.Counter()
    added_area = collections.Counter()
    patterns = [(key, re.compile(pattern + "$")) for key, _, _, pattern in ADDED]
    kept = {}
    step_of = {}
    macros = taps = fill = decaps = 0
    macro_footprint = 0.0
    tap_area = fill_area = 0.0
    for name, (master, master_type, footprint) in routed.items():
        if master_type == "BLOCK":
            macros += 1
            macro_footprint += footprint
            if name not in flat_macros:
                fail(f"{arguments.routed}: macro {name} is not in the synthesized netlist")
        elif master_type == "CORE_WELLTAP":
            taps += 1
            tap_area += footprint
        elif master_type == "CORE_SPACER":
            fill += 1
            fill_area += footprint
            decaps += master.startswith("DECAP")
        elif master_type in ("CORE_TIEHIGH", "CORE_TIELOW") and name not in flat_standard:
            added["tie"] += 1
            added_area["tie"] += footprint
            step_of[name] = "tie"
        elif name in flat_standard:
            kept[name] = master
        else:
            for key, pattern in patterns:
                if pattern.match(name):
                    added[key] += 1
                    added_area[key] += footprint
                    step_of[name] = key
                    break
            else:
                fail(f"{arguments.routed}: no step is known to add {name} ({master})")
    if macros != len(flat_macros):
        fail(f"{arguments.routed}: {macros} macros against {len(flat_macros)} synthesized")

    def footprint_of(master):
        if master not in masters:
            fail(f"{arguments.routed}: no footprint of {master}")
        return masters[master][1]

    removed = collections.Counter()
    removed_area = collections.Counter()
    for name, master in flat_standard.items():
        if name not in kept:
            kind = "buffers" if master.startswith("BUF") else "tie cells" if master.startswith("TIE") else "other cells"
            removed[kind] += 1
            removed_area[kind] += footprint_of(master)
    scan_swaps = resized = 0
    scan_area = resize_area = gate_area = 0.0
    gates_resized = 0
    for name, master in kept.items():
        before = flat_standard[name]
        if master == before:
            continue
        change = footprint_of(master) - footprint_of(before)
        if before.startswith("DFF") and master.startswith("SDF"):
            scan_swaps += 1
            scan_area += change
        elif before.startswith("ICG"):
            gates_resized += 1
            gate_area += change
        else:
            resized += 1
            resize_area += change
    synthesized_footprint = sum(footprint_of(master) for master in flat_standard.values())
    routed_standard = len(kept) + sum(added.values())
    routed_standard_area = sum(footprint_of(master) for master in kept.values()) + sum(added_area.values())
    if routed_standard != len(flat_standard) - sum(removed.values()) + sum(added.values()):
        fail("routed cells do not reconcile with the synthesized ones")

    # SCAN CHAIN BUFFERS
    chain_steps = collections.Counter()
    shared = 0
    for name, also_functional in chain.items():
        if name not in step_of:
            fail(f"{arguments.routed}: scan chain buffer {name} is not a cell that the flow added")
        chain_steps[step_of[name]] += 1
        shared += also_functional

    # HIERARCHY AGAINST FLAT
    hierarchy_names = set()
    for instance, names in hierarchy_flops.items():
        hierarchy_names.update((instance + "." if instance else "") + name.split("$")[0] for name in names)
    flat_names = {name.split("$")[0] for names in flat_flops.values() for name in names}
    if flat_names - hierarchy_names:
        fail(f"{len(flat_names - hierarchy_names)} flat flops have no namesake in the hierarchical netlist")
    unread = len(hierarchy_names - flat_names)
    boundary_inverters = port_inverters(arguments.hierarchy_netlist)
    hierarchy_ties = sum(1 for cells in hierarchy_netlist.values()
                         for master in cells.values() if master.startswith("TIE"))
    flat_ties = sum(1 for master in flat_standard.values() if master.startswith("TIE"))

    # UNIT TABLE
    def subtree(instance):
        return [path for path in instances if path == instance or path.startswith(instance + ".")]

    def totals(paths):
        return (sum(parts[path]["cells"] for path in paths), sum(parts[path]["flops"] for path in paths),
                sum(parts[path]["area"] for path in paths), sum(len(flat_flops[path]) for path in paths))

    def macro_note(number):
        return f", {number} macro{'s' if number > 1 else ''} apart" if number else ""

    tops = sorted({path.split(".")[0] for path in instances})
    if sorted(instance for instance, _ in UNITS) != tops:
        fail(f"top-level instances {tops} differ from the unit list")

    out = []
    write = out.append

    def table(widths, head, rows):
        write(".. csv-table::")
        write("   :header: " + ", ".join(f'"{cell}"' for cell in head))
        write("   :widths: " + " ".join(str(width) for width in widths))
        write("   :delim: ;")
        write("")
        for row in rows:
            if any(";" in cell or '"' in cell for cell in row):
                fail(f"table cell holds the delimiter: {row}")
            write("   " + "; ".join(row).rstrip())
        write("")

    write(textwrap.fill(f"Generated by ``scripts/report_units.sh`` from the synthesized netlist and the final database "
                        f"of {arguments.run}, and from a synthesis with the hierarchy kept of the RTL and synthesis "
                        f"script as of {arguments.commit}.", width=76))
    write("")

    rows = []
    for instance, label in UNITS:
        paths = subtree(instance) if instance else [""]
        cells, flops, unit_area, flat_count = totals(paths)
        name = f"``{instance}`` (``{parts[instance]['kind']}``)" if instance else "``concealer``, own cells"
        rows.append([label, name + macro_note(sum(parts[path]["macros"] for path in paths)),
                     count(cells), count(flops), area(unit_area), count(flat_count)])
    hierarchy_cells, hierarchy_flop_total, hierarchy_area, _ = totals(instances)
    rows.append(["standard cells, hierarchical", "", count(hierarchy_cells), count(hierarchy_flop_total),
                 area(hierarchy_area), count(flat_flop_total)])
    rows.append(["standard cells, flat", "", count(len(flat_standard)), count(flat_flop_total), area(flat_area),
                 count(flat_flop_total)])
    difference = hierarchy_cells - len(flat_standard)
    rows.append(["hierarchical less flat", "", signed(difference), signed(hierarchy_flop_total - flat_flop_total),
                 signed(hierarchy_area - flat_area, area), ""])
    rows.append(["", "registers that no logic reads, kept as module outputs", signed(unread), signed(unread), "", ""])
    rows.append(["", "inverters from a flop to a module output", signed(boundary_inverters), "", "", ""])
    rows.append(["", "tie cells, one of each kind a module", signed(hierarchy_ties - flat_ties), "", "", ""])
    rows.append(["", "other logic: cones of those registers, constants held at ports, mapping a module at a time", signed(difference - unread - boundary_inverters
                                                                 - hierarchy_ties + flat_ties), "", "", ""])
    macro_counts = collections.Counter(flat_macros.values())
    rows.append(["SRAM macros", ", ".join(f"{number} ``{master}``" for master, number in sorted(macro_counts.items())),
                 count(len(flat_macros)), "", area(sum(macro_areas[m] for m in flat_macros.values())), ""])
    rows.append(["flat netlist", "with the macros", count(flat_cells), count(flat_flop_total), area(flat_chip_area), ""])
    table([22, 34, 10, 9, 11, 14], ["unit", "instance (module)", "cells", "flops", "area (um2)", "flops, flat netlist"], rows)

    # PARTS TABLE
    rows = []
    for instance, _ in UNITS:
        children = [path for path in instances if path.startswith(instance + ".")] if instance else []
        if not children:
            continue
        direct = [child for child in children if owner(child, [path for path in instances if path != child]) == instance]
        groups = {}
        for child in direct:
            groups.setdefault(re.sub(r"\[\d+\]", "[*]", child[len(instance) + 1:]), []).append(child)
        order = {name: index for index, name in enumerate(PART_ORDER)}
        for relative in sorted(groups, key=lambda name: (order.get(name, len(order)), name)):
            members = groups[relative]
            paths = [path for member in members for path in subtree(member)]
            cells, flops, group_area, flat_count = totals(paths)
            kind = parts[members[0]]["kind"]
            what = f"``{relative}`` ({len(members)} x ``{kind}``)" if len(members) > 1 else f"``{relative}`` (``{kind}``)"
            what += macro_note(sum(parts[path]["macros"] for path in paths))
            rows.append([f"``{instance}``", what, count(cells), count(flops), area(group_area), count(flat_count)])
        cells, flops, own_area, flat_count = totals([instance])
        rows.append([f"``{instance}``", "own logic", count(cells), count(flops), area(own_area), count(flat_count)])
        if parts[instance]["kind"] == "interp_engine":
            for group, names, pattern in ENGINE_GROUPS:
                regex = re.compile(pattern)
                in_hierarchy = sum(1 for name in hierarchy_flops[instance] if regex.match(name))
                in_flat = sum(1 for name in flat_flops[instance] if regex.match(name[len(instance) + 1:]))
                rows.append([f"``{instance}``", f"own logic: {group} ({literals(names)})", "", count(in_hierarchy), "",
                             count(in_flat)])
    table([12, 44, 10, 9, 11, 14], ["instance", "part", "cells", "flops", "area (um2)", "flops, flat netlist"], rows)

    # FLOW TABLE
    rows = [["synthesized standard cells", "flat netlist", count(len(flat_standard)), area(synthesized_footprint)]]
    for kind in ("buffers", "tie cells", "other cells"):
        if removed[kind]:
            note = {"buffers": "rebuffered by the repair below", "tie cells": "replaced by a tie cell a load"}.get(kind, "")
            rows.append([f"synthesized {kind} removed", note, signed(-removed[kind]), signed(-removed_area[kind], area)])
    rows.append(["scan", f"{count(scan_swaps)} flops swapped to SDFH under their own names, chains stitched by wire",
                 "0", signed(scan_area, area)])
    rows.append(["tie cells", "one a load, named after the load", signed(added["tie"]), signed(added_area["tie"], area)])
    for key, label, names, _ in ADDED:
        rows.append([label, literals(names), signed(added[key]), signed(added_area[key], area)])
    rows.append(["clock gates resized", f"{count(gates_resized)} gates", "0", signed(gate_area, area)])
    rows.append(["other cells resized or swapped in Vt", f"{count(resized)} cells", "0", signed(resize_area, area)])
    rows.append(["routed standard cells", "", count(routed_standard), area(routed_standard_area)])
    labels = {key: label for key, label, _, _ in ADDED}
    labels["tie"] = "tie cells"
    detail = ", ".join(f"{count(number)} {labels[key]}" for key, number in chain_steps.most_common())
    rows.append(["of which on scan chains", f"{detail}, of which {count(shared)} also drive functional pins",
                 f"({count(len(chain))})", ""])
    rows.append(["SRAM macros", "", count(macros), area(macro_footprint)])
    rows.append(["taps", literals("TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*"), count(taps), area(tap_area)])
    rows.append(["fill and decap", f"``FILLER_*``, {count(decaps)} of them decap", count(fill), area(fill_area)])
    rows.append(["all instances", "", count(len(routed)),
                 area(routed_standard_area + macro_footprint + tap_area + fill_area)])
    table([28, 44, 11, 11], ["step", "instances", "cells", "area (um2)"], rows)

    print("\n".join(out).rstrip())
    print(f"report_units: {arguments.run}: hierarchical {hierarchy_cells:,} standard cells, flat {len(flat_standard):,} "
          f"({flat_cells:,} with macros), routed {routed_standard:,}; synthesized cells {synthesized_footprint:,.1f} um2 "
          f"by footprint, {flat_area:,.1f} um2 by Liberty", file=sys.stderr)


if __name__ == "__main__":
    main()
