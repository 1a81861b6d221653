#!/bin/bash
# usage: run.sh RELEASE_BUILD OUT, from the top of the checkout (make wire-fit)
# RELEASE_BUILD holds pnr/ and signoff/evb/ of one run. PNR, FLOW_HOME, EXTRACTION_HOOK and the layout's
# environment come from make. Three timer runs go at a time, on one thread each.
set -e
release=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
caps="$PYTHON_EXE $here/../fill_cap/spef_caps.py"
export RESULTS_DIR=$release/pnr REPORTS_DIR=$out/reports NUM_CORES=1 SDC_FILE=constraints/evb_func.sdc

echo "the flow's extraction of $release/pnr/final.odb with EXTRACTION_HOOK=$EXTRACTION_HOOK"
DB=$release/pnr/final.odb OUT=$out/extracted $PNR -threads 1 $here/../fill_cap/flow_extract.tcl \
  > $out/extracted.log 2>&1

echo "lengths by layer as the estimates see them, and the per-layer fit"
STAGE=final OUT_DIR=$out/lengths $PNR -threads 1 $here/layer_lengths.tcl > $out/lengths.log 2>&1
$caps summary $release/signoff/evb/parasitics/typ_1p20V_25C.spef $out/signoff.json &
for spef in $out/lengths/*.spef; do
  $caps summary $spef ${spef%.spef}.json &
done
wait
# The release ran with the platform's table less its via lines, which the flow skipped then.
grep -v -- '-via' $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl > $out/platform_values.tcl
$PYTHON_EXE $here/wire_fit.py $release/pnr/final.def $out/signoff.json $out/lengths $out/platform_values.tcl \
  $out/fitted_values.tcl | tee $out/fit.txt

echo "the flow's timer on extracted and estimated wires"
slacks() {
  STAGE=$2 PARASITICS=$3 WIRE_VALUES=$4 OUT_DIR=$out/timer/$1 $PNR -threads 1 $here/endpoint_slacks.tcl \
    > $out/timer/$1.log 2>&1
  echo "$1 $(grep '^worst' $out/timer/$1.log)"
}
mkdir -p $out/timer
(
  slacks routed_signoff final $release/signoff/evb/parasitics &
  slacks routed_flow final $release/pnr/parasitics &
  slacks routed_calibrated final $out/extracted &
  wait
  for stage in 12_global_route final; do
    slacks ${stage}_global_platform $stage global_routing $out/platform_values.tcl &
    slacks ${stage}_global_fitted $stage global_routing $out/fitted_values.tcl &
    slacks ${stage}_global_project $stage global_routing &
    wait
  done
  slacks final_placement_platform final placement $out/platform_values.tcl &
  slacks final_placement_fitted final placement $out/fitted_values.tcl &
  slacks final_placement_project final placement &
  wait
) | tee $out/timer.txt

echo "slack of the sign-off's worst endpoints"
timing=$release/signoff/evb/timing/func
table() {
  python3 $here/correlation.py $timing "$@" | sed 's/^/  /'
}
(
  for kind in setup_slow hold_slow hold_fast; do
    echo "routed, $kind"
    table $kind 20 signoff=$out/timer/routed_signoff flow=$out/timer/routed_flow calibrated=$out/timer/routed_calibrated
  done
  echo "routed, setup_slow, paths from registers"
  table setup_slow 20 --internal signoff=$out/timer/routed_signoff flow=$out/timer/routed_flow \
    calibrated=$out/timer/routed_calibrated
  for estimate in 12_global_route_global final_global final_placement; do
    for kind in setup_slow hold_slow hold_fast; do
      echo "$estimate, $kind"
      table $kind 20 signoff=$out/timer/routed_signoff platform=$out/timer/${estimate}_platform \
        fitted=$out/timer/${estimate}_fitted project=$out/timer/${estimate}_project
    done
    echo "$estimate, setup_slow, paths from registers"
    table setup_slow 20 --internal signoff=$out/timer/routed_signoff platform=$out/timer/${estimate}_platform \
      fitted=$out/timer/${estimate}_fitted project=$out/timer/${estimate}_project
  done
) | tee $out/correlation.txt
