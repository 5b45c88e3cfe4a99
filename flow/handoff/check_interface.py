#!/usr/bin/env python3
"""Check a new abstract LEF against the block's interface record.

The record is the LEF of the last release (doc/interface/anthem_mlse.lef,
byte for byte the hand-off file). The check compares the macro's FOREIGN,
CLASS, ORIGIN, SIZE, SYMMETRY and SITE, the pins in file order (name,
DIRECTION, USE, SHAPE, and each PORT's layers and rectangles) and the
obstructions (layers and rectangles). Each difference has a key:

  macro, foreign, class, origin, size, symmetry, site
  pin_order                     the pins that both files hold, in another order
  pin <name> added              in the new LEF only
  pin <name> removed            in the record only
  pin <name> direction | use | shape
  pin <name> shapes             its ports' layers and rectangles
  obs <layer>                   the obstruction rectangles on that layer

Rectangles are compared as numbers (2.5 equals 2.500), each port's shapes and
a pin's ports as sets, since their order in the file is not part of the
interface; the pins' order is.

A difference passes only when the current release notes state it, on a line
of its own (a list item's dash allowed):

  interface difference: <key>: <reason>

Every other difference fails. The check also fails on a missing file, a line
of the LEF it does not parse, a LEF without exactly one macro or without
pins, and a stated line without a reason. Comments (# to the line's end) are
not part of the interface and are skipped. It prints the sha256 of both
files, one line per difference, and a PASS or FAIL line; exit 1 on FAIL.
"""

import argparse
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class LefError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number") from None


class Reader:
    """A line-by-line reader of one abstract LEF, strict about what it accepts.

    OpenROAD's write_abstract_lef writes one statement a line; a line this
    reader does not know is an error, so that a change of the writer's output
    stops the check instead of passing unread.
    """

    # statements before and after the macro: keyword and word count (with ';')
    HEADER = {"VERSION": 3, "BUSBITCHARS": 3, "DIVIDERCHAR": 3}

    def __init__(self, path):
        self.path = Path(path)
        self.macro = None
        self.macros = 0
        self.state = "top"
        self.pin = None
        self.port = None
        self.layer = None

    def error(self, line_number, message):
        raise LefError(f"{self.path}:{line_number}: {message}")

    def read(self):
        if not self.path.is_file():
            raise LefError(f"{self.path}: {'not a regular file' if self.path.exists() else 'no such file'}")
        text = self.path.read_text()
        for line_number, raw in enumerate(text.splitlines(), 1):
            line = raw.split("#", 1)[0]
            words = line.replace(";", " ; ").split()
            if words:
                self.statement(line_number, words, raw.strip())
        if self.state not in ("top", "end"):
            raise LefError(f"{self.path}: the file ends inside {self.state}")
        if self.macros != 1:
            raise LefError(f"{self.path}: {self.macros} macros, one expected")
        if self.macro["size"] is None:
            raise LefError(f"{self.path}: macro {self.macro['name']} has no SIZE")
        if not self.macro["pins"]:
            raise LefError(f"{self.path}: macro {self.macro['name']} has no PIN")
        return self.macro

    def statement(self, line_number, words, raw):
        keyword = words[0]
        handler = getattr(self, f"in_{self.state}")
        if not handler(line_number, keyword, words):
            self.error(line_number, f"unparsed line in {self.state}: {raw}")

    @staticmethod
    def closed(words, count=None):
        """A statement ending in ';', with count words in all when count is given."""
        return words[-1] == ";" and (count is None or len(words) == count)

    def in_top(self, line_number, keyword, words):
        if keyword in self.HEADER:
            return self.closed(words, self.HEADER[keyword])
        if keyword == "UNITS" and len(words) == 1:
            self.state = "units"
            return True
        if keyword == "MACRO" and len(words) == 2:
            self.macros += 1
            if self.macros > 1:
                self.error(line_number, "a second MACRO")
            self.macro = {"name": words[1], "foreign": None, "class": None, "origin": None, "size": None,
                          "symmetry": None, "site": None, "pins": {}, "obstructions": {}}
            self.state = "macro"
            return True
        if words == ["END", "LIBRARY"]:
            self.state = "end"
            return True
        return False

    def in_units(self, line_number, keyword, words):
        if keyword == "DATABASE" and self.closed(words, 4) and words[1] == "MICRONS":
            return True
        if words == ["END", "UNITS"]:
            self.state = "top"
            return True
        return False

    def in_end(self, line_number, keyword, words):
        return False

    def in_macro(self, line_number, keyword, words):
        macro = self.macro
        if keyword == "FOREIGN" and self.closed(words) and len(words) in (3, 5, 6):
            macro["foreign"] = " ".join(words[1:-1])
            return True
        if keyword == "CLASS" and self.closed(words) and len(words) in (3, 4):
            macro["class"] = " ".join(words[1:-1])
            return True
        if keyword == "ORIGIN" and self.closed(words, 4):
            where = f"{self.path}:{line_number}"
            macro["origin"] = (number(words[1], where), number(words[2], where))
            return True
        if keyword == "SIZE" and self.closed(words, 5) and words[2] == "BY":
            where = f"{self.path}:{line_number}"
            macro["size"] = (number(words[1], where), number(words[3], where))
            return True
        if keyword == "SYMMETRY" and self.closed(words) and len(words) >= 3:
            macro["symmetry"] = " ".join(sorted(words[1:-1]))
            return True
        if keyword == "SITE" and self.closed(words, 3):
            macro["site"] = words[1]
            return True
        if keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                self.error(line_number, f"pin {words[1]} a second time")
            self.pin = {"name": words[1], "direction": None, "use": None, "shape": None, "ports": []}
            macro["pins"][words[1]] = self.pin
            self.state = "pin"
            return True
        if keyword == "OBS" and len(words) == 1:
            self.layer = None
            self.state = "obs"
            return True
        if keyword == "END" and words == ["END", macro["name"]]:
            self.state = "top"
            return True
        return False

    def in_pin(self, line_number, keyword, words):
        pin = self.pin
        if keyword in ("DIRECTION", "USE", "SHAPE") and self.closed(words, 3):
            pin[keyword.lower()] = words[1].upper()
            return True
        if keyword == "PORT" and len(words) == 1:
            self.port = []
            self.layer = None
            pin["ports"].append(self.port)
            self.state = "port"
            return True
        if words == ["END", pin["name"]]:
            self.state = "macro"
            return True
        return False

    def rect(self, line_number, words):
        if self.layer is None:
            self.error(line_number, "RECT before a LAYER")
        where = f"{self.path}:{line_number}"
        return tuple(number(value, where) for value in words[1:5])

    def in_port(self, line_number, keyword, words):
        if keyword == "CLASS" and self.closed(words, 3):
            return True
        if keyword == "LAYER" and self.closed(words, 3):
            self.layer = words[1]
            return True
        if keyword == "RECT" and self.closed(words, 6):
            self.port.append((self.layer, self.rect(line_number, words)))
            return True
        if words == ["END"]:
            self.state = "pin"
            return True
        return False

    def in_obs(self, line_number, keyword, words):
        if keyword == "LAYER" and self.closed(words, 3):
            self.layer = words[1]
            self.macro["obstructions"].setdefault(self.layer, [])
            return True
        if keyword == "RECT" and self.closed(words, 6):
            self.macro["obstructions"][self.layer].append(self.rect(line_number, words))
            return True
        if words == ["END"]:
            self.state = "macro"
            return True
        return False


def read_lef(path):
    return Reader(path).read()


def read_stated(path):
    """{key: reason} of the lines 'interface difference: <key>: <reason>'."""
    path = Path(path)
    if not path.is_file():
        raise LefError(f"{path}: {'not a regular file' if path.exists() else 'no such file'}")
    stated = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"^\s*(?:[-*]\s+)?interface difference:(.*)$", line)
        if not match:
            continue
        parts = match.group(1).split(":", 1)
        key = parts[0].strip()
        reason = parts[1].strip() if len(parts) == 2 else ""
        if not key or not reason:
            raise LefError(f"{path}:{line_number}: a stated difference needs a key and a reason: {line.strip()}")
        stated[" ".join(key.split())] = reason
    return stated


# comparison

def text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return " ".join(str(part) for part in value)
    return str(value)


def rect_text(rect):
    return "(" + " ".join(f"{value.normalize():f}" for value in rect) + ")"


def shapes_key(pin):
    """A pin's ports as a comparable set: each port its sorted shapes."""
    return sorted(tuple(sorted(port)) for port in pin["ports"])


def shape_change(new, record):
    """A short description of how a pin's shapes changed."""
    new_shapes = [shape for port in new["ports"] for shape in port]
    old_shapes = [shape for port in record["ports"] for shape in port]
    gone = [shape for shape in old_shapes if shape not in new_shapes]
    came = [shape for shape in new_shapes if shape not in old_shapes]
    parts = []
    if (len(new["ports"]), len(new_shapes)) != (len(record["ports"]), len(old_shapes)):
        parts.append(f"{len(new['ports'])} ports with {len(new_shapes)} shapes in the new LEF, "
                     f"{len(record['ports'])} with {len(old_shapes)} in the record")
    if came:
        layer, rect = came[0]
        parts.append(f"new {layer} {rect_text(rect)}")
    if gone:
        layer, rect = gone[0]
        parts.append(f"record {layer} {rect_text(rect)}")
    if not parts:
        parts.append("the same shapes in other ports")
    return ", ".join(parts)


def differences(new, record):
    """[(key, detail)] in a fixed order: macro fields, pins, obstructions."""
    found = []
    for field in ("name", "foreign", "class", "origin", "size", "symmetry", "site"):
        if new[field] != record[field]:
            key = "macro" if field == "name" else field
            found.append((key, f"new {text(new[field])}, record {text(record[field])}"))

    new_pins, old_pins = new["pins"], record["pins"]
    for name in new_pins:
        if name not in old_pins:
            found.append((f"pin {name} added", "in the new LEF only"))
    for name in old_pins:
        if name not in new_pins:
            found.append((f"pin {name} removed", "in the record only"))
    new_order = [name for name in new_pins if name in old_pins]
    old_order = [name for name in old_pins if name in new_pins]
    if new_order != old_order:
        first = next(index for index, (a, b) in enumerate(zip(new_order, old_order)) if a != b)
        found.append(("pin_order", f"position {first + 1} of the common pins: new {new_order[first]}, "
                                   f"record {old_order[first]}"))
    for name in old_order:
        pin, old = new_pins[name], old_pins[name]
        for field in ("direction", "use", "shape"):
            if pin[field] != old[field]:
                found.append((f"pin {name} {field}", f"new {text(pin[field])}, record {text(old[field])}"))
        if shapes_key(pin) != shapes_key(old):
            found.append((f"pin {name} shapes", shape_change(pin, old)))

    new_obs, old_obs = new["obstructions"], record["obstructions"]
    for layer in list(old_obs) + [layer for layer in new_obs if layer not in old_obs]:
        new_rects = sorted(new_obs.get(layer, []))
        old_rects = sorted(old_obs.get(layer, []))
        if new_rects != old_rects:
            found.append((f"obs {layer}", f"{len(new_rects)} rectangles in the new LEF, {len(old_rects)} in the "
                                          f"record"))
    return found


def digest(path):
    data = Path(path).read_bytes()
    return hashlib.sha256(data).hexdigest(), len(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the new abstract LEF")
    parser.add_argument("--record", required=True, help="the interface record, the last release's LEF")
    parser.add_argument("--stated", required=True, help="the current release notes (interface difference lines)")
    args = parser.parse_args()

    try:
        new = read_lef(args.lef)
        record = read_lef(args.record)
        stated = read_stated(args.stated)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL read: {error}")
        print("check_interface: FAIL (a file could not be read)")
        return 1

    hashes = {}
    for label, path in (("new", args.lef), ("record", args.record)):
        hashes[label] = digest(path)
        print(f"check_interface: {label} {path} sha256 {hashes[label][0]} ({hashes[label][1]} bytes)")
    same_bytes = hashes["new"] == hashes["record"]
    print(f"check_interface: the files are {'byte for byte the same' if same_bytes else 'not the same bytes'}")
    print(f"check_interface: {len(new['pins'])} pins in the new LEF, {len(record['pins'])} in the record; "
          f"{len(stated)} stated in {args.stated}")

    found = differences(new, record)
    unstated = 0
    for key, detail in found:
        if key in stated:
            print(f"STATED {key}: {detail} (release notes: {stated[key]})")
        else:
            unstated += 1
            print(f"FAIL {key}: {detail} (not stated in {args.stated})")
    keys = {key for key, _ in found}
    for key in stated:
        if key not in keys:
            print(f"NOTE {key}: stated, but no such difference")

    if unstated:
        print(f"check_interface: FAIL ({unstated} of {len(found)} differences not stated)")
        return 1
    if found:
        print(f"check_interface: PASS ({len(found)} of {len(found)} differences stated)")
    else:
        print("check_interface: PASS (no difference)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
