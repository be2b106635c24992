#!/bin/sh
# equivalence.sh RTL_FILES NETLIST TOP WORK_DIR REMOVED_PORTS CONSTANTS MACRO_LIBS
# Proves a layout netlist equal to the RTL with eqcheck. The scan outputs leave both sides,
# the constants (NAME=VALUE) hold the scan enable low, and only exit 0 passes.
set -eu
rtl_files=$1
netlist=$2
top=$3
work=$4
removed=$5
constants=$6
macro_libs=$7
stages=${EQUIV_STAGES:-$(dirname "$(dirname "$netlist")")/synth/stages}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
root=$(pwd)
rm -rf "$work/in" "$work/result.txt"
mkdir -p "$work/in"

libs=""
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs="$libs $(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz)"
  done
  libs="$libs $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
libs="$libs $macro_libs"

lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
port_words=""
for port in $removed; do
  port_words="$port_words --remove-port $port"
done
sources=""
for file in $rtl_files; do
  sources="$sources $root/$file"
done

# reference from the RTL, without the scan outputs
gatesyn ref --top "$top" $lib_words $port_words -o "$work/in/ref.v" --findings "$work/in/findings.txt" $sources \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# the netlist without the scan outputs
python3 "$root/scripts/strip_ports.py" "$netlist" "$work/in/net.v" $removed
cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  printf "constants: {"
  first=1
  for pair in $constants; do
    [ $first -eq 1 ] || printf ", "
    printf "%s: %s" "${pair%%=*}" "${pair#*=}"
    first=0
  done
  echo "}"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "hints: ['in/stages']"
  echo "threads: ${LAYOUT_THREADS:-4}"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status, see $work/run.log"
  exit 1
fi
echo "equivalence: $top proved equal to its RTL" | tee result.txt
