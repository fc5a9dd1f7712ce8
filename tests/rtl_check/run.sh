#!/bin/bash
# Slice netlist against RTL: mshr_set and the points the rtl check reported
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=${WORK:-$project/build/rtl_check}
netlist=${NETLIST:-$project/build/rcc_slice/1_synth.v}
library=${LIBRARY:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
verilog=${MACRO_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog}
cycles=${CYCLES:-1000000}
rtl=$project/rtl

mkdir -p "$work"
cd "$work"
cp "$here"/*.sv "$here"/*.py "$here"/next_state.ys .
for script in synth_miss cut_gold cut_gate slice_gate_model; do
  sed -e "s#@LIB@#$library#g; s#@RTL@#$rtl#g; s#@NETLIST@#$netlist#g; s#@CELLS@#$project/tb/cells#g" \
    "$here/$script.ys" > "$script.ys"
done
start=$SECONDS

# netlist: which install_id loads each mshr_set word
echo "== mshr_set enables in $netlist"
python3 mshr_set_enables.py "$netlist" "$library" enables.ys
yosys -q -l enables.log -s enables.ys > /dev/null 2>&1
python3 mshr_set_table.py enables.log

# miss queue alone through the same synthesis steps
echo "== miss queue synthesis ($((SECONDS - start)) s)"
yosys -q -l synth_miss.log -s synth_miss.ys > /dev/null
grep -A4 'mshr_set' memories.txt | grep -E 'WIDTH|SIZE|WR_PORTS' || true

# next state of every register, RTL against netlist
echo "== miss queue next-state proof ($((SECONDS - start)) s)"
yosys -q -s cut_gold.ys > /dev/null
yosys -q -s cut_gate.ys > /dev/null
python3 cut_registers.py
yosys -q -l next_state.log -s next_state.ys > /dev/null || true
if grep -q 'SAT proof finished - no model found: SUCCESS' next_state.log; then
  echo "next-state proof: PASS"
else
  echo "next-state proof: FAIL"
  proof_failed=1
fi

# whole slice, RTL against netlist on random stimulus
echo "== slice simulation model ($((SECONDS - start)) s)"
yosys -q -l slice_gate_model.log -s slice_gate_model.ys > /dev/null
python3 - <<'PY'
import re
text = open('slice_gate_model.v').read()
# DFFHQNx1 keeps QN, so a set IQN is a stored 0, the RTL's start state
text, count = re.subn(r"(\n\s*reg (\\\S+\.IQN) )(\s*= 1'h1)?;", r"\1 = 1'h1;", text)
open('slice_gate_model.v', 'w').write(text)
print('flip-flops started at 0:', count)
PY
files="$rtl/rcc_pkg.sv $(ls $rtl/common/*.sv) $(ls $rtl/slice/*.sv)"
verilator --binary -j 2 --timing -Wno-fatal -Wno-lint -Wno-style --x-initial 0 --x-assign 0 -O1 \
  --top-module slice_compare_tb -Mdir obj_slice -I$rtl -I$rtl/common -I$rtl/slice $files \
  "$project/tb/cells/ICGx1_ASAP7_75t_L.sv" "$verilog/fakeram_256x128.v" "$verilog/fakeram_256x64.v" \
  fakeregfile_64x64_model.sv slice_gate_model.v slice_compare_tb.sv > verilate.log 2>&1
echo "== slice comparison, $cycles cycles ($((SECONDS - start)) s)"
./obj_slice/Vslice_compare_tb +cycles=$cycles +seed=${SEED:-2} > compare.log 2>&1 || true
grep -E '^cycle|^differ|^PASS|^FAIL' compare.log || true
grep -q '^PASS' compare.log || simulation_failed=1
echo "== done in $((SECONDS - start)) s"
if [ -n "${proof_failed:-}" ] || [ -n "${simulation_failed:-}" ]; then
  echo "rtl check: FAIL"
  exit 1
fi
echo "rtl check: PASS"
