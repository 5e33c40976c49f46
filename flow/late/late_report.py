#!/usr/bin/env python3
"""Late change report: instances disturbed and clock tree, base against revision."""

import argparse
import re
import statistics
import sys
from pathlib import Path

PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CORNERS = ("SS", "TT", "FF")


def read_dump(path):
    cells, pins, clock_cells, clock_nets = {}, {}, {}, {}
    with open(path) as dump:
        for line in dump:
            fields = tcl_list(line.strip())
            if not fields:
                continue
            kind = fields[0]
            if kind == "inst":
                name, master, mtype, x, y, orient, status = fields[1:8]
                cells[name] = (master, mtype, int(x), int(y), orient, status)
            elif kind == "pin":
                pins[fields[1]] = fields[2]
            elif kind == "clock_cell":
                clock_cells[fields[1]] = tuple(fields[2:])
            elif kind == "clock_net":
                clock_nets[fields[1]] = (fields[3], fields[4])
            else:
                sys.exit(f"late report: unread line in {path}: {line.strip()[:80]}")
    if not cells or not clock_nets:
        sys.exit(f"late report: {path} holds no cells or no clock tree")
    return cells, pins, clock_cells, clock_nets


def tcl_list(text):
    """Split a Tcl list whose elements are words or braced groups."""
    words, depth, word, started = [], 0, "", False
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char == " " and depth == 0:
            if started:
                words.append(word.replace("\\", ""))
            word, started = "", False
        else:
            word += char
            started = True
    if depth:
        sys.exit(f"late report: unbalanced braces in: {text[:80]}")
    if started:
        words.append(word.replace("\\", ""))
    return words


def normalized_route(text):
    """A net's pins as a sorted set, then its wiring as written.

    The order in which a DEF lists a net's pins follows the database's
    connection order, which a late ECO that holds a clock net by disconnecting
    and reconnecting its pins changes without changing the net (run
    top_late_9d). The pins are compared as a set; the wiring from + ROUTED on
    is compared as it is.
    """
    start = text.find("+ ")
    head, wiring = (text[:start], text[start:]) if start >= 0 else (text, "")
    pins = sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head))
    return "PINS " + " | ".join(pins) + " WIRING " + wiring


def def_routes(path, names):
    """Routing text of the named nets in a DEF's NETS section."""
    routes, inside, current, text = {}, False, None, []
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                text = []
            if current in names:
                text.append(stripped)
            if stripped.endswith(";") and current is not None:
                if current in names:
                    routes[current] = normalized_route(" ".join(text))
                current = None
    if not inside:
        sys.exit(f"late report: {path} has no NETS section")
    return routes


def read_arrivals(path):
    arrivals = {}
    with open(path) as times:
        for line in times:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"late report: unread line in {path}: {line.strip()[:80]}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"late report: {path} holds no clock pin")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, type=Path, help="dumps and arrivals of both revisions")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--late-def", required=True)
    parser.add_argument("--limit", required=True, type=float, help="largest share of cells disturbed")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines, failures = [], []
    base_cells, base_pins, base_clock_cells, base_clock_nets = read_dump(args.folder / "base.dump")
    late_cells, late_pins, late_clock_cells, late_clock_nets = read_dump(args.folder / "late.dump")
    lines.append(f"Late change report: {args.level}")
    lines.append("")

    # Count the disturbed cells
    own = {name: cell for name, cell in late_cells.items() if cell[1] not in PHYSICAL}
    base_own = {name: cell for name, cell in base_cells.items() if cell[1] not in PHYSICAL}
    added = sorted(set(own) - set(base_own))
    removed = sorted(set(base_own) - set(own))
    common = set(own) & set(base_own)
    resized = sorted(name for name in common if own[name][0] != base_own[name][0])
    moved = sorted(name for name in common if own[name][2:5] != base_own[name][2:5])
    disturbed = set(added) | set(resized) | set(moved)
    macros = sum(1 for cell in own.values() if cell[1] == "BLOCK")
    share = len(disturbed) / len(own)
    lines.append("Instances (fill, decap and taps left out)")
    lines.append(f"  in the revision           {len(own):8d}  ({len(own) - macros} cells, {macros} macros)")
    lines.append(f"  added                     {len(added):8d}")
    lines.append(f"  removed                   {len(removed):8d}")
    lines.append(f"  resized                   {len(resized):8d}")
    lines.append(f"  moved                     {len(moved):8d}")
    lines.append(f"  disturbed, any of these   {len(disturbed):8d}  {100 * share:.2f}% (at most {100 * args.limit:.0f}%)")
    if share > args.limit:
        failures.append(f"{len(disturbed)} cells disturbed, {100 * share:.2f}% against {100 * args.limit:.0f}%")
    registers = [name for name in added + removed
                 if REGISTER.match((own.get(name) or base_own.get(name))[0])]
    lines.append(f"  registers added or removed {len(registers):7d}")
    if registers:
        failures.append(f"registers added or removed: {' '.join(registers[:5])}")
    if removed:
        failures.append(f"cells removed: {' '.join(removed[:5])}")
    for title, names in (("added", added), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            old = base_own.get(name)
            new = own[name]
            was = f"{old[0]} at {old[2] / 1000:.3f} {old[3] / 1000:.3f}" if old else "new"
            lines.append(f"    {title:8s} {name}: {was} -> {new[0]} at {new[2] / 1000:.3f} {new[3] / 1000:.3f}")
        if len(names) > 10:
            lines.append(f"    {title:8s} and {len(names) - 10} more")
    lines.append("")

    # Compare the pins
    changed_pins = sorted(name for name in late_pins if base_pins.get(name) != late_pins[name])
    groups = {}
    for name in changed_pins:
        groups.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(name)
    lines.append(f"Pins moved: {len(changed_pins)} of {len(late_pins)}"
                 + "".join(f", {bus} {len(names)}" for bus, names in sorted(groups.items())))
    lines.append("")

    # Compare the clock tree: cells, places, nets, sinks and wires
    lines.append("Clock tree")
    tree_changes = []
    for name in sorted(set(base_clock_cells) | set(late_clock_cells)):
        old, new = base_clock_cells.get(name), late_clock_cells.get(name)
        if old != new:
            tree_changes.append(f"cell {name}: {old} -> {new}")
    for name in sorted(set(base_clock_nets) | set(late_clock_nets)):
        old, new = base_clock_nets.get(name), late_clock_nets.get(name)
        if old != new:
            tree_changes.append(f"net {name}: driver or sinks differ")
    names = set(late_clock_nets)
    base_routes = def_routes(args.base_def, names)
    late_routes = def_routes(args.late_def, names)
    rerouted = sorted(name for name in names if base_routes.get(name) != late_routes.get(name))
    unrouted = sorted(name for name in names if name not in late_routes)
    sinks = sum(len(sinks.split()) for _, sinks in late_clock_nets.values())
    lines.append(f"  cells {len(late_clock_cells)} (base {len(base_clock_cells)}), nets {len(late_clock_nets)} "
                 f"(base {len(base_clock_nets)}), sinks {sinks}")
    lines.append(f"  cells or nets changed     {len(tree_changes):8d}")
    lines.append(f"  nets with other wires     {len(rerouted):8d}")
    for change in tree_changes[:10]:
        lines.append(f"    {change}")
    for name in rerouted[:10]:
        lines.append(f"    rerouted {name}")
    if tree_changes:
        failures.append(f"{len(tree_changes)} clock cells or nets changed")
    if rerouted:
        failures.append(f"{len(rerouted)} clock nets rerouted")
    if unrouted:
        failures.append(f"{len(unrouted)} clock nets not found in {args.late_def}")
    lines.append("")

    # Compare the insertion delay and spread at each corner
    # Registers and macros (SRAMs or partitions) are summed up apart, since the
    # tree clocks the macros early on purpose.
    lines.append("Clock arrival at the sinks, rising edge, late (ps), each corner in a session of its own")
    lines.append("  corner  revision  sinks     min    mean     max  spread  largest change")
    macro_pins = {}
    for corner in CORNERS:
        base = read_arrivals(args.folder / f"base_{corner}.txt")
        late = read_arrivals(args.folder / f"late_{corner}.txt")
        if set(base) != set(late):
            failures.append(f"{corner}: the sinks differ ({len(base)} against {len(late)})")
        common_pins = set(base) & set(late)
        macros_here = {pin for pin in common_pins if own.get(pin.rsplit("/", 1)[0], ("", ""))[1] == "BLOCK"}
        registers_here = common_pins - macros_here
        change = max(abs(late[pin] - base[pin]) for pin in registers_here)
        for label, times, note in (("base", base, ""), ("late", late, f"{change:8.2f}")):
            values = [times[pin] for pin in registers_here]
            lines.append(f"  {corner:6s}  {label:8s}  {len(values):5d} {min(values):7.1f} {statistics.mean(values):7.1f} "
                         f"{max(values):7.1f} {max(values) - min(values):7.1f}  {note}")
        for pin in macros_here:
            macro_pins.setdefault(pin, []).append(f"{corner} {base[pin]:.1f} -> {late[pin]:.1f}")
    for pin in sorted(macro_pins):
        lines.append(f"  macro {pin}: {', '.join(macro_pins[pin])}")
    lines.append("")

    verdict = "PASS" if not failures else "FAIL"
    for failure in failures:
        lines.append(f"fail: {failure}")
    lines.append(f"LATE REPORT {verdict} {args.level}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
