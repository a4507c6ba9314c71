#!/bin/bash
# Clock tree report in every mode at both corners

cd "$(dirname "$0")/.."
log_dir=${LUGWORM_CLOCK_REPORT_DIR:-build/clock_report}
mkdir -p "$log_dir"
passed=0
failed=0

for corner in slow fast; do
    for mode in func shift capture; do
        echo "Clock report: $mode at the $corner corner"
        log=$log_dir/${mode}_$corner.log
        LUGWORM_MODE=$mode LUGWORM_CORNER=$corner \
            openroad -exit -no_init -threads 4 scripts/clock_report.tcl > "$log" 2>&1
        status=$?
        grep -E '^(Clock|Error|\[ERROR)' "$log"
        if [ $status -eq 0 ]; then
            passed=$((passed + 1))
        else
            echo "Clock report: $mode $corner exited with $status, log in $log"
            failed=$((failed + 1))
        fi
    done
done

echo "Clock report: $passed passed, $failed failed"
[ $failed -eq 0 ]
