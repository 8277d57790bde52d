source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)

read_db $flow_dir/final.odb

# Cells of the kit whose circuit holds no device
proc empty_circuits {cdl} {
    set file [open $cdl]
    set empty {}
    while {[gets $file line] >= 0} {
        if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> name]} {
            set devices 0
        } elseif {[regexp -nocase {^\.ends} $line]} {
            if {!$devices} {
                lappend empty $name
            }
        } elseif {[regexp {^[A-Za-z]} $line]} {
            set devices 1
        }
    }
    close $file
    return $empty
}

# Cells without a signal pin (fill and decap) carry no timing and are left out of the timing
# netlist, as in the one that sign-off times. The power-aware netlist keeps every cell that
# holds devices, decap included, so that the chip's LVS finds them, and leaves out only the
# empty fill cells.
set empty [empty_circuits $platform/cdl/sg13g2_stdcell.cdl]
set physical {}
set deviceless {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {![llength $signals]} {
        lappend physical [$master getName]
        if {[$master getName] in $empty} {
            lappend deviceless [$master getName]
        }
    }
}
puts "left out of the timing netlist: [lsort $physical]"
puts "left out of the power-aware netlist: [lsort $deviceless]"

write_verilog -remove_cells $physical $views_dir/berbera_rsw.v
write_verilog -include_pwr_gnd -remove_cells $deviceless $views_dir/berbera_rsw.pg.v
