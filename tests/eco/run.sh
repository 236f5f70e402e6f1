#!/bin/bash
# The guards of the ECO round's incremental routing (flow/eco_reroute.tcl):
# the round goes on when only the changed nets were routed again, and stops
# when every net was.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/tests/eco}
mkdir -p $out
run() {
  CASE=$1 DDP_ROOT=$PWD openroad -no_init -no_splash -exit tests/eco/reroute_guard.tcl > $out/$1.log 2>&1
}
status=0
if run changed && grep -q "reroute_guard: changed passed" $out/changed.log; then
  echo "PASS guard lets an ECO round go on when only its changed nets are routed again"
else
  echo "FAIL guard stopped a round that routed only its changed nets ($out/changed.log)"; status=1
fi
if ! run all && grep -q "incremental global routing routed 123565 nets, more than the 795 that changed" $out/all.log; then
  echo "PASS guard stops an ECO round whose global routing routed every net again"
else
  echo "FAIL guard let a round go on that routed every net again ($out/all.log)"; status=1
fi
exit $status
