#!/bin/bash
# Runs every testbench entry of design.json on an engine of three lanes with Verilator.
# Verilator takes no defparam through two levels of hierarchy, so we build a copy of the
# testbench whose instance sets LANES; tb/lanes3.sv does the same for simulators that take it.
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/lanes3
mkdir -p "$build"
sed 's/^  halfbeak dut (/  halfbeak #(.LANES(3)) dut (/' tb/halfbeak_tb.sv > "$build/halfbeak_tb.sv"
grep -q 'halfbeak #(.LANES(3)) dut' "$build/halfbeak_tb.sv"

read_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print(eval(sys.argv[1]))" "$1"
}
rtl=$(read_design "' '.join(d['files'])")
bench=$(read_design "' '.join(f for f in d['bench']['files'] if f != 'tb/halfbeak_tb.sv')")
period=$(read_design "d['clocks'][0]['period_ns']")
# The kit's clock-gate cell, read in place
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module halfbeak_tb \
  --Mdir "$build/obj" -j 4 --build-jobs 4 --output-split 3000 -o halfbeak_tb \
  -v "$kit_cells" $bench $rtl "$build/halfbeak_tb.sv" > "$build/verilator.log" 2>&1 || {
  tail -20 "$build/verilator.log"
  exit 1
}

failed=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/halfbeak_tb" $plusargs +lanes=3 +period_ns="$period" > "$log" 2>&1 || true
  # Verilator's own report lines start with a dash and follow the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    failed=1
  fi
done < <(read_design "'\n'.join(d['bench']['plusargs'])")
exit $failed
