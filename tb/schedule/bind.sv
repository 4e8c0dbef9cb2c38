// Schedule monitors inside the update path and the accumulator

bind pec_update_path update_schedule update_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .upd_sb_en      (upd_sb_en),
  .upd_sb_addr    (upd_sb_addr),
  .depart         (depart),
  .upd_wd_wr_en   (upd_wd_wr_en),
  .upd_wd_wr_addr (upd_wd_wr_addr),
  .handover_valid (handover_valid)
);

bind pec_accumulator deposit_schedule deposit_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .head_valid     (head_valid),
  .take           (take),
  .head_bank      (head_bank),
  .head_word      (head_word),
  .head_slot      (head_slot),
  .deposit_valid  (deposit_valid),
  .deposit_target ({deposit_target[3], deposit_target[2], deposit_target[1], deposit_target[0]}),
  .deposit_slot   (deposit_slot),
  .deposit_amount (deposit_amount),
  .cell_result    (cell_result)
);
