"""Netlist reading"""

import json
import re
from pathlib import Path

COPY_MODULE = re.compile(r"^((tmr|sync)_copy($|\$)|\$paramod\\(tmr|sync)_copy\\)")
SYNC_MODULE = re.compile(r"^(sync_copy($|\$)|\$paramod\\sync_copy\\)")
COPY_INSTANCE = re.compile(r"^(?:(.*)\.)?copy([012])$")
COMBINATIONAL = {
    "LUT4": ["A", "B", "C", "D"],
    "PFUMX": ["ALUT", "BLUT", "C0"],
    "L6MUX21": ["D0", "D1", "SD"],
    "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    "TRELLIS_COMB": ["A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1", "DI0", "DI1"],
    "DCCA": ["CLKI"],
}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "TRELLIS_RAMW", "MULT18X18D", "ALU54B", "IOLOGIC",
              "SIOLOGIC", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "OFS1P3DX", "IFS1P3DX"}


class Module:
    """One module of a netlist, with drivers and loads indexed by net bit."""

    def __init__(self, name, body):
        self.name = name
        self.body = body
        self.cells = body.get("cells", {})
        self.ports = body.get("ports", {})
        self.driver = {}
        self.loads = {}
        self.names = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, port, index))
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                if info["direction"] == "input":
                    self.driver[bit] = (None, port, index)
                else:
                    self.loads.setdefault(bit, []).append((None, port, index))
        for net, info in body.get("netnames", {}).items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                hidden = info.get("hide_name", 0)
                label = net if len(info["bits"]) == 1 else f"{net}[{index}]"
                if bit not in self.names or (self.names[bit][0] and not hidden):
                    self.names[bit] = (hidden, label)

    def net_name(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, (1, f"net {bit}"))[1]


def load(path):
    """Return (all modules, top module) of a JSON netlist, with kept modules other than the copies flattened."""
    data = json.loads(Path(path).read_text())
    modules = data["modules"]
    tops = [name for name, body in modules.items() if str(body.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        tops = [name for name in modules if name == "top"] if "top" in modules else tops
    if len(tops) != 1:
        raise ValueError(f"{path}: cannot tell the top module among {sorted(modules)}")
    return modules, Module(tops[0], flatten(modules, tops[0]))


def flatten(modules, top):
    """Expand every instance of a non-blackbox module except the copies, naming its cells instance.cell."""
    body = modules[top]
    counter = [1 + max((bit for module in modules.values() for info in module.get("netnames", {}).values()
                        for bit in info["bits"] if not isinstance(bit, str)), default=0)]
    cells = {}
    netnames = {}

    def expand(name, prefix, mapping):
        def bit_of(bit):
            if isinstance(bit, str):
                return bit
            if bit not in mapping:
                mapping[bit] = counter[0]
                counter[0] += 1
            return mapping[bit]

        module = modules[name]
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            inner = modules.get(kind)
            if inner is not None and "blackbox" not in inner.get("attributes", {}) and not COPY_MODULE.match(kind) \
                    and inner.get("cells") is not None:
                below = {}
                for port, bits in cell.get("connections", {}).items():
                    for inner_bit, outer_bit in zip(inner["ports"][port]["bits"], bits):
                        if not isinstance(inner_bit, str):
                            below.setdefault(inner_bit, bit_of(outer_bit))
                expand(kind, f"{prefix}{cell_name}.", below)
                continue
            copy = dict(cell)
            copy["connections"] = {port: [bit_of(bit) for bit in bits] for port, bits in cell.get("connections", {}).items()}
            cells[f"{prefix}{cell_name}"] = copy
        for net, info in module.get("netnames", {}).items():
            netnames[f"{prefix}{net}"] = dict(info, bits=[bit_of(bit) for bit in info["bits"]])

    identity = {bit: bit for info in body.get("ports", {}).values() for bit in info["bits"] if not isinstance(bit, str)}
    expand(top, "", identity)
    return {"attributes": body.get("attributes", {}), "ports": body.get("ports", {}), "cells": cells,
            "netnames": netnames}


def copy_instances(modules, top):
    """Yield (instance name, parent path, copy index, module name) for every tmr_copy and sync_copy instance."""
    for cell_name, cell in top.cells.items():
        if COPY_MODULE.match(cell["type"]) and cell["type"] in modules:
            match = COPY_INSTANCE.match(cell_name)
            if match is None:
                yield cell_name, None, None, cell["type"]
            else:
                yield cell_name, match.group(1) or "", int(match.group(2)), cell["type"]
