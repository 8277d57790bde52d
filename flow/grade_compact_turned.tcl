# COMPACT DERIVATIVE, TURNED-BUFFER TRIAL
# The choice that the floorplan budget left open beside the chosen one: turned buffers in two
# rows, tables against the north edge.
source flow/grade_compact.tcl
set macro_layout turned_buffers
