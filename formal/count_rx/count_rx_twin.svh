// The twin time and receive pipe stand for the mutant's. They share the design's u_hist_rx, which is exact
// while both pipes make the same history requests, and u_resq takes data only under in_valid, so the checks
// below cover every partition output. The bounded run starts from arbitrary states and reaches equal twin
// registers eight edges after a reset edge, and from there equal inputs keep every output equal until the
// next reset edge, which the run covers again.

// MUTANT TIME AND RECEIVE PIPE
logic [TIME_BITS-1:0]   mutant_time_tx;
logic [TIME_BITS-1:0]   mutant_time_rx;
logic [TIME_BITS-1:0]   mutant_time_servo;
logic [19:0]            mutant_cycle_tx;
logic [19:0]            mutant_cycle_rx;
logic [CYCLE_BITS-1:0]  mutant_cycle;

logic                   mutant_rx_read;
logic [EPOCH_BITS-1:0]  mutant_rx_read_epoch;
logic                   mutant_result_valid;
logic [STAMP_BITS-1:0]  mutant_result_time;
logic [STAMP_BITS+6:0]  mutant_result_side;

tsu_time_mutant u_time_mutant (
  .clk        (clk_cap),
  .rst_n      (rst_n),
  .step       (step),
  .jump       (jump),
  .time_tx    (mutant_time_tx),
  .time_rx    (mutant_time_rx),
  .time_servo (mutant_time_servo),
  .cycle_tx   (mutant_cycle_tx),
  .cycle_rx   (mutant_cycle_rx),
  .cycle      (mutant_cycle)
);

tsu_corr #(
  .SIDE_BITS (STAMP_BITS + 7)
) u_corr_rx_mutant (
  .clk              (clk_cap),
  .rst_n            (rst_n),
  .request_valid    (rx_valid),
  .request_position (rx_pos),
  .request_side     ({rx_txtime, rx_stream}),
  .time_now         (mutant_time_rx),
  .cycle_now        (mutant_cycle_rx),
  .step             (step),
  .history_read     (mutant_rx_read),
  .history_epoch    (mutant_rx_read_epoch),
  .history_entry    (rx_read_entry),
  .result_valid     (mutant_result_valid),
  .result_time      (mutant_result_time),
  .result_side      (mutant_result_side)
);

// CHECK WINDOW
// Checks begin after the first clock edge with the reset asserted, because both copies start from
// arbitrary, independent states.
logic reset_seen = 1'b0;
logic reset_last;                                 // reset asserted at the last edge
logic [3:0] quiet_edges;                          // edges since the last reset edge, up to 15

always_ff @(posedge clk_cap) begin
  reset_seen <= reset_seen | ~rst_n;
  reset_last <= ~rst_n;
  if (!rst_n) begin
    quiet_edges <= '0;
  end else if (quiet_edges != 4'd15) begin
    quiet_edges <= quiet_edges + 4'd1;
  end
end

// OUTPUT CHECKS
// The read epoch is compared only with a read, since u_hist_rx uses it for nothing else.
always_comb begin
  if (reset_seen) begin
    twin_read: assert (mutant_rx_read == rx_read && (!rx_read || mutant_rx_read_epoch == rx_read_epoch));
    twin_valid: assert (mutant_result_valid == rx_result_valid);
    twin_result: assert (!rx_result_valid
                         || (mutant_result_time == rx_result_time && mutant_result_side == rx_result_side));
  end
end

// TIME COPIES
// They stay equal, except for the receive count in the cycle after a reset edge.
always_comb begin
  if (reset_seen) begin
    invariant_time: assert (u_time_mutant.time_now == u_time.time_now
                            && mutant_time_tx == time_tx && mutant_time_rx == time_rx
                            && mutant_time_servo == time_servo && mutant_cycle_tx == cycle_tx
                            && mutant_cycle == cycle);
    invariant_cycle_rx: assert (reset_last || mutant_cycle_rx == cycle_rx);
  end
end

// FULL STATE AFTER THE DRAIN
logic time_state_equal;
logic pipe_state_equal;
logic side_state_equal;

assign time_state_equal = u_time_mutant.time_now == u_time.time_now
                        && u_time_mutant.replica_tx == u_time.replica_tx
                        && u_time_mutant.replica_rx == u_time.replica_rx
                        && u_time_mutant.replica_servo == u_time.replica_servo
                        && u_time_mutant.cycle == u_time.cycle
                        && u_time_mutant.count_tx == u_time.count_tx
                        && u_time_mutant.count_rx == u_time.count_rx;

assign pipe_state_equal = u_corr_rx_mutant.valid_1 == u_corr_rx.valid_1
                        && u_corr_rx_mutant.valid_2 == u_corr_rx.valid_2
                        && u_corr_rx_mutant.valid_3 == u_corr_rx.valid_3
                        && u_corr_rx_mutant.valid_4 == u_corr_rx.valid_4
                        && u_corr_rx_mutant.valid_5 == u_corr_rx.valid_5
                        && u_corr_rx_mutant.valid_6 == u_corr_rx.valid_6
                        && u_corr_rx_mutant.valid_7 == u_corr_rx.valid_7
                        && u_corr_rx_mutant.position_1 == u_corr_rx.position_1
                        && u_corr_rx_mutant.time_1 == u_corr_rx.time_1
                        && u_corr_rx_mutant.elapsed_1 == u_corr_rx.elapsed_1
                        && u_corr_rx_mutant.epoch_1 == u_corr_rx.epoch_1
                        && u_corr_rx_mutant.step_1 == u_corr_rx.step_1
                        && u_corr_rx_mutant.scaled_step_2 == u_corr_rx.scaled_step_2
                        && u_corr_rx_mutant.time_2 == u_corr_rx.time_2
                        && u_corr_rx_mutant.time_high_raised_2 == u_corr_rx.time_high_raised_2
                        && u_corr_rx_mutant.elapsed_2 == u_corr_rx.elapsed_2
                        && u_corr_rx_mutant.raw_3 == u_corr_rx.raw_3
                        && u_corr_rx_mutant.elapsed_3 == u_corr_rx.elapsed_3
                        && u_corr_rx_mutant.drift_3 == u_corr_rx.drift_3
                        && u_corr_rx_mutant.offset_3 == u_corr_rx.offset_3
                        && u_corr_rx_mutant.raw_4 == u_corr_rx.raw_4
                        && u_corr_rx_mutant.offset_4 == u_corr_rx.offset_4
                        && u_corr_rx_mutant.product_low_4 == u_corr_rx.product_low_4
                        && u_corr_rx_mutant.product_middle_4 == u_corr_rx.product_middle_4
                        && u_corr_rx_mutant.product_high_4 == u_corr_rx.product_high_4
                        && u_corr_rx_mutant.raw_5 == u_corr_rx.raw_5
                        && u_corr_rx_mutant.offset_5 == u_corr_rx.offset_5
                        && u_corr_rx_mutant.dterm_5 == u_corr_rx.dterm_5
                        && u_corr_rx_mutant.raw_6 == u_corr_rx.raw_6
                        && u_corr_rx_mutant.correction_6 == u_corr_rx.correction_6
                        && u_corr_rx_mutant.stamp_7 == u_corr_rx.stamp_7;

always_comb begin
  side_state_equal = 1'b1;
  for (int i = 1; i <= 7; i++) begin
    side_state_equal &= u_corr_rx_mutant.g_side.side_stage[i] == u_corr_rx.g_side.side_stage[i];
  end
end

always_comb begin
  if (reset_seen && quiet_edges >= 4'd8) begin
    twin_state: assert (time_state_equal && pipe_state_equal && side_state_equal);
  end
end
