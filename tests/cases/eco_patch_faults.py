import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", default="build/zoom_top/final.v")
parser.add_argument("--def", dest="def_file", default="build/zoom_top/final.def")
parser.add_argument("--new", default="build/zoom_top_bypass/synth/zoom_top.v")
parser.add_argument("--chains", default="build/zoom_top/scan_chains.txt")
parser.add_argument("--out", required=True)
args = parser.parse_args()
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "eco_patch.py")
inputs = ["--base", args.base, "--def", args.def_file, "--new", args.new, "--chains", args.chains]


def run(folder, extra):
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run([sys.executable, script] + inputs + ["--out", folder] + extra, capture_output=True, text=True)
    with open(os.path.join(folder, "log.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


# the good patch
good = os.path.join(args.out, "good")
result = run(good, [])
if result.returncode != 0:
    print(result.stdout[-2000:] + result.stderr[-2000:])
    sys.exit("eco patch faults: the good run failed, so no fault can be judged")
with open(os.path.join(good, "eco_edits.tcl")) as handle:
    lines = handle.read().splitlines()
edits = [index for index, line in enumerate(lines) if line.startswith("eco_")]
connects = [index for index in edits if lines[index].startswith("eco_connect")]
if not connects:
    sys.exit("eco patch faults: the good patch has no edit to take away")

# faulty edit files
faults = {}
faults["dropped_connect"] = [line for index, line in enumerate(lines) if index != connects[-1]]
with open(os.path.join(good, "eco_patch.json")) as handle:
    patch_record = json.load(handle)
gates = patch_record["patch_after_mapping"]
kinds = {gate["spare"]: gate["type"] for gate in gates}

# The roots that each gate feeds. Two inputs of one root's logic can be swapped without changing its function
# (two inputs of one AND tree), so the swap takes inputs of gates that feed different roots.
feeds = {gate["output"]: set() for gate in gates}
root_nets = {root["net"]: root["point"] for root in patch_record["roots"]}
for net, point in root_nets.items():
    pending = [net]
    while pending:
        current = pending.pop()
        if current in feeds and point not in feeds[current]:
            feeds[current].add(point)
            pending += [name for gate in gates if gate["output"] == current for name in gate["inputs"]]
roots_of = {gate["spare"]: feeds[gate["output"]] for gate in gates}

# inputs of mapped gates only, since a spare buffer passes its input unchanged
gate_inputs = [index for index in connects if re.match(r"eco_connect \S+ (A|B|A1|A2|B1|B2) ", lines[index])
               and not lines[index].split()[-1].startswith("eco_") and lines[index].split()[1] in kinds]
for first in gate_inputs:
    second = next((other for other in gate_inputs if lines[other].split()[-1] != lines[first].split()[-1]
                   and roots_of[lines[first].split()[1]] and roots_of[lines[other].split()[1]]
                   and not roots_of[lines[first].split()[1]] & roots_of[lines[other].split()[1]]), None)
    if second is not None:
        swapped = list(lines)
        swapped[first] = " ".join(lines[first].split()[:-1] + [lines[second].split()[-1]])
        swapped[second] = " ".join(lines[second].split()[:-1] + [lines[first].split()[-1]])
        faults["swapped_inputs"] = swapped
        break
with open(os.path.join(good, "eco_patch.json")) as handle:
    registers = json.load(handle)["registers"]
clocks = {register["spare"]: register["clock_net"] for register in registers}
spare_domains = {register["spare"]: register["domain"] for register in registers}
domains = {register["domain"]: register["clock_net"] for register in registers}
if len(domains) > 1:
    clocked = [index for index in connects if re.match(r"eco_connect \S+ CLK ", lines[index]) and lines[index].split()[1] in clocks]
    if clocked:
        spare = lines[clocked[0]].split()[1]
        other = next(net for domain, net in domains.items() if domain != spare_domains[spare])
        wrong = list(lines)
        wrong[clocked[0]] = " ".join(lines[clocked[0]].split()[:-1] + [other])
        faults["wrong_clock"] = wrong
scan_in = [index for index in connects if re.match(r"eco_connect \S+ SI ", lines[index])]
if scan_in:
    successor = next(index for index in connects if index > scan_in[0])
    faults["chain_left_open"] = [line for index, line in enumerate(lines) if index != successor]

# each fault must fail the self-check
caught = 0
for name, faulty in faults.items():
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "eco_edits.tcl")
    with open(path, "w") as handle:
        handle.write("\n".join(faulty) + "\n")
    result = run(folder, ["--check-edits", path, "--record", os.path.join(good, "eco_patch.json")])
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if result.returncode != 0 and failures:
        caught += 1
        print(f"{name}: failed as it should: {failures[0][:300]}")
    else:
        print(f"{name}: NOT caught (exit {result.returncode})")

# a check that can't run fails
folder = os.path.join(args.out, "missing_edits")
result = run(folder, ["--check-edits", os.path.join(folder, "none.tcl"), "--record", os.path.join(good, "eco_patch.json")])
if result.returncode != 0:
    caught += 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")] or ["no message"]
    print(f"missing_edits: failed as it should: {failures[0][:300]}")
else:
    print("missing_edits: NOT caught")

total = len(faults) + 1
print(f"eco patch faults: {caught} of {total} caught")
sys.exit(0 if caught == total else 1)
