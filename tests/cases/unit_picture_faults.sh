#!/bin/sh
boxes=$1
fault_dir=$2
mkdir -p "$fault_dir"
failures=0

expect_fail() {
  name=$1
  shift
  if "$@" > "$fault_dir/$name.log" 2>&1; then
    echo "fault $name: passed, expected a failure"
    failures=$((failures + 1))
  else
    echo "fault $name: $(grep -h "unit_picture: FAIL" "$fault_dir/$name.log" | head -1)"
  fi
}

# BROKEN BOX FILES
sed '/^macro u_core\/hist2\//d' "$boxes" > "$fault_dir/no_hist2.boxes"
sed 's#^cell u_core/u_tdm/#cell u_core/u_tdm_moved/#' "$boxes" > "$fault_dir/no_tdm.boxes"
sed 's/^\(core .*\) [0-9.]*$/\1 x/' "$boxes" > "$fault_dir/bad_line.boxes"
for name in no_hist2 no_tdm bad_line; do
  expect_fail $name "$PYTHON_EXE" "$PICTURE_SCRIPT" "$fault_dir/$name.boxes" "$fault_dir/$name.png"
done

# MISSING DATABASE
expect_fail no_odb env ODB_FILE="$fault_dir/missing.odb" BOXES_FILE="$fault_dir/missing.boxes" \
  openroad -no_init -exit -threads 2 "$DUMP_SCRIPT"

exit $failures
