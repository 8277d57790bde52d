#!/bin/bash
# usage: tests/eco_checks/run.sh FOLDER
# FOLDER holds the layout copies and spare lists that make_copies.tcl wrote.
set -uo pipefail
cd "$(dirname "$0")/../.."
folder=${1:?usage: tests/eco_checks/run.sh FOLDER}
jobs=${ECO_CHECK_JOBS:-2}
cases=$folder/cases
rm -rf "$cases" && mkdir -p "$cases"

# CASES
# name, layout, spare list, revision read, and the lines that the check must print, with | between
# them. A list that does not exist in the folder is named on purpose, and - leaves the variable
# empty.
table="
release_1_4          release_1_4     -                   -     every check passed
release_1_4_read_02  release_1_4     -                   0x02  FAIL revision bit 0: u_tie (tiehi) drives the read logic, but bit 0 of revision 0x02 is 0
bit_1                bit_1           -                   0x02  FAIL revision bit 0: u_tie (tiehi) drives the read logic, but bit 0 of revision 0x02 is 0
revision_02          revision_02     -                   0x02  every check passed
revision_02_read_01  revision_02     -                   -     FAIL revision bit 0: u_other (tielo) drives the read logic, but bit 0 of revision 0x01 is 1
spare_used           spare_used      spare_used.txt      0x02  every check passed
spare_tied           spare_used      spare_tied.txt      0x02  FAIL used spare spare_slice1_0_inv_1_0/A is on spare_slice1_0_tie
spare_unlisted       spare_unlisted  spare_unlisted.txt  0x02  FAIL spare spare_slice1_0_nand2_1_0/A is driven by
spare_bad_line       spare_used      spare_bad_line.txt  0x02  FAIL spare list line 4 is not instance, pin and net
spare_no_list        spare_used      no_such_list.txt    0x02  FAIL spare list $folder/no_such_list.txt cannot be read
faults               faults          faults.txt          0x02  FAIL revision bit 2: u_tie drives|FAIL revision bit 3: neither u_tie nor u_other drives read logic|FAIL revision bit 4: u_tie's net|FAIL spare list line 5 names spare_slice2_0_inv_1_0 A again|FAIL used spare spare_slice2_0_inv_1_0/A is listed on spare tie net|FAIL used spare spare_slice2_0_and2_1_0/A is on eco_check_undriven, which nothing drives|FAIL used spare spare_slice2_0_and2_1_0/X drives eco_check_unread, which reaches no load or port|FAIL used spare spare_slice2_0_or2_1_0/X shares|FAIL used spare spare_slice2_0_or2_1_0/B is on|FAIL spare list names spare_slice2_0_or2_1_0/VDD on VDD, which is no signal pin|FAIL used spare spare_slice9_0_inv_1_0 is not in the layout|is no spare cell
"

# Each case reads its own link to the layout, so that every check log has its own name.
run_case() {
    local name=$1 layout=$2 list=$3 revision=$4 expected=$5
    local log=$cases/$name.out
    [ -f "$folder/$layout.odb" ] || { echo "$name: FAIL (no layout $folder/$layout.odb)"; return 1; }
    ln -f "$folder/$layout.odb" "$cases/$name.odb"
    [ "$list" = - ] && list="" || list=$folder/$list
    [ "$revision" = - ] && revision=""
    env -u SPARES_USED -u REVISION_VALUE make --no-print-directory compact-spares SPARES_DB="$cases/$name.odb" \
        SPARES_USED="$list" REVISION_VALUE="$revision" > "$log" 2>&1
    local status=$?
    local wanted=pass
    [[ $expected == FAIL* ]] && wanted=fail
    local got=pass
    [ $status -eq 0 ] || got=fail
    local line missing=()
    IFS='|' read -ra lines <<< "$expected"
    for line in "${lines[@]}"; do
        grep -qF -- "$line" "$log" || missing+=("$line")
    done
    if [ "$got" = "$wanted" ] && [ ${#missing[@]} -eq 0 ]; then
        for line in "${lines[@]}"; do
            echo "$name: $(grep -m 1 -F -- "$line" "$log")"
        done
        echo "$name: PASS (check ${got}ed as it must)"
        return 0
    fi
    grep '^FAIL' "$log" | head -5 | sed "s/^/$name:   /"
    for line in "${missing[@]}"; do
        echo "$name: no line with \"$line\""
    done
    echo "$name: FAIL (check ${got}ed, exit status $status, expected to $wanted; see $log)"
    return 1
}

# RUNS
failed=""
names=()
while read -r name layout list revision expected; do
    [ -n "$name" ] || continue
    names+=("$name")
    ( run_case "$name" "$layout" "$list" "$revision" "$expected" > "$cases/$name.verdict" ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
done <<< "$table"
wait

for name in "${names[@]}"; do
    cat "$cases/$name.verdict"
    tail -1 "$cases/$name.verdict" | grep -q "^$name: PASS" || failed="$failed $name"
done
if [ -n "$failed" ]; then
    echo "eco checks: FAIL (cases$failed)"
    exit 1
fi
echo "eco checks: PASS (${#names[@]} cases on $folder)"
