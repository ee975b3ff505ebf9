#!/usr/bin/env bash
# Tool check and install
set -euo pipefail

# Install Debian packages that the project uses and the image may lack
missing=()
command -v make >/dev/null || missing+=(make)
command -v python3 >/dev/null || missing+=(python3)
command -v rsync >/dev/null || missing+=(rsync)
command -v patch >/dev/null || missing+=(patch)
if [ ${#missing[@]} -gt 0 ]; then
    echo "install: ${missing[*]}"
    apt-get update -q
    apt-get install -y -q "${missing[@]}"
fi

# Require the installed EDA tools
status=0
for tool in signoff yosys openroad verilator iverilog klayout; do
    if command -v "$tool" >/dev/null; then
        echo "tool: $tool at $(command -v "$tool")"
    else
        echo "tool: $tool MISSING"
        status=1
    fi
done
for path in /opt/orfs/flow/Makefile /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef; do
    if [ -e "$path" ]; then
        echo "file: $path"
    else
        echo "file: $path MISSING"
        status=1
    fi
done
exit $status
