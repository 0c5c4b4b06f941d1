import os
import re

from .common import EcoError, open_text

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", f"{FLOW_HOME}/platforms/asap7")
LIB_DIR = f"{PLATFORM_DIR}/lib/NLDM"
LIBRARY_GROUPS = ["SEQ_{vt}VT_SS_nldm_220123.lib", "INVBUF_{vt}VT_SS_nldm_220122.lib.gz", "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
                  "AO_{vt}VT_SS_nldm_211120.lib.gz", "OA_{vt}VT_SS_nldm_211120.lib.gz"]
FLAVOURS = ("R", "L", "SL")
MACRO_LIBRARIES = [f"{LIB_DIR}/fakeram7_2048x39.lib", "build/lut_tile/lut_tile_slow.lib", "build/classifier/classifier_slow.lib"]

LIBERTY_ITEM = re.compile(
    r'(?<![\w.])(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|(?<![\w.])(direction|function|next_state|clocked_on|bus_type|bit_from|bit_to|clock_gating_integrated_cell'
    r'|state_function|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|clock|is_macro_cell)\s*:\s*"?([^";\n]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flop = None
        self.latch = False
        self.gate = False
        self.macro = False
        self.statetable = False

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]


def read_liberty(paths, cells, macro=False):
    for path in paths:
        text = open_text(path)
        types = {}
        cell = current = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = Cell(name)
                    cell.macro = macro
                    cells[name] = cell
                    current = cell.__dict__
                elif kind in ("pin", "bus") and cell is not None:
                    current = {"kind": kind}
                    cell.pins[name] = current
                elif kind in ("ff", "latch") and cell is not None:
                    current = {"vars": [part.strip() for part in name.split(",")]}
                    if kind == "ff":
                        cell.flop = current
                    else:
                        cell.latch = True
                elif kind == "statetable" and cell is not None:
                    cell.statetable = True
                    current = None
                elif kind == "type":
                    current = {}
                    types[name] = current
            elif current is not None:
                key, value = match.group(3), match.group(4).strip()
                if key == "clock_gating_integrated_cell" and cell is not None:
                    cell.gate = True
                elif key == "is_macro_cell" and cell is not None:
                    cell.macro = True
                else:
                    current[key] = value
        for cell_name, cell in cells.items():
            for pin in cell.pins.values():
                if pin.get("kind") == "bus" and "bus_type" in pin and "range" not in pin:
                    bus_type = types.get(pin["bus_type"]) or types.get(pin["bus_type"].strip('"'))
                    if bus_type is None:
                        raise EcoError(f"{path}: bus type {pin['bus_type']} of {cell_name} is not defined")
                    pin["range"] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
    return cells


FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("!", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("c", int(token))
        else:
            node = ("v", token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"can't read function {text!r}")
    return tree


def function_code(tree, lookup):
    kind = tree[0]
    if kind == "v":
        return lookup(tree[1])
    if kind == "c":
        return "M" if tree[1] else "0"
    if kind == "!":
        return f"(M ^ {function_code(tree[1], lookup)})"
    operator = {"&": " & ", "|": " | ", "^": " ^ "}[kind]
    return "(" + operator.join(function_code(term, lookup) for term in tree[1]) + ")"


def function_value(tree, values):
    kind = tree[0]
    if kind == "v":
        return values[tree[1]]
    if kind == "c":
        return tree[1]
    if kind == "!":
        return 1 - function_value(tree[1], values)
    results = [function_value(term, values) for term in tree[1]]
    if kind == "&":
        return int(all(results))
    if kind == "|":
        return int(any(results))
    return sum(results) % 2


def default_libraries(cell_names):
    flavours = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            flavours.add(match.group(1))
    paths = []
    for flavour in sorted(flavours):
        if flavour not in FLAVOURS:
            raise EcoError(f"unknown cell flavour {flavour}")
        paths += [f"{LIB_DIR}/asap7sc7p5t_{group.format(vt=flavour)}" for group in LIBRARY_GROUPS]
    return paths


# cell functions

EVALUATORS = {}
REPEATERS = {}


def repeater_pins(cell):
    """input, output and inversion of a one-input cell that passes its input, or None"""
    if cell.name not in REPEATERS:
        inputs, outputs = cell.inputs(), cell.outputs()
        result = None
        if len(inputs) == 1 and len(outputs) == 1 and "function" in cell.pins[outputs[0]]:
            tree = parse_function(cell.pins[outputs[0]]["function"])
            if tree == ("v", inputs[0]):
                result = (inputs[0], outputs[0], 0)
            elif tree == ("!", ("v", inputs[0])):
                result = (inputs[0], outputs[0], 1)
        REPEATERS[cell.name] = result
    return REPEATERS[cell.name]


def cell_evaluator(cell, pin):
    key = (cell.name, pin)
    if key not in EVALUATORS:
        inputs = cell.inputs()
        code = function_code(parse_function(cell.pins[pin]["function"]), lambda name: f"i[{inputs.index(name)}]")
        EVALUATORS[key] = eval(f"lambda i, M: {code}")
    return EVALUATORS[key]


def output_polarity(cell, pin, flop_polarity):
    """1 if a flop's output pin carries the stored data value, 0 if its complement"""
    state, complement = cell.flop["vars"][:2]
    first = 1 if flop_polarity else 0
    return function_value(parse_function(cell.pins[pin]["function"]), {state: first, complement: 1 - first})
