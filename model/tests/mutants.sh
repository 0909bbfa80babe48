#!/bin/sh
# Model mutants against the unit tests

set -u
work=$1
shift
objects="$*"
failures=0

# Build a mutated copy of the library and run the tests on it
run_mutant() {
    name=$1 file=$2 expression=$3 expect=$4
    folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder/src" "$folder/obj"
    cp model/src/*.cpp "$folder/src/"
    sed -i "$expression" "$folder/src/$file"
    if cmp -s "model/src/$file" "$folder/src/$file"; then
        echo "mutant $name: FAILED, the expression no longer matches $file"
        failures=$((failures + 1))
        return
    fi
    for source in "$folder"/src/*.cpp; do
        if ! g++ -std=c++17 -O2 -Imodel/include -c "$source" -o "$folder/obj/$(basename "$source" .cpp).o"; then
            echo "mutant $name: FAILED, does not build"
            failures=$((failures + 1))
            return
        fi
    done
    ar rcs "$folder/libpdetmodel.a" "$folder"/obj/*.o
    g++ $objects "$folder/libpdetmodel.a" -o "$folder/model_tests"
    "$folder/model_tests" --work "$folder/work" > "$folder/tests.log"
    status=$?
    summary=$(tail -n 1 "$folder/tests.log")
    caught=$(grep '^FAIL' "$folder/tests.log" | awk '{print $2}' | tr '\n' ' ')
    if [ "$expect" = caught ] && [ $status -ne 0 ] && [ -n "$caught" ]; then
        echo "mutant $name: caught by $caught"
    elif [ "$expect" = equivalent ] && [ $status -eq 0 ]; then
        echo "mutant $name: survives as expected ($summary)"
    else
        echo "mutant $name: FAILED, expected $expect, got $summary"
        failures=$((failures + 1))
    fi
}

# Rounding and limits of the channel arithmetic
run_mutant color_round channels.cpp 's/+ 2048) >> 12/+ 2047) >> 12/g' caught
run_mutant xyz_round channels.cpp 's/+ 128) >> 8/+ 127) >> 8/g' caught
run_mutant l_index channels.cpp 's/1023)/1022)/' caught
run_mutant smooth_round channels.cpp 's/+ 2) >> 2/+ 1) >> 2/g' caught
run_mutant angle_offset channels.cpp 's/+ 768/+ 767/g' caught
run_mutant orient_round channels.cpp 's/+ 1024) >> 11/+ 1023) >> 11/g' caught

# Resampling and cell smoothing
run_mutant gain_round pyramid.cpp 's/1 << 23/1 << 22/g' caught
run_mutant cell_round pyramid.cpp 's/+ 8) >> 4/+ 7) >> 4/g' caught

# Scoring, candidates, boxes and the table reader
run_mutant node_rule scoring.cpp 's/>=/>/g' caught
run_mutant cascade_disabled scoring.cpp 's/kCascadeDisabled/(kCascadeDisabled + 1)/g' caught
run_mutant keep_2048 boxes.cpp 's/kMaxCandidates/(kMaxCandidates + 1)/g' caught
run_mutant limit_64 boxes.cpp 's/kMaxBoxes/(kMaxBoxes - 1)/g' caught
run_mutant suppression boxes.cpp 's/3 \* /3 * 1 + /g' caught
run_mutant cut_floor boxes.cpp 's/std::max(0, /std::max(-5, /g' caught
run_mutant outline boxes.cpp 's/+ 2/+ 1/g' caught
run_mutant hex_case table.cpp "s/'a'/'b'/g" caught

# Equivalent up to images 2,700 pixels wide, because 4 col q and 64 q reach exactly 2048 modulo 4096
# only from column 128 of k = 9 on
run_mutant box_round boxes.cpp 's/+ 2048) >> 12/+ 2047) >> 12/g' equivalent

echo "model-test-mutants: $failures failed"
[ $failures -eq 0 ]
