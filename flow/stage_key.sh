#!/bin/bash
# Usage: stage_key.sh RESULTS KEYS STAGE KEY
# Clears the results of STAGE and of every later stage, and records KEY as the stage's inputs.
# Make calls it when the content of a stage's inputs changed, so a restored build folder is
# reused exactly as far as its inputs are unchanged.
set -e
results=$1
keys=$2
stage=$3
key=$4

stages="synth constraints floorplan place cts grt route eco finish views"
patterns_synth="1_*"
patterns_constraints="1_synth.*"
patterns_floorplan="2_*"
patterns_place="3_*"
patterns_cts="4_*"
patterns_grt="5_1_* route.guide"
patterns_route="5_2_* 5_3_* 5_route.* *.rsz.v"
patterns_eco="5_4_*"
patterns_finish="6_*"
patterns_views=""

later=0
for name in $stages; do
  [ "$name" = "$stage" ] && later=1
  [ $later = 1 ] || continue
  patterns=patterns_$name
  for pattern in ${!patterns}; do
    rm -f $results/$pattern
  done
  rm -f $keys/$name-*
done

# A changed constraint file reaches synthesis through the copy that the flow keeps beside the
# netlist, so the netlist itself is kept.
if [ "$stage" = constraints ] && [ -f $results/1_2_yosys.sdc ]; then
  cp "$5" $results/1_2_yosys.sdc
fi

mkdir -p $keys
touch $keys/$stage-$key
