# Copy of a flat netlist without some output ports of its top module
# Usage: tclsh tools/remove_ports.tcl INPUT.v OUTPUT.v TOP PORT...
lassign $argv input output top
set ports [lrange $argv 3 end]
if {$output eq "" || $top eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh remove_ports.tcl INPUT.v OUTPUT.v TOP PORT..."
    exit 2
}

set channel [open $input]
set text [read $channel]
close $channel

# Module header
set header_pattern "module\\s+[string map {\\ \\\\} $top]\\s*\\((\[^;\]*)\\)\\s*;"
if {![regexp -indices $header_pattern $text header list_range]} {
    puts stderr "remove_ports: no module $top in $input"
    exit 1
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$list_range]]

foreach port $ports {
    if {$port ni $names} {
        puts stderr "remove_ports: $top has no port $port"
        exit 1
    }
    set names [lsearch -all -inline -exact -not $names $port]
}
set text [string replace $text {*}$list_range "[join $names ",\n    "]"]

# Declarations, pin connections and assigns
foreach port $ports {
    set name [string map {\\ \\\\ . \\. [ \\[ ] \\]} $port]
    set bit [string cat $name {\s*(?:\[[0-9:\s]+\])?}]
    set removed 0
    incr removed [regsub -all -line [string cat {^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?} $name {\s*;\s*\n}] $text "" text]
    incr removed [regsub -all [string cat {(\.[A-Za-z_][A-Za-z0-9_]*\s*)\(\s*} $bit {\s*\)}] $text {\1()} text]
    incr removed [regsub -all -line [string cat {^\s*assign\s+} $bit {\s*=[^;]*;\s*\n}] $text "" text]

    # Anything left, such as a bit inside a concatenation, is refused rather than guessed at.
    if {[regexp [string cat {(?:^|[^A-Za-z0-9_\\$])} $name {(?:[^A-Za-z0-9_$]|$)}] $text]} {
        puts stderr "remove_ports: $port is still used in the copy, in a form this script does not take apart"
        exit 1
    }
    puts "remove_ports: $port, $removed declarations, connections and assigns removed"
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
