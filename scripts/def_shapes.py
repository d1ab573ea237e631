import re

SEGMENT = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?(?:\+\s+MASK\s+\d+\s+)?"
    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


class Layout:
    """The parts of a DEF that the floorplan checks read, in microns."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ValueError(f"{path}: no UNITS line")
        self.scale = float(units.group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES", required=False))
        self.rows = self._rows(text)
        self.special = self._special(self._section(text, "SPECIALNETS", required=False))

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if required:
                raise ValueError(f"no {name} section")
            return ""
        return match.group(1)

    def _components(self, body):
        components = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                components[name.replace("\\", "")] = {
                    "master": master, "status": status, "orient": orient,
                    "x": int(x) / self.scale, "y": int(y) / self.scale}
        return components

    def _pins(self, body):
        pins = {}
        for entry in re.split(r"\n\s*-\s+", "\n" + body):
            name = entry.split()[0] if entry.split() else ""
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if not name or not layer or not placed:
                continue
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(placed.group(2)), int(placed.group(3))
            pins[name.replace("\\", "")] = {
                "layer": layer.group(1),
                "x": (px + (x0 + x1) / 2) / self.scale,
                "y": (py + (y0 + y1) / 2) / self.scale}
        return pins

    def _blockages(self, body):
        blockages = []
        for match in re.finditer(r"-\s+(LAYER\s+(\S+)|PLACEMENT)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 body):
            kind = match.group(2) or "placement"
            box = tuple(int(value) / self.scale for value in match.groups()[2:])
            blockages.append((kind, box))
        return blockages

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            rows.append((int(x) / self.scale, int(y) / self.scale,
                         (int(x) + int(count_x) * int(step_x)) / self.scale, int(y) / self.scale))
        return rows

    def _special(self, body):
        shapes = {}
        for entry in re.split(r"\n\s*-\s+", "\n" + body):
            if not entry.split():
                continue
            net = entry.split()[0]
            for match in SEGMENT.finditer(entry):
                layer, width, x0, y0, x1, y1 = match.groups()
                width = int(width) / self.scale
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                x0, x1 = sorted((x0 / self.scale, x1 / self.scale))
                y0, y1 = sorted((y0 / self.scale, y1 / self.scale))
                if width == 0:
                    continue
                if x0 == x1:
                    box = (x0 - width / 2, y0, x1 + width / 2, y1)
                else:
                    box = (x0, y0 - width / 2, x1, y1 + width / 2)
                shapes.setdefault(net, []).append((layer, box))
        return shapes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
