set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set tile_cell $::env(FLAT_TILE)
file mkdir $out
set summary [open $out/summary.tsv w]
set started [clock seconds]
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
    if {$::env($name) ne ""} { puts $summary "input\t[file normalize $::env($name)]" }
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# NETLISTS
# The tile is linked as its routed netlist, so that every path and clock branch inside it is timed.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

set tiles [lsort -dictionary [lmap inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ne $tile_cell} continue
    get_full_name $inst
}]]
if {![llength $tiles]} { error "no instance of $tile_cell in $top" }
puts $summary "tiles\t[llength $tiles]"

# Each tile's pins fall in its own group, the SRAMs' in one, and the rest in the top's.
set groups {}
foreach tile $tiles { dict set groups $tile $tile }
foreach inst [get_cells -hierarchical *] {
    if {[string match fakeram* [get_property $inst ref_name]]} { dict set groups [get_full_name $inst] sram }
}
proc group_of {name} {
    foreach owner [list [lindex [split $name /] 0] [file dirname $name]] {
        if {[dict exists $::groups $owner]} { return [dict get $::groups $owner] }
    }
    return top
}

# PARASITICS
# Without a top SPEF the top's nets are timed with pin loads alone, which only a mechanics run may do.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    puts $summary "top_spef\tread"
} else {
    puts $summary "top_spef\tnone"
}
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The port budgets count from the propagated clock, so the helper that the SDC sources needs the tree flag.
# They count from the mean arrival at the top's registers, as at the top's sign-off, where the tiles are
# macros, so the drivers of the tiles' clock pins are cut while the SDC picks its reference register.
# Flat, the tiles' 88,716 registers took the reference to a tile register (559.9 ps late at SS), and the
# link inputs missed setup by up to 32.5 ps where the top's sign-off read +6.9 ps (release 1.1 run).
set ::clock_tree_built 1
set tile_clock_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $tile/clk]]] {
        if {[get_property $pin direction] eq "output"} { lappend tile_clock_pins $pin }
    }
}
if {![llength $tile_clock_pins]} { error "no driver found for the tiles' clock pins" }
set_disable_timing $tile_clock_pins
source $::env(FLAT_SDC)
unset_disable_timing $tile_clock_pins
set_propagated_clock [all_clocks]
puts $summary "port_reference\t$outside"
puts $summary "read_s\t[expr {[clock seconds] - $started}]"

# ANNOTATION
# Every driver that lacks parasitics, whole or in part, is written with its net, wire and the loads that
# it reaches over the flat design (pins and output ports), so that the report can tell those that drive
# nothing from the rest.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed {}
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated} $line -> count]} {
        set kind unannotated
        puts $summary "annotation_$kind\t$count"
    } elseif {[regexp {Found (\d+) partially} $line -> count]} {
        set kind partial
        puts $summary "annotation_$kind\t$count"
    } elseif {$kind ne "" && [string trim $line] ne ""} {
        lappend listed $kind [string trim $line]
    }
}

foreach {kind name} $listed {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {[llength $driver] != 1} {
        puts $summary "$kind\t$name\tunresolved"
        continue
    }
    set loads [lmap object [get_fanout -from $driver -pin_levels 1 -trace_arcs all] {
        set direction [get_property $object direction]
        if {[get_property $object is_port]} {
            if {$direction eq "input"} continue
        } elseif {$direction ni {input bidirect}} continue
        get_full_name $object
    }]
    set net [get_nets -of_objects $driver]
    # Spare gates leave their outputs open, on no net at all.
    if {$net eq ""} {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        puts $summary [join [list $kind [get_full_name $driver] none $cell open 0 [llength $loads] \
            [join [lrange $loads 0 7] " "]] \t]
        continue
    }
    if {[get_property $driver is_port]} {
        set cell port
        set role port
    } else {
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        set inputs [lsearch -all [lmap pin [get_pins -of_objects $inst] {get_property $pin direction}] input]
        set role [expr {[llength $inputs] ? "output" : "tie"}]
    }
    puts $summary [join [list $kind [get_full_name $driver] [get_full_name $net] $cell $role \
        [get_property $net wire_capacitance] [llength $loads] [join [lrange $loads 0 7] " "]] \t]
}

# SLACK
foreach {check side} {setup max hold min} {
    puts $summary "wns_$check\t[worst_slack -$side]"
    puts $summary "tns_$check\t[total_negative_slack -$side]"
    set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    puts $summary "failing_$check\t[llength $failing]"
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$check.rpt
}
puts $summary "slack_s\t[expr {[clock seconds] - $started}]"

# PATHS ACROSS A TILE EDGE
# Each tile pin is named as a through point, so only paths that enter or leave a tile are kept.
set edge_pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {![get_property $pin is_clock]} { lappend edge_pins $pin }
    }
}
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $edge_pins -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        puts $summary "edge_$check\t[get_property $end slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
    }
    report_checks -path_delay $side -through $edge_pins -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/edge_$check.rpt
}
puts $summary "edge_s\t[expr {[clock seconds] - $started}]"

# PATHS INSIDE THE TILES
# From tile registers to tile registers, to set beside the tile's own sign-off slack.
set inside_from [lmap pin [all_registers -clock_pins] {
    if {[group_of [get_full_name $pin]] in {top sram}} continue
    set pin
}]
set inside_to [lmap pin [all_registers -data_pins] {
    if {[group_of [get_full_name $pin]] in {top sram}} continue
    set pin
}]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -from $inside_from -to $inside_to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        puts $summary "inside_$check\t[get_property $end slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
    }
}
puts $summary "inside_s\t[expr {[clock seconds] - $started}]"

# CLOCK ARRIVALS
# Early and late rising arrival at every register and SRAM clock pin, derates included, from the clock port on.
set arrivals [open $out/clock_arrivals.tsv w]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    puts $arrivals "[group_of $name]\t$name\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
close $arrivals
puts $summary "clock_s\t[expr {[clock seconds] - $started}]"

puts $summary "end"
close $summary
