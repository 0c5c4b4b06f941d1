#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10
EXTRA_SHIFTS = 64
LEAST_COMPARED = 32
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;()]*?)\s*[;)]")
BIT = re.compile(r"^([A-Za-z_][\w$]*)(?:\[(\d+)\])?$")


class Failure(Exception):
    pass


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def module_text(text, name, path):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path} has no module {name}")
    return match.group(0)


class Netlist:
    def __init__(self, path, top):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.top = top
        self.body = module_text(self.text, top, path)
        self.ports = {}
        header_end = self.body.index(";")
        first = INSTANCE.search(self.body, header_end)
        declarations = self.body[:first.start()] if first else self.body
        for direction, high, low, names in PORT.findall(declarations):
            width = (int(high), int(low)) if high else None
            for name in re.split(r"[\s,]+", names.strip()):
                if re.fullmatch(r"[A-Za-z_][\w$]*", name):
                    self.ports[name] = (direction, width)
        if not self.ports:
            raise Failure(f"{path}: module {top} declares no ports")
        self.cells = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.body, header_end):
            cell, name = match.group(1), match.group(2)
            if cell in KEYWORDS:
                continue
            name = name[1:].rstrip() if name.startswith("\\") else name
            self.cells[name] = cell
            self.spans[name] = match.start()

    def port_bit(self, text, direction, where):
        match = BIT.match(text)
        if not match or match.group(1) not in self.ports:
            raise Failure(f"{where}: {text} is no port of {self.top}")
        name, bit = match.group(1), match.group(2)
        port_direction, width = self.ports[name]
        if port_direction != direction:
            raise Failure(f"{where}: {text} is an {port_direction}, not an {direction}")
        if width is None:
            if bit is not None:
                raise Failure(f"{where}: {name} has no bit {bit}")
            return name, None
        if bit is None:
            raise Failure(f"{where}: {name} is a bus, give the bit")
        high, low = max(width), min(width)
        if not low <= int(bit) <= high:
            raise Failure(f"{where}: {name} has no bit {bit}")
        return name, int(bit)

    def cut_scan_input(self, flop, pin):
        start = self.spans[flop]
        end = self.body.index(";", start)
        instance = self.body[start:end]
        changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", "." + pin + "(1'b0)", instance)
        if count != 1:
            raise Failure(f"{flop} has no {pin} pin to cut")
        self.body = self.body[:start] + changed + self.body[end:]
        self.text = re.sub(r"\bmodule\s+" + re.escape(self.top) + r"\b.*?\bendmodule\b",
                           lambda _: self.body, self.text, count=1, flags=re.S)


class Chain:
    def __init__(self, index, scan_in, scan_out, flops, path, where):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = flops
        self.path = path
        self.where = where


def read_chains(path):
    chains = []
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if len(words) < 4 or not words[0].isdigit():
            raise Failure(f"{where}: expected an index, a scan_in bit, a scan_out bit and at least one flop")
        index = int(words[0])
        if index in seen:
            raise Failure(f"{where}: chain {index} is given twice")
        seen.add(index)
        chains.append(Chain(index, words[1], words[2], words[3:], "", where))
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


def write_chains(path, chains):
    lines = [" ".join([str(chain.index), chain.scan_in, chain.scan_out] + chain.flops) for chain in chains]
    Path(path).write_text("\n".join(lines) + "\n")


def check_chains(chains, netlist, scan_cells, spare_prefix):
    on_chain = {}
    for chain in chains:
        for flop in chain.flops:
            if flop not in netlist.cells:
                raise Failure(f"{chain.where}: {netlist.path} holds no instance {flop}")
            if not re.search(scan_cells, netlist.cells[flop]):
                raise Failure(f"{chain.where}: {flop} is a {netlist.cells[flop]}, not a scan flop")
            if flop in on_chain:
                raise Failure(f"{chain.where}: {flop} is on chains {on_chain[flop]} and {chain.index}")
            on_chain[flop] = chain.index
    # unused spare flops have their clock tied off and stay out of the chains
    missing = [name for name, cell in netlist.cells.items()
               if re.search(scan_cells, cell) and name not in on_chain and not name.startswith(spare_prefix)]
    if missing:
        raise Failure(f"{len(missing)} scan flops of {netlist.path} are on no chain, the first is {missing[0]}")


def plant(fault, chains, netlist, scan_input_pin):
    words = fault.split(":")
    by_index = {chain.index: chain for chain in chains}
    try:
        kind, first = words[0], by_index[int(words[1])]
    except (IndexError, KeyError, ValueError):
        raise Failure(f"fault {fault}: give a kind and a chain of the chain file")
    middle = len(first.flops) // 2
    if kind == "order":
        if len(first.flops) < 3:
            raise Failure(f"fault {fault}: chain {first.index} is too short to reorder")
        first.flops[middle - 1], first.flops[middle] = first.flops[middle], first.flops[middle - 1]
        return f"flops {middle - 1} and {middle} of chain {first.index} swapped in the chain file"
    if kind == "move":
        try:
            second = by_index[int(words[2])]
        except (IndexError, KeyError, ValueError):
            raise Failure(f"fault {fault}: give the chain that takes the flop")
        flop = first.flops.pop(middle)
        second.flops.append(flop)
        return f"{flop} moved from chain {first.index} to the end of chain {second.index} in the chain file"
    if kind == "cut":
        flop = first.flops[middle]
        netlist.cut_scan_input(flop, scan_input_pin)
        return f"scan input of {flop}, flop {middle} of chain {first.index}, tied low in the netlist"
    raise Failure(f"fault {fault}: the kinds are order:C, move:C:D and cut:C")


def cell_models(model_dir, netlists, defined):
    files = sorted(str(path) for path in Path(model_dir).glob("asap7sc7p5t_*.v"))
    empty = Path(model_dir) / "empty.v"
    if not files or not empty.exists():
        raise Failure(f"{model_dir} holds no cell models")
    files.append(str(empty))
    library = "\n".join(Path(path).read_text() for path in files)
    modelled = set(re.findall(r"^\s*module\s+(\w+)", library, re.M))
    used = set()
    for netlist in netlists:
        used.update(netlist.cells.values())
    aliases = []
    for cell in sorted(used - modelled - defined):
        match = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", cell)
        if not match:
            raise Failure(f"no simulation model for {cell}")
        source = match.group(1) + "R"
        if source not in modelled:
            raise Failure(f"no simulation model for {cell} or {source}")
        text = module_text(library, source, model_dir)
        aliases.append(re.sub(r"\bmodule\s+" + source + r"\b", "module " + cell, text, count=1))
    return files, aliases


def pattern_bits(index, length):
    generator = random.Random(7919 * index + 1)
    bits = [generator.getrandbits(1) for _ in range(length)]
    bits[:4] = [0, 0, 1, 1]
    return bits


def literal(bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


BENCH = """`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int SHIFTS = @SHIFTS@;
  localparam int LEAST_COMPARED = @LEAST_COMPARED@;

  logic shift_clk = 1'b0;

  always #@HALF_PERIOD@ shift_clk = ~shift_clk;

@PORTS@

  @TOP@ dut (
@CONNECTIONS@
  );

  logic [SHIFTS-1:0] pattern [CHAINS];
  logic [SHIFTS:1]   captured [CHAINS];
  int                length [CHAINS];
  string             label [CHAINS];
  int                first_wrong [CHAINS];
  string             wrong_flop [CHAINS];

  initial begin
@PATTERNS@
  end

  task automatic drive(input int shift);
@DRIVE@
  endtask

  // flop k of a chain holds the bit shifted in k + 1 shifts ago, inverted k + 1 times
  task automatic flop(input int chain, input int place, input logic value, input string name, input int shift);
    if (shift > place && value !== (pattern[chain][shift - 1 - place] ^ !place[0]) && first_wrong[chain] == 0) begin
      first_wrong[chain] = shift;
      wrong_flop[chain] = $sformatf("flop %0d %s", place, name);
    end
  endtask

  task automatic sample(input int shift);
@SAMPLE@
  endtask

  // first shift count after which scan_out follows the pattern, each flop inverting
  function automatic int arrival(input int chain);
    for (int delay = 1; delay <= SHIFTS - LEAST_COMPARED; delay++) begin
      bit same = 1'b1;
      for (int shift = delay; shift <= SHIFTS; shift++) begin
        if (captured[chain][shift] !== (pattern[chain][shift - delay] ^ delay[0]))
          same = 1'b0;
      end
      if (same)
        return delay;
    end
    return 0;
  endfunction

  int failed = 0;
  int flops = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      first_wrong[chain] = 0;
    #1;
    drive(0);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge shift_clk);
      sample(shift);
      if (shift < SHIFTS)
        drive(shift);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = arrival(chain);
      flops += length[chain];
      if (delay == 0) begin
        $display("scan-shift: FAIL chain %s, %0d flops: the pattern never arrived at scan_out", label[chain], length[chain]);
        failed++;
      end else if (delay != length[chain]) begin
        $display("scan-shift: FAIL chain %s, %0d flops: the pattern arrived after %0d shifts", label[chain], length[chain], delay);
        failed++;
      end else begin
        $display("scan-shift: chain %s, %0d flops, arrived after %0d shifts", label[chain], length[chain], delay);
      end
      if (first_wrong[chain] != 0) begin
        $display("scan-shift: FAIL chain %s: %s holds a wrong bit after shift %0d", label[chain], wrong_flop[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "scan-shift: FAIL %0d faults in %0d chains", failed, CHAINS);
    $display("scan-shift: PASS %0d chains, %0d flops, %0d shifts", CHAINS, flops, SHIFTS);
    $finish;
  end

  initial begin
    #@TIME_OUT@;
    $fatal(1, "scan-shift: FAIL time-out");
  end

endmodule
"""


def write_bench(path, netlist, chains, clocks, holds):
    shifts = max(len(chain.flops) for chain in chains) + EXTRA_SHIFTS

    ports = []
    connections = []
    for name, (direction, width) in netlist.ports.items():
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input" and name in clocks:
            ports.append(f"  wire {vector}{name};")
            ports.append(f"  assign {name} = {{$bits({name}){{shift_clk}}}};")
        elif direction == "input":
            ports.append(f"  logic {vector}{name} = {holds.get(name, 0)};")
        else:
            ports.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")

    patterns = []
    drive = []
    sample = []
    for position, chain in enumerate(chains):
        patterns.append(f"    pattern[{position}] = {literal(pattern_bits(position, shifts))};")
        patterns.append(f"    length[{position}] = {len(chain.flops)};")
        patterns.append(f"    label[{position}] = \"{chain.index}\";")
        drive.append(f"    {chain.scan_in} = pattern[{position}][shift];")
        sample.append(f"    captured[{position}][shift] = {chain.scan_out};")
        for place, name in enumerate(chain.flops):
            reference = "dut." + chain.path + identifier(name) + ".QN"
            text = name.replace("\\", "\\\\").replace('"', '\\"')
            sample.append(f"    flop({position}, {place}, {reference}, \"{text}\", shift);")

    fields = {
        "CHAINS": str(len(chains)),
        "SHIFTS": str(shifts),
        "LEAST_COMPARED": str(LEAST_COMPARED),
        "HALF_PERIOD": f"{SHIFT_PERIOD_NS / 2:g}",
        "PORTS": "\n".join(ports),
        "TOP": netlist.top,
        "CONNECTIONS": ",\n".join(connections),
        "PATTERNS": "\n".join(patterns),
        "DRIVE": "\n".join(drive),
        "SAMPLE": "\n".join(sample),
        "TIME_OUT": str(SHIFT_PERIOD_NS * (shifts + 10)),
    }
    text = BENCH
    for field, value in fields.items():
        text = text.replace(f"@{field}@", value)
    Path(path).write_text(text)
    return shifts


def main():
    parser = argparse.ArgumentParser(
        description="Shift a pattern through every scan chain of a netlist in a four-state simulation.",
        epilog="A chain file holds one line per chain: its index, the scan_in bit, the scan_out bit and the "
               "scan flops from scan_in to scan_out, all separated by white space. Flops are named as the "
               "netlist names them, without the escape. Lines that begin with # are ignored.")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE:BASE:NETLIST:CHAINS",
                        help="a hardened partition whose chain k lies on scan_in and scan_out bit BASE + k")
    parser.add_argument("--verilog", action="append", default=[], help="more models, such as the SRAMs'")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"),
                        help="folder of the kit's cell models")
    parser.add_argument("--clock", action="append", default=[], help="clock port, pulsed at the shift rate")
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"], metavar="PORT=VALUE",
                        help="input held through the shift; the rest are 0")
    parser.add_argument("--scan-cells", default="^SDFH", help="pattern of the scan flop cells")
    parser.add_argument("--scan-input-pin", default="SI")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells, whose unused flops are on no chain")
    parser.add_argument("--fault", help="plant a fault first: order:C, move:C:D or cut:C")
    parser.add_argument("--output", required=True, help="folder for the bench and its file list")
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(args.netlist, args.top)
    chains = read_chains(args.chains)

    note = ""
    if args.fault:
        original = netlist.text
        note = plant(args.fault, chains, netlist, args.scan_input_pin)
        write_chains(output / "chains_with_fault.txt", chains)
        if netlist.text != original:
            netlist.path = output / Path(args.netlist).name
            netlist.path.write_text(netlist.text)

    check_chains(chains, netlist, args.scan_cells, args.spare_prefix)
    netlists = [netlist]
    for chain in chains:
        chain.scan_in = bit_name(*netlist.port_bit(chain.scan_in, "input", chain.where))
        chain.scan_out = bit_name(*netlist.port_bit(chain.scan_out, "output", chain.where))

    partition_netlists = {}
    for entry in args.partition:
        try:
            instance, base, path, chain_path = entry.split(":")
            base = int(base)
        except ValueError:
            raise Failure(f"--partition {entry}: give INSTANCE:BASE:NETLIST:CHAINS")
        if instance not in netlist.cells:
            raise Failure(f"{netlist.path} holds no instance {instance}")
        module = netlist.cells[instance]
        if path not in partition_netlists:
            partition_netlists[path] = Netlist(path, module)
        inner = partition_netlists[path]
        inner_chains = read_chains(chain_path)
        check_chains(inner_chains, inner, args.scan_cells, args.spare_prefix)
        for chain in inner_chains:
            name_in, bit_in = inner.port_bit(chain.scan_in, "input", chain.where)
            name_out, bit_out = inner.port_bit(chain.scan_out, "output", chain.where)
            chain.scan_in = bit_name(*netlist.port_bit(f"{name_in}[{base + (bit_in or 0)}]", "input", chain.where))
            chain.scan_out = bit_name(*netlist.port_bit(f"{name_out}[{base + (bit_out or 0)}]", "output", chain.where))
            chain.path = identifier(instance) + "."
            chain.index = f"{instance}.{chain.index}"
            chains.append(chain)
    netlists += list(partition_netlists.values())

    ports_in = [chain.scan_in for chain in chains]
    ports_out = [chain.scan_out for chain in chains]
    for ports, kind in ((ports_in, "scan_in"), (ports_out, "scan_out")):
        doubled = {port for port in ports if ports.count(port) > 1}
        if doubled:
            raise Failure(f"two chains share the {kind} bit {sorted(doubled)[0]}")

    # every bit of a scan output port must end a chain, or a chain would go unchecked
    for port in {BIT.match(chain.scan_out).group(1) for chain in chains}:
        width = netlist.ports[port][1]
        bits = range(min(width), max(width) + 1) if width else [None]
        unused = [bit_name(port, bit) for bit in bits if bit_name(port, bit) not in ports_out]
        if unused:
            raise Failure(f"no chain ends on {', '.join(unused[:4])}")

    clocks = args.clock or [name for name, (direction, _) in netlist.ports.items() if direction == "input" and name.startswith("clk")]
    if not clocks:
        raise Failure(f"{args.top} has no clock port, give --clock")
    for clock in clocks:
        if netlist.ports.get(clock, ("", None))[0] != "input":
            raise Failure(f"{clock} is no input of {args.top}")
    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if name in netlist.ports:
            holds[name] = int(value, 0)

    defined = set()
    for path in args.verilog + [str(path) for path in partition_netlists]:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    defined.add(args.top)
    models, aliases = cell_models(args.cells, netlists, defined)
    alias_file = output / "cells_vt.v"
    alias_file.write_text("`timescale 1ns/10ps\n" + "\n\n".join(aliases) + "\n")

    bench = output / "scan_shift_tb.sv"
    shifts = write_bench(bench, netlist, chains, clocks, holds)
    files = models + [str(alias_file)] + [os.path.abspath(path) for path in args.verilog]
    files += [os.path.abspath(path) for path in partition_netlists] + [os.path.abspath(netlist.path), str(bench.resolve())]
    (output / "files.f").write_text("\n".join(files) + "\n")

    if note:
        print(f"scan-shift: planted fault: {note}")
    longest = max(len(chain.flops) for chain in chains)
    print(f"scan-shift: {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops, "
          f"longest {longest}, {shifts} shifts, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"scan-shift: FAIL {error}", file=sys.stderr)
        sys.exit(1)
