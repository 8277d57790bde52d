# RELEASE 1.5.1
# Release 1.5 with reset fix 1, laid out anew by release 1.4's flow. It keeps release 1.4's core,
# and so its outline, pins and macro places, whatever the fixed netlist's area, and its revision
# cells are placed for release 1.5's ID.
source flow/grade_compact.tcl
set release_core {1709.28 1137.78}
set revision_value 0x02
