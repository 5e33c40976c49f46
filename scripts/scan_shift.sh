#!/usr/bin/env bash
# Scan shift simulation of every chain
set -euo pipefail
cd "$(dirname "$0")/.."

revision=base
if [ "${1:-}" = --revision ]; then
  revision=${2:-}
  shift 2 || true
fi
level=${1:-}
given=("${@:2}")
fail() {
  echo "scan: ERROR $*"
  echo "SCAN SHIFT FAIL $level ($revision)"
  exit 1
}
trap 'fail "command failed at line $LINENO"' ERR

usage="usage: scripts/scan_shift.sh [--revision base|late] fec_seq|fec_slice|dunlin_fec [NETLIST...]"
case "$level" in
  fec_seq | fec_slice | dunlin_fec) ;;
  *) fail "$usage" ;;
esac
case "$revision" in
  base | late) ;;
  *) fail "$usage" ;;
esac
for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

out=build/scan/$level
[ "$revision" = base ] || out=build/scan/${level}_$revision
rm -rf "$out"
mkdir -p "$out/lib"
final() {
  echo "build/$1/results/asap7/$1/$revision/6_final.v"
}
echo "scan: $level, $revision revision"

# Pick the netlists: the level's own, then those of its partitions
netlists=()
if [ ${#given[@]} -gt 0 ]; then
  # Netlists named on the command line replace all of them, the level's own first.
  for netlist in "${given[@]}"; do
    [ -f "$netlist" ] || fail "$netlist does not exist"
    echo "scan: checking $netlist in place of the final netlists"
  done
  netlists=("${given[@]}")
elif [ -f "$(final "$level")" ]; then
  netlists+=("$(final "$level")")
elif [ "$level" = dunlin_fec ] && [ "$revision" = base ]; then
  # The top is checked on its placed netlist until it is routed.
  base=build/dunlin_fec/results/asap7/dunlin_fec/base
  placed=$base/3_place.odb
  [ -f "$placed" ] || placed=$base/3_3_place_gp.odb
  [ -f "$placed" ] || fail "none of $(final dunlin_fec), $base/3_place.odb and $placed exists"
  command -v openroad > /dev/null || fail "openroad not found"
  echo "scan: dunlin_fec is not routed, writing the netlist of $placed"
  echo "read_db $placed; write_verilog $out/dunlin_fec_place.v" > "$out/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -exit -threads 2 "$out/write_netlist.tcl" > "$out/openroad.log" 2>&1 ||
    fail "openroad could not write the netlist of $placed (see $out/openroad.log)"
  netlists+=("$out/dunlin_fec_place.v")
else
  fail "$(final "$level") does not exist"
fi
if [ "$level" = dunlin_fec ] && [ ${#given[@]} -eq 0 ]; then
  for partition in fec_slice fec_seq; do
    [ -f "$(final "$partition")" ] || fail "$(final "$partition") does not exist"
    netlists+=("$(final "$partition")")
  done
fi

# Build cell models from the kit's Liberty, clock gates excepted
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$libdir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
    "$libdir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
    "$libdir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
    "$libdir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
    "$libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "$lib not found"
done
echo "scan: cell models from ${#libs[@]} Liberty files"
python3 tests/scan/scan_chains.py liberty "$out/lib" "${libs[@]}" > "$out/liberty.log"
read_libs=""
for lib in "$out"/lib/*.lib; do
  read_libs+="read_liberty $lib; "
done
yosys -q -l "$out/cells.log" -p "$read_libs check -assert; write_verilog -noattr $out/cells.v" > /dev/null ||
  fail "yosys could not build the cell models (see $out/cells.log)"

# Trace the chains in the netlists
echo "scan: tracing the chains of $level"
status=0
python3 tests/scan/scan_chains.py trace "$level" "$out" --libs "$out"/lib/*.lib \
  --sram tb/fakeram_256x128.sv "${netlists[@]}" | tee "$out/trace.log" || status=$?
[ "$status" -eq 0 ] || fail "tracing stopped (see $out/trace.log)"

# Compile and shift
echo "scan: compiling with Icarus"
iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb "$out/cells.v" tests/scan/ICGx1_ASAP7_75t_L.v \
  tb/fakeram_256x128.sv "$out"/netlist_*.v "$out/scan_dut.v" tests/scan/scan_shift_tb.v \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "Icarus could not compile $level"; }

echo "scan: shifting"
status=0
timeout 5400 vvp -n "$out/scan.vvp" $(cat "$out/chains.args") 2>&1 |
  grep --line-buffered -v 'fakeram_256x128: read of address' | tee "$out/sim.log" || status=$?
[ "$status" -eq 0 ] || fail "the simulation did not finish (status $status)"

# Verdict
result=$(grep -E '^scan: [0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1 || true)
[ -n "$result" ] || fail "the simulation printed no result"
if [ "$result" != "scan: 8 passed, 0 failed" ] || [ "$(cat "$out/scan_enable.ok")" != 1 ]; then
  echo "SCAN SHIFT FAIL $level ($revision)"
  exit 1
fi
echo "SCAN SHIFT PASS $level ($revision)"
