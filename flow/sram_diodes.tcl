# ----------------------------------------------------------------------
# sram_diodes.tcl : Antenna diodes at the SRAM pins
# ----------------------------------------------------------------------

# The router's antenna check reads an SRAM pin's gate area from its LEF
# but none of the macro's own wire, and a driver inside the macro joins
# its output net only through the macro's upper metal. Each SRAM input
# therefore gets a diode beside the pin, and each gate that an SRAM
# drives a diode beside that gate. A net driven by a tie cell beside the
# pin is protected by the tie cell's own diffusion.

set ::bbrx_diode_master sg13g2_antennanp
set ::bbrx_diode_reach  40.0
set ::bbrx_diode_aim    20.0
set ::bbrx_tie_masters  {sg13g2_tiehi sg13g2_tielo}

proc bbrx_pin_xy {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc bbrx_distance {iterm other} {
    lassign [bbrx_pin_xy $iterm] x0 y0
    lassign [bbrx_pin_xy $other] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Nearest protecting diffusion on the pin's net, in um, or -1
proc bbrx_protection {iterm} {
    set net [$iterm getNet]
    set nearest -1
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        set name   [$master getName]
        if {$name eq $::bbrx_diode_master || ($name in $::bbrx_tie_masters && [$other isOutputSignal])} {
            set distance [bbrx_distance $iterm $other]
            if {$nearest < 0 || $distance < $nearest} { set nearest $distance }
        }
    }
    return $nearest
}

# A pin counts as protected with a diode or tie cell within the reach.
# Ahead of global routing, new diodes go where none lies within the aim,
# which leaves room for the detailed placer to move the cells apart. An
# ECO round places its new cells with every other cell fixed, so there a
# pin gets a diode only where none lies within the reach.

# Pins that need a diode: every signal input of an SRAM, and every
# standard-cell input on a net that an SRAM drives
proc bbrx_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend pins $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {$load ne $iterm && [$load isInputSignal] && ![$master isBlock] &&
                        [$master getName] ne $::bbrx_diode_master} {
                        lappend pins $load
                    }
                }
            }
        }
    }
    return $pins
}

# A diode beside each unprotected pin, placed off the macro's pin edge or
# on the gate itself, for the detailed placer to legalize, where no diode
# or tie cell on the pin's net lies within limit um. Returns the nets that
# were given one.
proc bbrx_add_sram_diodes {prefix limit} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::bbrx_diode_master]
    set nets   {}
    set count  0
    foreach iterm [bbrx_diode_pins] {
        set nearest [bbrx_protection $iterm]
        if {$nearest >= 0 && $nearest <= $limit} continue

        lassign [bbrx_pin_xy $iterm] x y
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {[$box yMax] / double($dbu) + 4.0}]
            } else {
                set y [expr {[$box yMin] / double($dbu) - 4.0 - 3.78}]
            }
        }
        incr count
        set diode [odb::dbInst_create $block $master "${prefix}$count"]
        $diode setLocation [expr {round(($x - 0.72) * $dbu)}] [expr {round($y * $dbu)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        puts [format "SRAM diode %s for %s/%s on %s (nearest before %.1f um)" \
            [$diode getName] [$inst getName] [[$iterm getMTerm] getName] \
            [[$iterm getNet] getName] $nearest]
        lappend nets [[$iterm getNet] getName]
    }
    return $nets
}

# Pins without a diode within reach, and the farthest protection, in um
proc bbrx_diode_report {} {
    set bare 0
    set farthest 0.0
    set pins [bbrx_diode_pins]
    foreach iterm $pins {
        set nearest [bbrx_protection $iterm]
        if {$nearest < 0 || $nearest > $::bbrx_diode_reach} {
            incr bare
            puts [format "SRAM diode missing at %s/%s (nearest %.1f um)" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] $nearest]
        } else {
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
    puts [format "SRAM diodes: %d pins, %d without a diode within %.0f um, farthest diode %.1f um" \
        [llength $pins] $bare $::bbrx_diode_reach $farthest]
    return $bare
}
