# ==============================================================================
# goals_portrait_eco2.toml : targets of the portrait's metal-only ECO
# ==============================================================================

# No cell changes, fill included, and exactly the nets of the plan are
# routed again: 11 existing nets whose pins change and 7 new nets (block
# specification, section 18.2)

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 18
max    = 18
