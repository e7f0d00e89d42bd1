# Damaged copy of a flat netlist: the AND gate nearest in front of one register becomes an OR
# Usage: tclsh tools/swap_gate.tcl INPUT.v OUTPUT.v REGISTER
lassign $argv input output register
if {$register eq ""} {
    puts stderr "usage: tclsh swap_gate.tcl INPUT.v OUTPUT.v REGISTER"
    exit 2
}

set channel [open $input]
set text [read $channel]
close $channel

# Output pins of the kit's cells and of the macro
set output_pins {Y QN Q SN CON GCLK H L rd_out}

# Instances
set drivers [dict create]
set instances [dict create]
set instance_pattern {\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\(([^;]*)\);}
foreach {match cell name body} [regexp -all -indices -inline $instance_pattern $text] {
    set cell_name [string range $text {*}$cell]
    if {$cell_name eq "module"} continue
    set instance [string trimleft [string range $text {*}$name] \\]
    set inputs {}
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)} [string range $text {*}$body]] {
        if {$net eq ""} continue
        if {$pin in $output_pins} {
            dict set drivers $net $instance
        } else {
            lappend inputs $pin $net
        }
    }
    dict set instances $instance [list $cell_name $cell $inputs]
}

# Register, by its name in the RTL
set start ""
dict for {instance entry} $instances {
    if {$instance eq $register || [string first "$register\$" $instance] == 0} {
        set start $instance
        break
    }
}
if {$start eq ""} {
    puts stderr "swap_gate: no register $register in $input"
    exit 1
}
set data_net [dict get [lindex [dict get $instances $start] 2] D]

# Nearest AND gate in its fan-in, breadth first, not past other registers
set queue [list $data_net 0]
set seen [dict create]
set target ""
while {[llength $queue]} {
    set queue [lassign $queue net depth]
    if {[dict exists $seen $net] || ![dict exists $drivers $net]} continue
    dict set seen $net 1
    set driver [dict get $drivers $net]
    lassign [dict get $instances $driver] cell_name - inputs
    if {[regexp {^AND2(x\d+_ASAP7_75t_\w+)$} $cell_name -> suffix]} {
        set target $driver
        break
    }
    if {[dict exists $inputs CLK] || [dict exists $inputs clk]} continue
    foreach {pin input_net} $inputs {
        lappend queue $input_net [expr {$depth + 1}]
    }
}
if {$target eq ""} {
    puts stderr "swap_gate: no AND gate in front of $register"
    exit 1
}

# Swap
lassign [dict get $instances $target] cell_name cell_range
set text [string replace $text {*}$cell_range "OR2$suffix"]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "swap_gate: $target, logic level [expr {$depth + 1}] in front of $start: $cell_name -> OR2$suffix"
