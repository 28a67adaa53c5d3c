rtl/salal_reset_sync.v
rtl/salal_sync.v
rtl/salal_clock_gate.v
rtl/salal_sram_64x64.v
rtl/salal_sram_256x32.v
rtl/salal_sram_256x16.v
rtl/salal_sram_256x64.v
rtl/salal_engine_cell.v
rtl/salal_engine.v
rtl/salal_ingress.v
rtl/salal_pair_store.v
rtl/salal_compactor.v
rtl/salal_cfg_port.v
rtl/salal_regs.v
-f rtl/back_files.f
rtl/salal.v
