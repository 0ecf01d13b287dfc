#!/bin/sh
# ============================================================================
# cell_models.sh : run-time copies of the kit's cell models
# ============================================================================

set -e
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
out="$1"
mkdir -p "$out"

# Shared primitives
# Every file of the kit repeats the same primitives, so they are kept once.
awk '/^primitive/,/^endprimitive/' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/primitives.v"

# One copy a flavour
# The kit models the R cells alone, and the L and SL cells have the same
# functions under other names. Flip-flop outputs get 10 ps in the copies,
# because without it Verilator let data race through the zero-delay clock
# tree, and the scan chains came out about half as long.
for flavour in R L SL; do
  sed -e '/^primitive/,/^endprimitive/d' \
      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\tbuf (\(QN*\), /\tbuf #0.01 (\1, /' \
      "$kit"/asap7sc7p5t_*.v "$kit/empty.v" > "$out/cells_$flavour.v"
done
