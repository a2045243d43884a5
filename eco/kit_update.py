#!/usr/bin/env python3
"""Derive the updated kit from the installed one: banned cells, scaled extraction rules, scaled layer RC."""

import argparse
import pathlib
import re
import sys

CAPACITANCE_SCALE = 1.12
SCALED_LAYERS = {1, 2, 3, 4, 5}
LAYER_NAMES = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}


class KitError(Exception):
    pass


def liberty_cells(path):
    text = pathlib.Path(path).read_text()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M)]
    if not starts:
        raise KitError(f"{path}: no cell groups")
    cells = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S)
        inputs = [name for name, pin in pins if re.search(r'direction\s*:\s*"?input', pin)]
        outputs = [(name, pin) for name, pin in pins if re.search(r'direction\s*:\s*"?output', pin)]
        footprint = re.search(r'cell_footprint\s*:\s*"?(\w+)"?', body)
        cell = {"inputs": inputs, "footprint": footprint.group(1) if footprint else None, "buffer": False}
        if len(inputs) == 1 and len(outputs) == 1:
            name, pin = outputs[0]
            function = re.search(r'function\s*:\s*"\s*\(?\s*(\w+)\s*\)?\s*"', pin)
            capacitance = re.search(r"max_capacitance\s*:\s*([\d.eE+-]+)", pin)
            delay = re.search(r"cell_rise\s*\(\s*\w+\s*\)\s*\{.*?values\s*\(\s*\\?\s*\"\s*([\d.eE+-]+)", pin, re.S)
            if function and function.group(1) == inputs[0] and "three_state" not in pin and capacitance and delay:
                cell.update(buffer=True, drive=float(capacitance.group(1)), delay=float(delay.group(1)))
        cells[match.group(1)] = cell
    return cells


def banned_cells(paths):
    """Delay cells and the drive-1 buffer, found by function, footprint, drive and delay."""
    banned = None
    for path in paths:
        buffers = {name: cell for name, cell in liberty_cells(path).items() if cell["buffer"]}
        if not buffers:
            raise KitError(f"{path}: no single-input non-inverting cell")
        footprints = [cell["footprint"] for cell in buffers.values()]
        family = max(set(footprints), key=footprints.count)
        plain = {name: cell for name, cell in buffers.items() if cell["footprint"] == family}
        weakest = min(plain, key=lambda name: (plain[name]["drive"], plain[name]["delay"]))
        # a delay cell is a buffer outside the buffer footprint that is slower than the weakest buffer
        delays = sorted(name for name, cell in buffers.items()
                        if cell["footprint"] != family and cell["delay"] > plain[weakest]["delay"])
        if len(plain) < 2 or not delays:
            raise KitError(f"{path}: no buffer family with a drive-1 member beside delay cells")
        found = {weakest: f"drive-1 buffer (footprint {family}, max_capacitance {plain[weakest]['drive']} pF, "
                          f"intrinsic delay {plain[weakest]['delay']} ns)"}
        for name in delays:
            found[name] = (f"delay cell (footprint {buffers[name]['footprint']}, intrinsic delay "
                           f"{buffers[name]['delay']} ns against {plain[weakest]['delay']} ns)")
        if banned is not None and set(banned) != set(found):
            raise KitError(f"{path}: banned cells {sorted(found)} differ from {sorted(banned)} of the first Liberty")
        banned = banned or found
    return banned


def scale_rules(source, target):
    """Capacitance columns of every coupling and ground section of Metal1 to Metal5; RESOVER rows stay."""
    counts = {layer: 0 for layer in SCALED_LAYERS}
    layer, scaled_section, lines = None, False, []
    for line in pathlib.Path(source).read_text().splitlines(keepends=True):
        header = re.match(r"Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER|RESOVER)\b", line)
        if header:
            layer = int(header.group(1))
            scaled_section = layer in SCALED_LAYERS and header.group(2) != "RESOVER"
        fields = line.split()
        if scaled_section and len(fields) == 4 and all(re.fullmatch(r"[\d.eE+-]+", field) for field in fields):
            distance, coupling, fringe, resistance = fields
            coupling = f"{float(coupling) * CAPACITANCE_SCALE:.6g}"
            fringe = f"{float(fringe) * CAPACITANCE_SCALE:.6g}"
            line = f"{distance} {coupling} {fringe} {resistance}\n"
            counts[layer] += 1
        lines.append(line)
    missing = [LAYER_NAMES[layer] for layer, count in counts.items() if count == 0]
    if missing:
        raise KitError(f"{source}: no capacitance entry for {', '.join(missing)}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(lines))
    return counts


def scale_layer_rc(source, target):
    """set_layer_rc of Metal1 to Metal5 and set_wire_rc, capacitance only."""
    layers, lines = set(), []
    for line in pathlib.Path(source).read_text().splitlines(keepends=True):
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\b", line)
        wire = re.match(r"\s*set_wire_rc\b", line)
        if (layer and layer.group(1) in [LAYER_NAMES[index] for index in SCALED_LAYERS]) or wire:
            value = re.search(r"-capacitance\s+([\d.eE+-]+)", line)
            if not value:
                raise KitError(f"{source}: no capacitance in '{line.strip()}'")
            scaled = f"{float(value.group(1)) * CAPACITANCE_SCALE:.6g}"
            line = line[:value.start(1)] + scaled + line[value.end(1):]
            if layer:
                layers.add(layer.group(1))
        lines.append(line)
    missing = [LAYER_NAMES[index] for index in sorted(SCALED_LAYERS) if LAYER_NAMES[index] not in layers]
    if missing:
        raise KitError(f"{source}: no set_layer_rc for {', '.join(missing)}")
    target.write_text("# generated by eco/kit_update.py from the platform's layer RC; Metal1-Metal5 "
                      f"capacitance x{CAPACITANCE_SCALE}\n" + "".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="the kit's IHP_rcx_patterns.rules")
    parser.add_argument("--layer-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    try:
        for path in args.liberty + [args.rules, args.layer_rc]:
            if not pathlib.Path(path).is_file():
                raise KitError(f"{path}: no such file")
        banned = banned_cells(args.liberty)
        out.mkdir(parents=True, exist_ok=True)
        (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
        rules = out / "rcx" / pathlib.Path(args.rules).name
        counts = scale_rules(args.rules, rules)
        scale_layer_rc(args.layer_rc, out / "setRC.tcl")
    except KitError as error:
        print(f"kit update     FAIL  {error}")
        return 1
    for name, reason in sorted(banned.items()):
        print(f"banned         {name}: {reason}")
    for layer, count in sorted(counts.items()):
        print(f"capacitance    {LAYER_NAMES[layer]}: {count} rows x{CAPACITANCE_SCALE}")
    print(f"kit update     PASS  {len(banned)} banned cells, rules {rules}, layer RC {out / 'setRC.tcl'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
