source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir/work

read_db $flow_dir/final.odb

# CUT RESISTANCE
# setRC.tcl, which the layout stages source, leaves the database with a tenth of the kit's cut
# resistances. Extraction takes the technology LEF's values again, as sign-off does.
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One extraction with the nominal rules, coupling kept
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
set nominal $views_dir/work/berbera_rsw_nominal.spef
write_spef $nominal

# RC CORNERS
# Sign-off times the slow corner with the nominal capacitance scaled by 1.12 (max RC) and the
# fast corner with it scaled by 0.88 (min RC), resistance unchanged. The scale goes into the
# file's capacitance unit, so every value stays as extracted.
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    set file [open $views_dir/berbera_rsw_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
