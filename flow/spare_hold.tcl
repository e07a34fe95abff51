# SPARE HOLDS
# Spare gates and ties are never changed. Spare flops are held only around repairs,
# since the tree builder must connect their clock pins: held here for the placement
# repairs, let go before the tree, and held again around each later repair.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
utl::info FLW 999 "$held spare cells held"
