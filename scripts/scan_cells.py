#!/usr/bin/env python3
# ASAP7 cell models for the scan shift
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

VERILOG_SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^(endmodule|endprimitive)", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(?:\\\S+|\w+)\s*\(\s*(\))?", re.M)


def fail(message):
    sys.exit(f"scan_cells: FAIL, {message}")


def cells_used(netlists):
    used = {}
    for path in netlists:
        with open(path) as handle:
            for match in INSTANCE.finditer(handle.read()):
                has_pins = match.group(2) is None
                used[match.group(1)] = used.get(match.group(1), False) or has_pins
    if not used:
        fail("no ASAP7 cells found in " + " ".join(netlists))
    return used


def icarus_models(platform, flop_delay):
    folder = os.path.join(platform, "verilog", "stdcell")
    primitives = {}
    modules = {}
    for source in VERILOG_SOURCES:
        path = os.path.join(folder, source)
        if not os.path.exists(path):
            fail(f"no model file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            target = primitives if match.group(1) == "primitive" else modules
            target.setdefault(match.group(2), match.group(0))

    # Delay every flop output a little. The models have no delays, and a
    # flop clocked through more zero-delay buffers than the flop before it
    # would otherwise take the new value in the same time step.
    for name, body in list(modules.items()):
        if re.match(r"(DFF|SDF)", name):
            modules[name] = re.sub(r"\bbuf \((QN?), ", rf"buf #({flop_delay}) (\1, ", body)

    # make the LVT and SLVT twins of every RVT model
    for name, body in list(modules.items()):
        if name.endswith("_ASAP7_75t_R"):
            for suffix in ("L", "SL"):
                twin = name[:-1] + suffix
                modules.setdefault(twin, body.replace(name, twin, 1))
    return primitives, modules


def verilator_models(platform, vts, clock_gate):
    primitives = {}
    modules = {}
    with tempfile.TemporaryDirectory() as work:
        for vt in vts:
            libraries = []
            for group in LIBERTY_GROUPS:
                found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
                if len(found) != 1:
                    fail(f"{len(found)} TT Liberty files of {group} {vt}")
                libraries.append(found[0])

            # Clock gates have no function in Liberty and are left out here.
            output = os.path.join(work, f"{vt}.v")
            script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {output}"
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"Yosys could not read the {vt} Liberty files: {result.stderr.strip()[-400:]}")
            with open(output) as handle:
                for match in BLOCK.finditer(handle.read()):
                    modules.setdefault(match.group(2), match.group(0))

    with open(clock_gate) as handle:
        for match in BLOCK.finditer(handle.read()):
            modules[match.group(2)] = match.group(0)
    return primitives, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["icarus", "verilator"], required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder of the flow")
    parser.add_argument("--vt", nargs="+", default=["RVT", "LVT", "SLVT"])
    parser.add_argument("--clock-gate", default="models/cells/ICGx1_ASAP7_75t_R.v")
    parser.add_argument("--flop-delay", default="0.01", help="flop output delay in ns, Icarus only")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = cells_used(arguments.netlists)
    if arguments.simulator == "icarus":
        primitives, modules = icarus_models(arguments.platform, arguments.flop_delay)
    else:
        primitives, modules = verilator_models(arguments.platform, arguments.vt, arguments.clock_gate)

    # Every clock gate of the kit has the pins and function of ICGx1 (CLK,
    # ENA, SE, GCLK); a netlist may hold other drives and thresholds, such as
    # the LVT gates that the partition's tree and ECO choose.
    gate = "ICGx1_ASAP7_75t_R"
    for cell in used:
        if cell not in modules and gate in modules and re.fullmatch(r"ICGx[0-9a-zA-Z]*_ASAP7_75t_(R|L|SL)", cell):
            modules[cell] = modules[gate].replace(gate, cell, 1)

    # Fill, decap and tap cells have no pins and get an empty module. Any
    # other cell without a model stops the check.
    missing = [cell for cell, has_pins in sorted(used.items()) if cell not in modules and has_pins]
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    empty = [cell for cell in sorted(used) if cell not in modules]

    with open(arguments.output, "w") as handle:
        handle.write(f"// Generated by scripts/scan_cells.py for {arguments.simulator}\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            handle.write(body + "\n\n")
        for cell in sorted(used):
            if cell in modules:
                handle.write(modules[cell] + "\n\n")
            else:
                handle.write(f"module {cell}();\nendmodule\n\n")
    print(f"scan_cells: {len(used)} cells used, {len(used) - len(empty)} with {arguments.simulator} models, "
          f"{len(empty)} without pins")


if __name__ == "__main__":
    main()
