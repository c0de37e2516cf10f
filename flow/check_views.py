import argparse
import bisect
import re
import sys

# A view written on ideal clocks misses the clock tree, 180 ps and more in
# this block. The sign-off figures keep the OCV derate that the view leaves
# out, which scales the clock and data delay behind a figure by up to 5%, so
# the tolerance is 10% of that sum and never under 25 ps.
TOLERANCE_PS = 25.0
TOLERANCE_SHARE = 0.10

TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
AXES = {
    "total_output_net_capacitance": "load",
    "input_net_transition": "clock_slew",
    "related_pin_transition": "clock_slew",
    "constrained_pin_transition": "slew",
}


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# liberty reader
TOKEN = re.compile(r'(\s+)|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    line = 1
    newline = False
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        position = match.end()
        space, string, mark, word = match.groups()
        if space is not None:
            line += space.count("\n")
            newline = newline or "\n" in space
            continue
        if string is not None:
            yield "string", string, line, newline
            line += string.count("\n")
        elif mark is not None:
            yield "mark", mark, line, newline
        else:
            yield "word", word, line, newline
        newline = False


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise CheckError("liberty ends inside a group")
        token = stream[index]
        index += 1
        return token

    def peek():
        return stream[index] if index < len(stream) else (None, None, None, True)

    def statement(parent):
        kind, name, line, _ = take()
        if kind == "mark":
            raise CheckError(f"line {line}: unexpected {name!r}")
        mark = take()
        if mark[1] == ":":
            values = []
            # the writer of write_timing_model leaves out some semicolons, so a
            # new line also ends a simple attribute
            while True:
                token = peek()
                if token[0] is None or token[1] in (";", "}") or (values and token[3]):
                    break
                values.append(take()[1])
            if peek()[1] == ";":
                take()
            parent.attributes[name] = " ".join(values)
            return
        if mark[1] != "(":
            raise CheckError(f"line {line}: expected ':' or '(' after {name}")
        args = []
        while True:
            token = take()
            if token[1] == ")":
                break
            if token[1] != ",":
                args.append(token[1])
        if peek()[1] == "{":
            take()
            group = Group(name, args)
            while peek()[1] != "}":
                if peek()[0] is None:
                    raise CheckError(f"line {line}: group {name} is not closed")
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if peek()[1] == ";":
                take()
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{len(libraries)} library groups")
    return libraries[0]


def unit_scale(text, units, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise CheckError(f"unknown {what} unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


class Library:
    def __init__(self, path):
        try:
            with open(path) as stream:
                self.group = parse_liberty(stream.read())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        except CheckError as error:
            raise CheckError(f"{path}: {error}")
        self.name = self.group.name()
        if "time_unit" not in self.group.attributes:
            raise CheckError(f"{path}: no time_unit")
        self.time = unit_scale(self.group.attributes["time_unit"], TIME_UNITS, "time")
        capacitance = self.group.complex.get("capacitive_load_unit")
        if not capacitance or len(capacitance[0]) != 2:
            raise CheckError(f"{path}: no capacitive_load_unit")
        self.capacitance = unit_scale("".join(capacitance[0]), CAPACITANCE_UNITS, "capacitance")
        self.templates = {}
        for template in self.group.children("lu_table_template"):
            self.templates[template.name()] = template
        cells = self.group.children("cell")
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells, the view has one")
        self.cell = cells[0]
        self.pins = {}
        self.collect(self.cell)

    def collect(self, group):
        for child in group.groups:
            if child.kind == "pin":
                self.pins[child.name()] = child
            if child.kind in ("pin", "bus", "bundle"):
                self.collect(child)

    def scale(self, variable):
        if variable.endswith("capacitance"):
            return self.capacitance
        return self.time

    def value(self, pin_name, related, timing_type, table_name, point):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise CheckError(f"no pin {pin_name}")
        timings = [
            timing for timing in pin.children("timing")
            if timing.attributes.get("related_pin") == related
            and timing.attributes.get("timing_type") == timing_type
        ]
        if len(timings) != 1:
            raise CheckError(f"pin {pin_name}: {len(timings)} {timing_type} arcs from {related}")
        tables = timings[0].children(table_name)
        if len(tables) != 1:
            raise CheckError(f"pin {pin_name}: {len(tables)} {table_name} tables in the {timing_type} arc")
        return self.lookup(tables[0], point)

    def lookup(self, table, point):
        template_name = table.name()
        template = self.templates.get(template_name)
        if template is None and template_name != "scalar":
            raise CheckError(f"no table template {template_name}")
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            if variable not in AXES:
                raise CheckError(f"table axis {variable} is not checked")
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index:
                raise CheckError(f"no index_{number} for {variable}")
            scale = self.scale(variable)
            axes.append(([value * scale for value in numbers(index[0])], point[AXES[variable]]))
        rows = [numbers([row]) for row in table.complex.get("values", [[]])[0]]
        if len(axes) > 2:
            raise CheckError("three-dimensional tables are not checked")
        if len(axes) < 2:
            rows = [[value for row in rows for value in row]]
        width = len(axes[-1][0]) if axes else 1
        height = len(axes[0][0]) if len(axes) == 2 else 1
        if len(rows) != height or any(len(row) != width for row in rows):
            raise CheckError(f"values do not fill the {height}x{width} table")
        if len(axes) == 2:
            column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
            value = interpolate(axes[0][0], column, axes[0][1])
        elif axes:
            value = interpolate(axes[0][0], rows[0], axes[0][1])
        else:
            value = rows[0][0]
        return value * self.time


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    high = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    low = high - 1
    share = (x - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


# figures
OUTPUT = re.compile(
    r"output (\S+) related (\S+) edge (rise|fall) transition (rise|fall) delay (\S+) path (\S+)"
    r" clock_slew (\S+) load (\S+)"
)
INPUT = re.compile(
    r"input (\S+) related (\S+) edge (rise|fall) transition (rise|fall) (setup|hold) (\S+) path (\S+)"
    r" slew (\S+) clock_slew (\S+)"
)


def read_figures(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != "units ps fF":
        raise CheckError(f"{path}: first line is not 'units ps fF'")
    figures = []
    for number, line in enumerate(lines[1:], 2):
        try:
            if match := OUTPUT.fullmatch(line):
                port, related, edge, transition, delay, path_delay, clock_slew, load = match.groups()
                figures.append({
                    "port": port, "related": related, "kind": "output", "check": "delay",
                    "timing_type": "rising_edge" if edge == "rise" else "falling_edge",
                    "table": f"cell_{transition}", "transition": transition,
                    "value": float(delay), "path": float(path_delay),
                    "point": {"clock_slew": float(clock_slew), "load": float(load)},
                })
            elif match := INPUT.fullmatch(line):
                port, related, edge, transition, check, value, path_delay, slew, clock_slew = match.groups()
                figures.append({
                    "port": port, "related": related, "kind": "input", "check": check,
                    "timing_type": f"{check}_{'rising' if edge == 'rise' else 'falling'}",
                    "table": f"{transition}_constraint", "transition": transition,
                    "value": float(value), "path": float(path_delay),
                    "point": {"clock_slew": float(clock_slew), "slew": float(slew)},
                })
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number}: unparsed: {line}")
    kinds = {figure["kind"] for figure in figures}
    if kinds != {"output", "input"}:
        raise CheckError(f"{path}: needs output and input figures, has {sorted(kinds) or 'none'}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="compare a timing view's clock arcs with sign-off figures")
    parser.add_argument("library")
    parser.add_argument("figures")
    arguments = parser.parse_args()
    try:
        library = Library(arguments.library)
        figures = read_figures(arguments.figures)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    for figure in figures:
        label = (f"{figure['port']} {figure['check']} {figure['transition']}, "
                 f"{figure['timing_type']} of {figure['related']}")
        try:
            view = library.value(figure["port"], figure["related"], figure["timing_type"],
                                 figure["table"], figure["point"])
        except CheckError as error:
            print(f"FAIL {library.name} {label}: {error}")
            failed += 1
            continue
        difference = view - figure["value"]
        tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure["path"]))
        verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {library.name} {label}: view {view:.1f} ps, sign-off {figure['value']:.1f} ps, "
              f"difference {difference:+.1f} ps, tolerance {tolerance:.1f} ps")
    print(f"{library.name}: {len(figures) - failed} of {len(figures)} figures within tolerance")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
