# ----------------------------------------------------------------------
# liberty.py
# Liberty reader and table lookup for block models
# ----------------------------------------------------------------------

import re
from bisect import bisect_right

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.names[0] if self.names else ""


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise LibertyError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        comment, continuation, quoted, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if quoted is not None:
            yield ("string", quoted[1:-1])
        elif punctuation is not None:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("file ends inside a group")
        token = stream[index]
        index += 1
        if expected and token[1] != expected:
            raise LibertyError(f"expected {expected!r}, found {token[1]!r} at token {index}")
        return token

    def values_until(closing):
        values = []
        while True:
            kind, value = take()
            if kind == "punct" and value == closing:
                return values
            if kind == "punct" and value == ",":
                continue
            values.append(value)

    def group_body(group):
        nonlocal index
        while True:
            kind, value = take()
            if kind == "punct" and value == "}":
                return
            if kind == "punct" and value == ";":
                continue
            name = value
            kind, value = take()
            if value == ":":
                parts = []
                while True:
                    kind, value = take()
                    if kind == "punct" and value == ";":
                        break
                    if kind == "punct" and value == "}":
                        index -= 1
                        break
                    parts.append(value)
                group.attributes[name] = " ".join(parts)
            elif value == "(":
                arguments = values_until(")")
                if index < len(stream) and stream[index] == ("punct", "{"):
                    index += 1
                    child = Group(name, arguments)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise LibertyError(f"unexpected {value!r} after {name!r}")

    kind, value = take()
    if value != "library":
        raise LibertyError(f"file does not start with a library group but with {value!r}")
    take("(")
    library = Group("library", values_until(")"))
    take("{")
    group_body(library)
    if index != len(stream):
        raise LibertyError("text follows the library group")
    return library


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = None
            if template is not None:
                variable = template.attributes.get(f"variable_{axis}")
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if variable is None and index is None:
                break
            if variable is None or index is None:
                raise LibertyError(f"table {group.name()} has no variable or index on axis {axis}")
            self.variables.append(variable)
            self.indices.append(numbers(" ".join(index[0])))
        rows = [numbers(row) for row in group.complex["values"][0]]
        if not self.variables:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise LibertyError("scalar table holds more than one value")
        elif len(self.variables) == 1:
            rows = [sum(rows, [])]
            if len(rows[0]) != len(self.indices[0]):
                raise LibertyError("table size differs from its index")
        else:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise LibertyError("table size differs from its indices")
        self.rows = rows

    def lookup(self, **values):
        if not self.variables:
            return self.rows[0][0]
        points = []
        for variable in self.variables:
            if variable not in values:
                raise LibertyError(f"no value given for {variable}")
            points.append(values[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.rows]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    """Linear in each axis, and carried on straight past the table's ends."""
    if len(index) == 1:
        return values[0]
    slot = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[slot], index[slot + 1]
    share = (point - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


def templates(library):
    return {group.name(): group for group in library.children("lu_table_template")}


def cells(library):
    return {cell.name(): cell for cell in library.children("cell")}


def pins(cell):
    """Pin groups by name, bus members included."""
    found = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.names:
                found[name] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                for name in pin.names:
                    found[name] = pin
    return found
