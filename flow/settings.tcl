# Flow settings by stage

# ports
set port_buffer BUFx2_ASAP7_75t_L

# scan
set core_chain_count 16
set fabric_chain 16
# Each chain snakes through its band in this many rows, an even number so that it ends on the
# west edge where its pins are.
set chain_rows 4

# placement
set place_density 0.65
set place_seed 1

# repair
set slew_margin 10
set cap_margin 10
set place_setup_margin 0
