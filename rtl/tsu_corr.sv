// Correction pipe that turns a timestamp request into a corrected 64-bit time.
module tsu_corr
  import tsu_pkg::*;
#(
  parameter int SIDE_BITS = 0,
  localparam int SIDE_WIDTH = (SIDE_BITS > 0) ? SIDE_BITS : 1
)(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   request_valid,
  input  logic [5:0]             request_position,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SIDE_WIDTH-1:0]  request_side,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [TIME_BITS-1:0]   time_now,
  input  logic [19:0]            cycle_now,
  input  logic [STEP_BITS-1:0]   step,

  output logic                   history_read,
  output logic [EPOCH_BITS-1:0]  history_epoch,
  input  logic [ENTRY_LINE_BITS-1:0] history_entry,

  output logic                   result_valid,
  output logic [STAMP_BITS-1:0]  result_time,
  output logic [SIDE_WIDTH-1:0]  result_side
);

  localparam int PRODUCT_BITS = DRIFT_BITS + 7;
  localparam int DRIFT_SUM_BITS = PRODUCT_BITS + 12;
  localparam int CORRECTION_BITS = ((OFFSET_BITS > DTERM_BITS) ? OFFSET_BITS : DTERM_BITS) + 1;
  localparam logic [DRIFT_SUM_BITS-1:0] DTERM_HALF = DRIFT_SUM_BITS'(1) << (DRIFT_BITS - 8);

  logic                            valid_1;
  logic [5:0]                      position_1;
  logic [TIME_BITS-1:0]            time_1;
  logic [ELAPSED_BITS-1:0]         elapsed_1;
  logic [EPOCH_BITS-1:0]           epoch_1;
  logic [STEP_BITS-1:0]            step_1;

  logic                            valid_2;
  logic [STEP_BITS+5:0]            scaled_step_2;
  logic [TIME_BITS-1:0]            time_2;
  logic [TIME_BITS-STEP_BITS-1:0]  time_high_raised_2;
  logic [ELAPSED_BITS+5:0]         elapsed_2;

  logic [STEP_BITS+6:0]            raw_low;
  logic [TIME_BITS-STEP_BITS-1:0]  raw_high;

  logic                            valid_3;
  logic [STAMP_BITS-1:0]           raw_3;
  logic [ELAPSED_BITS+5:0]         elapsed_3;
  logic signed [DRIFT_BITS-1:0]    drift_3;
  logic signed [OFFSET_BITS-1:0]   offset_3;

  logic                            valid_4;
  logic [STAMP_BITS-1:0]           raw_4;
  logic signed [OFFSET_BITS-1:0]   offset_4;
  logic signed [PRODUCT_BITS-1:0]  product_low_4;
  logic signed [PRODUCT_BITS-1:0]  product_middle_4;
  logic signed [PRODUCT_BITS-1:0]  product_high_4;

  logic signed [DRIFT_SUM_BITS-1:0] drift_sum;
  logic                            valid_5;
  logic [STAMP_BITS-1:0]           raw_5;
  logic signed [OFFSET_BITS-1:0]   offset_5;
  logic signed [DTERM_BITS-1:0]    dterm_5;

  logic                            valid_6;
  logic [STAMP_BITS-1:0]           raw_6;
  logic signed [CORRECTION_BITS-1:0] correction_6;

  logic                            valid_7;
  logic [STAMP_BITS-1:0]           stamp_7;

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
    end else begin
      valid_1 <= request_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
    end
  end

  // EDGE 1: REQUEST WITH LOCAL TIME
  always_ff @(posedge clk) begin
    position_1 <= request_position;
    time_1 <= time_now;
    {epoch_1, elapsed_1} <= cycle_now;
    step_1 <= step;
  end

  assign history_read = valid_1;
  assign history_epoch = epoch_1;

  // EDGE 2: POSITION TIMES STEP
  // T + 1 is registered beside T, because synthesis otherwise folds the select below into an
  // incrementer behind the carry.
  always_ff @(posedge clk) begin
    scaled_step_2 <= position_1 * step_1;
    time_2 <= time_1;
    time_high_raised_2 <= time_1[TIME_BITS-1:STEP_BITS] + 1'b1;
    elapsed_2 <= {elapsed_1, position_1};
  end

  // EDGE 3: RAW TIME AND HISTORY WORD
  // The shifted product is 40 bits wide, so only the low half of T takes a full add and the
  // high half selects between T and T + 1 on its carry.
  assign raw_low = {1'b0, time_2[STEP_BITS-1:0], 6'b000000} + {1'b0, scaled_step_2};
  assign raw_high = raw_low[STEP_BITS+6] ? time_high_raised_2 : time_2[TIME_BITS-1:STEP_BITS];

  always_ff @(posedge clk) begin
    raw_3 <= {raw_high, raw_low[STEP_BITS+5:22]};
    elapsed_3 <= elapsed_2;
    drift_3 <= history_entry[OFFSET_BITS +: DRIFT_BITS];
    offset_3 <= history_entry[OFFSET_BITS-1:0];
  end

  // EDGE 4: PARTIAL PRODUCTS
  // D times each six bits of el18
  always_ff @(posedge clk) begin
    raw_4 <= raw_3;
    offset_4 <= offset_3;
    product_low_4 <= drift_3 * $signed({1'b0, elapsed_3[5:0]});
    product_middle_4 <= drift_3 * $signed({1'b0, elapsed_3[11:6]});
    product_high_4 <= drift_3 * $signed({1'b0, elapsed_3[17:12]});
  end

  // EDGE 5: DRIFT TERM
  assign drift_sum = DRIFT_SUM_BITS'(product_low_4)
                   + (DRIFT_SUM_BITS'(product_middle_4) <<< 6)
                   + (DRIFT_SUM_BITS'(product_high_4) <<< 12)
                   + $signed(DTERM_HALF);

  always_ff @(posedge clk) begin
    raw_5 <= raw_4;
    offset_5 <= offset_4;
    dterm_5 <= DTERM_BITS'(drift_sum >>> (DRIFT_BITS - 7));
  end

  // EDGE 6: OFFSET PLUS DRIFT TERM
  always_ff @(posedge clk) begin
    raw_6 <= raw_5;
    correction_6 <= CORRECTION_BITS'(offset_5) + CORRECTION_BITS'(dterm_5);
  end

  // EDGE 7: CORRECTED TIME
  always_ff @(posedge clk) begin
    stamp_7 <= raw_6 + STAMP_BITS'(correction_6);
  end

  assign result_valid = valid_7;
  assign result_time = stamp_7;

  // CARRIED FIELDS
  if (SIDE_BITS > 0) begin : g_side
    logic [SIDE_BITS-1:0] side_stage [1:7];

    always_ff @(posedge clk) begin
      side_stage[1] <= request_side;
      for (int i = 2; i <= 7; i++) begin
        side_stage[i] <= side_stage[i-1];
      end
    end

    assign result_side = side_stage[7];
  end else begin : g_no_side
    assign result_side = '0;
  end

endmodule
