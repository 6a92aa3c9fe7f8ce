#!/bin/bash
# Last ECO round of one outline: a layout that still misses setup on
# sign-off's extraction after the ECO rounds and the clock-leaf round gets the
# edit of flow/eco_fix.tcl. A layout that meets setup is left as it is. The
# round stands only if sign-off's slack, electrical and clock checks then pass.
set -u
variant=$1
results=build/flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant
log=build/signoff/$variant-eco.log

sign_off() {
  signoff run signoff/ovar_dlr.toml -D variant=$variant --only $2 \
    --out build/signoff/$variant-fix$1 > build/signoff/$variant-fix$1.log 2>&1
  test -f build/signoff/$variant-fix$1/report.json
}

undo() {
  cp $results/5_route.before_fix.odb $results/5_route.odb
  make finish-$variant
}

mkdir -p build/signoff
sign_off 0 parasitics,slack || { echo "$variant fix: sign-off extraction failed" | tee -a $log; exit 1; }
setup=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['setup_slack_ns'])" \
  build/signoff/$variant-fix0/report.json) || { echo "$variant fix: no setup slack in the report" | tee -a $log; exit 1; }
echo "$variant fix: setup slack $setup ns before the round" | tee -a $log
if python3 -c "import sys; sys.exit(0 if float('$setup') >= 0 else 1)"; then
  echo "$variant: setup met, nothing to fix" | tee -a $log
  exit 0
fi

cp $results/5_route.odb $results/5_route.before_fix.odb
make eco-$variant ECO_ROUND=fix ECO_EDIT_TCL=$PWD/flow/eco_fix.tcl ECO_SPEF_DIR=$PWD/build/signoff/$variant-fix0/parasitics \
  && make finish-$variant && sign_off 1 parasitics,slack,electrical,clocks || {
  echo "$variant fix: ECO, finish or sign-off failed, round undone" | tee -a $log
  undo
  exit 1
}
grep FLW-097 build/flow/$variant/logs/ihp-sg13g2/ovar_dlr/$variant/5_4_eco_fix.log | tee -a $log
tail -1 build/signoff/$variant-fix1.log | tee -a $log
if ! grep -q "^SIGNOFF PARTIAL" build/signoff/$variant-fix1.log; then
  echo "$variant fix: sign-off fails after the round, round undone" | tee -a $log
  undo
  exit 1
fi
