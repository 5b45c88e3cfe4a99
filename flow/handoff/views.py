"""Readers of the hand-off views: LEF, Verilog ports, Liberty pins.

Each reader returns plain dictionaries and raises ViewError on a file it
can't read, so that a check never passes on a view it did not understand.
"""

import gzip
import re
from pathlib import Path


class ViewError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"{path}: no such file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# LEF

def read_lef(path):
    """Macro outline, pins (direction, use, shapes by layer) and obstructions by layer.

    A supply pin's direction is its use, power or ground.
    """
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    macro = {"name": macros[0], "size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section is None:
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif section == "pin" and keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
            section, pin = None, None
        elif section == "pin" and keyword == "DIRECTION":
            if pin["use"] not in ("power", "ground"):
                pin["direction"] = words[1].lower()
        elif section == "pin" and keyword == "USE":
            pin["use"] = words[1].lower()
            if pin["use"] in ("power", "ground"):
                pin["direction"] = pin["use"]
        elif keyword == "OBS" and section is None:
            section = "obs"
        elif section == "obs" and keyword == "END":
            section = None
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("pin", "obs"):
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: unreadable RECT") from None
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
    if macro["size"] is None:
        raise ViewError(f"{path}: no SIZE")
    if not macro["pins"]:
        raise ViewError(f"{path}: no PIN")
    for name, pin in macro["pins"].items():
        if pin["direction"] is None or not pin["shapes"]:
            raise ViewError(f"{path}: pin {name} has no direction or no shape")
    return macro


# Verilog

def read_verilog_ports(path, module):
    """Ports of one module as {bit name: direction}, buses expanded."""
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ViewError(f"{path}: no module {module}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s+)?([^;]+);", match.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            declared.add(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    missing = [name for name in listed if name not in declared]
    if missing:
        raise ViewError(f"{path}: ports without a direction: {', '.join(missing)}")
    return ports


# Liberty

def read_liberty_pins(path, cell_name):
    """Pins of one cell as {bit name: direction}, buses expanded; supply pins as power or ground."""
    text = read_text(path)
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not start or not end:
            raise ViewError(f"{path}: bus type {name} without bit_from and bit_to")
        widths[name] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(rf'cell\s*\(\s*"?{re.escape(cell_name)}"?\s*\)\s*\{{', text)
    if not cell:
        raise ViewError(f"{path}: no cell {cell_name}")
    pins = {}
    bus_type = {}
    depth = 0
    current = []
    for line in text[cell.end():].splitlines():
        stripped = line.strip()
        group = re.match(r'(pg_pin|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if group:
            current.append((group.group(1), group.group(2), depth))
        attribute = re.match(r"(direction|bus_type|pg_type)\s*:\s*\"?(\w+)\"?\s*;", stripped)
        if attribute and current:
            kind, name, _ = current[-1]
            if attribute.group(1) == "direction":
                pins.setdefault((kind, name), attribute.group(2))
            elif attribute.group(1) == "pg_type":
                pins[(kind, name)] = "power" if "power" in attribute.group(2) else "ground"
            else:
                bus_type[name] = attribute.group(2)
        depth += line.count("{") - line.count("}")
        while current and depth <= current[-1][2]:
            current.pop()
        if depth < 0:
            break
    result = {}
    for (kind, name), direction in pins.items():
        if kind == "bus":
            if name not in bus_type or bus_type[name] not in widths:
                raise ViewError(f"{path}: bus {name} without a known bus_type")
            start, end = widths[bus_type[name]]
            for bit in range(min(start, end), max(start, end) + 1):
                result[f"{name}[{bit}]"] = direction
        else:
            result[name] = direction
    if not result:
        raise ViewError(f"{path}: cell {cell_name} has no pins")
    return result
