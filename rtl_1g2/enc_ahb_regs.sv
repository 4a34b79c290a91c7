// AHB-Lite register slave

module enc_ahb_regs #(
  parameter int NUM_CAND = 4
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  // Only htrans[1] is read, since IDLE and BUSY get the same response
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic [511:0] prog_luma_w,
  output logic [511:0] prog_chroma_w,
  output logic [47:0]  prog_scale,
  output logic [11:0]  prog_budget,

  output logic         commit_request,
  input  logic         commit_ack,
  input  logic         load_busy,
  input  logic         core_defaults,
  input  logic         truncated,
  input  logic         dropped,
  output logic         truncated_clear_request,
  input  logic         truncated_clear_ack,
  output logic         dropped_clear_request,
  input  logic         dropped_clear_ack,

  input  logic [15:0]  slice_count_gray
);

  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [15:0] ID_MARK = 16'h4D45;
  localparam logic [7:0] ID_REVISION = 8'h02;
  localparam logic [11:0] BUDGET_MIN = 12'd8;
  localparam logic [11:0] BUDGET_MAX = 12'd2048;

  // Synchronize core status
  logic commit_ack_sync;
  logic load_busy_sync;
  logic core_defaults_sync;
  logic truncated_sync;
  logic dropped_sync;
  logic truncated_clear_ack_sync;
  logic dropped_clear_ack_sync;

  enc_sync #(.RESET_VALUE(1'b0)) u_commit_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(commit_ack),
    .q(commit_ack_sync)
  );

  enc_sync #(.RESET_VALUE(1'b1)) u_load_busy_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(load_busy),
    .q(load_busy_sync)
  );

  enc_sync #(.RESET_VALUE(1'b1)) u_core_defaults_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(core_defaults),
    .q(core_defaults_sync)
  );

  enc_sync #(.RESET_VALUE(1'b0)) u_truncated_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(truncated),
    .q(truncated_sync)
  );

  enc_sync #(.RESET_VALUE(1'b0)) u_dropped_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(dropped),
    .q(dropped_sync)
  );

  enc_sync #(.RESET_VALUE(1'b0)) u_truncated_clear_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(truncated_clear_ack),
    .q(truncated_clear_ack_sync)
  );

  enc_sync #(.RESET_VALUE(1'b0)) u_dropped_clear_ack_sync (
    .clk(hclk),
    .rst_n(rst_n),
    .d(dropped_clear_ack),
    .q(dropped_clear_ack_sync)
  );

  // Synchronize the slice count
  logic [15:0] count_held;

  enc_count_sync #(.WIDTH(16)) u_count_sync (
    .clk(hclk),
    .gray(slice_count_gray),
    .count(count_held)
  );

  // Count out the synchronizers after a fabric reset
  // The synchronizers leave reset two edges after hresetn and hold real values two edges later, so transfers wait until the fourth edge.
  logic [2:0] settle_count;
  logic settled;

  assign settled = settle_count[2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Decode the address phase
  logic accept;
  logic address_ctrl;
  logic address_status;
  logic address_id;
  logic address_budget;
  logic address_scale;
  logic address_luma;
  logic address_chroma;
  logic address_count;
  logic address_mapped;
  logic address_programmed;
  logic address_error;

  assign accept = hsel & htrans[1] & hready;
  assign address_ctrl = haddr[11:2] == 10'h000;
  assign address_status = haddr[11:2] == 10'h001;
  assign address_id = haddr[11:2] == 10'h002;
  assign address_budget = haddr[11:2] == 10'h003;
  assign address_scale = (haddr[11:6] == 6'h00) & (haddr[5:2] >= 4'd4) & (haddr[5:2] <= 4'd9);
  assign address_luma = haddr[11:6] == 6'h04;
  assign address_chroma = haddr[11:6] == 6'h05;
  assign address_count = haddr[11:2] == 10'h00A;
  assign address_mapped = address_ctrl | address_status | address_id | address_budget | address_scale | address_luma | address_chroma | address_count;
  assign address_programmed = address_budget | address_scale | address_luma | address_chroma;
  assign address_error = !address_mapped | (haddr[1:0] != 2'b00) | (hsize != SIZE_WORD) | (hwrite & (address_id | address_count));

  // Bus state
  logic active;
  logic phase_write;
  logic phase_error;
  logic phase_programmed;
  logic phase_ctrl;
  logic phase_status;
  logic phase_id;
  logic phase_budget;
  logic phase_scale;
  logic phase_luma;
  logic phase_chroma;
  logic phase_count;
  logic [3:0] phase_index;
  logic ready;
  logic response;

  assign hreadyout = ready;
  assign hresp = response;

  // Finish a data phase
  logic write_done;
  logic commit_write;
  logic truncated_clear_write;
  logic dropped_clear_write;
  logic commit_pending;
  logic commit_blocked;

  assign write_done = active & phase_write & ready & !response;
  assign commit_write = write_done & phase_ctrl & hwdata[0];
  assign truncated_clear_write = write_done & phase_status & hwdata[3];
  assign dropped_clear_write = write_done & phase_status & hwdata[4];
  assign commit_pending = commit_request;
  assign commit_blocked = commit_pending | load_busy_sync | commit_ack_sync;

  // Judge a transfer
  // A write of the programmed set whose address phase meets the data phase of a COMMIT write is refused too, because the commit takes effect only at the end of that data phase.
  logic refuse_now;
  logic refuse_stored;

  assign refuse_now = address_error | (hwrite & address_programmed & (commit_blocked | commit_write));
  assign refuse_stored = phase_error | (phase_write & phase_programmed & commit_blocked);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ready <= 1'b1;
      response <= 1'b0;
      active <= 1'b0;
    end else if (!ready && !response) begin
      if (settled) begin
        ready <= !refuse_stored;
        response <= refuse_stored;
        active <= !refuse_stored;
      end
    end else if (!ready) begin
      ready <= 1'b1;
    end else if (accept) begin
      ready <= settled & !refuse_now;
      response <= settled & refuse_now;
      active <= !(settled & refuse_now);
    end else begin
      response <= 1'b0;
      active <= 1'b0;
    end
  end

  // Hold the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_error <= 1'b0;
      phase_programmed <= 1'b0;
      phase_ctrl <= 1'b0;
      phase_status <= 1'b0;
      phase_id <= 1'b0;
      phase_budget <= 1'b0;
      phase_scale <= 1'b0;
      phase_luma <= 1'b0;
      phase_chroma <= 1'b0;
      phase_count <= 1'b0;
      phase_index <= 4'd0;
    end else if (ready && accept) begin
      phase_write <= hwrite;
      phase_error <= address_error;
      phase_programmed <= address_programmed;
      phase_ctrl <= address_ctrl;
      phase_status <= address_status;
      phase_id <= address_id;
      phase_budget <= address_budget;
      phase_scale <= address_scale;
      phase_luma <= address_luma;
      phase_chroma <= address_chroma;
      phase_count <= address_count;
      phase_index <= haddr[5:2];
    end
  end

  // Commit request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_request <= 1'b0;
    end else if (commit_request && commit_ack_sync) begin
      commit_request <= 1'b0;
    end else if (commit_write && !commit_blocked) begin
      commit_request <= 1'b1;
    end
  end

  // Sticky clear requests
  // A clear written while the previous one is still in flight is kept and sent once that handshake has ended.
  logic truncated_clear_wanted;
  logic truncated_clear_start;
  logic dropped_clear_wanted;
  logic dropped_clear_start;

  assign truncated_clear_start = (truncated_clear_wanted | truncated_clear_write) & !truncated_clear_request & !truncated_clear_ack_sync;
  assign dropped_clear_start = (dropped_clear_wanted | dropped_clear_write) & !dropped_clear_request & !dropped_clear_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      truncated_clear_wanted <= 1'b0;
      truncated_clear_request <= 1'b0;
    end else begin
      truncated_clear_wanted <= (truncated_clear_wanted | truncated_clear_write) & !truncated_clear_start;
      if (truncated_clear_start) begin
        truncated_clear_request <= 1'b1;
      end else if (truncated_clear_ack_sync) begin
        truncated_clear_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dropped_clear_wanted <= 1'b0;
      dropped_clear_request <= 1'b0;
    end else begin
      dropped_clear_wanted <= (dropped_clear_wanted | dropped_clear_write) & !dropped_clear_start;
      if (dropped_clear_start) begin
        dropped_clear_request <= 1'b1;
      end else if (dropped_clear_ack_sync) begin
        dropped_clear_request <= 1'b0;
      end
    end
  end

  // Clamp the budget
  logic [11:0] budget_written;

  always_comb begin
    if (hwdata[11:0] < BUDGET_MIN) begin
      budget_written = BUDGET_MIN;
    end else if (hwdata[11:0] > BUDGET_MAX) begin
      budget_written = BUDGET_MAX;
    end else begin
      budget_written = hwdata[11:0];
    end
  end

  // Programmed set
  // Each word has its own clock gate and no reset, since hresetn must keep the set.
  logic [31:0] luma_word [16];
  logic [31:0] chroma_word [16];
  logic [7:0] scale_word [6];
  logic [11:0] budget_word;
  logic budget_clk;

  enc_clock_gate u_budget_gate (
    .clk(hclk),
    .enable(write_done & phase_budget),
    .test_enable(scan_en),
    .gated_clk(budget_clk)
  );

  always_ff @(posedge budget_clk) begin
    budget_word <= budget_written;
  end

  for (genvar n = 0; n < 6; n++) begin : g_scale
    logic scale_clk;

    enc_clock_gate u_gate (
      .clk(hclk),
      .enable(write_done & phase_scale & (phase_index == 4'(n + 4))),
      .test_enable(scan_en),
      .gated_clk(scale_clk)
    );

    logic [7:0] scale_value;

    always_ff @(posedge scale_clk) begin
      scale_value <= hwdata[7:0];
    end

    assign scale_word[n] = scale_value;
    assign prog_scale[8*n +: 8] = scale_value;
  end

  for (genvar n = 0; n < 16; n++) begin : g_weight
    logic luma_clk;
    logic chroma_clk;

    enc_clock_gate u_luma_gate (
      .clk(hclk),
      .enable(write_done & phase_luma & (phase_index == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(luma_clk)
    );

    enc_clock_gate u_chroma_gate (
      .clk(hclk),
      .enable(write_done & phase_chroma & (phase_index == 4'(n))),
      .test_enable(scan_en),
      .gated_clk(chroma_clk)
    );

    logic [31:0] luma_value;
    logic [31:0] chroma_value;

    always_ff @(posedge luma_clk) begin
      luma_value <= hwdata;
    end

    always_ff @(posedge chroma_clk) begin
      chroma_value <= hwdata;
    end

    assign luma_word[n] = luma_value;
    assign chroma_word[n] = chroma_value;
    assign prog_luma_w[32*n +: 32] = luma_value;
    assign prog_chroma_w[32*n +: 32] = chroma_value;
  end

  assign prog_budget = budget_word;

  // Read mux
  logic [31:0] status_word;
  logic [31:0] id_word;
  logic [7:0] scale_read;

  assign status_word = {27'd0, dropped_sync, truncated_sync, core_defaults_sync, load_busy_sync | commit_ack_sync, commit_pending};
  assign id_word = {ID_MARK, 8'(NUM_CAND), ID_REVISION};

  always_comb begin
    case (phase_index)
      4'd4: scale_read = scale_word[0];
      4'd5: scale_read = scale_word[1];
      4'd6: scale_read = scale_word[2];
      4'd7: scale_read = scale_word[3];
      4'd8: scale_read = scale_word[4];
      default: scale_read = scale_word[5];
    endcase
  end

  always_comb begin
    hrdata = 32'd0;
    if (phase_ctrl) begin
      hrdata = {31'd0, commit_pending};
    end
    if (phase_status) begin
      hrdata = status_word;
    end
    if (phase_id) begin
      hrdata = id_word;
    end
    if (phase_budget) begin
      hrdata = {20'd0, budget_word};
    end
    if (phase_scale) begin
      hrdata = {24'd0, scale_read};
    end
    if (phase_luma) begin
      hrdata = luma_word[phase_index];
    end
    if (phase_chroma) begin
      hrdata = chroma_word[phase_index];
    end
    hrdata = hrdata | {16'd0, count_held & {16{phase_count}}};
  end

endmodule
