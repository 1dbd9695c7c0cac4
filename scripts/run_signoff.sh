#!/usr/bin/env bash
# Builds the block from its sources to GDS, runs the project's own checks on the final layout,
# then the whole sign-off in both modes, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

step flow make --no-print-directory finish
step eco-applied grep -qx applied build/flow/base/eco.status
step handoff make --no-print-directory handoff
step handoff-top-level make --no-print-directory handoff-test
step handoff-top-level-fails-on-bad-input make --no-print-directory handoff-test-bad

# own checks on the final layout, each with its bad input
step scan-shift make --no-print-directory scan-sim
step scan-shift-fails-on-bad-input make --no-print-directory scan-sim-test
step four-state make --no-print-directory four-state-sim
step four-state-fails-on-bad-input make --no-print-directory four-state-test
step figures make --no-print-directory figures
step figures-fail-on-bad-input make --no-print-directory figures-test
step spares make --no-print-directory spare-report
step spares-fail-on-bad-input make --no-print-directory spare-report-test

# sign-off
step signoff make --no-print-directory signoff-run

summary
