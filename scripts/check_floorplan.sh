#!/bin/sh
# Floorplan check: check_floorplan.sh DESIGN DATABASE [--selftest]
set -e
selftest=0
if [ "$3" = "--selftest" ]; then
    selftest=1
fi
DESIGN="$1" CHECK_DB="$2" SELFTEST=$selftest openroad -no_init -no_splash -threads 6 -exit scripts/check_floorplan.tcl
