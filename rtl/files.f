rtl/hpr_pkg.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_128x64.sv
rtl/sram_32x46.sv
rtl/hpr_port_slice.sv
rtl/hpr_ingress.sv
rtl/hpr_tree_keys.sv
rtl/hpr_search.sv
rtl/hpr_range.sv
rtl/hpr_update.sv
rtl/hpr_elastic.sv
rtl/hpr_state.sv
rtl/hpr_builder.sv
rtl/hpr_egress.sv
rtl/hpr_config.sv
rtl/hpr_ahb.sv
rtl/viola_hpr.sv
