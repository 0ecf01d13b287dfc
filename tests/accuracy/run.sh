#!/bin/sh
# ============================================================================
# run.sh : model self-test, accuracy bench and channel set
# ============================================================================

set -e
cd "$(dirname "$0")/../.."
mkdir -p build/accuracy

build() {
  verilator --binary -j 4 --Mdir "build/accuracy/$1" \
    model/fzm_model_pkg.sv tests/accuracy/fzm_reference_pkg.sv "tests/accuracy/$1.sv" --top-module "$1" >"build/accuracy/$1.log"
}

case "${1:-check}" in
  cases)
    build fzm_case_generator
    "build/accuracy/fzm_case_generator/Vfzm_case_generator"
    ;;
  check)
    build fzm_model_check
    "build/accuracy/fzm_model_check/Vfzm_model_check"
    build fzm_accuracy_tb
    "build/accuracy/fzm_accuracy_tb/Vfzm_accuracy_tb"
    ;;
  *)
    echo "usage: tests/accuracy/run.sh [check|cases]" >&2
    exit 2
    ;;
esac
