# Timing views of noise_cut_met at one corner in one mode, and the block's other hand-off files
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner [string toupper $::env(VIEW_CORNER)]
set suffix [string tolower $corner]
set mode $::env(VIEW_MODE)
file mkdir $views

# Libraries of this corner only
# A model written with several corners loaded can carry the slow clock-to-output into the
# fast view, which hides hold misses at the top.
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $results/final.odb
set_thread_count $::env(THREADS)

if {$mode eq "shift_sdc"} {
    # Shift constraints of the hand-off
    # They are written as the timer holds them, from the slow corner's extraction, which the
    # functional session wrote.
    read_spef $views/noise_cut_met_ss.spef
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    write_sdc -no_timestamp $views/noise_cut_met_shift.sdc
} else {
    # Parasitics
    # The kit's rules hold one RC model, so both corners get the same extraction. The functional
    # session extracts, and the shift session reads the same file.
    if {$mode eq "func"} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/noise_cut_met_$suffix.spef
    }
    read_spef $views/noise_cut_met_$suffix.spef

    # Constraints
    # The views' SDC has no port drivers. Port budgets count from the mean arrival of the built trees.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)

    # Timing model before its margins
    write_timing_model -library_name noise_cut_met_${mode}_$suffix -cell_name noise_cut_met \
        $views/noise_cut_met_${mode}_${suffix}_unmargined.lib

    # The abstract, the netlist and the functional constraints are written with the slow view.
    if {$mode eq "func" && $corner eq "SS"} {
        # Abstract
        # Shapes are merged layer by layer rather than blocking whole layers, so the abstract keeps
        # the M7 supply straps, the free tracks on M5 to M7 and the keep-out's M1 to M4 blockage.
        write_abstract_lef $views/noise_cut_met.lef

        # Netlist
        # The routed netlist already leaves out fillers and taps.
        file copy -force $results/final.v $views/noise_cut_met.v

        # Functional constraints
        # They are read again, drivers included, and written as the timer holds them, with the
        # reference registers of the port budgets resolved.
        read_sdc $::env(FUNC_SDC)
        write_sdc -no_timestamp $views/noise_cut_met.sdc
    }
}
