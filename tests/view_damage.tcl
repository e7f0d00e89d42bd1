# Edit the timing groups of one pin and one timing type in a Liberty view
# tclsh tests/view_damage.tcl VIEW PIN TIMING_TYPE restore UNMARGINED_VIEW > OUT
# tclsh tests/view_damage.tcl VIEW PIN TIMING_TYPE shift PS > OUT
lassign $argv view pin timing_type action argument

proc read_lines {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    return $lines
}

# Line ranges of the pin's timing groups of the given type, as {first last}
proc timing_groups {lines pin timing_type} {
    set groups {}
    set in_pin 0
    set start -1
    set matched 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq $pin}] }
        if {!$in_pin} continue
        if {[regexp {^      timing\(\) \{} $line]} {
            set start $index
            set matched 0
        } elseif {$start >= 0 && [regexp "^\\s*timing_type : $timing_type;" $line]} {
            set matched 1
        } elseif {$start >= 0 && $line eq "      \}"} {
            if {$matched} { lappend groups [list $start $index] }
            set start -1
        }
    }
    return $groups
}

set lines [read_lines $view]
set groups [timing_groups $lines $pin $timing_type]
if {![llength $groups]} {
    puts stderr "view_damage: no $timing_type group of $pin in $view"
    exit 1
}

if {$action eq "restore"} {
    set source_lines [read_lines $argument]
    set source_groups [timing_groups $source_lines $pin $timing_type]
    if {[llength $source_groups] != [llength $groups]} {
        puts stderr "view_damage: $argument has [llength $source_groups] $timing_type groups of $pin, $view has [llength $groups]"
        exit 1
    }
    foreach group [lreverse $groups] source [lreverse $source_groups] {
        set lines [lreplace $lines {*}$group {*}[lrange $source_lines {*}$source]]
    }
} elseif {$action eq "shift"} {
    foreach group $groups {
        lassign $group first last
        for {set index $first} {$index <= $last} {incr index} {
            set line [lindex $lines $index]
            if {[regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
                set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $argument}] }] ,]
                lset lines $index $head$numbers$tail
            }
        }
    }
} else {
    puts stderr "view_damage: no action $action"
    exit 1
}
puts [join $lines "\n"]
