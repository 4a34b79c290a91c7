// Core register sets and status

module enc_reg_sets #(
  parameter int NUM_CAND = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] prog_luma_w,
  input  logic [511:0] prog_chroma_w,
  // Scales from NUM_CAND up are not loaded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  prog_scale,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]  prog_budget,

  input  logic         commit_request,
  output logic         commit_ack,
  output logic         load_busy,
  output logic         core_defaults,

  input  logic         sof_accepted,
  input  logic         zz_valid,
  input  logic         zz_frame_first,
  input  logic [6:0]   zz_block,
  input  logic [5:0]   zz_pos,

  input  logic         slice_truncated,
  input  logic         slice_dropped,
  output logic         truncated,
  output logic         dropped,
  input  logic         truncated_clear_request,
  output logic         truncated_clear_ack,
  input  logic         dropped_clear_request,
  output logic         dropped_clear_ack,

  output logic [511:0] lane_luma_w,
  output logic [511:0] lane_chroma_w,
  output logic [47:0]  lane_scale,

  output logic [511:0] pass2_luma_w,
  output logic [511:0] pass2_chroma_w,
  output logic [47:0]  pass2_scale,
  output logic [11:0]  pass2_budget
);

  localparam int SCALE_BITS = 8 * NUM_CAND;
  localparam logic [47:0] SCALE_RESET = {8'd48, 8'd32, 8'd24, 8'd16, 8'd12, 8'd8};
  localparam logic [511:0] WEIGHT_RESET = {64{8'd16}};
  localparam logic [11:0] BUDGET_RESET = 12'd512;

  // Synchronize fabric requests
  logic request_sync;
  logic truncated_clear_sync;
  logic dropped_clear_sync;

  enc_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(commit_request),
    .q(request_sync)
  );

  enc_sync #(.RESET_VALUE(1'b0)) u_truncated_clear_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(truncated_clear_request),
    .q(truncated_clear_sync)
  );

  enc_sync #(.RESET_VALUE(1'b0)) u_dropped_clear_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(dropped_clear_request),
    .q(dropped_clear_sync)
  );

  // Arm, take and acknowledge a load
  // The load is cancelled when the request falls before it is taken, which happens after a fabric reset.
  logic armed;
  logic armed_next;
  logic ack_next;
  logic lane_load;
  logic pass2_load;

  assign lane_load = armed & request_sync & zz_valid & zz_frame_first;
  assign pass2_load = zz_valid & (zz_block == 7'd127) & (zz_pos == 6'd63);
  assign armed_next = (armed | (sof_accepted & !commit_ack)) & request_sync & !lane_load;
  assign ack_next = request_sync & (commit_ack | lane_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      commit_ack <= 1'b0;
      load_busy <= 1'b0;
      core_defaults <= 1'b1;
    end else begin
      armed <= armed_next;
      commit_ack <= ack_next;
      load_busy <= armed_next | ack_next;
      if (lane_load) begin
        core_defaults <= 1'b0;
      end
    end
  end

  // Sticky flags
  logic truncated_clear_seen;
  logic dropped_clear_seen;

  assign truncated_clear_ack = truncated_clear_seen;
  assign dropped_clear_ack = dropped_clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated_clear_seen <= 1'b0;
      dropped_clear_seen <= 1'b0;
      truncated <= 1'b0;
      dropped <= 1'b0;
    end else begin
      truncated_clear_seen <= truncated_clear_sync;
      dropped_clear_seen <= dropped_clear_sync;
      if (slice_truncated) begin
        truncated <= 1'b1;
      end else if (truncated_clear_sync && !truncated_clear_seen) begin
        truncated <= 1'b0;
      end
      if (slice_dropped) begin
        dropped <= 1'b1;
      end else if (dropped_clear_sync && !dropped_clear_seen) begin
        dropped <= 1'b0;
      end
    end
  end

  // Gate the set clocks
  // Reset opens both gates so that the sets take their reset values.
  logic lane_clk;
  logic pass2_clk;

  enc_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  enc_clock_gate u_pass2_gate (
    .clk(clk),
    .enable(pass2_load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(pass2_clk)
  );

  // Lane set
  // The programmed set is a held crossing from hclk, qualified by the synchronized request.
  // It is sampled only while the request is high, and the fabric refuses writes to it until the core has dropped its load flag.
  logic [511:0] lane_luma_store;
  logic [511:0] lane_chroma_store;
  logic [SCALE_BITS-1:0] lane_scale_store;
  logic [11:0] lane_budget_store;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_luma_store <= WEIGHT_RESET;
      lane_chroma_store <= WEIGHT_RESET;
      lane_scale_store <= SCALE_RESET[SCALE_BITS-1:0];
      lane_budget_store <= BUDGET_RESET;
    end else begin
      lane_luma_store <= prog_luma_w;
      lane_chroma_store <= prog_chroma_w;
      lane_scale_store <= prog_scale[SCALE_BITS-1:0];
      lane_budget_store <= prog_budget;
    end
  end

  // Pass-2 set
  // Copy the lane set in reset too, so that the pass-2 set needs no reset mux.
  // The lane set takes its reset values at the first edge of the reset, and the reset lasts at least four edges.
  logic [511:0] pass2_luma_store;
  logic [511:0] pass2_chroma_store;
  logic [SCALE_BITS-1:0] pass2_scale_store;
  logic [11:0] pass2_budget_store;

  always_ff @(posedge pass2_clk) begin
    pass2_luma_store <= lane_luma_store;
    pass2_chroma_store <= lane_chroma_store;
    pass2_scale_store <= lane_scale_store;
    pass2_budget_store <= lane_budget_store;
  end

  // Drive the set outputs
  assign lane_luma_w = lane_luma_store;
  assign lane_chroma_w = lane_chroma_store;
  assign lane_scale = 48'(lane_scale_store);
  assign pass2_luma_w = pass2_luma_store;
  assign pass2_chroma_w = pass2_chroma_store;
  assign pass2_scale = 48'(pass2_scale_store);
  assign pass2_budget = pass2_budget_store;

endmodule
