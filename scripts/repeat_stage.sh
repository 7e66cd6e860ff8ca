#!/usr/bin/env bash
# Repeatability of one flow stage: run it COUNT times from the same input
# database, each run in a folder of its own, and print the SHA-256 of what
# each run writes. Called by 'make repeat-STAGE' (Makefile), which exports
# the flow's settings. WRAP, if set, is put before each openroad command
# (for example 'setarch x86_64 -R' to run with address randomisation off).
# PAD_STEP, if set, gives run n an environment variable of n * PAD_STEP
# bytes, which moves the tool's heap layout from one run to the next.
#
#   scripts/repeat_stage.sh STAGE FROM OUT COUNT
#
# FROM is a results folder holding the stage's input; OUT gets run1..runN
# and hashes.txt. The script fails if a run fails or writes no output; it
# exits 3 if the outputs differ.
set -euo pipefail

stage=$1 from=$2 out=$3 count=$4
: "${THREADS:?THREADS unset: run through make repeat-STAGE}"
: "${FLOW_LIB:?FLOW_LIB unset: run through make repeat-STAGE}"
wrap=${WRAP:-}
openroad_cmd="openroad -no_init -no_splash -exit -threads $THREADS"

case $stage in
    place)  inputs="2_floorplan.odb"; outputs="3_place.odb" ;;
    cts)    inputs="3_place.odb"; outputs="4_1_cts.odb 4_cts.odb" ;;
    cts_repair) inputs="4_1_cts.odb"; outputs="4_cts.odb" ;;
    grt)    inputs="4_cts.odb"; outputs="5_1_grt_balanced.odb 5_1_grt.odb" ;;
    route)  inputs="5_1_grt.odb"; outputs="5_2_route.odb" ;;
    *) echo "repeat_stage: unknown stage '$stage'" >&2; exit 2 ;;
esac

mkdir -p "$out"
: > "$out/hashes.txt"
for n in $(seq 1 "$count"); do
    dir=$(realpath -m "$out/run$n")
    rm -rf "$dir"
    mkdir -p "$dir/reports" "$dir/logs"
    for file in $inputs; do
        cp "$from/$file" "$dir/$file"
    done
    export RESULTS=$dir REPORTS=$dir/reports
    if [ -n "${PAD_STEP:-}" ]; then
        export REPEAT_PAD=$(head -c $(( n * PAD_STEP )) /dev/zero | tr '\0' x)
    fi
    start=$(date +%s)
    case $stage in
        place)
            $wrap $openroad_cmd -log "$dir/logs/3_place.log" "$FLOW_LIB/place.tcl" > /dev/null ;;
        cts)
            $wrap $openroad_cmd -log "$dir/logs/4_1_cts.log" "$FLOW_LIB/cts.tcl" > /dev/null
            $wrap $openroad_cmd -log "$dir/logs/4_2_cts.log" "$FLOW_LIB/cts_repair.tcl" > /dev/null ;;
        cts_repair)
            $wrap $openroad_cmd -log "$dir/logs/4_2_cts.log" "$FLOW_LIB/cts_repair.tcl" > /dev/null ;;
        grt)
            mkdir -p "$dir/runtime" && chmod 700 "$dir/runtime"
            QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$dir/runtime GRT_SESSION=balance \
                $wrap $openroad_cmd -gui -log "$dir/logs/5_1_grt.log" "$FLOW_LIB/grt.tcl" > /dev/null
            GRT_SESSION=repair $wrap $openroad_cmd -log "$dir/logs/5_1_grt_repair.log" "$FLOW_LIB/grt.tcl" > /dev/null ;;
        route)
            $wrap $openroad_cmd -log "$dir/logs/5_2_route.log" "$FLOW_LIB/route.tcl" > /dev/null ;;
    esac
    for file in $outputs; do
        if [ ! -s "$dir/$file" ]; then
            echo "repeat_stage: run $n wrote no $file" >&2
            exit 1
        fi
        echo "run$n $file $(sha256sum < "$dir/$file" | cut -c1-64) $(( $(date +%s) - start ))s" | tee -a "$out/hashes.txt"
    done
done

distinct=$(awk '{print $2, $3}' "$out/hashes.txt" | sort -u | wc -l)
files=$(echo $outputs | wc -w)
echo "$stage: $count runs, $distinct distinct output hashes for $files output files" | tee -a "$out/hashes.txt"
[ "$distinct" -eq "$files" ] || exit 3
