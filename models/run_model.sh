#!/bin/sh
# Build and run one variant of a Murphi model and check its verdict.
# Usage: run_model.sh MODEL VARIANT EXPECTED [CONSTANT=VALUE | --RUMUR-OPTION=VALUE ...]
# EXPECTED is "pass", or an extended regular expression the counterexample must match.

set -u

model=$1
variant=$2
expected=$3
shift 3

out=build/models
limit=300
mkdir -p "$out" || exit 1
source="$out/$variant.m"
cp "models/$model.m" "$source" || exit 1

# constant overrides and checker options
options=""
for setting in "$@"; do
  case $setting in
    --*)
      options="$options $setting"
      continue
      ;;
  esac
  name=${setting%%=*}
  value=${setting#*=}
  if [ "$(grep -c "^  $name: " "$source")" -ne 1 ]; then
    echo "$variant: constant $name is not defined once in models/$model.m"
    exit 1
  fi
  sed -i "s/^  $name: .*;/  $name: $value;/" "$source" || exit 1
done

rumur --quiet --threads 8 $options --output "$out/$variant.c" "$source" || exit 1
cc -std=c11 -O2 -mcx16 -o "$out/$variant" "$out/$variant.c" -lpthread || exit 1

timeout "$limit" "$out/$variant" > "$out/$variant.log" 2>&1
status=$?
states=$(grep -E "^[[:space:]]+[0-9]+ states, " "$out/$variant.log" | sed 's/^[[:space:]]*//')
message=$(grep -m1 -E "Assertion failed|invariant \".*\" failed|^[[:space:]]*deadlock$|liveness property \".*\" violated|cover \".*\" not hit" \
  "$out/$variant.log" | sed 's/^[[:space:]]*//')

# verdict
if [ "$status" -eq 124 ]; then
  verdict="FAIL time-out after $limit s"
elif [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$variant.log"; then
    verdict="pass"
  else
    verdict="FAIL $message"
  fi
elif [ "$status" -ne 0 ] && printf '%s\n' "$message" | grep -qE "$expected"; then
  verdict="pass, found: $message"
else
  verdict="FAIL expected a counterexample, got: ${message:-none}"
fi

printf '%-22s %s\n' "$variant" "$states"
printf '%-22s %s\n' "" "$verdict"
case $verdict in
  pass*) exit 0 ;;
  *) exit 1 ;;
esac
