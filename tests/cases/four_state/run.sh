#!/bin/sh
# Four-state run: no control output unknown after reset, every macro word zero.
exec sh "$(dirname "$0")/../common/rtl_sim.sh" four_state "FOUR STATE" "zeroed|written|readies|macro|control" "$@"
