#!/bin/bash
# Runs the last repair's route (flow/common/eco_route_finish.tcl, the command given) in sessions of
# its own, one after another, until a session ends without naming the next one in
# build/$ECO_DESIGN/${ECO_STAGE}_next.tcl. A session that started the next one itself stayed in
# memory beneath it, and the chain of a round, its check and the next round ran the machine out
# of memory.
set -euo pipefail
next="build/${ECO_DESIGN:?}/${ECO_STAGE:?}_next.tcl"
rm -f "$next"
for session in $(seq 1 40); do
  # the command may begin with settings (the top's THREADS=12 openroad ...)
  env "$@"
  if [ ! -f "$next" ]; then
    exit 0
  fi
  echo "eco route: session $session names a next one: $(tr '\n' ' ' < "$next")"
done
echo "eco route: 40 sessions and no end" >&2
exit 1
