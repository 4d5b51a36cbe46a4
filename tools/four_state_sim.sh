#!/bin/bash
# four-state simulation of the bench: FILELIST TOP SEED PLUSARGS...
# the register start state is drawn from the seed
set -u
files=$1
top=$2
seed=$3
shift 3
cache=${FOUR_STATE_CACHE:-build/bench/four_state}
mkdir -p "$cache"
exec poppy sim --cache "$cache" --build-threads 2 --threads 1 -f "$files" --top "$top" --seed "$seed" -initreg random:$seed "$@"
