read_db $::env(VIEWS_ODB)

set design [[ord::get_db_block] getName]
set view_dir $::env(VIEWS_OUT)

# ABSTRACT
# The same command the top's tile abstract uses
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# LVS NETLIST
# Fill, tap and decap cells stay in, because the layout holds them.
write_verilog -include_pwr_gnd $view_dir/${design}_pwr.v
