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
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width 1.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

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
