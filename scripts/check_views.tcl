# Hand-off view readback

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/asap7.tcl
foreach file $::env(FLOW_SETTINGS) {
    source $file
}
set design $::env(VIEW_DESIGN)
set view_dir $::env(VIEW_DIR)

proc fail {message} {
    puts "check_views: FAIL $message"
    exit 1
}

# Select the pass
# The full pass reads every view on the final netlist, and the netlist and
# lvs passes link the synthesized or LVS netlist alone.
set pass [expr {[info exists ::env(VIEW_PASS)] ? $::env(VIEW_PASS) : "full"}]
if {$pass ni {full netlist lvs}} {
    fail "VIEW_PASS is $pass, not full, netlist or lvs"
}

# Take a view's files from the environment or from the hand-off folder
proc view_files {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read one file, failing on a missing, empty or unreadable one
proc read_view {file command} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    if {[file size $file] == 0} {
        fail "$file is empty"
    }
    if {[catch {uplevel #0 $command} message]} {
        fail "$file does not parse: $message"
    }
}

# Read abstracts, reporting the masters that each one adds
proc read_abstract {file} {
    set before [lmap library [[ord::get_db] getLibs] {$library getName}]
    read_view $file [list read_lef $file]
    set masters 0
    set pins 0
    foreach library [[ord::get_db] getLibs] {
        if {[$library getName] in $before} continue
        foreach master [$library getMasters] {
            incr masters
            incr pins [llength [$master getMTerms]]
            set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
            set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
        }
    }
    if {!$masters} {
        fail "$file does not parse: no macro in it"
    }
    if {$masters == 1} {
        puts "check_views: LEF $file, [$master getName] $size, $pins pins, obstructions on [join $layers {, }]"
    } else {
        puts "check_views: LEF $file, $masters cells, $pins pins"
    }
}

# Read timing models, reporting the cells that each one adds
proc read_model {file} {
    set before [get_libs -quiet *]
    read_view $file [list read_liberty $file]
    set libraries {}
    foreach library [get_libs -quiet *] {
        if {$library ni $before} {
            lappend libraries $library
        }
    }
    if {![llength $libraries]} {
        fail "$file does not parse: no library in it"
    }
    set library [lindex $libraries 0]
    set name [get_name $library]
    set cells [get_lib_cells -quiet $name/*]
    set pins [get_lib_pins -quiet $name/*/*]
    if {![llength $cells] || ![llength $pins]} {
        fail "$file does not parse: library $name has no cell or no pin"
    }
    set buses 0
    foreach pin $pins {
        if {[$pin is_bus]} {
            incr buses
        }
    }
    puts "check_views: Liberty $file, library $name, [llength $cells] cells,\
        [expr {[llength $pins] - $buses}] pins, $buses buses"
}

# Read the kit's abstracts and the macros' views
puts "check_views: reading the kit and the macros"
foreach file $::env(KIT_LEFS) {
    read_view $file [list read_lef $file]
}
foreach file [view_files MACRO_LEFS {}] {
    read_abstract $file
}

# Read the timing models but for the LVS netlist
# The SRAMs' Liberty has no supply pins, and the netlist reader would drop
# the SRAMs' supply connections against it, so the LVS netlist is linked
# to the abstracts alone.
if {$pass ne "lvs"} {
    source $platform_dir/liberty_suppressions.tcl
    foreach file [kit_liberty_files slow $vts] {
        read_view $file [list read_liberty $file]
    }
    foreach file [view_files MACRO_LIBERTY {}] {
        read_model $file
    }
}

# Link the netlist
set netlist [view_files VIEW_NETLIST $view_dir/$design.v]
puts "check_views: linking $netlist"
read_view $netlist [list read_verilog $netlist]
if {[catch {link_design $design} message]} {
    fail "$netlist does not link as $design: $message"
}
set block [ord::get_db_block]
set kinds [dict create]
set pins 0
foreach inst [$block getInsts] {
    dict incr kinds [[$inst getMaster] getType]
    incr pins [llength [$inst getITerms]]
}
set instances [llength [$block getInsts]]
if {!$instances} {
    fail "$netlist has no instance in $design"
}
set kinds_text {}
foreach {type label} {CORE_SPACER filler CORE_WELLTAP tap BLOCK macro} {
    if {[dict exists $kinds $type]} {
        append kinds_text ", [dict get $kinds $type] $label"
    }
}
puts "check_views: netlist $netlist, $instances instances$kinds_text, $pins instance pins,\
    [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

# Check the supply connections of the netlist for layout versus schematic
if {$pass eq "lvs"} {
    foreach supply {VDD VSS} {
        set net [$block findNet $supply]
        if {$net eq "NULL" || [$block findBTerm $supply] eq "NULL"} {
            fail "$netlist has no $supply port"
        }
        set connected [llength [$net getITerms]]
        puts "check_views: $supply reaches $connected instance pins"
        if {$connected < $instances} {
            fail "$netlist ties $supply to $connected instance pins, fewer than its $instances instances"
        }
    }
}
if {$pass ne "full"} {
    puts "check_views: $netlist read back"
    exit 0
}

# Annotate the routed wires
set spef [view_files VIEW_SPEF $view_dir/$design.spef]
read_view $spef [list read_spef $spef]
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation report after reading $spef"
}
puts "check_views: SPEF $spef, $unannotated unannotated and $partial partially annotated drivers"

# Drivers without a load have no wire (dummy clock loads, unused outputs),
# so a few stay unannotated, but never one net in a hundred.
set nets [llength [$block getNets]]
if {$unannotated + $partial > $nets / 100} {
    fail "$spef leaves $unannotated of $nets nets unannotated and $partial partially annotated"
}

# Read the constraints of each mode
foreach file [view_files VIEW_SDC [list $view_dir/$design.func.sdc $view_dir/$design.shift.sdc]] {
    set mode [lindex [split [file tail $file] .] end-1]
    read_view $file [list read_sdc -mode $mode $file]
    set_mode $mode
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {![llength $clocks]} {
        fail "$file defines no clock"
    }
    puts "check_views: SDC $file, mode $mode, [llength $clocks] clocks ([join $clocks {, }])"
}

# Read the block's own abstract and timing models
foreach file [view_files VIEW_LEF $view_dir/$design.lef] {
    read_abstract $file
}
foreach file [view_files VIEW_LIBERTY [lmap corner {slow typical fast} {string cat $view_dir/${design}_$corner.lib}]] {
    read_model $file
}

# Read the layout
set gds [view_files VIEW_GDS $view_dir/$design.gds]
set python [view_files PYTHON_EXE python3]
if {[catch {exec $python $script_dir/check_gds.py $gds $design 2>@1} output]} {
    puts $output
    fail "$gds does not read back in KLayout"
}
puts $output

puts "check_views: $design views read back"
