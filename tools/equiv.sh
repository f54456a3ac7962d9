#!/bin/bash
# Equivalence of a netlist with the RTL, run in a folder of its own
set -euo pipefail

netlist=$(realpath "$1")
# eqcheck refuses paths through a symbolic link, so the folder is resolved first
folder=$(realpath -m "$2")
synth_tool=${SYNTH_TOOL:-gatesyn}
equiv_tool=${EQUIV_TOOL:-eqcheck}

rm -rf "$folder"
mkdir -p "$folder/in"

# Pads are read as buffers from a copy of the I/O library without its pad marks. As boxes they
# would hide scan_en and test_mode from the core, and the constants would hold at the pins alone.
io_lib=$folder/in/$(basename "$IO_SLOW_LIB")
grep -v -E '^\s*(pad_cell|is_pad)\s*:\s*true\s*;' "$IO_SLOW_LIB" > "$io_lib"

# Reference
libs=("$STDCELL_SLOW_LIB" "$io_lib" $SRAM_SLOW_LIBS)
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
$synth_tool ref --top "$SYNTH_TOP" "${lib_options[@]}" --remove-port scan_out \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" \
    -I "$RTL_DIR" --threads "${THREADS:-8}" $SYNTH_SOURCES > "$folder/ref.log" 2>&1

# Netlist without the scan outputs
# The RTL ties scan_out low and the stitching drives it from the chains, so the port is taken
# off the copy and the output pads get the RTL's constant again.
perl -0pe '
    s{^(module \Q'"$SYNTH_TOP"'\E\s*\()(.*?)\);}{my ($head, $list) = ($1, $2); $list =~ s/,\s*scan_out\b//; "$head$list);"}sme;
    s{^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;}{$1wire $2scan_out;}m;
    s{(u_pad_scan_out_\d+\s*\(\s*\.c2p\()[^)]*\)}{${1}1'"'"'b0)}g;
' "$netlist" > "$folder/in/netlist.v"

# Job
# The reference holds an x where the RTL reads past an array end, so golden_x is dont_care.
# The search ends at the first difference, which is enough to fail.
quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$SYNTH_TOP'
verilog_design2_top: '$SYNTH_TOP'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'adc_clk', 'spi_sck']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET:-1200}
max_reported_differences: 1
report_json: 'report.json'
log_file: 'check.log'
EOF

cd "$folder"
status=0
$equiv_tool --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis: suspect' run.log || tail -5 run.log

# Exit 0 when equal, 1 when a difference is proven, 2 for no answer or a refused input
case $status in
    0|1) exit $status ;;
    *) exit 2 ;;
esac
