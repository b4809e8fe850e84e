source constraints/sfe_partition_func.sdc

# bist engine
# the active register selects every SRAM's inputs from the engine during BIST, and its flop
# has only a QN output, which is low then
set_case_analysis 0 [get_pins -of_objects [get_cells {bist.active$*}] -filter "direction == output"]
