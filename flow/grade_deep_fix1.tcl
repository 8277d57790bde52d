# RELEASE 1.6.1
# Release 1.6 with reset fix 1, laid out by its release's flow. It keeps release 1.6's core, and
# so its outline, pins and macro places, whatever the fixed netlist's area.
source flow/grade_deep.tcl
set release_core {2714.88 1810.62}
