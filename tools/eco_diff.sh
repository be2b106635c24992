#!/bin/sh
# eco_diff.sh RTL_FILES BASE_NETLIST NEW_NETLIST WORK_DIR MACRO_LIBS MACROS MACRO_INSTANCES
# Finds the endpoints whose function the new RTL changes, by eqcheck of the new RTL against
# the base netlist, takes their cones from the new netlist into the base one
# (scripts/eco_cones.py), and proves the patched netlist equal to the new RTL. Points that the
# proof still finds are added and the round repeated, three rounds at most. Writes
# WORK_DIR/patch.json, patch.tcl, points.txt, patched.v and result.txt; only a proof of equality passes.
set -euf
rtl_files=$1
base=$2
new=$3
work=$4
macro_libs=$5
macros=$6
instances=$7
root=$(pwd)
mkdir -p "$work"
rm -f "$work/result.txt" "$work/patch.json" "$work/patch.tcl"

lib_args=""
for vt in L R SL; do
  lib_args="$lib_args --lib $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*"
done
for lib in $macro_libs; do
  lib_args="$lib_args --lib $lib"
done
macro_args=""
for macro in $macros; do
  macro_args="$macro_args --macro $macro"
done
instance_args=""
for instance in $instances; do
  instance_args="$instance_args --macro-instance $instance"
done
base_stages=$(dirname "$base")/stages

# the new RTL against the base netlist: a difference is expected, with its points listed
set +e
EQUIV_STAGES=$base_stages tools/equivalence.sh "$rtl_files" "$base" citrine_pcl "$work/diff0" scan_out scan_en=0 "$macro_libs" > "$work/diff0.log" 2>&1
set -e
python3 tools/eco_points.py --report "$work/diff0/report.json" $instance_args --out "$work/points.txt"

round=1
while :; do
  # shellcheck disable=SC2086
  python3 scripts/eco_cones.py --base "$base" --new "$new" $lib_args $macro_args \
    --points "$work/points.txt" --out "$work/patch.json" --tcl "$work/patch.tcl" --netlist "$work/patched.v" --report "$work/cones.txt"
  set +e
  EQUIV_STAGES=$base_stages tools/equivalence.sh "$rtl_files" "$work/patched.v" citrine_pcl "$work/proof$round" scan_out scan_en=0 "$macro_libs" > "$work/proof$round.log" 2>&1
  status=$?
  set -e
  if [ $status -eq 0 ]; then
    python3 tools/eco_points.py --report "$work/proof$round/report.json" --equal --out /dev/null
    echo "eco: the base netlist with the patch ($(grep -c . "$work/points.txt") endpoints) proved equal to the new RTL in round $round" | tee "$work/result.txt"
    exit 0
  fi
  if [ $round -ge 3 ]; then
    echo "eco: the patched netlist still differs from the new RTL after $round rounds, see $work/proof$round.log"
    exit 1
  fi
  python3 tools/eco_points.py --report "$work/proof$round/report.json" $instance_args --out "$work/more.txt"
  sort -u "$work/points.txt" "$work/more.txt" > "$work/points.next"
  mv "$work/points.next" "$work/points.txt"
  round=$((round + 1))
done
