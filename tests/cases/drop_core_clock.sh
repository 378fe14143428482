#!/bin/sh
# Copy of a mode's constraints without the create_clock of clk_core
set -e
source_sdc=$1
target_sdc=$2
mkdir -p "$(dirname "$target_sdc")"
sed -e '/^create_clock -name clk_core /d' "$source_sdc" > "$target_sdc"
grep -q '^create_clock -name clk_core ' "$source_sdc"
! grep -q 'create_clock -name clk_core ' "$target_sdc"
