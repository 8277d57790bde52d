source flow/settings.tcl

read_db $flow_dir/floorplan.odb
read_libraries

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# The kit's twins have two more pins, so each flop is replaced by a new instance of the same
# name. It loads its own output until the chains are stitched, so scan_in stays free.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set exempt 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} {
            set exempt 1
        }
    }
    if {$exempt} {
        lappend kept $name
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan flops $swapped, flops left unscanned [llength $kept]: [join [lsort $kept] {, }]"

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
