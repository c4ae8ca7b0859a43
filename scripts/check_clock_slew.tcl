# Clock-path slew against the SDC's limit

# With no CLOCK_SLEW_RUN the script finds the limits in the constraints and
# starts one openroad session per mode and corner, each running this script
# again with CLOCK_SLEW_RUN set to MODE:SDC:CORNER.

proc fail {text} {
    puts "check_clock_slew: ERROR $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the clock-path limits of one SDC
# Returns pairs of clock pattern and limit in ps. A line that sets such a
# limit in a form not parsed here fails the check.
proc clock_path_limits {sdc} {
    set limits {}
    set handle [open $sdc]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        set code [string trim [lindex [split $line "#"] 0]]
        if {![regexp {^set_max_transition\M} $code] || ![regexp {\s-clock_path\M} $code]} {
            continue
        }
        if {![regexp {^set_max_transition((?:\s+-\w+)*)\s+([0-9.]+)((?:\s+-\w+)*)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} $code -> before value after clocks]} {
            fail "$sdc:$number: cannot parse '$code'"
        }
        foreach clock $clocks {
            lappend limits $clock $value
        }
    }
    close $handle
    return $limits
}

set level [setting CLOCK_SLEW_LEVEL lane]
set database [setting CLOCK_SLEW_DB build/$level/final.odb]
set settings [setting CLOCK_SLEW_SETTINGS flow/$level/settings.tcl]
set constraint_files [setting CLOCK_SLEW_SDC_GLOB constraints/*.sdc]
set corners [setting CLOCK_SLEW_CORNERS {slow fast}]
set design [expr {$level eq "top" ? "columnar_agc" : "agc_lane"}]
set modes [setting CLOCK_SLEW_MODES "func:constraints/$design.func.sdc shift:constraints/$design.shift.sdc"]

if {![info exists ::env(CLOCK_SLEW_RUN)]} {

    # Look for clock-path limits in every constraint file
    set files [glob -nocomplain {*}$constraint_files]
    if {![llength $files]} {
        fail "no constraint file matches $constraint_files"
    }
    set limited {}
    foreach file [lsort $files] {
        set limits [clock_path_limits $file]
        puts "check_clock_slew: $file sets [expr {[llength $limits] / 2}] clock-path slew limits"
        if {[llength $limits]} {
            lappend limited $file
        }
    }
    if {[catch {exec grep -l -E {set_max_transition.*-clock_path} {*}$files} found]} {
        set found {}
    }
    if {![llength $limited]} {
        if {[llength $found]} {
            fail "grep finds a clock-path limit in $found that the parser missed"
        }
        puts "check_clock_slew: no set_max_transition -clock_path in $constraint_files, confirmed by grep, so no clock-path slew limit is set"
        puts "check_clock_slew: PASS (nothing to measure)"
        exit 0
    }

    # Measure each mode at each corner
    set failures 0
    foreach mode $modes {
        lassign [split $mode :] name sdc
        if {![file readable $sdc]} {
            fail "cannot read $sdc of mode $name"
        }
        foreach corner $corners {
            puts "check_clock_slew: mode $name, corner $corner"
            set status [catch {exec env CLOCK_SLEW_RUN=$name:$sdc:$corner openroad -exit -no_init -threads 3 [info script] 2>@1} output]
            foreach line [split $output "\n"] {
                if {[string match "check_clock_slew:*" $line]} {
                    puts $line
                }
            }
            if {$status} {
                incr failures
            }
        }
    }
    if {$failures} {
        puts "check_clock_slew: FAIL in $failures of [expr {[llength $modes] * [llength $corners]}] sessions"
        exit 1
    }
    puts "check_clock_slew: PASS"
    exit 0
}

# One mode at one corner
lassign [split $::env(CLOCK_SLEW_RUN) :] mode sdc corner
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
foreach file [list $database $settings $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
source [file join [file dirname [file normalize [info script]]] .. flow common asap7.tcl]
source $settings
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach file [concat [kit_liberty_files $corner $vts] [dict get $extra_liberty $corner]] {
    read_liberty -corner $corner $file
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set spef [setting CLOCK_SLEW_SPEF_$corner none]
if {$spef ne "none"} {
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
    read_spef $spef
    puts "check_clock_slew: $mode $corner parasitics from $spef"
} else {
    estimate_parasitics -placement
    puts "check_clock_slew: $mode $corner parasitics estimated from placement"
}

# Resolve the limit of each clock
set limits [clock_path_limits $sdc]
set limit_of [dict create]
foreach {pattern value} $limits {
    set clocks [get_clocks -quiet $pattern]
    if {![llength $clocks]} {
        fail "$sdc limits $pattern, which names no clock in mode $mode"
    }
    foreach clock $clocks {
        dict set limit_of [get_full_name $clock] $value
    }
}
if {![dict size $limit_of]} {
    puts "check_clock_slew: $mode $corner, $sdc sets no clock-path limit, nothing to measure in this mode"
    exit 0
}

# Measure every pin of every limited clock's network
# A pin belongs to the network when the timer sees a clock arriving there
# as a clock: tree buffers, gates, muxes and register clock pins alike.
set checked 0
set over 0
set worst [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin]"
        }
        foreach clock $clocks {
            set name [get_full_name $clock]
            if {![dict exists $limit_of $name]} {
                continue
            }
            incr checked
            set limit [dict get $limit_of $name]
            if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slew [get_full_name $pin]]
            }
            if {$slew > $limit} {
                incr over
                if {$over <= 20} {
                    puts [format "check_clock_slew: MISS %s %s %s %s slew %.1f ps, limit %s ps" $mode $corner $name [get_full_name $pin] $slew $limit]
                }
            }
        }
    }
}
dict for {name figure} $worst {
    puts [format "check_clock_slew: %s %s %s worst %.1f ps at %s, limit %s ps" $mode $corner $name {*}$figure [dict get $limit_of $name]]
}
if {$checked == 0} {
    fail "$mode $corner: no clock pin found for the limited clocks"
}
if {$over} {
    puts "check_clock_slew: $mode $corner, $over of $checked clock pins over the limit"
    exit 1
}
puts "check_clock_slew: $mode $corner, all $checked clock pins within the limit"
