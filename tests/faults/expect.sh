#!/usr/bin/env bash
# Planted fault and its check
set -u
faults_dir=$1
name=$2
input=$3
pattern=$4
plant=$5
shift 5
folder=$faults_dir/$name
rm -rf "$folder"
mkdir -p "$folder"

# Record one line for the summary, and show it
record() {
    local line="fault: $name | $input | $1 | $2"
    echo "$line" > "$folder/result"
    echo "$line"
}

# Make the bad input
echo "fault: $name: planting"
if ! bash -eo pipefail -c "$plant" > "$folder/plant.log" 2>&1; then
    tail -5 "$folder/plant.log"
    record "input not made, see $folder/plant.log" "MISSED"
    exit 0
fi
grep "^plant:" "$folder/plant.log" | sed "s/^/fault: $name: /"
planted=$(grep -m1 "^plant:" "$folder/plant.log" | sed "s/^plant: //")
[ -n "$planted" ] && input="$input, $planted"

# Run the check and look for its message
check=$1
[ "$check" = python3 ] && check=$2
echo "fault: $name: running $check"
"$@" > "$folder/check.log" 2>&1
status=$?
message=$(grep -m1 -E -- "$pattern" "$folder/check.log" | sed -E 's/^ +//' | cut -c1-160)
if [ $status -ne 0 ] && [ -n "$message" ]; then
    record "$message" "CAUGHT"
elif [ $status -eq 0 ]; then
    record "the check passed, see $folder/check.log" "MISSED"
else
    record "exit $status without /$pattern/, last line: $(tail -1 "$folder/check.log" | cut -c1-100)" "MISSED"
fi
