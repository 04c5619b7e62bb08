# Every flop but the synchronizers' becomes its scan twin, with the same name, drive and threshold. Both have
# only QN, so the stored polarity stays. The synchronizers' stages are the registers named stage1 and stage2 of
# ibc_sync and ibc_reset_sync, and they stay off the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[regexp {(^|[./])stage[12]([^0-9A-Za-z_]|$)} $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept: [join $kept {, }]"
