#!/bin/sh
# Doorbell order: no doorbell enters the crossing east before the earlier writes of its queue commit.
exec sh "$(dirname "$0")/../common/rtl_sim.sh" doorbell_order "DOORBELL ORDER" "gen[45]|FIGURE|doorbells ahead" "$@"
