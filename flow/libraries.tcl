# Slow-corner libraries and cell choices, read by every stage
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

foreach flavor $::env(VT_FLAVORS) {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

set_dont_use $::env(DONT_USE_CELLS)
