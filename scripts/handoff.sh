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
cp "$results"/views/iotlb.lef "$results"/views/iotlb_{func,shift}_{slow,typical,fast}_{late,early}.lib "$handoff/"

# SDC of each mode, with the port budgets' reference written out
run_jobs \
    "MODE=func MODE_SDC=constraints/iotlb_func.sdc HANDOFF_SDC=$handoff/iotlb_func.sdc HANDOFF_FIGURES=$reports/handoff_timing_func.txt $session scripts/handoff_sdc.tcl > $logs/handoff_sdc_func.log 2>&1" \
    "MODE=shift MODE_SDC=constraints/iotlb_shift.sdc HANDOFF_SDC=$handoff/iotlb_shift.sdc HANDOFF_FIGURES=$reports/handoff_timing_shift.txt $session scripts/handoff_sdc.tcl > $logs/handoff_sdc_shift.log 2>&1"
grep -h '^handoff_timing:' "$reports"/handoff_timing_{func,shift}.txt

# A clean build needs the folder before sign-off's planted faults read it, and
# the checks below need sign-off's figures, so make signoff collects it first.
if [ -n "$HANDOFF_COLLECT_ONLY" ]; then
    ls -l "$handoff"
    echo "handoff: folder of the $revision revision collected, not checked"
    exit 0
fi

# the hand-off folder alone against the flow's timing
run_jobs \
    "HANDOFF=$handoff MODE=func HANDOFF_FIGURES=$reports/handoff_timing_func.txt sta -no_splash -exit scripts/check_handoff_sdc.tcl > $logs/check_handoff_sdc_func.log 2>&1" \
    "HANDOFF=$handoff MODE=shift HANDOFF_FIGURES=$reports/handoff_timing_shift.txt sta -no_splash -exit scripts/check_handoff_sdc.tcl > $logs/check_handoff_sdc_shift.log 2>&1" \
    "python3 scripts/check_lef.py $handoff/iotlb.lef $results/6_final.def > $reports/check_lef.txt 2>&1" \
    || failed=1

# the models against the flat netlist in a die harness, three at a time
harness() {
    echo "python3 scripts/die_harness.py --handoff $handoff --revision $revision --mode $1 --corner $2 --report $reports/die_harness_$1_$2.txt --work $results/die_harness/$1_$2 > $logs/die_harness_$1_$2.log 2>&1"
}
for mode in func shift; do
    run_jobs "$(harness $mode slow)" "$(harness $mode typical)" "$(harness $mode fast)" || failed=1
done
# port budgets with each port's own wire, beside sign-off's figures where its run is at hand
python3 scripts/check_port_timing.py --results "$results" --revision "$revision" ${SIGNOFF_FOLDER:+--signoff "$SIGNOFF_FOLDER"} \
    --report "$reports/check_port_timing.txt" --work "$results/port_timing" --jobs 4 --threads 2 \
    > "$logs/check_port_timing.log" 2>&1 || failed=1
grep -h '^check_handoff_sdc:' "$logs"/check_handoff_sdc_{func,shift}.log || true
tail -n 1 "$reports/check_lef.txt" || true
grep '^check_port_timing:' "$reports/check_port_timing.txt" || echo "check_port_timing: FAIL left no report"
for mode in func shift; do
    for corner in slow typical fast; do
        tail -n 1 "$reports/die_harness_${mode}_$corner.txt" || echo "die_harness: FAIL $mode $corner left no report"
    done
done
if [ -n "$failed" ]; then
    echo "handoff: FAIL, a check of the hand-off views failed (logs in $logs)"
    exit 1
fi
CHECK_DB=$results/6_final.odb PIN_TABLE=$pin_table PIN_TITLE="$pin_title" \
    openroad -exit -no_init -threads 4 scripts/pin_order.tcl
ls -l "$handoff"
echo "handoff: PASS $revision revision"
