#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SUPPLY_PINS = ("VDD", "VSS")
PAIR_DISTANCE_UM = 1


class Unreadable(Exception):
    pass


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    words = []
    for line in text.splitlines():
        words += line.split("#", 1)[0].replace(";", " ; ").split()
    return words


def number(word, path):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise Unreadable(f"{path}: '{word}' is no number")


# LEF READER
# Only the named macro is kept: its SIZE, ORIGIN and the port shapes of the supply pins. Statements
# that are not needed are passed over up to their semicolon.
def read_macro(path, macro):
    words = tokens(path)
    found = {"size": None, "origin": (Decimal(0), Decimal(0)), "shapes": {pin: Counter() for pin in SUPPLY_PINS}}
    position = 0

    def statement():
        nonlocal position
        if ";" not in words[position:position + 10000]:
            raise Unreadable(f"{path}: statement '{' '.join(words[position:position + 4])}' has no end")
        end = words.index(";", position)
        body = words[position:end]
        position = end + 1
        return body

    inside = pin = None
    in_port = False
    layer = None
    while position < len(words):
        word = words[position]
        if inside is None:
            position += 1
            if word == "MACRO":
                name = words[position]
                position += 1
                if name == macro:
                    inside = name
                else:
                    while position < len(words) - 1 and words[position:position + 2] != ["END", name]:
                        position += 1
                    position += 2
            elif word == "END":
                position += 1
            else:
                position -= 1
                statement()
        elif pin is None:
            if word == "PIN":
                pin = words[position + 1]
                position += 2
            elif word == "OBS":
                position = words.index("END", position) + 1
            elif word == "END":
                found["closed"] = True
                break
            else:
                body = statement()
                if body[0] == "SIZE" and len(body) == 4:
                    found["size"] = (number(body[1], path), number(body[3], path))
                elif body[0] == "ORIGIN" and len(body) == 3:
                    found["origin"] = (number(body[1], path), number(body[2], path))
        elif not in_port:
            if word == "PORT":
                in_port = True
                layer = None
                position += 1
            elif word == "END":
                pin = None
                position += 2
            else:
                statement()
        elif word == "END":
            in_port = False
            position += 1
        else:
            body = statement()
            if body[0] == "LAYER":
                layer = body[1]
            elif body[0] in ("RECT", "POLYGON") and pin in SUPPLY_PINS:
                kind, values, where = body[0], body[1:], layer
                if values[:1] == ["MASK"]:
                    where, values = f"{layer} mask {values[1]}", values[2:]
                values = [number(value, path) for value in values]
                if kind == "RECT":
                    x1, y1, x2, y2 = values
                    values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                found["shapes"][pin][(where, kind, tuple(values))] += 1
    if inside is None:
        raise Unreadable(f"{path}: no macro {macro}")
    if not found.get("closed"):
        raise Unreadable(f"{path}: macro {macro} has no END")
    if found["size"] is None:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    return found


def show(values):
    return " ".join(format(value.normalize(), "f") for value in values)


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {show(values)}"


# PAIRING
# A rectangle that is gone and a new one on the same pin and layer with its centre within 1 um are
# reported together as a move or a resize; the rest stand alone.
def centre(shape):
    values = shape[2]
    return sum(values[0::2]) / (len(values) // 2), sum(values[1::2]) / (len(values) // 2)


def describe(pin, missing, added):
    lines = []
    added = list(added)
    for old in missing:
        old_x, old_y = centre(old)
        distance = {new: abs(centre(new)[0] - old_x) + abs(centre(new)[1] - old_y) for new in added
                    if new[0] == old[0] and new[1] == old[1] == "RECT"}
        partners = [new for new in distance if distance[new] <= PAIR_DISTANCE_UM]
        if not partners:
            lines.append(f"{pin}: missing {text(old)}")
            continue
        new = min(partners, key=distance.get)
        added.remove(new)
        old_size = (old[2][2] - old[2][0], old[2][3] - old[2][1])
        new_size = (new[2][2] - new[2][0], new[2][3] - new[2][1])
        shift_x, shift_y = centre(new)[0] - old_x, centre(new)[1] - old_y
        if old_size == new_size:
            change = "moved"
        else:
            change = f"resized from {' x '.join(show(old_size).split())} to {' x '.join(show(new_size).split())} um and moved"
        lines.append(f"{pin}: {change} by ({', '.join(show((shift_x, shift_y)).split())}) um: {text(old)} -> {text(new)}")
    lines += [f"{pin}: added {text(new)}" for new in added]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="abstract LEF of the released partition")
    parser.add_argument("candidate", help="abstract LEF of the new partition")
    parser.add_argument("--macro", default="sde_channel")
    arguments = parser.parse_args()

    try:
        released = read_macro(arguments.released, arguments.macro)
        candidate = read_macro(arguments.candidate, arguments.macro)
    except (ValueError, IndexError):
        print(f"FAIL  supply pins not compared: a LEF statement of {arguments.macro} cannot be read")
        return 2
    except Unreadable as error:
        print(f"FAIL  supply pins not compared: {error}")
        return 2

    # outline
    differences = []
    for key in ("size", "origin"):
        if released[key] != candidate[key]:
            differences.append(f"macro {key.upper()} {show(released[key])} -> {show(candidate[key])}")

    # shapes
    counts = []
    for pin in SUPPLY_PINS:
        old, new = released["shapes"][pin], candidate["shapes"][pin]
        if not old:
            differences.append(f"{pin}: no shapes in {arguments.released}")
        differences += describe(pin, sorted((old - new).elements()), sorted((new - old).elements()))
        counts.append(f"{pin} {sum(old.values())} / {sum(new.values())}")

    for line in differences:
        print(f"FAIL  {line}")
    if differences:
        print(f"SUPPLY PINS FAIL: {len(differences)} shape or outline difference{'s' if len(differences) > 1 else ''} "
              f"({', '.join(counts)} shapes, "
              f"released / candidate) between {arguments.released} and {arguments.candidate}")
        return 1
    print(f"SUPPLY PINS PASS: {', '.join(counts)} shapes (released / candidate) and the "
          f"{' x '.join(show(released['size']).split())} um outline equal in {arguments.released} and {arguments.candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
