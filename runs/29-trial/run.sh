#!/usr/bin/env bash
# The metal-only ECO trial (see runs/26-spare-cells.rst, which records its rehearsal), in a clean clone of the release commit
# whose build folder holds nothing of the release: the RTL patch beside this script is applied and
# synthesized, the change is written from the release layout and made with make metal-eco, and
# sign-off judges the result against the release layout with [frozen].
#
#   runs/29-trial/run.sh RELEASE_RESULTS
#
# RELEASE_RESULTS is the release run's results folder (6_final.odb, 6_1_fill.sdc, 6_final.sdc and
# spare_cells.tsv). Run from the clone's root; nothing outside its build folder is written.
set -euo pipefail
cd "$(dirname "$0")/../.."
release=$(realpath "$1")
trial=build/trial
mkdir -p $trial

# the patch once: a second start finds it applied
git apply --reverse --check runs/29-trial/rtl.patch 2>/dev/null || git apply runs/29-trial/rtl.patch
make --no-print-directory synth
TRIAL_DB=$release/6_final.odb TRIAL_CHANGE=$trial/change.txt \
  openroad -no_init -no_splash -exit runs/29-trial/make_change.tcl > $trial/make_change.log 2>&1
grep '^make_change' $trial/make_change.log
make --no-print-directory metal-eco METAL_ECO_CHANGE=$trial/change.txt METAL_ECO_RESULTS=$release METAL_ECO_VARIANT=trial
results=build/flow/results/asap7/pcu/trial
python3 scripts/synth_with_spares.py --netlist build/flow/results/asap7/pcu/base/1_2_yosys.v \
  --manifest $release/spare_cells.tsv \
  --lef "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  --out $results/1_2_yosys_spares.v
cp $release/6_final.odb $trial/start.odb
signoff run runs/29-trial/pcu-trial.toml --only function,logic,timing,layout,decks \
  -D results=$results -D frozen_start=$trial/start.odb --out build/signoff/trial || true
