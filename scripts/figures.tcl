# Figures of the final layout against their targets: tclsh scripts/figures.tcl FIGURES_DIR

set folder [lindex $argv 0]
set figures [dict create]
foreach corner {ss ff} {
    set path $folder/figures_$corner.txt
    if {![file exists $path]} {
        puts "figures: $path is missing"
        exit 1
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] < 2 || ![string is double -strict [lindex $line 1]]} {
            puts "figures: cannot read '$line' in $path"
            exit 1
        }
        dict set figures [lindex $line 0] [lrange $line 1 2]
    }
    close $file
}

set missed 0
set table [open $folder/figures.txt w]
puts $table [format "%-28s %10s %10s  %s" figure value limit result]
dict for {name entry} $figures {
    lassign $entry value limit
    puts "FIGURE $name $value"
    if {$limit eq ""} {
        set result "-"
    } elseif {$value <= $limit} {
        set result met
    } else {
        set result MISSED
        incr missed
    }
    puts $table [format "%-28s %10.1f %10s  %s" $name $value $limit $result]
}
close $table

set file [open $folder/figures.txt]
puts -nonewline [read $file]
close $file
if {$missed} {
    puts "figures: $missed targets missed"
    exit 1
}
