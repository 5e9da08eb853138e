# Hand-off view check

import argparse
import json
import os
import re
import statistics
import sys
import tomllib

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture", "bist")
SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
EDGES = ("west", "east", "south", "north")

# Tolerances
# Shapes are compared to the database unit. The clock tree path of the model and sign-off's latest
# register differ by the clock port's driving cell alone, which the means measure, so 10 ps covers
# rounding. Output arcs are compared port against port after the derate. The offset common to a
# clock is what is left once the driving cell, derated, is added to the model and sign-off's
# reference register is taken at its derated arrival. On the clean run it was -0.02 to -0.10 ns at
# both levels, because the models' output arcs already hold the SDC's 20 fF that the check adds again.
SHAPE_UM = 0.001
CLOCK_NS = 0.01
PORT_NS = 0.1
OFFSET_NS = 0.15

RESULTS = []


def report(name, ok, detail):
    RESULTS.append(ok)
    print(f"check_views: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def run(name, check, *args):
    try:
        ok, detail = check(*args)
    except Exception as error:
        ok, detail = False, f"could not run: {type(error).__name__}: {error}"
    report(name, ok, detail)
    return ok


def need(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing file {path}")
    return path


def close(a, b, tolerance=SHAPE_UM):
    return all(abs(x - y) <= tolerance + 1e-9 for x, y in zip(a, b))


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def cut(rect, hole):
    left, bottom, right, top = rect
    hole = overlap(rect, hole)
    if area(hole) == 0:
        return [rect]
    pieces = []
    if hole[1] > bottom:
        pieces.append((left, bottom, right, hole[1]))
    if hole[3] < top:
        pieces.append((left, hole[3], right, top))
    if hole[0] > left:
        pieces.append((left, hole[1], hole[0], hole[3]))
    if hole[2] < right:
        pieces.append((hole[2], hole[1], right, hole[3]))
    return pieces


# Readers

def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None}
    pin = None
    layer = None
    in_obs = False
    for line in open(need(path)):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                lef["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
            else:
                raise ValueError(f"{path}: RECT outside a pin or OBS: {line.strip()}")
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if lef["size"] is None:
        raise ValueError(f"{path} has no SIZE")
    return lef


def read_def(path):
    result = {"pins": {}, "blockages": [], "die": None}
    unit = None
    section = None
    pin = None
    port = []
    for line in open(need(path)):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "UNITS":
            unit = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / unit for value in re.findall(r"-?\d+", line)]
            result["die"] = tuple(numbers)
        elif words[0] in ("PINS", "BLOCKAGES") and len(words) == 2:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "PINS":
            if words[0] == "-":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                result["pins"][words[1]] = pin
                port = []
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "PORT" in words:
                port = []
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                x0, y0, x1, y1 = [float(value) / unit for value in re.findall(r"-?\d+", line.split(layer, 1)[1])[:4]]
                port.append((layer, (x0, y0, x1, y1)))
            for key in ("PLACED", "FIXED"):
                if key in words:
                    x, y = [float(value) / unit for value in re.findall(r"-?\d+", line)[:2]]
                    orientation = words[-1]
                    if orientation != "N":
                        raise ValueError(f"pin {words[1] if words[0] == '-' else '?'} has orientation {orientation}")
                    for layer, rect in port:
                        pin["shapes"].append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        elif section == "BLOCKAGES" and "RECT" in words:
            numbers = [float(value) / unit for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
            kind = words[words.index("LAYER") + 1] if "LAYER" in words else "placement"
            result["blockages"].append((kind, tuple(numbers[:4])))
    if result["die"] is None or not result["pins"]:
        raise ValueError(f"{path} has no die area or no pins")
    return result


def read_liberty(path):
    text = open(need(path)).read()
    pins = {}

    def group(start):
        depth = 1
        index = start
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        return text[start:index - 1]

    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = group(match.end())
        pin = {"direction": re.search(r"direction : (\w+);", body).group(1),
               "capacitance": float(re.search(r"capacitance : (\S+);", body).group(1)), "arcs": []}
        for timing in re.finditer(r"timing\(\)\s*\{([^{}]*(?:\{[^{}]*\}[^{}]*)*)\}", body):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            arc = {"type": re.search(r"timing_type : (\w+);", block).group(1),
                   "related": related.group(1) if related else None,
                   "sense": (re.search(r"timing_sense : (\w+);", block) or [None, None])[1]}
            for table in re.finditer(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{([^}]*)\}", block):
                index = re.search(r'index_1\("([^"]+)"\)', table.group(2))
                values = [float(value) for value in re.search(r'values\("([^"]+)"\)', table.group(2)).group(1).split(",")]
                axis = [float(value) for value in index.group(1).split(",")] if index else None
                arc[table.group(1)] = (axis, values)
            pin["arcs"].append(arc)
        pins[match.group(1)] = pin
    if not pins:
        raise ValueError(f"{path} has no pins")
    return pins


def lookup(table, load):
    axis, values = table
    if axis is None:
        return values[0]
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            return values[index] + (values[index + 1] - values[index]) * (load - axis[index]) / (axis[index + 1] - axis[index])


def read_sdc(path):
    sdc = {"period": {}, "uncertainty": {}, "derate": {}, "delays": {}, "load": {}, "references": set()}
    for line in open(need(path)):
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            sdc["period"][match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
        if match:
            sdc["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        match = re.match(r"set_timing_derate -(early|late) (\S+)\s*$", line)
        if match:
            sdc["derate"][match.group(1)] = float(match.group(2))
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-clock_fall )?-(min|max) .*"
                         r"\[get_ports \{(.+)\}\]", line)
        if match:
            sdc["delays"][(match.group(6), match.group(5))] = (float(match.group(2)), match.group(3))
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]", line)
        if match:
            sdc["load"][match.group(2)] = float(match.group(1))
        match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
        if match:
            sdc["references"].add(match.group(1))
    return sdc


def read_gds(path, map_file):
    import klayout.db as kdb
    layers = {}
    for line in open(need(map_file)):
        words = line.split()
        if len(words) == 4 and words[1] == "PIN,LEFPIN":
            layers.setdefault(words[0], {})["pin"] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers.setdefault(words[1][:-4], {})["label"] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and "NET" in words[1].split(","):
            layers.setdefault(words[0], {})["drawing"] = (int(words[2]), int(words[3]))
        elif len(words) == 4 and words[0] == "DIEAREA":
            layers["DIEAREA"] = {"drawing": (int(words[2]), int(words[3]))}
    layout = kdb.Layout()
    layout.read(need(path))
    top = layout.top_cell()
    unit = layout.dbu

    def index(pair):
        return layout.find_layer(pair[0], pair[1])

    def box(shape_box):
        return (shape_box.left * unit, shape_box.bottom * unit, shape_box.right * unit, shape_box.top * unit)

    gds = {"name": top.name, "outline": None, "pins": {}, "labels": {}, "extent": {}}
    die = index(layers["DIEAREA"]["drawing"])
    if die is not None and not top.shapes(die).is_empty():
        gds["outline"] = box(top.bbox_per_layer(die))
    for name, purposes in layers.items():
        if name == "DIEAREA":
            continue
        if "pin" in purposes and index(purposes["pin"]) is not None:
            for shape in top.shapes(index(purposes["pin"])).each():
                gds["pins"].setdefault(name, set()).add(tuple(round(value, 3) for value in box(shape.bbox())))
        if "label" in purposes and index(purposes["label"]) is not None:
            for shape in top.shapes(index(purposes["label"])).each(kdb.Shapes.STexts):
                point = shape.text_pos
                gds["labels"].setdefault(shape.text_string, []).append((name, point.x * unit, point.y * unit))
        if "drawing" in purposes and index(purposes["drawing"]) is not None:
            extent = top.bbox_per_layer(index(purposes["drawing"]))
            if not extent.empty():
                gds["extent"][name] = box(extent)
    return gds


def read_ports(path, design):
    text = open(need(path)).read()
    start = re.search(r"\bmodule\s+" + re.escape(design) + r"\b", text)
    if not start:
        raise ValueError(f"{path} has no module {design}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    return ports


def read_signoff(folder, corner):
    rows = [line.rstrip("\n").split("\t") for line in open(need(f"{folder}/timing/func/{corner}/sta.tsv"))]
    sdc = read_sdc(f"{folder}/timing/func/{corner}/effective.sdc")
    return rows, sdc


# Layout views

def check_outline(lef, layout, gds):
    width, height = lef["size"]
    die = layout["die"]
    ok = close(die, (0.0, 0.0, width, height))
    detail = f"LEF {width:g} by {height:g} um, DEF die area {die[2] - die[0]:g} by {die[3] - die[1]:g} um"
    if gds is not None:
        ok = ok and gds["outline"] is not None and close(gds["outline"], (0.0, 0.0, width, height))
        detail += f", GDS boundary {'none' if gds['outline'] is None else ' '.join(f'{value:g}' for value in gds['outline'])}"
    return ok, detail


def shapes(pin):
    return ", ".join(f"{layer} {' '.join(f'{value:.3f}' for value in rect)}" for layer, rect in pin["shapes"])


def check_pins(lef, layout):
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    lef_signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    problems = []
    for name in sorted(set(signal) ^ set(lef_signal)):
        problems.append(f"{name} only in {'DEF' if name in signal else 'LEF'}")
    for name in sorted(set(signal) & set(lef_signal)):
        ours, theirs = lef_signal[name], signal[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"{name} is {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        if len(ours["shapes"]) != len(theirs["shapes"]) or not all(
                layer == other_layer and close(rect, other_rect)
                for (layer, rect), (other_layer, other_rect) in zip(sorted(ours["shapes"]), sorted(theirs["shapes"]))):
            problems.append(f"{name} at {shapes(ours)} in the LEF, {shapes(theirs)} in the DEF")
    detail = f"{len(lef_signal)} signal pins, each on the DEF's layer and rectangle within {SHAPE_UM} um"
    return not problems, detail if not problems else f"{len(problems)} differ: " + "; ".join(problems[:5])


def check_supply(lef, layout):
    problems = []
    supplies = sorted(name for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if not supplies:
        return False, "the DEF has no supply pins"
    for name in supplies:
        if name not in lef["pins"]:
            problems.append(f"{name} missing")
            continue
        ours = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef["pins"][name]["shapes"])
        theirs = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in layout["pins"][name]["shapes"])
        if ours != theirs:
            problems.append(f"{name} has {len(ours)} shapes in the LEF, {len(theirs)} in the DEF, "
                            f"{len(set(ours) ^ set(theirs))} unmatched")
    counts = ", ".join(f"{name} {len(lef['pins'][name]['shapes'])}" for name in supplies if name in lef["pins"])
    return not problems, f"shapes equal to the DEF's ({counts})" if not problems else "; ".join(problems)


def check_taps(lef, taps):
    problems = []
    count = 0
    for net, points in taps.items():
        shapes = lef["pins"].get(net, {"shapes": []})["shapes"]
        for layer, x, y in points:
            count += 1
            if not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for shape_layer, rect in shapes):
                problems.append(f"{net} {layer} ({x:g}, {y:g})")
    if not count:
        return False, "sign-off's configuration lists no supply taps"
    detail = f"{count} of sign-off's supply taps on a LEF pin of their net and layer"
    return not problems, detail if not problems else f"{len(problems)} taps on no pin: " + "; ".join(problems[:5])


def check_obstruction(lef, layout, gds):
    holes = [rect for kind, rect in layout["blockages"] if kind == "placement"]
    problems = []
    for layer, extent in sorted(gds["extent"].items()):
        rects = lef["obs"].get(layer, [])
        pieces = [extent]
        for hole in holes:
            pieces = [piece for rect in pieces for piece in cut(rect, hole)]
        needed = sum(area(piece) for piece in pieces)
        covered = sum(area(overlap(piece, rect)) for piece in pieces for rect in rects)
        if covered < needed - 1e-3:
            problems.append(f"{layer} covers {covered:.0f} of {needed:.0f} um2 of the layout")
        for hole in holes:
            inside = sum(area(overlap(hole, rect)) for rect in rects)
            if inside > 0:
                problems.append(f"{layer} obstructs {inside:.0f} um2 of the blockage at {hole}")
    detail = (f"{len(gds['extent'])} layers in the GDS, each obstructed over its extent"
              f"{' less ' + str(len(holes)) + ' blockage(s), which stay open' if holes else ''}")
    return not problems, detail if not problems else "; ".join(problems[:5])


def check_gds_pins(lef, gds, design):
    if gds["name"] != design:
        return False, f"GDS top cell is {gds['name']}"
    problems = []
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for name, pin in sorted(signal.items()):
        for layer, rect in pin["shapes"]:
            if tuple(round(value, 3) for value in rect) not in gds["pins"].get(layer, set()):
                problems.append(f"{name} has no {layer} pin shape at {' '.join(f'{value:.3f}' for value in rect)}")
            if not any(label_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for label_layer, x, y in gds["labels"].get(name, [])):
                problems.append(f"{name} has no {layer} label inside {' '.join(f'{value:.3f}' for value in rect)}")
    detail = f"{len(signal)} signal pins, each with its pin shape and label in the GDS"
    return not problems, detail if not problems else f"{len(problems)} problems: " + "; ".join(problems[:5])


def check_netlist(lef, ports):
    problems = []
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(signal) ^ set(ports)):
        problems.append(f"{name} only in the {'LEF' if name in signal else 'netlist'}")
    for name in sorted(set(signal) & set(ports)):
        if directions[ports[name]] != signal[name]:
            problems.append(f"{name} is {ports[name]} in the netlist")
    return not problems, f"{len(ports)} ports, as the LEF's signal pins" if not problems else "; ".join(problems[:5])


# Timing views

def check_liberty_pins(liberty, lef):
    # The model writer lists the supply ports as plain inputs without arcs, so only their names count
    pins = {name: pin["direction"].lower() for name, pin in lef["pins"].items()}
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = [f"{name} only in the {'LEF' if name in pins else 'Liberty'}" for name in sorted(set(pins) ^ set(liberty))]
    problems += [f"{name} is {liberty[name]['direction']}" for name in sorted(set(pins) & set(liberty) - supplies)
                 if liberty[name]["direction"] != pins[name]]
    problems += [f"supply {name} has arcs" for name in sorted(supplies & set(liberty)) if liberty[name]["arcs"]]
    return not problems, f"{len(liberty)} pins, as the LEF's" if not problems else "; ".join(problems[:5])


def tree_path(liberty, clock):
    values = [arc["cell_rise"][1][0] for arc in liberty[clock]["arcs"]
              if arc["type"] == "max_clock_tree_path" and arc.get("sense") == "positive_unate" and "cell_rise" in arc]
    if not values:
        raise ValueError(f"no max_clock_tree_path on {clock}")
    return max(values)


def check_clocks(liberty, rows, means):
    sinks = {}
    for row in rows:
        if row[0] == "sink":
            sinks.setdefault(row[1], []).append(float(row[3]))
    if set(sinks) != set(means):
        return False, f"sign-off's clocks {sorted(sinks)}, the views' {sorted(means)}"
    problems = []
    parts = []
    for clock in sorted(sinks):
        driver = statistics.fmean(sinks[clock]) - means[clock]
        late = max(sinks[clock]) - tree_path(liberty, clock)
        parts.append(f"{clock} {late - driver:+.4f}")
        if abs(late - driver) > CLOCK_NS:
            problems.append(f"{clock}: sign-off's latest register less the model's clock tree path is {late:.4f} ns, "
                            f"the clock port's driving cell {driver:.4f} ns")
    detail = f"latest register against the model's clock tree path, less the driving cell: {', '.join(parts)} ns (within {CLOCK_NS})"
    return not problems, detail if not problems else "; ".join(problems)


def drivers(rows, means):
    sinks = {}
    for row in rows:
        if row[0] == "sink":
            sinks.setdefault(row[1], []).append(float(row[3]))
    return {clock: statistics.fmean(sinks[clock]) - means[clock] for clock in sinks if clock in means}


def port_offsets(liberty, rows, sdc, means):
    references = {row[1]: float(row[3]) for row in rows if row[0] == "reference"}
    driver = drivers(rows, means)
    offsets = {}
    missing = []
    for row in rows:
        if row[0] != "slack" or row[2] not in ("output setup", "output hold"):
            continue
        port = row[5]
        setup = row[2] == "output setup"
        delay, clock = sdc["delays"][(port, "max" if setup else "min")]
        arcs = [arc for arc in liberty.get(port, {"arcs": []})["arcs"]
                if arc["type"] in ("rising_edge", "falling_edge") and arc["related"] == clock]
        if not arcs:
            missing.append(port)
            continue
        load = liberty[port]["capacitance"] + sdc["load"].get(port, 0.0) / 1000.0
        values = [lookup(arc[edge], load) for arc in arcs for edge in ("cell_rise", "cell_fall") if edge in arc]
        slack = float(row[4])
        if clock not in driver:
            raise ValueError(f"no mean clock arrival of {clock} in the views to measure its driving cell")

        # Time the reference register as sign-off does, late for setup and early for hold
        if setup:
            derate = sdc["derate"]["late"]
            model = (max(values) + driver[clock]) * derate
            signoff = (sdc["period"][clock] - sdc["uncertainty"][(clock, "setup")] - delay
                       + references[clock] * derate - slack)
        else:
            derate = sdc["derate"]["early"]
            model = (min(values) + driver[clock]) * derate
            signoff = slack + references[clock] * derate + sdc["uncertainty"][(clock, "hold")] - delay
        offsets.setdefault((row[2], clock, delay), {})[port] = signoff - model
    return offsets, missing


def check_outputs(liberty, rows, sdc, means):
    offsets, missing = port_offsets(liberty, rows, sdc, means)
    if not offsets:
        return False, "sign-off times no output port"
    problems = [f"{len(missing)} timed outputs without a clock arc ({', '.join(missing[:3])})"] if missing else []
    parts = []
    count = 0
    for (kind, clock, delay), ports in sorted(offsets.items()):
        middle = statistics.median(ports.values())
        worst = max(ports, key=lambda port: abs(ports[port] - middle))
        count += len(ports)
        parts.append(f"{kind.split()[1]} {clock} {delay:g} ns: {len(ports)} at {middle:+.3f}, "
                     f"{worst} {ports[worst] - middle:+.3f}")
        if abs(ports[worst] - middle) > PORT_NS:
            problems.append(f"{kind} {clock}: {worst} is {ports[worst] - middle:+.3f} ns off the others")
        if abs(middle) > OFFSET_NS:
            problems.append(f"{kind} {clock}: common offset {middle:+.3f} ns")
    detail = (f"{count} port checks with the driving cell added, within {PORT_NS} ns of their group and {OFFSET_NS} ns "
              f"in common; " + "; ".join(parts))
    return not problems, detail if not problems else "; ".join(problems[:5]) + " | " + detail


def input_summary(liberty, rows, sdc):
    references = {row[1]: float(row[3]) for row in rows if row[0] == "reference"}
    worst = {}
    for row in rows:
        if row[0] != "slack" or row[2] not in ("setup", "hold") or "/" in row[6]:
            continue
        port = row[6]
        worst[(row[2], port)] = min(worst.get((row[2], port), float("inf")), float(row[4]))
    offsets = {}
    missing = []
    crossing = set()
    for (kind, port), slack in worst.items():
        delay, clock = sdc["delays"][(port, "max" if kind == "setup" else "min")]
        checks = [arc for arc in liberty[port]["arcs"] if arc["type"].startswith(kind)]
        arcs = [arc for arc in checks if arc["related"] == clock]
        if not checks:
            missing.append(port)
            continue
        if not arcs:
            crossing.add(port)
            continue
        margin = max(arc[edge][1][0] for arc in arcs for edge in ("rise_constraint", "fall_constraint") if edge in arc)
        if kind == "setup":
            signoff = sdc["period"][clock] - sdc["uncertainty"][(clock, "setup")] - delay - references[clock] - slack
        else:
            signoff = references[clock] + delay - sdc["uncertainty"][(clock, "hold")] - slack
        offsets.setdefault((kind, clock), []).append(signoff - margin)
    return offsets, missing, crossing


def check_inputs(liberty, rows, sdc):
    offsets, missing, crossing = input_summary(liberty, rows, sdc)
    if not offsets:
        return False, "sign-off lists no path from an input port"
    parts = [f"{kind} {clock}: {len(values)} ports, {statistics.median(values):+.3f} ({min(values):+.3f} to {max(values):+.3f})"
             for (kind, clock), values in sorted(offsets.items())]
    detail = "every input that sign-off times has a check arc; offsets reported, not judged: " + "; ".join(parts)
    if crossing:
        detail += f"; {len(crossing)} with arcs to another clock only ({', '.join(sorted(crossing))})"
    return not missing, detail if not missing else f"{len(missing)} inputs without a check arc: {', '.join(sorted(missing)[:5])}"


def check_sdc(ours, theirs, netlist_text):
    def normal(path, load_scale):
        lines = []
        for line in open(need(path)):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", line)
            if line.startswith("set_load"):
                line = re.sub(r"(?<=-pin_load )\S+", lambda match: f"{float(match.group(0)) * load_scale:.4f}", line)
            line = re.sub(r"(?<![\w\[.])-?\d+\.\d+(?![\w\]])", lambda match: f"{float(match.group(0)):.4f}", line)
            lines.append(line)
        return sorted(lines)

    # Sign-off writes capacitance in fF, the flow in the Liberty's pF
    mine = normal(ours, 1.0)
    signoff = normal(theirs, 0.001)
    differ = len(set(mine) ^ set(signoff)) + abs(len(mine) - len(signoff))
    references = read_sdc(ours)["references"]
    lost = [pin for pin in references if "\\" + pin.rsplit("/", 1)[0] + " " not in netlist_text
            and " " + pin.rsplit("/", 1)[0] + " " not in netlist_text]
    ok = differ == 0 and not lost and bool(mine)
    detail = (f"{len(mine)} commands, as sign-off's constraints apart from the reference registers; "
              f"{len(references)} reference register(s) in the netlist")
    if differ:
        detail = f"{differ} commands differ from sign-off's {theirs}"
    if lost:
        detail += f"; reference registers not in the netlist: {', '.join(sorted(lost))}"
    return ok, detail


def check_spef(ours, theirs, corner):
    lines = 0
    with open(need(ours)) as mine, open(need(theirs)) as signoff:
        for line, other in zip(mine, signoff):
            lines += 1
            if line == other or line.startswith("*DATE") and other.startswith("*DATE"):
                continue
            unit = re.match(r"\*C_UNIT (\S+) (\S+)", line)
            other_unit = re.match(r"\*C_UNIT (\S+) (\S+)", other)
            if unit and other_unit and float(unit.group(1)) == float(other_unit.group(1)) and unit.group(2) == other_unit.group(2):
                if abs(float(unit.group(1)) - SCALE[corner]) > 1e-9:
                    return False, f"C_UNIT {unit.group(1)}, {SCALE[corner]} expected"
                continue
            return False, f"line {lines} differs from sign-off's {theirs}: {line.strip()[:60]}"
        if mine.readline() or signoff.readline():
            return False, f"length differs from sign-off's {theirs}"
    return True, f"{lines} lines, as sign-off's parasitics at {CORNERS[corner]} apart from the date (C_UNIT x{SCALE[corner]})"


# Tables for the integration notes

def pin_edge(rect, width, height):
    if abs(rect[0]) <= SHAPE_UM:
        return "west"
    if abs(rect[2] - width) <= SHAPE_UM:
        return "east"
    if abs(rect[1]) <= SHAPE_UM:
        return "south"
    if abs(rect[3] - height) <= SHAPE_UM:
        return "north"
    return "inside"


def table(header, rows, widths, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def pin_table(lef):
    width, height = lef["size"]
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        layer, rect = pin["shapes"][0]
        edge = pin_edge(rect, width, height)
        along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
        bus = re.sub(r"\[\d+\]$", "", name)
        bits = [int(bit) for bit in re.findall(r"\[(\d+)\]$", name)]
        group = groups.setdefault((edge, bus), {"layer": set(), "along": [], "bits": []})
        group["layer"].add(layer)
        group["along"].append(along)
        group["bits"] += bits
    rows = []
    for edge in EDGES + ("inside",):
        for (group_edge, bus), group in sorted(groups.items(), key=lambda item: (min(item[1]["along"]), item[0][1])):
            if group_edge != edge:
                continue
            bits = f"[{max(group['bits'])}:{min(group['bits'])}]" if group["bits"] else ""
            count = len(group["along"])
            rows.append([edge, f"``{bus}{bits}``" if count == 1 or len(group["bits"]) == count and
                         max(group["bits"]) - min(group["bits"]) + 1 == count else f"``{bus}`` ({count} bits)",
                         ", ".join(sorted(group["layer"])), f"{min(group['along']):,.2f} to {max(group['along']):,.2f}"
                         if count > 1 else f"{group['along'][0]:,.2f}"])
    return table(["Edge", "Pins", "Layer", "Position along the edge (um)"], rows, [10, 40, 15, 35])


def clock_table(views, design, libraries):
    rows = []
    means = {corner: read_means(views, design, corner) for corner in libraries}
    for clock in sorted(set().union(*means.values())):
        for corner, liberty in libraries.items():
            early = min(arc["cell_rise"][1][0] for arc in liberty[clock]["arcs"]
                        if arc["type"] == "min_clock_tree_path" and "cell_rise" in arc)
            rows.append([f"``{clock}``", CORNERS[corner], f"{means[corner][clock]:.3f}", f"{early:.3f}",
                         f"{tree_path(liberty, clock):.3f}"])
    return table(["Clock", "Corner", "Mean at the registers (ns)", "Earliest sink (ns)", "Latest sink (ns)"], rows,
                 [12, 24, 22, 21, 21])


def timing_tables(libraries, sdc, estimate):
    groups = {}
    for corner, liberty in libraries.items():
        for name, pin in liberty.items():
            bus = re.sub(r"\[\d+\]$", "", name)
            for arc in pin["arcs"]:
                if arc["related"] is None:
                    continue
                if arc["type"] in ("rising_edge", "falling_edge"):
                    load = pin["capacitance"] + sdc["load"].get(name, 0.0)
                    values = [lookup(arc[edge], load) for edge in ("cell_rise", "cell_fall") if edge in arc]
                    key = ("output", bus, arc["related"] + (" fall" if arc["type"] == "falling_edge" else ""))
                    kind = "delay"
                elif arc["type"].startswith(("setup", "hold")):
                    values = [arc[edge][1][0] for edge in ("rise_constraint", "fall_constraint") if edge in arc]
                    key = ("input", bus, arc["related"] + (" fall" if arc["type"].endswith("falling") else ""))
                    kind = arc["type"].split("_")[0]
                else:
                    continue
                groups.setdefault(key, {}).setdefault((corner, kind), []).extend(values)
    inputs = []
    outputs = []
    for (direction, bus, clock), values in sorted(groups.items(), key=lambda item: (item[0][2], item[0][1])):
        name = f"``{bus}``" + (" (estimate)" if estimate(bus) else "")
        clock_name = f"``{clock.split()[0]}``" + (", falling edge" if clock.endswith("fall") else "")
        if direction == "input":
            setup = values.get(("slow", "setup"))
            hold = values.get(("fast", "hold"))
            inputs.append([name, clock_name, f"{max(setup):.3f}" if setup else "", f"{max(hold):.3f}" if hold else ""])
        else:
            slow = values.get(("slow", "delay"))
            fast = values.get(("fast", "delay"))
            outputs.append([name, clock_name, f"{max(slow):.3f}" if slow else "", f"{min(fast):.3f}" if fast else ""])
    return (table(["Inputs", "Clock", "Setup, slow corner (ns)", "Hold, fast corner (ns)"], inputs, [34, 22, 22, 22]),
            table(["Outputs", "Clock", "Latest, slow corner (ns)", "Earliest, fast corner (ns)"], outputs, [34, 22, 22, 22]))


def read_means(views, design, corner):
    path = f"{views}/{design}_clocks_{corner}.txt"
    if design == "xbar_quad" and not os.path.isfile(path):
        return {"clk": float(open(need(f"{views}/xbar_quad_insertion_{corner}.txt")).read())}
    means = {}
    for line in open(need(path)):
        name, value = line.split()
        means[name] = float(value)
    return means


def update_doc(path, design, run_name, tables):
    text = open(need(path)).read()
    for key, (title, lines) in tables.items():
        begin = f".. begin generated {design} {key}"
        end = f".. end generated {design} {key}"
        if begin not in text or end not in text:
            raise ValueError(f"{path} has no region '{begin}'")
        head, rest = text.split(begin, 1)
        _, tail = rest.split(end, 1)
        lines = [f"{lines[0]} {title}, {run_name}"] + lines[1:]
        body = [begin, "   Written by scripts/check_views.py from the final database and hand-off views.", ""] + lines + ["", ""]
        text = head + "\n".join(body) + end + tail
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("xbar_quad", "lagan_xbar"))
    parser.add_argument("--views", required=True, help="hand-off folder of the level")
    parser.add_argument("--layout", required=True, help="flow folder of the level, with final.def and views/")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the level")
    parser.add_argument("--config", help="sign-off configuration with the supply taps")
    parser.add_argument("--map", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/sg13g2.map")
    parser.add_argument("--doc", help="integration notes whose generated tables are renewed when every check passes")
    parser.add_argument("--run", default="", help="run name written beside the tables")
    args = parser.parse_args()
    design = args.level
    views = args.views
    print(f"check_views: {design} in {views}", flush=True)

    # Read the layout views
    lef = layout = gds = None
    try:
        lef = read_lef(f"{views}/{design}.lef")
        layout = read_def(f"{args.layout}/final.def")
    except Exception as error:
        report("read", False, f"{type(error).__name__}: {error}")
    try:
        gds = read_gds(f"{views}/{design}.gds", args.map)
    except Exception as error:
        report("gds/read", False, f"{type(error).__name__}: {error}")

    # Check the layout views
    if lef and layout:
        run("lef/outline", check_outline, lef, layout, gds)
        run("lef/pins", check_pins, lef, layout)
        run("lef/supply", check_supply, lef, layout)
        if args.config:
            with open(need(args.config), "rb") as handle:
                power = tomllib.load(handle).get("power", {}).get("sources", {})
            taps = {net: [(layer, x, y) for layer, x, y in points] for net, points in power.items()}
            run("lef/taps", check_taps, lef, taps)
        if gds:
            run("lef/obstruction", check_obstruction, lef, layout, gds)
            run("gds/pins", check_gds_pins, lef, gds, design)
        netlist_path = f"{views}/{design}.v"
        run("netlist/ports", lambda: check_netlist(lef, read_ports(netlist_path, design)))

    # Check the timing views against sign-off, func mode at each corner
    libraries = {}
    for corner, name in CORNERS.items():
        try:
            libraries[corner] = read_liberty(f"{views}/{design}_{corner}.lib")
            rows, sdc = read_signoff(args.signoff, name)
        except Exception as error:
            report(f"lib/{corner}", False, f"could not run: {type(error).__name__}: {error}")
            continue
        if lef:
            run(f"lib/{corner}/pins", check_liberty_pins, libraries[corner], lef)
        run(f"lib/{corner}/clocks", lambda: check_clocks(libraries[corner], rows, read_means(f"{args.layout}/views", design, corner)))
        run(f"lib/{corner}/outputs", lambda: check_outputs(libraries[corner], rows, sdc,
                                                            read_means(f"{args.layout}/views", design, corner)))
        run(f"lib/{corner}/inputs", check_inputs, libraries[corner], rows, sdc)

    # Check parasitics and constraints against sign-off's
    for corner, name in CORNERS.items():
        run(f"spef/{corner}", check_spef, f"{views}/{design}_{corner}.spef", f"{args.signoff}/parasitics/{name}.spef", corner)
    try:
        netlist_text = open(need(f"{views}/{design}.v")).read()
    except Exception as error:
        netlist_text = ""
        report("netlist/read", False, f"{type(error).__name__}: {error}")
    for mode in MODES:
        run(f"sdc/{mode}", check_sdc, f"{views}/{design}_{mode}.sdc",
            f"{args.signoff}/timing/{mode}/{CORNERS['slow']}/effective.sdc", netlist_text)

    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print(f"check_views: {passed} passed, {failed} failed", flush=True)

    # Renew the tables of the integration notes
    if args.doc and not failed:
        figures = json.load(open(need(f"{args.signoff}/report.json")))["figures"]
        sdc = read_sdc(f"{views}/{design}_func.sdc")
        width, height = lef["size"]
        outline = [[f"{width:,.2f} by {height:,.2f}", f"{len([p for p in lef['pins'].values() if p['use'] == 'SIGNAL']):,}",
                    f"{figures['ir_drop_pct']:.3f}%", f"{figures['power_mw']:.1f} mW"]]
        inputs, outputs = timing_tables(libraries, sdc, lambda bus: design == "lagan_xbar" and bus.startswith(("rx_", "tx_", "scan_")))
        tables = {
            "outline": (f"Outline of ``{design}``", table(
                ["Outline (um)", "Signal pins", "Static IR drop (sign-off)", "Power, typical corner (sign-off)"], outline,
                [30, 20, 25, 25])),
            "clocks": (f"Clock latency of ``{design}`` in its timing views", clock_table(f"{args.layout}/views", design, libraries)),
        }
        if design == "lagan_xbar":
            tables["pins"] = ("Pins of ``lagan_xbar`` by edge", pin_table(lef))
            tables["inputs"] = ("Input timing of ``lagan_xbar`` in its timing views", inputs)
            tables["outputs"] = ("Output timing of ``lagan_xbar`` in its timing views, 20 fF load", outputs)
            holes = [rect for kind, rect in layout["blockages"] if kind == "placement"]
            tables["keepout"] = ("Keep-out of ``lagan_xbar``", table(
                ["Size", "West (um)", "South (um)", "East (um)", "North (um)"],
                [[f"{hole[2] - hole[0]:,.1f} by {hole[3] - hole[1]:,.1f} um"] + [f"{value:,.1f}" for value in hole]
                 for hole in holes], [28, 18, 18, 18, 18]))
            with open(need(args.config), "rb") as handle:
                power = tomllib.load(handle)["power"]["sources"]
            rows = []
            for net, points in sorted(power.items()):
                for side, test in (("west", lambda x: x < width / 2), ("east", lambda x: x >= width / 2)):
                    chosen = [point for point in points if test(point[1])]
                    rows.append([f"``{net}``", side, chosen[0][0], f"{chosen[0][1]:,.2f}",
                                 ", ".join(f"{point[2]:,.0f}" for point in sorted(chosen, key=lambda point: point[2]))])
            tables["taps"] = ("Supply taps of ``lagan_xbar``", table(["Rail", "Edge", "Layer", "x (um)", "y (um)"], rows,
                                                                   [12, 12, 16, 14, 46]))
        update_doc(args.doc, design, args.run or "the final database", tables)
        print(f"check_views: renewed the {design} tables in {args.doc}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
