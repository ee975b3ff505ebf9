#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
CORES=${SIGNOFF_CORES:-8}
mkdir -p "$BUILD/signoff_all"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$BUILD/signoff_all/$name.log" 2>&1; then
        echo "=== $name: passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "=== $name: FAILED in $((SECONDS - start)) s (log $BUILD/signoff_all/$name.log)"
        tail -n 5 "$BUILD/signoff_all/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Build the partition to GDS and its views
step channel_gds make NUM_CORES="$CORES" tia_channel-gds
step channel_views make tia_channel-views

# Build the tile on the partition's views
step tile_gds make NUM_CORES="$CORES" tia_tile-gds
step handoff make views

# Run the sign-off command at both levels
step signoff_channel signoff run signoff/tia_channel.toml -j "$CORES" --record --out "$BUILD/signoff/tia_channel"
step signoff_tile signoff run signoff/tia_tile.toml -j "$CORES" --record --out "$BUILD/signoff/tia_tile"

# Run the project's own checks
step channel_lanes make tia_channel-lanes
step channel_clocks make tia_channel-clocks
step channel_area make tia_channel-area
step channel_floorplan make tia_channel-check-floorplan
step channel_scan make tia_channel-scan-sim
step channel_xsim make tia_channel-xsim
step tile_floorplan make tia_tile-check-floorplan
step tile_flat make tia_tile-flat
step tile_clocks make tia_tile-clocks
step tile_lanes make tia_tile-lanes
step tile_scan make tia_tile-scan-sim
step tile_xsim make tia_tile-xsim

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
