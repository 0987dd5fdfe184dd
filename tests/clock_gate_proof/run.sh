#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/clock_gate_proof}")
config=tests/clock_gate_proof/clock_gate_proof.sby
cd "$root"

fail() {
    echo "CLOCK GATE PROOF FAIL $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout sha1sum; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work/planted"
mkdir -p "$work/planted" || fail "cannot create $work"

# The ungated side is the RTL of release 1.2, each changed module renamed, as write_ungated.sh wrote it. The
# modules that both sides share must be as they were in that release.
export UNGATED=$root/tests/clock_gate_proof/ungated
for module in settings delay_line compositor mix register_port; do
    [ -f "$UNGATED/ungated_$module.sv" ] || fail "$UNGATED/ungated_$module.sv not found"
done
[ -f "$UNGATED/shared.sha1" ] || fail "$UNGATED/shared.sha1 not found"
sha1sum --quiet -c "$UNGATED/shared.sha1" > "$work/shared.log" 2>&1 \
    || fail "a module that both sides share differs from release 1.2: $(tr '\n' ' ' < "$work/shared.log")"

failures=()

# Run one task into its own folder and leave its log there. Every task gets
# 60 s, so the whole run stays under ten minutes.
run_task() {
    local task=$1
    local start=$SECONDS
    timeout 60 sby -f "$config" -d "$work/$task" "$task" > "$work/$task.log" 2>&1
    task_status=$?
    task_done=$(grep -Eo 'DONE \([A-Z]+, rc=[0-9]+\)' "$work/$task.log" | tail -n 1)
    task_time=$((SECONDS - start))
    if [ "$task_status" -eq 124 ]; then
        task_done="time-out"
    fi
    task_done=${task_done:-no DONE line}
}

# the gates that each task modelled as an enable
modelled_gates() {
    grep -ho 'clock gate u_gated\.[^:]*' "$work/$1/model/design.log" 2> /dev/null | sed 's/^clock gate u_gated\.//' \
        | sort | paste -sd ' '
}

# Each proof must model exactly the gates of its unit as enables.
declare -A gates=(
    [settings]="u_read_gate u_swap_gate u_write_gate"
    [delay_free]="u_delay_gate u_engine_gate u_fill_gate"
    [delay_gated]="u_delay_gate u_engine_gate u_fill_gate"
    [compositor]="u_mix.u_scale_gate u_stage_gate u_timing_gate"
    [register_port]="u_transfer_gate"
)

for task in settings delay_free delay_gated compositor register_port; do
    run_task "$task"
    found=$(modelled_gates "$task")
    if [ "$found" != "${gates[$task]}" ]; then
        echo "$task: gates modelled '$found', expected '${gates[$task]}', see $work/$task/model/design.log"
        failures+=("$task gates")
    elif [ "$task_status" -eq 0 ] && [ "$task_done" = "DONE (PASS, rc=0)" ] \
            && grep -q 'summary: successful proof by k-induction' "$work/$task.log"; then
        echo "$task: proven by k-induction, gates $found, $task_time s"
    else
        echo "$task: not proven, $task_done, exit $task_status, $task_time s, see $work/$task.log"
        failures+=("$task not proven ($task_done)")
    fi
done

# covers that show the assumptions leave the cases of interest reachable
for task in settings_reach delay_free_reach delay_gated_reach compositor_reach register_port_reach; do
    run_task "$task"
    reached=$(grep -c 'summary:   reached cover statement' "$work/$task.log")
    unreached=$(grep -c 'summary:   unreached cover statement' "$work/$task.log")
    if [ "$task_status" -eq 0 ] && [ "$task_done" = "DONE (PASS, rc=0)" ] && [ "$reached" -gt 0 ] \
            && [ "$unreached" -eq 0 ]; then
        echo "$task: $reached covers reached, $task_time s"
    else
        echo "$task: $reached covers reached, $unreached not, $task_done, exit $task_status, $task_time s, see $work/$task.log"
        failures+=("$task covers not reached ($task_done)")
    fi
done

# Planted changes, each an enable that misses load cycles and must fail the
# named assertion on a trace from reset: the active bank's gate without the
# update-now swap, and the delay copies' gate without the restart that follows
# swaps hidden by a closed keyer gate, which only the gated clock shows.
plant() {
    local name=$1 file=$2 expression=$3 task=$4 assertion=$5 step
    rm -rf "$work/planted"
    mkdir -p "$work/planted"
    sed "$expression" "rtl/$file" > "$work/planted/$file"
    if cmp -s "rtl/$file" "$work/planted/$file"; then
        echo "$name: the change did not apply to rtl/$file"
        failures+=("$name change not applied")
        return
    fi
    export PLANTED=$work/planted
    run_task "$task"
    rm -rf "$work/$name" "$work/$name.log"
    mv "$work/$task" "$work/$name"
    mv "$work/$task.log" "$work/$name.log"
    cp "$work/planted/$file" "$work/$name/"
    step=$(grep -Eo "failed assertion [a-z_]+_miter\.$assertion at .* step [0-9]+" "$work/$name.log" \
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
plant swap_without_update_now me_settings.sv 's/\.enable     (swap || !reset_n),/.enable     (commit_swap || !reset_n),/' \
    planted_settings active_bank_equal
plant delay_without_restart me_delay_line.sv 's/assign delay_enable = swap || restart || !reset_n;/assign delay_enable = swap || !reset_n;/' \
    planted_delay line_delay_equal

if [ ${#failures[@]} -eq 0 ]; then
    echo "CLOCK GATE PROOF PASS every gated group proven on its clocks, covers reached, planted changes fail: $(IFS=','; echo "${caught[*]}" | sed 's/,/, /g')"
    exit 0
fi
echo "CLOCK GATE PROOF FAIL $(IFS=';'; echo "${failures[*]}" | sed 's/;/, /g')"
exit 1
