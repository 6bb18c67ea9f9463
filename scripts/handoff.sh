#!/usr/bin/env bash
# Hand-off views of one revision, collected and checked against its final layout
# usage: handoff.sh RESULTS REVISION PIN_TABLE PIN_TITLE
set -eo pipefail
results=$1
revision=$2
pin_table=$3
pin_title=$4
handoff=$results/handoff
reports=$results/reports
logs=$results/logs
session="openroad -exit -no_init -threads 4"
export RESULTS_DIR=$results REPORTS_DIR=$reports REVISION=$revision

# Jobs run side by side, and any failure fails the hand-off.
run_jobs() {
    local pids=() status=0
    for job in "$@"; do
        bash -c "$job" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    return $status
}

# layout, netlist, wires and views
# The kit has one extraction rule set, so one SPEF serves every corner.
rm -rf "$handoff"
mkdir -p "$handoff"
cp "$results/6_final.gds" "$handoff/iotlb.gds"
cp "$results/6_final.v" "$handoff/iotlb.v"
cp "$results/6_final.spef" "$handoff/iotlb.spef"
cp "$results"/views/iotlb.lef "$results"/views/iotlb_{slow,typical,fast}.lib "$handoff/"

# SDC of each mode, with the port budgets' reference written out
run_jobs \
    "MODE=func MODE_SDC=constraints/iotlb_func.sdc HANDOFF_SDC=$handoff/iotlb_func.sdc HANDOFF_FIGURES=$reports/handoff_timing_func.txt $session scripts/handoff_sdc.tcl > $logs/handoff_sdc_func.log 2>&1" \
    "MODE=shift MODE_SDC=constraints/iotlb_shift.sdc HANDOFF_SDC=$handoff/iotlb_shift.sdc HANDOFF_FIGURES=$reports/handoff_timing_shift.txt $session scripts/handoff_sdc.tcl > $logs/handoff_sdc_shift.log 2>&1"
grep -h '^handoff_timing:' "$reports"/handoff_timing_{func,shift}.txt

# the hand-off folder alone against the flow's timing, and the models against the block's
run_jobs \
    "HANDOFF=$handoff MODE=func HANDOFF_FIGURES=$reports/handoff_timing_func.txt sta -no_splash -exit scripts/check_handoff_sdc.tcl > $logs/check_handoff_sdc_func.log 2>&1" \
    "HANDOFF=$handoff MODE=shift HANDOFF_FIGURES=$reports/handoff_timing_shift.txt sta -no_splash -exit scripts/check_handoff_sdc.tcl > $logs/check_handoff_sdc_shift.log 2>&1" \
    "python3 scripts/check_lef.py $handoff/iotlb.lef $results/6_final.def > $reports/check_lef.txt 2>&1" \
    "HANDOFF=$handoff CORNER=slow REPORT=$reports/check_liberty_slow.txt sta -no_init -threads 4 -exit scripts/check_liberty.tcl > $logs/check_liberty_slow.log 2>&1" \
    "HANDOFF=$handoff CORNER=typical REPORT=$reports/check_liberty_typical.txt sta -no_init -threads 4 -exit scripts/check_liberty.tcl > $logs/check_liberty_typical.log 2>&1" \
    "HANDOFF=$handoff CORNER=fast REPORT=$reports/check_liberty_fast.txt sta -no_init -threads 4 -exit scripts/check_liberty.tcl > $logs/check_liberty_fast.log 2>&1" \
    || failed=1
grep -h '^check_handoff_sdc:' "$logs"/check_handoff_sdc_{func,shift}.log || true
tail -n 1 "$reports/check_lef.txt" || true
grep -h '^check_liberty:' "$reports"/check_liberty_{slow,typical,fast}.txt || true
if [ -n "$failed" ]; then
    echo "handoff: FAIL, a check of the hand-off views failed (logs in $logs)"
    exit 1
fi
CHECK_DB=$results/6_final.odb PIN_TABLE=$pin_table PIN_TITLE="$pin_title" \
    openroad -exit -no_init -threads 4 scripts/pin_order.tcl
ls -l "$handoff"
echo "handoff: PASS $revision revision"
