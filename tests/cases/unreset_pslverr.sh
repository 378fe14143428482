#!/bin/sh
# Copy of the RTL in which pslverr has no reset and holds its value between transfers
set -e
source_dir=$1
target_dir=$2
mkdir -p "$target_dir"
cp "$source_dir"/*.sv "$target_dir"/
sed -i -e "/^      pslverr <= 1'b0;$/d" \
       -e "s/^      pslverr <= answer_error;$/      pslverr <= answer ? answer_error : pslverr;/" "$target_dir/apb_regs.sv"
grep -q "pslverr <= answer ? answer_error : pslverr;" "$target_dir/apb_regs.sv"
! grep -q "pslverr <= 1'b0;" "$target_dir/apb_regs.sv"
