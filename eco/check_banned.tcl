set stream [open $::env(KIT_UPDATE_DIR)/banned.txt]
set banned [split [string trim [read $stream]]]
close $stream

set remaining [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
        dict lappend remaining $master [$inst getName]
    }
}
dict for {master names} $remaining {
    puts "banned $master: [llength $names] instances, first [lindex $names 0]"
}
if {[dict size $remaining]} {
    error "banned cells remain in the design"
}
puts "no banned cell remains"
