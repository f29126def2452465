"""DEF and LEF reading shared by the layout checks."""

import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def lef_words(path):
    """The words of each line of a LEF file that has any."""
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words:
                yield words


def lef_files():
    """The kit's LEF files, each as the words of its lines."""
    return [lef_words(path) for path in sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))]


class Masters:
    """Size and class of every cell and SRAM of the kit, from its LEF files."""

    def __init__(self):
        self.size = {}
        self.kind = {}
        for lef in lef_files():
            name = None
            for words in lef:
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    self.kind[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    self.size[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None

    def area(self, master):
        if master not in self.size:
            raise SystemExit(f"no LEF size for {master}")
        width, height = self.size[master]
        return width * height

    def is_sram(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_tap(self, master):
        return self.kind.get(master, "") in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST")

    def is_filler(self, master):
        return self.kind.get(master, "") == "CORE SPACER"


class Design:
    """Outline, rows, components and pins of a DEF."""

    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise SystemExit(f"{path}: no UNITS line")
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not die:
            raise SystemExit(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, count_x * step_x / self.dbu, count_y))
        if not self.rows:
            raise SystemExit(f"{path}: no rows")

        self.components = []
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components.append((name, master, status, int(x) / self.dbu, int(y) / self.dbu, orient))
            else:
                self.components.append((name, master, "UNPLACED", None, None, None))

        self.pins = []
        section = self._section(text, "PINS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, _, rest = match.groups()
            if "USE POWER" in rest or "USE GROUND" in rest:
                continue
            layer = re.search(r"LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins.append((name.replace("\\", ""), layer.group(1) if layer else None,
                              int(place.group(1)) / self.dbu if place else None,
                              int(place.group(2)) / self.dbu if place else None))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"no {name} section")
        return match.group(1)

    def core_box(self, masters):
        """Core box: the rows and the SRAMs together, since rows are cut around the SRAMs."""
        row_height = 0.27
        boxes = [(x, y, x + width, y + count * row_height) for x, y, width, count in self.rows]
        boxes += [box for _, _, box, _ in self.sram_boxes(masters)]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def sram_boxes(self, masters):
        """Name, master, box (lx, ly, ux, uy) and orientation of each SRAM."""
        for name, master, status, x, y, orient in self.components:
            if not masters.is_sram(master):
                continue
            if x is None:
                raise SystemExit(f"SRAM {name} is not placed")
            width, height = masters.size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            yield name, master, (x, y, x + width, y + height), orient


class PinDirections:
    """Direction (INPUT, OUTPUT, INOUT) of every pin of the kit's cells and SRAMs, from the same LEF files."""

    def __init__(self):
        self.direction = {}
        for lef in lef_files():
            macro = pin = None
            for words in lef:
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    self.direction[macro, pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def of(self, master, pin):
        direction = self.direction.get((master, pin.replace("\\", "")))
        if direction is None:
            raise SystemExit(f"FAIL: no LEF direction for pin {pin} of {master}")
        return direction

    def has_pin(self, master, pin):
        return (master, pin) in self.direction
