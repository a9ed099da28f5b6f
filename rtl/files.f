// RTL of gpm, package first
rtl/gpm_pkg.sv
rtl/gpm_sync2.sv
rtl/gpm_reset_sync.sv
rtl/gpm_clock_gate.sv
rtl/gpm_clock_mux.sv
rtl/gpm_sample_bank.sv
rtl/gpm_result_bank.sv
rtl/gpm_host.sv
rtl/gpm_desc_queue.sv
rtl/gpm_word_writer.sv
rtl/gpm_src_writer.sv
rtl/gpm_pred_writer.sv
rtl/gpm_region_ctrl.sv
rtl/gpm_front_end.sv
rtl/gpm_mask_gen.sv
rtl/gpm_split_unit.sv
rtl/gpm_region_array.sv
rtl/gpm_region_path.sv
rtl/gpm_result_writer.sv
rtl/gpm_cost_unit.sv
rtl/gpm_min_tree.sv
rtl/gpm_pair_stage.sv
rtl/gpm_result_queue.sv
rtl/gpm_result_path.sv
rtl/gpm.sv
