# RELEASE 1.1.1
# Release 1.1 with reset fix 1, laid out by release 1.0's flow. It keeps release 1.0's core, and
# so its outline, pins and macro places, whatever the fixed netlist's area.
set release_core {1932.96 1288.98}
