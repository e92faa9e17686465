#!/usr/bin/env python3
# Mode merge of timing views

import argparse
import os
import re
import sys

GROUP_HEAD = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{\s*$")
TEMPLATE_USE = re.compile(r"^(\s*\w+\s*\()(\w+)(\)\s*\{\s*)$")
PIN_LIMITS = {"max_transition", "max_capacitance"}
PIN_PAIRINGS = {"same_signal"}


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.items = []
        self.close = None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and kind in (None, item.kind)]

    def statements(self):
        return [item for item in self.items if isinstance(item, list)]


def key(statement):
    return " ".join(" ".join(statement).split())


def statement_name(statement):
    match = re.match(r"\s*(\w+)", statement[0])
    return match.group(1) if match else key(statement)


def attribute(statement):
    match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*$", " ".join(statement))
    return (match.group(1), match.group(2)) if match else (None, None)


# Read the writer's layout: one group head or closing brace a line, statements that continue with a backslash
def parse(path):
    root = Group("file", path, "")
    stack = [root]
    pending = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if pending is not None:
            pending.append(line)
            if not line.endswith("\\"):
                stack[-1].items.append(pending)
                pending = None
            continue
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.endswith("{"):
            match = GROUP_HEAD.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unexpected group head: {stripped}")
            group = Group(match.group(1), match.group(2).strip().strip('"'), line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{number}: closing brace outside any group")
            stack.pop().close = line
        elif "{" in stripped or "}" in stripped:
            raise Failure(f"{path}:{number}: brace inside a statement: {stripped}")
        elif line.endswith("\\"):
            pending = [line]
        else:
            stack[-1].items.append([line])
    if len(stack) != 1 or pending is not None:
        raise Failure(f"{path}: ends inside a group")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups, expected one")
    cells = libraries[0].groups("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected one")
    return libraries[0], cells[0]


def body_key(group):
    parts = []
    for item in group.items:
        if isinstance(item, Group):
            parts.append((item.kind, item.name, body_key(item)))
        else:
            parts.append(key(item))
    return tuple(parts)


def same(what, first, second):
    if body_key(first) != body_key(second):
        raise Failure(f"{what} differs between the modes")


# Number the table templates of both views afresh, one name for each distinct template
def merge_templates(views):
    merged = []
    names = {}
    renames = []
    for library, _ in views:
        rename = {}
        for template in library.groups("lu_table_template"):
            content = body_key(template)
            if content not in names:
                names[content] = f"template_{len(names) + 1}"
                merged.append((names[content], template))
            rename[template.name] = names[content]
        renames.append(rename)
    return merged, renames


def timing_arcs(pin):
    return pin.groups("timing")


def check_pin_groups(pin, path):
    for group in pin.groups():
        if group.kind != "timing":
            raise Failure(f"{path}: pin {pin.name} holds a {group.kind} group, which the merge does not take")
    for arc in timing_arcs(pin):
        for statement in arc.statements():
            if attribute(statement)[0] == "when":
                raise Failure(f"{path}: pin {pin.name} already has a conditional arc")


# Take the pin's attributes from the functional view. Where the modes differ, a limit takes the
# tighter value, and a pairing of pins that switch as one is dropped, since it holds in one mode.
def merge_pin_statements(func_pin, shift_pin):
    func_statements = func_pin.statements()
    shift_statements = shift_pin.statements()
    shift_values = {statement_name(s): key(s) for s in shift_statements}
    func_names = {statement_name(s) for s in func_statements}
    extra = sorted(name for name in shift_values.keys() - func_names if name not in PIN_PAIRINGS)
    if extra:
        raise Failure(f"pin {func_pin.name} has {', '.join(extra)} in the shift view alone")
    merged = []
    changes = {"tightened": 0, "dropped": 0}
    for statement in func_statements:
        name = statement_name(statement)
        other = shift_values.get(name)
        if other == key(statement):
            merged.append(statement)
        elif name in PIN_PAIRINGS:
            changes["dropped"] += 1
        elif name in PIN_LIMITS and other is not None:
            value = float(attribute(statement)[1])
            tighter = min(value, float(attribute([other])[1]))
            if tighter != value:
                changes["tightened"] += 1
            indent = re.match(r"\s*", statement[0]).group(0)
            merged.append([f"{indent}{name} : {tighter:.5f};"])
        else:
            raise Failure(f"pin {func_pin.name}: '{key(statement)}' in the functional view, '{other}' in the shift view")
    changes["dropped"] += sum(1 for name in shift_values if name in PIN_PAIRINGS and name not in func_names)
    return merged, changes


def write_arc(output, arc, condition, rename):
    output.append(arc.line)
    placed = False
    for item in arc.items:
        if isinstance(item, Group):
            write_group(output, item, rename)
            continue
        output.extend(item)
        if attribute(item)[0] == "timing_type":
            indent = re.match(r"\s*", item[0]).group(0)
            output.append(f'{indent}when : "{condition}";')
            placed = True
    if not placed:
        raise Failure(f"an arc without timing_type: {arc.line.strip()}")
    output.append(arc.close)


def write_group(output, group, rename):
    match = TEMPLATE_USE.match(group.line)
    if match and match.group(2) in rename:
        output.append(match.group(1) + rename[match.group(2)] + match.group(3))
    else:
        output.append(group.line)
    for item in group.items:
        if isinstance(item, Group):
            write_group(output, item, rename)
        else:
            output.extend(item)
    output.append(group.close)


def index_pins(cell):
    pins = {}
    for group in cell.groups():
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for pin in group.groups("pin"):
                pins[pin.name] = pin
    return pins


def main():
    parser = argparse.ArgumentParser(description="Merge the functional and shift timing views of one corner")
    parser.add_argument("--pin", required=True, help="mode pin, high in shift")
    parser.add_argument("--target", required=True, help="make target named in the first line")
    parser.add_argument("func")
    parser.add_argument("shift")
    parser.add_argument("output")
    arguments = parser.parse_args()
    pin_name = arguments.pin

    # Read both views
    views = []
    for path in (arguments.func, arguments.shift):
        print(f"merge_modes: reading {path}")
        views.append(parse(path))
    (func_library, func_cell), (shift_library, shift_cell) = views

    # Check that the views describe one library and one cell
    if func_library.name != shift_library.name or func_cell.name != shift_cell.name:
        raise Failure(f"the views name {func_library.name}/{func_cell.name} and {shift_library.name}/{shift_cell.name}")
    if [key(s) for s in func_library.statements()] != [key(s) for s in shift_library.statements()]:
        raise Failure("the library attributes differ between the modes")
    if [key(s) for s in func_cell.statements()] != [key(s) for s in shift_cell.statements()]:
        raise Failure("the cell attributes differ between the modes")
    for kind in ("type", "pg_pin"):
        owner = {"type": (func_library, shift_library), "pg_pin": (func_cell, shift_cell)}[kind]
        func_groups = {group.name: group for group in owner[0].groups(kind)}
        shift_groups = {group.name: group for group in owner[1].groups(kind)}
        if func_groups.keys() != shift_groups.keys():
            raise Failure(f"the {kind} groups differ between the modes")
        for name, group in func_groups.items():
            same(f"{kind} {name}", group, shift_groups[name])

    # Check the pins of both views
    func_pins = index_pins(func_cell)
    shift_pins = index_pins(shift_cell)
    if func_pins.keys() != shift_pins.keys():
        missing = sorted(func_pins.keys() ^ shift_pins.keys())
        raise Failure(f"pins in one mode only: {' '.join(missing[:10])}")
    if pin_name not in func_pins:
        raise Failure(f"{func_cell.name} has no pin {pin_name}")
    for path, pins in ((arguments.func, func_pins), (arguments.shift, shift_pins)):
        for pin in pins.values():
            check_pin_groups(pin, path)
    for group in func_cell.groups():
        if group.kind not in ("pin", "bus", "pg_pin"):
            raise Failure(f"{arguments.func}: the cell holds a {group.kind} group, which the merge does not take")
    counts = [sum(len(timing_arcs(pin)) for pin in pins.values()) for pins in (func_pins, shift_pins)]
    if 0 in counts:
        raise Failure(f"a view without arcs: {counts[0]} functional, {counts[1]} shift")
    templates, (func_rename, shift_rename) = merge_templates(views)

    # Write the library: functional arcs when the mode pin is low, shift arcs when it is high
    first = (f"/* Written by '{arguments.target}' with scripts/merge_modes.py from "
             f"{os.path.basename(arguments.func)} (when !{pin_name}) and "
             f"{os.path.basename(arguments.shift)} (when {pin_name}) */")
    output = [first, func_library.line]
    changes = {"tightened": 0, "dropped": 0}
    templates_written = False
    for item in func_library.items:
        if not isinstance(item, Group):
            output.extend(item)
        elif item.kind == "lu_table_template":
            if not templates_written:
                for name, template in templates:
                    write_group(output, template, {template.name: name})
                templates_written = True
        elif item.kind == "type":
            write_group(output, item, {})
        else:
            output.append(item.line)
            output.extend(line for statement in item.statements() for line in statement)
            for group in item.groups():
                if group.kind == "pg_pin":
                    write_group(output, group, {})
                    continue
                members = group.groups("pin") if group.kind == "bus" else [group]
                if group.kind == "bus":
                    output.append(group.line)
                    output.extend(line for statement in group.statements() for line in statement)
                for pin in members:
                    shift_pin = shift_pins[pin.name]
                    statements, changed = merge_pin_statements(pin, shift_pin)
                    for kind, count in changed.items():
                        changes[kind] += count
                    output.append(pin.line)
                    output.extend(line for statement in statements for line in statement)
                    for arc in timing_arcs(pin):
                        write_arc(output, arc, f"!{pin_name}", func_rename)
                    for arc in timing_arcs(shift_pin):
                        write_arc(output, arc, pin_name, shift_rename)
                    output.append(pin.close)
                if group.kind == "bus":
                    output.append(group.close)
            output.append(item.close)
    output.append(func_library.close)

    temporary = arguments.output + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(temporary, arguments.output)
    print(f"merge_modes: {len(func_pins)} pins, {counts[0]} functional and {counts[1]} shift arcs, "
          f"{len(templates)} templates, {changes['tightened']} pin limits tightened by the shift view, "
          f"{changes['dropped']} pin pairings of one mode dropped")
    print(f"merge_modes: wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        sys.exit(f"merge_modes: {error}")
