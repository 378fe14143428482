#!/bin/sh
# Copy of the RTL in which the 16-bit error counters wrap like the 32-bit ones
set -e
source_dir=$1
target_dir=$2
mkdir -p "$target_dir"
cp "$source_dir"/*.sv "$target_dir"/
sed -i "s/^        assign count_enable = event_pulse\[p\]\[k\] && count != '1;$/        assign count_enable = event_pulse[p][k];/" \
  "$target_dir/counter_bank.sv"
test "$(grep -c "assign count_enable = event_pulse\[p\]\[k\];" "$target_dir/counter_bank.sv")" -eq 2
