"""Pin order tables of both levels, in reStructuredText, from the pin_order.txt of each floorplan.

flow/floorplan.tcl writes the bank's file (a header naming edge and layer, then "pin x_um" lines)
and flow/slice_floorplan.tcl the top's ("edge layer position_um pin" lines). Pins of one bus
that follow each other in the file, with the bit stepping by one and the position by a constant,
make one row. A missing or empty input, or a line that cannot be read, stops the script with a
message and exit 1, and the output is then left as it was.
"""

import argparse
import os
import re
import sys

COMMAND = "make pin-tables"
BIT = re.compile(r"^(?P<base>[A-Za-z_][A-Za-z0-9_]*)\[(?P<bit>\d+)\]$")
SCALAR = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
BANK_HEADER = re.compile(r"^#\s*(?P<edge>north|south|east|west) edge, (?P<order>.*), layer (?P<layer>M\d+)\b")
EDGES = ("north", "south", "east", "west")


class InputError(Exception):
    pass


def position_nm(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: position {text!r} is not a number")
    if value < 0:
        raise InputError(f"{where}: position {text!r} is negative")
    return round(value * 1000)


def check_name(name, where):
    if not (BIT.match(name) or SCALAR.match(name)):
        raise InputError(f"{where}: {name!r} is not a pin name")


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file (run the floorplan of its level first)")
    with open(path) as stream:
        return [line.rstrip("\n") for line in stream]


def read_bank(path):
    """[(edge, layer, name, nm)] and the order that the bank's header gives ("west to east")."""
    lines = read_lines(path)
    header = None
    pins = []
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        if line.startswith("#"):
            match = BANK_HEADER.match(line)
            if match and header is None:
                header = match
            continue
        if header is None:
            raise InputError(f"{where}: pin before the header that names the edge and layer")
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f"{where}: expected 'pin x_um', read {line!r}")
        check_name(fields[0], where)
        pins.append((header["edge"], header["layer"], fields[0], position_nm(fields[1], where)))
    if header is None:
        raise InputError(f"{path}: no header naming the edge and layer")
    return pins, header["order"]


def read_slice(path):
    """[(edge, layer, name, nm)] of the top's file."""
    pins = []
    for number, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise InputError(f"{where}: expected 'edge layer position_um pin', read {line!r}")
        edge, layer, position, name = fields
        if edge not in EDGES:
            raise InputError(f"{where}: {edge!r} is not an edge")
        if not re.match(r"^M\d+$", layer):
            raise InputError(f"{where}: {layer!r} is not a metal layer")
        check_name(name, where)
        pins.append((edge, layer, name, position_nm(position, where)))
    return pins


def check_pins(pins, path):
    if not pins:
        raise InputError(f"{path}: no pins")
    names = {}
    for edge, layer, name, nm in pins:
        if name in names:
            raise InputError(f"{path}: {name} listed twice")
        names[name] = nm
    places = {}
    for edge, layer, name, nm in pins:
        key = (edge, layer, nm)
        if key in places:
            raise InputError(f"{path}: {name} and {places[key]} at one place, {edge} {layer} {nm / 1000:.3f} um")
        places[key] = name


def collapse(pins):
    """Rows of [edge, layer, base, bits, positions], a bus run in one row."""
    rows = []
    for edge, layer, name, nm in pins:
        match = BIT.match(name)
        base, bit = (match["base"], int(match["bit"])) if match else (name, None)
        if rows and bit is not None:
            row = rows[-1]
            same = row["edge"] == edge and row["layer"] == layer and row["base"] == base and row["bits"][-1] is not None
            if same and len(row["bits"]) == 1:
                if abs(bit - row["bits"][0]) == 1 and nm != row["nm"][0]:
                    row["bits"].append(bit)
                    row["nm"].append(nm)
                    continue
            elif same:
                bit_step = row["bits"][1] - row["bits"][0]
                nm_step = row["nm"][1] - row["nm"][0]
                if bit - row["bits"][-1] == bit_step and nm - row["nm"][-1] == nm_step:
                    row["bits"].append(bit)
                    row["nm"].append(nm)
                    continue
        rows.append({"edge": edge, "layer": layer, "base": base, "bits": [bit], "nm": [nm]})
    return rows


def label(row):
    bits = row["bits"]
    if bits[0] is None:
        return row["base"]
    if len(bits) == 1:
        return f"{row['base']}[{bits[0]}]"
    return f"{row['base']}[{bits[0]}:{bits[-1]}]"


def table(rows, axis):
    heading = ["Pins", "Count", f"First {axis} (um)", f"Last {axis} (um)", "Step (um)"]
    body = []
    for row in rows:
        count = len(row["nm"])
        first = row["nm"][0] / 1000
        last = row["nm"][-1] / 1000
        step = (row["nm"][1] - row["nm"][0]) / 1000 if count > 1 else None
        body.append([f"``{label(row)}``", str(count), f"{first:.3f}", f"{last:.3f}" if count > 1 else "",
                     f"{step:+.3f}" if step is not None else ""])
    widths = [max(len(heading[i]), *(len(line[i]) for line in body)) for i in range(len(heading))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(heading), rule] + [line(cells) for cells in body] + [rule]


def section(title, mark):
    return [title, mark * len(title), ""]


def render(bank_path, bank_pins, bank_order, slice_path, slice_pins):
    out = [f".. Generated by '{COMMAND}' (python3 scripts/pin_tables.py) from {bank_path} and {slice_path}; "
           "do not edit.", ""]
    out += section("Pin order", "=")
    out += ["The floorplans of both levels (``flow/floorplan.tcl`` and ``flow/slice_floorplan.tcl``)",
            "place the pins in the order below and write it to ``pin_order.txt``. Pins of one bus that",
            "follow each other at an even step make one row, and ``[a:b]`` lists bits a to b in the",
            "order of the positions, from the first to the last. A positive step runs east (or north on",
            "the west edge), and a negative step runs west (or south). Positions are the pin centres,",
            "in um from the origin of the level.", ""]

    out += section("Bank (``l2s_bank``)", "-")
    layers = sorted({layer for _, layer, _, _ in bank_pins})
    edges = sorted({edge for edge, _, _, _ in bank_pins})
    out += [f"{len(bank_pins)} pins, all on the {', '.join(edges)} edge on {', '.join(layers)}, "
            f"{bank_order}.", ""]
    out += table(collapse(bank_pins), "x") + [""]

    out += section("Top (``l2s_slice``)", "-")
    counts = {}
    for edge, layer, _, _ in slice_pins:
        counts.setdefault(edge, {}).setdefault(layer, 0)
        counts[edge][layer] += 1
    parts = [f"{n} on the {edge} edge on {layer}" for edge, layers in counts.items()
             for layer, n in sorted(layers.items())]
    summary = ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0]
    out += [f"{len(slice_pins)} pins, of which {summary}.", ""]
    notes = {
        "north": "Port 0 runs westward from the centre line, then port 1 eastward.",
        "south": "West to east.",
        "west": "North to south.",
        "east": "South to north.",
    }
    for edge in counts:
        pins = [pin for pin in slice_pins if pin[0] == edge]
        axis = "y" if edge in ("east", "west") else "x"
        layers = ", ".join(sorted({layer for _, layer, _, _ in pins}))
        out += section(f"{edge.capitalize()} edge, {layers}", "~")
        out += [notes[edge], ""]
        out += table(collapse(pins), axis) + [""]
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank", required=True, help="the bank's pin_order.txt")
    parser.add_argument("--slice", required=True, help="the top's pin_order.txt")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    arguments = parser.parse_args()
    try:
        bank_pins, bank_order = read_bank(arguments.bank)
        check_pins(bank_pins, arguments.bank)
        slice_pins = read_slice(arguments.slice)
        check_pins(slice_pins, arguments.slice)
    except InputError as error:
        print(f"pin_tables: {error}; {arguments.out} not written", file=sys.stderr)
        return 1
    text = render(arguments.bank, bank_pins, bank_order, arguments.slice, slice_pins)
    temporary = arguments.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, arguments.out)
    print(f"pin_tables: {arguments.out}, bank {len(bank_pins)} pins, top {len(slice_pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
