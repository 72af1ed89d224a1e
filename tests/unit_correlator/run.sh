#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
exec make -C "$root" --no-print-directory unit_sim_correlator SIM_PLUSARGS="$*"
