#!/bin/bash
# The guards of the ECO round's incremental routing (flow/eco_reroute.tcl and
# flow/eco_setup_repair.tcl): the round goes on when only the changed nets
# were routed again and stops when every net was, violations left by detailed
# routing stop it unless ALLOW_VIOLATIONS=1, and its setup repair leaves
# buffers in place while the global router follows the edits.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/tests/eco}
mkdir -p $out
run() {
  CASE=$1 DDP_ROOT=$PWD openroad -no_init -no_splash -exit tests/eco/reroute_guard.tcl > $out/$1.log 2>&1
}
repair() {
  STEP=repair CASE=$1 OUT=$out DDP_ROOT=$PWD openroad -no_init -no_splash -threads 1 -exit tests/eco/buffer_removal.tcl \
    > $out/buffer_removal_$1.log 2>&1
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
if ! run violations && grep -q "detailed routing among the kept wires ends with 12 violations" $out/violations.log; then
  echo "PASS a round whose detailed routing leaves violations stops without ALLOW_VIOLATIONS"
else
  echo "FAIL a round went on with violations left and ALLOW_VIOLATIONS unset ($out/violations.log)"; status=1
fi
if run allowed && grep -q "reroute_guard: allowed passed" $out/allowed.log; then
  echo "PASS a round with ALLOW_VIOLATIONS goes on with the violations left to sign-off"
else
  echo "FAIL a round with ALLOW_VIOLATIONS stopped on its violations ($out/allowed.log)"; status=1
fi

rm -f $out/eco_chain.odb
if ! STEP=build OUT=$out DDP_ROOT=$PWD openroad -no_init -no_splash -threads 1 -exit tests/eco/buffer_removal.tcl \
    > $out/buffer_removal_build.log 2>&1 || [ ! -s $out/eco_chain.odb ]; then
  echo "FAIL the test block for the setup repair was not built ($out/buffer_removal_build.log)"; exit 1
fi
if repair changed && grep -q "buffer_removal: changed passed" $out/buffer_removal_changed.log \
    && ! grep -q "GRT-0703\|UnbufferMove" $out/buffer_removal_changed.log; then
  echo "PASS setup repair of an ECO round that routes its changed nets keeps the buffers and routes"
else
  echo "FAIL setup repair of an ECO round that routes its changed nets ($out/buffer_removal_changed.log)"; status=1
fi
if ! repair unguarded && grep -q "ERROR GRT-0703" $out/buffer_removal_unguarded.log; then
  echo "PASS setup repair with buffer removal stops with GRT-0703 while the router follows the edits"
else
  echo "FAIL buffer removal under incremental global routing no longer stops with GRT-0703 ($out/buffer_removal_unguarded.log)"; status=1
fi
exit $status
