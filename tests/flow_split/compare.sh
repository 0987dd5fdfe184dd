#!/bin/bash
set -o pipefail

if [ $# -ne 2 ] || [ ! -d "$1" ] || [ ! -d "$2" ]; then
    echo "usage: $0 OUT_DIR OUT_DIR" >&2
    exit 2
fi
first=$(realpath "$1")
second=$(realpath "$2")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# every file but the logs, on both sides
files() {
    (cd "$1" && find . -type f ! -name '*.log' | sort)
}
if ! diff <(files "$first") <(files "$second"); then
    echo "DIFFER: the two folders hold different files"
    status=1
fi

# reports and parasitics
# The SPEF header's date is the only line allowed to differ, since extraction writes the time of the run.
undated() {
    grep -v '^\*DATE ' "$1"
}
for file in $(files "$first"); do
    [[ $file == *.odb ]] && continue
    [ -f "$second/$file" ] || continue
    lines=$(diff <(undated "$first/$file") <(undated "$second/$file") | grep -c '^[<>]')
    if [ "$lines" -ne 0 ]; then
        echo "DIFFER: $file, $lines lines"
        status=1
    else
        echo "same: $file"
    fi
done

# databases, as DEF
for database in cts.odb eco.odb outside_plan.odb; do
    [ -f "$first/$database" ] || continue
    [ -f "$second/$database" ] || continue
    for side in first second; do
        printf 'read_db %s\nwrite_def %s\n' "${!side}/$database" "$work/$side.def" > "$work/write_def.tcl"
        if ! openroad -no_init -no_splash -exit "$work/write_def.tcl" > "$work/write_def.log" 2>&1 \
                || [ ! -s "$work/$side.def" ]; then
            cat "$work/write_def.log"
            echo "FAIL: no DEF written of ${!side}/$database"
            exit 1
        fi
    done
    lines=$(diff "$work/first.def" "$work/second.def" | grep -c '^[<>]')
    components=$(grep -m1 '^COMPONENTS ' "$work/first.def")
    nets=$(grep -m1 '^NETS ' "$work/first.def")
    if [ "$lines" -ne 0 ]; then
        echo "DIFFER: $database as DEF, $lines lines"
        diff "$work/first.def" "$work/second.def" | head -20
        status=1
    else
        echo "same: $database as DEF, $(wc -l < "$work/first.def") lines, ${components% ;}, ${nets% ;}"
    fi
done

if [ $status -ne 0 ]; then
    echo "FAIL: $first and $second differ"
else
    echo "PASS: $first and $second are the same"
fi
exit $status
