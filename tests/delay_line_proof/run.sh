#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/delay_line_proof}")
config=tests/delay_line_proof/delay_line_proof.sby
cd "$root"

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "DELAY LINE PROOF FAIL $tool not found"
        exit 1
    fi
done
mkdir -p "$work" || { echo "DELAY LINE PROOF FAIL cannot create $work"; exit 1; }

failures=()

# Run one task into its own folder and leave its log there. Every task gets
# 50 s, so the whole run stays under five minutes.
run_task() {
    local task=$1
    local start=$SECONDS
    timeout 50 sby -f "$config" -d "$work/$task" "$task" > "$work/$task.log" 2>&1
    task_status=$?
    task_done=$(grep -Eo 'DONE \([A-Z]+, rc=[0-9]+\)' "$work/$task.log" | tail -n 1)
    task_time=$((SECONDS - start))
    if [ "$task_status" -eq 124 ]; then
        task_done="time-out"
    fi
    task_done=${task_done:-no DONE line}
}

# proofs on the free-running and the gated clock
for task in free gated; do
    run_task "$task"
    if [ "$task_status" -eq 0 ] && [ "$task_done" = "DONE (PASS, rc=0)" ] \
            && grep -q 'summary: successful proof by k-induction' "$work/$task.log"; then
        echo "$task: proven by k-induction, $task_time s"
    else
        echo "$task: not proven, $task_done, exit $task_status, $task_time s, see $work/$task.log"
        failures+=("$task not proven ($task_done)")
    fi
done

# covers that show the assumptions leave the cases of interest reachable
for task in free_reach gated_reach; do
    run_task "$task"
    reached=$(grep -c 'summary:   reached cover statement' "$work/$task.log")
    if [ "$task_status" -eq 0 ] && [ "$task_done" = "DONE (PASS, rc=0)" ] && [ "$reached" -gt 0 ]; then
        echo "$task: $reached covers reached, $task_time s"
    else
        echo "$task: covers not reached, $task_done, exit $task_status, $task_time s, see $work/$task.log"
        failures+=("$task covers not reached ($task_done)")
    fi
done

# Planted changes, each of which must fail the named assertion on a trace from reset: the swap term removed from
# the registered read pointer, and a write port left enabled while the BIST holds the macros. Each task keeps only
# its named assertion, so that a failure of another one cannot end the trace first.
plant() {
    local name=$1 expression=$2 assertion=$3 task=$4 step
    rm -rf "$work/$name"_rtl
    mkdir -p "$work/$name"_rtl
    local planted_line="$work/$name"_rtl/me_delay_line.sv
    sed "$expression" rtl/me_delay_line.sv > "$planted_line"
    if cmp -s rtl/me_delay_line.sv "$planted_line"; then
        echo "$name: the change did not apply to rtl/me_delay_line.sv"
        failures+=("$name change not applied")
        return
    fi
    export PLANTED_DELAY_LINE=$planted_line
    rm -rf "$work/$task"
    run_task "$task"
    mv "$work/$task.log" "$work/$name.log"
    rm -rf "$work/$name"
    mv "$work/$task" "$work/$name"
    step=$(grep -Eo "failed assertion delay_line_miter\.$assertion at .* step [0-9]+" "$work/$name.log" \
        | grep -Eo '[0-9]+$' | sort -n | head -n 1)
    if [ "$task_status" -eq 2 ] && [ "$task_done" = "DONE (FAIL, rc=2)" ] && [ -n "$step" ]; then
        echo "$name: $assertion fails at step $step from reset, $task_time s"
        caught+=("$name at step $step")
    else
        echo "$name: not caught, $task_done, exit $task_status, $task_time s, see $work/$name.log"
        failures+=("$name not caught ($task_done)")
    fi
}

caught=()
plant no_swap "s/assign next_read_pointer = swap ? /assign next_read_pointer = 1'b0 ? /" word_out_equal planted_word_out
plant write_in_hold "s/write_enable_low <= !bist_hold \&\& /write_enable_low <= /" ports_off_in_hold planted_hold

if [ ${#failures[@]} -eq 0 ]; then
    echo "DELAY LINE PROOF PASS free and gated clocks proven, covers reached, planted changes fail: $(IFS=','; echo "${caught[*]}" | sed 's/,/, /g')"
    exit 0
fi
echo "DELAY LINE PROOF FAIL $(IFS=';'; echo "${failures[*]}" | sed 's/;/, /g')"
exit 1
