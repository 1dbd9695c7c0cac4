#!/usr/bin/env bash
# Notes of the hand-off views, on stdout: write_notes.sh VIEWS WORK RESULTS
set -euo pipefail
views=$1
work=$2
results=$3

for file in "$work/arrival_ss.txt" "$work/arrival_ff.txt" "$work/kept_ss.txt" "$work/kept_ff.txt"; do
  test -s "$file" || { echo "write_notes.sh: $file is missing or empty" >&2; exit 1; }
done
kept=$(sort -u "$work/kept_ss.txt" "$work/kept_ff.txt" | paste -sd, - | sed 's/,/, /g')

cat <<EOF
pcu hand-off views
==================

The views were written from the final layout in $results. The timing models are of mode func.

| file | view |
|---|---|
| pcu.gds | layout |
| pcu.lef | abstract: signal pins as placed on the edges (M4 west and east, M5 north and south), obstructions on M1 to M7, VDD and VSS on M8 and M9 |
| pcu_ss.lib | timing model at SS, for setup |
| pcu_ff.lib | timing model at FF, for hold |
| pcu.v | netlist |
| pcu.spef | parasitics, for SS, TT and FF alike (ASAP7 has one RC set) |
| pcu_func.sdc, pcu_shift.sdc | constraints of each mode, in ps and fF |

Timing models
-------------

The clock ports clk and hclk are ideal in both models: they were written without a driving cell on
those ports, because the top level's own tree drives them. Every arc includes the block's own clock
insertion (propagated clock), so the top level times the models with propagated clocks and adds nothing
for the block's tree. The data inputs include the specification's BUFx2 driver, so the top level drives
the pins without one.

The arcs carry the block's derates (5% on cells and nets, 10% on the memories). Each arc has one table,
which holds the late figure in pcu_ss.lib and the early one in pcu_ff.lib, so the SS model is for setup
and the FF model for hold. A few inputs keep the nominal arcs of write_timing_model, because their
margins are set by exceptions (the resets' set_max_delay): $kept.

Port budgets
------------

The port budgets of the SDC count from the clock's arrival at the register nearest the mean arrival of
all its registers. The table gives that arrival from the clock pin with the pin driven ideally. At the
block's pins, an input's external delay is therefore its budget plus the late arrival at SS (setup) or
the early one at FF (hold), and an output's is its budget less that arrival. For example, a geometry
input with a budget of 356 ps arrives at most 356 ps plus the late clk arrival at SS after the clk edge
at the block's pin.

| clock | corner | register | early (ps) | late (ps) | mean (ps) |
|---|---|---|---|---|---|
EOF

for label in ss ff; do
  corner=${label^^}
  while read -r clock register early late mean; do
    echo "| $clock | $corner | $register | $early | $late | $mean |"
  done < "$work/arrival_$label.txt"
done
