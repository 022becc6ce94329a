# ============================================================================
# plant_fault.tcl : floorplan fault planted in a copy of a database
# ============================================================================

# DATABASE in, OUTPUT out, FAULT one of move_memory, mirror_memory,
# loose_chain or pin_m8.

foreach name {DATABASE OUTPUT FAULT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "PLANT error: $name is not set"
        exit 1
    }
}
read_db $env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc first_memory {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} { return $inst }
    }
    puts "PLANT error: no memory in the database"
    exit 1
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

switch -- $env(FAULT) {
    move_memory {
        set inst [first_memory $block]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 3 * $dbu}] $y
        $inst setPlacementStatus $status
        puts "PLANT [$inst getName] moved 3 um west"
    }
    mirror_memory {
        set inst [first_memory $block]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {$orient eq "MY" ? "R0" : "MY"}]
        $inst setPlacementStatus $status
        puts "PLANT [$inst getName] turned from $orient to [$inst getOrient]"
    }
    loose_chain {
        set done 0
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set si [$inst findITerm SI]
            if {[$si getNet] eq "NULL"} continue
            $si disconnect
            set net [odb::dbNet_create $block "planted_loose_si"]
            $si connect $net
            puts "PLANT [$inst getName]/SI cut from its chain"
            set done 1
            break
        }
        if {!$done} { puts "PLANT error: no scan flop with a connected SI"; exit 1 }
    }
    pin_m8 {
        set tech  [[ord::get_db] getTech]
        set layer [$tech findLayer M8]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set bpin [lindex [$bterm getBPins] 0]
            set box  [lindex [$bpin getBoxes] 0]
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            puts "PLANT pin [$bterm getName] given a shape on M8"
            break
        }
    }
    default {
        puts "PLANT error: unknown fault $env(FAULT)"
        exit 1
    }
}

write_db $env(OUTPUT)
puts "PLANT written $env(OUTPUT)"
