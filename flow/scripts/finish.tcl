# DPE_FINISH_FROM names the last post-route repair round (eco, eco2).
set from eco
if {[info exists ::env(DPE_FINISH_FROM)]} {
    set from $::env(DPE_FINISH_FROM)
}
read_db $::env(DPE_BUILD)/$from.odb

# SUPPLY
global_connect
check_placement -verbose

# FINAL DATABASE AND NETLIST
write_db $::env(DPE_BUILD)/final.odb
write_def $::env(DPE_BUILD)/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(DPE_BUILD)/final.v
