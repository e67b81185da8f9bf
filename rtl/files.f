rtl/lce_sync.sv
rtl/lce_reset_sync.sv
rtl/lce_clock_gate.sv
rtl/lce_sram_512x64.sv
rtl/lce_apb_regs.sv
rtl/lce_cdc_bridge.sv
rtl/lce_line_store.sv
rtl/lce_input.sv
rtl/lce_predictor.sv
rtl/lce_rice_lengths.sv
rtl/lce_palette_match.sv
rtl/lce_palette_history.sv
rtl/lce_rice_codes.sv
rtl/lce_code_builder.sv
rtl/lce_code_merge.sv
rtl/lce_engine.sv
rtl/lce_packer.sv
rtl/lce_rate_buffer.sv
rtl/lce_crc32.sv
rtl/lce_merger.sv
rtl/lce_top.sv
