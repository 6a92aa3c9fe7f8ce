#!/bin/bash
# A stage of make signoff runs only when the content of its inputs differs
# from the last time it finished. Its stamp holds a hash of the stamps of the
# stages it starts from, its own input files and the thread count, so a run
# that was cut continues from the last finished stage.
# usage: flow/stage.sh NAME "STAGES BEFORE" "FILES" COMMAND...
set -u
name=$1
before=$2
files=$3
shift 3
stamps=build/stamps
mkdir -p $stamps

inputs() {
  for stage in $before; do
    if [ ! -f $stamps/$stage ]; then
      echo "stage $name: stage $stage has not finished" >&2
      return 1
    fi
    echo "$stage $(cat $stamps/$stage)"
  done
  for file in $files; do
    sha256sum $file || return 1
  done
  echo "FLOW_CORES=${FLOW_CORES:-6}"
}

list=$(inputs) || exit 1
hash=$(echo "$list" | sha256sum | cut -d' ' -f1)
if [ -f $stamps/$name ] && [ "$(cat $stamps/$name)" = "$hash" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

rm -f $stamps/$name
echo "$list" > $stamps/$name.inputs
start=$(date +%s)
echo "stage $name: started $(date -u +%FT%TZ)" | tee -a $stamps/times.log
"$@" || { echo "stage $name: failed" | tee -a $stamps/times.log; exit 1; }
echo $hash > $stamps/$name
echo "stage $name: finished in $(( ($(date +%s) - start + 30) / 60 )) min" | tee -a $stamps/times.log
