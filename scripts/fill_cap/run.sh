#!/bin/bash
# usage: run.sh RELEASE_BUILD OUT [NET...], from the top of the checkout (make fill-capacitance)
# RELEASE_BUILD holds pnr/ and signoff/evb/ of one run. PNR, OPENROAD, RCX_RULES and OLD_EXTRACTION come from make.
set -e
release=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
shift 2
nets=${*:-_01534_ _01538_ _01531_ net5023 net15797 _09646_ _18470_ _18495_}
here=$(cd "$(dirname "$0")" && pwd)
caps="$PYTHON_EXE $here/spef_caps.py"

echo "fill rectangles of $release/pnr/final.gds"
$PYTHON_EXE $here/fill_rects.py $release/pnr/final.gds evb $out/fills.def > $out/fill_rects.log
tail -n 1 $out/fill_rects.log

echo "the sign-off's extraction without fill, with the fill as dbFill and with it grounded"
signoff_extract() {
  FILLS=${2:+$out/fills.def} FILL_AS=$2 LAYOUT_ODB=$release/signoff/evb/layout/final.odb \
    RULES=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules SPEF=$out/signoff_$1.spef \
    $OPENROAD -no_splash -no_init -threads 1 $here/signoff_extract.tcl > $out/signoff_$1.log 2>&1
  $caps summary $out/signoff_$1.spef $out/signoff_$1.json
}
signoff_extract none &
signoff_extract dbfill dbfill &
signoff_extract grounded grounded &
wait
for name in none dbfill; do
  if cmp -s <(grep -v '^\*DATE' $out/signoff_$name.spef) \
      <(grep -v '^\*DATE' $release/signoff/evb/parasitics/typ_1p20V_25C.spef); then
    echo "  signoff_$name.spef equals the sign-off's typ SPEF but for its date"
  else
    echo "  signoff_$name.spef differs from the sign-off's typ SPEF"
  fi
done
grep -h '^fill:' $out/signoff_*.log | sed 's/^/  /'

echo "the flow's extraction with the router's current engine, with the fill as dbFill, with the sign-off's"
echo "via resistance, with the older engine, and with both"
flow_extract() {
  local name=$1
  shift
  env "$@" DB=$release/pnr/final.odb OUT=$out/flow_$name $PNR -threads 4 $here/flow_extract.tcl \
    > $out/flow_$name.log 2>&1
  $caps summary $out/flow_$name/nominal.spef $out/flow_$name.json
}
flow_extract none &
flow_extract dbfill FILLS=$out/fills.def &
flow_extract cuts CUTS=signoff &
flow_extract old EXTRACTION_HOOK=$OLD_EXTRACTION &
flow_extract cuts_old CUTS=signoff EXTRACTION_HOOK=$OLD_EXTRACTION &
wait

# The kit's rules give the fill types no capacitance, so a copy counts them as metal.
echo "Magic windows: the share of the grounded fill's capacitance that floating fill keeps"
rm -rf $out/magic
cp -r $PDK_ROOT/ihp-sg13g2/libs.tech/magic $out/magic
for layer in 1 2 3 4 5 6 7; do
  sed -i -E "s/^(  allm$layer\s+\*m$layer,rm$layer(,iprobe)?)\s*$/\1,m${layer}fill/" $out/magic/ihp-sg13g2.tech
done
window() {
  local folder=$out/windows/$1
  mkdir -p $folder/unfilled $folder/filled
  $PYTHON_EXE $here/window.py $release/pnr/final.gds $release/pnr/final.def $1 20 $folder/win > $folder/window.log
  for kind in unfilled filled; do
    (cd $folder/$kind && WIN_GDS=../win_$kind.gds magic -dnull -noconsole -rcfile $out/magic/ihp-sg13g2.magicrc \
      $here/window.tcl > magic.log 2>&1)
  done
  $PYTHON_EXE $here/window_cap.py $folder/unfilled/win.ext $folder/filled/win.ext $1 > $folder/caps.txt
}
for net in $nets; do
  window $net &
done
wait
cat $out/windows/*/caps.txt | sed 's/^/  /' | tee $out/windows.txt
low=$(awk '{print $NF}' $out/windows.txt | sort -n | head -n 1)
median=$(awk '{print $NF}' $out/windows.txt | sort -n | awk '{share[NR] = $1} END {print share[int((NR + 1) / 2)]}')

echo "floating fill: each net's grounded increase times $median (median share) and $low (lowest)"
$caps blend $out/signoff_none.spef $out/signoff_none.json $out/signoff_grounded.json $median $out/signoff_floating.spef
$caps blend $out/signoff_none.spef $out/signoff_none.json $out/signoff_grounded.json $low $out/signoff_floating_low.spef
for name in floating floating_low; do
  $caps summary $out/signoff_$name.spef $out/signoff_$name.json
done

echo "nominal capacitance, fF (all nets in pF)"
$caps table $out/signoff_none.json $out/signoff_grounded.json $out/signoff_floating.json \
  $out/signoff_floating_low.json $out/flow_none.json $out/flow_dbfill.json $out/flow_old.json -- $nets \
  | tee $out/capacitance.txt

echo "the flow's extraction against the sign-off's by layer, with the current engine and the older one"
for name in none old; do
  $PYTHON_EXE $here/layer_fit.py $release/pnr/final.def $out/signoff_none.json $out/flow_$name.json _01534_
done | tee $out/layer_fit.txt

echo "the flow's timer (wire-margin at 1.00, and at 1.10 on the sign-off's SPEF and on the flow's own)"
cd $here/../..
(for spef in signoff_none signoff_grounded signoff_floating signoff_floating_low flow_none/nominal \
    flow_dbfill/nominal flow_cuts/nominal flow_old/nominal flow_cuts_old/nominal; do
  case=$out/timer/${spef%/nominal}
  mkdir -p $case/parasitics
  ln -sf $release/pnr/final.odb $case/final.odb
  ln -sf $out/$spef.spef $case/parasitics/nominal.spef
  margins=1.00
  case $spef in signoff_none|flow_none/nominal) margins="1.00 1.10" ;; esac
  make -s wire-margin PNR_DIR=$case WIRE_MARGINS="$margins" PNR_THREADS=4 | sed "s|^|${spef%/nominal} |" &
done
wait) | sort | tee $out/timer.txt

echo "tightest slew limit, func mode"
for limits in $out/timer/*/reports/wire_margin/func-*/limits.rpt; do
  printf '%-32s ' "$(echo $limits | sed -e "s|$out/timer/||" -e 's|/reports/wire_margin/| |' -e 's|/limits.rpt||')"
  awk '/^max slew/ {found = 1} found && /\(/ {print; exit}' $limits
done | tee $out/slew.txt
