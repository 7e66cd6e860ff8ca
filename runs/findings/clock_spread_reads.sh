#!/bin/bash
# Runs of clock_spread_reads.tcl, one change at a time
cd build/findings
build=build/flow/campbellite_chn
export FLOW_LIB=flow/lib BLOCK_DIR=flow/campbellite_chn THREADS=4 FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk
export RESULTS=$build REPORTS=build/findings/reports
mkdir -p logs

run() {
    local label=$1 database=$2 loaded=$3 slow=$4 fast=$5
    LABEL=$label DATABASE=$database LOADED="$loaded" SPEF_SLOW=$slow SPEF_FAST=$fast \
        openroad -no_init -no_splash -exit -threads 4 -log logs/$label.log clock_spread_reads.tcl > /dev/null 2>&1
}

eco=$build/5_3_eco.odb
final=$build/6_final.odb
round2_slow=$build/5_3_eco_round2_slow.spef
round2_fast=$build/5_3_eco_round2_fast.spef
view_slow=$build/views/campbellite_chn_slow_1p08V_125C.spef
view_fast=$build/views/campbellite_chn_fast_1p32V_m40C.spef

case $1 in
    a)
        run eco_two_round2 $eco "slow fast" $round2_slow $round2_fast &
        run eco_slow_round2 $eco slow $round2_slow &
        wait ;;
    b)
        run eco_slow_view $eco slow $view_slow &
        run final_slow_view $final slow $view_slow &
        wait ;;
    c)
        run final_two_view $final "slow fast" $view_slow $view_fast &
        run final_slow_round2 $final slow $round2_slow &
        wait ;;
esac
