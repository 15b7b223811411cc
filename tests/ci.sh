#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks of every landing, in order
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export THREADS=${THREADS:-4}
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        tail -n 3 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

# Tools the checks need
step tools make check-tools

# Reference model
step model python3 model/test_model.py

# Lock, design and testbench, mutants
step function_eq_channel signoff run signoff/eq_channel.toml --only lock,design,bench --out build/ci/function_eq_channel
step function_urial_eq signoff run signoff/urial_eq.toml --only lock,design,bench,coverage,mutants --out build/ci/function_urial_eq

# Sources of the release that the interface datasheet describes, patched
# from the 3.0 tree, with the same checks on its own configuration
step eco_src make eco-src
step function_urial_eq_eco signoff run signoff/urial_eq_eco.toml --only lock,design,bench --out build/ci/function_urial_eq_eco

# Register writes as the block leaves BIST, with the control that loses them
step bist_exit make check-bist-exit

# Every testbench run on the release 2.0 RTL and the tree's, ports compared
step compare_ports make compare-ports COMPARE_OUT=build/ci/compare

# Register access corners and BIST entry on both RTLs, results compared
step retime_tests make retime-tests RETIME_OUT=build/ci/retime

# Partition through global placement, then equivalence
step gpl_eq_channel make gpl-eq_channel
step equiv_eq_channel make equiv-gpl-eq_channel
step floorplan_check make check-floorplan-eq_channel

# Constraints at both levels: the placed partition, the synthesized top
step early_eq_channel make early-gpl-eq_channel
step early_urial_eq make early-urial_eq

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
