# Hand-off views of one level, one view a session
#   VIEW=gds|lef|verilog|spef|slow|typical|fast|func|shift|bist  LEVEL  LEVEL_DB  OUT_DIR
#   top Liberty, in plain OpenSTA: FLAT_NETLISTS  FLAT_SPEFS (instance, file)

set view $::env(VIEW)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc read_text {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

# OpenROAD's tee, for sessions of plain OpenSTA
if {[info commands tee] eq ""} {
    proc tee {args} {
        upvar 1 [lindex $args [expr {[lsearch -exact $args -variable] + 1}]] captured
        sta::redirect_string_begin
        set status [catch {uplevel 1 [lindex $args end]} result]
        set captured [sta::redirect_string_end]
        if {"-quiet" ni $args} {
            puts -nonewline $captured
        }
        if {$status} {
            error $result
        }
        return $result
    }
}

# Fails on any warning, so that a name matching nothing or a short SPEF stops the view
proc read_quietly {args} {
    tee -variable messages $args
    if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*|Warning [0-9]+:[^\n]*} $messages warning]} {
        error "handoff: [lindex $args end] gave $warning"
    }
}

# Every cell_rise and cell_fall table of a Liberty file, as lists of values
proc delay_tables {text} {
    set tables {}
    foreach {- values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*?values\(([^)]*)\)} $text] {
        lappend tables [regexp -all -inline {[-0-9.eE+]+} $values]
    }
    if {![llength $tables]} {
        error "handoff: no cell_rise or cell_fall table"
    }
    return $tables
}

# {rise {min max} fall {min max}}: the whole latency of a clock's earliest
# and latest sink for each edge, internal latency of macro clock pins
# included, in ps
proc clock_latencies {clock} {
    tee -quiet -variable report [list report_clock_latency -clock $clock -include_internal_latency -digits 3]
    set found [dict create]
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            set section [expr {$from eq $to ? $from : ""}]
        } elseif {$section ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> earliest latest]} {
            dict set found $section [list $earliest $latest]
        }
    }
    foreach edge {rise fall} {
        if {![dict exists $found $edge]} {
            error "handoff: report_clock_latency gave no $edge -> $edge latency for $clock"
        }
    }
    puts "handoff: $clock latency [dict get $found rise] ps rising, [dict get $found fall] ps falling"
    return $found
}

# The text with the clock pin's positive-unate min and max clock tree paths
# set to the latencies; fails where the model has no such arc to set
proc clock_tree_paths {text clock latencies} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "handoff: the model has no pin $clock"
    }
    set next [string first "pin(" $text [expr {$start + 1}]]
    set end [expr {$next < 0 ? [string length $text] - 1 : $next - 1}]
    set group [string range $text $start $end]
    foreach kind {min max} index {0 1} {
        set pattern [string map [list KIND $kind] {(timing_sense\s*:\s*positive_unate;\s*timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([^"]+)("\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(")([^"]+)(")}]
        if {![regexp -indices $pattern $group -> - rise_at - fall_at]} {
            error "handoff: the model has no positive-unate ${kind}_clock_tree_path on $clock"
        }
        set rise [lindex [dict get $latencies rise] $index]
        set fall [lindex [dict get $latencies fall] $index]
        puts "handoff: $clock ${kind}_clock_tree_path [string range $group {*}$rise_at] / [string range $group {*}$fall_at] ps\
            as written, $rise / $fall ps from report_clock_latency"
        # The fall value lies after the rise value, so it is replaced first
        set group [string replace $group {*}$fall_at $fall]
        set group [string replace $group {*}$rise_at $rise]
    }
    return [string replace $text $start $end $group]
}

# FILE.tmp read in a session of plain OpenSTA, without a warning, then
# renamed to FILE
proc read_back {lib_file} {
    set file [open $lib_file.check.tcl w]
    puts $file [list read_liberty $lib_file.tmp]
    close $file
    if {[catch {exec sta -no_init -no_splash -exit $lib_file.check.tcl} message] || [regexp -nocase {warning|error} $message]} {
        error "handoff: $lib_file does not read back: $message"
    }
    file delete $lib_file.check.tcl
    file rename -force $lib_file.tmp $lib_file
}

proc mean_delay {text} {
    set values [concat {*}[delay_tables $text]]
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Whether paths from an input port end at a timing check or an output port,
# or paths to an output port start at a clock pin or an input port. The
# tracing also stops at dangling pins, tie cells and black-box pins without
# arcs, and those don't count. A cell input counts if an arc of its own cell
# ends there (a check) or starts there (clock to output).
proc timed_port {port} {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set ends [get_fanout -from $object -endpoints_only]
        set option -to
    } else {
        set ends [get_fanin -to $object -startpoints_only]
        set option -from
    }
    foreach pin $ends {
        if {[get_full_name $pin] eq $port} continue
        if {[get_property $pin is_port]} {
            return 1
        }
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        foreach edge [get_timing_edges $option $pin] {
            if {$option eq "-to"} {
                set other [get_property $edge from_pin]
            } else {
                set other [get_property $edge to_pin]
            }
            if {![get_property $other is_port] && [get_full_name [get_cells -of_objects $other]] eq $cell} {
                return 1
            }
        }
    }
    return 0
}

# GDS
if {$view eq "gds"} {
    set gds_file $out_dir/$level.gds
    # The copy takes the date of its source, which would leave it older than this script
    file copy -force $::env(LEVEL_GDS) $gds_file.tmp
    file mtime $gds_file.tmp [clock seconds]
    set file [open $gds_file.tmp rb]
    set data [read $file]
    close $file

    # HEADER record first, ENDLIB near the end, and a structure named after the level
    set name $level
    if {[string length $name] % 2} {
        append name \x00
    }
    set strname [binary format Sc2a* [expr {4 + [string length $name]}] {6 6} $name]
    if {[string range $data 0 3] ne "\x00\x06\x00\x02"} {
        error "handoff: $gds_file does not start with a GDSII header"
    }
    if {[string first "\x00\x04\x04\x00" $data [expr {max(0, [string length $data] - 2052)}]] < 0} {
        error "handoff: $gds_file has no ENDLIB record at its end"
    }
    if {[string first $strname $data] < 0} {
        error "handoff: $gds_file has no structure $level"
    }
    if {[file size $gds_file.tmp] != [file size $::env(LEVEL_GDS)]} {
        error "handoff: $gds_file differs in size from $::env(LEVEL_GDS)"
    }
    file rename -force $gds_file.tmp $gds_file
    puts [format "handoff: %s, %.1f MB" $gds_file [expr {[file size $gds_file] / 1e6}]]
    exit
}

# Libraries of one corner, ahead of the database
if {[info exists ::env(VIEW_LIBS)]} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
}

# The top's model is written from both levels' netlists, flat, so that the
# partitions count with their own cells and wires. Through the partition's
# view the model followed the view's input checks, which are scalars at an
# ideal pin transition, and was 41.0 ps optimistic at rst_n (record
# Release 1.1).
set flat [info exists ::env(FLAT_NETLISTS)]
if {$flat} {
    if {$view ni {slow typical fast}} {
        error "handoff: the $view view is written from the database, not flat"
    }
    foreach netlist $::env(FLAT_NETLISTS) {
        read_verilog $netlist
    }
    link_design $level
    set signal_ports [lmap port [get_ports *] {get_full_name $port}]
} else {
    read_db $::env(LEVEL_DB)
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "handoff: $::env(LEVEL_DB) holds [$block getName], not $level"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set signal_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signal_ports [$bterm getName]
        }
    }
}

if {$view eq "lef"} {
    set lef_file $out_dir/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef_file.tmp
    set text [read_text $lef_file.tmp]

    # Each pin's use and shape layers, and the obstructed layers
    set pin_use [dict create]
    set pin_layers [dict create]
    set obstructed {}
    set section ""
    foreach line [split $text \n] {
        regexp {^\s+LAYER (\S+) ;} $line -> layer
        if {[regexp {^  PIN (\S+)$} $line -> section]} {
            dict set pin_layers $section {}
        } elseif {$line eq "  OBS"} {
            set section OBS
        } elseif {[regexp {^  END} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
            dict set pin_use $section $use
        } elseif {$section eq "OBS" && [regexp {^\s+RECT } $line]} {
            lappend obstructed $layer
        } elseif {$section ne "" && [regexp {^\s+RECT } $line]} {
            dict lappend pin_layers $section $layer
        }
    }

    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    if {![regexp "MACRO $level\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> lef_width lef_height]
        || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        error "handoff: $lef_file has no macro $level of $width by $height um"
    }
    set missing {}
    foreach port $signal_ports {
        if {![dict exists $pin_layers $port] || ![llength [dict get $pin_layers $port]]} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        error "handoff: $lef_file lacks [llength $missing] signal pins with a shape, [lrange $missing 0 9]"
    }
    set supply_layers {}
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $pin_use $net] || [dict get $pin_use $net] ne $use || ![llength [dict get $pin_layers $net]]} {
            error "handoff: $lef_file has no $net pin of USE $use with a shape"
        }
        lappend supply_layers $net [lsort -unique [dict get $pin_layers $net]]
    }
    set obstructed [lsort -unique $obstructed]
    if {![llength $obstructed]} {
        error "handoff: $lef_file has no obstruction"
    }

    file rename -force $lef_file.tmp $lef_file
    puts [format "handoff: %s, %.3f by %.3f um, %d signal pins, supply pins %s, obstructions on %s" \
        $lef_file $width $height [llength $signal_ports] $supply_layers $obstructed]

} elseif {$view eq "verilog"} {
    # Physical-only cells are the masters that LEF gives as spacers, well taps or end caps
    set physical_masters {}
    set physical_count 0
    set instance_count 0
    foreach inst [$block getInsts] {
        incr instance_count
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical_masters [$master getName]
            incr physical_count
        }
    }
    set physical_masters [lsort -unique $physical_masters]
    if {$physical_count == 0} {
        error "handoff: $level has no filler or tap cell"
    }

    set netlist_file $out_dir/$level.v
    set physical_file $out_dir/$level.physical.v
    write_verilog -remove_cells $physical_masters $netlist_file.tmp
    write_verilog $physical_file.tmp

    # Instances in each netlist, against the database
    foreach {file expected} [list $netlist_file [expr {$instance_count - $physical_count}] $physical_file $instance_count] {
        set text [read_text $file.tmp]
        if {![regexp "(?n)^module $level \\(" $text] || ![regexp {\nendmodule\s*$} $text]} {
            error "handoff: $file has no whole module $level"
        }
        set count [regexp -all -line {^ (\S+) (\S+)\s+\(} $text]
        if {$count != $expected} {
            error "handoff: $file has $count instances, the database $expected"
        }
    }
    file rename -force $netlist_file.tmp $netlist_file
    file rename -force $physical_file.tmp $physical_file
    puts "handoff: $netlist_file, [expr {$instance_count - $physical_count}] instances"
    puts "handoff: $physical_file, $instance_count instances ($physical_count of [join $physical_masters {, }])"

} elseif {$view eq "spef"} {
    # The SPEF that the final stage extracted, which flat timing reads too.
    # Its rules must hold one corner, because only that one is handed off.
    set rules $::env(EXTRACTION_RULES)
    if {![regexp {\nDensityRate\s+([0-9]+)\s+([0-9 ]+)\n} [read_text $rules] -> corner_count model_indices]} {
        error "handoff: $rules has no DensityRate line"
    }
    if {$corner_count != 1} {
        error "handoff: $rules holds $corner_count extraction corners, and only one is written"
    }

    set spef_file $out_dir/$level.spef
    set text [read_text $::env(LEVEL_SPEF)]
    set file [open $spef_file.tmp w]
    puts -nonewline $file $text
    close $file
    if {![regexp "\\*DESIGN \"$level\"" $text]} {
        error "handoff: $spef_file is not for $level"
    }

    # Every routed signal net has its parasitics
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set nets [regexp -all -line {^\*D_NET } $text]
    if {$routed == 0 || $nets < $routed} {
        error "handoff: $spef_file has $nets nets, the database $routed routed ones"
    }
    file rename -force $spef_file.tmp $spef_file
    puts "handoff: $spef_file, $nets nets ($routed routed in the database), extraction corner [lindex $model_indices 0] of $rules"

} elseif {$view in {slow typical fast}} {
    # Model constraints: the level's clocks alone. A driving cell on a clock
    # port would count into every arc, and uncertainty and case analysis
    # belong to the user's own SDC.
    set clock_names {}
    foreach {clock period} $::env(MODEL_CLOCKS) {
        create_clock -name $clock -period $period [get_ports $clock]
        lappend clock_names $clock
    }
    if {[llength $clock_names] > 1} {
        set groups {}
        foreach clock $clock_names {
            lappend groups -group [get_clocks $clock]
        }
        set_clock_groups -asynchronous {*}$groups
    }
    set_propagated_clock [all_clocks]

    # The level's extracted SPEF. extract_parasitics alone leaves the timer
    # without wires, so the file is read back. Flat, each partition's own
    # SPEF follows under its instance.
    read_quietly read_spef $::env(SPEF)
    if {$flat} {
        foreach {instance spef} $::env(FLAT_SPEFS) {
            read_quietly read_spef -path $instance $spef
        }
    }

    # Every driver with a load has its parasitics. A driver without one (a
    # dummy clock load, an unused input) has no wire to annotate.
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated} $annotation \
        -> unannotated names partial]} {
        error "handoff: report_parasitic_annotation gave no count"
    }
    set loaded {}
    foreach name [split [string trim $names] \n] {
        set name [string trim $name]
        if {$flat} {
            set object [get_pins -quiet $name]
            if {$object eq ""} {
                set object [get_ports $name]
            }
            set net [get_nets -quiet -of_objects $object]
            set loads 0
            if {$net ne "" && $net ne "NULL"} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
            }
        } elseif {[set slash [string last / $name]] < 0} {
            set net [[$block findBTerm $name] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads > 0} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial > 0} {
        error "handoff: SPEF leaves [llength $loaded] drivers with loads and $partial partially unannotated, [lrange $loaded 0 9]"
    }

    # Input transitions. The model's arcs are tables of the output load
    # alone, so each input's arcs hold for the transition at which they were
    # written. At an ideal transition the top's flat-written model was 22.1 ps
    # early in hold at test_scan_out[4], from test_mode through its port
    # buffer and four repeaters. The inputs take the transitions that the
    # level's own constraints give them, a driving cell at every input. A
    # driving cell can't be taken off a port again, so a first session
    # measures the transitions and writes them out, and the model's session
    # reads them.
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_names} {
            lappend data_inputs $port
        }
    }
    if {[info exists ::env(INPUT_STEP)]} {
        set_driving_cell -lib_cell $::env(INPUT_DRIVER) -pin Y $data_inputs
        set lines {}
        set slews {}
        foreach port $data_inputs {
            foreach edge {rise fall} {
                foreach bound {max min} {
                    set slew [get_property $port slew_${bound}_$edge]
                    if {![string is double -strict $slew] || $slew <= 0} {
                        error "handoff: no $bound $edge transition at [get_full_name $port] behind $::env(INPUT_DRIVER)"
                    }
                    lappend slews $slew
                    lappend lines [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" \
                        $edge $bound $slew [get_full_name $port]]
                }
            }
        }
        set file [open $::env(INPUT_TRANSITIONS) w]
        puts $file [join $lines \n]
        close $file
        puts [format "handoff: %s, %d inputs behind %s, %.1f to %.1f ps" $::env(INPUT_TRANSITIONS) \
            [llength $data_inputs] $::env(INPUT_DRIVER) [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
        exit
    }
    read_quietly read_sdc $::env(INPUT_TRANSITIONS)

    # No derates here: write_timing_model sets them aside while it builds the model
    set lib_file $out_dir/${level}_$view.lib
    write_timing_model -library_name ${level}_$view -cell_name $level $lib_file.tmp
    set text [read_text $lib_file.tmp]

    # Insertion delay. write_timing_model writes each clock pin's minimum and
    # maximum clock tree path as the network delay of the earliest and the
    # latest sink, which it ranks by their whole latency, the internal
    # latency of a macro's clock pin included, and then leaves that internal
    # latency out. In the top, whose latest registers are inside the
    # partitions, that gave clk a maximum of 384.9 ps (the partitions' clk
    # pins) under a minimum of 513.2 ps (record Top level, second closure
    # build). The model takes the whole latency instead, as
    # report_clock_latency gives it with the internal latency included.
    foreach clock $clock_names {
        set text [clock_tree_paths $text $clock [clock_latencies $clock]]
    }
    set file [open $lib_file.tmp w]
    puts -nonewline $file $text
    close $file

    # Every signal port has an arc, in its own pin group or as a related pin,
    # unless its paths end at no timing check and no other port
    set timed [regexp -all -inline {pin\("([^"]+)"\)\s*\{[^\}]*?timing\(\)} $text]
    set related [regexp -all -inline {related_pin\s*:\s*"([^"]+)"} $text]
    set has_arc [dict create]
    foreach {- port} [concat $timed $related] {
        dict set has_arc $port 1
    }
    set missing {}
    set idle_ports {}
    foreach port $signal_ports {
        if {[dict exists $has_arc $port]} continue
        if {[timed_port $port]} {
            lappend missing $port
        } else {
            lappend idle_ports $port
        }
    }
    if {[llength $missing]} {
        error "handoff: $lib_file leaves [llength $missing] ports without an arc, [lrange $missing 0 9]"
    }
    if {[llength $idle_ports]} {
        puts "handoff: [llength $idle_ports] ports reach no timing check or other port, [join $idle_ports {, }]"
    }

    # Each clock pin is marked as one and has an insertion delay, its
    # minimum no larger than its maximum
    set tree_path {timing_sense\s*:\s*(\w+);\s*timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([^"]+)"\);}
    foreach clock $clock_names {
        set start [string first "pin(\"$clock\")" $text]
        set next [string first "pin(" $text [expr {$start + 1}]]
        set group [string range $text $start [expr {$next < 0 ? "end" : $next}]]
        if {$start < 0 || ![regexp {clock\s*:\s*true} $group]} {
            error "handoff: $lib_file does not mark $clock as a clock"
        }
        set insertion [dict create]
        foreach {- sense kind rise fall} [regexp -all -inline $tree_path $group] {
            dict set insertion $sense $kind [list $rise $fall]
        }
        if {![dict size $insertion]} {
            error "handoff: $lib_file has no insertion delay on $clock"
        }
        dict for {sense kinds} $insertion {
            if {![dict exists $kinds min] || ![dict exists $kinds max]} {
                error "handoff: $lib_file lacks the minimum or maximum $sense insertion delay on $clock"
            }
            foreach edge {rise fall} shortest [dict get $kinds min] longest [dict get $kinds max] {
                if {$shortest > $longest} {
                    error "handoff: $lib_file gives $clock a minimum $edge insertion delay of $shortest ps\
                        over its maximum of $longest ps"
                }
            }
        }
    }
    set setup_arcs [regexp -all {timing_type\s*:\s*setup_rising} $text]
    set hold_arcs [regexp -all {timing_type\s*:\s*hold_rising} $text]
    set output_arcs [regexp -all {timing_type\s*:\s*rising_edge} $text]
    if {$setup_arcs == 0 || $hold_arcs == 0 || $output_arcs == 0} {
        error "handoff: $lib_file has $setup_arcs setup, $hold_arcs hold and $output_arcs clock to output arcs"
    }

    # Delays at the smallest load between zero and the longest clock period
    set longest [tcl::mathfunc::max {*}[dict values $::env(MODEL_CLOCKS)]]
    foreach table [delay_tables $text] {
        set delay [lindex $table 0]
        if {$delay < 0 || $delay > $longest} {
            error "handoff: $lib_file has a delay of $delay ps"
        }
    }

    # A corner mixed up with another would show here: each corner's mean
    # delay must be under that of the next slower one
    set mean [mean_delay $text]
    if {[info exists ::env(SLOWER_LIB)]} {
        set slower_mean [mean_delay [read_text $::env(SLOWER_LIB)]]
        if {$mean >= $slower_mean} {
            error [format "handoff: %s has a mean delay of %.1f ps, %s %.1f ps" $lib_file $mean \
                $::env(SLOWER_LIB) $slower_mean]
        }
    }

    # The file must parse. This session already holds a library of that
    # name, so a session of plain OpenSTA reads it.
    read_back $lib_file
    puts [format "handoff: %s, %d setup, %d hold, %d clock to output arcs, mean delay %.1f ps" \
        $lib_file $setup_arcs $hold_arcs $output_arcs $mean]

    # Early model for hold. write_timing_model gives each output one clock
    # to output arc, from the latest arrival, and a timer uses it for hold
    # too. The early arrival at an output comes from smaller pin loads along
    # the clock tree and the data path, and at the top's rast_data[49] it
    # was 21.2 ps sooner (record Release 1.0). The early model is the same
    # file with each output's clock to output tables moved by the difference
    # between its early and late arrival at each edge. It is read with
    # read_liberty -min beside the late model.
    foreach {clock period} $::env(MODEL_CLOCKS) {
        set clock_period($clock) $period
    }
    set min_text [string map [list "library (${level}_$view)" "library (${level}_${view}_min)"] $text]
    if {$min_text eq $text} {
        error "handoff: $lib_file has no library group ${level}_$view"
    }
    set moved_pins 0
    set largest 0.0
    set position 0
    while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;} $min_text whole name_at]} {
        set name [string range $min_text {*}$name_at]
        set start [lindex $whole 0]
        set next [string first "pin(" $min_text [expr {$start + 1}]]
        set end [expr {$next < 0 ? [string length $min_text] - 1 : $next - 1}]
        set group [string range $min_text $start $end]
        set position [expr {$start + 1}]
        if {![regexp {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*rising_edge;} $group -> clock]} continue
        if {![info exists clock_period($clock)]} {
            error "handoff: output $name is timed from $clock, which is not a model clock"
        }
        set port [get_ports $name]
        set_output_delay 0 -clock $clock $port
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
                error "handoff: output $name has no $edge arrival for its early model"
            }
            set shift($edge) [expr {$early - ($clock_period($clock) - $late)}]
            if {$shift($edge) > 0.05} {
                error [format "handoff: output %s arrives %.1f ps later early than late" $name $shift($edge)]
            }
            set largest [expr {min($largest, $shift($edge))}]
        }
        unset_output_delay -clock $clock $port
        set pattern {(cell_(rise|fall)\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)(")}
        set rewritten ""
        set from 0
        while {[regexp -indices -start $from $pattern $group - - edge_at values_at]} {
            set edge [string range $group {*}$edge_at]
            set values [lmap value [split [string range $group {*}$values_at] ,] {format %.5f [expr {[string trim $value] + $shift($edge)}]}]
            append rewritten [string range $group $from [expr {[lindex $values_at 0] - 1}]] [join $values ,]
            set from [expr {[lindex $values_at 1] + 1}]
        }
        if {$from == 0} {
            error "handoff: output $name has a clock to output arc without tables"
        }
        append rewritten [string range $group $from end]
        set min_text [string replace $min_text $start $end $rewritten]
        incr moved_pins
    }
    if {$moved_pins < $output_arcs / 2} {
        error "handoff: the early model moved $moved_pins outputs of $output_arcs clock to output arcs"
    }
    set min_file $out_dir/${level}_${view}_min.lib
    set file [open $min_file.tmp w]
    puts -nonewline $file $min_text
    close $file
    read_back $min_file
    puts [format "handoff: %s, %d outputs up to %.1f ps earlier than the late model" $min_file $moved_pins [expr {-$largest}]]

} elseif {$view in {func shift bist}} {
    # The mode's files, then, with SDC_READBACK=1, the written file read back,
    # which must write out the same
    set sdc_file $out_dir/$level.$view.sdc
    set readback [expr {[info exists ::env(SDC_READBACK)] && $::env(SDC_READBACK)}]
    if {$readback} {
        set sources [list $sdc_file.tmp]
        set written $sdc_file.readback
    } else {
        set sources $::env(SDC_FILES)
        set written $sdc_file.tmp
        # The port budgets pick their reference register by clock arrival,
        # so the wires are read first, as in sign-off
        read_quietly read_spef $::env(SPEF)
    }
    set ::clock_tree_built 1
    foreach sdc $sources {
        read_quietly read_sdc $sdc
    }
    write_sdc -no_timestamp $written
    set text [read_text $written]

    # Clocks as read, and a delay on every other signal port
    set clock_ports {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        if {![regexp "(?n)^create_clock -name $name -period (\\S+) " $text -> written_period]
            || abs($written_period - $period) > 0.001} {
            error "handoff: $written has no clock $name of $period ps"
        }
        foreach port [get_property $clock sources] {
            lappend clock_ports [get_name $port]
        }
    }
    set delayed [dict create]
    foreach {- port} [regexp -all -inline -line {^set_(?:in|out)put_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
        dict set delayed $port 1
    }
    set missing {}
    foreach port $signal_ports {
        if {$port ni $clock_ports && ![dict exists $delayed $port]} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        error "handoff: $written leaves [llength $missing] ports without a delay, [lrange $missing 0 9]"
    }

    if {$readback} {
        if {$text ne [read_text $sdc_file.tmp]} {
            error "handoff: $sdc_file.tmp reads back as a different $written"
        }
        file delete $written
        file rename -force $sdc_file.tmp $sdc_file
        puts "handoff: $sdc_file, [llength [all_clocks]] clocks, [dict size $delayed] ports with delays, reads back the same"
    }

} else {
    error "handoff: unknown view $view"
}
