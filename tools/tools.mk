THREADS := 8

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# A stage runs as FLOW_SCRIPT=flow/NAME.tcl $(PNR) -log FILE tools/stage.tcl. --no-guess stops
# on a constraint that matches nothing. scan_clk has no clock in the functional mode.
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS) --no-guess --allow STA-9760:scan_clk
PNR_STAGE := tools/stage.tcl

SIM := poppy sim
EQUIV := eqcheck
EQUIV_CHECK := tools/equivalence.sh
