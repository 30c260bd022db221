#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh  Runs the CI checks and counts the results
# ==============================================================================
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

check() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -40 "$out/$name.log"
    fi
    grep -E "^SIGNOFF " "$out/$name.log" | tail -1
}

# ------------------------------------------------------------------------------
# Model, RTL and bench
# ------------------------------------------------------------------------------
check model_tests   python3 -m pytest -q tests
check bench_top     signoff run signoff/gmp_ingress.toml --only lock,design,bench,coverage,mutants --out "$out/gmp_ingress"
check design_port   signoff run signoff/gmp_port.toml --only lock,design --out "$out/gmp_port"
check reset_skew    make reset-skew
check visibility    make counter-visibility

# ------------------------------------------------------------------------------
# Flow through global placement, and the early checks of each level
# ------------------------------------------------------------------------------
check place_port    make ci-place
check early_port    make early-port
check early_top     make early-top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
