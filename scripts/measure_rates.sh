#!/usr/bin/env bash
# Read-hit rate, refresh delay and reset timing sweeps
# Usage: scripts/measure_rates.sh [rdlat] [window] [refresh] [reset]
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/measure
logs=$out/logs
jobs=${MEASURE_JOBS:-3}

# run one simulation and keep its figures
if [ "${1:-}" = "--one" ]; then
    name=$2
    shift 2
    if ! "$out/obj/bench" +test=measure "$@" > "$logs/$name.log" 2>&1 || ! grep -q '^BENCH PASS' "$logs/$name.log"; then
        echo "FAIL $name: $(grep -m1 'BENCH FAIL' "$logs/$name.log" || tail -1 "$logs/$name.log")"
        exit 1
    fi
    if ! grep -q '^FIGURE measure_' "$logs/$name.log"; then
        echo "FAIL $name: no figure printed"
        exit 1
    fi
    echo "done $name"
    exit 0
fi

sweeps=${*:-rdlat window refresh reset}

# draws of the window sweep, more where the rate spreads most
draws() {
    case $1 in
        16|20) seq 1 24 ;;
        *) seq 1 8 ;;
    esac
}

# refresh points: name, rate, registers
refresh_points=(
    "425_30 425 +t_refi=30"
    "425_45 425 +t_refi=45"
    "850_20 850 +t_refi=20"
    "850_30 850 +t_refi=30"
    "850_414 850 +t_refi=414"
    "425_32_rfc200 425 +t_refi=32 +t_rfc=200 +t_rrd=8 +t_rdlat=31"
    "850_16_rfc200 850 +t_refi=16 +t_rfc=200 +t_rrd=8 +t_rdlat=31"
    "850_16_rfc200_rdlat9 850 +t_refi=16 +t_rfc=200 +t_rrd=8 +t_rdlat=9"
    "850_16_rfc240_rrd15 850 +t_refi=16 +t_rfc=240 +t_rrd=15 +t_rdlat=31"
    "850_16_faw60 850 +t_refi=16 +t_rfc=239 +t_rrd=12 +t_faw=60"
    "425_32_faw60 425 +t_refi=32 +t_rfc=200 +t_rrd=8 +t_faw=60"
    "850_16_largest 850 +t_refi=16 +t_rfc=255 +t_rrd=15 +t_faw=63 +t_rdlat=31"
    "425_32_largest 425 +t_refi=32 +t_rfc=255 +t_rrd=15 +t_faw=63 +t_rdlat=31"
)
rm -rf "$logs"
mkdir -p "$logs"

# build once; a later call reuses the binary while no source is newer
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
stale=yes
if [ -x "$out/obj/bench" ] && [ -z "$(find "${sources[@]}" design.json -newer "$out/obj/bench")" ]; then
    stale=no
fi
if [ $stale = yes ]; then
    # cell models of the clock mux, as the sign-off bench uses them
    echo "== cell models from signoff (design stage)"
    signoff run signoff/dcc.toml --only lock,design --out "$out/signoff" > "$out/signoff.log" 2>&1 || {
        tail -5 "$out/signoff.log"
        exit 1
    }
    models=$out/signoff/design/bench/models.sv
    test -s "$models"

    # build the testbench with the sign-off bench's options
    echo "== building the testbench"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module dcc_tb -o bench \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl -I. \
        "$models" "${sources[@]}" > "$out/build.log" 2>&1 || {
        tail -20 "$out/build.log"
        exit 1
    }
    make -s -C "$out/obj" -f Vbench.mk -j $jobs OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 || {
        tail -20 "$out/compile.log"
        exit 1
    }
else
    echo "== testbench up to date in $out/obj"
fi

# list the runs: name, then plusargs
list=$out/runs.txt
: > "$list"
for sweep in $sweeps; do
    case $sweep in
        rdlat)
            for rate in 850 425; do
                for rdlat in $(seq 1 31); do
                    for seed in 1 2 3; do
                        echo "rdlat_${rate}_${rdlat}_$seed +what=hits +rate=$rate +t_rdlat=$rdlat +order=turn +cycles=5000 +seed=$seed" >> "$list"
                    done
                done
            done
            ;;
        window)
            for rate in 850 425; do
                for faw in 0 14 15 16 20; do
                    for seed in $(draws "$faw"); do
                        echo "window_${rate}_${faw}_random_$seed +what=hits +rate=$rate +t_rdlat=10 +t_faw=$faw +order=random +cycles=5000 +seed=$seed" >> "$list"
                        echo "window_${rate}_${faw}_independent_$seed +what=hits +rate=$rate +t_rdlat=10 +t_faw=$faw +order=independent +cycles=5000 +seed=$seed" >> "$list"
                    done
                    if [ "$faw" != 0 ]; then
                        for seed in 1 2 3 4 5 6 7 8; do
                            echo "window_${rate}_${faw}_turn_$seed +what=hits +rate=$rate +t_rdlat=10 +t_faw=$faw +order=turn +cycles=20000 +seed=$seed" >> "$list"
                        done
                    fi
                done
            done
            ;;
        refresh)
            for point in "${refresh_points[@]}"; do
                read -r tag rate plusargs <<< "$point"
                for seed in 1 2 3 4 5 6 7 8; do
                    echo "refresh_${tag}_$seed +what=refresh +rate=$rate $plusargs +count=4000 +seed=$seed" >> "$list"
                done
            done
            ;;
        reset)
            echo "reset_850 +what=reset +rate=850 +phases=300 +seed=1" >> "$list"
            echo "reset_425 +what=reset +rate=425 +phases=300 +seed=2" >> "$list"
            echo "reset_850_rows512 +what=reset +rate=850 +phases=3 +clear_rows=512 +seed=3" >> "$list"
            ;;
        *)
            echo "unknown sweep $sweep"
            exit 1
            ;;
    esac
done

# run them, three at a time
echo "== $(wc -l < "$list") runs, $jobs at a time"
status=0
xargs -P $jobs -L 1 "$0" --one < "$list" || status=1

# figure of a run: figure name, field
figure() {
    [ -f "$logs/$1.log" ] && awk -v name="FIGURE measure_$2" -v field="${3:-3}" '$1 " " $2 == name { print $field }' "$logs/$1.log" | tail -1 || true
}

# least and most of a figure over the draws
spread() {
    local prefix=$1 what=$2
    shift 2
    local values=""
    for seed in "$@"; do
        values="$values $(figure "${prefix}_$seed" "$what")"
    done
    echo "$values" | awk '{ if (NF == 0) { print "-"; exit } least = $1; most = $1; for (i = 2; i <= NF; i++) { if ($i < least) least = $i; if ($i > most) most = $i } printf "%s to %s\n", least, most }'
}

for sweep in $sweeps; do
    case $sweep in
        rdlat)
            echo
            echo "== read hits per 1000 ck_ctl cycles, banks in turn, 3 draws of 5,000 cycles; bound 16000 / (2 x T_RDLAT + 26), at most 250"
            printf "%-8s %-16s %-16s %-8s\n" T_RDLAT "850 MHz" "425 MHz" bound
            for rdlat in $(seq 1 31); do
                printf "%-8s %-16s %-16s %-8s\n" "$rdlat" "$(spread rdlat_850_$rdlat hits 1 2 3)" "$(spread rdlat_425_$rdlat hits 1 2 3)" \
                    "$(awk -v t="$rdlat" 'BEGIN { b = 16000 / (2 * t + 26); printf "%.1f", b < 250 ? b : 250 }')"
            done
            ;;
        window)
            echo
            echo "== read hits per 1000 ck_ctl cycles, T_RDLAT 10: banks in random order in each round of 16 (rounds) or drawn alone"
            echo "   for each request (drawn), 24 draws of 5,000 cycles at T_FAW 16 and 20 and 8 elsewhere; banks in turn, 8 draws of 20,000 cycles"
            printf "%-6s %-6s %-16s %-16s %-16s\n" rate T_FAW rounds drawn turn
            for rate in 850 425; do
                for faw in 14 15 16 20 0; do
                    turn=-
                    [ "$faw" != 0 ] && turn=$(spread window_${rate}_${faw}_turn hits 1 2 3 4 5 6 7 8)
                    printf "%-6s %-6s %-16s %-16s %-16s\n" "$rate" "$faw" "$(spread window_${rate}_${faw}_random hits $(draws "$faw"))" \
                        "$(spread window_${rate}_${faw}_independent hits $(draws "$faw"))" "$turn"
                done
            done
            ;;
        refresh)
            echo
            echo "== refresh under random traffic, 8 seeds: due to REF (850 MHz cycles and ns), longest REF gap against the window"
            printf "%-22s %-14s %-18s %-20s %-10s\n" point "due to REF" "due to REF ns" "longest gap ns" "window ns"
            for point in "${refresh_points[@]}"; do
                read -r name rate plusargs <<< "$point"
                tag=refresh_$name
                printf "%-22s %-14s %-18s %-20s %-10s\n" "$name" "$(spread $tag due_wait_cycles 1 2 3 4 5 6 7 8)" \
                    "$(spread $tag due_wait_ns 1 2 3 4 5 6 7 8)" "$(spread $tag ref_gap_ns 1 2 3 4 5 6 7 8)" "$(figure ${tag}_1 ref_window_ns)"
            done
            ;;
        reset)
            echo
            echo "== resets, least and most over the phases (edges are rising ck_ctl_hi edges after the release of rst_ctl_n)"
            for run in reset_850 reset_425 reset_850_rows512; do
                echo "-- $run"
                grep '^FIGURE measure_' "$logs/$run.log" 2>/dev/null | sed 's/^FIGURE measure_//' || echo "no figures"
            done
            ;;
    esac
done

if [ $status -ne 0 ]; then
    echo
    echo "MEASURE FAIL: at least one run failed or printed no figure, see $logs"
    exit 1
fi
echo
echo "MEASURE PASS"
