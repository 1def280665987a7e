#!/bin/sh
# Write-to-commit latency: full beat at most 5 hclk cycles, partial at most 6.
exec sh "$(dirname "$0")/../common/rtl_sim.sh" commit_latency "COMMIT LATENCY" "gen[45]|FIGURE" "$@"
