// Lockstep check against release 2.1

`timescale 1ns/1ps

module mezz_enc_lockstep #(
  parameter int NUM_CAND = 3
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        pix_valid,
  input logic        pix_sof,
  input logic [9:0]  pix_data,
  input logic        bs_valid,
  input logic        bs_first,
  input logic        bs_last,
  input logic [63:0] bs_data,
  input logic        frame_sync,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        scan_en,
  input logic        test_mode,
  input logic [17:0] scan_in
);

  // Release 2.1 on the same inputs
  logic        reference_bs_valid;
  logic        reference_bs_first;
  logic        reference_bs_last;
  logic [63:0] reference_bs_data;
  logic        reference_frame_sync;
  logic        reference_hreadyout;
  logic        reference_hresp;
  logic [31:0] reference_hrdata;
  // scan_out is not compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] reference_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  release_2_1_mezz_enc #(.NUM_CAND(NUM_CAND)) u_release_2_1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .bs_valid(reference_bs_valid),
    .bs_first(reference_bs_first),
    .bs_last(reference_bs_last),
    .bs_data(reference_bs_data),
    .frame_sync(reference_frame_sync),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(reference_hreadyout),
    .hresp(reference_hresp),
    .hrdata(reference_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(reference_scan_out)
  );

  // Time at which each reset has acted, -1 before
  // The core registers take their reset values at the third edge that
  // samples core_rst_n at 0 (the synchronizer's two flops come first), and
  // the bus flops at the first edge that samples hresetn at 0.
  localparam int CORE_RESET_EDGES = 3;

  realtime core_acted = -1.0;
  realtime fabric_acted = -1.0;
  int      core_reset_edges = 0;
  longint  core_compared = 0;
  longint  hclk_compared = 0;
  longint  mismatches = 0;

  function automatic bit armed();
    return core_acted >= 0.0 && fabric_acted >= 0.0 && $realtime > core_acted && $realtime > fabric_acted;
  endfunction

  // Report a mismatch and end the run at the first one
  task automatic mismatch(string clock, longint edge_count, string port, logic [63:0] expected, logic [63:0] seen);
    mismatches++;
    $display("LOCKSTEP MISMATCH %0.3f ns, %s edge %0d after both resets: %s release 2.1 %0h, release 2.2 %0h",
             $realtime, clock, edge_count, port, expected, seen);
  endtask

  always @(posedge core_clk) begin
    if (armed()) begin
      core_compared++;
      if (bs_valid !== reference_bs_valid) mismatch("core_clk", core_compared, "bs_valid", 64'(reference_bs_valid), 64'(bs_valid));
      if (bs_first !== reference_bs_first) mismatch("core_clk", core_compared, "bs_first", 64'(reference_bs_first), 64'(bs_first));
      if (bs_last !== reference_bs_last) mismatch("core_clk", core_compared, "bs_last", 64'(reference_bs_last), 64'(bs_last));
      if (bs_data !== reference_bs_data) mismatch("core_clk", core_compared, "bs_data", reference_bs_data, bs_data);
      if (frame_sync !== reference_frame_sync)
        mismatch("core_clk", core_compared, "frame_sync", 64'(reference_frame_sync), 64'(frame_sync));
      if (mismatches > 0) $finish;
    end

    // Follow the core reset
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      if (core_reset_edges == CORE_RESET_EDGES && core_acted < 0.0) core_acted = $realtime;
    end
    else begin
      core_reset_edges = 0;
    end
  end

  // Programmed set written since power-up
  // The programmed set has no reset, so each copy holds its own random value
  // until the register is written, and the slave shows it on hrdata in the
  // data phase of any transfer to it. Until every register of the set has
  // been written, hrdata is compared only where a read of a defined value
  // ends with OKAY.
  localparam int PROGRAMMED = 39;

  bit [PROGRAMMED-1:0] written = '0;
  bit          data_phase = 0;
  bit          data_write = 0;
  logic [11:0] data_address = '0;
  longint      hrdata_skipped = 0;

  function automatic int programmed_index(logic [11:0] address);
    if (address[1:0] != 2'b00) return -1;
    if (address == 12'h00C) return 0;
    if (address >= 12'h010 && address <= 12'h024) return 1 + int'(address - 12'h010) / 4;
    if (address >= 12'h100 && address <= 12'h17C) return 7 + int'(address - 12'h100) / 4;
    return -1;
  endfunction

  function automatic bit hrdata_defined();
    int index;
    if (&written) return 1;
    if (!data_phase || data_write || hreadyout !== 1'b1 || hresp !== 1'b0) return 0;
    index = programmed_index(data_address);
    return index < 0 || written[index];
  endfunction

  always @(posedge hclk) begin
    if (armed()) begin
      hclk_compared++;
      if (hreadyout !== reference_hreadyout)
        mismatch("hclk", hclk_compared, "hreadyout", 64'(reference_hreadyout), 64'(hreadyout));
      if (hresp !== reference_hresp) mismatch("hclk", hclk_compared, "hresp", 64'(reference_hresp), 64'(hresp));
      if (!hrdata_defined()) hrdata_skipped++;
      else if (hrdata !== reference_hrdata) mismatch("hclk", hclk_compared, "hrdata", 64'(reference_hrdata), 64'(hrdata));
      if (mismatches > 0) $finish;
    end

    // Follow the transfers
    if (hresetn !== 1'b1) begin
      data_phase = 0;
    end
    else begin
      if (data_phase && hreadyout === 1'b1) begin
        if (data_write && hresp === 1'b0 && programmed_index(data_address) >= 0) written[programmed_index(data_address)] = 1;
        data_phase = 0;
      end
      if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
        data_phase = 1;
        data_write = hwrite;
        data_address = haddr;
      end
    end

    // Follow the fabric reset
    if (hresetn !== 1'b1 && fabric_acted < 0.0) fabric_acted = $realtime;
  end

  // Give the verdict however the run ends
  final begin
    string counts;
    counts = $sformatf("%0d core_clk and %0d hclk edges compared, hrdata left out at %0d of them, programmed set %0d of %0d written",
                       core_compared, hclk_compared, hrdata_skipped, $countones(written), PROGRAMMED);
    if (mismatches > 0) $display("LOCKSTEP FAIL: %0d mismatches, %s", mismatches, counts);
    else if (core_compared == 0 || hclk_compared == 0) $display("LOCKSTEP FAIL: nothing compared at a clock, %s", counts);
    else $display("LOCKSTEP PASS: %s", counts);
  end

endmodule

bind mezz_enc mezz_enc_lockstep #(.NUM_CAND(NUM_CAND)) u_lockstep (.*);
