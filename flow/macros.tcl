# MACROS
# The store column stands in the middle of the core, four slice pairs from the north
# edge down with slice 0 lowest. In a pair the expected-data macro is R0 and the mask
# macro MX, so both pin rows (all on the macros' south edge) face the channel between.
# The fail-log stack fills the south-west corner: MX on the south edge, channel, R0,
# gap, and MX facing north into the band above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel 80.0
set gap 15.0

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error FLW 910 "[llength $found] macros match $pattern" }
    return [lindex $found 0]
}

proc put_macro {pattern x y orientation} {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# STORE COLUMN
# Centred on the site grid, so its pins meet the vertical tracks alike in every slice.
set store [[find_macro *u_store.u_exp0.*] getMaster]
set store_width [expr {[$store getWidth] / double($dbu)}]
set store_height [expr {[$store getHeight] / double($dbu)}]
set x [expr {0.48 * round(($core_left + $core_right - $store_width) / 2.0 / 0.48)}]
set y $core_top
foreach slice {3 2 1 0} {
    set y [expr {$y - $store_height}]
    put_macro *u_store.u_exp$slice.* $x $y R0
    set y [expr {$y - $channel - $store_height}]
    put_macro *u_store.u_msk$slice.* $x $y MX
    if {$slice > 0} {
        create_blockage -region [list $x [expr {$y - $gap}] [expr {$x + $store_width}] $y]
        set y [expr {$y - $gap}]
    }
}

# FAIL-LOG STACK
set y $core_bottom
set y [expr {$y + [put_macro *u_log.u_word0.* $core_left $y MX] + $channel}]
set y [expr {$y + [put_macro *u_log.u_word1.* $core_left $y R0]}]
set log_width [expr {[[[find_macro *u_log.u_word1.*] getMaster] getWidth] / double($dbu)}]
create_blockage -region [list $core_left $y [expr {$core_left + $log_width}] [expr {$y + $gap}]]
put_macro *u_log.u_word2.* $core_left [expr {$y + $gap}] MX
