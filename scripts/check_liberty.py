#!/usr/bin/env python3
"""Hold a level's Liberty view to its flat timing at one corner."""

import argparse
import bisect
import csv
import os
import re
import subprocess
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_groups(text):
    """Liberty text as nested groups: (name, args, attributes, children)."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while position < len(tokens) and tokens[position] not in (";", "}") and not (
                    position + 1 < len(tokens) and tokens[position + 1] in (":", "(") and value):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1][2][name] = " ".join(value)
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(name, []).append(args)
            continue
        raise ValueError("unexpected Liberty token %r" % token)
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table_value(group, load):
    values = numbers(group[2]["values"][0])
    if len(values) == 1:
        return values[0]
    axis = numbers(group[2]["index_1"][0])
    if len(axis) != len(values):
        raise ValueError("table %s is not one-dimensional" % group[0])
    index = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (load - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def liberty_arcs(path):
    """{(port, arc, clock): ns}, the worst of rise and fall."""
    root = parse_groups(open(path).read())
    templates = {group[1][0]: group for library in root[3] for group in library[3]
                 if group[0] == "lu_table_template"}
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, not one" % (path, len(cells)))
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    arcs = {}
    for pin in pins:
        name = pin[1][0]
        load = float(pin[2].get("capacitance", "0"))
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            if kind.startswith("setup_"):
                arc, tables = "setup", ("rise_constraint", "fall_constraint")
            elif kind.startswith("hold_"):
                arc, tables = "hold", ("rise_constraint", "fall_constraint")
            elif kind in ("rising_edge", "falling_edge"):
                arc, tables = "clock_to_output", ("cell_rise", "cell_fall")
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # One arc for each edge, keyed by the clock pin itself and
                # read at an ideal edge, as the view's constraints give it.
                # A table over the pin's transition takes its axis from its
                # template.
                for group in timing[3]:
                    if group[0] in ("cell_rise", "cell_fall"):
                        key = (name, "%s_%s" % (kind, group[0][5:]), name)
                        if key in arcs:
                            raise ValueError("%s has two %s tables" % (name, key[1]))
                        template = group[1][0] if group[1] else "scalar"
                        if "index_1" not in group[2] and template != "scalar":
                            if template not in templates:
                                raise ValueError("%s %s: no template %s" % (name, key[1], template))
                            if templates[template][2].get("variable_1") != "input_net_transition":
                                raise ValueError("%s %s: template %s is not over the input transition"
                                                 % (name, key[1], template))
                            group[2]["index_1"] = templates[template][2]["index_1"]
                        arcs[key] = table_value(group, 0.0)
                continue
            else:
                continue
            values = [table_value(group, load) for group in timing[3] if group[0] in tables]
            if not values:
                raise ValueError("%s %s arc without tables" % (name, arc))
            key = (name, arc, timing[2]["related_pin"])
            arcs[key] = max(arcs.get(key, -1e9), max(values))
    return arcs


def flat_arcs(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    return {(row["port"], row["arc"], row["clock"]): float(row["ns"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("corner")
    parser.add_argument("--liberty", required=True, help="the view under check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True, help="cell and macro Liberty files of the corner")
    parser.add_argument("--out", required=True, help="folder for the flat timing and the report")
    parser.add_argument("--tile", help="tile cell that the level holds, timed flat for the clock-tree arcs")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef")
    parser.add_argument("--tile-liberty", help="the tile's view among --libs, left out of the flat session")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    stem = os.path.join(options.out, "%s_%s" % (options.design, options.corner))
    tile_options = (options.tile, options.tile_netlist, options.tile_spef, options.tile_liberty)
    if any(tile_options) and not all(tile_options):
        sys.exit("check_liberty: FAIL, --tile, --tile-netlist, --tile-spef and --tile-liberty go together")
    sessions = [("arcs", options.libs, options.netlist, "")]
    if options.tile:
        flat_libs = " ".join(lib for lib in options.libs.split() if lib != options.tile_liberty)
        if flat_libs == " ".join(options.libs.split()):
            sys.exit("check_liberty: FAIL, the tile's view %s is not among the libraries" % options.tile_liberty)
        sessions.append(("clock_tree", flat_libs, options.tile_netlist + " " + options.netlist, options.tile_spef))
    else:
        sessions.append(("clock_tree", options.libs, options.netlist, ""))
    flat = {}
    for part, libs, netlists, tile_spef in sessions:
        flat_csv = "%s_%s.csv" % (stem, part)
        if os.path.exists(flat_csv):
            os.remove(flat_csv)
        environment = dict(os.environ, DESIGN=options.design, CHECK_LIBS=libs, CHECK_PART=part,
                           CHECK_NETLIST=netlists, CHECK_SPEF=options.spef, CHECK_TILE=options.tile or "",
                           CHECK_TILE_SPEF=tile_spef, CHECK_SDC=options.sdc, CHECK_CSV=flat_csv)
        command = ["sta", "-no_init", "-no_splash", "-threads", options.threads, "-exit", "flow/handoff_flat.tcl"]
        log_name = "%s_%s.log" % (stem, part)
        with open(log_name, "w") as log:
            try:
                result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=options.timeout)
            except subprocess.TimeoutExpired:
                sys.exit("check_liberty: FAIL, flat timing (%s) timed out after %d s" % (part, options.timeout))
        if result.returncode != 0 or not os.path.exists(flat_csv):
            sys.exit("check_liberty: FAIL, flat timing (%s) ended with status %d (%s)"
                     % (part, result.returncode, log_name))
        rows = flat_arcs(flat_csv)
        if not rows:
            sys.exit("check_liberty: FAIL, flat timing (%s) wrote no arcs" % part)
        flat.update(rows)

    model = liberty_arcs(options.liberty)
    if not flat or not model:
        sys.exit("check_liberty: FAIL, no arcs (flat %d, Liberty %d)" % (len(flat), len(model)))

    failures = []
    worst = {}
    largest = {}
    for key in sorted(set(flat) | set(model)):
        port, arc, clock = key
        if key not in flat or key not in model:
            failures.append("%s %s %s: only in the %s" % (port, arc, clock, "Liberty" if key in model else "flat timing"))
            continue
        difference = model[key] - flat[key]
        # Within 1% (the sign-off command's tolerance for rebuilt Liberty
        # views) or 5 ps, whichever is larger. The floor covers constraints
        # near zero and output tables read between their points.
        allowed = max(0.01 * abs(flat[key]), 0.005)
        if abs(difference) > allowed:
            failures.append("%s %s %s: Liberty %.4f, flat %.4f ns (off by %.4f, allowed %.4f)"
                            % (port, arc, clock, model[key], flat[key], difference, allowed))
        group = (arc, clock)
        if group not in worst or flat[key] > worst[group][1]:
            worst[group] = (port, flat[key], model[key])
        if group not in largest or abs(difference) > abs(largest[group][1]):
            largest[group] = (port, difference)

    lines = ["check_liberty %s %s: %s against flat timing" % (options.design, options.corner, options.liberty),
             "%-16s %-6s %-18s %10s %10s %12s" % ("arc", "clock", "worst port", "flat ns", "Liberty ns", "largest off")]
    for group in sorted(worst):
        port, flat_value, model_value = worst[group]
        lines.append("%-16s %-6s %-18s %10.4f %10.4f %12.4f" % (group[0], group[1], port, flat_value, model_value,
                                                                 largest[group][1]))
    only_flat = sum(1 for failure in failures if failure.endswith("only in the flat timing"))
    only_model = sum(1 for failure in failures if failure.endswith("only in the Liberty"))
    lines.append("%d arcs compared, %d off (%d only in the flat timing, %d only in the Liberty, %d apart)"
                 % (len(set(flat) | set(model)), len(failures), only_flat, only_model,
                    len(failures) - only_flat - only_model))
    verdict = "check_liberty %s %s: %s" % (options.design, options.corner, "FAIL" if failures else "PASS")
    # The report lists every failure, the console the first 20
    shown = failures[:20]
    if len(failures) > 20:
        shown.append("and %d more in %s_check.txt" % (len(failures) - 20, stem))
    with open(stem + "_check.txt", "w") as report:
        report.write("\n".join(lines + failures + [verdict]) + "\n")
    print("\n".join(lines + shown + [verdict]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
