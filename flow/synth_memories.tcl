# ----------------------------------------------------------------------
# synth_memories.tcl : Register arrays become flip-flops as read
# ----------------------------------------------------------------------
# Sourced by the flow's canonicalize step (SYNTH_CANONICALIZE_TCL), right
# after the RTL is read and before any optimisation.
#
# The delay lines and small tables of the RTL are unpacked arrays, which
# the reader turns into memories. The flow's coarse synthesis widens a
# memory whose ports all move together (opt_mem_widen) before it maps it
# to flip-flops, so that line[1][5] of the RTL would come out as a bit of
# a wider word, for instance line[0][34]. The registers of the netlist
# then no longer carry the names of the RTL's, and the register-by-
# register comparison of the netlist with the RTL cannot pair them.
# Mapping each array to one register per word here, before any pass can
# widen it, keeps the RTL's names. The kit SRAMs are instances and are
# not touched; ROMs made from case tables are formed later, by the
# flow's own passes, and are not affected either.
memory_collect
memory_map
opt_clean
