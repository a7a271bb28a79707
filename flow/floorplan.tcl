source $::env(FLOW_SCRIPTS)/keepout.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [keepout_box $block] left bottom right top

# keep-out: no cells, and no block wiring on met1 to met4
odb::dbBlockage_create $block $left $bottom $right $top
foreach name {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [$tech findLayer $name] $left $bottom $right $top
}

# rows under the keep-out end at its west edge, and so does the first row above it,
# whose lower rail would reach into the keep-out
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $top || [$box xMax] <= $left} continue
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set sites [expr {($left - [lindex $origin 0]) / $pitch}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
    }
}

puts [format "keep-out: %.2f %.2f %.2f %.2f um" {*}[lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]]

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
