#!/usr/bin/env bash
# ==============================================================================
# equiv_rtl.sh : eqcheck proof of a netlist against the RTL
# ==============================================================================

set -euo pipefail

if [[ $# -lt 7 ]]; then
  echo "usage: $0 WORK_DIR NETLIST.v TOP STAGES_DIR DEFINES UNCOMPARED_OUTPUTS RTL_FILES..." >&2
  exit 2
fi

work=$(realpath -m "$1")
netlist=$2
top=$3
stages=$(realpath "$4")
defines=$5
uncompared=$6
shift 6
rtl=("$@")

# eqcheck refuses linked paths and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Outputs that scan stitching rewired become inner wires of the netlist
remove_options=()
for port in $uncompared; do
  remove_options+=(--remove-port "$port")
  perl -0pi -e "s/(module\s+$top\s*\([^;]*?)[,\s]*\b$port\b([^;]*?\);)/\$1\$2/; \
                s/\boutput\s+((\[[^\]]*\]\s*)?)$port;/wire \$1$port;/" "$work/in/net.v"
done

define_options=()
for define in $defines; do
  define_options+=(-D "$define")
done

libraries=$(tclsh <<'TCL'
source flow/common/platform.tcl
puts [join [concat [liberty_files ss] [sram_liberty_files]] " "]
TCL
)
library_options=()
for file in $libraries; do
  library_options+=(--lib "$file")
done

# The reference is the RTL as written, with the SRAMs as boxes
gatesyn ref --top "$top" "${library_options[@]}" --ignore-assertions "${define_options[@]}" "${remove_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/findings.txt" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; exit 1; }

quoted=$(for file in $libraries; do printf "'%s', " "$file"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1200
report_json: report.json
YAML

cd "$work"
if eqcheck --config job.yaml > eqcheck.log 2>&1; then
  grep -o 'Verdict: .*' eqcheck.log || tail -2 eqcheck.log
else
  status=$?
  grep -o 'Verdict: .*' eqcheck.log || tail -5 eqcheck.log
  echo "equivalence: exit $status, see $work/eqcheck.log"
  exit 1
fi
