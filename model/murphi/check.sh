#!/bin/sh
# Check one Murphi model run

set -u

# Read the run name, model, expected outcome and settings. The outcome is
# "pass" or a piece of the error message that a fault run must report.
[ $# -ge 3 ] || { echo "usage: check.sh NAME MODEL EXPECT [CONST=VALUE ...] [nolive]"; exit 1; }
name=$1
model=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"
variant=$out/$name.m
log=$out/$name.log
result=$out/$name.result

fail() {
    echo "FAIL $name: $*" | tee "$result"
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur is not installed"
[ -f "$model" ] || fail "no model $model"

# Apply the size and rule settings of this run
cp "$model" "$variant"
for setting in "$@"; do
    if [ "$setting" = nolive ]; then
        grep -q '^liveness' "$variant" || fail "no liveness property to drop"
        sed -i '/^liveness/,$d' "$variant"
        continue
    fi
    key=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $key: " "$variant" || fail "no constant $key in $model"
    sed -i "s/^  $key: .*;/  $key: $value;/" "$variant"
done

# Generate and compile the verifier
echo "model $name: generating ($*)"
rumur --threads "$threads" --output "$out/$name.c" "$variant" > "$out/$name.rumur.log" 2>&1 \
    || fail "rumur rejected the model, see $out/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 \
    || fail "the verifier did not compile, see $out/$name.cc.log"

# Run the verifier
echo "model $name: checking, limit ${limit}s"
start=$(date +%s)
timeout "$limit" "$out/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | awk '{print $1}')

[ "$status" -eq 124 ] && fail "time-out after ${seconds}s"
[ -n "$states" ] || fail "no state count in $log (exit $status)"

# Compare with the expected outcome
if [ "$expect" = pass ]; then
    grep -q 'No error found' "$log" || fail "error found, see $log"
    [ "$status" -eq 0 ] || fail "verifier exit $status, see $log"
else
    [ "$status" -ne 0 ] || fail "expected \"$expect\" but no error was found"
    grep -q -- "$expect" "$log" || fail "error found, but not \"$expect\", see $log"
fi
echo "PASS $name: $states states, ${seconds}s, expected $expect" | tee "$result"
