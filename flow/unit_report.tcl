lassign $argv netlist_file
set liberty_files [lrange $argv 1 end]
source [file join [file dirname [info script]] units.tcl]

# cell areas and flip-flops from the libraries
foreach liberty_file $liberty_files {
    set liberty [open $liberty_file]
    set cell ""
    while {[gets $liberty line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
            set flop($cell) 0
        } elseif {$cell ne "" && ![info exists area($cell)] && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
            set area($cell) $value
        } elseif {$cell ne "" && [regexp {^\s*ff\s*\(} $line]} {
            set flop($cell) 1
        }
    }
    close $liberty
}

# instances by unit
set units {lane0 lane1 lane2 lane3 smp_in bus chan det sched bch rec ring top}
foreach unit [concat $units total] {
    foreach key {cells flops area macros macro_area} {
        set count($unit,$key) 0
    }
}

set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
    if {![info exists area($cell)]} continue
    set unit [unit_of_name $name]
    if {$unit eq ""} {
        set unit top
    }
    foreach key [list $unit total] {
        if {[string match RM_* $cell]} {
            incr count($key,macros)
            set count($key,macro_area) [expr {$count($key,macro_area) + $area($cell)}]
        } else {
            incr count($key,cells)
            incr count($key,flops) $flop($cell)
            set count($key,area) [expr {$count($key,area) + $area($cell)}]
        }
    }
}
close $netlist

puts [format "%-8s %8s %11s %14s %7s %14s" unit cells flip-flops "cell area um2" macros "macro area um2"]
foreach unit [concat $units total] {
    puts [format "%-8s %8d %11d %14.1f %7d %14.1f" $unit $count($unit,cells) $count($unit,flops) \
        $count($unit,area) $count($unit,macros) $count($unit,macro_area)]
}
