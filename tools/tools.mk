THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# A mode file that sources the release's constraints from a folder above its own is read by
# the synthesis only where env DESIGN_DIR allows it (else SDC-002, and the netlist is built
# without constraints). Release 1.2's synthesis ran that way and is kept as released.
SYNTH_CONSTRAINED := DESIGN_DIR=$(CURDIR)/constraints $(SYNTH)

# A stage runs as FLOW_SCRIPT=flow/NAME.tcl $(PNR) -log FILE tools/stage.tcl. --no-guess stops
# on a constraint that matches nothing. scan_clk has no clock in the functional mode. From the
# clock tree on, the slow and fast libraries are both read and each scene names its own, so
# the warning on cells read twice (STA-9719) is let pass, and so is the note that a mode's
# constraints, read again after the tree, serve both of its scenes (STA-1556). The router names
# the technology LEF's rules that it does not hold wires to (DRT-9890): via enclosure
# preferences, metal density and current density, which the sign-off decks judge.
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS) --no-guess --allow STA-9760:scan_clk --allow STA-9719 \
	--allow STA-1556 --allow DRT-9890
PNR_STAGE := tools/stage.tcl

SIM := poppy sim
EQUIV := eqcheck
EQUIV_CHECK := tools/equivalence.sh
