source flow/settings.tcl

read_db $flow_dir/scan.odb
read_libraries

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# LOGIC MESH
# The Metal5 straps run parallel to the rails, so they join the rails only through TopMetal1.
# In the rails' own grid they would be taken for straps the rails must reach, and pdngen
# would stop on every channel between the strips.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width 1.8 -pitch 37.8 -offset 2.88
add_pdn_stripe -grid mesh -layer TopMetal1 -width 5.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM GRID
# Each SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4. VDDARRAY! covers only the
# upper 19 um of the slot table, so the straps over the macros are closer than over the logic.
# A release may turn some masters, each with all its instances.
set upright {}
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        dict set turned $master 1
    } else {
        dict set upright $master 1
    }
}
foreach master [dict keys $turned] {
    if {[dict exists $upright $master]} {
        error "$master stands both turned and upright"
    }
}
if {[dict size $turned] == 0} {
    define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $macro_halo
} else {
    define_pdn_grid -name sram -macro -cells [dict keys $upright] -halo $macro_halo
}
add_pdn_stripe -grid sram -layer Metal5 -width 1.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TURNED SRAMS
# A turned SRAM's Metal4 bars run east-west, parallel to the Metal5 straps, so the TopMetal1
# straps above reach them through stacked vias wherever they cross.
if {[dict size $turned]} {
    define_pdn_grid -name turned_sram -macro -cells [dict keys $turned] -halo $macro_halo
    add_pdn_connect -grid turned_sram -layers {Metal4 TopMetal1}
}

pdngen

# OVERLAPPING CUTS
# Where a logic strap and an SRAM strap meet under one TopMetal1 strap, pdngen can put two via
# arrays on top of each other, and the router reports their cuts as shorts. The later array of
# each such pair is removed, since the earlier one already joins the same two straps.
proc via_cuts {sbox} {
    set cuts {}
    foreach box [$sbox getViaBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend cuts [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $cuts
}

set removed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    array unset seen
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set cuts [via_cuts $sbox]
            set overlaps 0
            foreach cut $cuts {
                lassign $cut layer x0 y0 x1 y1
                foreach key [array names seen $layer,[expr {$x0 / 2000}],[expr {$y0 / 2000}]] {
                    foreach other $seen($key) {
                        lassign $other ox0 oy0 ox1 oy1
                        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                            set overlaps 1
                        }
                    }
                }
            }
            if {$overlaps} {
                odb::dbSBox_destroy $sbox
                incr removed
                continue
            }
            foreach cut $cuts {
                lassign $cut layer x0 y0 x1 y1
                for {set i -1} {$i <= 1} {incr i} {
                    for {set j -1} {$j <= 1} {incr j} {
                        lappend seen($layer,[expr {$x0 / 2000 + $i}],[expr {$y0 / 2000 + $j}]) [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
}
puts "via arrays removed for overlapping cuts: $removed"

# SUPPLY CHECK
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/grid.odb
write_def $flow_dir/grid.def
