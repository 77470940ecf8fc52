#!/bin/bash
# ---------------------------------------------------------------
# equiv.sh : eqcheck proof of a layout netlist against the RTL
# ---------------------------------------------------------------
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$BUILD_DIR")/stages
lib=$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libs=("$lib")
for macro_lib in $MACRO_LIBS_SLOW; do
  libs+=("$(realpath "$macro_lib")")
done

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so both sides lose them.
gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --threads "$THREADS" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

perl -0777 -pe 's/,\s*scan_out\s*\)/)/; s/(\(|\n)\s*scan_out\s*,/$1/;
                s/\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;/wire$1 scan_out;/' \
  "$netlist" > "$work/in/net.v"

hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# An x of the RTL may take any value where the reference holds one
golden_x=free
touch "$work/in/findings.txt"
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"
fi

# ----------------------------------------------------------------
# Job
# ----------------------------------------------------------------
clocks=$(printf "'%s', " $CLOCKS)
control_rule=""
if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
  control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
$control_rule
$hints
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
