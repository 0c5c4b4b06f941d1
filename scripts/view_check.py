#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import PHYSICAL, UNFIT, need, stop

SESSION = Path(__file__).with_name("view_check.tcl")
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)\s*\((.*?)\);(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);", re.M)


# A netlist that holds the top's view as its one instance, with every port of the top brought out under its own name.
def wrapper(netlist, top, path):
    text = Path(netlist).read_text()
    found = [match for match in MODULE.finditer(text) if match.group(1) == top]
    if not found:
        stop(f"{netlist} does not define {top}")
    declarations = DECLARATION.findall(found[0].group(3))
    if not declarations:
        stop(f"no port declarations found for {top} in {netlist}")
    lines, connections = [], []
    for direction, width, names in declarations:
        for name in (part.strip() for part in names.split(",")):
            lines.append(f"  {direction} {width or ''}{name};")
            connections.append(f"    .{name}({name})")
    ports = ", ".join(f"{line.split()[-1].rstrip(';')}" for line in lines)
    Path(path).write_text(f"module view_context ({ports});\n" + "\n".join(lines) + f"\n  {top} u_view (\n"
                          + ",\n".join(connections) + "\n  );\nendmodule\n")


# The top's ports alone, each against its clock edge at the port: a port's delays become 0 and lose their reference
# register, and every constraint that names a pin or a cell inside is left out, since the view has none.
def port_constraints(effective, path):
    commands, current = [], ""
    for line in Path(effective).read_text().splitlines():
        current += line.rstrip("\\") + (" " if line.endswith("\\") else "")
        if not line.endswith("\\"):
            commands.append(current.strip())
            current = ""
    kept = []
    for command in commands:
        if not command or command.startswith(("#", "current_design")):
            continue
        if command.startswith(("set_input_delay", "set_output_delay")):
            command = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", command)
            command = re.sub(r"^(set_\w+_delay) [-\d.e]+ ", r"\1 0.0 ", command)
        if "get_pins" in command or "get_cells" in command:
            continue
        kept.append(command)
    if not any(command.startswith("create_clock") for command in kept):
        stop(f"no clock in {effective}")
    Path(path).write_text("\n".join(kept) + "\n")
    # inputs that the block bounds inside by a maximum delay alone are asynchronous to the SoC, and no view arc stands
    # for them
    return {name for command in kept if command.startswith("set_max_delay")
            for name in re.findall(r"-from \[get_ports \{([^}]*)\}\]", command)}


def run_session(arguments, name, folder, environment):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "session.log"
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run([arguments.timer, "-no_splash", "-exit", str(SESSION)],
                                  env=dict(os.environ, VIEW_REPORTS=str(folder), **environment),
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = log.read_text()
    unfit = sorted({line for line in UNFIT.findall(text) if not PHYSICAL.search(line)})
    table = folder / "slacks.tsv"
    if code != 0 or "VIEW session done" not in text or unfit or not table.is_file():
        reason = f"exit {code}" if code != 0 else "; ".join(unfit[:3]) if unfit else "no result"
        return name, None, f"the session did not run clean ({reason}), see {log}", time.monotonic() - start
    slacks = {}
    for line in table.read_text().splitlines():
        port, direction, late, early = line.split("\t")
        slacks[port] = (direction, late, early)
    if not slacks:
        return name, None, f"no port measured, see {log}", time.monotonic() - start
    return name, slacks, "", time.monotonic() - start


def group_of(port):
    copy, _, pin = port.rpartition("/")
    return copy, re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE, the top's and each partition's")
    parser.add_argument("--copy", action="append", required=True, help="INSTANCE=LEVEL, each partition copy of the top")
    parser.add_argument("--view", action="append", required=True,
                        help="LEVEL=FILE of the level's Liberty view, with {corner} for slow or fast")
    parser.add_argument("--spef", action="append", required=True,
                        help="LEVEL=FILE of the level's sign-off parasitics, with {kit_corner} for SS or FF")
    parser.add_argument("--effective-sdc", required=True, help="the top's sign-off timing folder, with MODE/CORNER/effective.sdc")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--typical-only", nargs="*", default=[], help="macros inside partitions with a typical view alone")
    parser.add_argument("--clock-ports", nargs="+", default=["clk_core", "clk_fabric"])
    parser.add_argument("--optimism", type=float, required=True, help="ps a view may give above flat timing, in every mode")
    parser.add_argument("--pessimism", type=float, required=True, help="ps a view may give below flat timing, in its own mode")
    parser.add_argument("--view-mode", default="func", help="the mode that the views are written in")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--reports", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    netlists = dict(entry.split("=", 1) for entry in arguments.netlist)
    copies = dict(entry.split("=", 1) for entry in arguments.copy)
    views = dict(entry.split("=", 1) for entry in arguments.view)
    spefs = dict(entry.split("=", 1) for entry in arguments.spef)
    levels = [arguments.top] + sorted(set(copies.values()))
    for level in levels:
        for table, what in ((netlists, "netlist"), (views, "view"), (spefs, "parasitics")):
            if level not in table:
                stop(f"no {what} given for {level}")
        need(netlists[level])
        for corner in arguments.corners:
            need(views[level].format(corner=corner))
            need(spefs[level].format(kit_corner=KIT_CORNERS[corner]))
    for path in arguments.slow_libs + arguments.fast_libs:
        need(path)
    reports = Path(arguments.reports)
    reports.mkdir(parents=True, exist_ok=True)
    wrapper(netlists[arguments.top], arguments.top, reports / "view_context.v")

    sessions = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            effective = str(need(Path(arguments.effective_sdc) / mode / KIT_CORNERS[corner] / "effective.sdc"))
            ports_only = reports / f"{mode}_{corner}_ports.sdc"
            asynchronous = port_constraints(effective, ports_only)
            libs = getattr(arguments, f"{corner}_libs")
            partition_views = [views[level].format(corner=corner) for level in sorted(set(copies.values()))]
            flat_spefs = [".", spefs[arguments.top]] + [item for copy, level in sorted(copies.items()) for item in (copy, spefs[level])]
            flat_spefs = [entry.format(kit_corner=KIT_CORNERS[corner]) for entry in flat_spefs]
            flat = dict(VIEW_LIBS=" ".join(libs), VIEW_NETLISTS=" ".join(netlists[level] for level in levels),
                        VIEW_TOP=arguments.top, VIEW_SPEFS=" ".join(flat_spefs), VIEW_TYPICAL_ONLY=" ".join(arguments.typical_only),
                        VIEW_CLOCK_PORTS=" ".join(arguments.clock_ports))
            common = dict(SIGNOFF_MODE=mode, VIEW_CLOCK_PORTS=" ".join(arguments.clock_ports), VIEW_TYPICAL_ONLY="")
            # partitions inside the top: the top's netlist over the partitions' views, against the same top flat
            sessions.append((mode, corner, "partitions", "view", dict(common,
                VIEW_LIBS=" ".join(libs + partition_views), VIEW_NETLISTS=netlists[arguments.top], VIEW_TOP=arguments.top,
                VIEW_SDC=effective, VIEW_SPEFS=f". {spefs[arguments.top].format(kit_corner=KIT_CORNERS[corner])}",
                VIEW_COPIES=" ".join(sorted(copies)))))
            sessions.append((mode, corner, "partitions", "flat", dict(flat, SIGNOFF_MODE=mode, VIEW_SDC=effective,
                                                                       VIEW_COPIES=" ".join(sorted(copies)))))
            # the top's ports: its view alone in a netlist of its own, against the top flat, both at the port's clock edge
            sessions.append((mode, corner, "top", "view", dict(common,
                VIEW_LIBS=" ".join(libs + [views[arguments.top].format(corner=corner)]), VIEW_NETLISTS=str(reports / "view_context.v"),
                VIEW_TOP="view_context", VIEW_SDC=str(ports_only), VIEW_SPEFS="", VIEW_COPIES=".")))
            sessions.append((mode, corner, "top", "flat", dict(flat, SIGNOFF_MODE=mode, VIEW_SDC=str(ports_only), VIEW_COPIES=".")))

    print(f"views against flat timing of {arguments.top} with {', '.join(f'{copy} ({level})' for copy, level in sorted(copies.items()))}, "
          f"at most {arguments.optimism:g} ps optimistic in every mode and {arguments.pessimism:g} ps pessimistic in "
          f"{arguments.view_mode}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: (entry[:4],) + run_session(arguments, "_".join(entry[:4]),
                                                                          reports / "_".join(entry[:4]), entry[4]), sessions))
    found = {key: (slacks, problem) for key, name, slacks, problem, seconds in results}

    failed = 0
    verdicts = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            for scope in ("partitions", "top"):
                view, view_problem = found[(mode, corner, scope, "view")]
                flat, flat_problem = found[(mode, corner, scope, "flat")]
                if view is None or flat is None:
                    failed += 1
                    verdicts.append(f"FAIL  {mode} {corner} {scope}: {view_problem or flat_problem}")
                    continue
                if set(view) != set(flat):
                    failed += 1
                    verdicts.append(f"FAIL  {mode} {corner} {scope}: the sessions measured different ports, "
                                    f"{sorted(set(view) ^ set(flat))[:4]}")
                    continue
                worst = defaultdict(lambda: {"setup": None, "hold": None})
                misses = []
                view_only = 0
                for port in sorted(view):
                    if port in asynchronous:
                        continue
                    direction, *view_slacks = view[port]
                    _, *flat_slacks = flat[port]
                    copy, group = group_of(port)
                    level = copies.get(copy, arguments.top)
                    for check, view_slack, flat_slack in zip(("setup", "hold"), view_slacks, flat_slacks):
                        # A view is written in the functional mode, so in shift it still times the functional ports
                        # that the scan enable leaves untimed flat. That is pessimism alone and is counted apart; a
                        # port that flat timing times and the view does not is a miss.
                        if "INF" in (view_slack, flat_slack):
                            if flat_slack == "INF" and view_slack != "INF":
                                view_only += 1
                            elif view_slack == "INF" and flat_slack != "INF":
                                misses.append(f"{port} {check}: flat {flat_slack}, untimed in the view")
                            continue
                        difference = 1000 * (float(view_slack) - float(flat_slack))
                        entry = worst[(level, group, direction)]
                        if entry[check] is None or abs(difference) > abs(entry[check][0]):
                            entry[check] = (difference, port)
                bad = 0
                for (level, group, direction), entry in sorted(worst.items()):
                    cells = []
                    for check in ("setup", "hold"):
                        if entry[check] is None:
                            cells.append(("-", ""))
                            continue
                        difference, port = entry[check]
                        # the views are written in one mode, so elsewhere only their optimism is judged
                        over = difference > arguments.optimism or (mode == arguments.view_mode and -difference > arguments.pessimism)
                        bad += over
                        cells.append((f"{difference:+.1f}{' !' if over else ''}", port))
                    rows.append((mode, corner, level, group, direction, cells))
                good = bad == 0 and not misses
                failed += not good
                verdicts.append(f"{'PASS' if good else 'FAIL'}  {mode} {corner} {scope}: {len(view)} ports, "
                                f"{bad} groups beyond the tolerance, {len(misses)} checks timed flat alone, "
                                f"{view_only} timed by the view alone"
                                + (f" ({'; '.join(misses[:3])})" if misses else ""))

    if asynchronous:
        print(f"note  not compared, as asynchronous inputs that the block bounds inside by a maximum delay: {', '.join(sorted(asynchronous))}")
    print("view slack minus flat slack, worst port of each group, ps (positive: the view is optimistic)")
    print(f"{'mode':<7}{'corner':<7}{'level':<11}{'group':<15}{'dir':<8}{'setup':>9}  {'hold':>9}  worst ports")
    for mode, corner, level, group, direction, cells in rows:
        print(f"{mode:<7}{corner:<7}{level:<11}{group:<15}{direction:<8}{cells[0][0]:>9}  {cells[1][0]:>9}  "
              f"{cells[0][1]} {cells[1][1]}".rstrip())
    print("\n".join(verdicts))
    print(f"view check: {failed} failed" if failed else "view check: all passed")
    return 1 if failed else 0


sys.exit(main())
