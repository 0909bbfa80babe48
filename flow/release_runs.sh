#!/usr/bin/env bash
# Release runs of one commit
#
# Usage: flow/release_runs.sh COMMIT FOLDER
# Clones COMMIT of this repository into FOLDER/src with an empty build folder and runs every
# release run there, several side by side. Each run writes FOLDER/logs/NAME.log and its exit code
# to FOLDER/logs/NAME.rc. The script fails if any run fails.
set -uo pipefail

commit=${1:?usage: release_runs.sh COMMIT FOLDER}
folder=${2:?usage: release_runs.sh COMMIT FOLDER}
origin=$(cd "$(dirname "$0")/.." && pwd)
logs=$folder/logs

# Install the Debian packages that the release runs use beyond CI's
if ! command -v rumur >/dev/null; then
    echo "release: installing rumur"
    apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q rumur || exit 1
fi

# Clone the commit into an empty folder
if [ -e "$folder" ]; then
    echo "release: FAILED, $folder exists, give an empty place"
    exit 1
fi
mkdir -p "$logs"
git clone -q "$origin" "$folder/src" || exit 1
cd "$folder/src" && git checkout -q "$commit" || exit 1
git rev-parse HEAD > "$logs/commit"
echo "release: commit $(cat "$logs/commit") in $folder/src"

# Run one make command in the background with its log and exit code
run() {
    local name=$1
    shift
    echo "release: $(date -u +%H:%M:%S) start $name: make $*"
    ( start=$(date +%s)
      make "$@" > "$logs/$name.log" 2>&1
      rc=$?
      echo "$rc" > "$logs/$name.rc"
      echo "$(( $(date +%s) - start ))" > "$logs/$name.seconds"
      echo "release: $(date -u +%H:%M:%S) end $name, exit $rc" ) &
}

# Stage 1: the CI test, which synthesizes and packs the full image, beside the builds
run test -j4 test
run model model
run four-state four-state
run tb-build-full tb-build-full
run coverage-build coverage-build
# Build the full-size scenes once, before the long cases and tb-full, which would race to build them
run scenes build/scenes/test_cam0.txt build/scenes/test_cam1.txt
wait

# Stage 2: routes, long cases and the other release checks
run pnr-seeds -j4 pnr-seeds GEOMETRY=full
run tb-long tb-long TB_JOBS=5
run tb-full tb-full
run netlist-smoke netlist-smoke
run coverage coverage RELEASE_JOBS=4
run engines-scattered engines-scattered
wait
run engines-rate engines-rate
run cdc-top cdc-top
run cdc-routed-seeds cdc-routed-seeds
run spi-budget-seeds spi-budget-seeds
run floorplan-report floorplan-report SEED=1
run bit bit-seeds GEOMETRY=full
run tb-share-sweep tb-share-sweep TB_JOBS=8
wait

# Summary
failed=0
for rc_file in "$logs"/*.rc; do
    name=$(basename "$rc_file" .rc)
    rc=$(cat "$rc_file")
    printf 'release: %-18s exit %s, %s s\n' "$name" "$rc" "$(cat "$logs/$name.seconds")"
    [ "$rc" = 0 ] || failed=1
done
if [ "$failed" = 0 ]; then
    echo "release: PASS"
else
    echo "release: FAIL"
fi
exit "$failed"
