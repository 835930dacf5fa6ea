#!/bin/sh
# One planted case of the hand-off checks: the case's sed script edits a copy
# of one view, record or constraint file, and the check must fail with the
# case's pattern.
# Words: case file, views folder, records folder, final DEF, run folder, then
# options for the check.

case_file=$1
views=$2
records=$3
def=$4
folder=$5
shift 5

name=$(basename "$case_file" .sed)
file=$(sed -n 's/^# file: //p' "$case_file")
expect=$(sed -n 's/^# expect: //p' "$case_file")
checks=$(sed -n 's/^# checks: //p' "$case_file")

# Copy, with hard links but for the edited file
rm -rf "$folder"
mkdir -p "$folder/records"
cp -al "$views" "$folder/views"
cp -l "$records"/*.txt "$folder/records/"
cp -r constraints "$folder/constraints"
case $file in
    views/*) original=$views/${file#views/} ;;
    records/*) original=$records/${file#records/} ;;
    constraints/*) original=$file ;;
    *) echo "FAIL selftest $name: the case names no file"; exit 1 ;;
esac
rm -f "$folder/$file"
sed -f "$case_file" "$original" > "$folder/$file"
if cmp -s "$original" "$folder/$file"; then
    echo "FAIL selftest $name: the case leaves $file unchanged"
    exit 1
fi

python3 scripts/check_handoff.py --views "$folder/views" --records "$folder/records" --constraints "$folder/constraints" \
    --def "$def" --only "$checks" "$@" > "$folder/check.log" 2>&1
sh tests/expect_failure.sh "$name" "$expect" $? "$folder/check.log"
