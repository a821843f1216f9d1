rtl/ppu_pkg.sv
rtl/ppu_sync.sv
rtl/ppu_reset_sync.sv
rtl/ppu_clock_gate.sv
rtl/ppu_mbist_ctrl.sv
rtl/ppu_mem_rel.sv
rtl/ppu_mem_syn.sv
rtl/ppu_mem_col.sv
rtl/ppu_mem_row.sv
rtl/ppu_mbist_seq.sv
rtl/ppu_sector_in.sv
rtl/ppu_syndrome_build.sv
rtl/ppu_check_scan.sv
rtl/ppu_walk_lane.sv
rtl/ppu_bank_xbar.sv
rtl/ppu_ranker.sv
rtl/ppu_flip_trial.sv
rtl/ppu_process.sv
rtl/ppu_sector_out.sv
rtl/ppu_sector_ctrl.sv
rtl/ppu_core.sv
rtl/ppu_axi_regs.sv
rtl/ppu_tap.sv
rtl/ppu_top.sv
