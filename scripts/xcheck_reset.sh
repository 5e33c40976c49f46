#!/usr/bin/env bash
# Four-state reset check in Icarus, on the design as Yosys reads it
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Flatten the RTL to generic cells, keeping the clock gate and SRAM cells as instances
echo "xcheck: reading the RTL with Yosys"
yosys -q -l "$out/yosys.log" -p "read_slang tests/models/ICGx1_ASAP7_75t_L.v tb/fakeram_256x128.sv $rtl --top dunlin_fec; hierarchy -top dunlin_fec; blackbox fakeram_256x128 ICGx1_ASAP7_75t_L; chformal -remove; proc; flatten; opt_clean; memory -nomap; opt -fast; write_verilog -noattr $out/dunlin_fec_generic.v"

simcells=$(yosys-config --datdir)/simcells.v
simlib=$(yosys-config --datdir)/simlib.v

echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s dunlin_fec_xcheck_tb \
  tests/models/ICGx1_ASAP7_75t_L.v tb/fakeram_256x128.sv "$out/dunlin_fec_generic.v" "$simlib" \
  tests/xcheck/dunlin_fec_xcheck_tb.v > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" | tee "$out/sim.log"
grep -q "^XCHECK PASS" "$out/sim.log"
