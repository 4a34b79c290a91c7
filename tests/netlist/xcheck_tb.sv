// Four-state reset check of a netlist

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int SETTLE_WAITS = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int FRAME_GAP = 100;
  localparam int SLICE_SAMPLES = 8192;
  localparam int RESET_SAMPLE = 280;
  localparam int DISCARD_SAMPLES = 600;
  localparam int DRAIN_CYCLES = 8000;
  localparam int RESET_BUDGET = 512;
  localparam real WATCHDOG_NS = 400000.0;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] BUDGET = 12'h00C;
  localparam logic [11:0] SCALE0 = 12'h010;
  localparam logic [11:0] LUMA_W0 = 12'h100;
  localparam logic [11:0] CHROMA_W0 = 12'h140;

  localparam logic [31:0] PENDING = 32'h1;
  localparam logic [31:0] LOAD_BUSY = 32'h2;
  localparam logic [31:0] CORE_DEFAULTS = 32'h4;
  localparam logic [31:0] TRUNCATED = 32'h8;
  localparam logic [31:0] DROPPED = 32'h10;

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

  //--------------------------------------------------------------------------
  // Phases and their results
  //--------------------------------------------------------------------------

  localparam int PHASES = 4;

  string phase_names [PHASES] = '{"both resets from X", "core_rst_n alone", "hresetn alone", "both resets"};
  string phase_traffic [PHASES] = '{"quiet inputs", "", "", ""};
  int    phase = 0;
  int    phase_problems [PHASES];
  int    phase_unknown [PHASES];
  int    phase_core_length [PHASES];
  int    phase_fabric_length [PHASES];
  int    phase_transfers [PHASES];
  int    phase_slices [PHASES];
  int    phase_cut [PHASES];
  realtime phase_start [PHASES];
  realtime phase_end [PHASES];
  int    problems = 0;

  task automatic problem(string text);
    phase_problems[phase]++;
    problems++;
    if (problems <= 40) $display("problem in phase %0d (%s) at %0t: %s", phase + 1, phase_names[phase], $time, text);
  endtask

  task automatic start_phase(int number);
    if (number > 0) end_phase();
    phase = number;
    phase_start[phase] = $realtime;
    $display("phase %0d %s: started at %0t", phase + 1, phase_names[phase], $time);
  endtask

  task automatic end_phase();
    phase_end[phase] = $realtime;
    $display("phase %0d %s: %s, %0d unknown outputs, %0d problems, %0d transfers, %0d slices, %0d cut",
             phase + 1, phase_names[phase], (phase_problems[phase] || phase_unknown[phase]) ? "FAIL" : "pass",
             phase_unknown[phase], phase_problems[phase], phase_transfers[phase], phase_slices[phase], phase_cut[phase]);
  endtask

  //--------------------------------------------------------------------------
  // Unknown control outputs
  //--------------------------------------------------------------------------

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
    end
    if (unknown_count[name] < 5) $display("unknown %s in cycle %0d of phase %0d at %0t", name, cycle, phase + 1, $time);
    unknown_count[name]++;
    phase_unknown[phase]++;
  endfunction

  //--------------------------------------------------------------------------
  // Core side: reset edges, frame sync and slices
  //--------------------------------------------------------------------------

  int   core_edge = 0;
  int   core_reset_edges = 0;
  bit   [2:0] core_history = '0;
  bit   frame_sync_due [int];
  int   expected_budgets [$];
  int   open_words = -1;
  int   open_budget = 0;
  bit   sync_due;

  always @(posedge core_clk) begin
    core_edge++;
    core_history = {core_history[1:0], core_rst_n === 1'b1};
    if (core_rst_n === 1'b1) begin
      if (core_reset_edges > 0) phase_core_length[phase] = core_reset_edges;
      core_reset_edges = 0;
    end
    else begin
      core_reset_edges++;
    end
    if (core_reset_edges == CORE_RESET_CYCLES) core_watch = 1;

    // A pix_sof is accepted from the third edge that samples core_rst_n at 1
    if (pix_valid === 1'b1 && pix_sof === 1'b1 && core_history == 3'b111) frame_sync_due[core_edge + 2] = 1;

    if (core_watch) begin
      core_cycles++;
      note("bs_valid", bs_valid, core_cycles);
      note("bs_first", bs_first, core_cycles);
      note("bs_last", bs_last, core_cycles);
      note("frame_sync", frame_sync, core_cycles);

      // Outputs from the fourth edge of a core reset
      if (core_reset_edges >= CORE_RESET_CYCLES && (bs_valid !== 1'b0 || frame_sync !== 1'b0))
        problem($sformatf("bs_valid %b and frame_sync %b at edge %0d of a core reset", bs_valid, frame_sync, core_reset_edges));

      // Frame sync at the second edge after each accepted pix_sof only
      sync_due = frame_sync_due.exists(core_edge);
      if (!$isunknown(frame_sync) && frame_sync !== sync_due)
        problem($sformatf("frame_sync %b, expected %b", frame_sync, sync_due));
      if (sync_due) frame_sync_due.delete(core_edge);

      if (bs_valid === 1'b0 && (bs_first !== 1'b0 || bs_last !== 1'b0))
        problem($sformatf("bs_first %b and bs_last %b while bs_valid is 0", bs_first, bs_last));
      if (bs_valid === 1'b1) take_word();
    end

    // A core reset cuts the slice being sent and loses those in progress
    if (core_reset_edges == CORE_RESET_CYCLES) begin
      if (open_words >= 0) begin
        phase_cut[phase]++;
        $display("core reset cut a slice after %0d of its %0d words at %0t", open_words, open_budget, $time);
      end
      open_words = -1;
      expected_budgets.delete();
    end
  end

  task automatic take_word();
    words++;
    if ($isunknown(bs_data)) begin
      data_unknown++;
      phase_unknown[phase]++;
    end
    if (bs_first === 1'b1) begin
      if (open_words >= 0) problem($sformatf("bs_first after %0d words of an open slice", open_words));
      if (expected_budgets.size() == 0) begin
        problem("a slice that was not expected");
        open_budget = -1;
      end
      else begin
        open_budget = expected_budgets.pop_front();
      end
      open_words = 0;
      $display("slice started at %0t, sample %0d of the frame", $time, frame_index);
    end
    else if (open_words < 0) begin
      problem("a word outside a slice");
      return;
    end
    open_words++;
    if (bs_last === 1'b1) begin
      if (open_budget >= 0 && open_words != open_budget)
        problem($sformatf("slice of %0d words, expected %0d", open_words, open_budget));
      phase_slices[phase]++;
      $display("slice of %0d words ended at %0t", open_words, $time);
      open_words = -1;
    end
  endtask

  //--------------------------------------------------------------------------
  // Fabric side: reset edges and the outputs while hresetn is 0
  //--------------------------------------------------------------------------

  int fabric_reset_edges = 0;

  always @(posedge hclk) begin
    // hreadyout is 1 and hresp 0 from the first edge that samples hresetn at 0
    if (fabric_reset_edges > 0) begin
      fabric_watch = 1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        problem($sformatf("hreadyout %b and hresp %b after %0d edges of hresetn", hreadyout, hresp, fabric_reset_edges));
    end

    if (fabric_watch) begin
      fabric_cycles++;
      note("hreadyout", hreadyout, fabric_cycles);
      note("hresp", hresp, fabric_cycles);
    end

    if (hresetn === 1'b1) begin
      if (fabric_reset_edges > 0) phase_fabric_length[phase] = fabric_reset_edges;
      fabric_reset_edges = 0;
    end
    else begin
      fabric_reset_edges++;
    end
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  logic [31:0] programmed [logic [11:0]];
  logic [31:0] id_value = 'x;

  function automatic logic [11:0] set_address(int index);
    if (index == 0) return BUDGET;
    if (index <= 6) return SCALE0 + 12'(4 * (index - 1));
    if (index <= 22) return LUMA_W0 + 12'(4 * (index - 7));
    return CHROMA_W0 + 12'(4 * (index - 23));
  endfunction

  // Read-back of a programmed register, with 8-bit scales and the budget clamped to 8 to 2,048
  function automatic logic [31:0] read_back(logic [11:0] address, logic [31:0] data);
    if (address == BUDGET) return (data[11:0] < 8) ? 32'd8 : (data[11:0] > 2048) ? 32'd2048 : {20'd0, data[11:0]};
    if (address < LUMA_W0) return {24'd0, data[7:0]};
    return data;
  endfunction

  task automatic drive_address(bit write, logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'b010;
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // Finish the data phase of a transfer whose address phase the last edge sampled, or give up when hresetn falls
  task automatic finish_transfer(bit write, logic [11:0] address, logic [31:0] data, bit expect_error, int allowed_waits,
                                 output logic [31:0] read_data, output bit completed);
    int waits = 0;
    bit error_first = 0;
    logic response = 1'bx;
    completed = 0;
    read_data = 'x;
    @(negedge hclk);
    drive_idle();
    hwdata = write ? data : $urandom;
    for (int cycle = 0; ; cycle++) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) return;
      if (cycle > SETTLE_WAITS + 8) begin
        problem($sformatf("transfer at 0x%03h did not end", address));
        return;
      end
      if (hreadyout === 1'b1) begin
        response = hresp;
        read_data = hrdata;
        break;
      end
      if (hreadyout === 1'b0 && hresp === 1'b0 && !error_first) begin
        waits++;
      end
      else if (hreadyout === 1'b0 && hresp === 1'b1 && !error_first) begin
        error_first = 1;
      end
      else begin
        problem($sformatf("hreadyout %b and hresp %b in the data phase at 0x%03h", hreadyout, hresp, address));
        return;
      end
    end
    completed = 1;
    phase_transfers[phase]++;
    if (expect_error && !(error_first && response === 1'b1))
      problem($sformatf("%s 0x%03h: expected a two-cycle ERROR", write ? "write" : "read", address));
    if (!expect_error && (error_first || response !== 1'b0))
      problem($sformatf("%s 0x%03h: expected OKAY", write ? "write" : "read", address));
    if (waits > allowed_waits)
      problem($sformatf("%s 0x%03h: %0d wait states, at most %0d allowed", write ? "write" : "read", address, waits, allowed_waits));
    if (!write && !expect_error) begin
      reads++;
      if ($isunknown(read_data)) begin
        read_unknown++;
        phase_unknown[phase]++;
      end
    end
    if (write && !expect_error && programmed.exists(address)) programmed[address] = read_back(address, data);
  endtask

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
                          output logic [31:0] read_data, output bit completed);
    @(negedge hclk);
    drive_address(write, address);
    @(posedge hclk);
    if (hready !== 1'b1) problem($sformatf("address phase at 0x%03h met hready %b", address, hready));
    finish_transfer(write, address, data, expect_error, 0, read_data, completed);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    transfer(1'b1, address, data, 1'b0, unused, completed);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    bit completed;
    transfer(1'b0, address, '0, 1'b0, data, completed);
    if (completed && (data & mask) !== (value & mask))
      problem($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic program_set(logic [11:0] budget);
    for (int index = 0; index < 39; index++) begin
      logic [11:0] address = set_address(index);
      logic [31:0] data;
      if (index == 0) data = {20'd0, budget};
      else if (index <= 6) data = 32'(8 + 4 * index);
      else data = {4{8'(16 + index)}};
      programmed[address] = 'x;
      write_ok(address, data);
    end
  endtask

  task automatic expect_set_kept(string what);
    for (int index = 0; index < 39; index++) begin
      logic [11:0] address = set_address(index);
      expect_read(address, programmed[address], '1, what);
    end
  endtask

  // Reads of every kind and an ERROR, until traffic_stop is set
  int background_index = 0;
  logic [31:0] status_seen = 'x;

  task automatic background_transfer();
    logic [31:0] data;
    bit completed;
    logic [11:0] address = set_address(background_index % 39);
    case (background_index % 5)
      0: expect_read(ID, id_value, '1, "ID");
      1: expect_read(address, programmed[address], '1, "programmed register");
      2: begin
        transfer(1'b0, STATUS, '0, 1'b0, data, completed);
        if (completed && data !== status_seen) $display("STATUS reads %h from %0t", data, $time);
        if (completed) status_seen = data;
      end
      3: transfer(1'b1, ID, 32'h1, 1'b1, data, completed);
      default: expect_read(CTRL, '0, '0, "CTRL");
    endcase
    background_index++;
  endtask

  bit traffic_stop = 0;

  task automatic background_traffic();
    while (!traffic_stop) background_transfer();
  endtask

  //--------------------------------------------------------------------------
  // Pixel source
  //--------------------------------------------------------------------------

  int sample_number = 0;
  int frame_index = 0;

  function automatic logic [9:0] sample_value(int index);
    return 10'(300 + 3 * (index % 64) + (index / 64) % 50 + $urandom_range(0, 7));
  endfunction

  task automatic drive_sample(bit valid, bit sof);
    @(negedge core_clk);
    pix_valid = valid;
    pix_sof = sof;
    pix_data = valid ? sample_value(sample_number++) : 10'($urandom);
  endtask

  task automatic idle_pixels(int cycles);
    repeat (cycles) drive_sample(1'b0, 1'($urandom));
  endtask

  // Send a frame, stopping before sample stop_at or when core_rst_n falls
  task automatic send_frame(int slices, int budget, int stop_at = -1, int from_sample = 0);
    for (int index = from_sample; index < slices * SLICE_SAMPLES; index++) begin
      if (index == stop_at || core_rst_n !== 1'b1) return;
      frame_index = index;
      drive_sample(1'b1, index == 0);
      if (index % SLICE_SAMPLES == SLICE_SAMPLES - 1) expected_budgets.push_back(budget);
    end

    // Drop pix_valid at once, or the last sample would be taken again
    drive_sample(1'b0, 1'b0);
  endtask

  // Samples while core_rst_n is held, with pix_sof from the third edge, where the core no longer takes them
  // Each sample is driven at a falling edge, so the count of reset edges there is one less than at its own edge.
  task automatic hold_core_reset();
    forever begin
      @(negedge core_clk);
      if (core_reset_edges >= CORE_RESET_CYCLES) break;
      pix_valid = 1'b1;
      pix_sof = (core_reset_edges >= 2);
      pix_data = sample_value(sample_number++);
    end
  endtask

  // Release core_rst_n at the falling edge where hold_core_reset ended, with a pix_sof at E0 and E0+1 that must be discarded
  task automatic release_core_reset();
    core_rst_n = 1'b1;
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    pix_data = sample_value(sample_number++);
    drive_sample(1'b1, 1'b1);
  endtask

  task automatic drain(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive_sample(1'b0, 1'($urandom));
      if (expected_budgets.size() == 0 && open_words < 0 && cycle > 400) break;
    end
    if (expected_budgets.size() || open_words >= 0)
      problem($sformatf("%0d slices still expected after %0d cycles", expected_budgets.size() + (open_words >= 0), cycles));
  endtask

  //--------------------------------------------------------------------------
  // Resets in traffic
  //--------------------------------------------------------------------------

  function automatic string traffic_note(string bus);
    string sending = (open_words >= 0) ? $sformatf("%0d of %0d words of a slice sent", open_words, open_budget) : "no slice being sent";
    return $sformatf("sample %0d of slice %0d in, %s, bus in %s", frame_index % SLICE_SAMPLES, frame_index / SLICE_SAMPLES,
                     sending, bus);
  endfunction

  // hresetn in the first cycle of an ERROR response, with a write presented while it is held, and a read at H0
  task automatic fabric_reset_in_error(logic [31:0] status_value, logic [31:0] status_mask);
    logic [31:0] data;
    bit completed;
    @(negedge hclk);
    drive_address(1'b1, ID);
    @(posedge hclk);
    @(negedge hclk);
    drive_idle();
    if (hreadyout !== 1'b0 || hresp !== 1'b1)
      problem($sformatf("no first ERROR cycle before hresetn (hreadyout %b, hresp %b)", hreadyout, hresp));
    phase_traffic[phase] = traffic_note("the first cycle of an ERROR response");
    hresetn = 1'b0;
    hold_fabric_reset();
    hresetn = 1'b1;
    drive_address(1'b0, STATUS);
    @(posedge hclk);
    finish_transfer(1'b0, STATUS, '0, 1'b0, SETTLE_WAITS, data, completed);
    if (!completed || (data & status_mask) !== (status_value & status_mask))
      problem($sformatf("STATUS read at H0: %h, expected %h under mask %h", data, status_value, status_mask));
  endtask

  // A write of BUDGET stays on the bus while hresetn is held and must not be taken
  // Ends at the falling edge after the last reset edge, where the caller releases hresetn.
  task automatic hold_fabric_reset();
    while (fabric_reset_edges < FABRIC_RESET_CYCLES) begin
      drive_address(1'b1, BUDGET);
      hwdata = $urandom;
      @(negedge hclk);
    end
  endtask

  // Both resets at one instant in the data phase of a read, and hresetn released with a read at H0
  // Both resets fall where core_clk falls too, so that no core edge races the assignment.
  task automatic both_resets_in_read();
    logic [31:0] data;
    bit completed;
    do @(negedge hclk); while (int'($realtime / FABRIC_PERIOD_NS) % 2 == 0);
    drive_address(1'b0, STATUS);
    @(posedge hclk);
    @(negedge hclk);
    drive_idle();
    phase_traffic[phase] = traffic_note("the data phase of a STATUS read");
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    hold_fabric_reset();
    hresetn = 1'b1;
    drive_address(1'b0, STATUS);
    @(posedge hclk);
    finish_transfer(1'b0, STATUS, '0, 1'b0, SETTLE_WAITS, data, completed);
    if (!completed || data !== CORE_DEFAULTS)
      problem($sformatf("STATUS read at H0 after both resets: %h, expected %h", data, CORE_DEFAULTS));
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Send a frame with reads and ERROR writes on the bus meanwhile
  task automatic frame_with_traffic(int slices, int budget);
    traffic_stop = 0;
    fork
      begin
        send_frame(slices, budget);
        traffic_stop = 1;
      end
      background_traffic();
    join
  endtask

  initial begin
    int base_budget;
    logic [31:0] data;
    bit completed;

    // Phase 1: both resets from X at their minimum lengths, with quiet inputs
    start_phase(0);
    fork
      begin
        while (core_reset_edges < CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        while (fabric_reset_edges < FABRIC_RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    idle_pixels(IDLE_CYCLES);
    $display("both resets released after %0d core_clk and %0d hclk edges", phase_core_length[0], phase_fabric_length[0]);

    // Reset values, an ERROR, the whole set and a commit
    transfer(1'b0, ID, '0, 1'b0, data, completed);
    id_value = data;
    $display("ID reads %h", data);
    if (data[31:16] !== 16'h4D45 || data[7:0] !== 8'h01) problem($sformatf("ID reads %h", data));
    expect_read(STATUS, CORE_DEFAULTS, '1, "STATUS after power-up");
    write_ok(CTRL, 32'h0);
    transfer(1'b1, ID, 32'h1, 1'b1, data, completed);
    base_budget = 64;
    program_set(12'(base_budget));
    expect_set_kept("programmed set");
    write_ok(CTRL, 32'h1);
    expect_read(CTRL, PENDING, '1, "CTRL after COMMIT");
    idle_pixels(FRAME_GAP);
    $display("sending a frame of 2 slices with budget %0d", base_budget);
    frame_with_traffic(2, base_budget);
    drain(DRAIN_CYCLES);
    expect_read(STATUS, 32'h0, ~TRUNCATED, "STATUS after the committed frame");

    // Phase 2: core_rst_n alone while a slice is sent and the bus runs
    start_phase(1);
    traffic_stop = 0;
    fork
      begin
        $display("sending a frame of 2 slices with budget %0d, core_rst_n at sample %0d of slice 1", base_budget, RESET_SAMPLE);
        send_frame(2, base_budget, SLICE_SAMPLES + RESET_SAMPLE);
        @(negedge core_clk);
        phase_traffic[phase] = traffic_note("a stream of reads and ERROR writes");
        core_rst_n = 1'b0;
        pix_valid = 1'b1;
        pix_sof = 1'b0;
        pix_data = sample_value(sample_number++);
        hold_core_reset();
        release_core_reset();
        $display("core_rst_n released after %0d edges, %0d samples without pix_sof follow", phase_core_length[phase], DISCARD_SAMPLES);
        repeat (DISCARD_SAMPLES) drive_sample(1'b1, 1'b0);
        idle_pixels(FRAME_GAP);
        traffic_stop = 1;
      end
      background_traffic();
    join
    expect_read(STATUS, CORE_DEFAULTS, '1, "STATUS after core_rst_n alone");
    expect_set_kept("programmed set after core_rst_n alone");
    $display("sending a frame of 2 slices with the reset values");
    frame_with_traffic(2, RESET_BUDGET);
    drain(DRAIN_CYCLES);
    expect_read(STATUS, CORE_DEFAULTS, ~TRUNCATED, "STATUS after the frame that followed core_rst_n");

    // Load the programmed set again, so that the core does not run on its reset values
    write_ok(CTRL, 32'h1);
    idle_pixels(FRAME_GAP);

    // Phase 3: hresetn alone while a slice is sent, with a commit pending
    start_phase(2);
    traffic_stop = 0;
    fork
      begin
        $display("sending a frame of 3 slices with budget %0d, hresetn at sample %0d of slice 1", base_budget, RESET_SAMPLE);
        send_frame(3, base_budget, SLICE_SAMPLES + RESET_SAMPLE);
        traffic_stop = 1;
        send_frame(3, base_budget, -1, SLICE_SAMPLES + RESET_SAMPLE);
      end
      begin
        write_ok(STATUS, TRUNCATED | DROPPED);
        wait_fabric(200);
        expect_read(STATUS, 32'h0, PENDING | LOAD_BUSY | CORE_DEFAULTS | DROPPED, "STATUS once the set is loaded");
        write_ok(BUDGET, 32'd96);
        write_ok(CTRL, 32'h1);
        expect_read(CTRL, PENDING, '1, "CTRL after a COMMIT within the frame");
        background_traffic();
        fabric_reset_in_error(32'h0, PENDING | LOAD_BUSY | CORE_DEFAULTS);
        $display("hresetn released after %0d edges, STATUS read at H0", phase_fabric_length[phase]);
        expect_set_kept("programmed set after hresetn alone");
      end
    join
    drain(DRAIN_CYCLES);
    expect_read(STATUS, 32'h0, PENDING | LOAD_BUSY | CORE_DEFAULTS | DROPPED, "STATUS after hresetn alone");

    // The commit was cancelled, so the next frame keeps the loaded budget
    idle_pixels(FRAME_GAP);
    $display("sending a frame of 1 slice, still with budget %0d", base_budget);
    frame_with_traffic(1, base_budget);
    drain(DRAIN_CYCLES);

    // Phase 4: both resets at one instant while a slice is sent and a read is in its data phase
    start_phase(3);
    traffic_stop = 0;
    fork
      begin
        $display("sending a frame of 2 slices with budget %0d, both resets at sample %0d of slice 1", base_budget, RESET_SAMPLE);
        send_frame(2, base_budget, SLICE_SAMPLES + RESET_SAMPLE);
        traffic_stop = 1;
        send_frame(2, base_budget, -1, SLICE_SAMPLES + RESET_SAMPLE);
        hold_core_reset();
        release_core_reset();
        $display("core_rst_n released after %0d edges, a frame of 2 slices with the reset values starts at E0+2",
                 phase_core_length[phase]);
        send_frame(2, RESET_BUDGET);
      end
      begin
        background_traffic();
        both_resets_in_read();
        $display("hresetn released after %0d edges, STATUS read at H0", phase_fabric_length[phase]);
        expect_set_kept("programmed set after both resets");
      end
    join
    drain(DRAIN_CYCLES);
    expect_read(STATUS, CORE_DEFAULTS, ~TRUNCATED, "STATUS after both resets");

    // A commit after both resets loads the kept set
    write_ok(CTRL, 32'h1);
    idle_pixels(FRAME_GAP);
    $display("sending a frame of 1 slice with the kept budget of 96");
    frame_with_traffic(1, 96);
    drain(DRAIN_CYCLES);
    expect_read(STATUS, 32'h0, ~TRUNCATED, "STATUS after the last commit");
    end_phase();

    judge();
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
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

    $display("reset phase           core_rst_n  hresetn  transfers  slices  cut  unknown  problems  us     result");
    for (int number = 0; number < PHASES; number++) begin
      $display("%-20s  %10s  %7s  %9d  %6d  %3d  %7d  %8d  %5.1f  %s", phase_names[number],
               phase_core_length[number] ? $sformatf("%0d", phase_core_length[number]) : "-",
               phase_fabric_length[number] ? $sformatf("%0d", phase_fabric_length[number]) : "-",
               phase_transfers[number], phase_slices[number], phase_cut[number], phase_unknown[number],
               phase_problems[number], (phase_end[number] - phase_start[number]) / 1000.0,
               (phase_problems[number] || phase_unknown[number]) ? "FAIL" : "pass");
      $display("%-20s  traffic at the reset: %s", "", phase_traffic[number]);
    end
    if (problems) failed++;

    if (failed == 0) begin
      $display("XCHECK PASS: no control output unknown after the resets");
    end
    else begin
      $error("XCHECK FAIL: %0d checks saw unknown values or wrong behaviour", failed);
    end
  endtask

endmodule
