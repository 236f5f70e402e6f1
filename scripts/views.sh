#!/bin/bash
set -euo pipefail

(( $# == 2 )) || { echo "usage: scripts/views.sh RESULTS OUT" >&2; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m -s --relative-to=$root "$1")
out=$(realpath -m -s --relative-to=$root "$2")
cd $root

threads=4
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
rules=$PDK_ROOT/sky130A/libs.tech/openlane
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
declare -A extraction=([ss_100C_1v60]=max [tt_025C_1v80]=nom [ff_n40C_1v95]=min)

# INPUTS
missing=0
need() {
  for file in "$@"; do
    if [[ ! -s $file ]]; then
      echo "views: missing input $file" >&2
      missing=1
    fi
  done
}
need $results/6_final.odb $results/6_final.gds $results/6_final.v sdc/ddp.sdc
for corner in $corners; do
  need $cells/sky130_fd_sc_hd__$corner.lib $rules/rules.openrcx.sky130A.${extraction[$corner]}.calibre
done
srams=$(ls build/flow/views/*.lib 2> /dev/null | tr '\n' ' ' || true)
if (( $(wc -w <<< "$srams") != 2 )); then
  echo "views: expected two SRAM Liberty files in build/flow/views (make macros), found: $srams" >&2
  missing=1
fi
for tool in openroad sha256sum; do
  command -v $tool > /dev/null || { echo "views: $tool not found" >&2; missing=1; }
done
(( missing == 0 )) || exit 1

if [[ -e $out && ! -d $out/logs ]]; then
  echo "views: $out exists and holds no earlier views, so it is left alone" >&2
  exit 1
fi
rm -rf $out
mkdir -p $out/logs
db=$results/6_final.odb
begin=$SECONDS

# MODEL CONSTRAINTS
# write_timing_model adds the input driver's delay to every arc, so the
# timing views are written from the constraints without set_driving_cell.
drivers=$(grep -c '^set_driving_cell ' sdc/ddp.sdc || true)
if (( drivers != 1 )); then
  echo "views: sdc/ddp.sdc has $drivers set_driving_cell lines, 1 expected" >&2
  exit 1
fi
model_sdc=$out/logs/model.sdc
{
  echo "# Written by scripts/views.sh: sdc/ddp.sdc without set_driving_cell, for write_timing_model"
  grep -v '^set_driving_cell ' sdc/ddp.sdc
} > $model_sdc

# SESSIONS
# Each session writes its own log and must end with its done line. At most
# two run at once.
session() {
  local name=$1 script=$2 start=$SECONDS
  shift 2
  if env "$@" openroad -no_init -no_splash -threads $threads -exit $script > $out/logs/$name.log 2>&1 \
      && grep -q "^views: .* done$" $out/logs/$name.log; then
    echo "views: $name $((SECONDS - start)) s"
  else
    echo "views: $name failed after $((SECONDS - start)) s, see $out/logs/$name.log" >&2
    tail -5 $out/logs/$name.log >&2
    return 1
  fi
}
running=()
launch() {
  session "$@" &
  running+=($!)
}
collect() {
  local status=0
  for pid in "${running[@]}"; do
    wait $pid || status=1
  done
  running=()
  (( status == 0 )) || exit 1
}
launch_corner() {
  launch $1 scripts/views_corner.tcl CORNER=$1 DB=$db SDC=$model_sdc \
    LIBS="$cells/sky130_fd_sc_hd__$1.lib $srams" \
    RULES=$rules/rules.openrcx.sky130A.${extraction[$1]}.calibre \
    SPEF=$out/ddp_$1.spef LIB=$out/ddp_$1.lib
}

# LAYOUT AND CORNERS
cp $results/6_final.gds $out/ddp.gds
launch layout scripts/views_layout.tcl DB=$db OUT=$out FLOW_NETLIST=$results/6_final.v
launch_corner ss_100C_1v60
collect
launch_corner tt_025C_1v80
launch_corner ff_n40C_1v95
collect

# MODES
# The port delays of sdc/ddp.sdc refer to the register nearest the mean
# clock arrival, which is taken at the slow corner with its parasitics.
for mode in func shift; do
  launch $mode scripts/views_sdc.tcl SIGNOFF_MODE=$mode DB=$db \
    LIBS="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $srams" \
    SPEF=$out/ddp_ss_100C_1v60.spef OUT_SDC=$out/ddp_$mode.sdc
done
collect

# READ BACK
launch check scripts/views_check.tcl DB=$db LEF=$out/ddp.lef \
  LIBS="$(for corner in $corners; do echo -n "$out/ddp_$corner.lib "; done)"
collect
grep -E "^(PASS|FAIL|views:) " $out/logs/check.log | grep -v " done$"

# MANIFEST
files="ddp.gds ddp.lef ddp.v ddp_pg.v ddp_func.sdc ddp_shift.sdc"
for corner in $corners; do
  files="$files ddp_$corner.lib ddp_$corner.spef"
done
for file in $files; do
  if [[ ! -s $out/$file ]]; then
    echo "views: $out/$file is missing or empty" >&2
    exit 1
  fi
done
source=$(sha256sum $db | cut -d' ' -f1)
{
  echo "# Written by scripts/views.sh from $db (sha256 $source) at commit $(git describe --always --dirty)"
  echo "# sha256, bytes, file"
  (cd $out && for file in $files; do
    echo "$(sha256sum $file | cut -d' ' -f1) $(stat -c %s $file) $file"
  done)
} > $out/MANIFEST
cat $out/MANIFEST
echo "views: done in $((SECONDS - begin)) s"
