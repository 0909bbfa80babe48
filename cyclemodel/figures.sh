#!/bin/sh
# Cycle model figures for the engine specification and the run record
set -e
model=${1:-../build/cyclemodel/cyclemodel}
arch="--policy arch --slots 12 --spec-after 64 --row-factor 1 --write-period 2"

run() {
    echo "\$ cyclemodel $*"
    "$model" "$@"
    echo
}

for workload in budget deep lone deeper; do
    run --workload $workload
    run --workload $workload $arch
done
run --workload budget --slots 12
run --workload budget --windows 12
run --workload budget --windows 8
run --workload budget --port-groups 1
run --workload budget --row-factor 7
run --workload budget --write-period 2
run --workload budget --reader-rate 0.55
run --workload deep --reader-rate 0.55
run --workload budget --policy help
run --workload deep --policy help
