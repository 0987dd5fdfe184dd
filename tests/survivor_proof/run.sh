#!/bin/bash
set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-/tmp/survivor_proof}")
config=tests/survivor_proof/survivor_proof.sby
cd "$root"

fail() {
    echo "SURVIVOR PROOF FAIL $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout grep sed diff; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$work/lines"
mkdir -p "$work/lines" || fail "cannot create $work"

# The mutant holds the BIST engine's port enable at 1 in the read-valid
# decision, and the planted change holds it at 0. Both are written from the
# RTL as it stands, so the proof stops if the expression moves or repeats.
line=rtl/me_delay_line.sv
expression='!restart && port_enable'
found=$(grep -oF "$expression" "$line" | wc -l)
[ "$found" -eq 1 ] || fail "'$expression' found $found times in $line, expected once"
found=$(grep -c '^module me_delay_line ($' "$line")
[ "$found" -eq 1 ] || fail "'module me_delay_line (' found $found times in $line, expected once"

derive() {
    local file=$1 value=$2 changed
    sed -e 's/^module me_delay_line ($/module survivor_delay_line (/' \
        -e "s/!restart && port_enable/!restart \&\& $value/" "$line" > "$file" || fail "cannot write $file"
    changed=$(diff "$line" "$file" | grep -c '^>')
    [ "$changed" -eq 2 ] && [ "$(grep -cF "!restart && $value" "$file")" -eq 1 ] \
        || fail "$file differs from $line in $changed lines, expected the module name and the expression"
}

export MUTANT_DELAY_LINE=$work/lines/mutant/survivor_delay_line.sv
export PLANTED_DELAY_LINE=$work/lines/planted/survivor_delay_line.sv
mkdir -p "$work/lines/mutant" "$work/lines/planted" || fail "cannot create $work/lines"
derive "$MUTANT_DELAY_LINE" "1'b1"
derive "$PLANTED_DELAY_LINE" "1'b0"

failures=()

# Run one task into its own folder and leave its log there. Every task stops
# itself after 50 s and is killed after 60 s, so the whole run stays under
# five minutes.
run_task() {
    local task=$1
    local start=$SECONDS
    rm -rf "${work:?}/$task"
    timeout 60 sby -f "$config" -d "$work/$task" "$task" > "$work/$task.log" 2>&1
    task_status=$?
    task_done=$(grep -Eo 'DONE \([A-Z]+, rc=[0-9]+\)' "$work/$task.log" | tail -n 1)
    task_time=$((SECONDS - start))
    if [ "$task_status" -eq 124 ]; then
        task_done="time-out"
    fi
    task_done=${task_done:-no DONE line}
    task_gates=$(grep -ho 'clock gate u_[a-z]*\.[a-z_]*: [0-9]* registers' "$work/$task/model/design.log" 2> /dev/null \
        | sed 's/^clock gate //; s/: .*//' | sort | paste -sd ' ')
}

# Each task must model the fill, delay and engine gates of both lines as
# enables, and nothing else.
gates="u_line.u_delay_gate u_line.u_engine_gate u_line.u_fill_gate u_mutant.u_delay_gate u_mutant.u_engine_gate u_mutant.u_fill_gate"

proven() {
    [ "$task_gates" = "$gates" ] && [ "$task_status" -eq 0 ] && [ "$task_done" = "DONE (PASS, rc=0)" ] \
        && grep -q 'summary: successful proof by k-induction' "$work/$1.log"
}

# first failed assertion of a trace from reset
failed_step() {
    grep -Eo 'failed assertion survivor_miter\.[a-z_]+ at .* step [0-9]+' "$work/$1.log" \
        | sed -E 's/failed assertion survivor_miter\.([a-z_]+) at .* step ([0-9]+)/\2 \1/' | sort -n | head -n 1
}

# Print the task's result line, and add its reason to the failures unless it
# is proven.
report() {
    local task=$1 claim=$2 first reason
    if proven "$task"; then
        echo "$task: proven by k-induction, $claim, $task_time s"
        return 0
    fi
    first=$(failed_step "$task")
    if [ "${task_done#DONE}" = "$task_done" ]; then
        echo "$task: not proven, $task_done, exit $task_status, $task_time s, see $work/$task.log"
        reason=$task_done
    elif [ "$task_gates" != "$gates" ]; then
        echo "$task: gates modelled '$task_gates', expected '$gates', see $work/$task/model/design.log"
        reason="gates modelled '$task_gates'"
    elif [ "$task_status" -eq 2 ] && [ "$task_done" = "DONE (FAIL, rc=2)" ] && [ -n "$first" ]; then
        echo "$task: not equivalent, ${first#* } fails at step ${first%% *} from reset, trace $work/$task/engine_0/trace.vcd, $task_time s"
        reason="${first#* } fails at step ${first%% *}"
    else
        echo "$task: not proven, $task_done, exit $task_status, $task_time s, see $work/$task.log"
        reason=$task_done
    fi
    failures+=("$task not proven, $reason")
    return 1
}

# every input free but the reset at the start
run_task equivalence
report equivalence "every input free after reset"

# functional mode, with the BIST enable low
run_task functional
report functional "BIST enable low" && functional_proven=1

run_task functional_reach
reached=$(grep -c 'summary:   reached cover statement' "$work/functional_reach.log")
unreached=$(grep -c 'summary:   unreached cover statement' "$work/functional_reach.log")
if [ "$task_gates" = "$gates" ] && [ "$task_status" -eq 0 ] && [ "$task_done" = "DONE (PASS, rc=0)" ] \
        && [ "$reached" -eq 3 ] && [ "$unreached" -eq 0 ]; then
    echo "functional_reach: $reached covers reached, $task_time s"
else
    echo "functional_reach: $reached covers reached, $unreached not, $task_done, exit $task_status, $task_time s, see $work/functional_reach.log"
    failures+=("functional covers not reached")
fi

# a BIST run with the keyer on and test_mode low
run_task bist_run
report bist_run "BIST run with the keyer on"

# The planted change holds the port enable at 0, so the line never leaves a
# word valid, and must fail the output check in functional mode.
run_task planted
step=$(failed_step planted)
if [ "$task_gates" = "$gates" ] && [ "$task_status" -eq 2 ] && [ "$task_done" = "DONE (FAIL, rc=2)" ] \
        && [ "${step#* }" = "word_out_equal" ]; then
    echo "planted: word_out_equal fails at step ${step%% *} from reset, $task_time s"
    caught="port enable held at 0 fails at step ${step%% *}"
else
    echo "planted: not caught, gates '$task_gates', $task_done, exit $task_status, $task_time s, see $work/planted.log"
    failures+=("planted change not caught ($task_done)")
fi

if [ ${#failures[@]} -eq 0 ]; then
    echo "SURVIVOR PROOF PASS survivor 19 equivalent at the delay line's outputs, covers reached, $caught"
    exit 0
fi
if [ -n "${functional_proven:-}" ]; then
    failures+=("functional mode alone proven")
fi
echo "SURVIVOR PROOF FAIL $(IFS=';'; echo "${failures[*]}" | sed 's/;/, /g')"
exit 1
