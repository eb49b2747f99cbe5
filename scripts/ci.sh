#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

# model and vectors
step model-test make model-test
step cases make cases-check

# lock, design, testbench, coverage and mutants through sign-off
step signoff-function signoff run signoff/torun_pbe.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# the eight-lane build: every testbench run, and the lane-rate tile held to eight lanes' rate
step bench-lanes8 make bench-lanes8
step sim-lanes8 make sim-bench-lanes8
step lane-rate-fails make check-lane-rate-fails

# memory clock gating: every access clocked, no memory clock in shift, ports as the released RTL
step gating-check make gating-check
step gating-shift make gating-shift
step gating-lockstep make gating-lockstep
step gating-check-fails make gating-check-fails
step gating-reset make gating-reset
step gating-reset-fails make gating-reset-fails

# full-size flow to placement, and the placed design against its targets
step place make place
step floorplan make check-floorplan
step floorplan-fails make check-floorplan-fails
step early make early
step placed-signoff make placed-signoff
step placed-slack make check-slack
step placed-slack-fails make check-slack-fails

# clock tree, routing and the merged layout
step route make final
step routed-slack make check-route
step rc-fit-fails make rc-fit-fails
step rc-correlation-fails make rc-correlation-fails
step rc-layers-fails make rc-layers-fails
step retime-fails make retime-fails
step cell-kinds-fails make cell-kinds-fails
step handoff-arcs-fails make handoff-arcs-fails-case

# the output stall counter's wrap at 2^32, which no bench run reaches
step stall-wrap-proof make stall-wrap-proof
step stall-wrap-proof-fails make stall-wrap-proof-fails

# equivalence and own checks
step equiv make equiv EQUIV_NETLIST=build/flow/final/torun_pbe.v
step equiv-fails make equiv-fails
step reset-x make reset-x
step reset-x-fails make reset-x-fails
step own-checks make own-checks

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
