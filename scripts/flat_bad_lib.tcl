# ============================================================================
# flat_bad_lib.tcl
# Tile Liberty copy with one output arc slowed
# ============================================================================

# Usage: tclsh flat_bad_lib.tcl SOURCE TARGET PIN FACTOR
# The cell_rise and cell_fall tables of the first timing group of PIN are
# multiplied by FACTOR. The copy is written at run time, never committed.

lassign $argv source target pin factor
if {$factor eq ""} {
    puts stderr "usage: flat_bad_lib.tcl SOURCE TARGET PIN FACTOR"
    exit 1
}

set in [open $source r]
set text [read $in]
close $in

set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
    puts stderr "$source has no pin $pin"
    exit 1
}

set position $start
foreach table {cell_rise cell_fall} {
    set head [string first "$table\(" $text $position]
    if {$head < 0} {
        puts stderr "pin $pin has no $table table"
        exit 1
    }
    set open [expr {[string first "values(" $text $head] + 7}]
    set close [expr {[string first ")" $text $open] - 1}]
    set values [string range $text $open $close]
    regsub -all {[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?} $values "\[format %.5f \[expr {&*$factor}\]\]" values
    set text [string replace $text $open $close [subst -nobackslashes -novariables $values]]
    set position $open
}

set out [open $target w]
puts -nonewline $out $text
close $out
puts "FLAT BAD LIB $target: $pin clock-to-output x $factor"
