# One doctored session of the cell margin script for its fault test
switch $::env(FAULT) {
    unset_slack {
        # Pins within a picosecond of the worst setup slack read as unset.
        rename get_property real_get_property
        proc get_property {args} {
            set value [real_get_property {*}$args]
            if {[lindex $args end] ne "slack_max" || [string match -nocase *INF* $value]} { return $value }
            if {![info exists ::damage_below]} { set ::damage_below [expr {[sta::worst_slack_cmd max] * 1e12 + 1.0}] }
            expr {$value < $::damage_below ? "INF" : $value}
        }
    }
    unread_report {
        rename report_worst_slack real_report_worst_slack
        proc report_worst_slack {args} { puts "no paths" }
    }
    no_limits {
        rename report_check_types real_report_check_types
        proc report_check_types {args} {}
    }
    default { error "no fault $::env(FAULT)" }
}
source flow/cell_margins.tcl
