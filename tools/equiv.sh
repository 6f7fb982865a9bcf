#!/bin/sh
# Equivalence with the RTL

# Take the netlist from the command line and the settings from make
set -e
netlist=$1
[ -s "$netlist" ] || { echo "FAIL: netlist $netlist is missing"; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
work=$(realpath "$BUILD_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Libraries of the slow corner, as synthesis read them
libs=""
for vt in $SYNTH_VT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs="$libs $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)"
    done
done
for macro in $DESIGN_MACROS; do
    libs="$libs $lib_dir/$macro.lib"
done
lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done

echo "Reference of the RTL without scan_out"
gatesyn ref --top "$DESIGN_TOP" $lib_flags --remove-port scan_out -I "$RTL_DIR" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
# Names in use are listed too; show only what bears on the proof
if grep -q -v -E '^(wire|memory|module|file|box) ' "$work/in/findings.txt"; then
    echo "Reference findings:"
    grep -v -E '^(wire|memory|module|file|box) ' "$work/in/findings.txt"
fi

echo "Netlist copy without scan_out"
sed -e '/^ *output \[7:0\] scan_out;/d' \
    -e '/^ *assign scan_out\[[0-9]*\] = /d' \
    -e 's/^\( *scan_in\),$/\1);/' \
    -e '/^ *scan_out);$/d' \
    "$netlist" > "$work/in/net.v"
if grep -q 'scan_out\[' "$work/in/net.v"; then
    echo "FAIL: scan_out is still in the netlist copy"
    exit 1
fi
if [ -d "$BUILD_DIR/synth_stages" ]; then
    cp -r "$BUILD_DIR/synth_stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${FLOW_THREADS}
budget_wall_s: ${EQUIV_WALL:-1500}
$hints
JOB

echo "Proving $netlist against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
    0) echo "PASS: equivalent (scan_en held at 0, scan_out left out, control rule off)";;
    1) echo "FAIL: not equivalent, see $work/run.log";;
    2) echo "FAIL: no answer within the budget, see $work/run.log";;
    *) echo "FAIL: eqcheck ended with $status, see $work/run.log";;
esac
exit $status
