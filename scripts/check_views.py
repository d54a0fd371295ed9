# Hand-off views: pin access in each abstract and duplicate shapes in each GDS
# Usage: check_views.py check --tech-lef TECH_LEF [--lef LEF]... [--gds GDS]...
#        check_views.py damage-lef LEF OUT PIN
#        check_views.py damage-gds GDS OUT LAYER/DATATYPE
import argparse
import os
import sys

import klayout.db as db


class ViewError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            for token in line.split("#", 1)[0].replace(";", " ; ").split():
                yield number, token


def statement(stream):
    words = []
    for number, token in stream:
        if token == ";":
            return words
        words.append(token)
    raise ViewError("statement %s has no ';'" % " ".join(words))


# Routing layers of the technology LEF: minimum width and spacing in microns
def read_technology(path):
    blocks = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if name is None and len(words) == 2 and words[0] == "LAYER":
                name = words[1]
                blocks[name] = []
            elif name is not None and words == ["END", name]:
                name = None
            elif name is not None:
                blocks[name] += words
    if name is not None:
        raise ViewError("%s: layer %s without END" % (path, name))
    layers = {}
    for name, words in blocks.items():
        rule = {}
        for words in (item.split() for item in " ".join(words).replace(";", " ; ").split(";")):
            if words[:2] == ["TYPE", "ROUTING"]:
                rule["routing"] = True
            elif words[:1] == ["WIDTH"] and "width" not in rule:
                rule["width"] = float(words[1])
            elif words[:1] == ["SPACING"] and "spacing" not in rule:
                rule["spacing"] = float(words[1])
            elif words[:1] == ["SPACINGTABLE"] and "spacing" not in rule:
                if "WIDTH" not in words:
                    raise ViewError("%s: spacing table of %s has no WIDTH row" % (path, name))
                rule["spacing"] = float(words[words.index("WIDTH") + 2])
        if rule.get("routing"):
            if "width" not in rule or "spacing" not in rule:
                raise ViewError("%s: routing layer %s has no width or spacing" % (path, name))
            layers[name] = rule
    return layers


# Abstract: outline, pin shapes and obstructions of each macro, in database units
MACRO_SKIP = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "FIXEDMASK"}
PIN_SKIP = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "TAPERRULE", "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
            "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR",
            "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "ANTENNAPARTIALDIFFAREA"}


def read_geometry(stream, scale, path):
    shapes = []
    layer = None
    for number, token in stream:
        if token == "END":
            return shapes
        words = statement(stream)
        if token == "LAYER" and len(words) == 1:
            layer = words[0]
            continue
        if token == "CLASS":
            continue
        if layer is None:
            raise ViewError("%s:%d: %s before any LAYER" % (path, number, token))
        if token == "RECT" and len(words) == 4:
            x0, y0, x1, y1 = (round(float(word) * scale) for word in words)
            shapes.append((layer, db.Polygon(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))))
        elif token == "POLYGON" and len(words) >= 6 and len(words) % 2 == 0:
            points = [db.Point(round(float(words[i]) * scale), round(float(words[i + 1]) * scale))
                      for i in range(0, len(words), 2)]
            shapes.append((layer, db.Polygon(points)))
        else:
            raise ViewError("%s:%d: %s %s is not read by this check" % (path, number, token, " ".join(words)))
    raise ViewError("%s: geometry without END" % path)


def read_abstract(path):
    macros = []
    scale = 1000.0
    stream = tokens(path)
    for number, token in stream:
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(stream)
        elif token == "UNITS":
            for number, word in stream:
                if word == "END":
                    next(stream)
                    break
                words = statement(stream)
                if word == "DATABASE":
                    scale = float(words[1])
        elif token == "MACRO":
            macros.append(read_macro(stream, next(stream)[1], scale, path))
        elif token == "END":
            if next(stream)[1] != "LIBRARY":
                raise ViewError("%s:%d: END outside a macro" % (path, number))
            break
        else:
            raise ViewError("%s:%d: %s is not read by this check" % (path, number, token))
    if not macros:
        raise ViewError("%s: no MACRO" % path)
    return macros


def read_macro(stream, name, scale, path):
    macro = {"name": name, "origin": (0, 0), "size": None, "pins": {}, "obstructions": []}
    for number, token in stream:
        if token == "END":
            if next(stream)[1] != name:
                raise ViewError("%s:%d: END does not close %s" % (path, number, name))
            if macro["size"] is None:
                raise ViewError("%s: %s has no SIZE" % (path, name))
            return macro
        if token == "PIN":
            pin = next(stream)[1]
            macro["pins"][pin] = read_pin(stream, pin, scale, path)
        elif token == "OBS":
            macro["obstructions"] += read_geometry(stream, scale, path)
        elif token == "SIZE":
            words = statement(stream)
            macro["size"] = (round(float(words[0]) * scale), round(float(words[2]) * scale))
        elif token == "ORIGIN":
            words = statement(stream)
            macro["origin"] = (round(float(words[0]) * scale), round(float(words[1]) * scale))
        elif token in MACRO_SKIP:
            statement(stream)
        else:
            raise ViewError("%s:%d: %s in macro %s is not read by this check" % (path, number, token, name))
    raise ViewError("%s: macro %s without END" % (path, name))


def read_pin(stream, name, scale, path):
    shapes = []
    for number, token in stream:
        if token == "END":
            if next(stream)[1] != name:
                raise ViewError("%s:%d: END does not close pin %s" % (path, number, name))
            if not shapes:
                raise ViewError("%s: pin %s has no shape" % (path, name))
            return shapes
        if token == "PORT":
            shapes += read_geometry(stream, scale, path)
        elif token in PIN_SKIP:
            statement(stream)
        else:
            raise ViewError("%s:%d: %s in pin %s is not read by this check" % (path, number, token, name))
    raise ViewError("%s: pin %s without END" % (path, name))


# A pin shape counts as reachable when a wire of its layer's minimum width can run onto it from outside
# the outline, keeping the minimum spacing to every obstruction and to the shapes of the other pins.
# A clearance of exactly the minimum is met, hence the one unit taken off the erosion.
def layer_region(shapes, layer):
    region = db.Region()
    for name, polygon in shapes:
        if name == layer:
            region.insert(polygon)
    return region


def unreachable_shapes(macro, technology):
    width, height = macro["size"]
    outline = db.Box(0, 0, width, height).moved(-macro["origin"][0], -macro["origin"][1])
    failures = []
    for pin, shapes in sorted(macro["pins"].items()):
        for layer, shape in shapes:
            if layer not in technology:
                raise ViewError("pin %s of %s: no width and spacing for layer %s" % (pin, macro["name"], layer))
            rule = technology[layer]
            half_width = round(rule["width"] * 500)
            clearance = half_width + round(rule["spacing"] * 1000) - 1
            blocked = layer_region(macro["obstructions"], layer)
            for other, other_shapes in macro["pins"].items():
                if other != pin:
                    blocked += layer_region(other_shapes, layer)
            margin = 4 * clearance + 10
            around = db.Region(outline.enlarged(margin, margin)) - db.Region(outline)
            free = (db.Region(outline) - blocked) + around
            centres = free.merged().sized(-clearance)
            outside = db.Region(outline.enlarged(margin, margin)) - db.Region(outline.enlarged(2 * clearance, 2 * clearance))
            wires = centres.interacting(outside).sized(half_width)
            if (wires & db.Region(shape)).is_empty():
                failures.append((pin, layer, shape))
    return failures


def check_abstract(path, technology):
    failed = False
    for macro in read_abstract(path):
        shapes = sum(len(shapes) for shapes in macro["pins"].values())
        failures = unreachable_shapes(macro, technology)
        for pin, layer, shape in failures:
            box = shape.bbox()
            print("FAIL lef %s: pin %s of %s on %s at %.3f %.3f %.3f %.3f cannot be reached from outside the outline"
                  % (path, pin, macro["name"], layer, box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000))
            failed = True
        if not failures:
            print("PASS lef %s: %s, %d pins, all %d pin shapes reachable"
                  % (path, macro["name"], len(macro["pins"]), shapes))
    return not failed


# Two shapes on one layer and datatype of one cell with the same geometry, or two instances of one cell
# with the same placement
def check_layout(path):
    layout = db.Layout()
    layout.read(path)
    shapes = 0
    duplicates = 0
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    for cell in layout.each_cell():
        for index, info in layers:
            seen = set()
            doubled = 0
            for shape in cell.shapes(index).each():
                key = shape.text if shape.is_text() else shape.polygon
                if key is None:
                    raise ViewError("%s: cell %s layer %d/%d holds a shape of no known kind" % (path, cell.name, info.layer, info.datatype))
                if key in seen:
                    doubled += 1
                else:
                    seen.add(key)
                shapes += 1
            if doubled:
                print("FAIL gds %s: cell %s layer %d/%d: %d duplicate shapes" % (path, cell.name, info.layer, info.datatype, doubled))
                duplicates += doubled
        seen = set()
        doubled = 0
        for instance in cell.each_inst():
            key = instance.cell_inst
            if key in seen:
                doubled += 1
            else:
                seen.add(key)
        if doubled:
            print("FAIL gds %s: cell %s: %d duplicate instances" % (path, cell.name, doubled))
            duplicates += doubled
    if not shapes:
        raise ViewError("%s: no shapes" % path)
    if not duplicates:
        print("PASS gds %s: %d cells, %d shapes, no duplicate shape or instance" % (path, layout.cells(), shapes))
    return not duplicates


def check(arguments):
    technology = read_technology(arguments.tech_lef)
    if not technology:
        raise ViewError("%s: no routing layer with width and spacing" % arguments.tech_lef)
    passed = True
    for path in arguments.lef + arguments.gds:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise ViewError("%s is missing or empty" % path)
    for path in arguments.lef:
        passed = check_abstract(path, technology) and passed
    for path in arguments.gds:
        passed = check_layout(path) and passed
    if not arguments.lef and not arguments.gds:
        raise ViewError("no view given")
    return passed


# Damaged copies for the check's bad-input run
def damage_abstract(arguments):
    macro = read_abstract(arguments.input)[0]
    if arguments.pin not in macro["pins"]:
        raise ViewError("%s has no pin %s" % (arguments.input, arguments.pin))
    layer, shape = macro["pins"][arguments.pin][0]
    box = shape.bbox()
    lines = open(arguments.input).read().split("\n")
    closing = max(number for number, line in enumerate(lines) if line.startswith("END %s" % macro["name"]))
    rect = "     RECT  %.3f %.3f %.3f %.3f ;" % (box.left / 1000, box.bottom / 1000, box.right / 1000, box.top / 1000)
    lines[closing:closing] = ["  OBS", "    LAYER %s ;" % layer, rect, "  END"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print("damaged %s: OBS on %s over pin %s at %s" % (arguments.output, layer, arguments.pin, rect.split("RECT")[1].strip(" ;")))
    return True


def damage_layout(arguments):
    layer, datatype = (int(number) for number in arguments.layer.split("/"))
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    shapes = top.shapes(layout.layer(layer, datatype))
    if shapes.is_empty():
        raise ViewError("%s: no shape of %s on %s" % (arguments.input, top.name, arguments.layer))
    shapes.insert(next(iter(shapes.each())).polygon)
    layout.write(arguments.output)
    print("damaged %s: one shape of %s on %s doubled" % (arguments.output, top.name, arguments.layer))
    return True


def main():
    parser = argparse.ArgumentParser(prog="check_views.py")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--tech-lef", required=True)
    checking.add_argument("--lef", action="append", default=[])
    checking.add_argument("--gds", action="append", default=[])
    checking.set_defaults(run=check)
    damaging = commands.add_parser("damage-lef")
    damaging.add_argument("input")
    damaging.add_argument("output")
    damaging.add_argument("pin")
    damaging.set_defaults(run=damage_abstract)
    damaging = commands.add_parser("damage-gds")
    damaging.add_argument("input")
    damaging.add_argument("output")
    damaging.add_argument("layer")
    damaging.set_defaults(run=damage_layout)
    arguments = parser.parse_args()

    try:
        passed = arguments.run(arguments)
    except ViewError as error:
        print("FAIL %s" % error)
        passed = False
    except Exception as error:
        print("FAIL the check stopped: %s: %s" % (type(error).__name__, error))
        passed = False
    if arguments.command == "check":
        print("VIEWS CHECK PASSED" if passed else "VIEWS CHECK FAILED")
    sys.exit(0 if passed else 1)


main()
