source [file join $::env(FLOW_DIR) spare_group.tcl]

# SPARE SITES
# Spare groups are spread so that every cell of the block has a whole group within the
# reach. The sites are picked here, once the rows are cut, as a covering of the rows,
# and held by hard blockages through global placement; the hook after it drops the
# groups into them. Placed later, groups were pushed out of the full rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign [spare_footprint] group_width group_height

# ROWS AND BINS
# The rows are judged in bins of 20 sites by 2 rows. A bin is covered by a group when
# every point of the bin is within the reach of the centre of every cell of the group.
set bin_width [expr {20 * $site_width}]
set bin_height [expr {2 * $row_height}]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0 + $bin_width - 1) / $bin_width}]
set lines [expr {([$core yMax] - $y0 + $bin_height - 1) / $bin_height}]
set radius [expr {$::spare_reach_um * $dbu - ($bin_width + $bin_height) / 2.0 - [spare_spread]}]

array set row_spans {}
array set needed {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
    set line [expr {([$box yMin] - $y0) / $bin_height}]
    for {set column [expr {([$box xMin] - $x0) / $bin_width}]} {$column <= ([$box xMax] - 1 - $x0) / $bin_width} {incr column} {
        set needed($column,$line) 1
    }
}

proc row_holds {y left right} {
    if {![info exists ::row_spans($y)]} { return 0 }
    foreach span $::row_spans($y) {
        if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} { return 1 }
    }
    return 0
}

# CANDIDATES
# One candidate a bin, centred on it, on two whole rows and clear of the hard blockages
# and of the sequencer edge column, which holds the port registers.
set keep_out {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getName] ne "sequencer_edge"} continue
    foreach box [$region getBoundaries] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc site_free {left bottom right top} {
    foreach box $::keep_out {
        lassign $box x1 y1 x2 y2
        if {$left < $x2 && $x1 < $right && $bottom < $y2 && $y1 < $top} { return 0 }
    }
    for {set y $bottom} {$y < $top} {incr y $::row_height} {
        if {![row_holds $y $left $right]} { return 0 }
    }
    return 1
}

# A candidate stands on every other bin each way, centred on the bin's corner.
array set candidate {}
set shift [expr {($group_width / 2 + $site_width - 1) / $site_width * $site_width}]
for {set line 2} {$line < $lines} {incr line 2} {
    set y [expr {$y0 + $line * $bin_height - $row_height}]
    for {set column 2} {$column < $columns} {incr column 2} {
        set x [expr {$x0 + $column * $bin_width - $shift}]
        if {[site_free $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]} {
            set candidate($column,$line) [list $x $y]
        }
    }
}

# Bins within the reach of a candidate, as offsets from the bin north-east of its
# centre. The centre may lie up to a site west of the bins' corner.
set offsets {}
set reach [expr {$radius - $site_width}]
set reach_columns [expr {int($reach / $bin_width) + 1}]
set reach_lines [expr {int($reach / $bin_height) + 1}]
for {set dx -$reach_columns} {$dx <= $reach_columns} {incr dx} {
    for {set dy -$reach_lines} {$dy <= $reach_lines} {incr dy} {
        if {abs($dx + 0.5) * $bin_width + abs($dy + 0.5) * $bin_height <= $reach} { lappend offsets $dx $dy }
    }
}

proc gain {column line} {
    set count 0
    foreach {dx dy} $::offsets {
        set key [expr {$column + $dx}],[expr {$line + $dy}]
        if {[info exists ::needed($key)] && ![info exists ::covered($key)]} { incr count }
    }
    return $count
}

proc take {key} {
    lassign [split $key ,] column line
    foreach {dx dy} $::offsets {
        set ::covered([expr {$column + $dx}],[expr {$line + $dy}]) 1
    }
    lappend ::sites $::candidate($key)
    unset ::candidate($key)
}

# CHANNELS
# Each store channel and the fail-log channel get groups of their own, evenly along the
# channel, since cells in them are far from anything outside: three where the channel
# is longer than the reach allows for two.
set ::sites {}
array set covered {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set channels {}
foreach lower $macros {
    foreach upper $macros {
        set height [expr {[$upper yMin] - [$lower yMax]}]
        if {$height < 40 * $dbu || $height > 120 * $dbu} continue
        if {[$upper xMin] != [$lower xMin] || [$upper xMax] != [$lower xMax]} continue
        lappend channels [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    }
}
foreach channel $channels {
    lassign $channel left bottom right top
    set length [expr {$right - $left}]
    set half_height [expr {($top - $bottom) / 2.0}]
    set count [expr {max(2, int(ceil($length / (2.0 * ($radius - $half_height)))))}]
    for {set index 0} {$index < $count} {incr index} {
        set aim_x [expr {$left + ($index + 0.5) * $length / $count}]
        set aim_y [expr {($bottom + $top) / 2.0}]
        set best {}
        set best_distance {}
        foreach key [array names candidate] {
            lassign $candidate($key) x y
            if {$x < $left || $x + $group_width > $right || $y < $bottom || $y + $group_height > $top} continue
            set distance [expr {abs($x + $group_width / 2.0 - $aim_x) + abs($y + $group_height / 2.0 - $aim_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        if {$best eq ""} { utl::error FLW 991 "no spare site in the channel [lmap edge $channel {expr {$edge / $dbu}}]" }
        take $best
    }
}
set channel_sites [llength $::sites]

# COVERING
# Greedy: the candidate that covers the most open bins is taken until none is open.
# Gains only fall, so a stale gain is an upper bound and is worked out again only for
# the candidate at the head of the queue.
set queue {}
foreach key [array names candidate] {
    lassign [split $key ,] column line
    set count [gain $column $line]
    if {$count} { lappend queue [list $count $key] }
}
set queue [lsort -integer -decreasing -index 0 [lsort -index 1 $queue]]
while {[llength $queue]} {
    lassign [lindex $queue 0] stale key
    set queue [lrange $queue 1 end]
    lassign [split $key ,] column line
    set count [gain $column $line]
    if {$count == 0} continue
    if {[llength $queue] && $count < [lindex $queue 0 0]} {
        set at [lsearch -bisect -decreasing -integer -index 0 $queue $count]
        set queue [linsert $queue [expr {$at + 1}] [list $count $key]]
        continue
    }
    take $key
}
set open 0
foreach key [array names needed] {
    if {![info exists covered($key)]} { incr open }
}
if {$open} { utl::warn FLW 992 "$open row bins have no spare site within reach" }

# BLOCKAGES
set flat {}
foreach site $::sites {
    lassign $site x y
    odb::dbBlockage_create $block $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]
    lappend flat $x $y
}
odb::dbStringProperty_create $block spare_sites $flat
utl::info FLW 993 "[llength $::sites] spare sites ($channel_sites in channels) for a reach of $::spare_reach_um um"
