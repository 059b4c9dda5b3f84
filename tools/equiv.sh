#!/usr/bin/env bash
# Equivalence of the placed netlist to the RTL

set -euo pipefail

netlist=""
if [[ ${1:-} == --netlist ]]; then
    netlist=$(realpath "$2")
    shift 2
fi
if (( $# < 2 )); then
    echo "usage: tools/equiv.sh [--netlist FILE] WORK_DIR SOURCES.." >&2
    exit 2
fi
work_link=$1
shift
sources=("$@")
top=$DESIGN_NAME
wall_budget=900

# Resolve the work folder, since the checker refuses paths through a symbolic link
mkdir -p "$work_link"
work=$(realpath "$work_link")
inputs=$work/inputs
rm -rf "$inputs" "$work"/job.yaml "$work"/eqcheck.log "$work"/report.json
mkdir -p "$inputs"
echo "equiv: working in $work"

# Write the placed netlist
if [[ -z $netlist ]]; then
    netlist=$inputs/3_place.v
    NETLIST=$netlist LAYOUT_SCRIPT=flow/netlist.tcl \
        laypnr --no-guess -exit -no_init -no_splash -threads 8 tools/layout_stage.tcl
else
    cp "$netlist" "$inputs/$(basename "$netlist")"
    netlist=$inputs/$(basename "$netlist")
    echo "equiv: checking the given netlist $netlist"
fi

# Take the scan outputs off a copy of the netlist
# They stay tied low in the RTL while the netlist drives them from the chains, so both sides drop them.
candidate=$inputs/candidate.v
python3 - "$netlist" "$candidate" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('equiv: the netlist has no scan_out port')
kept = ',\n    '.join(port for port in ports if port != 'scan_out')
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;', r'\1wire\2 scan_out;', text, count=1, flags=re.M)
if count != 1:
    sys.exit('equiv: no declaration of scan_out in the netlist')
open(target, 'w').write(text)
print(f'equiv: {target} written without scan_out')
EOF

# List the slow corner libraries, macros last
libraries=()
for flavour in LVT RVT SLVT; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    for group in INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120; do
        libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$(printf "$group" "$flavour").lib.gz")
    done
done
for macro in $MACROS; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

# Write the reference without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out --threads 8 \
    --findings "$inputs/ref_findings.txt" -o "$inputs/ref.v" "${sources[@]}"
echo "equiv: reference written, findings: $(cut -d' ' -f1 "$inputs/ref_findings.txt" | sort | uniq -c | xargs)"

# Copy the synthesis stages, which guide the search
if [[ ! -f $RESULTS_DIR/synth_stages/hints.lec ]]; then
    echo "equiv: no synthesis stages in $RESULTS_DIR/synth_stages; synthesize again" >&2
    exit 1
fi
cp -r "$RESULTS_DIR/synth_stages" "$inputs/stages"

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/candidate.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_line', 'clk_fab', 'clk_cfg']
constants: {scan_clk: 0, scan_en: 0, test_mode: 0}
control_rule: off
hints: ['inputs/stages']
threads: 8
budget_wall_s: $wall_budget
log_file: 'eqcheck.log'
report_json: 'report.json'
EOF

# Run the check
echo "equiv: three clocks, so control_rule is off and glitches and clock crossings are not checked"
echo "equiv: scan_clk, scan_en and test_mode held at 0, scan_out left out of both designs"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
echo "equiv: eqcheck ended with exit $status after $(( $(date +%s) - start )) s"
case $status in
    0) echo "equiv: pass, the placed netlist is equivalent to the RTL" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, the check could not run" ;;
esac
exit $status
