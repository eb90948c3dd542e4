# Judged lines of the read-back sessions

set ::misses {}

proc judge {condition message} {
    if {$condition} {
        puts "ok   $message"
    } else {
        lappend ::misses $message
        puts "MISS $message"
    }
}

# Up to five items after a colon, or nothing when there are none
proc listed {items} {
    if {![llength $items]} {
        return ""
    }
    set more [expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]
    return ": [join [lrange $items 0 4] {, }]$more"
}
