#!/bin/sh
# Usage: tools/simulate.sh FILES.f TOP [random SEED MODULE] [+PLUSARG ...]
# With "random SEED MODULE" the simulation starts MODULE from a random two-state state.
files=$1
top=$2
shift 2
start=""
if [ "${1:-}" = random ]; then
    start="--two-state=random:$2 --two-state-module $3"
    shift 3
fi
exec ${POPPY:-poppy} sim -f "$files" --top "$top" --threads 4 $start "$@"
