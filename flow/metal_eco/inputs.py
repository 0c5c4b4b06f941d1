import os
from dataclasses import dataclass

from .common import EcoError, step
from .design import Design
from .liberty import MACRO_LIBRARIES, default_libraries, read_liberty
from .netlist import bind_pins, read_def, read_netlist
from .simulation import compile_design


@dataclass
class Inputs:
    cells: dict
    base: Design
    new: Design
    places: dict
    port_places: dict


def load(options, record):
    for path in [options.base, options.new] + ([options.def_file] if options.def_file else []):
        if not os.path.exists(path):
            raise EcoError(f"missing input {path}")
    step(f"reading {options.base} and {options.new}")
    base_netlist = read_netlist(options.base, options.top)
    new_netlist = read_netlist(options.new, options.top)
    names = {instance.cell for netlist in (base_netlist, new_netlist) for instance in netlist.instances.values()}
    libraries = options.liberty or default_libraries(names)
    macro_libraries = options.macro_liberty if options.macro_liberty is not None else MACRO_LIBRARIES
    for path in libraries + macro_libraries:
        if not os.path.exists(path):
            raise EcoError(f"missing Liberty file {path}")
    step(f"reading {len(libraries)} cell libraries and {len(macro_libraries)} macro views")
    cells = {}
    read_liberty(libraries, cells)
    read_liberty(macro_libraries, cells, macro=True)
    record["inputs"] = {"base": options.base, "new": options.new, "def": options.def_file,
                        "liberty": libraries, "macro_liberty": macro_libraries}

    bind_pins(base_netlist, cells)
    bind_pins(new_netlist, cells)
    base = Design(base_netlist, cells, options, "base")
    new = Design(new_netlist, cells, options, "new")
    compile_design(base)
    compile_design(new)
    for design in (base, new):
        if design.undriven:
            step(f"{design.role}: {len(design.undriven)} undriven inputs read as 0, for example {design.undriven[0]}")
    places, port_places = read_def(options.def_file) if options.def_file else ({}, {})
    step(f"base {len(base.logic)} logic cells, {len(base.registers)} registers; "
         f"new {len(new.logic)} logic cells, {len(new.registers)} registers")
    return Inputs(cells, base, new, places, port_places)
