# OUTLINE
# An L in a box of width x height um whose north-east quarter is the header delay buffer's notch. The box keeps
# the plan's shape and is sized from the routed cell area (the specification, Area and utilization). The east
# strip of the south leg, 6% of the width, goes to the flow counter block in the trimmed revision.
set width 257.0
set height 195.0
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set core_margin 0.54
set strip_width [expr {0.06 * $width}]
set strip_x [expr {$width - $strip_width}]
