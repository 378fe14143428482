#!/bin/sh
# Copy of hand-off constraints that sources the sign-off's helper, which a chip's session does not have
set -e
source_sdc=$1
target_sdc=$2
mkdir -p "$(dirname "$target_sdc")"
sed -e '1a source /opt/signoff/sdc.tcl' "$source_sdc" > "$target_sdc"
! grep -q '^source ' "$source_sdc"
grep -q '^source /opt/signoff/sdc.tcl$' "$target_sdc"
