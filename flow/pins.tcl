# ----------------------------------------------------------------------
# pins.tcl : port placement by edge
# ----------------------------------------------------------------------

source $::env(BBRX_FLOW)/macro_rows.tcl

# Ports matching a glob, bus bits in ascending order.
proc bbrx_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern $name]} { lappend names $name }
    }
    return [lsort -dictionary $names]
}

proc bbrx_port_list {patterns} {
    set names {}
    foreach pattern $patterns { lappend names {*}[bbrx_ports $pattern] }
    return $names
}

# One pin a point, on the die edge and on its layer's track.
proc bbrx_place {name layer x y} {
    set size [expr {$layer eq "Metal2" ? {0.2 1.0} : {1.0 0.2}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    lappend ::bbrx_placed $name
}

set plan     [bbrx_plan_rows]
set die      [[ord::get_db_block] getDieArea]
set die_ux   [bbrx_um [$die xMax]]
set die_uy   [bbrx_um [$die yMax]]
set ::bbrx_placed {}

# ======================================================================
# North edge
# ======================================================================

# clk_core enters at the centre of the pin gap. The register port's
# inputs and the test pins lie west of it, its outputs and the timing
# word east of it, which balances the two sides.
set north_west [bbrx_port_list {scan_in* scan_en test_mode rst_cfg_n clk_cfg cfg_req cfg_we cfg_addr* cfg_wdata*}]
set north_east [bbrx_port_list {cfg_rdata* cfg_ack rst_core_n tw_strobe tw_word* scan_out*}]
set north_pitch [expr {4 * 0.48}]

lassign [dict get $plan gap] gap_west gap_east
set centre [bbrx_snap [expr {($gap_west + $gap_east) / 2}] 0.48 0.0 down]
set reach  [expr {max([llength $north_west], [llength $north_east]) * $north_pitch}]
if {$centre - $reach < $gap_west || $centre + $reach > $gap_east} {
    utl::error FLW 911 [format "The north pins need %.1f um either side of clk_core, the gap has %.1f." \
        $reach [expr {($gap_east - $gap_west) / 2}]]
}

bbrx_place clk_core Metal2 $centre $die_uy
foreach name [lreverse $north_west] step [lsearch -all $north_west *] {
    bbrx_place $name Metal2 [expr {$centre - ($step + 1) * $north_pitch}] $die_uy
}
foreach name $north_east step [lsearch -all $north_east *] {
    bbrx_place $name Metal2 [expr {$centre + ($step + 1) * $north_pitch}] $die_uy
}

# ======================================================================
# West and east edges
# ======================================================================

# Pins are centred on the band between the two macro rows.
set side_pitch [expr {4 * 0.42}]

# clk_adc sits in the middle of the sample bus it is forwarded with.
set west_pins [bbrx_port_list {rst_adc_n adc_valid adc_data*}]
set west_pins [linsert $west_pins [expr {[llength $west_pins] / 2}] clk_adc]
set east_pins [bbrx_port_list {llr_data* llr_valid llr_ready}]

foreach {edge pins x} [list west $west_pins 0.0 east $east_pins $die_ux] {
    lassign [dict get $plan $edge] band_bottom band_top
    set span   [expr {([llength $pins] - 1) * $side_pitch}]
    set bottom [bbrx_snap [expr {($band_bottom + $band_top - $span) / 2}] 0.42 0.0 down]
    if {$bottom < $band_bottom || $bottom + $span > $band_top} {
        utl::error FLW 912 "The $edge pins do not fit between the macro rows."
    }
    foreach name $pins step [lsearch -all $pins *] {
        bbrx_place $name Metal3 $x [expr {$bottom + $step * $side_pitch}]
    }
}

# ======================================================================
# Every port placed once
# ======================================================================

set all_ports [bbrx_ports *]
foreach name $all_ports {
    if {[llength [lsearch -all -exact $::bbrx_placed $name]] != 1} {
        utl::error FLW 913 "Port $name is placed [llength [lsearch -all -exact $::bbrx_placed $name]] times."
    }
}
utl::info FLW 914 [format "Placed %d ports, clk_core at x %.2f in the gap %.2f to %.2f." \
    [llength $all_ports] $centre $gap_west $gap_east]
