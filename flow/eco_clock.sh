#!/bin/bash
# One ECO round for clock leaves near the clock-pin slew limit, judged at the
# typical corner on sign-off's extraction of the final layout. A layout with
# no such leaf is left as it is.
set -u
variant=$1
results=build/flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant
log=build/signoff/$variant-eco.log
list=build/flow/$variant/clock_leaves.txt

sign_off() {
  signoff run signoff/ovar_dlr.toml -D variant=$variant --only $2 \
    --out build/signoff/$variant-clock$1 > build/signoff/$variant-clock$1.log 2>&1
}

undo() {
  cp $results/5_route.before_clock.odb $results/5_route.odb
  make finish-$variant
}

# LEAVES AT THE TRIGGER
mkdir -p build/signoff
sign_off 0 parasitics
spef_dir=build/signoff/$variant-clock0/parasitics
test -f $spef_dir/typ_1p20V_25C.spef || { echo "$variant clock leaves: sign-off extraction failed" | tee -a $log; exit 1; }
LEAVES_ODB=$results/6_final.odb LEAVES_SPEF_DIR=$spef_dir LEAVES_SLEW_TRIGGER=${ECO_CLOCK_SLEW:-0.130} LEAVES_LIST=$list \
  openroad -exit -no_splash -threads 1 flow/clock_leaves.tcl > build/flow/$variant/clock_leaves.log 2>&1 \
  || { echo "$variant clock leaves: selection failed" | tee -a $log; exit 1; }
grep FLW-0993 build/flow/$variant/clock_leaves.log | tee -a $log
if [ ! -s $list ]; then
  echo "$variant: no clock leaf to move" | tee -a $log
  exit 0
fi

# ROUND
cp $results/5_route.odb $results/5_route.before_clock.odb
make eco-$variant ECO_ROUND=clock ECO_CLOCK_MOVES=$PWD/$list ECO_SPEF_DIR=$PWD/$spef_dir \
  && make finish-$variant && sign_off 1 parasitics,slack,electrical,clocks || {
  echo "$variant clock leaves: ECO, finish or sign-off failed, round undone" | tee -a $log
  undo
  exit 1
}
tail -1 build/signoff/$variant-clock1.log | tee -a $log
if ! grep -q "^SIGNOFF PARTIAL" build/signoff/$variant-clock1.log; then
  echo "$variant clock leaves: sign-off fails after the round, round undone" | tee -a $log
  undo
  exit 1
fi
