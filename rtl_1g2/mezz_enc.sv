// Mezzanine encoder top level

module mezz_enc #(
  parameter int NUM_CAND = 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  // hresetn feeds the bus flops directly as well as its synchronizer, because the fabric releases it on hclk
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [9:0]  pix_data,

  output logic        bs_valid,
  output logic        bs_first,
  output logic        bs_last,
  output logic [63:0] bs_data,
  output logic        frame_sync,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched in the layout, so scan_in is not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  assign scan_out = 18'd0;

  // Reset synchronizers
  logic rst_n;
  logic bus_rst_n;

  enc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  enc_reset_sync u_bus_reset_sync (
    .clk(hclk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(bus_rst_n)
  );

  // Pixel input
  logic sof_accepted;
  logic slice_dropped;
  // The search latches the slice number itself, so slice_done has no reader
  /* verilator lint_off UNUSEDSIGNAL */
  logic slice_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] slice_number;
  logic slice_first;
  logic sample_valid;
  logic signed [9:0] sample_data;
  logic [5:0] sample_position;
  logic [6:0] sample_block;
  logic sample_bank;
  logic sample_frame_first;

  enc_pix_in u_pix_in (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .frame_sync(frame_sync),
    .sof_accepted(sof_accepted),
    .slice_dropped(slice_dropped),
    .slice_done(slice_done),
    .slice_number(slice_number),
    .slice_first(slice_first),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_position(sample_position),
    .sample_block(sample_block),
    .sample_bank(sample_bank),
    .sample_frame_first(sample_frame_first)
  );

  // Transform
  logic row_write_enable;
  logic row_write_buffer;
  logic [2:0] row_write_row;
  logic [2:0] row_write_column;
  logic signed [13:0] row_write_value;
  logic block_start;
  logic block_buffer;
  logic [6:0] block_index;
  logic block_bank;
  logic block_frame_first;
  logic column_read_buffer;
  logic [2:0] column_read_column;
  logic [111:0] column_read_data;

  enc_dct_row u_dct_row (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_position(sample_position),
    .sample_block(sample_block),
    .sample_bank(sample_bank),
    .sample_frame_first(sample_frame_first),
    .write_enable(row_write_enable),
    .write_buffer(row_write_buffer),
    .write_row(row_write_row),
    .write_column(row_write_column),
    .write_value(row_write_value),
    .block_start(block_start),
    .block_buffer(block_buffer),
    .block_index(block_index),
    .block_bank(block_bank),
    .block_frame_first(block_frame_first)
  );

  enc_dct_transpose u_dct_transpose (
    .clk(core_clk),
    .scan_en(scan_en),
    .write_enable(row_write_enable),
    .write_buffer(row_write_buffer),
    .write_row(row_write_row),
    .write_column(row_write_column),
    .write_value(row_write_value),
    .read_buffer(column_read_buffer),
    .read_column(column_read_column),
    .read_data(column_read_data)
  );

  logic zz_valid;
  logic signed [13:0] zz_coef;
  logic [5:0] zz_pos;
  logic [6:0] zz_block;
  logic zz_bank;
  logic zz_frame_first;

  enc_dct_col u_dct_col (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .block_start(block_start),
    .block_buffer(block_buffer),
    .block_index(block_index),
    .block_bank(block_bank),
    .block_frame_first(block_frame_first),
    .read_buffer(column_read_buffer),
    .read_column(column_read_column),
    .read_data(column_read_data),
    .zz_valid(zz_valid),
    .zz_coef(zz_coef),
    .zz_pos(zz_pos),
    .zz_block(zz_block),
    .zz_bank(zz_bank),
    .zz_frame_first(zz_frame_first)
  );

  // Register sets
  logic [511:0] prog_luma_w;
  logic [511:0] prog_chroma_w;
  logic [47:0] prog_scale;
  logic [11:0] prog_budget;
  logic commit_request;
  logic commit_ack;
  logic load_busy;
  logic core_defaults;
  logic slice_truncated;
  logic truncated;
  logic dropped;
  logic truncated_clear_request;
  logic truncated_clear_ack;
  logic dropped_clear_request;
  logic dropped_clear_ack;
  logic [511:0] lane_luma_w;
  logic [511:0] lane_chroma_w;
  logic [47:0] lane_scale;
  logic [511:0] pass2_luma_w;
  logic [511:0] pass2_chroma_w;
  logic [47:0] pass2_scale;
  logic [11:0] pass2_budget;

  enc_reg_sets #(.NUM_CAND(NUM_CAND)) u_reg_sets (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .prog_luma_w(prog_luma_w),
    .prog_chroma_w(prog_chroma_w),
    .prog_scale(prog_scale),
    .prog_budget(prog_budget),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .load_busy(load_busy),
    .core_defaults(core_defaults),
    .sof_accepted(sof_accepted),
    .zz_valid(zz_valid),
    .zz_frame_first(zz_frame_first),
    .zz_block(zz_block),
    .zz_pos(zz_pos),
    .slice_truncated(slice_truncated),
    .slice_dropped(slice_dropped),
    .truncated(truncated),
    .dropped(dropped),
    .truncated_clear_request(truncated_clear_request),
    .truncated_clear_ack(truncated_clear_ack),
    .dropped_clear_request(dropped_clear_request),
    .dropped_clear_ack(dropped_clear_ack),
    .lane_luma_w(lane_luma_w),
    .lane_chroma_w(lane_chroma_w),
    .lane_scale(lane_scale),
    .pass2_luma_w(pass2_luma_w),
    .pass2_chroma_w(pass2_chroma_w),
    .pass2_scale(pass2_scale),
    .pass2_budget(pass2_budget)
  );

  logic [15:0] slice_count_gray;

  enc_ahb_regs #(.NUM_CAND(NUM_CAND)) u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(bus_rst_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .prog_luma_w(prog_luma_w),
    .prog_chroma_w(prog_chroma_w),
    .prog_scale(prog_scale),
    .prog_budget(prog_budget),
    .commit_request(commit_request),
    .commit_ack(commit_ack),
    .load_busy(load_busy),
    .core_defaults(core_defaults),
    .truncated(truncated),
    .dropped(dropped),
    .truncated_clear_request(truncated_clear_request),
    .truncated_clear_ack(truncated_clear_ack),
    .dropped_clear_request(dropped_clear_request),
    .dropped_clear_ack(dropped_clear_ack),
    .slice_count_gray(slice_count_gray)
  );

  // Cost lanes
  // Every lane gives its entry in the same cycle, so only lane 0's strobes are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_CAND-1:0] lane_cost_valid;
  logic [3:0] lane_cost_mb [NUM_CAND];
  logic [NUM_CAND-1:0] lane_cost_bank;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_CAND*42-1:0] cost_entries;

  for (genvar k = 0; k < NUM_CAND; k++) begin : g_lane
    enc_cost_lane #(.INDEX(k)) u_cost_lane (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .zz_valid(zz_valid),
      .zz_coef(zz_coef),
      .zz_pos(zz_pos),
      .zz_block(zz_block),
      .zz_bank(zz_bank),
      .zz_frame_first(zz_frame_first),
      .lane_luma_w(lane_luma_w),
      .lane_chroma_w(lane_chroma_w),
      .lane_scale(lane_scale),
      .cost_valid(lane_cost_valid[k]),
      .cost_mb(lane_cost_mb[k]),
      .cost_bank(lane_cost_bank[k]),
      .cost_entry(cost_entries[42*k +: 42])
    );
  end

  // Lambda search and cost tables
  logic cost0_ce;
  logic cost1_ce;
  logic cost_we;
  logic [5:0] cost_addr;
  logic [255:0] cost_wdata;
  logic [255:0] cost0_rdata;
  logic [255:0] cost1_rdata;
  logic search_done;
  logic result_bank;
  logic [11:0] result_code;
  logic [47:0] result_choices;
  logic [17:0] result_total;
  logic result_truncated;
  logic [15:0] result_slice_number;
  logic result_slice_first;

  enc_lambda_search #(.NUM_CAND(NUM_CAND)) u_lambda_search (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cost_valid(lane_cost_valid[0]),
    .cost_mb(lane_cost_mb[0]),
    .cost_bank(lane_cost_bank[0]),
    .cost_entries(cost_entries),
    .pass2_budget(pass2_budget),
    .slice_number(slice_number),
    .slice_first(slice_first),
    .cost0_ce(cost0_ce),
    .cost1_ce(cost1_ce),
    .cost_we(cost_we),
    .cost_addr(cost_addr),
    .cost_wdata(cost_wdata),
    .cost0_rdata(cost0_rdata),
    .cost1_rdata(cost1_rdata),
    .search_done(search_done),
    .result_bank(result_bank),
    .result_code(result_code),
    .result_choices(result_choices),
    .result_total(result_total),
    .result_truncated(result_truncated),
    .result_slice_number(result_slice_number),
    .result_slice_first(result_slice_first)
  );

  enc_sram_cost u_cost0 (
    .clk(core_clk),
    .ce(cost0_ce),
    .we(cost_we),
    .addr(cost_addr),
    .wdata(cost_wdata),
    .rdata(cost0_rdata)
  );

  enc_sram_cost u_cost1 (
    .clk(core_clk),
    .ce(cost1_ce),
    .we(cost_we),
    .addr(cost_addr),
    .wdata(cost_wdata),
    .rdata(cost1_rdata)
  );

  // Coefficient banks
  logic read_start_a;
  logic read_start_b;
  logic pair_valid_a;
  logic [27:0] pair_a;
  logic pair_valid_b;
  logic [27:0] pair_b;
  logic coef0_ce;
  logic coef1_ce;
  logic bank_a_we;
  logic [7:0] bank_a_addr;
  logic [255:0] bank_a_wdata;
  logic [255:0] coef0_rdata;
  logic [255:0] coef1_rdata;
  logic coef2_ce;
  logic coef3_ce;
  logic bank_b_we;
  logic [7:0] bank_b_addr;
  logic [255:0] bank_b_wdata;
  logic [255:0] coef2_rdata;
  logic [255:0] coef3_rdata;

  enc_coef_bank #(.BANK(1'b0)) u_coef_bank_a (
    .clk(core_clk),
    .rst_n(rst_n),
    .zz_valid(zz_valid),
    .zz_coef(zz_coef),
    .zz_pos(zz_pos),
    .zz_block(zz_block),
    .zz_bank(zz_bank),
    .read_start(read_start_a),
    .pair_valid(pair_valid_a),
    .pair_data(pair_a),
    .mem0_ce(coef0_ce),
    .mem1_ce(coef1_ce),
    .mem_we(bank_a_we),
    .mem_addr(bank_a_addr),
    .mem_wdata(bank_a_wdata),
    .mem0_rdata(coef0_rdata),
    .mem1_rdata(coef1_rdata)
  );

  enc_coef_bank #(.BANK(1'b1)) u_coef_bank_b (
    .clk(core_clk),
    .rst_n(rst_n),
    .zz_valid(zz_valid),
    .zz_coef(zz_coef),
    .zz_pos(zz_pos),
    .zz_block(zz_block),
    .zz_bank(zz_bank),
    .read_start(read_start_b),
    .pair_valid(pair_valid_b),
    .pair_data(pair_b),
    .mem0_ce(coef2_ce),
    .mem1_ce(coef3_ce),
    .mem_we(bank_b_we),
    .mem_addr(bank_b_addr),
    .mem_wdata(bank_b_wdata),
    .mem0_rdata(coef2_rdata),
    .mem1_rdata(coef3_rdata)
  );

  enc_sram_coef u_coef0 (
    .clk(core_clk),
    .ce(coef0_ce),
    .we(bank_a_we),
    .addr(bank_a_addr),
    .wdata(bank_a_wdata),
    .rdata(coef0_rdata)
  );

  enc_sram_coef u_coef1 (
    .clk(core_clk),
    .ce(coef1_ce),
    .we(bank_a_we),
    .addr(bank_a_addr),
    .wdata(bank_a_wdata),
    .rdata(coef1_rdata)
  );

  enc_sram_coef u_coef2 (
    .clk(core_clk),
    .ce(coef2_ce),
    .we(bank_b_we),
    .addr(bank_b_addr),
    .wdata(bank_b_wdata),
    .rdata(coef2_rdata)
  );

  enc_sram_coef u_coef3 (
    .clk(core_clk),
    .ce(coef3_ce),
    .we(bank_b_we),
    .addr(bank_b_addr),
    .wdata(bank_b_wdata),
    .rdata(coef3_rdata)
  );

  // Second pass
  logic frag_valid;
  logic [71:0] frag_data;
  logic [6:0] frag_length;
  logic frag_last;

  enc_pass2 #(.NUM_CAND(NUM_CAND)) u_pass2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(search_done),
    .bank(result_bank),
    .choices(result_choices),
    .pass2_luma_w(pass2_luma_w),
    .pass2_chroma_w(pass2_chroma_w),
    .pass2_scale(pass2_scale),
    .read_start_a(read_start_a),
    .read_start_b(read_start_b),
    .pair_valid_a(pair_valid_a),
    .pair_a(pair_a),
    .pair_valid_b(pair_valid_b),
    .pair_b(pair_b),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_length(frag_length),
    .frag_last(frag_last)
  );

  // Slice counter
  enc_slice_count u_slice_count (
    .clk(core_clk),
    .rst_n(rst_n),
    .bs_valid(bs_valid),
    .bs_last(bs_last),
    .count_gray(slice_count_gray)
  );

  // Packer
  enc_packer u_packer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(search_done),
    .result_code(result_code),
    .result_choices(result_choices),
    .result_total(result_total),
    .result_truncated(result_truncated),
    .result_slice_number(result_slice_number),
    .result_slice_first(result_slice_first),
    .pass2_budget(pass2_budget),
    .frag_valid(frag_valid),
    .frag_data(frag_data),
    .frag_length(frag_length),
    .frag_last(frag_last),
    .bs_valid(bs_valid),
    .bs_first(bs_first),
    .bs_last(bs_last),
    .bs_data(bs_data),
    .slice_truncated(slice_truncated)
  );

endmodule
