# Power group of every instance of the top, from the final database's connectivity
# Usage: MEASURE_ODB=odb MEASURE_LIBS="libs" MEASURE_SDC=sdc MEASURE_OUT=tsv openroad -exit scripts/measure_power_groups.tcl

set tag "measure: power groups"
proc stop {message} {
    puts "$::tag: FAIL ($message)"
    exit 1
}
foreach name {MEASURE_ODB MEASURE_LIBS MEASURE_SDC MEASURE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach file [list $::env(MEASURE_ODB) $::env(MEASURE_SDC) {*}$::env(MEASURE_LIBS)] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_db $::env(MEASURE_ODB)
read_sdc $::env(MEASURE_SDC)
set block [ord::get_db_block]

# Liberty arcs of each master, cached: the outputs that an input drives
# through a combinational arc (buffers, inverters, clock gates), and whether
# it is a buffer or an inverter
set arcs {}
proc master_arcs {master} {
    if {[dict exists $::arcs $master]} {
        return [dict get $::arcs $master]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set through {}
    set repeater 0
    if {$cell ne ""} {
        foreach set [$cell timing_arc_sets] {
            if {[$set role] eq "combinational"} {
                dict lappend through [[$set from] name] [[$set to] name]
            }
        }
        set repeater [expr {[$cell is_buffer] || [$cell is_inverter]}]
    }
    dict set ::arcs $master [list $through $repeater]
    return [list $through $repeater]
}

# Forward walk over the nets from the given nets. An instance is taken when
# the reached pin has a combinational arc to an output and, with
# repeaters_only, when it is a buffer or an inverter. The walk goes on from
# its outputs. Returns the instances taken and the pins where it stopped.
proc walk {nets repeaters_only} {
    set taken {}
    set sinks {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend sinks [$inst getName]/$pin
                continue
            }
            lassign [master_arcs [$master getName]] through repeater
            if {![dict exists $through $pin] || ($repeaters_only && !$repeater)} {
                lappend sinks [$inst getName]/$pin
                continue
            }
            dict set taken [string map {\\ {}} [$inst getName]] 1
            foreach output [dict get $through $pin] {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return [list [dict keys $taken] $sinks]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no port $name with a net"
    }
    return [$bterm getNet]
}

# Clock network: from the SDC's clock ports to the register and macro clock pins
set roots {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend roots [string map {\\ {}} [get_full_name $source]]
    }
}
if {![llength $roots]} {
    stop "the SDC defines no clock on a port"
}
lassign [walk [lmap root $roots {port_net $root}] 0] clock_insts clock_sinks
set register_sinks 0
set data_sinks {}
foreach sink $clock_sinks {
    set pin [get_pins $sink]
    if {[get_property $pin is_register_clock]} {
        incr register_sinks
    } else {
        lappend data_sinks $sink
    }
}
if {![llength $clock_insts]} {
    stop "no clock buffer between [join $roots {, }] and the registers"
}
puts "$tag: clock network from [join $roots {, }]: [llength $clock_insts] instances, $register_sinks register clock pins, [llength $data_sinks] other pins [join [lrange $data_sinks 0 4] { }]"

# Scan-enable tree: the buffers and inverters from test_scan_en to the first other pin
lassign [walk [list [port_net test_scan_en]] 1] scan_insts scan_sinks
if {![llength $scan_insts]} {
    stop "no buffer on test_scan_en"
}
set se_pins 0
foreach sink $scan_sinks {
    if {[lindex [split $sink /] end] eq "SE"} {
        incr se_pins
    }
}
puts "$tag: scan-enable tree: [llength $scan_insts] buffers and inverters, [llength $scan_sinks] pins after it, $se_pins of them SE"

# Groups, first match: physical cells, FIFO macros and partitions, clock
# network, hold buffers, scan-enable tree, flops, combinational logic. Names
# lose the database's escapes, as in sign-off's instance table.
set group {}
foreach name $clock_insts {
    dict set group $name clock
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $group $name] && [regexp {^hold[0-9]+$} $name]} {
        dict set group $name hold
    }
}
foreach name $scan_insts {
    if {![dict exists $group $name]} {
        dict set group $name scan_enable
    }
}
foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $group $name]} {
        dict set group $name flop
    }
}

# The tree column keeps each walk's own finding, whatever the group
set tree {}
foreach name $scan_insts {
    dict set tree $name scan_enable
}
foreach name $clock_insts {
    dict set tree $name clock
}
set file [open $::env(MEASURE_OUT) w]
puts $file "instance\tcell\tgroup\ttree"
set counts {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        set kind physical
    } elseif {[$master isBlock]} {
        set kind [expr {[$master getName] eq "reorder_part" ? "partition" : "macro"}]
    } elseif {[dict exists $group $name]} {
        set kind [dict get $group $name]
    } else {
        set kind combinational
    }
    dict incr counts $kind
    puts $file "$name\t[$master getName]\t$kind\t[expr {[dict exists $tree $name] ? [dict get $tree $name] : "-"}]"
}
close $file
puts "$tag: [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"
puts "$tag: done"
