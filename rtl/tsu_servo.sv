// Servo that steers the local time to the reference samples and writes the history entries.
module tsu_servo
  import tsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,

  input  logic                    ref_valid,
  input  logic [TIME_BITS-1:0]    ref_time,
  input  logic [TIME_BITS-1:0]    time_now,
  input  logic [19:0]             cycle_now,

  input  logic                    servo_enable,
  input  logic                    servo_enable_next,
  input  logic [STEP_BITS-1:0]    nominal,
  input  logic [4:0]              gain_p,
  input  logic [4:0]              gain_i,
  input  logic [31:0]             compensation,
  input  logic [31:0]             lock_threshold,
  input  logic [7:0]              lock_count,
  input  logic [31:0]             jump_limit,
  input  logic [31:0]             hold_timeout,

  output logic [STEP_BITS-1:0]    step,
  output logic [TIME_BITS-1:0]    jump,

  output logic                    history_write,
  output logic [EPOCH_BITS-1:0]   history_epoch,
  output logic [ENTRY_BITS-1:0]   history_entry,

  output logic                    locked,
  output logic                    holdover,
  output logic                    acquired,
  output logic signed [ERR_BITS-1:0] error,
  output logic signed [I_BITS-1:0] integral,
  output logic [31:0]             samples,

  output logic                    event_stepped,
  output logic                    event_p_saturated,
  output logic                    event_i_saturated,
  output logic                    event_step_saturated,
  output logic                    event_entry_saturated,
  output logic                    event_error_saturated
);

  // The largest P whose drift the entry holds, so D never saturates
  localparam int DRIFT_LSB_LOG = (DRIFT_BITS < 29) ? 29 - DRIFT_BITS : 0;
  localparam logic signed [P_BITS-1:0] P_LIMIT = P_BITS'((1 << (P_BITS - 1)) - (1 << DRIFT_LSB_LOG));
  localparam int SHIFT_BITS = 34;
  localparam int BASE_BITS = R_BITS + 1;
  localparam int PRODUCT_BITS = P_BITS + ELAPSED_BITS;
  localparam int LINE_BITS = (R_BITS + 3 > OFFSET_BITS + 17) ? R_BITS + 3 : OFFSET_BITS + 17;
  localparam int DRIFT_SHIFT = 29 - DRIFT_BITS;

  // SAMPLE CAPTURE
  logic                          ref_seen;
  logic                          enabled_at_sample;
  logic                          acquired_at_sample;
  logic                          locked_at_sample;
  logic                          capture_clock;
  logic [TIME_BITS-1:0]          sample_time;
  logic [TIME_BITS-1:0]          local_time;
  logic signed [R_BITS-1:0]      residual_at_sample;

  // PHASE ERROR
  logic                          accept_1;
  logic                          live_1;
  logic [TIME_BITS-1:0]          compensation_wide;
  logic [TIME_BITS-1:0]          error_save_sum;
  logic [TIME_BITS-1:0]          error_save_carry;
  logic                          error_clock;
  logic [TIME_BITS-1:0]          error_full;

  // P AND I
  logic                          accept_2;
  logic                          live_2;
  logic                          acquired_2;
  logic                          locked_2;
  logic signed [ERR_BITS-1:0]    error_low;
  logic                          error_saturated;
  logic signed [ERR_BITS-1:0]    error_value;
  logic signed [51:0]            jump_bound;
  logic signed [51:0]            lock_bound;
  logic signed [51:0]            error_wide;
  logic                          error_large;
  logic                          error_small;
  logic                          jump_decided;
  logic signed [ERR_BITS-1:0]    p_shifted;
  logic                          p_clamped;
  logic signed [P_BITS-1:0]      p_value;
  logic signed [ERR_BITS-1:0]    i_shifted;
  logic signed [SHIFT_BITS-1:0]  i_step;
  logic                          i_round;
  logic                          shift_clock;
  logic signed [P_BITS-1:0]      p_new_3;
  logic                          p_saturated_3;
  logic [4:0]                    gain_p_3;
  logic signed [SHIFT_BITS-1:0]  i_step_3;
  logic                          i_round_3;
  logic                          jump_3;
  logic                          small_3;
  logic [ELAPSED_BITS-1:0]       elapsed_effect_3;
  logic                          live_3;

  // RESIDUAL BASE AND PRODUCT
  logic signed [I_BITS+3:0]      i_sum;
  logic                          i_clamped;
  logic signed [I_BITS-1:0]      i_value;
  logic signed [I_BITS-1:0]      i_new_4;
  logic                          i_saturated_4;
  logic signed [BASE_BITS-1:0]   base_4;
  logic signed [PRODUCT_BITS-1:0] product_4;
  logic                          live_4;
  logic                          jump_pending;

  // SERVO STATE
  logic                          load;
  logic signed [P_BITS-1:0]      proportional;
  logic                          p_active;
  logic                          p_last;
  logic [4:0]                    interval_gain;
  logic [31:0]                   interval_count;
  logic [31:0]                   interval_count_raised;
  logic [31:0]                   interval_count_next;
  logic                          p_ending;
  logic [31:0]                   hold_count;
  logic [31:0]                   hold_count_next;
  logic                          hold_due;
  logic                          hold_entering;
  logic [7:0]                    lock_counter;
  logic [7:0]                    lock_counter_raised;
  logic                          p_saturated_state;
  logic                          i_saturated_state;
  logic                          integral_clock;
  logic signed [R_BITS-1:0]      residual;

  logic signed [P_BITS-1:0]      p_kept;
  logic signed [P_BITS-1:0]      p_next;
  logic signed [I_BITS-1:0]      i_kept;
  logic signed [I_BITS-1:0]      i_next;
  logic                          acquired_next;
  logic                          locked_next;
  logic                          holdover_next;
  logic [7:0]                    lock_counter_next;
  logic                          p_active_next;
  logic                          p_saturated_next;
  logic                          i_saturated_next;
  logic                          stepped_next;

  // STEP
  logic [STEP_BITS:0]            step_loaded;
  logic [STEP_BITS:0]            step_held;
  logic [STEP_BITS:0]            step_cleared;
  logic [STEP_BITS-1:0]          step_servo;
  logic                          step_servo_clamped;
  logic [STEP_BITS-1:0]          step_nominal;
  logic                          step_nominal_clamped;
  logic [STEP_BITS-1:0]          step_next;
  logic                          step_clamped_next;
  logic                          step_clamped;

  // ENTRY
  logic signed [R_BITS-1:0]      residual_held;
  logic signed [R_BITS-1:0]      residual_loaded;
  logic signed [LINE_BITS-1:0]   line_held;
  logic signed [LINE_BITS-1:0]   line_loaded;
  logic [OFFSET_BITS:0]          offset_held;
  logic [OFFSET_BITS:0]          offset_loaded;
  logic                          offset_clamped;
  logic signed [OFFSET_BITS-1:0] offset_next;
  logic signed [DRIFT_BITS-1:0]  drift_value;
  logic signed [DRIFT_BITS-1:0]  drift_next;
  logic                          drift_clamped;
  logic                          entry_saturated_next;
  logic                          elapsed_wrap;
  logic                          write_next;
  logic                          entry_clock;

  // REPORTED ERROR
  logic                          report_clock;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_seen <= 1'b0;
    end else begin
      ref_seen <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    enabled_at_sample <= servo_enable;
    acquired_at_sample <= acquired;
    locked_at_sample <= locked;
  end

  tsu_clkgate u_capture_gate (
    .clk     (clk),
    .en      (ref_valid),
    .test_en (test_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    sample_time <= ref_time;
    local_time <= time_now;
    residual_at_sample <= residual;
  end

  // PHASE ERROR
  // err_full = S + COMP * 2^16 - L as one carry-save layer and an 80-bit add
  assign accept_1 = ref_seen & enabled_at_sample;
  assign live_1 = accept_1 & servo_enable;
  assign compensation_wide = {{(TIME_BITS-48){compensation[31]}}, compensation, 16'h0000};
  assign error_save_sum = sample_time ^ compensation_wide ^ ~local_time;
  assign error_save_carry = {(sample_time[TIME_BITS-2:0] & compensation_wide[TIME_BITS-2:0])
                           | (sample_time[TIME_BITS-2:0] & ~local_time[TIME_BITS-2:0])
                           | (compensation_wide[TIME_BITS-2:0] & ~local_time[TIME_BITS-2:0]), 1'b1};

  tsu_clkgate u_error_gate (
    .clk     (clk),
    .en      (accept_1),
    .test_en (test_en),
    .gclk    (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_full <= error_save_sum + error_save_carry;
  end

  always_ff @(posedge clk) begin
    acquired_2 <= acquired_at_sample;
    locked_2 <= locked_at_sample;
  end

  // SATURATED ERROR AND LIMITS
  // The limit compares use the low bits, since a saturated error is beyond every limit anyway
  assign error_low = error_full[ERR_BITS-1:0];
  assign error_saturated = (error_full[TIME_BITS-1:ERR_BITS-1] != '0)
                         & (error_full[TIME_BITS-1:ERR_BITS-1] != '1);
  always_comb begin
    error_value = error_low;
    if (error_saturated) begin
      error_value = error_full[TIME_BITS-1] ? {1'b1, {(ERR_BITS-1){1'b0}}} : {1'b0, {(ERR_BITS-1){1'b1}}};
    end
  end

  assign jump_bound = $signed({4'b0000, jump_limit, 16'h0000});
  assign lock_bound = $signed({4'b0000, lock_threshold, 16'h0000});
  assign error_wide = 52'(error_low);
  assign error_large = error_saturated | (error_wide > jump_bound) | ((jump_bound + error_wide) < 52'sd0);
  assign error_small = ~error_saturated & (error_wide <= lock_bound) & ((lock_bound + error_wide) >= 52'sd0);
  assign jump_decided = ~acquired_2 | (~locked_2 & error_large);

  // Proportional term, clamped symmetrically
  assign p_shifted = error_value >>> gain_p;
  always_comb begin
    p_value = p_shifted[P_BITS-1:0];
    p_clamped = 1'b0;
    if (p_shifted > ERR_BITS'(P_LIMIT)) begin
      p_value = P_LIMIT;
      p_clamped = 1'b1;
    end else if (p_shifted < -ERR_BITS'(P_LIMIT)) begin
      p_value = -P_LIMIT;
      p_clamped = 1'b1;
    end
  end

  // Integral step, clamped where the sum saturates anyway
  // Rounding adds the bit below the shift, which enters the next stage's add as a carry
  assign i_shifted = error_value >>> gain_i;
  assign i_round = (gain_i != 5'd0) & error_value[6'(gain_i) - 6'd1];
  always_comb begin
    i_step = i_shifted[SHIFT_BITS-1:0];
    if (i_shifted[ERR_BITS-1:SHIFT_BITS-1] != '0 && i_shifted[ERR_BITS-1:SHIFT_BITS-1] != '1) begin
      i_step = i_shifted[ERR_BITS-1] ? {1'b1, {(SHIFT_BITS-1){1'b0}}} : {1'b0, {(SHIFT_BITS-1){1'b1}}};
    end
  end

  tsu_clkgate u_shift_gate (
    .clk     (clk),
    .en      (accept_2),
    .test_en (test_en),
    .gclk    (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    p_new_3 <= jump_decided ? '0 : p_value;
    p_saturated_3 <= ~jump_decided & p_clamped;
    gain_p_3 <= gain_p;
    i_step_3 <= i_step;
    i_round_3 <= i_round;
    jump_3 <= jump_decided;
    small_3 <= error_small;
    elapsed_effect_3 <= cycle_now[ELAPSED_BITS-1:0] + 12'd3;
  end

  // I, RESIDUAL BASE AND P TIMES EL
  assign i_sum = (I_BITS+4)'(integral) + (I_BITS+4)'(i_step_3) + (I_BITS+4)'(i_round_3);
  assign i_clamped = (i_sum[I_BITS+3:I_BITS-1] != '0) & (i_sum[I_BITS+3:I_BITS-1] != '1);
  always_comb begin
    i_value = i_sum[I_BITS-1:0];
    if (i_clamped) begin
      i_value = i_sum[I_BITS+3] ? {1'b1, {(I_BITS-1){1'b0}}} : {1'b0, {(I_BITS-1){1'b1}}};
    end
  end

  // Q is never summed, because R(c) = err - Q = (err - R(p)) + (R(c-1) - P(c-1))
  always_ff @(posedge clk) begin
    i_new_4 <= jump_3 ? '0 : i_value;
    i_saturated_4 <= ~jump_3 & i_clamped;
    base_4 <= (jump_3 ? BASE_BITS'(0) : BASE_BITS'(error)) - BASE_BITS'(residual_at_sample);
    product_4 <= p_new_3 * $signed({1'b0, elapsed_effect_3});
  end

  // SAMPLE PIPE VALIDS
  // Clearing SERVO_EN cancels a sample still in the pipe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_2 <= 1'b0;
      live_2 <= 1'b0;
      live_3 <= 1'b0;
      live_4 <= 1'b0;
      jump_pending <= 1'b0;
    end else begin
      accept_2 <= accept_1;
      live_2 <= live_1 & servo_enable_next;
      live_3 <= live_2 & servo_enable_next;
      live_4 <= live_3 & servo_enable_next;
      jump_pending <= live_3 & servo_enable_next & jump_3;
    end
  end

  // Jump addend for the cycle before the sample takes effect
  assign jump = jump_pending ? error_full : '0;

  // INTERVAL OF P
  // A disable in the same cycle overrides the load further down
  assign load = live_4;
  assign interval_count_raised = interval_count + 32'd1;
  assign interval_count_next = load ? 32'd1 : interval_count_raised;
  assign p_ending = p_active & p_last;

  // HOLDOVER TIMER
  // The timer runs two cycles ahead of the count since the sample and its compare is registered,
  // because holdover must remove P from the step loaded in the cycle before it starts. A sample
  // seen in that cycle still cancels it.
  assign hold_count_next = accept_1 ? 32'd4 : hold_count + {31'd0, hold_count != '1};
  assign hold_entering = hold_due & ~accept_1 & acquired & ~holdover;

  // NEXT STATE
  assign lock_counter_raised = lock_counter + {7'd0, lock_counter != 8'hFF};

  always_comb begin
    p_kept = proportional;
    i_kept = integral;
    acquired_next = acquired;
    locked_next = locked;
    holdover_next = holdover;
    lock_counter_next = lock_counter;
    p_active_next = p_active;
    p_saturated_next = p_saturated_state;
    i_saturated_next = i_saturated_state;
    stepped_next = 1'b0;

    if (load) begin
      p_kept = p_new_3;
      i_kept = i_new_4;
      holdover_next = 1'b0;
      p_active_next = ~jump_3;
      p_saturated_next = p_saturated_3;
      i_saturated_next = i_saturated_4;
      if (jump_3) begin
        acquired_next = 1'b1;
        locked_next = 1'b0;
        lock_counter_next = '0;
        stepped_next = 1'b1;
      end else if (small_3) begin
        lock_counter_next = lock_counter_raised;
        locked_next = locked | (lock_counter_raised >= lock_count);
      end else begin
        lock_counter_next = '0;
        locked_next = 1'b0;
      end
    end else if (hold_entering) begin
      p_kept = '0;
      holdover_next = 1'b1;
      locked_next = 1'b0;
      lock_counter_next = '0;
      p_active_next = 1'b0;
    end else if (p_ending) begin
      p_kept = '0;
      p_active_next = 1'b0;
    end
  end

  assign p_next = servo_enable_next ? p_kept : '0;
  assign i_next = servo_enable_next ? i_kept : '0;

  // STEP
  // Each outcome of the cycle has its own sum and clamp, and load selects among them last, because load
  // arrives late and fans out to every bit.
  function automatic logic [STEP_BITS:0] clamp_step(input logic signed [STEP_BITS+1:0] sum);
    logic [STEP_BITS-1:0] value;
    logic                 clamped;
    value = sum[STEP_BITS-1:0];
    clamped = 1'b0;
    if (sum[STEP_BITS+1]) begin
      value = STEP_BITS'(1);
      clamped = 1'b1;
    end else if (sum[STEP_BITS]) begin
      value = '1;
      clamped = 1'b1;
    end else if (sum[STEP_BITS-1:0] == '0) begin
      value = STEP_BITS'(1);
      clamped = 1'b1;
    end
    return {clamped, value};
  endfunction

  assign step_loaded = clamp_step($signed({2'b00, nominal}) + (STEP_BITS+2)'(p_new_3) + (STEP_BITS+2)'(i_new_4));
  assign step_held = clamp_step($signed({2'b00, nominal}) + (STEP_BITS+2)'(proportional)
                                + (STEP_BITS+2)'(integral));
  assign step_cleared = clamp_step($signed({2'b00, nominal}) + (STEP_BITS+2)'(integral));

  always_comb begin
    {step_servo_clamped, step_servo} = step_held;
    if (load) begin
      {step_servo_clamped, step_servo} = step_loaded;
    end else if (hold_entering | p_ending) begin
      {step_servo_clamped, step_servo} = step_cleared;
    end
  end

  assign step_nominal_clamped = (nominal == '0);
  assign step_nominal = step_nominal_clamped ? STEP_BITS'(1) : nominal;
  assign step_next = servo_enable_next ? step_servo : step_nominal;
  assign step_clamped_next = servo_enable_next ? step_servo_clamped : step_nominal_clamped;

  // RESIDUAL
  assign residual_held = residual - R_BITS'(proportional);
  assign residual_loaded = residual - R_BITS'(proportional) + R_BITS'(base_4);

  // ENTRY LINE
  // X = R + P * el for the next cycle, plus half an LSB of the offset, with and without a sample loaded
  function automatic logic [OFFSET_BITS:0] round_offset(input logic signed [LINE_BITS-1:0] line);
    logic signed [LINE_BITS-17:0] rounded;
    logic [OFFSET_BITS-1:0]       value;
    logic                         clamped;
    rounded = (LINE_BITS-16)'(line >>> 16);
    clamped = (rounded[LINE_BITS-17:OFFSET_BITS-1] != '0) & (rounded[LINE_BITS-17:OFFSET_BITS-1] != '1);
    value = rounded[OFFSET_BITS-1:0];
    if (clamped) begin
      value = rounded[LINE_BITS-17] ? {1'b1, {(OFFSET_BITS-1){1'b0}}} : {1'b0, {(OFFSET_BITS-1){1'b1}}};
    end
    return {clamped, value};
  endfunction

  assign line_held = LINE_BITS'(residual) - LINE_BITS'(proportional) + LINE_BITS'(1 << 15);
  assign line_loaded = LINE_BITS'(residual) - LINE_BITS'(proportional) + LINE_BITS'(base_4)
                     + LINE_BITS'(product_4) + LINE_BITS'(1 << 15);
  assign offset_held = round_offset(line_held);
  assign offset_loaded = round_offset(line_loaded);

  always_comb begin
    {offset_clamped, offset_next} = load ? offset_loaded : offset_held;
    if (!servo_enable_next) begin
      offset_next = '0;
    end
  end

  // ENTRY DRIFT
  if (DRIFT_SHIFT > 0) begin : g_drift_round
    logic signed [P_BITS:0] drift_negated;
    logic signed [P_BITS:0] drift_rounded;

    assign drift_negated = (P_BITS+1)'(1 << (DRIFT_SHIFT - 1)) - (P_BITS+1)'(p_kept);
    assign drift_rounded = drift_negated >>> DRIFT_SHIFT;
    assign drift_clamped = drift_rounded[DRIFT_BITS] != drift_rounded[DRIFT_BITS-1];
    assign drift_value = drift_clamped ? {1'b0, {(DRIFT_BITS-1){1'b1}}} : drift_rounded[DRIFT_BITS-1:0];
  end else begin : g_drift_exact
    assign drift_clamped = 1'b0;
    assign drift_value = DRIFT_BITS'(-(P_BITS+1)'(p_kept)) <<< (-DRIFT_SHIFT);
  end

  assign drift_next = servo_enable_next ? drift_value : '0;

  // ENTRY WRITES
  assign elapsed_wrap = (cycle_now[ELAPSED_BITS-1:0] == '1);
  assign write_next = elapsed_wrap
                    | (servo_enable & ~servo_enable_next)
                    | (servo_enable_next & (load | hold_entering | p_ending));
  assign entry_saturated_next = servo_enable_next & (offset_clamped | drift_clamped);

  tsu_clkgate u_entry_gate (
    .clk     (clk),
    .en      (write_next | ~rst_n),
    .test_en (test_en),
    .gclk    (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (!rst_n) begin
      history_entry <= '0;
    end else begin
      history_entry <= {locked_next & servo_enable_next,
                        holdover_next & servo_enable_next,
                        acquired_next & servo_enable_next,
                        stepped_next & servo_enable_next,
                        p_saturated_next & servo_enable_next,
                        i_saturated_next & servo_enable_next,
                        step_clamped_next,
                        entry_saturated_next,
                        drift_next,
                        offset_next};
    end
  end

  // The entry of the first cycle after reset, epoch 0, is written straight out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write <= 1'b1;
      history_epoch <= '0;
    end else begin
      history_write <= write_next;
      history_epoch <= cycle_now[ELAPSED_BITS +: EPOCH_BITS] + {7'd0, elapsed_wrap};
    end
  end

  // SERVO STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proportional <= '0;
      residual <= '0;
      step <= NOM_RESET;
      step_clamped <= 1'b0;
      acquired <= 1'b0;
      locked <= 1'b0;
      holdover <= 1'b0;
      lock_counter <= '0;
      p_active <= 1'b0;
      p_last <= 1'b0;
      interval_gain <= '0;
      interval_count <= '0;
      p_saturated_state <= 1'b0;
      i_saturated_state <= 1'b0;
      hold_count <= '0;
      hold_due <= 1'b0;
    end else begin
      proportional <= p_next;
      step <= step_next;
      step_clamped <= step_clamped_next;
      interval_count <= interval_count_next;
      hold_count <= hold_count_next;
      hold_due <= accept_1 ? (hold_timeout <= 32'd3) : (hold_count >= hold_timeout);
      if (load) begin
        interval_gain <= gain_p_3;
        p_last <= (gain_p_3 == 5'd0);
      end else begin
        p_last <= interval_count_raised[interval_gain];
      end
      if (servo_enable_next) begin
        residual <= load ? residual_loaded : residual_held;
        acquired <= acquired_next;
        locked <= locked_next;
        holdover <= holdover_next;
        lock_counter <= lock_counter_next;
        p_active <= p_active_next;
        p_saturated_state <= p_saturated_next;
        i_saturated_state <= i_saturated_next;
      end else begin
        residual <= '0;
        acquired <= 1'b0;
        locked <= 1'b0;
        holdover <= 1'b0;
        lock_counter <= '0;
        p_active <= 1'b0;
        p_saturated_state <= 1'b0;
        i_saturated_state <= 1'b0;
      end
    end
  end

  tsu_clkgate u_integral_gate (
    .clk     (clk),
    .en      (load | ~servo_enable_next | ~rst_n),
    .test_en (test_en),
    .gclk    (integral_clock)
  );

  always_ff @(posedge integral_clock) begin
    if (!rst_n) begin
      integral <= '0;
    end else begin
      integral <= i_next;
    end
  end

  // REPORTED ERROR AND SAMPLE COUNT
  tsu_clkgate u_report_gate (
    .clk     (clk),
    .en      (accept_2 | ~rst_n),
    .test_en (test_en),
    .gclk    (report_clock)
  );

  always_ff @(posedge report_clock) begin
    if (!rst_n) begin
      error <= '0;
      samples <= '0;
    end else begin
      error <= error_value;
      samples <= samples + 32'd1;
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stepped <= 1'b0;
      event_p_saturated <= 1'b0;
      event_i_saturated <= 1'b0;
      event_error_saturated <= 1'b0;
    end else begin
      event_stepped <= load & servo_enable_next & jump_3;
      event_p_saturated <= load & servo_enable_next & p_saturated_3;
      event_i_saturated <= load & servo_enable_next & i_saturated_4;
      event_error_saturated <= accept_2 & error_saturated;
    end
  end

  assign event_step_saturated = step_clamped;
  assign event_entry_saturated = history_write & history_entry[OFFSET_BITS + DRIFT_BITS];

  // STEP LATENCY
  // Counted from the capture-side hold register, the boundary register takes a sample at edge 3. With the
  // servo enabled and out of reset throughout, the sample's step is in the step register from edge 7, one
  // edge inside the bound of 8.
  step_latency: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(live_1 & servo_enable_next & rst_n, 4) & $past(servo_enable_next & rst_n, 3)
        & $past(servo_enable_next & rst_n, 2) & $past(servo_enable_next, 1))
      || step == $past(step_loaded[STEP_BITS-1:0]))
    else $error("step register does not hold the step of the sample taken four edges earlier");

endmodule
