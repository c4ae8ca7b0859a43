# RTL file list of a level

package require json

if {$argc < 1} {
    puts stderr "usage: tclsh flow/common/rtl_files.tcl LEVEL \[FILE...\]"
    exit 2
}
set level [lindex $argv 0]
set design designs/$level.json

# Prefer the design description, else take the files given
if {[file exists $design]} {
    set channel [open $design]
    set files [dict get [json::json2dict [read $channel]] files]
    close $channel
} else {
    set files [lrange $argv 1 end]
}

if {![llength $files]} {
    puts stderr "rtl_files: no RTL files for $level"
    exit 1
}
foreach file $files {
    if {![file exists $file]} {
        puts stderr "rtl_files: $file is missing"
        exit 1
    }
}

puts [join $files " "]
