"""Liberty reader for the hand-off timing views"""

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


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


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse(text):
    """Return the library group of a Liberty file's text."""
    stream = list(tokens(text))
    position = 0
    stack = []
    root = None
    while position < len(stream):
        token = stream[position]
        if token == "}":
            if not stack:
                raise ValueError("unbalanced '}' in Liberty")
            finished = stack.pop()
            if not stack:
                root = finished
            position += 1
            continue
        if position + 1 >= len(stream):
            raise ValueError(f"unexpected end after {token!r}")
        following = stream[position + 1]
        if following == ":":
            end = stream.index(";", position + 2)
            value = " ".join(stream[position + 2:end])
            if not stack:
                raise ValueError(f"attribute {token} outside a group")
            stack[-1].attributes[token] = unquote(value)
            position = end + 1
            continue
        if following == "(":
            close = stream.index(")", position + 2)
            args = [unquote(item) for item in stream[position + 2:close] if item != ","]
            after = stream[close + 1] if close + 1 < len(stream) else ";"
            if after == "{":
                group = Group(token, args)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                if not stack:
                    raise ValueError(f"statement {token} outside a group")
                stack[-1].complex.setdefault(token, []).append(args)
                position = close + 2 if after == ";" else close + 1
            continue
        raise ValueError(f"cannot read Liberty near {token!r} {following!r}")
    if stack or root is None:
        raise ValueError("unterminated Liberty group")
    return root


def numbers(text):
    return [float(item) for item in text.replace('"', "").split(",") if item.strip()]


class Table:
    """A lookup table with its template's variables."""

    def __init__(self, group, templates):
        template = templates.get(group.name()) if group.args else None
        self.variables = []
        self.indexes = []
        if template is not None:
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                self.variables.append(variable)
                self.indexes.append(numbers(template.complex[f"index_{number}"][0][0]))
        for number in (1, 2, 3):
            if f"index_{number}" in group.complex:
                self.indexes[number - 1] = numbers(group.complex[f"index_{number}"][0][0])
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows
        if not self.variables:
            self.values = [[rows[0][0]]]
        elif len(self.variables) == 1:
            self.values = [sum(rows, [])]
        if len(self.variables) == 2:
            if len(rows) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in rows):
                raise ValueError(f"table {group.kind} does not fit its template {group.name()}")

    def at(self, **point):
        """Evaluate by linear interpolation, or extrapolation beyond the last index."""
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise KeyError(f"no value given for {variable}")
            coordinates.append(point[variable])
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], coordinates[0])
        column = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    slot = bisect.bisect_right(index, x) - 1
    slot = min(max(slot, 0), len(index) - 2)
    x0, x1 = index[slot], index[slot + 1]
    y0, y1 = values[slot], values[slot + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read(path):
    with open(path, encoding="utf-8") as handle:
        library = parse(handle.read())
    if library.kind != "library":
        raise ValueError(f"{path} holds no library group")
    return library


def cell_pins(library, cell_name):
    """Return the templates and a dict of pin name to pin group of one cell."""
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise ValueError(f"library holds {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.name()] = pin
    return templates, pins
