#!/usr/bin/env bash
# Reset X check in Poppy

set -euo pipefail

usage() {
    echo "usage: tools/xcheck.sh [--seed N] [--random-start S] [--lengths LINE,FAB,CFG] [--fault x-map-req|assertions-from-start]" >&2
    exit 2
}

seed=1
random_start=""
lengths=""
fault=""
while (( $# )); do
    case $1 in
        --seed) seed=$2; shift 2 ;;
        --random-start) random_start=$2; shift 2 ;;
        --lengths) lengths=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        *) usage ;;
    esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$root/build/xcheck
cells=$work/cells
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=tests/xcheck/reset_xcheck_tb.sv
expected_phases=4

command -v poppy >/dev/null || { echo "xcheck: poppy is not on PATH" >&2; exit 2; }
mkdir -p "$cells"

# Copy the kit's cell models under the LVT names that the RTL instantiates.
# The kit ships Verilog for RVT only, and the function of a cell is the same
# in every threshold flavour.
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$file" > "$cells/${file/_RVT_/_LVT_}"
done
for cell in AO22x2 INVx2 ICGx4; do
    grep -q "^module ${cell}_ASAP7_75t_L " "$cells"/*.v || { echo "xcheck: no kit model of $cell" >&2; exit 2; }
done

# Make a bench copy with other reset lengths or a faulty input
name=xcheck
if [[ -n $lengths || -n $fault ]]; then
    mkdir -p "$work/fault"
    copy=$work/fault/reset_xcheck_tb.sv
    cp "$bench" "$copy"
    if [[ -n $lengths ]]; then
        IFS=, read -r line_cycles fab_cycles cfg_cycles <<< "$lengths"
        [[ $line_cycles =~ ^[0-9]+$ && $fab_cycles =~ ^[0-9]+$ && $cfg_cycles =~ ^[0-9]+$ ]] || usage
        name=${name}_lengths_${line_cycles}_${fab_cycles}_${cfg_cycles}
        sed -i -e "s/LINE_RESET_CYCLES = 16;/LINE_RESET_CYCLES = $line_cycles;/" \
               -e "s/FAB_RESET_CYCLES = 16;/FAB_RESET_CYCLES = $fab_cycles;/" \
               -e "s/CFG_RESET_CYCLES = 8;/CFG_RESET_CYCLES = $cfg_cycles;/" "$copy"
        for setting in "LINE_RESET_CYCLES = $line_cycles;" "FAB_RESET_CYCLES = $fab_cycles;" \
                       "CFG_RESET_CYCLES = $cfg_cycles;"; do
            grep -q "localparam int $setting" "$copy" || { echo "xcheck: could not set $setting" >&2; exit 2; }
        done
    fi
    case $fault in
        "") ;;
        x-map-req)
            name=${name}_x_map_req
            sed -i "s/logic         map_req = 1'b0;/logic         map_req = 1'bx;/" "$copy"
            grep -q "map_req = 1'bx;" "$copy" || { echo "xcheck: could not drive map_req unknown" >&2; exit 2; }
            ;;
        assertions-from-start)
            name=${name}_assertions_from_start
            sed -i '/^    \$assertoff(0, dut);$/d' "$copy"
            ! grep -q 'assertoff' "$copy" || { echo "xcheck: could not keep the assertions on" >&2; exit 2; }
            ;;
        *) usage ;;
    esac
    mv "$copy" "$work/fault/$name.sv"
    bench=$work/fault/$name.sv
fi

# Write the file list
list=$work/$name.f
{
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^|$root/|"
    ls "$root"/rtl/models/fakeram*.sv "$root"/rtl/models/fakeregfile_128x64.sv
    for file in "$cells"/*.v; do
        echo "-v $file"
    done
    realpath "$bench"
} > "$list"
echo "xcheck: file list $list, seed $seed"

# Run four-state from an unknown start, or the design two-state from a random one
options=()
if [[ -n $random_start ]]; then
    name=${name}_random_$random_start
    options=(--two-state=random:"$random_start" --two-state-module rosendale_gfp)
fi
log=$work/$name.log
status=0
poppy sim -f "$list" --top reset_xcheck_tb --seed "$seed" --threads 1 --build-threads 2 --repeat \
    -timeout 1000000000000 "${options[@]}" 2>&1 | tee "$log" || status=$?

# Judge by the exit and by the bench's closing line
closing=$(grep -E '^xcheck: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if (( status != 0 )); then
    echo "xcheck: FAIL, the simulator exited $status (log $log)"
    exit 1
fi
if [[ $closing != "xcheck: $expected_phases passed, 0 failed" ]]; then
    echo "xcheck: FAIL, closing line '${closing:-missing}' (log $log)"
    exit 1
fi
echo "xcheck: PASS, no control output unknown after any reset (log $log)"
