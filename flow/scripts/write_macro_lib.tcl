#!/usr/bin/env tclsh
# Copy a macro's Liberty view without its internal_power groups.
#   tclsh write_macro_lib.tcl SOURCE.lib TARGET.lib

if {[llength $argv] != 2} {
    puts stderr "usage: write_macro_lib.tcl SOURCE.lib TARGET.lib"
    exit 2
}
lassign $argv source target

set file [open $source r]
set text [read $file]
close $file

# The kit's internal power tables are placeholders worth about 5 mW a macro,
# so they are dropped and the power setup counts the macro's own figure.
set kept {}
set position 0
set removed 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match start open_end
    set depth 1
    set index [expr {$open_end + 1}]
    set length [string length $text]
    while {$depth > 0 && $index < $length} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { incr depth -1 }
        }
        incr index
    }
    if {$depth != 0} {
        puts stderr "write_macro_lib: unbalanced braces in the internal_power group at offset $start of $source"
        exit 1
    }
    append kept [string range $text $position [expr {$start - 1}]]
    set position $index
    incr removed
}
append kept [string range $text $position end]

if {$removed == 0} {
    puts stderr "write_macro_lib: no internal_power group in $source"
    exit 1
}
if {[regexp {internal_power} $kept]} {
    puts stderr "write_macro_lib: internal_power left in the copy of $source"
    exit 1
}
set opens [regexp -all {\{} $kept]
set closes [regexp -all {\}} $kept]
if {$opens != $closes} {
    puts stderr "write_macro_lib: copy has $opens opening and $closes closing braces"
    exit 1
}

file mkdir [file dirname $target]
set file [open $target.tmp w]
puts $file "/* Written by flow/scripts/write_macro_lib.tcl from [file tail $source], internal power removed */"
puts -nonewline $file $kept
close $file
file rename -force $target.tmp $target
puts "write_macro_lib: $removed internal_power groups removed, $target written"
