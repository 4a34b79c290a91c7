// Four-state reset check of a netlist

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int SLICE_SAMPLES = 8192;
  localparam int DRAIN_CYCLES = 12000;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [9:0] pix_data = '0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire  hready;
  wire  [17:0] scan_out;

  wire bs_valid;
  wire bs_first;
  wire bs_last;
  wire [63:0] bs_data;
  wire frame_sync;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  mezz_enc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_data   (pix_data),
    .bs_valid   (bs_valid),
    .bs_first   (bs_first),
    .bs_last    (bs_last),
    .bs_data    (bs_data),
    .frame_sync (frame_sync),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  // The only slave on the bus drives its ready back, held at 1 while that is unknown
  assign hready = (hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // Clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) hclk = ~hclk;

  // Watch the control outputs in every cycle after each reset
  bit core_watch = 0;
  bit fabric_watch = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknown_count [string];
  int first_unknown [string];
  int words = 0;
  int data_unknown = 0;
  int reads = 0;
  int read_unknown = 0;

  function automatic void note(string name, logic value, int cycle);
    if (!$isunknown(value)) return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = cycle;
      $display("unknown %s in cycle %0d after its reset at %0t", name, cycle, $time);
    end
    unknown_count[name]++;
  endfunction

  always @(posedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      note("bs_valid", bs_valid, core_cycles);
      note("bs_first", bs_first, core_cycles);
      note("bs_last", bs_last, core_cycles);
      note("frame_sync", frame_sync, core_cycles);
      if (bs_valid === 1'b1) begin
        words++;
        if ($isunknown(bs_data)) data_unknown++;
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_watch) begin
      fabric_cycles++;
      note("hreadyout", hreadyout, fabric_cycles);
      note("hresp", hresp, fabric_cycles);
    end
  end

  // Release each reset after its minimum length, on its own clock
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_watch = 1;
    $display("core_rst_n released after %0d core_clk cycles, watching from %0t", RESET_CYCLES, $time);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge hclk);
    fabric_watch = 1;
    $display("hresetn released after %0d hclk cycles, watching from %0t", RESET_CYCLES, $time);
  end

  // One AHB-Lite word transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do @(posedge hclk); while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    for (int wait_state = 0; wait_state < 16; wait_state++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b0) break;
    end
    read_data = hrdata;
    response = hresp;
    if (!write) begin
      reads++;
      if ($isunknown(hrdata)) read_unknown++;
    end
    $display("%s 0x%03h: data %h, hresp %b", write ? "write" : "read ", address, write ? data : read_data, response);
  endtask

  // Stimulus
  initial begin
    logic [31:0] read_data;
    logic response;
    wait (core_watch && fabric_watch);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Exercise the slave, an ERROR response included
    transfer(1'b0, 12'h008, '0, read_data, response);
    transfer(1'b0, 12'h004, '0, read_data, response);
    transfer(1'b1, 12'h00C, 32'd64, read_data, response);
    transfer(1'b0, 12'h00C, '0, read_data, response);
    transfer(1'b1, 12'h008, 32'd1, read_data, response);
    transfer(1'b0, 12'h000, '0, read_data, response);

    // Send one slice of samples with the reset values of the lane set
    $display("sending %0d samples from %0t", SLICE_SAMPLES, $time);
    for (int sample = 0; sample < SLICE_SAMPLES; sample++) begin
      @(negedge core_clk);
      pix_valid = 1'b1;
      pix_sof = (sample == 0);
      pix_data = $urandom_range(0, 1023);
      if (sample % 2048 == 2047) $display("sent %0d samples", sample + 1);
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;

    // Let the slice drain
    for (int cycle = 0; cycle < DRAIN_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (bs_valid === 1'b1 && bs_last === 1'b1) break;
    end
    repeat (20) @(posedge core_clk);
    judge();
    $finish;
  end

  // Watchdog
  initial begin
    #((IDLE_CYCLES + SLICE_SAMPLES + DRAIN_CYCLES + 2000) * CORE_PERIOD_NS);
    $error("watchdog: the run did not finish");
    $finish;
  end

  task automatic judge();
    string outputs [6] = '{"bs_valid", "bs_first", "bs_last", "frame_sync", "hreadyout", "hresp"};
    int failed = 0;
    $display("    output     clock  cycles  unknown  first unknown");
    foreach (outputs[index]) begin
      string name = outputs[index];
      bit fabric = (index >= 4);
      int count = unknown_count.exists(name) ? unknown_count[name] : 0;
      $display("%10s  %8s  %6d  %7d  %s", name, fabric ? "hclk" : "core_clk", fabric ? fabric_cycles : core_cycles,
               count, count ? $sformatf("%0d", first_unknown[name]) : "-");
      if (count) failed++;
    end
    $display("bitstream words %0d, with unknown bs_data %0d", words, data_unknown);
    $display("register reads %0d, with unknown hrdata %0d", reads, read_unknown);
    if (data_unknown || read_unknown) failed++;
    if (failed == 0) begin
      $display("XCHECK PASS: no control output unknown after the resets");
    end
    else begin
      $error("XCHECK FAIL: %0d checks saw unknown values", failed);
    end
  endtask

endmodule
