#!/usr/bin/env bash
# Runs every check of make test, keeps going after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."
source scripts/steps.sh

step model make --no-print-directory model-test
step bench make --no-print-directory bench-check
step place make --no-print-directory place
step floorplan-check-fails-on-bad-input make --no-print-directory check-floorplan-test
step spares-placed make --no-print-directory spare-report SPARE_DB=build/flow/results/asap7/pcu/base/3_place.odb
step spares-fail-on-bad-input make --no-print-directory spare-report-test SPARE_DB=build/flow/results/asap7/pcu/base/3_place.odb
step early make --no-print-directory early-check
step eco-copy-fails-on-bad-input make --no-print-directory eco-copy-test
step metal-eco-small-design make --no-print-directory metal-eco-test

summary
