#!/usr/bin/env bash
# Top-level testbench at another VCG count

set -euo pipefail

usage() {
    echo "usage: tools/bench_vcg.sh [--vcg N] [--design FILE.json] [--rtl REV] [--jobs N] [--seeds N] [TEST ...]" >&2
    echo "  --vcg: 12 to 16 (default 16); TEST: a run's name as sign-off gives it (test=flush,seed=1)," >&2
    echo "  default every run of the design file; --jobs: build jobs and runs side by side (default 4);" >&2
    echo "  --seeds: each run also at the next N - 1 seeds (default 1)" >&2
    exit 2
}

vcg=16
design=design_standard.json
revision=""
jobs=4
seeds=1
selected=()
while (( $# )); do
    case $1 in
        --vcg) vcg=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --rtl) revision=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        -*) usage ;;
        *) selected+=("$1"); shift ;;
    esac
done
[[ $vcg =~ ^[0-9]+$ && $jobs =~ ^[1-9][0-9]*$ && $seeds =~ ^[1-9][0-9]*$ ]] || usage

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=vcg$vcg${revision:+_$revision}
work=$root/build/bench_vcg/$name
command -v poppy >/dev/null || { echo "bench_vcg: poppy is not on PATH" >&2; exit 2; }
[[ -f $design ]] || { echo "bench_vcg: no design file $design" >&2; exit 2; }
[[ -n ${FLOW_HOME:-} ]] || { echo "bench_vcg: FLOW_HOME is not set" >&2; exit 2; }
rm -rf "$work"
mkdir -p "$work/logs" "$work/results"
started=$SECONDS

# Read the design file: sources, bench, runs and the first clock's period
python3 - "$design" "$work" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
open(f"{work}/rtl.txt", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench.txt", "w").write("\n".join(bench["files"]) + "\n")
open(f"{work}/runs.txt", "w").write("\n".join(bench["plusargs"]) + "\n")
open(f"{work}/period.txt", "w").write(f'{design["clocks"][0]["period_ns"]}\n')
open(f"{work}/top.txt", "w").write(bench["top"] + "\n")
EOF
period=$(cat "$work/period.txt")
top=$(cat "$work/top.txt")

# Pick the runs: name and plusargs, each at its seed and the next ones
runs=()
plusargs_of=()
listed=()
while read -r plusargs; do
    [[ -n $plusargs ]] || continue
    run=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    if (( ${#selected[@]} )) && ! printf '%s\n' "${selected[@]}" | grep -qxF "$run"; then
        continue
    fi
    listed+=("$run")
    seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9][0-9]*\).*/\1/p')
    count=1
    [[ -z $seed ]] || count=$seeds
    for (( step = 0; step < count; step++ )); do
        changed=$plusargs
        [[ -z $seed ]] || changed=${plusargs/+seed=$seed/+seed=$((seed + step))}
        runs+=("$(echo "$changed" | sed -e 's/^+//' -e 's/ +/,/g')")
        plusargs_of+=("$changed")
    done
done < "$work/runs.txt"
missing=0
for run in "${selected[@]}"; do
    if ! printf '%s\n' "${listed[@]}" | grep -qxF "$run"; then
        echo "bench_vcg: $run FAILED (not a run of $design)"
        missing=$((missing + 1))
    fi
done
echo "bench_vcg: runs to do at NUM_VCG = $vcg: ${#runs[@]} (from $design)"

# End with the count, every run not passed counted as failed
listed_failures=0
close() {
    local passed=$1
    local failed=$(( ${#runs[@]} + missing - passed ))
    echo "bench_vcg: wall time $((SECONDS - started)) s"
    echo "bench_vcg: NUM_VCG = $vcg, $((passed - listed_failures)) passed, $listed_failures listed misses, $failed failed"
    if (( failed == 0 && passed > 0 )); then
        exit 0
    fi
    exit 1
}

if (( ${#runs[@]} == 0 )); then
    echo "bench_vcg: FAIL, no run to do"
    close 0
fi

# Take the RTL from another revision when asked
rtl_root=$root
if [[ -n $revision ]]; then
    rtl_root=$work/rtl_$revision
    while read -r file; do
        mkdir -p "$rtl_root/$(dirname "$file")"
        if ! git show "$revision:$file" > "$rtl_root/$file"; then
            echo "bench_vcg: FAIL, $file is not in $revision"
            close 0
        fi
    done < "$work/rtl.txt"
    echo "bench_vcg: RTL from revision $revision"
fi

# Copy the bench with the VCG count set and its other ties to 12 VCGs taken out
mapfile -t sources < "$work/bench.txt"
if ! python3 tests/bench_vcg/port_bench.py --vcg "$vcg" --out "$work/bench" "${sources[@]}"; then
    echo "bench_vcg: FAIL, the bench could not be ported to NUM_VCG = $vcg"
    close 0
fi
copies=()
for file in "${sources[@]}"; do
    copies+=("$work/bench/$(basename "$file")")
done

# Copy the kit's cell models under the LVT names that the RTL instantiates
cells=$work/cells
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$cells"
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    if [[ ! -f $kit/$file ]]; then
        echo "bench_vcg: FAIL, no kit model $kit/$file"
        close 0
    fi
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/$file" > "$cells/${file/_RVT_/_LVT_}"
done

# Write the file list
list=$work/files.f
{
    sed "s|^|$rtl_root/|" "$work/rtl.txt"
    ls "$root"/rtl/models/fakeram*.sv "$root"/rtl/models/fakeregfile_128x64.sv
    for file in "$cells"/*.v; do
        echo "-v $file"
    done
    printf '%s\n' "${copies[@]}"
} > "$list"

# Build the bench
echo "bench_vcg: building $top with NUM_VCG = $vcg in $work"
status=0
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$work/obj" -j "$jobs" -o bench -f "$list" > "$work/logs/build.log" 2>&1 || status=$?
if (( status != 0 )) || [[ ! -x $work/obj/bench ]]; then
    tail -20 "$work/logs/build.log"
    echo "bench_vcg: FAIL, the build exited $status (log $work/logs/build.log)"
    close 0
fi
echo "bench_vcg: built in $((SECONDS - started)) s"

# Run one entry and judge it by its exit status and the bench's last line
run_one() {
    local run=$1 plusargs=$2
    local log=$work/logs/$run.log
    local status=0 begun=$SECONDS last report
    # shellcheck disable=SC2086
    timeout 600 "$work/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1 || status=$?

    # skip the simulator's closing report
    last=$(grep -v -e '^ *$' -e '^- ' "$log" | tail -1 || true)
    if (( status == 0 )) && [[ $last == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        echo "bench_vcg: $run passed ($((SECONDS - begun)) s)"
        echo passed > "$work/results/$run"
    else
        # print the report in one piece, since other runs print beside it
        report="bench_vcg: $run FAILED (exit $status, last line '${last:-none}', $((SECONDS - begun)) s, log $log)"
        report+=$'\n'$(grep -m 5 -e 'ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^/    /' || true)
        printf '%s\n' "${report%$'\n'}"
        echo failed > "$work/results/$run"
    fi
}

# Run the entries side by side
running=0
for index in "${!runs[@]}"; do
    echo "bench_vcg: starting ${runs[$index]}"
    run_one "${runs[$index]}" "${plusargs_of[$index]}" &
    running=$((running + 1))
    if (( running >= jobs )); then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true

# Read the listed misses of this VCG count from tb/pending
misses=()
if [[ -f tb/pending ]]; then
    mapfile -t misses < <(awk -v prefix="bench-vcg$vcg/" 'index($1, prefix) == 1 { print substr($1, length(prefix) + 1) }' \
        tb/pending)
fi
echo "bench_vcg: ${#misses[@]} runs listed as misses in tb/pending"

# Count the results; a run without one has failed, and a listed miss must still fail
passed=0
for run in "${runs[@]}"; do
    listed_miss=0
    if (( ${#misses[@]} )) && printf '%s\n' "${misses[@]}" | grep -qxF "$run"; then
        listed_miss=1
    fi
    if [[ ! -f $work/results/$run ]]; then
        echo "bench_vcg: $run FAILED (no result)"
    elif [[ $(cat "$work/results/$run") == passed ]]; then
        if (( listed_miss )); then
            echo "bench_vcg: $run FAILED (passes, but tb/pending lists it as a miss; take its row out)"
        else
            passed=$((passed + 1))
        fi
    elif (( listed_miss )); then
        echo "bench_vcg: $run failed as listed in tb/pending"
        passed=$((passed + 1))
        listed_failures=$((listed_failures + 1))
    fi
done

# Check that every listed miss was run, when the whole set was
if (( ${#selected[@]} == 0 )); then
    for miss in "${misses[@]}"; do
        if ! printf '%s\n' "${runs[@]}" | grep -qxF "$miss"; then
            echo "bench_vcg: FAIL, tb/pending lists $miss, which is no run of this set"
            missing=$((missing + 1))
        fi
    done
fi
close "$passed"
