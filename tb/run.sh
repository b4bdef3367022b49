#!/usr/bin/env bash
# Usage: tb/run.sh BUILD_FOLDER [RUN_NUMBER...]   (from the project root)
set -u

build=${1:?usage: tb/run.sh BUILD_FOLDER [RUN_NUMBER...]}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

runs=(
    "+test=traffic +seed=1"
    "+test=traffic +seed=2"
    "+test=ports,tap,config +seed=3"
    "+test=resets +seed=4"
    "+test=review,sweep_race +seed=5"
    "+test=timebase +seed=6"
    "+test=segments +seed=7"
    "+test=segments +seed=21"
    "+test=bist,bist_abort +seed=8"
    "+test=bist_fault +seed=9 +sram_fault=u_part2,u_bank1|g_bank[1]"
    "+test=workload +seed=10"
    "+test=traffic +seed=11"
)

rtl=(rtl/top/adige_top_pkg.sv $(ls rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv | grep -v adige_top_pkg.sv))
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=($cells/sg13g2_udp.v $cells/sg13g2_stdcell.v tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/adige_tb.sv)

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --build-jobs 4 \
    --top-module adige_tb -Mdir "$build/obj" -o adige_tb \
    "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
    selected=($(seq 0 $((${#runs[@]} - 1))))
fi

total=0
failed=0
for index in "${selected[@]}"; do
    plusargs="${runs[$index]} +period_ns=10"
    read -ra arguments <<< "$plusargs"
    log="$build/run$index.log"
    start=$(date +%s.%N)
    "$build/obj/adige_tb" "${arguments[@]}" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
    grep -q '^BENCH PASS$' <<< "$last" || failed=$((failed + 1))
    printf '%-55s %6.1f s  %s\n' "$plusargs" "$seconds" "$last"
    grep '^FIGURE ' "$log" | sed 's/^/    /'
done
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#selected[@]}"
[ "$failed" -eq 0 ]
