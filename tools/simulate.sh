#!/usr/bin/env bash
# ============================================================================
# simulate.sh  Four-state simulation with poppy
# ============================================================================
# usage: simulate.sh TOP FILELIST [+plusarg | +define+NAME | -f FILE]...
# Exits non-zero on $error, $fatal or a failed assertion.
set -u

top=${1:?usage: simulate.sh TOP FILELIST [ARG]...}
files=${2:?usage: simulate.sh TOP FILELIST [ARG]...}
shift 2

# Timing checks and specify paths are off, since the netlists run with
# zero delay from the kit's functional models.
exec poppy sim -f "$files" --top "$top" --seed 1 -nospecify \
    --threads "${SIM_THREADS:-4}" "$@"
