#!/bin/bash
set -euo pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/checks/reset_xcheck}

fail() {
  echo "RESET XCHECK FAIL: $1"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool"
done
rtl_files=$(python3 scripts/design_files.py rtl | tr ' ' '\n' | sed "s|^rtl/|$rtl_dir/|")
[ -n "$rtl_files" ] || fail "design.json lists no RTL"
for file in $rtl_files sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$out_dir"
mkdir -p "$out_dir"

# ELABORATION
# Icarus 13 rejects the RTL as written (packed array parameters, variable indices into two-dimensional packed
# arrays), so the synthesis frontend elaborates it first. Its muxes pass X on an unknown select where an RTL if
# would pick a branch, which makes this check the stricter of the two.
yosys -q -l "$out_dir/elaborate.log" -p "read_slang --top fle_top $(echo $rtl_files) sim/fakeram_256x128.v \
  sim/ICGx1_ASAP7_75t_R.v; hierarchy -check -top fle_top; write_verilog -noattr $out_dir/fle_top.v" \
  > /dev/null 2>&1 || { tail -n 20 "$out_dir/elaborate.log"; fail "elaboration, see $out_dir/elaborate.log"; }

# SIMULATION
iverilog -g2012 -o "$out_dir/reset_xcheck.vvp" -s reset_xcheck_tb "$out_dir/fle_top.v" tests/reset_xcheck_tb.sv \
  > "$out_dir/compile.log" 2>&1 || { tail -n 20 "$out_dir/compile.log"; fail "Icarus compile, see $out_dir/compile.log"; }
vvp -n "$out_dir/reset_xcheck.vvp" > "$out_dir/run.log" 2>&1 || true
grep -v -e '\$finish' -e '^- ' "$out_dir/run.log"
grep -qx "RESET XCHECK PASS" "$out_dir/run.log"
