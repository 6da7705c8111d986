# Hand-off view check

import os
import re
import subprocess
import sys
import tempfile

# Only openroad -python has both modules
import klayout.db as kdb
import odb

CORNERS = ("WC", "TC", "BC")
MODES = ("func", "shift")

failures = []
parse_errors = (ValueError, IndexError, KeyError)


def fail(message):
    failures.append(message)
    print(f"check_views: FAIL {message}", flush=True)


def report(message):
    print(f"check_views: {message}", flush=True)


# LEF abstract

def parse_lef(path, macro_name):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    in_macro = False
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if not in_macro:
                if keyword == "MACRO":
                    if words[1] != macro_name:
                        raise ValueError(f"{path}:{number}: macro {words[1]}, expected {macro_name}")
                    in_macro = True
                elif keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                                     "END"):
                    raise ValueError(f"{path}:{number}: unparsed line: {line}")
                continue
            if keyword == "END":
                if len(words) == 1 and section == "port":
                    section = "pin"
                elif len(words) == 1 and section == "obs":
                    section = None
                elif len(words) == 2 and pin is not None and words[1] == pin["name"]:
                    pin = None
                    section = None
                elif len(words) == 2 and words[1] == macro_name:
                    in_macro = False
                else:
                    raise ValueError(f"{path}:{number}: unexpected {line}")
                layer = None
            elif keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and pin is None:
                if keyword == "ORIGIN" and [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise ValueError(f"{path}:{number}: origin {words[1:3]} is not 0 0")
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                if pin["name"] in macro["pins"]:
                    raise ValueError(f"{path}:{number}: pin {pin['name']} twice")
                macro["pins"][pin["name"]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "SHAPE" and section == "pin":
                pass
            elif keyword == "PORT" and section == "pin":
                section = "port"
            elif keyword == "OBS" and pin is None:
                section = "obs"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
                if section == "obs":
                    macro["obstructions"].setdefault(layer, [])
            elif keyword == "RECT" and layer is not None:
                box = tuple(float(value) for value in words[1:5])
                if section == "port":
                    pin["shapes"].add((layer,) + box)
                else:
                    macro["obstructions"][layer].append(box)
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if macro["size"] is None:
        raise ValueError(f"{path}: no macro {macro_name} with a SIZE")
    return macro


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unreadable Liberty text at {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


def parse_liberty(path):
    with open(path) as file:
        tokens = list(liberty_tokens(file.read()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ValueError(f"{path}: unexpected end of file")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token[1]!r} (token {index})")
        index += 1
        return token

    def group_body():
        # Return (attributes, groups) up to the closing brace
        attributes = {}
        groups = []
        while True:
            kind, name = take()
            if kind == "punct" and name == "}":
                return attributes, groups
            if kind != "word":
                raise ValueError(f"{path}: unexpected {name!r} (token {index})")
            kind, mark = take()
            if mark == ":":
                values = []
                while tokens[index][1] not in (";", "}") and not (
                        tokens[index][0] == "word" and index + 1 < len(tokens)
                        and tokens[index + 1][1] in (":", "(") and values):
                    values.append(take()[1])
                if tokens[index][1] == ";":
                    take(";")
                attributes[name] = " ".join(values)
            elif mark == "(":
                arguments = []
                while tokens[index][1] != ")":
                    value = take()[1]
                    if value != ",":
                        arguments.append(value)
                take(")")
                if tokens[index][1] == "{":
                    take("{")
                    body = group_body()
                    groups.append((name, arguments, body[0], body[1]))
                elif tokens[index][1] == ";":
                    take(";")
            else:
                raise ValueError(f"{path}: unexpected {mark!r} after {name!r} (token {index})")

    take("library")
    take("(")
    library_name = take()[1]
    take(")")
    take("{")
    attributes, groups = group_body()
    if index != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    return library_name, attributes, groups


def liberty_pins(path, cell_name):
    # Return the library's name, {bit: direction}, {bus: (from, to)}, {pg_pin: pg_type} and the bits without arcs
    library_name, attributes, groups = parse_liberty(path)
    types = {}
    cells = []
    for name, arguments, group_attributes, subgroups in groups:
        if name == "type":
            types[arguments[0]] = (int(group_attributes["bit_from"]), int(group_attributes["bit_to"]),
                                   int(group_attributes["bit_width"]))
        elif name == "cell":
            cells.append((arguments[0], group_attributes, subgroups))
    matching = [cell for cell in cells if cell[0] == cell_name]
    if len(matching) != 1:
        raise ValueError(f"{path}: {len(matching)} cells named {cell_name} ({len(cells)} cells in all)")
    pins = {}
    buses = {}
    supplies = {}
    untimed = set()
    for name, arguments, group_attributes, subgroups in matching[0][2]:
        if name == "pin":
            pins[arguments[0]] = group_attributes.get("direction")
            if not any(group[0] == "timing" for group in subgroups):
                untimed.add(arguments[0])
        elif name == "pg_pin":
            supplies[arguments[0]] = group_attributes.get("pg_type")
        elif name == "bus":
            bus = arguments[0]
            bus_type = group_attributes.get("bus_type")
            if bus_type not in types:
                raise ValueError(f"{path}: bus {bus} has the unknown bus_type {bus_type}")
            bit_from, bit_to, width = types[bus_type]
            if abs(bit_from - bit_to) + 1 != width:
                fail(f"{path}: bus type {bus_type} is {width} wide from {bit_from} to {bit_to}")
            buses[bus] = (bit_from, bit_to)
            members = [group for group in subgroups if group[0] == "pin"]
            low, high = sorted((bit_from, bit_to))
            expected = {f"{bus}[{bit}]" for bit in range(low, high + 1)}
            found = {group[1][0] for group in members}
            if found != expected:
                fail(f"{path}: bus {bus} holds {len(found)} bits against its width of {width}"
                     f" (missing {sorted(expected - found)[:4]}, extra {sorted(found - expected)[:4]})")
            for member in members:
                direction = member[2].get("direction", group_attributes.get("direction"))
                if direction != group_attributes.get("direction"):
                    fail(f"{path}: {member[1][0]} is {direction} in bus {bus}, which is"
                         f" {group_attributes.get('direction')}")
                pins[member[1][0]] = direction
                if not any(group[0] == "timing" for group in member[3]):
                    untimed.add(member[1][0])
    return library_name, pins, buses, supplies, untimed


def lef_buses(pins):
    buses = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    return buses


def check_liberty(level, view_dir, lef):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    supply_types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    signal_pins = {name: directions.get(pin["direction"], pin["direction"])
                   for name, pin in lef["pins"].items() if pin["use"] not in supply_types}
    supply_pins = {name: supply_types[pin["use"]]
                   for name, pin in lef["pins"].items() if pin["use"] in supply_types}
    lef_bus_bits = lef_buses(signal_pins)
    for corner in CORNERS:
        path = os.path.join(view_dir, f"{level}_{corner}.lib")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
            continue
        try:
            library_name, pins, buses, supplies, untimed = liberty_pins(path, level)
        except parse_errors as error:
            fail(str(error))
            continue
        errors_before = len(failures)
        if library_name != f"{level}_{corner}":
            fail(f"{path}: library {library_name}, expected {level}_{corner}")
        for name in sorted(set(signal_pins) - set(pins)):
            fail(f"{path}: LEF pin {name} is not in the Liberty")
        for name in sorted(set(pins) - set(signal_pins)):
            fail(f"{path}: Liberty pin {name} ({pins[name]}) is not a signal pin of the LEF")
        for name in sorted(set(pins) & set(signal_pins)):
            if pins[name] != signal_pins[name]:
                fail(f"{path}: {name} is {pins[name]} in the Liberty and {signal_pins[name]} in the LEF")
        for bus, (bit_from, bit_to) in sorted(buses.items()):
            low, high = sorted((bit_from, bit_to))
            bits = lef_bus_bits.get(bus, set())
            if bits != set(range(low, high + 1)):
                fail(f"{path}: bus {bus}[{bit_from}:{bit_to}] against LEF bits"
                     f" {min(bits) if bits else '-'} to {max(bits) if bits else '-'} ({len(bits)})")
        for bus in sorted(set(lef_bus_bits) - set(buses)):
            fail(f"{path}: LEF bus {bus} ({len(lef_bus_bits[bus])} bits) is no bus in the Liberty")
        if supplies != supply_pins:
            fail(f"{path}: pg_pins {sorted(supplies.items())} against LEF supplies {sorted(supply_pins.items())}")
        if len(failures) == errors_before:
            report(f"{os.path.basename(path)}: {len(pins)} pins in {len(buses)} buses and"
                   f" {len(pins) - sum(abs(a - b) + 1 for a, b in buses.values())} single pins,"
                   f" {len(supplies)} pg_pins, all as in the LEF")


# Layout

def layer_map(flow_home):
    path = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")
    with open(path) as file:
        text = file.read()
    entries = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            entries[name] = (int(layer), int(datatype))
    if "DIEAREA" not in entries or "M1.PIN" not in entries:
        raise ValueError(f"{path}: no LEF/DEF layer map")
    return entries


def lef_box(box, scale):
    return tuple(round(value * scale) for value in box)


def check_layout(level, view_dir, lef, odb_path, flow_home):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, odb_path)
    if database is None:
        fail(f"cannot read {odb_path}")
        return
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    report(f"read {odb_path}")

    # Compare the size with the die
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    size = (round(lef["size"][0] * units), round(lef["size"][1] * units))
    if die_box[:2] != (0, 0) or size != (die_box[2], die_box[3]):
        fail(f"LEF SIZE {lef['size'][0]} BY {lef['size'][1]} against the die {[v / units for v in die_box]}")

    # Compare the pins with the database's ports
    layout_pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        layout_pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
    for name in sorted(set(layout_pins) - set(lef["pins"])):
        fail(f"port {name} of the layout is not in the LEF")
    for name in sorted(set(lef["pins"]) - set(layout_pins)):
        fail(f"LEF pin {name} is no port of the layout")
    for name in sorted(set(lef["pins"]) & set(layout_pins)):
        pin = lef["pins"][name]
        io_type, sig_type, shapes = layout_pins[name]
        if pin["direction"] != io_type:
            fail(f"LEF pin {name} is {pin['direction']}, the layout's port {io_type}")
        if pin["use"] != sig_type and not (pin["use"] == "SIGNAL" and sig_type == "CLOCK"):
            fail(f"LEF pin {name} is USE {pin['use']}, the layout's port {sig_type}")
        lef_shapes = {(shape[0],) + lef_box(shape[1:], units) for shape in pin["shapes"]}
        if lef_shapes != shapes:
            fail(f"LEF pin {name} has {len(lef_shapes)} shapes that differ from the layout's {len(shapes)}"
                 f" (LEF only {sorted(lef_shapes - shapes)[:2]}, layout only {sorted(shapes - lef_shapes)[:2]})")

    # Compare the pins and the layers in use with the GDS
    gds_path = os.path.join(view_dir, f"{level}.gds")
    layout = kdb.Layout()
    layout.read(gds_path)
    cells = [cell for cell in layout.top_cells() if cell.name == level]
    if len(cells) != 1:
        fail(f"{gds_path} has no top cell {level}")
        return
    top = cells[0]
    scale = round(1 / layout.dbu)
    report(f"read {gds_path}")
    mapping = layer_map(flow_home)
    die_index = layout.find_layer(*mapping["DIEAREA"])
    gds_die = top.bbox(die_index) if die_index is not None else kdb.Box()
    if gds_die.empty() or (gds_die.left, gds_die.bottom, gds_die.right, gds_die.top) != \
            lef_box((0, 0) + lef["size"], scale):
        fail(f"the GDS die area {gds_die.to_dtype(layout.dbu)} differs from the LEF SIZE {lef['size']}")

    lef_shapes = {}
    for name, pin in lef["pins"].items():
        for shape in pin["shapes"]:
            lef_shapes[(shape[0],) + lef_box(shape[1:], scale)] = name
    gds_shapes = {}
    labels = {}
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING" or f"{layer.getName()}.PIN" not in mapping:
            continue
        name = layer.getName()
        pin_index = layout.find_layer(*mapping[f"{name}.PIN"])
        label_index = layout.find_layer(*mapping[f"{name}.LABEL"])
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                polygon = shape.polygon if not shape.is_box() else kdb.Polygon(shape.box)
                if polygon is None or not polygon.is_box():
                    fail(f"GDS pin shape on {name} is not a rectangle: {shape}")
                    continue
                box = polygon.bbox()
                gds_shapes[(name, box.left, box.bottom, box.right, box.top)] = set()
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    labels.setdefault(name, []).append((shape.text.string, shape.text.x, shape.text.y))
    for name, texts in labels.items():
        for text, x, y in texts:
            hits = [key for key in gds_shapes if key[0] == name and key[1] <= x <= key[3] and key[2] <= y <= key[4]]
            for key in hits:
                gds_shapes[key].add(text)
            if not hits:
                fail(f"GDS label {text} on {name} lies on no pin shape")
    for key in sorted(set(lef_shapes) - set(gds_shapes)):
        fail(f"LEF pin {lef_shapes[key]} shape {key[0]} {[v / scale for v in key[1:]]} is not a pin shape of the GDS")
    for key in sorted(set(gds_shapes) - set(lef_shapes)):
        fail(f"GDS pin shape {key[0]} {[v / scale for v in key[1:]]} ({sorted(gds_shapes[key])}) is in no LEF pin")
    labelled = {}
    for key, texts in gds_shapes.items():
        if key in lef_shapes:
            for text in texts:
                if text != lef_shapes[key]:
                    fail(f"GDS label {text} lies on a shape of LEF pin {lef_shapes[key]}")
                labelled[text] = True
    for name in sorted(set(lef["pins"]) - set(labelled)):
        fail(f"LEF pin {name} has no label in the GDS")
    report(f"{len(lef['pins'])} LEF pins, {len(lef_shapes)} shapes, against {len(layout_pins)} ports"
           f" and {len(gds_shapes)} GDS pin shapes")

    # Find the extent of each layer in use, from the GDS and the cells' masters
    # The SRAMs are empty cells in the GDS, so their shapes come from their masters.
    used = {}
    for layer in tech.getLayers():
        name = layer.getName()
        if name in mapping:
            index = layout.find_layer(*mapping[name])
            if index is not None and not top.bbox(index).empty():
                box = top.bbox(index)
                used[name] = (box.left * units // scale, box.bottom * units // scale,
                              -(-box.right * units // scale), -(-box.top * units // scale))
    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes.extend(mpin.getGeometry())
            master_layers[master.getName()] = {box.getTechLayer().getName() for box in boxes
                                               if box.getTechLayer() is not None}
        box = inst.getBBox()
        for name in master_layers[master.getName()]:
            if name in used:
                left, bottom, right, top_edge = used[name]
                used[name] = (min(left, box.xMin()), min(bottom, box.yMin()),
                              max(right, box.xMax()), max(top_edge, box.yMax()))
            else:
                used[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Compare the obstructions with the layers in use
    obstructions = lef["obstructions"]
    for name in sorted(obstructions):
        layer = tech.findLayer(name)
        if layer is None:
            fail(f"LEF obstruction on {name}, which the technology does not have")
        elif name not in used:
            fail(f"LEF obstruction on {name}, which the layout does not use")
    for layer in tech.getLayers():
        name = layer.getName()
        if name not in used:
            continue
        # Pass a cut whose routing layers are obstructed on both sides, V0 under M1 on M1 alone
        if layer.getType() == "CUT":
            sides = [side for side in (layer.getLowerLayer(), layer.getUpperLayer())
                     if side is not None and side.getType() == "ROUTING"]
            if not sides or any(side.getName() not in obstructions for side in sides):
                fail(f"cut layer {name} is in use, and the routing layers beside it are not all obstructed")
            continue
        if name not in obstructions:
            fail(f"layer {name} is in use and has no LEF obstruction")
            continue
        region = kdb.Region(kdb.Box(*used[name]))
        for box in obstructions[name]:
            region -= kdb.Region(kdb.Box(*lef_box(box, units)))
        if not region.is_empty():
            fail(f"LEF obstruction on {name} leaves layout shapes uncovered ({region.bbox()})")
    report(f"LEF obstructions on {' '.join(sorted(obstructions))} cover the layers in use"
           f" ({' '.join(sorted(name for name in used))})")


# Constraints

STA_SCRIPT = """\
source $::env(ORFS_VARS)
foreach lib [concat $::env({corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {{
  read_liberty $lib
}}
puts "check_views: reading the blocks' models and the netlist"
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {level}
foreach cell {{{cells}}} {{
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {{
    puts "check_views: instance [get_full_name $inst] $cell"
  }}
}}
puts "check_views: reading the constraints"
if {{[catch {{read_sdc {sdc}}} message]}} {{
  puts "check_views: read_sdc error: $message"
  exit 1
}}
puts "check_views: constraints read, [llength [all_clocks]] clocks"
read_liberty {model}
puts "check_views: timing model read"
"""

# A max delay from a block's output that its Liberty leaves without arcs draws warning 1554, and
# the timer still applies it from that pin as an internal start point. Any other warning fails.
START_POINT = re.compile(r"Warning 1554: .* '(.+)/([^/']+)' is not a valid start point\.$")


def check_constraints(level, view_dir, block_dirs, orfs_vars):
    netlist = os.path.join(view_dir, f"{level}.v")
    for corner in CORNERS:
        # Find the blocks' Liberty views and their pins without arcs
        libs = []
        untimed = {}
        for block_dir in block_dirs:
            found = [name for name in sorted(os.listdir(block_dir)) if name.endswith(f"_{corner}.lib")]
            if len(found) != 1:
                fail(f"{len(found)} {corner} Liberty views in {block_dir}, expected 1")
                continue
            cell = found[0][:-len(f"_{corner}.lib")]
            libs.append(os.path.join(block_dir, found[0]))
            try:
                untimed[cell] = liberty_pins(libs[-1], cell)[4]
            except parse_errors as error:
                fail(str(error))
        for mode in MODES:
            sdc = os.path.join(view_dir, f"{level}.{mode}.sdc")
            if not os.path.isfile(sdc):
                fail(f"{sdc} is missing")
                continue
            with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
                script.write(STA_SCRIPT.format(corner=corner, libs=" ".join(libs), netlist=netlist,
                                               level=level, cells=" ".join(untimed), sdc=sdc,
                                               model=os.path.join(view_dir, f"{level}_{corner}.lib")))
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                        capture_output=True, text=True, timeout=1800,
                                        env=dict(os.environ, ORFS_VARS=orfs_vars))
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"sta on {sdc} at {corner}: {error}")
                continue
            finally:
                os.unlink(script.name)
            lines = (result.stdout + result.stderr).splitlines()
            marks = [index for index, line in enumerate(lines)
                     if line == "check_views: reading the blocks' models and the netlist"]
            done = [line for line in lines if line.startswith("check_views: constraints read")]
            if not marks or not done or "check_views: timing model read" not in lines:
                for line in lines[-10:]:
                    print(f"  {line}")
                fail(f"sta stopped before reading {os.path.basename(sdc)} at {corner} (exit {result.returncode})")
                continue
            instances = {}
            for line in lines:
                match = re.fullmatch(r"check_views: instance (\S+) (\S+)", line)
                if match:
                    instances[match.group(1)] = match.group(2)
            accepted = 0
            warnings = []
            for line in lines[marks[0]:]:
                if not (re.match(r"(Warning|Error)\b", line) or "check_views: read_sdc error" in line):
                    continue
                match = START_POINT.match(line)
                if match and match.group(2) in untimed.get(instances.get(match.group(1)), ()):
                    accepted += 1
                else:
                    warnings.append(line)
            for line in warnings[:10]:
                print(f"  {line}")
            note = f", {accepted} max delays from block pins without arcs" if accepted else ""
            if warnings:
                fail(f"{os.path.basename(sdc)} and {level}_{corner}.lib at {corner}:"
                     f" {len(warnings)} warnings or errors in sta{note}")
            else:
                report(f"{os.path.basename(sdc)} and {level}_{corner}.lib read clean at {corner}"
                       f" ({done[0].split(', ')[-1]}{note})")


def main():
    if len(sys.argv) < 5:
        print("usage: openroad -python -exit scripts/check_views.py LEVEL VIEW_DIR ODB ORFS_VARS [BLOCK_VIEW_DIR ...]")
        sys.exit(2)
    level, view_dir, odb_path, orfs_vars = sys.argv[1:5]
    block_dirs = sys.argv[5:]
    flow_home = os.environ.get("FLOW_HOME", "")
    report(f"checking the hand-off views of {level} in {view_dir}")

    for path in [view_dir, odb_path, orfs_vars] + block_dirs:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    inputs_found = not failures

    # Find every view, and the design's name in each SPEF
    if inputs_found:
        names = [f"{level}.{kind}" for kind in ("lef", "gds", "v")]
        names += [f"{level}.{mode}.sdc" for mode in MODES]
        names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        missing = 0
        for name in names:
            path = os.path.join(view_dir, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"{path} is missing or empty")
                missing += 1
            elif name.endswith(".spef"):
                with open(path) as file:
                    head = file.read(4096)
                if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
                    fail(f"{path} is no SPEF of {level}")
        report(f"{len(names) - missing} of {len(names)} view files present")
    lef = None
    if inputs_found:
        lef_path = os.path.join(view_dir, f"{level}.lef")
        try:
            lef = parse_lef(lef_path, level)
            report(f"read {lef_path}: {len(lef['pins'])} pins, obstructions on {len(lef['obstructions'])} layers")
        except (OSError,) + parse_errors as error:
            fail(f"LEF: {error}")
    if lef is not None:
        try:
            check_layout(level, view_dir, lef, odb_path, flow_home)
        except (OSError,) + parse_errors as error:
            fail(f"layout: {error}")
        check_liberty(level, view_dir, lef)
    if inputs_found:
        check_constraints(level, view_dir, block_dirs, orfs_vars)

    if failures:
        report(f"{len(failures)} failures in the views of {level}")
        sys.exit(1)
    report(f"the views of {level} agree")


main()
