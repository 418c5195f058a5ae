#!/bin/bash
set -euo pipefail

copy_dir=${1:?usage: tests/cases/reset_xcheck_credit_reset.sh COPY_DIR}
rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp rtl/*.sv "$copy_dir"/

# Credit count of the free-ID receiver left without reset
grep -q "credits_owed <= 4'(DEPTH);" "$copy_dir/fle_fid_rx.sv"
sed -i "/credits_owed <= 4'(DEPTH);/d" "$copy_dir/fle_fid_rx.sv"
