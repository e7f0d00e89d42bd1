# Paths into and out of the SRAMs of a routed noise_cut_met, in one corner and mode
set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(SRAM_CORNER)]
set mode $::env(SRAM_MODE)

proc fail {message} {
    puts stderr "sram paths: $message"
    exit 1
}

# Libraries of this corner only
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    dict for {group date} $library_dates {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} { fail "no $corner Liberty for $group $vt" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

foreach name {SRAM_DATABASE SRAM_SPEF SRAM_SDC} {
    if {![file exists $::env($name)]} { fail "$name: no file $::env($name)" }
}
read_db $::env(SRAM_DATABASE)
read_spef $::env(SRAM_SPEF)
set_thread_count $::env(THREADS)

# In the scan_en pass the functional constraints leave scan_en free, as the flow reads them, and
# only the paths from it to the macros are timed.
set ::clock_tree_built 1
set scan_en_pass [expr {$mode eq "scan_en"}]
if {$scan_en_pass} { set ::scan_paths_timed 1 }
read_sdc $::env(SRAM_SDC)

set macros [lsort [lmap cell [get_cells -filter "ref_name == fakeram_256x64"] { get_full_name $cell }]]
if {[llength $macros] != 8} { fail "[llength $macros] SRAMs found, 8 expected" }

# Late clock arrival at a clock pin, with the derates
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival <= 0.0} { fail "no propagated clock arrival at [get_full_name $pin]" }
    return $arrival
}

# Worst path of each pin in a group, as {slack count failing startpoint endpoint register_clock_pin}.
# Read data is judged at the capturing register, every other group at the SRAM pin.
proc group_paths {macro group min_max} {
    set pins [get_pins $macro/$group*]
    if {![llength $pins]} { fail "$macro has no pin $group" }
    if {$::scan_en_pass} {
        set paths [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
    } elseif {$group eq "rd_out"} {
        set paths [find_timing_paths -through $pins -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set paths [find_timing_paths -to $pins -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
    }
    # A group without a path must be held constant, as the macro enables are in shift mode.
    if {![llength $paths]} {
        set values [lsort -unique [lmap pin $pins { sta::pin_sim_logic_value $pin }]]
        if {[llength $values] != 1 || $values ni {0 1}} {
            fail "no $min_max path at $macro/$group in $::mode mode, and its pins are not constant ($values)"
        }
        return [list "constant $values" [llength $pins] 0 - - {}]
    }
    set worst {}
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0.0} { incr failing }
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $path] }
    }
    set path [lindex $worst 1]
    # The register's clock pin, not the path's startpoint, which is the launching flop's output
    if {$group eq "rd_out"} {
        set register_pin [get_property $path endpoint_clock_pin]
    } elseif {[get_property [get_property $path startpoint] is_port]} {
        set register_pin [get_property $path startpoint]
    } else {
        set register_cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set register_pin [get_pins -quiet $register_cell/CLK]
        if {$register_pin eq ""} { fail "$register_cell launches a path to $macro/$group and has no CLK pin" }
    }
    list [lindex $worst 0] [llength $paths] $failing [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $register_pin
}

set report [open $::env(SRAM_REPORT) a]
foreach macro $macros {
    set macro_clock [clock_arrival [get_pins $macro/clk]]
    foreach group [expr {$scan_en_pass ? {ce_in} : {rd_out addr_in wd_in we_in ce_in}}] {
        foreach {check min_max} {setup max hold min} {
            lassign [group_paths $macro $group $min_max] slack count failing startpoint endpoint register_pin
            if {$register_pin eq ""} {
                set register_clock -
            } elseif {[get_property $register_pin is_port]} {
                set register_clock port
            } else {
                set register_clock [format %.1f [clock_arrival $register_pin]]
            }
            if {[string is double $slack]} { set slack [format %.1f $slack] }
            puts $report [join [list $corner $mode $macro $group $check $slack $count $failing \
                [format %.1f $macro_clock] $register_clock $startpoint $endpoint] ,]
        }
    }
}
close $report
