#!/bin/bash
# Full sign-off of the final database: the sign-off command in the background
# and the project's own scripts beside it. An own script that fails must stand
# in signoff/pending under its key, and one that passes must not.
set -uo pipefail

# One outline a run: base (signoff/ddp.toml) or strip (signoff/ddp_strip.toml),
# whose own script keys carry a strip- prefix.
outline=${1:-base}
case $outline in
  base) config=ddp; prefix=""; utilization=42 ;;
  strip) config=ddp_strip; prefix="strip-"; utilization=48 ;;
  *) echo "usage: scripts/signoff.sh [base|strip]"; exit 2 ;;
esac
results=build/flow/results/sky130hd/ddp/${outline}_eco
out=build/signoff/$outline
threads=${NUM_CORES:-8}
libs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
views=$(ls build/flow/views/*.lib | tr '\n' ' ')
openroad="openroad -no_init -no_splash -threads $threads -exit"
mkdir -p $out

for file in $results/6_final.odb $results/6_final.gds $results/6_final.v $results/6_final.spef; do
  test -s $file || { echo "missing $file"; exit 1; }
done

# RECORD=1 renews runs/signoff.csv, after a change that moves the figures.
record=""
if [ "${RECORD:-0}" = 1 ]; then
  record=--record
fi
signoff run signoff/$config.toml --out $out/$config $record > $out/$config.log 2>&1 &
command=$!

failed=()
passed=()
run() {
  local key=$prefix$1
  shift
  if "$@" > $out/$key.log 2>&1; then
    passed+=($key)
    echo "PASS $key"
  else
    failed+=($key)
    echo "FAIL $key ($out/$key.log)"
  fi
  tail -3 $out/$key.log
}

# OWN SCRIPTS
run scan-shift tests/scan/run.sh $results/6_final.v $out/scan
run reset-xcheck tests/xcheck/run.sh $results/6_final.v $out/xcheck
run idle-power scripts/idle_power.sh $results/6_final.v $results/6_final.spef $out/power
run floorplan env DB=$results/6_final.odb CONFIG=flow/floorplan.mk UTILIZATION=$utilization $openroad scripts/check_floorplan.tcl
run clock-tree-slow env LIBS="$libs/sky130_fd_sc_hd__ss_100C_1v60.lib $views" DB=$results/6_final.odb \
  SPEF=$results/6_final.spef MAX_GAP_NS=0.15 $openroad scripts/clock_tree.tcl
run clock-tree-fast env LIBS="$libs/sky130_fd_sc_hd__ff_n40C_1v95.lib $views" DB=$results/6_final.odb \
  SPEF=$results/6_final.spef MAX_GAP_NS=0.15 $openroad scripts/clock_tree.tcl
run clear-timing env LIBS="$libs/sky130_fd_sc_hd__ss_100C_1v60.lib $views" DB=$results/6_final.odb \
  SPEF=$results/6_final.spef $openroad scripts/clear_timing.tcl
if [ $outline = strip ]; then
  run outline env BASE=build/flow/results/sky130hd/ddp/base_eco/6_final.odb REDUCED=$results/6_final.odb \
    $openroad scripts/check_outline.tcl
fi

# SIGN-OFF COMMAND
wait $command
verdict=$(tail -1 $out/$config.log)
echo "signoff: $verdict"

status=0
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac
for key in "${failed[@]}"; do
  if grep -q "^$key " signoff/pending; then
    echo "OPEN $key (signoff/pending)"
  else
    echo "UNLISTED FAILURE $key"
    status=1
  fi
done
for key in "${passed[@]}"; do
  if grep -q "^$key " signoff/pending; then
    echo "LISTED BUT PASSING $key: remove its row from signoff/pending"
    status=1
  fi
done
exit $status
