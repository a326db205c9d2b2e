#!/bin/sh
# Usage: run_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the property that must fail.
set -eu

model=$1
name=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/models}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "$name: FAIL, $tool is not installed"
        exit 1
    fi
done

mkdir -p "$out"
source=$out/$name.m
cp "$model" "$source"

# constants are overridden in place, so the generated source shows what was checked
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: .*;" "$source"; then
        echo "$name: FAIL, $model has no constant $key"
        exit 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
done

# failing runs keep scalarset values unpermuted, so that their traces read directly
symmetry=heuristic
if [ "$expect" != pass ]; then
    symmetry=off
fi

rumur --quiet --threads "$threads" --pack-state off --deadlock-detection stuck \
    --symmetry-reduction "$symmetry" --output "$out/$name.c" "$source"
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

status=0
timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
found=$(awk '/error trace for the error:/ { take = 1; next } take && NF { sub(/^[ \t]+/, ""); print; exit }' "$out/$name.log")

if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "$name: pass, $explored"
        exit 0
    fi
    echo "$name: FAIL, ${found:-exit status $status} (see $out/$name.log)"
    exit 1
fi

if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$expect"; then
    echo "$name: fails as required, $found, $explored"
    exit 0
fi
echo "$name: FAIL, required \"$expect\" to fail, got: ${found:-exit status $status} (see $out/$name.log)"
exit 1
