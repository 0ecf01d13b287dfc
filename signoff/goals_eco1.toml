# ==============================================================================
# goals_eco1.toml : targets of the release 1.3 ECO on its frozen start
# ==============================================================================

# The netlist of the change keeps 47,212 of the base netlist's 47,236 cells,
# removes 24 and adds 455: 60 flip-flops, one clock gate and 394 gates of
# the six clip compares, the flags, the counter and the read multiplexer
# (make eco1_difference). The layout update then rebuilds the few cones in
# which synthesis did not follow the base (lane 2's products and the apply
# unit's sums), repairs toward the base setup margin and adds hold buffers.
# The first ECO layout added 711 cells, removed 136, resized 229, moved 268
# and routed 2,488 nets again; each bound leaves about a tenth above it.

[[goal]]
figure = "cells_added"
max    = 780

[[goal]]
figure = "cells_removed"
max    = 150

[[goal]]
figure = "cells_resized"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 2750
