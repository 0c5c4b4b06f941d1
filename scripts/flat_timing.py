#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import PHYSICAL, UNFIT, need, stop

SESSION = Path(__file__).with_name("flat_timing.tcl")
RESULT = re.compile(r"^FLAT (\S+) (\S+) (setup|hold) (\S+) (\S+) (\d+)$", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


# instances of the top whose module is defined in one of the netlists
def partition_copies(top, netlists):
    texts = {path: Path(path).read_text() for path in netlists}
    defined = {name: path for path, text in texts.items() for name in MODULE.findall(text)}
    if top not in defined:
        stop(f"no netlist defines {top}")
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", texts[defined[top]], re.S).group(1)
    return {name.lstrip("\\").rstrip(): cell for cell, name in INSTANCE.findall(body) if cell in defined and cell != top}


KIT_CORNERS = {"slow": "SS", "fast": "FF"}


# Port budgets count from the mean clock arrival at the top's own registers, as the top's sign-off took them. A flat
# session that read the source constraints would take the partitions' registers into that mean, so with the
# top's sign-off run at hand it reads the constraints as that run wrote them out, reference pins and all.
def constraints_of(arguments, mode, corner):
    if not arguments.effective_sdc:
        return arguments.sdc
    return str(Path(arguments.effective_sdc) / mode / KIT_CORNERS[corner] / "effective.sdc")


def session(arguments, mode, corner, spefs, clocks):
    folder = Path(arguments.reports) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       SIGNOFF_MODE=mode,
                       FLAT_CORNER=corner,
                       FLAT_REPORTS=str(folder),
                       FLAT_LIBS=" ".join(getattr(arguments, f"{corner}_libs")),
                       FLAT_NETLISTS=" ".join(arguments.netlist),
                       FLAT_TOP=arguments.top,
                       FLAT_SDC=constraints_of(arguments, mode, corner),
                       FLAT_SDC_UNITS="ns" if arguments.effective_sdc else "",
                       FLAT_SPEFS=" ".join(f"{path} {spef.format(corner=corner, kit_corner=KIT_CORNERS[corner])}" for path, spef in spefs),
                       FLAT_CLOCKS=clocks,
                       FLAT_EXTRA_SDC=" ".join(arguments.extra_constraints),
                       FLAT_TYPICAL_ONLY=" ".join(arguments.typical_only))
    start = time.monotonic()
    log = folder / "session.log"
    try:
        with open(log, "w") as handle:
            finished = subprocess.run([arguments.timer, "-no_splash", "-exit", str(SESSION)], env=environment,
                                      stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        code = finished.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return mode, corner, code, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the top's and each partition's netlist")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--effective-sdc", help="the top's sign-off timing folder, with MODE/CORNER/effective.sdc")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="INSTANCE=FILE, with . for the top, and {corner} or {kit_corner} (SS, FF) in FILE for the corner's name")
    parser.add_argument("--no-parasitics", action="store_true", help="time the netlists without parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave the clocks ideal, as before the clock tree")
    parser.add_argument("--extra-constraints", nargs="*", default=[], help="read after the constraints")
    parser.add_argument("--typical-only", nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--reports", required=True)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.slow_libs + arguments.fast_libs + [arguments.sdc] + arguments.extra_constraints:
        need(path)
    for mode in arguments.modes:
        for corner in arguments.corners:
            need(constraints_of(arguments, mode, corner))
    copies = partition_copies(arguments.top, arguments.netlist)
    spefs = [tuple(entry.split("=", 1)) for entry in arguments.spef]
    if arguments.no_parasitics:
        if spefs:
            stop("parasitics given together with --no-parasitics")
        clocks = "ideal"
    else:
        given = {path for path, _ in spefs}
        missing = sorted(({"."} | set(copies)) - given)
        if missing:
            stop(f"no parasitics given for {missing}")
        for corner in arguments.corners:
            for _, spef in spefs:
                need(spef.format(corner=corner, kit_corner=KIT_CORNERS[corner]))
        clocks = "ideal" if arguments.ideal_clocks else "propagated"

    print(f"flat timing of {arguments.top} with {', '.join(f'{name} ({cell})' for name, cell in sorted(copies.items()))}")
    if arguments.no_parasitics:
        print("note  no parasitics were read and the clocks are ideal, so wires and the clock tree are left out")
    elif clocks == "ideal":
        print("note  the clocks are ideal, so the clock tree is left out")
    if arguments.effective_sdc:
        print(f"note  the constraints are those that the top's sign-off wrote out in {arguments.effective_sdc}")
    for path in arguments.extra_constraints:
        print(f"note  constraints of {path} were read after {arguments.sdc}")

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda pair: session(arguments, *pair, spefs, clocks), runs))

    failed = 0
    print(f"{'mode':<7}{'corner':<8}{'setup WNS':>11}{'TNS':>10}{'failing':>9}{'hold WNS':>11}{'TNS':>10}{'failing':>9}{'time':>8}")
    verdicts = []
    for mode, corner, code, seconds, log in results:
        text = log.read_text()
        found = {check: (float(worst), float(total), int(count))
                 for got_mode, got_corner, check, worst, total, count in RESULT.findall(text)
                 if (got_mode, got_corner) == (mode, corner)}
        unfit = sorted({line for line in UNFIT.findall(text) if not PHYSICAL.search(line)})
        annotation = re.search(rf"^FLAT {mode} {corner} unannotated (\d+)$", text, re.M)
        if spefs and (annotation is None or int(annotation.group(1)) > 0):
            unfit.append(f"{annotation.group(1) if annotation else 'an unknown number of'} drivers of loaded nets "
                         f"without parasitics, listed in {log.parent}/unannotated.txt")
        if code != 0 or len(found) != 2 or unfit:
            failed += 1
            reason = f"exit {code}" if code != 0 else "no result" if len(found) != 2 else "; ".join(unfit[:3])
            verdicts.append(f"FAIL  {mode} {corner}: the session did not run clean ({reason}), see {log}")
            continue
        setup, hold = found["setup"], found["hold"]
        print(f"{mode:<7}{corner:<8}{setup[0]:>11.3f}{setup[1]:>10.3f}{setup[2]:>9}{hold[0]:>11.3f}{hold[1]:>10.3f}"
              f"{hold[2]:>9}{seconds:>7.0f}s")
        good = setup[0] >= 0 and hold[0] >= 0
        failed += not good
        verdicts.append(f"{'PASS' if good else 'FAIL'}  {mode} {corner}: setup {setup[0]:+.3f} ns with {setup[2]} failing "
                        f"endpoints, hold {hold[0]:+.3f} ns with {hold[2]} failing, paths in {log.parent}")
    print("\n".join(verdicts))
    print(f"flat timing: {failed} failed" if failed else "flat timing: all passed")
    return 1 if failed else 0


sys.exit(main())
