# Bit-slice check of the final layout

read_db $::env(IN_DB)
source $::env(LAYOUT_SCRIPTS)/bit_slice_check.tcl
