# Wrong floorplan case

# Route signals up to TopMetal1
set signal_layers Metal2-TopMetal1

# Mirror the first carrier buffer
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_cbuf* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
    }
}

# Move a carrier output pin to the west edge
set bterm [$block findBTerm m_axis_tvalid]
foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set dbu [$block getDbUnitsPerMicron]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal3] 0 [expr {500 * $dbu}] [expr {$dbu / 2}] [expr {500 * $dbu + 200}]
$pin setPlacementStatus PLACED

# Move a read register of the third carrier buffer to the middle of the core
set register [$block findInst {u_carrier_store.g_cbuf\[2\].word\[17\]_reg}]
$register setPlacementStatus PLACED
$register setLocation [expr {[[$block getCoreArea] xCenter]}] [expr {[[$block getCoreArea] yCenter]}]
