#!/bin/bash
# Floorplan and scan check
set -eu

# Check a placed database, after a test case's edits when one is given
odb=$(realpath "${1:?usage: scripts/check_floorplan.sh PLACED.odb [CASE.tcl]}")
case_script=${2:+$(realpath "$2")}
cd "$(dirname "$0")/.."
echo "check_floorplan: $odb"
ODB=$odb CASE=$case_script exec openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl
