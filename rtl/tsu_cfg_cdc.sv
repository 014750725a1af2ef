// Register crossing between clk_ahb and clk_cap with a four-phase request and acknowledge.
module tsu_cfg_cdc (
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        rst_cap_ahb_n,  // capture reset seen in clk_ahb
  input  logic        clk_cap,
  input  logic        rst_cap_n,
  input  logic        scan_en,

  // FABRIC SIDE
  input  logic        request_start,
  input  logic        request_pending,
  input  logic [13:2] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        response_done,
  output logic        response_error,
  output logic        response_write,
  output logic [31:0] response_rdata,

  // CAPTURE SIDE
  output logic        access_start,
  output logic [13:2] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        request_raise;
  logic [1:0]  settle_count;  // edges until the synchronized reset shows the data edge's pin
  logic        data_first;
  logic        ack_sync;
  logic        wdata_clock;
  logic [13:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        request_sync;
  logic        active;
  logic        ack;
  logic        rdata_clock;
  logic        held_error;
  logic [31:0] held_rdata;

  // FABRIC SIDE
  tsu_sync2 u_sync_ack (
    .clk (clk_ahb),
    .d   (ack),
    .q   (ack_sync)
  );

  // Write data is taken in the first data-phase cycle, the only one in which a master that is being reset
  // still drives it. Its request then waits until the synchronized fabric reset shows the pin as it stood
  // at that edge, two more edges with metastability, so that data taken after the pin fell is dropped.
  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      settle_count <= 2'd0;
    end else if (request_start) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign data_first = settle_count == 2'd3;

  // A new request waits for the acknowledge of the previous one, even an abandoned one, to fall
  assign request_raise = request_pending & ~request & ~ack_sync & rst_cap_ahb_n &
                         (~held_write | settle_count == 2'd0);
  assign response_done = request_pending & (~rst_cap_ahb_n | (request & ack_sync));
  assign response_error = ~rst_cap_ahb_n | held_error;

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      request <= 1'b0;
    end else begin
      request <= request_raise | (request & ~response_done);
    end
  end

  // Holding registers have no reset, so a reset of either side never changes what the other side samples
  always_ff @(posedge clk_ahb) begin
    if (request_start) begin
      held_address <= request_address;
      held_write <= request_write;
    end
  end

  tsu_clkgate u_gate_wdata (
    .clk     (clk_ahb),
    .en      (data_first & held_write),
    .test_en (scan_en),
    .gclk    (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    held_wdata <= request_wdata;
  end

  assign response_write = held_write;
  assign response_rdata = held_rdata;

  // CAPTURE SIDE
  tsu_sync2 u_sync_request (
    .clk (clk_cap),
    .d   (request),
    .q   (request_sync)
  );

  assign access_start = request_sync & ~active & ~ack;
  assign access_address = held_address;
  assign access_write = held_write;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk_cap) begin
    if (!rst_cap_n) begin
      active <= 1'b0;
      ack <= 1'b0;
    end else begin
      active <= access_start | (active & ~access_done);
      ack <= access_done | (ack & request_sync);
    end
  end

  tsu_clkgate u_gate_rdata (
    .clk     (clk_cap),
    .en      (access_done),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    held_rdata <= access_rdata;
    held_error <= access_error;
  end

endmodule
