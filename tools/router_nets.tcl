# laypnr per-net routing layers
set_net_routing -layers $sram_input_layers $sram_input_nets
