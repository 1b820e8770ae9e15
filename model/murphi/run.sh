#!/bin/sh
# Build and check the Murphi models of the context protocol with rumur.
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../../build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-600}
mkdir -p "$build_dir"

status=0
for model in ctx_messages ctx_store; do
    log=$build_dir/$model.log
    echo "MODEL $model"

    if ! rumur --threads "$threads" --deadlock-detection stuck \
            --output "$build_dir/$model.c" "$model_dir/$model.m" > "$log" 2>&1; then
        echo "FAIL $model: rumur could not generate the verifier (see $log)"
        status=1
        continue
    fi

    if ! cc -std=c11 -O2 -mcx16 -o "$build_dir/$model" "$build_dir/$model.c" -lpthread >> "$log" 2>&1; then
        echo "FAIL $model: the verifier did not compile (see $log)"
        status=1
        continue
    fi

    timeout "$limit" "$build_dir/$model" > "$log.run" 2>&1
    code=$?
    grep -E 'states, .* rules fired' "$log.run" | tail -1
    if [ $code -eq 124 ]; then
        echo "FAIL $model: no result within $limit s"
        status=1
    elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log.run"; then
        grep -E 'failed|Invariant|liveness|deadlock|error' "$log.run" | grep -v 'thread' | head -5
        echo "FAIL $model (see $log.run)"
        status=1
    else
        echo "PASS $model"
    fi
done

exit $status
