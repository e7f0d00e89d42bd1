# Clock arrival at the sinks of the clock nets that a metal-only ECO gave a spare flop
# LEAVES_TABLE is the ECO's table of spares used; each DFF's CLK net is measured in this layout,
# with and without the spare, at one corner, late rising arrival in ps.
set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(LEAVES_CORNER)]
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(LEAVES_DATABASE)
read_spef $::env(LEAVES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

set nets {}
set stream [open $::env(LEAVES_TABLE)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name island master function drives inputs
    if {![string match DFF* $master]} continue
    if {![regexp {(?:^| )CLK=(\S+)} $inputs -> net]} { error "no CLK net for $name in $::env(LEAVES_TABLE)" }
    dict set nets $net $name
}
close $stream
if {![dict size $nets]} { error "no spare flop in $::env(LEAVES_TABLE)" }

set out [open $::env(LEAVES_OUT) w]
puts $out "net,spare,sinks,min_ps,max_ps,spread_ps,spare_ps"
dict for {name spare} $nets {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} { error "no net $name in $::env(LEAVES_DATABASE)" }
    set arrivals {}
    set spare_arrival -
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} { error "no timing pin for [[$iterm getInst] getName]" }
        set arrival [get_property $pin arrival_max_rise]
        if {[[$iterm getInst] getName] eq $spare} {
            set spare_arrival [format %.1f $arrival]
        } else {
            lappend arrivals $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%s,%s,%d,%.1f,%.1f,%.1f,%s" $name $spare [llength $arrivals] $low $high [expr {$high - $low}] $spare_arrival]
}
close $out
