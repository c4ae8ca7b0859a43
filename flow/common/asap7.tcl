# ASAP7 kit settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Liberty by corner and threshold flavor
# The releases are the platform's. The RVT SIMPLE library at FF is a link
# to a later release, so a wildcard would read it twice.
set corner_process {slow SS fast FF typical TT}
set liberty_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
proc kit_liberty_files {corner vts} {
    global liberty_dir corner_process liberty_releases
    set process [dict get $corner_process $corner]
    set files {}
    foreach vt $vts {
        dict for {group release} $liberty_releases {
            set file $liberty_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
            if {![file exists $file]} {
                error "asap7: missing $file"
            }
            lappend files $file
        }
    }
    return $files
}

# Rows and cells
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_distance 25

# Cells barred from the flow
# These repeat the platform's list; DFFHQx4 has no scan twin, so it is
# barred too.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
