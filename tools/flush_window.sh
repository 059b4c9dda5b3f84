#!/usr/bin/env bash
# Flush window ABORTED test in Poppy or Verilator

set -euo pipefail

usage() {
    echo "usage: tools/flush_window.sh [--rtl REV] [--seed N] [--rounds N] [--case NAME] [--verilator] [--limit SECONDS]" >&2
    exit 2
}

revision=""
seed=1
rounds=8
only_case=""
verilator=0
limit=900
while (( $# )); do
    case $1 in
        --rtl) (( $# >= 2 )) || usage; revision=$2; shift 2 ;;
        --seed) (( $# >= 2 )) || usage; seed=$2; shift 2 ;;
        --rounds) (( $# >= 2 )) || usage; rounds=$2; shift 2 ;;
        --case) (( $# >= 2 )) || usage; only_case=$2; shift 2 ;;
        --verilator) verilator=1; shift ;;
        --limit) (( $# >= 2 )) || usage; limit=$2; shift 2 ;;
        *) usage ;;
    esac
done
[[ $seed =~ ^[0-9]+$ && $rounds =~ ^[1-9][0-9]*$ && $limit =~ ^[1-9][0-9]*$ ]] || usage

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$root/build/flush_window
bench=$root/tests/flush_window/flush_window_tb.sv
top=flush_window_tb

command -v timeout >/dev/null || { echo "flush_window: timeout is not on PATH" >&2; exit 2; }
mkdir -p "$work"

# Take the RTL from the working tree, or from a revision with that revision's file list
name=working
rtl_root=$root
if [[ -n $revision ]]; then
    commit=$(git rev-parse --verify --quiet "$revision^{commit}") || { echo "flush_window: no revision $revision" >&2; exit 2; }
    name=rtl_${revision//[^A-Za-z0-9._-]/_}
    rtl_root=$work/$name
    rm -rf "$rtl_root"
    mkdir -p "$rtl_root"
    git show "$commit:design.json" > "$rtl_root/design.json"
fi
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$rtl_root/design.json" \
    > "$work/$name.rtl.txt"
[[ -s $work/$name.rtl.txt ]] || { echo "flush_window: design.json lists no files" >&2; exit 2; }
if [[ -n $revision ]]; then
    while read -r file; do
        mkdir -p "$rtl_root/$(dirname "$file")"
        git show "$commit:$file" > "$rtl_root/$file"
    done < "$work/$name.rtl.txt"
    echo "flush_window: RTL from revision $revision ($commit) in $rtl_root"
fi

# Write the file list
list=$work/$name.f
{
    sed "s|^|$rtl_root/|" "$work/$name.rtl.txt"
    ls "$root"/rtl/models/fakeram*.sv "$root"/rtl/models/fakeregfile_128x64.sv
    for cell in AO22x2 ICGx4 INVx2; do
        echo "-v $root/rtl/models/${cell}_ASAP7_75t_L.sv"
    done
    echo "$root/model/gfp_ref_pkg.sv"
    echo "$bench"
} > "$list"
while read -r entry; do
    [[ -f ${entry#-v } ]] || { echo "flush_window: missing source ${entry#-v }" >&2; exit 2; }
done < "$list"

plusargs=(+seed="$seed" +rounds="$rounds")
[[ -z $only_case ]] || plusargs+=(+case="$only_case")
echo "flush_window: file list $list, seed $seed, $rounds rounds${only_case:+, case $only_case}"

# Build and run in the simulator, or build with Verilator, or with the command in VERILATE that takes its options
status=0
if (( verilator )); then
    read -r -a verilate <<< "${VERILATE:-verilator}"
    command -v "${verilate[0]}" >/dev/null || { echo "flush_window: ${verilate[0]} is not on PATH" >&2; exit 2; }
    log=$work/$name.verilator.log
    objects=$work/$name.obj
    rm -rf "$objects"
    echo "flush_window: building with ${verilate[*]} in $objects"
    "${verilate[@]}" --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module "$top" -Mdir "$objects" \
        -j 8 -o bench -f "$list" > "$work/$name.build.log" 2>&1 || status=$?
    if (( status != 0 )) || [[ ! -x $objects/bench ]]; then
        tail -20 "$work/$name.build.log"
        echo "flush_window: FAIL, the Verilator build exited $status (log $work/$name.build.log)"
        exit 1
    fi
    if grep -n "%Warning.*flush_window_tb.sv" "$work/$name.build.log"; then
        echo "flush_window: FAIL, the bench draws Verilator warnings (log $work/$name.build.log)"
        exit 1
    fi
    timeout "$limit" "$objects/bench" "${plusargs[@]}" 2>&1 | tee "$log" || status=$?
else
    command -v poppy >/dev/null || { echo "flush_window: poppy is not on PATH" >&2; exit 2; }
    log=$work/$name.log
    timeout "$limit" poppy sim -f "$list" --top "$top" --seed "$seed" --threads 1 --build-threads 2 \
        "${plusargs[@]}" 2>&1 | tee "$log" || status=$?
fi

# Judge by the exit and by the bench's plan and closing lines
planned=$(sed -n 's/^flush_window: NUM_VCG 16, seed [0-9]*, [0-9]* rounds, \([0-9]*\) checks,.*/\1/p' "$log" | head -1)
closing=$(grep -E '^flush_window: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if (( status == 124 )); then
    echo "flush_window: FAIL, no end within $limit s (log $log)"
    exit 1
fi
if (( status != 0 )); then
    echo "flush_window: FAIL, the simulation exited $status, closing line '${closing:-missing}' (log $log)"
    exit 1
fi
if [[ -z $planned ]]; then
    echo "flush_window: FAIL, the bench printed no plan for NUM_VCG 16 (log $log)"
    exit 1
fi
if [[ $closing != "flush_window: $planned passed, 0 failed" ]]; then
    echo "flush_window: FAIL, closing line '${closing:-missing}' for $planned checks (log $log)"
    exit 1
fi
echo "flush_window: PASS, ABORTED matched the frames never sent whole in all $planned checks (log $log)"
