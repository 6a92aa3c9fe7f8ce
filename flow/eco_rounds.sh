#!/bin/bash
# ECO rounds on one outline's routed layout, each repairing on sign-off's
# extraction of the round before. A round that leaves sign-off's figures worse
# is undone and ends the loop.
set -u
variant=$1
rounds=${ECO_ROUNDS:-3}
results=build/flow/$variant/results/ihp-sg13g2/ovar_dlr/$variant
log=build/signoff/$variant-eco.log

sign_off() {
  signoff run signoff/ovar_dlr.toml -D variant=$variant --only parasitics,slack,electrical \
    --out build/signoff/$variant-eco$1 > build/signoff/$variant-eco$1.log 2>&1
  test -f build/signoff/$variant-eco$1/report.json
}

# Setup and hold slack and the number of failing electrical items, or nothing
figures() {
  python3 - build/signoff/$variant-eco$1/report.json <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
electrical = report["checks"]["electrical"]["items"]
failing = sum(item["status"] != "pass" and not item["name"].startswith("pending") for item in electrical)
print(f'{figures["setup_slack_ns"]:.4f} {figures["hold_slack_ns"]:.4f} {failing}')
EOF
}

# Better: closer to passing on setup, no new hold miss, no more electrical misses
better() {
  python3 -c "
import sys
new = [float(x) for x in '$1'.split()]
old = [float(x) for x in '$2'.split()]
hold_ok = new[1] >= 0 or new[1] >= old[1]
gain = new[0] > old[0] + 0.005 or (new[0] >= 0 and new[2] < old[2])
sys.exit(0 if hold_ok and gain and new[2] <= old[2] else 1)"
}

# Back to the layout before a round, with its final stage
undo() {
  cp $results/5_route.before_eco$1.odb $results/5_route.odb
  make finish-$variant
}

# The ECO of one round. OpenROAD's incremental global route can stop with
# GRT-0183 just after it has given up the non-default rule of a congested
# clock net (GRT-0273), as the narrow outline did in run r15. The round is
# then run again, at most twice, with every net so named routed without the
# rule from the start and with lower layer adjustments (flow/eco.tcl).
eco() {
  local spef=$PWD/build/signoff/$variant-eco$(($1 - 1))/parasitics
  local eco_log=build/flow/$variant/logs/ihp-sg13g2/ovar_dlr/$variant/5_4_eco_$1.log
  local nets=""
  for attempt in 1 2 3; do
    if [ -z "$nets" ]; then
      make eco-$variant ECO_ROUND=$1 ECO_SPEF_DIR=$spef && return 0
    else
      make eco-$variant ECO_ROUND=$1 ECO_SPEF_DIR=$spef ECO_PLAIN_NETS="$nets" && return 0
    fi
    grep -q "GRT-0183" $eco_log || return 1
    cp $eco_log $eco_log.attempt$attempt
    nets=$( (echo $nets | tr ' ' '\n'; grep -o "Disabled NDR (to reduce congestion) for net: [^ ]*" $eco_log | awk '{print $NF}') \
      | grep . | sort -u | tr '\n' ' ')
    [ -n "$nets" ] || return 1
    echo "$variant round $1: GRT-0183, run again with no non-default rule on $nets" | tee -a $log
  done
  return 1
}

mkdir -p build/signoff
first=${ECO_FIRST_ROUND:-1}
if [ "$first" -eq 1 ]; then
  sign_off 0 || { echo "$variant: sign-off extraction failed before the ECO" | tee -a $log; exit 1; }
  previous=$(figures 0)
  echo "$variant round 0: setup hold electrical = $previous" | tee -a $log
else
  # A resumed loop first judges the round whose ECO ran last.
  judged=$((first - 1))
  previous=$(figures $((judged - 1)))
  if [ ! build/signoff/$variant-eco$judged/report.json -nt $results/6_final.odb ]; then
    make finish-$variant && sign_off $judged || { echo "$variant round $judged: finish or sign-off failed" | tee -a $log; exit 1; }
  fi
  current=$(figures $judged)
  echo "$variant round $judged: setup hold electrical = $current" | tee -a $log
  if ! better "$current" "$previous"; then
    echo "$variant round $judged: worse than round $((judged - 1)), undone" | tee -a $log
    undo $judged
    exit 0
  fi
  previous=$current
fi

for round in $(seq $first $rounds); do
  read setup hold electrical <<< "$previous"
  if python3 -c "import sys; sys.exit(0 if $setup >= 0 and $hold >= 0 and $electrical == 0 else 1)"; then
    echo "$variant: nothing left to repair after round $((round - 1))" | tee -a $log
    break
  fi

  cp $results/5_route.odb $results/5_route.before_eco$round.odb
  eco $round && make finish-$variant && sign_off $round || {
    echo "$variant round $round: ECO, finish or sign-off failed, round undone" | tee -a $log
    undo $round
    exit 1
  }

  current=$(figures $round)
  echo "$variant round $round: setup hold electrical = $current" | tee -a $log
  if ! better "$current" "$previous"; then
    echo "$variant round $round: worse than round $((round - 1)), undone" | tee -a $log
    undo $round
    break
  fi
  previous=$current
done
