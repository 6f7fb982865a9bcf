#!/usr/bin/env tclsh
# Faulty derivative layouts for the floorplan check

# Write two copies of a layout: one on an outline of ROWS rows by SITES sites with the margins
# kept, and one with in_data[0]'s register moved NORTH um up
if {[llength $argv] != 6} {
    puts "usage: break_derivative.tcl LAYOUT.def ROWS SITES OUTLINE.def NORTH SAMPLE.def"
    exit 2
}
lassign $argv source rows sites outline_target north sample_target
set file [open $source]
set text [read $file]
close $file

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    error "no distance units in $source"
}
if {![regexp -indices {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text die_range]} {
    error "no rectangular die area in $source"
}
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1

# Read the rows and the core that they cover
set row_pattern {\nROW (\S+) (\S+) (-?\d+) (-?\d+) (N|FS) DO (\d+) BY 1 STEP (\d+) 0 ;}
set row_ranges [regexp -all -indices -inline $row_pattern $text]
if {![llength $row_ranges]} {
    error "no rows in $source"
}
set row_list {}
foreach {range -> -> -> -> -> -> ->} $row_ranges {
    regexp $row_pattern [string range $text {*}$range] -> name site x y orient count step
    lappend row_list [list $name $site $x $y $orient $count $step]
}
set core_x0 [tcl::mathfunc::min {*}[lmap row $row_list {lindex $row 2}]]
set core_y0 [tcl::mathfunc::min {*}[lmap row $row_list {lindex $row 3}]]
set core_x1 [tcl::mathfunc::max {*}[lmap row $row_list {expr {[lindex $row 2] + [lindex $row 5] * [lindex $row 6]}}]]
set top_y [tcl::mathfunc::max {*}[lmap row $row_list {lindex $row 3}]]
set site_width [lindex $row_list 0 6]
set row_height [expr {[lindex [lsort -integer -unique [lmap row $row_list {lindex $row 3}]] 1] - $core_y0}]
set core_y1 [expr {$top_y + $row_height}]
set old_rows [expr {($core_y1 - $core_y0) / $row_height}]
set old_sites [expr {($core_x1 - $core_x0) / $site_width}]

# Cut the rows at the new east edge, then repeat the top row's segments, which are cut around
# the macros on the north edge, for every row added
set new_x1 [expr {$core_x0 + $sites * $site_width}]
set new_y1 [expr {$core_y0 + $rows * $row_height}]
set kept {}
set cut 0
set dropped 0
foreach row $row_list {
    lassign $row name site x y orient count step
    if {$x >= $new_x1 || $y >= $new_y1} {
        incr dropped
        continue
    }
    if {$x + $count * $step > $new_x1} {
        set count [expr {($new_x1 - $x) / $step}]
        incr cut
    }
    lappend kept [list $name $site $x $y $orient $count $step]
}
set added 0
for {set index $old_rows} {$index < $rows} {incr index} {
    set y [expr {$core_y0 + $index * $row_height}]
    foreach row $kept {
        lassign $row name site x row_y orient count step
        if {$row_y != $top_y} continue
        set orient [expr {$index % 2 ? "FS" : "N"}]
        regsub {^ROW_\d+} $name "ROW_$index" name
        lappend kept [list $name $site $x $y $orient $count $step]
        incr added
    }
}

# Write the new die and rows in place of the old ones
set die_x1_new [expr {$new_x1 + ($die_x1 - $core_x1)}]
set die_y1_new [expr {$new_y1 + ($die_y1 - $core_y1)}]
set first [lindex $row_ranges 0 0]
set last [lindex $row_ranges end-7 1]
if {[string trim [regsub -all $row_pattern [string range $text $first $last] ""]] ne ""} {
    error "rows of $source are not one block"
}
set row_text [join [lmap row $kept {format "\nROW %s %s %d %d %s DO %d BY 1 STEP %d 0 ;" {*}$row}] ""]
set outline_text [string replace $text $first $last $row_text]
set outline_text [string replace $outline_text {*}$die_range "DIEAREA ( $die_x0 $die_y0 ) ( $die_x1_new $die_y1_new ) ;"]
set file [open $outline_target w]
puts -nonewline $file $outline_text
close $file
set um [expr {double($dbu)}]
puts [format "Wrote %s: %d rows of %d sites in place of %d of %d (%d row segments cut, %d dropped, %d added),\
    core %.3f x %.3f um, die %.3f x %.3f um" $outline_target $rows $sites $old_rows $old_sites $cut $dropped $added \
    [expr {($new_x1 - $core_x0) / $um}] [expr {($new_y1 - $core_y0) / $um}] \
    [expr {($die_x1_new - $die_x0) / $um}] [expr {($die_y1_new - $die_y0) / $um}]]

# Move in_data[0]'s register north, keeping it inside the core
set register_pattern {\n\s*- (u_front0\.raw_sample\\\[0\\\]\S*) \S+ \+ PLACED \( (-?\d+) (-?\d+) \)}
if {![regexp -indices $register_pattern $text -> name_range x_range y_range]} {
    error "u_front0.raw_sample\[0\] not found in $source"
}
set register [string range $text {*}$name_range]
set x [string range $text {*}$x_range]
set y [string range $text {*}$y_range]
set moved_y [expr {$y + round($north * $dbu)}]
if {$moved_y + $row_height > $core_y1} {
    error "u_front0.raw_sample\[0\] would leave the core at y = [expr {$moved_y / $um}] um"
}
set sample_text [string replace $text {*}$y_range $moved_y]
set file [open $sample_target w]
puts -nonewline $file $sample_text
close $file
puts [format "Wrote %s: %s moved from (%.3f, %.3f) to (%.3f, %.3f) um" $sample_target \
    [string map {\\ {}} $register] [expr {$x / $um}] [expr {$y / $um}] [expr {$x / $um}] [expr {$moved_y / $um}]]
