# counts of each module include its submodules

set channel [open [lindex $argv 0] r]
set module ""
set top ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {[llength $name] > 1 ? "" : $name}]
        if {$module ne ""} {
            lappend modules $module
            set own($module) 0
            set flops($module) 0
            set children($module) {}
        }
    } elseif {[regexp {Chip area for top module '\\?([^']+)'} $line -> name]} {
        set top $name
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports submodules}} {
        lappend children($module) $child $count
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+(sky130\S+)$} $line -> count cell]} {
        incr own($module) $count
        if {[regexp {__(s?e?df|dlx)[a-z]*_[0-9]+$} $cell]} { incr flops($module) $count }
    }
}
close $channel

proc total {module} {
    upvar own own flops flops children children
    set cells $own($module)
    set registers $flops($module)
    foreach {child count} $children($module) {
        lassign [total $child] child_cells child_registers
        incr cells [expr {$count * $child_cells}]
        incr registers [expr {$count * $child_registers}]
    }
    list $cells $registers
}

proc count_instances {module times} {
    upvar instances instances children children
    if {![info exists instances($module)]} { set instances($module) 0 }
    incr instances($module) $times
    foreach {child count} $children($module) {
        count_instances $child [expr {$times * $count}]
    }
}
count_instances $top 1

# variants of one module, built for other parameters, count as that module
foreach module $modules {
    if {![info exists instances($module)]} continue
    set unit [regsub {__[0-9a-f]+$} $module {}]
    lassign [total $module] cells registers
    dict incr unit_instances $unit $instances($module)
    dict incr unit_cells $unit [expr {$cells * $instances($module)}]
    dict incr unit_flops $unit [expr {$registers * $instances($module)}]
}
puts [format "%-24s %9s %12s %12s" module instances cells flip-flops]
foreach unit [lsort [dict keys $unit_instances]] {
    puts [format "%-24s %9d %12d %12d" $unit [dict get $unit_instances $unit] \
        [dict get $unit_cells $unit] [dict get $unit_flops $unit]]
}
