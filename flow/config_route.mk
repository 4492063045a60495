# ----------------------------------------------------------------------
# config_route.mk : routing and finishing settings of bbrx
# ----------------------------------------------------------------------

# ======================================================================
# Global routing
# ======================================================================

# Antenna diodes at the SRAM pins (flow/sram_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(BBRX_FLOW)/pre_grt.tcl

# ======================================================================
# Repair after global routing
# ======================================================================

# The delay-line macro's read data pins allow 64 fF, and one of them
# carried 70.7 fF once routed (run 04), so design repair aims 20% below
# every capacitance limit.
export CAP_MARGIN = 20

# ======================================================================
# Finishing
# ======================================================================

# Decap cells break Metal1 spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

