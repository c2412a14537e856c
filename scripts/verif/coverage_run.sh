#!/bin/sh
# Runs the coverage build of the pin-level testbench and writes its counts
# into the case folder, which run_cases.py names in the +raw argument.
folder=.
for argument in "$@"; do
  case $argument in
    +raw=*) folder=$(dirname "${argument#+raw=}") ;;
  esac
done
exec "$COVERAGE_BINARY" "$@" "+verilator+coverage+file+$folder/coverage.dat"
