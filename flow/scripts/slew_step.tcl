# Slew step on extracted wires, shared by the partition's ECO and the top's
# repair after detailed routing. repair_design buffers a net by its
# estimated wire, so a routed net over the limit can stay over it after
# repair_design reports it repaired.
#
# Drivers that are still over the slew limit get a stronger cell of their
# family, or a BUFx4 beside them where the family has none. Three partition
# nets that cross the middle macro columns (28 fF, up to 342 ps) were left by
# repair_design, which buffers along a straight line over the columns, where
# no cell can stand. A resized driver keeps its net's extracted wire, so its
# loads are read again and it steps on until they are 20 ps under the limit,
# which allows for the net being routed again: one step from INVx2 to INVx3
# left output947/A at 320.2 ps after routing, and a net routed again came
# out 12 ps worse than before (record Release 1.1.1, third build). Only
# drivers over the limit itself are touched, because every resized cell's
# nets are routed again: aiming every driver 20 ps under the limit resized
# 13 cells, and the second round's routing left three shorts and a net
# across the columns at 355.1 ps.
#
# The top's misses were wires, not drivers: a BUFx16f with 17 ps at its
# output drove 31 merge inputs 31 to 47 um away on a net of 28.6 fF and 7.2
# kilohm, and they read up to 327 ps (record Release 1.1.1, fifth build). Where the family has no
# stronger cell, the top's step therefore puts a BUFx8 at the centre of the
# pins over the limit and lets it drive them, so that the long wire carries
# one pin. BUFFER_PLACE is driver (the partition) or loads (the top). Each
# pass reads the violators of the scenes given and writes them to
# PREFIX_ROUND.txt.
proc step_slew_drivers {report_prefix scenes label name_prefix buffer_place} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slew_buffers 0
    set buffered {}
    set stepped {}
    for {set round 1} {$round <= 4} {incr round} {
        set report_file ${report_prefix}_$round.txt
        file delete $report_file
        foreach scene $scenes {
            tee -quiet -append -file $report_file [list report_check_types -max_slew -violators -scene $scene -digits 1]
        }
        set file [open $report_file r]
        set drivers [dict create]
        set over_pins [dict create]
        foreach line [split [read $file] \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin_name]} continue
            if {[llength [get_ports -quiet $pin_name]]} continue
            set pin [get_pins $pin_name]
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -of_objects $net -filter "direction==output"] {
                set inst_name [get_full_name [get_cells -of_objects $driver]]
                set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                if {[string match TIE* [[$inst getMaster] getName]]} continue
                if {$round > 1 && $inst_name ni $stepped} continue
                dict set drivers $inst_name [list $inst [get_full_name $net]]
                dict lappend over_pins $inst_name $pin
            }
        }
        close $file
        if {[dict size $drivers] == 0} break

        # Buffers go in before any cell is resized: insert_buffer stopped
        # with EST-0104 (inconsistent parasitics state) right after a
        # replace_cell, with no timing update between them
        set resized {}
        dict for {inst_name entry} $drivers {
            lassign $entry inst net_name
            set master [[$inst getMaster] getName]
            set stronger ""
            if {[regexp {^([A-Z0-9]+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family drive suffix vt]} {
                set best_drive Inf
                foreach lib [[ord::get_db] getLibs] {
                    foreach candidate [$lib getMasters] {
                        set name [$candidate getName]
                        if {![regexp "^${family}x(\\d+)${suffix}_${vt}\$" $name -> candidate_drive]} continue
                        if {$candidate_drive <= $drive || $candidate_drive >= $best_drive} continue
                        set stronger $name
                        set best_drive $candidate_drive
                    }
                }
            }
            if {$stronger ne ""} {
                lappend resized $inst_name $master $stronger
            } elseif {$inst_name ni $buffered && $buffer_place eq "driver"} {
                set location [$inst getLocation]
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name \
                    -buffer_name ${name_prefix}_buffer_[incr slew_buffers] -net_name ${name_prefix}_net_$slew_buffers \
                    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
                lappend buffered $inst_name
                puts "$label: round $round, BUFx4 after $inst_name ($master)"
            } elseif {$inst_name ni $buffered} {
                set pins [lsort -unique [dict get $over_pins $inst_name]]
                set x 0.0
                set y 0.0
                foreach pin $pins {
                    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
                    set x [expr {$x + [lindex $location 0]}]
                    set y [expr {$y + [lindex $location 1]}]
                }
                set buffer_name ${name_prefix}_buffer_[incr slew_buffers]
                insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
                    -buffer_name $buffer_name -net_name ${name_prefix}_net_$slew_buffers \
                    -location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
                lappend buffered $inst_name
                lappend stepped $buffer_name
                puts "$label: round $round, BUFx8 for [llength $pins] pins of $inst_name ($master)"
            }
        }
        foreach {inst_name master stronger} $resized {
            replace_cell $inst_name $stronger
            lappend stepped $inst_name
            puts "$label: round $round, $inst_name $master -> $stronger"
        }

        # From the second pass on, the stepped drivers aim 20 ps under the
        # limit. The design-wide limit also reaches ports, the register files'
        # pins and the constant nets, which carry no limit of their own, and
        # which the step skips: a BUFx4 after the tie cell of the 512 wmask_in
        # pins left them at 5.7 ns.
        set_max_transition 300 [current_design]
    }

    # A design-wide limit above the cells' own leaves only theirs
    set_max_transition 1000000 [current_design]
}
