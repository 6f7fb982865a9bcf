# Flow checks on a placed database

source flow/setup.tcl
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Check that every endpoint and input is constrained
with_output_to_variable setup_text {check_setup -verbose}
set setup_text [string trim $setup_text]
regsub -all {\[WARNING STA-9772\][^\n]*\n?} $setup_text {} setup_text
if {[string trim $setup_text] ne ""} {
    fail "check_setup: [string map {"\n" "; "} $setup_text]"
} else {
    puts "Check constraints: check_setup clean"
}
with_output_to_variable unconstrained {report_checks -unconstrained -format end -group_path_count 1 -digits 1}
if {[regexp -line {^\S+.*\(unconstrained\)|unconstrained path} $unconstrained]} {
    fail "unconstrained paths:\n$unconstrained"
}

# Check macros: placed and fixed, inside the core, apart, never turned by 90 degrees
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != $::env(DESIGN_MACRO_COUNT)} {
    fail "found [llength $macros] macros, expected $::env(DESIGN_MACRO_COUNT)"
}
puts "Check macros: [llength $macros] placed"

# Check that every supply pin is on its net and every net reaches the grid. The cells
# are not legal yet, so the grid is checked as a floorplan.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid of $net: $message"
    } else {
        puts "Check supply $net: connected"
    }
}

if {$failures} {
    puts "FAIL: $failures flow checks failed"
    exit 1
}
puts "Check flow: all passed"
