#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": "slow", "FF": "fast"}
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
SESSION_SECONDS = 3600


def fail(text):
    print(f"flat: FAIL {text}")
    print("FLAT TIMING FAIL")
    sys.exit(1)


# Parse the command line
parser = argparse.ArgumentParser(description="Flat timing of a level and the levels below it")
parser.add_argument("--top", default="dunlin_fec")
parser.add_argument("--revision", default="base", choices=["base", "late"],
                    help="revision of every level: base, or late (the sign-off runs LEVEL_late)")
parser.add_argument("--config", help="sign-off configuration (default signoff/TOP.toml, or TOP_late.toml)")
parser.add_argument("--signoff", default=os.environ.get("SIGNOFF_DIR", "build/signoff"),
                    help="folder that holds each level's sign-off run")
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
parser.add_argument("--modes", nargs="+", help="modes to time (default every mode of the configuration)")
parser.add_argument("--out", default="build/flat")
args = parser.parse_args()
os.chdir(ROOT)
signoff = Path(args.signoff)
suffix = "" if args.revision == "base" else f"_{args.revision}"
out = Path(args.out) / f"{args.top}{suffix}"
out.mkdir(parents=True, exist_ok=True)


# Sign-off run of a level in the chosen revision
def run_of(level):
    return signoff / f"{level}{suffix}"


# Read the modes and the hardened blocks from the configuration
config_file = Path(args.config or f"signoff/{args.top}{suffix}.toml")
if not config_file.exists():
    fail(f"{config_file} does not exist")
config = tomllib.loads(config_file.read_text())
modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
if args.modes:
    unknown = set(args.modes) - set(modes)
    if unknown:
        fail(f"{config_file} has no mode {' '.join(sorted(unknown))}")
    modes = {name: modes[name] for name in args.modes}
if not modes:
    fail(f"{config_file} lists no mode")
blocks = [macro["name"] for macro in config.get("macro", []) if "lef" in macro]
print(f"flat: {args.top} ({args.revision} revision, {config_file}) with blocks {' '.join(blocks) or 'none'}, "
      f"modes {' '.join(modes)}, corners {' '.join(args.corners)}, runs "
      + " ".join(str(run_of(level)) for level in [args.top] + blocks))

# Check that every level's sign-off outputs are there
missing = []
for level in [args.top] + blocks:
    run = run_of(level)
    for name in ["layout/final.v", "report.json"] + [f"parasitics/{corner}.spef" for corner in args.corners]:
        if not (run / name).exists():
            missing.append(str(run / name))
for sdcs in modes.values():
    missing += [sdc for sdc in sdcs if not Path(sdc).exists()]
if missing:
    for name in missing:
        print(f"flat: missing {name}")
    fail(f"{len(missing)} files are missing; run the sign-off of every level first")

# Find the copies of each block in the top's netlist
top_netlist = (run_of(args.top) / "layout/final.v").read_text()
instances = {}
for block in blocks:
    for name in re.findall(rf"^\s*{block}\s+\\?(\S+)\s*\(", top_netlist, re.M):
        instances[name] = block
for block in blocks:
    if block not in instances.values():
        fail(f"no instance of {block} in {run_of(args.top) / 'layout/final.v'}")
print("flat: instances " + ", ".join(f"{name} ({block})" for name, block in sorted(instances.items())))

# Own figures of every level
reports = {}
for level in [args.top] + blocks:
    report = json.loads((run_of(level) / "report.json").read_text())
    if report.get("top") != level:
        fail(f"{run_of(level) / 'report.json'} is a run of {report.get('top')}, not {level}")
    if report.get("name") != f"{level}{suffix}":
        fail(f"{run_of(level) / 'report.json'} is a run of configuration {report.get('name')}, "
             f"not {level}{suffix}")
    reports[level] = report
    print(f"flat: {level} sign-off verdict {report.get('verdict')}")


# Libraries of a corner
# The clock gate's arc to GCLK only counts when ENA or SE is high, which
# OpenSTA reads as no clock at all once SE is held at 1 in the shift mode.
# A copy of the SEQ libraries without that condition times those registers.
def libraries(corner):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libs = []
    for vt in ["RVT", "LVT", "SLVT"]:
        for family, date in FAMILIES.items():
            name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}.lib"
            source = kit / name if (kit / name).exists() else kit / f"{name}.gz"
            if not source.exists():
                fail(f"{source} does not exist")
            if family == "SEQ":
                copy = out / "lib" / name
                copy.parent.mkdir(exist_ok=True)
                text = source.read_text()
                copy.write_text(text.replace('when : "(ENA) + (!ENA * SE)";', ""))
                source = copy
            libs.append(str(source))
    sram = kit / "fakeram_256x128.lib"
    if not sram.exists():
        fail(f"{sram} does not exist")
    return libs + [str(sram)]


# Time every mode at every corner, each in a session of its own
netlists = [str(run_of(level) / "layout/final.v") for level in blocks + [args.top]]
failed = 0
env = {key: value for key, value in os.environ.items() if key not in ("SCAN_EN_FREE", "TIMING_VIEW")}
for corner in args.corners:
    libs = libraries(corner)
    spefs = [str(run_of(args.top) / f"parasitics/{corner}.spef"), ""]
    for name, block in sorted(instances.items()):
        spefs += [str(run_of(block) / f"parasitics/{corner}.spef"), name]
    for mode, sdcs in modes.items():
        session = out / f"{mode}_{corner}"
        print(f"flat: timing mode {mode} at the {CORNERS[corner]} corner ({corner}), log {session}.log")
        env.update(FLAT_LIBS=" ".join(libs), FLAT_NETLISTS=" ".join(netlists), FLAT_TOP=args.top,
                   FLAT_SPEFS=" ".join("{" + item + "}" for item in spefs), FLAT_SDCS=" ".join(sdcs), FLAT_REGIONS=" ".join(instances),
                   FLAT_OUT=f"{session}.tsv")
        Path(f"{session}.tsv").unlink(missing_ok=True)
        with open(f"{session}.log", "w") as log:
            try:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                         "scripts/flat_timing.tcl"], env=env, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                fail(f"the {mode} {corner} session ran over {SESSION_SECONDS} s")
            except FileNotFoundError:
                fail("sta is not on the PATH")
        if status != 0 or not Path(f"{session}.tsv").exists():
            fail(f"the {mode} {corner} session stopped with status {status} (see {session}.log)")

        # Compare each region's flat slack with its level's own figure
        rows = [line.split("\t") for line in Path(f"{session}.tsv").read_text().splitlines()]
        gaps = int(rows.pop(0)[2]) if rows and rows[0][0] == "parasitics" else -1
        if gaps != 0:
            failed += 1
            print(f"flat: FAIL {gaps} drivers lack some or all of their parasitics (see {session}.log)")
        if not rows:
            fail(f"the {mode} {corner} session found no timed endpoint (see {session}.log)")
        print(f"flat:      {'check':5} {'region':10} {'level':10} {'flat ns':>10} {'own ns':>10} {'flat-own':>10}  endpoint")
        for check, region, slack, pin in rows:
            level = args.top if region == "top" else instances.get(region, "?")
            flat = float(slack)
            own = reports.get(level, {}).get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
            own_text = f"{own:10.4f}" if own is not None else f"{'none':>10}"
            delta = f"{flat - own:+10.4f}" if own is not None else f"{'':>10}"
            verdict = "PASS" if flat >= 0 else "FAIL"
            failed += flat < 0
            print(f"flat: {verdict} {check:5} {region:10} {level:10} {flat:10.4f} {own_text} {delta}  {pin}")

print(f"flat: {failed} failed")
print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
