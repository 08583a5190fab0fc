#!/bin/sh
# ----------------------------------------------------------------------
# eq_run.sh
# Equivalence run of one job file
# ----------------------------------------------------------------------

# eqcheck refuses linked paths, so it runs in the job's real folder
job=$(realpath "$1") || exit 5
cd "$(dirname "$job")" || exit 5
exec eqcheck --config "$(basename "$job")"
