# -----------------------------------------------------------------------------
# liberty_tables.py : reader and table lookup for block timing views
# -----------------------------------------------------------------------------
import re
from pathlib import Path

from timing_common import CheckFailed

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, key, default=None):
        value = self.attributes.get(key, default)
        return value.strip('"') if isinstance(value, str) else value


def logical_lines(path):
    """Lines with continuations joined and comments removed, with their numbers."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not pending:
            start = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield start, (pending + stripped).strip()
        pending = ""
    if pending:
        raise CheckFailed(f"{path}:{start}: continuation runs past the end of the file")


def read_liberty(path):
    root = Group("file", str(path))
    stack = [root]
    for number, line in logical_lines(path):
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise CheckFailed(f"{path}:{number}: unmatched closing brace")
            stack.pop()
            continue
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip())
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).rstrip(";").strip()
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
            continue
        raise CheckFailed(f"{path}:{number}: unparsed line {line!r}")
    if len(stack) != 1:
        raise CheckFailed(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckFailed(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text, where):
    values = []
    for item in re.findall(r'"([^"]*)"', text) or [text]:
        for field in item.split(","):
            field = field.strip()
            if field:
                try:
                    values.append(float(field))
                except ValueError:
                    raise CheckFailed(f"{where}: unparsed number {field!r}") from None
    return values


# =============================================================================
# Tables
# =============================================================================
class Table:
    def __init__(self, library, group, where):
        self.where = where
        self.variables = []
        self.indices = []
        template = group.name
        if template != "scalar":
            found = [item for item in library.children("lu_table_template") if item.name == template]
            if len(found) != 1:
                raise CheckFailed(f"{where}: table template {template} not found")
            for axis in (1, 2, 3):
                variable = found[0].attribute(f"variable_{axis}")
                if variable is None:
                    break
                index = group.attributes.get(f"index_{axis}") or found[0].attributes.get(f"index_{axis}")
                if index is None:
                    raise CheckFailed(f"{where}: no index_{axis} for {variable}")
                self.variables.append(variable)
                self.indices.append(numbers(index, where))
        if "values" not in group.attributes:
            raise CheckFailed(f"{where}: table without values")
        self.values = numbers(group.attributes["values"], where)
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            raise CheckFailed(f"{where}: {len(self.values)} values for a table of {size}")

    def lookup(self, point):
        """Linear interpolation, and extrapolation past the ends, as the timer does."""
        if not self.variables:
            return self.values[0]
        for variable in self.variables:
            if variable not in point:
                raise CheckFailed(f"{self.where}: no value for axis {variable}")
        return self._lookup(0, 0, point)

    def _lookup(self, axis, offset, point):
        index = self.indices[axis]
        stride = 1
        for later in self.indices[axis + 1:]:
            stride *= len(later)
        if len(index) == 1:
            return self._at(axis, offset, 0, stride, point)
        value = point[self.variables[axis]]
        low = 0
        while low < len(index) - 2 and value > index[low + 1]:
            low += 1
        x0, x1 = index[low], index[low + 1]
        y0 = self._at(axis, offset, low, stride, point)
        y1 = self._at(axis, offset, low + 1, stride, point)
        return y0 + (y1 - y0) * (value - x0) / (x1 - x0)

    def _at(self, axis, offset, position, stride, point):
        if axis == len(self.indices) - 1:
            return self.values[offset + position]
        return self._lookup(axis + 1, offset + position * stride, point)


# =============================================================================
# Arcs of a block cell
# =============================================================================
ARC_KINDS = {
    "setup_rising": ("setup", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "hold_rising": ("hold", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "rising_edge": ("clock_to_output", {"cell_rise": "rise", "cell_fall": "fall"}),
    "max_clock_tree_path": ("clock_tree_max", {"cell_rise": "rise", "cell_fall": "fall"}),
    "min_clock_tree_path": ("clock_tree_min", {"cell_rise": "rise", "cell_fall": "fall"}),
}
IGNORED_TABLES = {"rise_transition", "fall_transition"}


def pins_of(group):
    found = []
    for child in group.groups:
        if child.kind == "pin":
            found.append(child)
        elif child.kind == "bus":
            found.extend(pins_of(child))
    return found


def block_arcs(path, cell_name, clock_pin):
    """{(pin, arc, edge): Table} for every timing group of the cell."""
    library = read_liberty(path)
    time_unit = library.attribute("time_unit")
    load_unit = (library.attribute("capacitive_load_unit") or "").replace(" ", "")
    if time_unit != "1ps" or load_unit != "1,fF":
        raise CheckFailed(f"{path}: units {time_unit} and {load_unit}, not ps and fF")
    cells = [cell for cell in library.children("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise CheckFailed(f"{path}: cell {cell_name} not found")
    arcs = {}
    for pin in pins_of(cells[0]):
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type", "combinational")
            where = f"{path}: pin {pin.name} {kind}"
            if kind not in ARC_KINDS:
                raise CheckFailed(f"{where}: arc type not compared by this check")
            arc, tables = ARC_KINDS[kind]
            # The early twin of a clock-to-output arc carries sdf_cond "early".
            if arc == "clock_to_output" and timing.attribute("sdf_cond") == "early":
                arc = "clock_to_output_min"
            related = timing.attribute("related_pin")
            if arc.startswith("clock_tree"):
                if pin.name != clock_pin:
                    raise CheckFailed(f"{where}: clock tree path on a pin other than {clock_pin}")
            elif related != clock_pin:
                raise CheckFailed(f"{where}: related to {related}, not {clock_pin}")
            for table in timing.groups:
                if table.kind in IGNORED_TABLES:
                    continue
                if table.kind not in tables:
                    raise CheckFailed(f"{where}: unexpected table {table.kind}")
                key = (pin.name, arc, tables[table.kind])
                if key in arcs:
                    raise CheckFailed(f"{where}: {table.kind} given twice")
                arcs[key] = Table(library, table, f"{where} {table.kind}")
    if not arcs:
        raise CheckFailed(f"{path}: cell {cell_name} has no timing arcs")
    return arcs
