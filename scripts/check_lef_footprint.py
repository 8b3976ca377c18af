#!/usr/bin/env python3
"""A built LEF's outline and pins against the LEF of the release it must keep.

usage: check_lef_footprint.py BUILT.lef RELEASED.lef
"""

import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def statements(path):
    """Yield (line number, words) for each statement, comments dropped."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield number, words


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number")


def read_macro(path):
    """Size and pins of the file's one macro.

    Each pin is {direction, use, ports}, a port being a sorted tuple of
    (layer, x1, y1, x2, y2) with the corners as exact decimals.
    """
    size = None
    pins = {}
    macro = None
    lines = statements(path)
    for line, words in lines:
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{line}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{line}: SIZE not read")
            size = (number(words[1], f"{path}:{line}"), number(words[3], f"{path}:{line}"))
        elif keyword == "PIN":
            if len(words) != 2:
                raise LefError(f"{path}:{line}: PIN without a single name")
            name = words[1]
            if name in pins:
                raise LefError(f"{path}:{line}: pin {name} given twice")
            pins[name] = read_pin(path, line, name, lines)
        elif keyword == "OBS":
            skip_block(path, line, lines)
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            break
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if size is None:
        raise LefError(f"{path}: no SIZE in {macro}")
    if not pins:
        raise LefError(f"{path}: no PIN in {macro}")
    return macro, size, pins


def skip_block(path, start, lines):
    for line, words in lines:
        if words == ["END"]:
            return
    raise LefError(f"{path}:{start}: block never ends")


def read_pin(path, start, name, lines):
    pin = {"direction": None, "use": None, "ports": []}
    for line, words in lines:
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE":
            pin["use"] = " ".join(words[1:])
        elif keyword in ("SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            continue
        elif keyword == "PORT":
            pin["ports"].append(read_port(path, line, lines))
        elif keyword == "END":
            if words[1:] != [name]:
                raise LefError(f"{where}: pin {name} ends as '{' '.join(words)}'")
            if not pin["ports"]:
                raise LefError(f"{where}: pin {name} has no PORT")
            pin["ports"].sort()
            return pin
        else:
            raise LefError(f"{where}: pin {name}: '{keyword}' not read")
    raise LefError(f"{path}:{start}: pin {name} never ends")


def read_port(path, start, lines):
    layer = None
    shapes = []
    for line, words in lines:
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{where}: RECT not read")
            shapes.append((layer, *(number(word, where) for word in words[1:])))
        elif keyword == "END":
            if not shapes:
                raise LefError(f"{where}: PORT without a RECT")
            return tuple(sorted(shapes))
        else:
            # POLYGON, VIA, MASK and the like are never written by the view step
            raise LefError(f"{where}: '{keyword}' in a PORT not read")
    raise LefError(f"{path}:{start}: PORT never ends")


def port_text(port):
    text = ", ".join(f"{layer} {x1} {y1} {x2} {y2}" for layer, x1, y1, x2, y2 in port[:2])
    if len(port) > 2:
        text += f" and {len(port) - 2} more"
    return text


def main():
    if len(sys.argv) != 3:
        print("FAIL setup               usage: check_lef_footprint.py BUILT.lef RELEASED.lef")
        return 2
    built_path, released_path = sys.argv[1:]
    try:
        built = read_macro(built_path)
        released = read_macro(released_path)
    except (OSError, LefError) as error:
        print(f"FAIL setup               {error}")
        print("lef_footprint: 0 passed, 1 failed")
        return 1

    results = []

    def result(ok, item, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL':4} {item:22} {text}")

    macro, size, pins = built
    released_macro, released_size, released_pins = released
    result(macro == released_macro, "macro", f"{macro} (released {released_macro})")
    result(size == released_size, "size",
           f"{size[0]} x {size[1]} um (released {released_size[0]} x {released_size[1]} um)")

    added = sorted(set(pins) - set(released_pins))
    dropped = sorted(set(released_pins) - set(pins))
    text = f"{len(pins)} pins (released {len(released_pins)})"
    if added:
        text += f", added {len(added)}: {' '.join(added[:5])}"
    if dropped:
        text += f", dropped {len(dropped)}: {' '.join(dropped[:5])}"
    result(not added and not dropped, "pin_set", text)

    kinds = []
    shapes = []
    for name in sorted(set(pins) & set(released_pins)):
        pin = pins[name]
        old = released_pins[name]
        if (pin["direction"], pin["use"]) != (old["direction"], old["use"]):
            kinds.append(f"{name} {pin['direction']}/{pin['use']} (released {old['direction']}/{old['use']})")
        if pin["ports"] != old["ports"]:
            new_ports = set(pin["ports"])
            old_ports = set(old["ports"])
            moved = [port_text(port) for port in pin["ports"] if port not in old_ports]
            gone = [port_text(port) for port in old["ports"] if port not in new_ports]
            text = f"{name}: {' | '.join(moved[:2]) or 'no new port'}"
            text += f" (released {' | '.join(gone[:2]) or 'the same ports, counted differently'})"
            shapes.append(text)
    rectangles = sum(len(port) for pin in pins.values() for port in pin["ports"])
    result(not kinds, "pin_kinds",
           f"{len(kinds)} pins changed direction or use" + "".join(f"; {kind}" for kind in kinds[:5]))
    result(not shapes, "pin_shapes",
           f"{len(shapes)} of {len(pins)} pins ({rectangles} rectangles) differ in layer or rectangle"
           + "".join(f"; {shape}" for shape in shapes[:5]))

    passed = sum(results)
    print(f"lef_footprint: {passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
