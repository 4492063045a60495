# ----------------------------------------------------------------------
# broken_chain.tcl : failing input for the scan shift simulation
# ----------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Walk back 1000 flops from scan_out[3]
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set flops 0
while {$flops < 1000} {
    set inst [[driver_of $net] getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr flops
        set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] findMTerm D] ne "NULL"} {
        set net [[$inst findITerm D] getNet]
    } else {
        set net [[$inst findITerm A] getNet]
    }
}

# Invert the scan input of that flop. The chain keeps its length, so
# only the shifted data can show the fault.
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] broken_chain_inv]
set inverted [odb::dbNet_create $block broken_chain_scd]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
[$inst findITerm SCD] disconnect
[$inst findITerm SCD] connect $inverted
$inverter setLocation {*}[$inst getLocation]
$inverter setPlacementStatus PLACED
puts "Inverted the scan input of [$inst getName] on chain 3."

write_db $::env(BAD_DB)
