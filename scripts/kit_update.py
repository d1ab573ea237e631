import argparse
import glob
import gzip
import itertools
import os
import re
import sys

KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
DRIVE = re.compile(r"x(?P<whole>\d*)p(?P<fraction>\d+)|x(?P<integer>\d+)")
VT_ORDER = ["R", "L", "SL", "SRAM"]

# name prefixes of the kinds the update bans, to cross-check the kinds found from the cells' functions
KIND_PREFIXES = {"full adder": ("FA",), "majority cell": ("MAJ",), "inverter": ("INV", "CKINV"), "buffer": ("BUF", "HB")}


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# lef

def routing_layers(tech_lef):
    with open(tech_lef) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    layers = []
    block = None
    for line in text.split("\n"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                block = (words[0], words[0])
            elif words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                block = (words[0], words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == block[1]:
            block = None
        elif block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and block[1] not in layers:
            layers.append(block[1])
    if not layers:
        fail(f"{tech_lef}: no routing layer found")
    return layers


def lef_macros(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macros.setdefault(words[1], path)
    return macros


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                cell_match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                pin_match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
                if cell_match and depth == 1:
                    name = cell_match.group(1)
                    cell = name if name not in cells else None
                    if cell:
                        cells[cell] = {}
                elif pin_match and depth == 2 and cell:
                    pin = pin_match.group(1)
                    cells[cell][pin] = {}
                elif depth == 3 and cell and pin:
                    attribute = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', stripped)
                    if attribute:
                        cells[cell][pin][attribute.group(1)] = attribute.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    cell = None
        if depth != 0:
            fail(f"{path}: braces do not balance")
    return cells


def parse_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            fail(f"function {text!r} ends early")
        if token == "!":
            take()
            operand = primary()
            if operand is None:
                return None
            return lambda values: not operand(values)
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                fail(f"function {text!r} has an unclosed parenthesis")
            node = inner
        elif token in ("0", "1"):
            take()
            node = (lambda constant: lambda values: constant)(token == "1")
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in inputs:
                return None
            node = (lambda name: lambda values: values[name])(token)
        else:
            fail(f"function {text!r} has an unexpected {token!r}")
        while peek() == "'":
            take()
            node = (lambda operand: lambda values: not operand(values))(node)
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            right = exclusive()
            if node is None or right is None:
                node = None
            else:
                node = (lambda left, right: lambda values: left(values) and right(values))(node, right)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            if node is None or right is None:
                node = None
            else:
                node = (lambda left, right: lambda values: left(values) != right(values))(node, right)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            right = conjunction()
            if node is None or right is None:
                node = None
            else:
                node = (lambda left, right: lambda values: left(values) or right(values))(node, right)
        return node

    node = disjunction()
    if position != len(tokens):
        fail(f"function {text!r} has trailing {tokens[position]!r}")
    return node


def truth_table(function, inputs):
    return tuple(bool(function(dict(zip(inputs, values)))) for values in itertools.product((False, True), repeat=len(inputs)))


def classify(pins):
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    tables = {}
    for pin in outputs:
        text = pins[pin].get("function")
        if text is None:
            return None
        function = parse_function(text, inputs)
        if function is None:
            return None
        tables[pin] = truth_table(function, inputs)
    if len(inputs) == 1 and len(outputs) == 1:
        table = tables[outputs[0]]
        if table == (True, False):
            return "inverter"
        if table == (False, True):
            return "buffer"
    if len(inputs) == 3:
        majority = tuple(sum(values) >= 2 for values in itertools.product((0, 1), repeat=3))
        parity = tuple(sum(values) % 2 == 1 for values in itertools.product((0, 1), repeat=3))
        inverse = lambda table: tuple(not value for value in table)
        kinds = set()
        for table in tables.values():
            if table in (majority, inverse(majority)):
                kinds.add("majority")
            if table in (parity, inverse(parity)):
                kinds.add("parity")
        if kinds == {"majority", "parity"} and len(outputs) == 2:
            return "full adder"
        if kinds == {"majority"} and len(outputs) == 1:
            return "majority cell"
    return None


def drive_strength(base):
    matches = list(DRIVE.finditer(base))
    if not matches:
        return None
    match = matches[-1]
    if match.group("integer") is not None:
        return float(match.group("integer"))
    return float(match.group("whole") or 0) + float("0." + match.group("fraction"))


def banned_cells(macros, cells):
    banned = []
    for name in sorted(macros):
        match = KIT_CELL.match(name)
        if not match:
            fail(f"{macros[name]}: cell {name} has no threshold voltage suffix")
        base, vt = match.group("base"), match.group("vt")
        prefixed = [kind for kind, prefixes in KIND_PREFIXES.items() if base.startswith(prefixes)]
        if name not in cells:
            if prefixed:
                fail(f"{name} is named as a {prefixed[0]} but has no timing view to confirm it")
            continue
        kind = classify(cells[name])
        if prefixed and kind != prefixed[0] or kind and not prefixed:
            fail(f"{name} is named as {prefixed or 'none of the kinds'} but its function makes it {kind}")
        if kind in ("full adder", "majority cell"):
            banned.append((kind, base, vt, None))
        elif kind in ("inverter", "buffer"):
            drive = drive_strength(base)
            if drive is None:
                fail(f"{name} is a {kind} with no drive strength in its name")
            if drive < 1:
                banned.append((kind, base, vt, drive))
    return banned


# extraction rules

def read_rules(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    return lines


def scale_rules(lines, path, layers, factors, described):
    output = []
    summary = {}
    number = 0
    layer_count = None
    density_models = []
    open_model = None
    owner = None
    heading = None
    table_kind = None
    widths = {}

    def where():
        return f"{path}:{number}"

    def real(word):
        try:
            return float(word)
        except ValueError:
            fail(f"{where()}: {word!r} is not a number")

    def integer(word):
        if not word.isdigit():
            fail(f"{where()}: {word!r} is not a count")
        return int(word)

    while number < len(lines):
        line = lines[number]
        number += 1
        words = line.split()
        if number == 1:
            if not line.startswith("Extraction Rules"):
                fail(f"{where()}: the file does not start as extraction rules")
            output.append(f"{line.rstrip()}, capacitance scaled {described} by scripts/kit_update.py")
            continue
        if not words:
            output.append(line)
            continue
        if words == ["DIAGMODEL", "ON"] or words == ["DIAGMODEL", "OFF"]:
            output.append(line)
        elif words[0] == "LayerCount" and len(words) == 2:
            layer_count = integer(words[1])
            if layer_count != len(layers):
                fail(f"{where()}: {layer_count} layers in the rules against {len(layers)} routing layers in the kit")
            output.append(line)
        elif words[0] == "DensityRate" and len(words) >= 2:
            count = integer(words[1])
            if len(words) != 2 + count:
                fail(f"{where()}: density rate line does not match its count")
            output.append(line)
        elif words[0] == "DensityModel" and len(words) == 2:
            if open_model is not None:
                fail(f"{where()}: density model {words[1]} opens inside model {open_model}")
            open_model = words[1]
            density_models.append(open_model)
            output.append(line)
        elif words[:2] == ["END", "DensityModel"] and len(words) == 3:
            if words[2] != open_model:
                fail(f"{where()}: END of density model {words[2]} while {open_model} is open")
            open_model = None
            output.append(line)
        elif words[0] == "Metal" and len(words) in (3, 4, 6):
            if open_model is None:
                fail(f"{where()}: a table outside any density model")
            metal = integer(words[1])
            if not 1 <= metal <= len(layers):
                fail(f"{where()}: metal {metal} is not a routing layer of the kit")
            owner = layers[metal - 1]
            kind = words[2]
            if len(words) == 3:
                if kind not in ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
                    fail(f"{where()}: unknown table kind {kind}")
                width_line = lines[number] if number < len(lines) else ""
                width_words = width_line.split()
                number += 1
                if len(width_words) < 4 or width_words[:2] != ["WIDTH", "Table"] or width_words[3] != "entries:":
                    fail(f"{where()}: no width table after the {kind} heading")
                count = integer(width_words[2])
                if len(width_words) != 4 + count:
                    fail(f"{where()}: width table does not match its count")
                widths[(owner, kind)] = [real(word) for word in width_words[4:]]
                heading = (owner, kind)
                table_kind = None
                output.extend([line, width_line])
                continue
            if len(words) == 4 and kind in ("RESOVER", "OVER", "UNDER", "DIAGUNDER"):
                table_kind = kind
            elif len(words) == 6 and kind == "OVER" and words[4] == "UNDER":
                table_kind = "OVERUNDER"
            else:
                fail(f"{where()}: unknown table heading {line.strip()!r}")
            for word in words[3:]:
                if word != "UNDER" and not 0 <= integer(word) <= len(layers):
                    fail(f"{where()}: neighbour layer {word} is not in the kit")
            if heading != (owner, table_kind):
                fail(f"{where()}: {table_kind} table of {owner} outside its own heading")
            output.append(line)
        elif words[0] == "DIST" and len(words) == 5 and words[1] == "count" and words[3] == "width":
            if table_kind is None:
                fail(f"{where()}: a distance table with no table heading")
            if real(words[4]) not in widths[(owner, table_kind)]:
                fail(f"{where()}: width {words[4]} is not in the width table of {owner} {table_kind}")
            rows = integer(words[2])
            output.append(line)
            factor = factors.get(owner, 1.0)
            for _ in range(rows):
                row_line = lines[number] if number < len(lines) else ""
                number += 1
                values = row_line.split()
                if len(values) != 4:
                    fail(f"{where()}: a table row needs 4 numbers, found {row_line!r}")
                distance, coupling, ground, resistance = (real(value) for value in values)
                # the resistance tables hold no capacitance, and every other table holds distance,
                # coupling, ground and resistance, of which the middle two scale
                if table_kind != "RESOVER" and factor != 1.0:
                    values[1] = format_number(coupling * factor)
                    values[2] = format_number(ground * factor)
                    row_line = " ".join(values)
                    key = (owner, table_kind)
                    summary[key] = summary.get(key, 0) + 1
                output.append(row_line)
            end_line = lines[number] if number < len(lines) else ""
            number += 1
            if end_line.split() != ["END", "DIST"]:
                fail(f"{where()}: {rows} rows then {end_line!r} instead of END DIST")
            output.append(end_line)
        else:
            fail(f"{where()}: unrecognized line {line.strip()!r}")
    if layer_count is None:
        fail(f"{path}: no LayerCount")
    if not density_models:
        fail(f"{path}: no density model")
    if open_model is not None:
        fail(f"{path}: density model {open_model} is not closed, the file may be cut short")
    missing = [layer for layer in factors if factors[layer] != 1.0 and not any(key[0] == layer for key in summary)]
    if missing:
        fail(f"{path}: no capacitance table found for {' '.join(missing)}")
    return output, summary


def format_number(value):
    return f"{value:.6g}"


# layer rc

def scale_layer_rc(path, layers, factors):
    output = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            command = words[0]
            options = {}
            index = 1
            while index < len(words):
                if not words[index].startswith("-"):
                    fail(f"{path}:{number}: unexpected word {words[index]!r}")
                if words[index] in ("-signal", "-clock"):
                    options[words[index]] = None
                    index += 1
                    continue
                if index + 1 >= len(words):
                    fail(f"{path}:{number}: option {words[index]} has no value")
                options[words[index]] = words[index + 1]
                index += 2
            if command == "set_layer_rc" and "-layer" in options:
                layer = options["-layer"]
                if layer not in layers:
                    fail(f"{path}:{number}: layer {layer} is not a routing layer of the kit")
                if set(options) - {"-layer", "-resistance", "-capacitance"}:
                    fail(f"{path}:{number}: unexpected options in {stripped!r}")
                if "-capacitance" in options:
                    options["-capacitance"] = format_number(float(options["-capacitance"]) * factors.get(layer, 1.0))
            elif command == "set_layer_rc" and "-via" in options:
                if set(options) != {"-via", "-resistance"}:
                    fail(f"{path}:{number}: a via with a capacitance has no rule in the update: {stripped!r}")
            elif command == "set_wire_rc" and set(options) & {"-signal", "-clock"}:
                if "-layer" in options:
                    if options["-layer"] not in layers or set(options) - {"-signal", "-clock", "-layer"}:
                        fail(f"{path}:{number}: cannot place {stripped!r}")
                elif set(options) - {"-signal", "-clock", "-resistance", "-capacitance"}:
                    fail(f"{path}:{number}: unexpected options in {stripped!r}")
                elif "-capacitance" in options:
                    # an estimate that stands for no one layer takes the largest factor, so it never reads low
                    options["-capacitance"] = format_number(float(options["-capacitance"]) * max(factors.values()))
            else:
                fail(f"{path}:{number}: unrecognized line {stripped!r}")
            parts = [command]
            for option, value in options.items():
                parts.append(option if value is None else f"{option} {value}")
            output.append(" ".join(parts))
    if not output:
        fail(f"{path}: no layer values found")
    return output


def layer_factors(ranges, layers):
    factors = {}
    for setting in ranges:
        span, _, value = setting.partition("=")
        first, _, last = span.partition("-")
        last = last or first
        if first not in layers or last not in layers:
            fail(f"scale {setting}: layer not in the kit")
        for layer in layers[layers.index(first):layers.index(last) + 1]:
            if layer in factors:
                fail(f"scale {setting}: {layer} is scaled twice")
            factors[layer] = float(value)
    return factors


def single(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        fail(f"{pattern}: {len(found)} files found, one expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Derive the dont-use list, extraction rules and layer RC of the late kit update.")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--frozen", required=True, help="the frozen dont-use list")
    parser.add_argument("--scale", action="append", required=True, help="FIRST-LAST=FACTOR for wire capacitance")
    parser.add_argument("--rules", help="extraction rules to scale instead of the kit's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(args.flow_home, "platforms", "asap7")
    try:
        tech_lef = single(os.path.join(platform, "lef", "asap7_tech_*.lef"))
        layers = routing_layers(tech_lef)
        factors = layer_factors(args.scale, layers)

        cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
        liberty = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
        if not cell_lefs or not liberty:
            fail(f"{platform}: no cell LEF or Liberty found")
        macros = lef_macros(cell_lefs)
        banned = banned_cells(macros, liberty_cells(liberty))
        for kind in KIND_PREFIXES:
            if not any(entry[0] == kind for entry in banned):
                fail(f"no banned {kind} found in the kit")

        rules_path = args.rules or os.path.join(platform, "rcx_patterns.rules")
        described = " and ".join(setting.replace("=", " x") for setting in args.scale)
        rules, summary = scale_rules(read_rules(rules_path), rules_path, layers, factors, described)
        layer_rc = scale_layer_rc(os.path.join(platform, "setRC.tcl"), layers, factors)
        with open(args.frozen) as handle:
            frozen = handle.read().rstrip("\n").split("\n")
    except (KitError, OSError, ValueError) as error:
        sys.exit(f"kit_update: {error}")

    os.makedirs(args.out, exist_ok=True)
    note = f"written by scripts/kit_update.py from {args.frozen} and the kit in {platform}"
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write(f"# {note}\n")
        handle.write("\n".join(frozen) + "\n\n# banned by the late kit update\n")
        for kind, base, vt, drive in sorted(banned, key=lambda entry: (list(KIND_PREFIXES).index(entry[0]), entry[1], VT_ORDER.index(entry[2]))):
            article = "an" if kind[0] in "aeiou" else "a"
            reason = f"{article} {kind}" + ("" if drive is None else f" of drive x{drive:g}, below x1")
            handle.write(f"{base + '_ASAP7_75t_' + vt:<28} banned by the kit update as {reason}\n")
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as handle:
        handle.write("\n".join(rules) + "\n")
    with open(os.path.join(args.out, "layer_rc.tcl"), "w") as handle:
        handle.write(f"# {note}\n")
        handle.write("\n".join(layer_rc) + "\n")

    report = [f"kit {platform}", "banned cells"]
    for kind in KIND_PREFIXES:
        counts = [sum(1 for entry in banned if entry[0] == kind and entry[2] == vt) for vt in VT_ORDER]
        names = sorted({entry[1] for entry in banned if entry[0] == kind})
        report.append(f"  {kind:14} {' '.join(f'{vt}={count}' for vt, count in zip(VT_ORDER, counts))}  {' '.join(names)}")
    report.append("scaled capacitance rows")
    for layer in layers:
        rows = {kind: count for (owner, kind), count in summary.items() if owner == layer}
        if rows:
            described = " ".join(f"{kind}={count}" for kind, count in sorted(rows.items()))
            report.append(f"  {layer:4} x{factors[layer]:g}  {described}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
