#!/usr/bin/env python3
"""Build the testbench with Verilator and run every run that design.json lists."""
import argparse
import json
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/sim")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--only", default="", help="comma-separated run names (the test= value)")
parser.add_argument("--no-build", action="store_true")
args = parser.parse_args()

root = os.path.abspath(os.path.dirname(os.path.dirname(__file__)))
design = json.load(open(os.path.join(root, args.design)))
bench = design["bench"]
out = os.path.abspath(args.out)
os.makedirs(out, exist_ok=True)

# build with the macro and clock-gate models
sources = [os.path.join(root, f) for f in design["files"] + bench["files"]]
models = [os.path.join(root, "models", name) for name in ("fakeram_256x128.v", "fakeregfile_128x64.v", "cells/ICGx1_ASAP7_75t_R.v")]
binary = os.path.join(out, "obj_dir", "qbm_sim")
if not args.no_build:
    print(f"sim: building {bench['top']} with {len(sources)} files", flush=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-I" + os.path.join(root, "rtl"), "--Mdir", os.path.join(out, "obj_dir"),
               "-o", "qbm_sim"] + models + sources
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            print("sim: build failed, see build.log", flush=True)
            sys.exit(1)

# run each entry
period = design["clocks"][0]["period_ns"]
wanted = [name for name in args.only.split(",") if name]
passed = 0
failed = 0
for plusargs in bench["plusargs"]:
    name = plusargs.split()[0].split("=", 1)[-1]
    if wanted and name not in wanted:
        continue
    start = time.time()
    result = subprocess.run([binary] + plusargs.split() + [f"+period_ns={period}"], cwd=root,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    lines = result.stdout.strip().splitlines()
    with open(os.path.join(out, f"{name}.log"), "w") as log:
        log.write(result.stdout)
    last = next((line for line in reversed(lines) if line.startswith("BENCH")), "no BENCH line")
    ok = result.returncode == 0 and last == "BENCH PASS" and "BENCH FAIL" not in result.stdout
    figures = [line for line in lines if line.startswith("FIGURE")]
    print(f"sim: {name:14s} {'PASS' if ok else 'FAIL'} {time.time() - start:5.1f} s  {' '.join(figures)}", flush=True)
    passed += ok
    failed += not ok
print(f"sim: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
