// Mezzanine encoder testbench

`timescale 1ns/1ps

module mezz_enc_tb;

  import mezz_enc_tb_pkg::*;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h008;
  localparam logic [11:0] BUDGET = 12'h00C;
  localparam logic [11:0] SCALE0 = 12'h010;
  localparam logic [11:0] LUMA_W0 = 12'h100;
  localparam logic [11:0] CHROMA_W0 = 12'h140;

  localparam int PENDING_BIT = 0;
  localparam int BUSY_BIT = 1;
  localparam int DEFAULTS_BIT = 2;
  localparam int TRUNCATED_BIT = 3;
  localparam int DROPPED_BIT = 4;

  localparam int LATENCY_LIMIT = 400;
  localparam int SLICE_PERIOD_LIMIT = 8192;
  localparam int POOL_WORDS = 262144;
  localparam int CASE_SAMPLES = 262144;
  localparam int RING = 65536;

  // Ports
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        hclk = 0;
  logic        hresetn = 0;
  logic        pix_valid = 0;
  logic        pix_sof = 0;
  logic [9:0]  pix_data = '0;
  wire         bs_valid;
  wire         bs_first;
  wire         bs_last;
  wire  [63:0] bs_data;
  wire         frame_sync;
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [17:0] scan_in = '0;
  wire  [17:0] scan_out;

  logic        hready_low = 0;
  assign hready = hready_low ? 1'b0 : hreadyout;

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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string  test_name = "workload";
  string  case_root = "tests/cases";
  int     seed = 1;
  real    core_period = 1.0;
  real    hclk_period = 2.5;
  real    watchdog_ns = 1.0e6;
  int     num_cand = 0;
  int     errors = 0;

  // Bench random numbers, the same in every simulator
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random_word() % limit);
  endfunction

  // Verdict
  task automatic fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, text);
    if (errors == 30) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // Clocks
  initial begin
    real phase;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    repeat (4) void'(random_word());
    phase = 0.05 + real'(random_below(1000)) / 1000.0 * 2.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // Sample ring: the core edge that sampled each sent sample
  longint sample_seq = 0;
  longint ring_seq [RING];
  longint ring_edge [RING];

  // Pool of expected words: {bs_first, bs_last, bs_data}
  logic [65:0] pool [0:POOL_WORDS-1];
  int          pool_top = 0;

  typedef struct packed {
    int          alternatives;
    logic [2:0][31:0] start;
    logic [2:0][31:0] length;
    logic [2:0][7:0]  set_id;
    longint      last_key;
  } expected_slice_t;

  expected_slice_t expected [$];

  // Core-side monitor state
  longint core_edge = 0;
  int     reset_edges = 0;
  localparam int RESET_TAKES = 3;  // edges that sample core_rst_n at 0 before the outputs stop
  int     since_release = 0;
  bit     core_armed = 0;
  bit     in_frame = 0;
  int     slice_fill = 0;
  bit     sync_due1 = 0;
  bit     sync_due2 = 0;
  int     sofs_accepted = 0;
  int     drops_predicted = 0;

  // Output slice state
  bit          in_slice = 0;
  expected_slice_t current;
  int          slice_words = 0;
  logic [63:0] slice_buffer [MAX_BUDGET];
  bit [2:0]    alternative_ok;
  bit          mismatch_reported = 0;
  longint      first_word_edge = 0;
  int          slices_done = 0;
  int          slices_cut = 0;
  int          last_alternative = -1;
  int          leading_set = -1;
  int          headers_seen = 0;
  int          slice_alternative [$];
  longint      slice_first_edges [$];
  int          latency_max = 0;
  int          truncated_seen = 0;
  int          truncated_since_clear = 0;
  int          words_seen = 0;

  // AHB master results
  localparam int OPS = 64;
  bit          op_sel [OPS];
  bit [1:0]    op_trans [OPS];
  bit          op_write [OPS];
  logic [11:0] op_addr [OPS];
  logic [2:0]  op_size [OPS];
  logic [31:0] op_wdata [OPS];
  logic [31:0] op_rdata [OPS];
  bit          op_error [OPS];
  int          op_waits [OPS];
  bit          bus_busy = 0;
  int          allowed_waits = 0;
  real         last_commit_ns = -1.0e9;

  // Programmed set as written over the bus
  logic [31:0] shadow [39];
  bit          shadow_known [39];

  //--------------------------------------------------------------------------
  // Core-side monitor
  //--------------------------------------------------------------------------

  function automatic string word_text(logic [65:0] word);
    return $sformatf("first=%0b last=%0b data=%016h", word[65], word[64], word[63:0]);
  endfunction

  task automatic abandon_slice();
    if (in_slice) begin
      slices_cut++;
      $display("  %0.1f ns: slice cut after %0d words by core reset", $realtime, slice_words);
    end
    in_slice = 0;
    expected.delete();
  endtask

  task automatic start_slice();
    if (in_slice) begin
      fail($sformatf("bs_first after %0d words of a slice without bs_last", slice_words));
      in_slice = 0;
    end
    in_slice = 1;
    slice_words = 0;
    first_word_edge = core_edge;
    mismatch_reported = 0;
    if (expected.size() == 0) begin
      fail("a slice begins on bs_data where none is expected");
      current = '0;
    end
    else current = expected.pop_front();
    alternative_ok = '0;
    for (int a = 0; a < current.alternatives; a++) alternative_ok[a] = 1;
  endtask

  task automatic take_word();
    logic [65:0] seen;
    seen = {bs_first, bs_last, bs_data};
    words_seen++;
    if (^seen === 1'bx) fail($sformatf("unknown bits on the bitstream: %s", word_text(seen)));
    if (bs_first) start_slice();
    else if (!in_slice) begin
      fail($sformatf("word outside a slice: %s", word_text(seen)));
      return;
    end

    if (slice_words >= MAX_BUDGET) begin
      fail("slice longer than 2,048 words");
      in_slice = 0;
      return;
    end
    slice_buffer[slice_words] = bs_data;

    // Compare with each allowed outcome
    for (int a = 0; a < current.alternatives; a++)
      if (alternative_ok[a] && (slice_words >= current.length[a] || pool[current.start[a] + slice_words] !== seen))
        alternative_ok[a] = 0;
    if (current.alternatives > 0 && alternative_ok == 0 && !mismatch_reported) begin
      mismatch_reported = 1;
      for (int a = 0; a < current.alternatives; a++)
        fail($sformatf("slice %0d word %0d: expected (outcome %0d) %s, seen %s", slices_done, slice_words, a,
                       slice_words < current.length[a] ? word_text(pool[current.start[a] + slice_words]) : "no word",
                       word_text(seen)));
    end
    slice_words++;

    // Publish which set the header points to
    if (slice_words == 2) begin
      int count = 0;
      leading_set = -1;
      for (int a = 0; a < current.alternatives; a++)
        if (alternative_ok[a]) begin
          count++;
          leading_set = current.set_id[a];
        end
      if (count != 1) leading_set = -1;
      headers_seen++;
    end

    if (bs_last) end_slice();
  endtask

  task automatic end_slice();
    int matched = -1;
    int latency;
    longint key;
    in_slice = 0;
    for (int a = 0; a < current.alternatives; a++)
      if (matched < 0 && alternative_ok[a] && slice_words == current.length[a]) matched = a;
    if (current.alternatives > 0 && matched < 0 && !mismatch_reported)
      fail($sformatf("slice %0d ends after %0d words, expected %0d", slices_done, slice_words, current.length[0]));

    check_slice_code();

    key = current.last_key;
    if (current.alternatives > 0 && key >= 0) begin
      if (ring_seq[key % RING] != key) fail($sformatf("slice %0d: its last sample is too old to time", slices_done));
      else begin
        latency = int'(first_word_edge - ring_edge[key % RING]);
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT || latency <= 0)
          fail($sformatf("slice %0d: latency %0d cycles, limit %0d", slices_done, latency, LATENCY_LIMIT));
      end
    end

    last_alternative = (matched < 0) ? -1 : int'(current.set_id[matched]);
    slice_alternative.push_back(last_alternative);
    slice_first_edges.push_back(first_word_edge);
    slices_done++;
  endtask

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      since_release = 0;
      in_frame = 0;
      slice_fill = 0;
      sync_due1 = 0;
      sync_due2 = 0;
      // The core takes core_rst_n through a two-flop synchronizer, so words
      // may still leave at the first three edges that sample the reset.
      if (reset_edges <= RESET_TAKES && core_armed) begin
        if (bs_valid === 1'b1) take_word();
      end
      else if (reset_edges > RESET_TAKES) begin
        if (reset_edges == RESET_TAKES + 1) begin
          abandon_slice();
          truncated_since_clear = 0;
        end
        if (core_armed && (bs_valid !== 1'b0 || frame_sync !== 1'b0))
          fail($sformatf("bs_valid=%b frame_sync=%b during core reset", bs_valid, frame_sync));
        core_armed = 1;
      end
    end
    else begin
      // The specification's minimum is 4 core_clk cycles; a shorter pulse is a bench error
      if (reset_edges > 0 && reset_edges < 4)
        fail($sformatf("core reset of %0d edges, below the 4-cycle minimum", reset_edges));
      reset_edges = 0;
      since_release++;
      if (core_armed) begin
        if ($isunknown({bs_valid, bs_first, bs_last, frame_sync}))
          fail($sformatf("unknown control output: bs_valid=%b bs_first=%b bs_last=%b frame_sync=%b",
                         bs_valid, bs_first, bs_last, frame_sync));

        // Check frame_sync two edges after each accepted pix_sof
        if (frame_sync !== sync_due1)
          fail($sformatf("frame_sync=%b at core edge %0d, expected %0b", frame_sync, core_edge, sync_due1));
        sync_due1 = sync_due2;
        sync_due2 = 0;

        // Follow the accepted samples
        if (pix_valid === 1'b1 && since_release >= 3) begin
          if (pix_sof === 1'b1) begin
            if (in_frame && slice_fill != 0) drops_predicted++;
            in_frame = 1;
            slice_fill = 0;
            sync_due2 = 1;
            sofs_accepted++;
          end
          if (in_frame) slice_fill = (slice_fill + 1) % SLICE_SAMPLES;
        end

        if (bs_valid === 1'b1) take_word();
        else if (bs_first !== 1'b0 || bs_last !== 1'b0)
          fail($sformatf("bs_first=%b bs_last=%b while bs_valid is 0", bs_first, bs_last));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Decoder of a finished slice
  //--------------------------------------------------------------------------

  int  read_position;
  int  read_limit;

  function automatic int next_bit();
    int bit_value;
    if (read_position >= read_limit) return -1;
    bit_value = slice_buffer[2 + read_position / 64][63 - read_position % 64];
    read_position++;
    return bit_value;
  endfunction

  // Exp-Golomb value; -1 when the bits run out, -2 on a code too long
  function automatic int next_ue();
    int zeros = 0;
    int b;
    int value = 1;
    forever begin
      b = next_bit();
      if (b < 0) return -1;
      if (b == 1) break;
      zeros++;
      if (zeros > 14) return -2;
    end
    for (int i = 0; i < zeros; i++) begin
      b = next_bit();
      if (b < 0) return -1;
      value = value * 2 + b;
    end
    return value - 1;
  endfunction

  // Parse the payload: 0 when all 16 macroblocks end, 1 when the bits run out, 2 on bad syntax
  function automatic int parse_payload(output string why);
    int predictor [3];
    predictor = '{0, 0, 0};
    why = "";
    for (int m = 0; m < 16; m++)
      for (int j = 0; j < 8; j++) begin
        int component = (j % 8 == 2 || j % 8 == 6) ? 1 : (j % 8 == 3 || j % 8 == 7) ? 2 : 0;
        int code = next_ue();
        int difference;
        int position = 0;
        if (code == -1) return 1;
        if (code < 0) begin
          why = $sformatf("DC code too long in macroblock %0d block %0d", m, j);
          return 2;
        end
        difference = (code % 2 == 1) ? (code + 1) / 2 : -(code / 2);
        predictor[component] += difference;
        if (predictor[component] > 512 || predictor[component] < -512) begin
          why = $sformatf("DC level %0d out of range in macroblock %0d block %0d", predictor[component], m, j);
          return 2;
        end
        forever begin
          int level;
          int sign;
          code = next_ue();
          if (code == -1) return 1;
          if (code < 0) begin
            why = $sformatf("run code too long in macroblock %0d block %0d", m, j);
            return 2;
          end
          if (code == 0) break;
          position += code;
          if (position > 63) begin
            why = $sformatf("run past position 63 in macroblock %0d block %0d", m, j);
            return 2;
          end
          level = next_ue();
          if (level == -1) return 1;
          if (level < 0 || level + 1 > 8192) begin
            why = $sformatf("level code bad in macroblock %0d block %0d", m, j);
            return 2;
          end
          sign = next_bit();
          if (sign < 0) return 1;
        end
      end
    return 0;
  endfunction

  task automatic check_slice_code();
    logic [63:0] head0;
    logic [63:0] head1;
    int budget;
    int capacity;
    int payload;
    bit truncated;
    int outcome;
    string why;
    if (slice_words < 2) begin
      fail($sformatf("slice %0d has only %0d words", slices_done, slice_words));
      return;
    end
    head0 = slice_buffer[0];
    head1 = slice_buffer[1];
    budget = head1[59:48];
    capacity = 64 * (budget - 2);
    payload = head0[19:0];
    truncated = head0[54];
    if (truncated) begin
      truncated_seen++;
      truncated_since_clear++;
    end

    if (head0[63:56] != 8'hE5 || head0[53:48] != 0 || head1[63:60] != 0)
      fail($sformatf("slice %0d: bad header %016h %016h", slices_done, head0, head1));
    if (head0[55] != (head0[47:32] == 0))
      fail($sformatf("slice %0d: first-slice bit %0b with slice number %0d", slices_done, head0[55], head0[47:32]));
    if (budget < 8 || budget > MAX_BUDGET || slice_words != budget)
      fail($sformatf("slice %0d: %0d words sent, header budget %0d", slices_done, slice_words, budget));
    if (head0[31:20] == 0 || (truncated && head0[31:20] != 12'hFFF))
      fail($sformatf("slice %0d: lambda code %0d with truncated %0b", slices_done, head0[31:20], truncated));
    for (int m = 0; m < 16; m++)
      if (head1[3 * m +: 3] >= num_cand)
        fail($sformatf("slice %0d: macroblock %0d has candidate %0d of %0d", slices_done, m, head1[3 * m +: 3], num_cand));
    if (payload > capacity || (truncated && payload != capacity)) begin
      fail($sformatf("slice %0d: payload %0d bits, capacity %0d, truncated %0b", slices_done, payload, capacity, truncated));
      return;
    end
    if (slice_words != budget) return;

    // Parse exactly P bits, then demand zero padding
    read_position = 0;
    read_limit = payload;
    outcome = parse_payload(why);
    if (outcome == 2)
      fail($sformatf("slice %0d: %s at payload bit %0d", slices_done, why, read_position));
    else if (!truncated && outcome == 1)
      fail($sformatf("slice %0d: code runs past P = %0d bits", slices_done, payload));
    else if (!truncated && read_position != payload)
      fail($sformatf("slice %0d: code ends at bit %0d, header P = %0d", slices_done, read_position, payload));
    else if (truncated && outcome == 0)
      fail($sformatf("slice %0d: truncated, but its code ends at bit %0d of %0d", slices_done, read_position, payload));
    read_limit = capacity;
    for (int p = payload; p < capacity; p++)
      if (next_bit() != 0) begin
        fail($sformatf("slice %0d: padding bit %0d is not 0", slices_done, p));
        break;
      end
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite monitor and master
  //--------------------------------------------------------------------------

  longint hclk_edge = 0;
  longint fabric_release_edge = -100;
  int     hreset_edges = 0;
  bit     fabric_armed = 0;
  bit     error_first = 0;

  always @(posedge hclk) begin
    hclk_edge++;
    if (hresetn !== 1'b1) begin
      hreset_edges++;
      error_first = 0;
      if (hreset_edges >= 2) begin
        if (fabric_armed && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("hreadyout=%b hresp=%b during hresetn", hreadyout, hresp));
        fabric_armed = 1;
      end
    end
    else begin
      if (hreset_edges != 0) fabric_release_edge = hclk_edge;
      hreset_edges = 0;
      if (fabric_armed) begin
        if ($isunknown({hreadyout, hresp}))
          fail($sformatf("unknown hreadyout=%b hresp=%b", hreadyout, hresp));
        if (error_first && !(hresp && hreadyout))
          fail("ERROR response not completed in its second cycle");
        if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response without its first cycle");
        error_first = hresp === 1'b1 && hreadyout === 1'b0;
      end
    end
  end

  task automatic bus_acquire();
    while (bus_busy) @(negedge hclk);
    bus_busy = 1;
  endtask

  task automatic bus_release();
    bus_busy = 0;
  endtask

  task automatic drive_address(int index, int count);
    if (index < count) begin
      hsel = op_sel[index];
      htrans = op_trans[index];
      hwrite = op_write[index];
      haddr = op_addr[index];
      hsize = op_size[index];
    end
    else begin
      hsel = 0;
      htrans = 2'b00;
      hwrite = 0;
      haddr = 12'(random_word());
      hsize = 3'b010;
    end
  endtask

  function automatic void set_op(int index, bit write, logic [11:0] addr, logic [31:0] data);
    op_sel[index] = 1;
    op_trans[index] = 2'b10;
    op_write[index] = write;
    op_addr[index] = addr;
    op_size[index] = 3'b010;
    op_wdata[index] = data;
    op_rdata[index] = 'x;
    op_error[index] = 0;
    op_waits[index] = 0;
  endfunction

  // Run ops 0..count-1 back to back; aborted when hresetn falls
  task automatic ahb_run(int count, output bit aborted, input bit at_once = 0);
    int address_index = 0;
    int data_index = -1;
    bit ready;
    aborted = 0;
    if (!at_once) @(negedge hclk);
    drive_address(0, count);
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      ready = hready;
      if (data_index >= 0) begin
        if (!ready) op_waits[data_index]++;
        else begin
          op_rdata[data_index] = hrdata;
          op_error[data_index] = hresp;
        end
      end
      if (ready) begin
        data_index = (address_index < count) ? address_index : -1;
        address_index++;
        if (data_index < 0) break;
      end
      @(negedge hclk);
      if (ready) begin
        drive_address(address_index, count);
        hwdata = op_write[data_index] ? op_wdata[data_index] : 32'(random_word());
      end
    end
    @(negedge hclk);
    drive_address(count, count);
  endtask

  function automatic bit is_programmed(logic [11:0] addr);
    return addr == BUDGET || (addr >= SCALE0 && addr <= 12'h024 && addr[1:0] == 0) ||
           (addr >= LUMA_W0 && addr <= 12'h17C && addr[1:0] == 0);
  endfunction

  function automatic int shadow_index(logic [11:0] addr);
    if (addr == BUDGET) return 0;
    if (addr < LUMA_W0) return 1 + (addr - SCALE0) / 4;
    return 7 + (addr - LUMA_W0) / 4;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr == BUDGET) return 32'h0000_0FFF;
    if (addr < LUMA_W0) return 32'h0000_00FF;
    return 32'hFFFF_FFFF;
  endfunction

  // One transfer: checks the response against expect_error and the wait states
  task automatic ahb_access(bit write, logic [11:0] addr, logic [31:0] data, bit expect_error, output logic [31:0] read_data);
    bit aborted;
    int waits_allowed;
    longint started;
    bus_acquire();
    started = hclk_edge;
    set_op(0, write, addr, data);
    ahb_run(1, aborted);
    bus_release();
    waits_allowed = (fabric_release_edge >= started - 8) ? 4 : allowed_waits;
    read_data = op_rdata[0];
    if (aborted) return;
    if (op_error[0] != expect_error)
      fail($sformatf("%s 0x%03h: %s response, expected %s", write ? "write" : "read", addr,
                     op_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    if (!op_error[0] && op_waits[0] > waits_allowed)
      fail($sformatf("%s 0x%03h: %0d wait states", write ? "write" : "read", addr, op_waits[0]));
    if (!write && !op_error[0] && $isunknown(op_rdata[0]))
      fail($sformatf("read 0x%03h: unknown data %h", addr, op_rdata[0]));
    if (write && !op_error[0] && is_programmed(addr)) begin
      shadow[shadow_index(addr)] = data & register_mask(addr);
      shadow_known[shadow_index(addr)] = 1;
    end
    if (write && !op_error[0] && addr == CTRL && data[0]) last_commit_ns = $realtime;
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1, addr, data, 0, ignored);
  endtask

  task automatic write_error(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1, addr, data, 1, ignored);
  endtask

  task automatic read_ok(logic [11:0] addr, output logic [31:0] data);
    ahb_access(0, addr, '0, 0, data);
  endtask

  logic [31:0] last_status = '0;

  task automatic read_status(output logic [31:0] status);
    read_ok(STATUS, status);
    last_status = status;
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== value) fail($sformatf("%s: 0x%03h reads %h, expected %h", what, addr, data, value));
  endtask

  // Poll STATUS until no commit is pending and the core holds no load
  task automatic wait_commit_idle(int limit = 40000);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[PENDING_BIT] === 1'b0 && status[BUSY_BIT] === 1'b0) return;
      repeat (4) @(negedge hclk);
    end
    fail("COMMIT_PENDING or LOAD_BUSY never cleared");
  endtask

  task automatic wait_status_bit(int index, bit value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[index] === value) return;
    end
    fail($sformatf("%s: STATUS bit %0d did not read %0b within %0d reads", what, index, value, limit));
  endtask

  function automatic logic [31:0] set_register(reg_set_t set, int index);
    if (index == 0) return {20'd0, set.budget};
    if (index < 7) return {24'd0, set.scale[index - 1]};
    if (index < 23) return {set.luma_w[4 * (index - 7) + 3], set.luma_w[4 * (index - 7) + 2],
                            set.luma_w[4 * (index - 7) + 1], set.luma_w[4 * (index - 7)]};
    return {set.chroma_w[4 * (index - 23) + 3], set.chroma_w[4 * (index - 23) + 2],
            set.chroma_w[4 * (index - 23) + 1], set.chroma_w[4 * (index - 23)]};
  endfunction

  function automatic logic [11:0] set_address(int index);
    if (index == 0) return BUDGET;
    if (index < 7) return SCALE0 + 12'(4 * (index - 1));
    if (index < 23) return LUMA_W0 + 12'(4 * (index - 7));
    return CHROMA_W0 + 12'(4 * (index - 23));
  endfunction

  task automatic program_set(reg_set_t set);
    wait_commit_idle();
    for (int i = 0; i < 39; i++) write_ok(set_address(i), set_register(set, i));
  endtask

  task automatic commit();
    write_ok(CTRL, 32'd1);
  endtask

  task automatic check_programmed_kept(string what);
    for (int i = 0; i < 39; i++)
      if (shadow_known[i]) expect_register(set_address(i), shadow[i], what);
  endtask

  task automatic read_id();
    logic [31:0] id;
    read_ok(ID, id);
    num_cand = id[15:8];
    if (id[31:16] != 16'h4D45 || id[7:0] != 8'd1 || num_cand < 3 || num_cand > 6)
      fail($sformatf("ID reads %h", id));
    $display("  ID %h, NUM_CAND %0d", id, num_cand);
  endtask

  //--------------------------------------------------------------------------
  // Pixel driver
  //--------------------------------------------------------------------------

  task automatic send_sample(bit sof, logic [9:0] data);
    @(negedge core_clk);
    pix_valid = 1;
    pix_sof = sof;
    pix_data = data;
    ring_seq[sample_seq % RING] = sample_seq;
    ring_edge[sample_seq % RING] = core_edge + 1;
    sample_seq++;
  endtask

  // Gaps carry random pix_sof and pix_data, which must be ignored
  task automatic idle_core(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      pix_valid = 0;
      pix_sof = random_word() % 2;
      pix_data = 10'(random_word());
    end
  endtask

  // Resets and power-up state
  task automatic randomize_inputs();
    pix_valid = random_word() % 2;
    pix_sof = random_word() % 2;
    pix_data = 10'(random_word());
    hsel = random_word() % 2;
    htrans = 2'(random_word());
    hwrite = random_word() % 2;
    haddr = 12'(random_word());
    hsize = 3'(random_word());
    hwdata = random_word();
  endtask

  task automatic quiet_inputs();
    pix_valid = 0;
    pix_sof = 0;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'b010;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    hazard_epoch++;
    core_rst_n = 1;
  endtask

  task automatic pulse_fabric_reset(int cycles);
    @(negedge hclk);
    hresetn = 0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1;
  endtask

  // Both resets from power-up, with random inputs while they are held
  task automatic power_up(int core_cycles, int fabric_cycles);
    core_rst_n = 0;
    hresetn = 0;
    fork
      begin
        repeat (core_cycles) begin
          @(negedge core_clk);
          randomize_inputs();
        end
      end
      begin
        repeat (fabric_cycles) @(negedge hclk);
      end
    join
    @(negedge core_clk);
    quiet_inputs();
    fork
      begin
        hazard_epoch++;
        core_rst_n = 1;
      end
      begin
        @(negedge hclk);
        hresetn = 1;
      end
    join
    repeat (8) @(negedge hclk);
  endtask

  //--------------------------------------------------------------------------
  // Vector cases
  //--------------------------------------------------------------------------

  // Arrays are filled with ones first, which no line of the files can hold
  logic [11:0] case_pixels [0:CASE_SAMPLES-1];
  logic [79:0] case_events [0:4095];
  int          case_samples = 0;
  int          case_words = 0;
  int          case_slices = 0;
  int          case_dropped = 0;
  int          case_truncated = 0;
  int          case_num_cand = 0;
  int          case_event_count = 0;
  int          case_last_sample [$];
  int          events_done = 0;
  bit          events_waiting = 0;
  bit          stream_done = 0;
  bit          stream_gaps = 0;
  int          gaps_forced = 0;
  longint      case_base = 0;

  task automatic load_case(string name);
    string folder;
    string line;
    string key;
    int value;
    int file;
    int start;
    folder = {case_root, "/", name};
    case_last_sample.delete();
    file = $fopen({folder, "/info.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "/info.txt"});
      finish_run();
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      case (key)
        "num_cand":          case_num_cand = value;
        "slices":            case_slices = value;
        "dropped":           case_dropped = value;
        "truncated":         case_truncated = value;
        "words":             case_words = value;
        "samples":           case_samples = value;
        "slice_last_sample": case_last_sample.push_back(value);
        default: ;
      endcase
    end
    $fclose(file);
    if (case_samples <= 0 || case_samples > CASE_SAMPLES || case_words <= 0 || case_words > POOL_WORDS / 2 ||
        case_last_sample.size() != case_slices) begin
      fail($sformatf("%s/info.txt: samples %0d, words %0d, slices %0d with %0d last samples", folder,
                     case_samples, case_words, case_slices, case_last_sample.size()));
      finish_run();
    end

    for (int i = 0; i < CASE_SAMPLES; i++) case_pixels[i] = '1;
    for (int i = 0; i < 4096; i++) case_events[i] = '1;
    for (int i = 0; i < case_words; i++) pool[i] = '1;
    $readmemh({folder, "/pixels.hex"}, case_pixels, 0, case_samples - 1);
    $readmemh({folder, "/words.hex"}, pool, 0, case_words - 1);
    file = $fopen({folder, "/regs.hex"}, "r");
    case_event_count = 0;
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/regs.hex"}, case_events);
      while (case_event_count < 4096 && case_events[case_event_count] !== '1) case_event_count++;
    end
    if (case_pixels[case_samples - 1] > 12'h7FF || pool[case_words - 1] === '1) begin
      fail($sformatf("%s: pixels.hex or words.hex is shorter than info.txt says", folder));
      finish_run();
    end
    pool_top = case_words;

    // Cut words.hex into slices at bs_first
    start = 0;
    for (int s = 0; s < case_slices; s++) begin
      expected_slice_t slice;
      int length = 1;
      if (!pool[start][65]) begin
        fail($sformatf("%s: words.hex word %0d should open slice %0d", folder, start, s));
        finish_run();
      end
      while (start + length < case_words && !pool[start + length][65]) length++;
      slice = '0;
      slice.alternatives = 1;
      slice.start[0] = start;
      slice.length[0] = length;
      slice.last_key = case_base + case_last_sample[s];
      expected.push_back(slice);
      start += length;
    end
    if (start != case_words) fail($sformatf("%s: words.hex holds %0d words, not %0d", folder, start, case_words));
    $display("  case %s: %0d samples, %0d slices, %0d words, %0d register events, %0d dropped, %0d truncated",
             name, case_samples, case_slices, case_words, case_event_count, case_dropped, case_truncated);
  endtask

  // Register events of regs.hex, in order, each once its sample index is reached
  task automatic run_case_events();
    for (int e = 0; e < case_event_count; e++) begin
      longint index = case_events[e][79:48];
      logic [11:0] addr = case_events[e][43:32];
      logic [31:0] data = case_events[e][31:0];
      while (sample_seq - case_base < index && !stream_done) @(negedge core_clk);
      if (is_programmed(addr)) begin
        events_waiting = 1;
        wait_commit_idle();
        events_waiting = 0;
      end
      write_ok(addr, data);
      events_done = e + 1;
    end
  endtask

  // A pix_sof goes out only once the events before it are done and a COMMIT has had time to cross
  task automatic hold_for_events(int index);
    bit gapped = 0;
    forever begin
      bit pending = 0;
      for (int e = events_done; e < case_event_count; e++)
        if (case_events[e][79:48] <= index) pending = 1;
      if (pending && events_waiting && last_status[PENDING_BIT] === 1'b1) begin
        $display("  note: sample %0d goes out while an event waits for COMMIT_PENDING to clear", index);
        break;
      end
      if (!pending && $realtime - last_commit_ns >= 8 * hclk_period + 8 * core_period) break;
      idle_core(1);
      gapped = 1;
    end
    if (gapped) gaps_forced++;
  endtask

  task automatic run_case_stream(int gap_percent);
    for (int i = 0; i < case_samples; i++) begin
      if (case_pixels[i][10]) hold_for_events(i);
      if (gap_percent > 0 && random_below(100) < gap_percent) idle_core(1 + random_below(4));
      send_sample(case_pixels[i][10], case_pixels[i][9:0]);
    end
    idle_core(1);
    stream_done = 1;
  endtask

  task automatic wait_output(int slices, int limit_cycles, string what);
    for (int i = 0; i < limit_cycles && slices_done < slices; i++) @(negedge core_clk);
    if (slices_done < slices) fail($sformatf("%s: %0d of %0d slices sent", what, slices_done, slices));
    repeat (20) @(negedge core_clk);
    if (expected.size() != 0) fail($sformatf("%s: %0d slices still expected", what, expected.size()));
  endtask

  // Background bus traffic of the workload run
  task automatic fabric_traffic();
    logic [31:0] data;
    logic [31:0] status;
    int round = 0;
    while (!stream_done) begin
      repeat (16 + random_below(48)) @(negedge hclk);
      read_status(status);
      read_ok(ID, data);
      if (data[15:8] != num_cand) fail($sformatf("ID reads %h during traffic", data));
      round++;

      // Write and read back a register while no commit is pending, then restore it
      if (round % 8 == 0 && events_done == case_event_count) begin
        int index = 1 + random_below(38);
        logic [11:0] addr = set_address(index);
        logic [31:0] probe = register_mask(addr) & random_word();
        read_status(status);
        if (status[PENDING_BIT] === 1'b0 && status[BUSY_BIT] === 1'b0 && shadow_known[index]) begin
          logic [31:0] original = shadow[index];
          write_ok(addr, probe);
          expect_register(addr, probe, "read after write");
          write_ok(addr, original);
          expect_register(addr, original, "restored register");
        end
      end
    end
  endtask

  bit truncated_cleared = 0;
  int truncated_at_clear = 0;

  task automatic run_case(string name, int gap_percent);
    logic [31:0] status;
    case_base = sample_seq;
    load_case(name);
    read_id();
    if (case_num_cand != num_cand) begin
      fail($sformatf("case %s is for NUM_CAND %0d, the design has %0d", name, case_num_cand, num_cand));
      finish_run();
    end
    events_done = 0;
    stream_done = 0;
    fork
      run_case_events();
      run_case_stream(gap_percent);
      if (name == "workload") fabric_traffic();
      if (name == "truncate") clear_truncated();
    join
    wait_output(slices_done + expected.size(), 3 * SLICE_SAMPLES, name);

    // Write the unused bits of CTRL
    // Bits 3 and 4 are the clear bits of STATUS, and in CTRL they must clear nothing.
    write_ok(CTRL, 32'hFFFF_FFFE);
    repeat (12) @(negedge hclk);

    // Sticky bits, unless the case itself cleared them
    read_status(status);
    if (name == "truncate") begin
      if (!truncated_cleared) fail("no truncated slice came out to clear TRUNCATED");
      if (status[TRUNCATED_BIT] !== (truncated_seen > truncated_at_clear))
        fail($sformatf("TRUNCATED reads %b with %0d truncated slices after its clear", status[TRUNCATED_BIT],
                       truncated_seen - truncated_at_clear));
    end
    else if (!case_clears(TRUNCATED_BIT) && status[TRUNCATED_BIT] !== (case_truncated > 0))
      fail($sformatf("TRUNCATED reads %b after %0d truncated slices", status[TRUNCATED_BIT], case_truncated));
    if (!case_clears(DROPPED_BIT) && status[DROPPED_BIT] !== (case_dropped > 0))
      fail($sformatf("DROPPED reads %b after %0d dropped slices", status[DROPPED_BIT], case_dropped));
    if (drops_predicted != case_dropped)
      fail($sformatf("the stream dropped %0d slices, info.txt says %0d", drops_predicted, case_dropped));
    if (truncated_seen != case_truncated)
      fail($sformatf("%0d truncated slices seen, info.txt says %0d", truncated_seen, case_truncated));
  endtask

  // Clear TRUNCATED once after the first truncated slice, and see it read 0 in time
  task automatic clear_truncated();
    while (truncated_seen == 0 && !stream_done) @(negedge hclk);
    if (truncated_seen == 0) return;
    wait_status_bit(TRUNCATED_BIT, 1, 50, "TRUNCATED after a truncated slice");
    write_ok(STATUS, 32'h0000_0007);
    repeat (12) @(negedge hclk);
    wait_status_bit(TRUNCATED_BIT, 1, 1, "TRUNCATED after writing 0 to it");
    expect_sticky_clear(TRUNCATED_BIT, "TRUNCATED");
    truncated_at_clear = truncated_seen;
    truncated_cleared = 1;
    $display("  TRUNCATED cleared after %0d truncated slices", truncated_at_clear);
  endtask

  // Write 1 to a sticky bit and require 0 within 8 hclk and 4 core_clk cycles of the write
  task automatic expect_sticky_clear(int index, string what);
    logic [31:0] status;
    real limit;
    write_ok(STATUS, 32'h1 << index);
    if (index == TRUNCATED_BIT) truncated_since_clear = 0;
    limit = $realtime + 8 * hclk_period + 4 * core_period;
    forever begin
      read_status(status);
      if (status[index] === 1'b0) break;
      if ($realtime > limit) begin
        fail($sformatf("%s still reads 1 %0.1f ns after its clear", what, $realtime - limit + 8 * hclk_period + 4 * core_period));
        break;
      end
    end
  endtask

  function automatic bit case_clears(int index);
    for (int e = 0; e < case_event_count; e++)
      if (case_events[e][43:32] == STATUS && case_events[e][index]) return 1;
    return 0;
  endfunction

  //--------------------------------------------------------------------------
  // Reference slices from the package model
  //--------------------------------------------------------------------------

  localparam int SET_DEFAULT = 0;
  localparam int SET_A = 1;
  localparam int SET_B = 2;
  localparam int SET_SMALL = 3;

  slice_model model;
  reg_set_t   sets [4];
  bit [9:0]   synthetic [SLICE_SAMPLES];
  int         model_start [int];
  int         model_length [int];
  string      set_names [4] = '{"reset values", "set A", "set B", "budget below 8"};

  // Two programmed sets that differ from each other and from the reset values in every field
  task automatic make_sets();
    sets[SET_DEFAULT] = default_set();
    sets[SET_A] = default_set();
    sets[SET_B] = default_set();
    sets[SET_A].budget = 12'd96;
    sets[SET_B].budget = 12'd64;
    sets[SET_A].scale = {8'd60, 8'd40, 8'd28, 8'd20, 8'd10, 8'd6};
    sets[SET_B].scale = {8'd70, 8'd44, 8'd30, 8'd18, 8'd14, 8'd9};
    for (int i = 0; i < 64; i++) begin
      sets[SET_A].luma_w[i] = 8'(10 + i / 2);
      sets[SET_A].chroma_w[i] = 8'(13 + i / 2);
      sets[SET_B].luma_w[i] = 8'(17 + i / 3);
      sets[SET_B].chroma_w[i] = 8'(20 + i / 3);
    end
    sets[SET_SMALL] = sets[SET_A];
    sets[SET_SMALL].budget = 12'd5;
  endtask

  // Smooth ramps with a texture that grows from block to block
  task automatic make_synthetic();
    for (int i = 0; i < SLICE_SAMPLES; i++) begin
      int block = i / 64;
      int x = i % 8;
      int y = (i / 8) % 8;
      int texture = 2 << (block % 7);
      int value = 280 + 3 * block + (11 * x - 7 * y) * (1 + block % 4) + int'(random_word() % texture) - texture / 2;
      synthetic[i] = 10'((value < 0) ? 0 : (value > 1023) ? 1023 : value);
    end
  endtask

  task automatic reference_words(int set_id, int number, output int start, output int length);
    int key = set_id * 65536 + number;
    if (!model_start.exists(key)) begin
      if (model == null) model = new;
      model.samples = synthetic;
      model.code(sets[set_id], num_cand, number, number == 0);
      if (pool_top + model.budget > POOL_WORDS) begin
        fail("word pool full");
        finish_run();
      end
      model_start[key] = pool_top;
      model_length[key] = model.budget;
      for (int w = 0; w < model.budget; w++) begin
        pool[pool_top] = {w == 0, w == model.budget - 1, model.words[w]};
        pool_top++;
      end
    end
    start = model_start[key];
    length = model_length[key];
  endtask

  // Expect one slice, coded with the first set or, where the outcome is free, the second
  task automatic expect_slice(int first_set, int second_set, int number, longint last_key);
    expected_slice_t slice;
    int start;
    int length;
    slice = '0;
    reference_words(first_set, number, start, length);
    slice.alternatives = 1;
    slice.start[0] = start;
    slice.length[0] = length;
    slice.set_id[0] = first_set;
    if (second_set >= 0 && second_set != first_set) begin
      reference_words(second_set, number, start, length);
      slice.alternatives = 2;
      slice.start[1] = start;
      slice.length[1] = length;
      slice.set_id[1] = second_set;
    end
    slice.last_key = last_key;
    expected.push_back(slice);
  endtask

  // Send one synthetic slice; stops early when a core reset starts
  task automatic send_slice(bit sof, output longint last_key, input int stop_after = SLICE_SAMPLES);
    int unsigned epoch = hazard_epoch;
    last_key = -1;
    for (int i = 0; i < stop_after; i++) begin
      if (core_rst_n !== 1'b1 || hazard_epoch != epoch) return;
      send_sample(sof && i == 0, synthetic[i]);
    end
    if (stop_after == SLICE_SAMPLES) last_key = sample_seq - 1;
  endtask

  task automatic send_frame(int slices, int first_set, int second_set);
    longint key;
    for (int s = 0; s < slices; s++) begin
      send_slice(s == 0, key);
      expect_slice(first_set, second_set, s, key);
    end
  endtask

  task automatic wait_slices(int count, string what);
    wait_output(count, 3 * SLICE_SAMPLES, what);
  endtask

  // TRUNCATED is predicted from the slices seen since its last clear
  task automatic expect_status(logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] status;
    value[TRUNCATED_BIT] = truncated_since_clear > 0;
    read_status(status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, status, value, mask));
  endtask

  // A two-sample slice cut by pix_sof, so DROPPED is set
  task automatic make_drop();
    send_sample(1, 10'h155);
    send_sample(0, 10'h2AA);
    send_sample(1, 10'h0F0);
    idle_core(2);
  endtask

  // Core reset of the minimum length, with a discarded pix_sof at E0 and E0+1
  task automatic core_reset_then_discard();
    @(negedge core_clk);
    core_rst_n = 0;
    pix_valid = 0;
    repeat (4) @(negedge core_clk);
    hazard_epoch++;
    core_rst_n = 1;
    pix_valid = 1;
    pix_sof = 1;
    pix_data = 10'h3FF;
    @(negedge core_clk);
    pix_sof = 1;
    pix_data = 10'h001;
  endtask

  //--------------------------------------------------------------------------
  // Register access run
  //--------------------------------------------------------------------------

  task automatic sized_access(bit write, logic [11:0] addr, logic [2:0] size, bit expect_error);
    bit aborted;
    bus_acquire();
    set_op(0, write, addr, 32'hA5A5_5A5A);
    op_size[0] = size;
    ahb_run(1, aborted);
    bus_release();
    if (op_error[0] != expect_error)
      fail($sformatf("%s 0x%03h size %0d: %s response", write ? "write" : "read", addr, size, op_error[0] ? "ERROR" : "OKAY"));
  endtask

  // Read STATUS, write, read STATUS back to back; the write must fail exactly when both reads show a commit in flight
  task automatic guarded_write(logic [11:0] addr, logic [31:0] data, output int outcome);
    bit aborted;
    bit busy_before;
    bit busy_after;
    bus_acquire();
    set_op(0, 0, STATUS, 0);
    set_op(1, 1, addr, data);
    set_op(2, 0, STATUS, 0);
    ahb_run(3, aborted);
    bus_release();
    busy_before = op_rdata[0][PENDING_BIT] | op_rdata[0][BUSY_BIT];
    busy_after = op_rdata[2][PENDING_BIT] | op_rdata[2][BUSY_BIT];
    if (busy_before && busy_after && !op_error[1]) fail($sformatf("write 0x%03h taken while STATUS reads %h", addr, op_rdata[0]));
    if (!busy_before && !busy_after && op_error[1]) fail($sformatf("write 0x%03h refused while STATUS reads %h", addr, op_rdata[0]));
    if (!op_error[1]) begin
      shadow[shadow_index(addr)] = data & register_mask(addr);
      shadow_known[shadow_index(addr)] = 1;
    end
    outcome = busy_before && busy_after ? (op_rdata[0][PENDING_BIT] ? 2 : 1) : 0;
  endtask

  task automatic test_regs();
    logic [31:0] data;
    bit aborted;
    int outcome;
    int refused_busy = 0;
    int refused_pending = 0;
    longint key;
    logic [11:0] unmapped [8] = '{12'h028, 12'h02C, 12'h030, 12'h0FC, 12'h180, 12'h1FC, 12'h800, 12'hFFC};
    logic [11:0] misaligned [4] = '{12'h001, 12'h006, 12'h013, 12'h10E};

    power_up(10, 10);
    read_id();
    make_sets();
    make_synthetic();

    $display("  reset values");
    expect_register(STATUS, 32'h0000_0004, "STATUS after both resets");
    expect_register(CTRL, 32'h0, "CTRL after both resets");

    $display("  programmed set: read after write");
    program_set(sets[SET_A]);
    check_programmed_kept("read after write");
    write_ok(BUDGET, 32'hFFFF_F0C0);
    expect_register(BUDGET, 32'h0000_00C0, "BUDGET upper bits");
    write_ok(SCALE0 + 12'h8, 32'hFFFF_FF11);
    expect_register(SCALE0 + 12'h8, 32'h0000_0011, "SCALE2 upper bits");
    write_ok(BUDGET, 32'd3);
    read_ok(BUDGET, data);
    if (data !== 32'd3 && data !== 32'd8) fail($sformatf("BUDGET written 3 reads %0d", data));
    write_ok(BUDGET, 32'd4000);
    read_ok(BUDGET, data);
    if (data !== 32'd4000 && data !== 32'd2048) fail($sformatf("BUDGET written 4000 reads %0d", data));
    program_set(sets[SET_A]);

    $display("  transfers that get ERROR and change nothing");
    write_error(ID, 32'h0);
    foreach (unmapped[i]) begin
      ahb_access(0, unmapped[i], 0, 1, data);
      ahb_access(1, unmapped[i], 32'hFFFF_FFFF, 1, data);
    end
    foreach (misaligned[i]) begin
      ahb_access(0, misaligned[i], 0, 1, data);
      ahb_access(1, misaligned[i], 32'hFFFF_FFFF, 1, data);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        sized_access(1, SCALE0, 3'(size), 1);
        sized_access(1, LUMA_W0 + 12'h10, 3'(size), 1);
        sized_access(0, STATUS, 3'(size), 1);
      end
    read_id();
    check_programmed_kept("after refused writes");
    expect_register(CTRL, 32'h0, "CTRL after refused writes");

    $display("  IDLE, BUSY, unselected and hready-low transfers");
    bus_acquire();
    set_op(0, 1, SCALE0, 32'h77);
    op_trans[0] = 2'b00;
    set_op(1, 1, SCALE0, 32'h78);
    op_trans[1] = 2'b01;
    set_op(2, 1, SCALE0, 32'h79);
    op_sel[2] = 0;
    set_op(3, 0, STATUS, 0);
    op_trans[3] = 2'b00;
    ahb_run(4, aborted);
    bus_release();
    for (int i = 0; i < 4; i++)
      if (op_error[i] || op_waits[i] != 0) fail($sformatf("idle transfer %0d: error %0b, %0d wait states", i, op_error[i], op_waits[i]));
    bus_acquire();
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = 1;
    haddr = SCALE0;
    hready_low = 1;
    @(negedge hclk);
    hwdata = 32'h7A;
    hsel = 0;
    htrans = 2'b00;
    hready_low = 0;
    @(negedge hclk);
    bus_release();
    check_programmed_kept("after transfers that are not transfers");

    $display("  write of CTRL 0 followed by a programmed write");
    bus_acquire();
    set_op(0, 1, CTRL, 32'h0);
    set_op(1, 1, SCALE0 + 12'h4, 32'h5C);
    ahb_run(2, aborted);
    bus_release();
    if (op_error[0] || op_error[1]) fail("write of CTRL 0 and SCALE1 refused");
    expect_register(SCALE0 + 12'h4, 32'h5C, "SCALE1 after CTRL 0");
    expect_register(CTRL, 32'h0, "CTRL after writing 0");
    write_ok(SCALE0 + 12'h4, set_register(sets[SET_A], 2));

    $display("  COMMIT with a programmed write in its data phase");
    bus_acquire();
    set_op(0, 1, CTRL, 32'h1);
    set_op(1, 1, SCALE0 + 12'h8, 32'h66);
    set_op(2, 0, CTRL, 0);
    ahb_run(3, aborted);
    bus_release();
    last_commit_ns = $realtime;
    if (op_error[0] || !op_error[1] || op_error[2])
      fail($sformatf("COMMIT then SCALE2: responses %0b %0b %0b, expected OKAY ERROR OKAY", op_error[0], op_error[1], op_error[2]));
    if (op_rdata[2] !== 32'h1) fail($sformatf("CTRL reads %h with a commit pending", op_rdata[2]));
    expect_status(32'h1, 32'h1, "COMMIT_PENDING after COMMIT");

    $display("  COMMIT while pending, and programmed writes while pending");
    write_ok(CTRL, 32'h1);
    write_error(BUDGET, 32'd300);
    write_error(SCALE0 + 12'h14, 32'h21);
    write_error(LUMA_W0 + 12'h1C, 32'h01020304);
    write_error(CHROMA_W0 + 12'h3C, 32'h05060708);
    check_programmed_kept("after writes while pending");
    repeat (200) @(negedge hclk);
    expect_status(32'h1, 32'h1, "COMMIT_PENDING with no frame yet");

    $display("  frame 1 takes the commit");
    fork
      send_frame(1, SET_A, -1);
      begin
        // Try programmed writes while the load is in flight
        repeat (2) @(negedge hclk);
        for (int i = 0; i < 200; i++) begin
          guarded_write(SCALE0 + 12'h14, 32'(8'h30 + i), outcome);
          if (outcome == 1) refused_busy++;
          if (outcome == 2) refused_pending++;
          if (outcome == 0 && i > 20) break;
        end
      end
    join
    $display("  writes refused during the load: %0d with COMMIT_PENDING, %0d with LOAD_BUSY alone", refused_pending, refused_busy);
    wait_slices(1, "frame 1");
    expect_status(32'h0, 32'h7, "after the load");

    $display("  a frame dropped before its first coefficient keeps the load armed");
    program_set(sets[SET_B]);
    commit();
    idle_core(40);
    send_sample(1, 10'h100);
    for (int i = 0; i < 20; i++) send_sample(0, 10'h100);
    send_frame(1, SET_B, -1);
    wait_slices(2, "frame 2");
    expect_status(32'h10, 32'h17, "DROPPED after the dropped frame");

    // Offsets of 20 and 29 samples put the request an odd and an even number of core cycles ahead of the
    // frame's first coefficient, so a load flag that alternates cannot pass both by chance.
    $display("  COMMIT just after a pix_sof applies to the next frame");
    program_set(sets[SET_A]);
    fork
      send_frame(1, SET_B, -1);
      begin
        longint start = sample_seq;
        while (sample_seq < start + 20) @(negedge core_clk);
        commit();
      end
    join
    send_frame(1, SET_A, -1);
    wait_slices(4, "frames 3 and 4");
    program_set(sets[SET_B]);
    fork
      send_frame(1, SET_A, -1);
      begin
        longint start = sample_seq;
        while (sample_seq < start + 29) @(negedge core_clk);
        commit();
      end
    join
    send_frame(1, SET_B, -1);
    wait_slices(6, "frames 5 and 6");

    $display("  COMMIT just before a pix_sof applies to that frame or the next");
    program_set(sets[SET_A]);
    commit();
    send_frame(1, SET_B, SET_A);
    send_frame(1, SET_A, -1);
    wait_slices(8, "frames 7 and 8");

    $display("  a BUDGET below 8 codes slices of 8 words");
    program_set(sets[SET_SMALL]);
    commit();
    idle_core(40);
    send_frame(1, SET_SMALL, -1);
    wait_slices(9, "frame 9");

    $display("  sticky DROPPED: writing 0 keeps it, writing 1 clears it");
    write_ok(STATUS, 32'h0000_0007);
    repeat (12) @(negedge hclk);
    expect_status(32'h10, 32'h17, "STATUS after writing 0 to its sticky bits");
    expect_sticky_clear(DROPPED_BIT, "DROPPED");
    expect_status(32'h0, 32'h1F, "STATUS after the clear");
  endtask

  //--------------------------------------------------------------------------
  // Reset runs
  //--------------------------------------------------------------------------

  // Wait for the output of the slice in flight to start, then this many cycles
  task automatic wait_into_output(int cycles);
    while (!in_slice) @(negedge core_clk);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic test_reset_core();
    longint key;
    int done;
    logic [31:0] status;

    $display("  both resets at their minimum length from a random state");
    power_up(4, 4);
    read_id();
    make_sets();
    make_synthetic();
    program_set(sets[SET_A]);
    commit();

    $display("  core reset alone while slice 1 is sent and slice 2 arrives");
    make_drop();
    send_frame(2, SET_A, -1);
    fork
      send_slice(0, key);
      begin
        wait_into_output(1000);
        core_reset_then_discard();
      end
    join
    if (slices_done != 1 || slices_cut != 1)
      fail($sformatf("core reset: %0d slices whole and %0d cut, expected 1 and 1", slices_done, slices_cut));
    done = slices_done;

    $display("  an AHB read and the defaults case from a pix_sof in the first cycle after the core reset");
    case_base = sample_seq;
    load_case("defaults");
    fork
      read_status(status);
      run_case_stream(0);
    join
    wait_slices(done + case_slices, "defaults case after core reset");
    done = slices_done;
    expect_status(32'h4, 32'h1F, "STATUS after core reset");
    check_programmed_kept("programmed set after core reset");

    $display("  core reset with a commit pending");
    program_set(sets[SET_B]);
    commit();
    idle_core(50);
    core_reset_then_discard();
    send_frame(1, SET_B, -1);
    wait_slices(done + 1, "frame after core reset with a commit pending");
    done = slices_done;
    expect_status(32'h0, 32'h1F, "STATUS after the pending commit was loaded");

    $display("  core reset after the commit was loaded");
    core_reset_then_discard();
    send_frame(1, SET_DEFAULT, -1);
    wait_slices(done + 1, "frame after the commit was lost");
    expect_status(32'h4, 32'h1F, "STATUS after the loaded commit was lost");
  endtask

  // hresetn of the minimum length with one transfer whose address phase is at H0
  task automatic fabric_reset_then(bit write, logic [11:0] addr, logic [31:0] data, output bit error, output logic [31:0] read_data);
    bit aborted;
    bus_acquire();
    @(negedge hclk);
    hresetn = 0;
    repeat (3) @(negedge hclk);
    hresetn = 1;
    set_op(0, write, addr, data);
    ahb_run(1, aborted, 1);
    bus_release();
    error = op_error[0];
    read_data = op_rdata[0];
    if (aborted || op_error[0]) fail($sformatf("transfer at H0 to 0x%03h: aborted %0b, ERROR %0b", addr, aborted, op_error[0]));
    if (op_waits[0] > 4) fail($sformatf("transfer at H0 to 0x%03h: %0d wait states", addr, op_waits[0]));
    if (write && !op_error[0]) begin
      shadow[shadow_index(addr)] = data & register_mask(addr);
      shadow_known[shadow_index(addr)] = 1;
    end
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    logic [31:0] later;
    bit error;
    int done;

    power_up(4, 4);
    read_id();
    make_sets();
    make_synthetic();
    program_set(sets[SET_A]);
    commit();
    make_drop();

    $display("  hresetn alone while slices are coded and sent, with a write at H0");
    fork
      send_frame(3, SET_A, -1);
      begin
        while (slices_done == 0 && !in_slice) @(negedge hclk);
        repeat (400) @(negedge hclk);
        fabric_reset_then(1, SCALE0, 32'h5D, error, data);
        expect_register(SCALE0, 32'h5D, "SCALE0 written at H0");
      end
    join
    wait_slices(3, "frame across hresetn");
    done = slices_done;
    expect_status(32'h10, 32'h17, "STATUS after hresetn");
    check_programmed_kept("programmed set after hresetn");

    $display("  hresetn with a read of STATUS and of ID at H0");
    fabric_reset_then(0, STATUS, 0, error, data);
    read_status(later);
    if (data !== later) fail($sformatf("STATUS read at H0 gives %h, then %h", data, later));
    fabric_reset_then(0, ID, 0, error, data);
    if (data[31:16] !== 16'h4D45) fail($sformatf("ID read at H0 gives %h", data));

    $display("  hresetn with a commit pending and no frame");
    write_ok(SCALE0, set_register(sets[SET_A], 1));
    program_set(sets[SET_B]);
    commit();
    repeat (20) @(negedge hclk);
    pulse_fabric_reset(4);
    expect_status(32'h0, 32'h1, "COMMIT_PENDING after hresetn");
    wait_commit_idle();
    send_frame(1, SET_A, -1);
    wait_slices(done + 1, "frame after the cancelled commit");
    check_programmed_kept("programmed set after the cancelled commit");
    commit();
    send_frame(1, SET_B, -1);
    wait_slices(done + 2, "frame after a new commit");
  endtask

  // Random bus and pixel activity while a reset is held, all of which must be ignored
  task automatic noise_during_reset(int cycles);
    repeat (cycles) begin
      @(negedge hclk);
      hsel = 1;
      htrans = 2'b10;
      hwrite = 1;
      haddr = set_address(random_below(39));
      hsize = 3'b010;
      hwdata = random_word();
      pix_valid = random_word() % 2;
      pix_sof = random_word() % 2;
      pix_data = 10'(random_word());
    end
    @(negedge hclk);
    quiet_inputs();
  endtask

  task automatic test_reset_both();
    int done;
    logic [31:0] data;
    bit error;

    power_up(4, 4);
    read_id();
    make_sets();
    make_synthetic();
    expect_register(STATUS, 32'h0000_0004, "STATUS after power-up");
    program_set(sets[SET_A]);
    commit();
    send_frame(1, SET_A, -1);
    wait_slices(1, "first frame");

    for (int round = 0; round < 3; round++) begin
      done = slices_done;
      $display("  both resets, order %0d, while a frame is coded", round);
      fork
        send_frame(2, SET_A, -1);
        begin
          wait_into_output(300 + random_below(2000));
          #(random_below(1000) / 1000.0 * core_period);
          case (round)
            0: begin
              core_rst_n = 0;
              done = slices_done;
              hresetn = 0;
              noise_during_reset(2);
              @(negedge core_clk);
              hazard_epoch++;
              core_rst_n = 1;
              @(negedge hclk);
              hresetn = 1;
            end
            1: begin
              hresetn = 0;
              #(1.3 * hclk_period);
              core_rst_n = 0;
              done = slices_done;
              noise_during_reset(4);
              hresetn = 1;
              repeat (3) @(negedge core_clk);
              hazard_epoch++;
              core_rst_n = 1;
            end
            default: begin
              core_rst_n = 0;
              done = slices_done;
              repeat (2) @(negedge core_clk);
              hresetn = 0;
              noise_during_reset(4);
              fork
                begin
                  hazard_epoch++;
                  core_rst_n = 1;
                end
                hresetn = 1;
              join
            end
          endcase
        end
      join
      repeat (10) @(negedge hclk);

      // Count only slices that end after the core reset; a truncated slice can end before it
      if (slices_done != done) fail($sformatf("%0d slices sent after the reset cut the frame", slices_done - done));
      expect_status(32'h4, 32'h1F, "STATUS after both resets");
      check_programmed_kept("programmed set after both resets");
      send_frame(1, SET_DEFAULT, -1);
      wait_slices(done + 1, "frame after both resets");
      commit();
      send_frame(1, SET_A, -1);
      wait_slices(done + 2, "frame after a commit");
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets in each cycle of the commit handshake and of a sticky clear
  //--------------------------------------------------------------------------

  int programmed_now = SET_A;

  task automatic commit_other_set(output int chosen);
    chosen = (programmed_now == SET_A) ? SET_B : SET_A;
    program_set(sets[chosen]);
    programmed_now = chosen;
    commit();
  endtask

  task automatic test_reset_sweep();
    int chosen;
    int window_hclk = 0;
    int window_core = 0;
    int clear_hclk = 0;
    int clear_core = 0;
    int done;
    int outcome [3];
    int kept = 0;
    int cleared = 0;
    longint start_core;
    longint start_hclk;
    logic [31:0] status;

    power_up(4, 4);
    read_id();
    make_sets();
    make_synthetic();
    program_set(sets[SET_A]);
    commit();
    send_frame(1, SET_A, -1);
    wait_slices(1, "first frame");

    $display("  measure one commit handshake");
    commit_other_set(chosen);
    start_core = core_edge;
    start_hclk = hclk_edge;
    fork
      begin
        idle_core(16);
        send_frame(1, chosen, -1);
      end
      begin
        do begin
          read_status(status);
          if (status[PENDING_BIT] === 1'b0 && clear_core == 0) begin
            clear_core = int'(core_edge - start_core);
            clear_hclk = int'(hclk_edge - start_hclk);
          end
        end
        while (status[PENDING_BIT] !== 1'b0 || status[BUSY_BIT] !== 1'b0);
        window_hclk = int'(hclk_edge - start_hclk);
        window_core = int'(core_edge - start_core);
      end
    join
    wait_slices(2, "measured frame");
    $display("  the handshake took %0d hclk and %0d core_clk cycles, COMMIT_PENDING cleared after %0d and %0d",
             window_hclk, window_core, clear_hclk, clear_core);

    $display("  hresetn in each hclk cycle of the handshake");
    outcome = '{0, 0, 0};
    for (int offset = 0; offset <= window_hclk + 2; offset++) begin
      done = slices_done;
      commit_other_set(chosen);
      fork
        begin
          idle_core(16);
          send_frame(1, SET_A, SET_B);
        end
        begin
          repeat (offset) @(negedge hclk);
          pulse_fabric_reset(4);
        end
      join
      while (headers_seen <= done) @(negedge core_clk);
      if (leading_set >= 0) outcome[leading_set == chosen ? 1 : 0]++;
      wait_commit_idle(2000);
    end
    wait_slices(slices_done + expected.size(), "hresetn sweep");
    $display("  hresetn sweep: %0d frames kept the old set, %0d took the new one", outcome[0], outcome[1]);

    $display("  core_rst_n in each core cycle of the handshake");
    outcome = '{0, 0, 0};
    for (int offset = 0; offset <= window_core + 2; offset++) begin
      done = slices_done;
      commit_other_set(chosen);
      fork
        begin
          longint key;
          int unsigned epoch = hazard_epoch;
          idle_core(16);
          if (hazard_epoch == epoch) send_slice(1, key);
        end
        begin
          repeat (offset) @(negedge core_clk);
          core_reset_then_discard();
        end
      join
      send_frame(1, chosen, SET_DEFAULT);
      wait_slices(done + 1, "frame after a core reset in the handshake");
      outcome[last_alternative == chosen ? 1 : 0]++;
      read_status(status);
      if (last_alternative >= 0 && status[DEFAULTS_BIT] !== (last_alternative == SET_DEFAULT))
        fail($sformatf("CORE_DEFAULTS reads %b after a frame coded with %s", status[DEFAULTS_BIT], set_names[last_alternative]));
      wait_commit_idle(2000);
    end
    $display("  core reset sweep: %0d frames took the reset values, %0d the commit", outcome[0], outcome[1]);

    $display("  hresetn in each hclk cycle of a DROPPED clear");
    for (int offset = 0; offset <= 20; offset++) begin
      make_drop();
      wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED after a drop");
      fork
        write_ok(STATUS, 32'h1 << DROPPED_BIT);
        begin
          repeat (offset) @(negedge hclk);
          pulse_fabric_reset(4);
        end
      join
      read_status(status);
      if (status[DROPPED_BIT]) kept++;
      else cleared++;
      if (status[DROPPED_BIT]) expect_sticky_clear(DROPPED_BIT, "DROPPED after hresetn");
      make_drop();
      wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED set again after hresetn");
      expect_sticky_clear(DROPPED_BIT, "DROPPED again after hresetn");
    end
    $display("  DROPPED clear against hresetn: %0d kept, %0d cleared", kept, cleared);

    $display("  core_rst_n in each core cycle of a DROPPED clear");
    for (int offset = 0; offset <= 50; offset++) begin
      make_drop();
      wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED after a drop");
      fork
        write_ok(STATUS, 32'h1 << DROPPED_BIT);
        begin
          repeat (offset) @(negedge core_clk);
          pulse_core_reset(4);
        end
      join
      idle_core(2);
      repeat (6) @(negedge hclk);
      expect_status(32'h0, 32'h1 << DROPPED_BIT, "DROPPED after a core reset in its clear");
      make_drop();
      wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED set again after core reset");
      expect_sticky_clear(DROPPED_BIT, "DROPPED again after core reset");
    end

    $display("  a last commit and frame");
    done = slices_done;
    commit_other_set(chosen);
    idle_core(16);
    send_frame(1, chosen, -1);
    wait_slices(done + 1, "last frame");
  endtask

  //--------------------------------------------------------------------------
  // Sticky clears written during a long core reset
  //--------------------------------------------------------------------------

  localparam int LONG_RESET = 120;

  // Hold core_rst_n for LONG_RESET cycles with two back-to-back clears of one sticky bit early in it, then
  // set the bit again from E0+2: a drop at E0+4, or a truncated slice whose first sample is at E0+2
  task automatic clears_in_core_reset(int index, string name, output real set_ns);
    real deadline [2];
    real reset_ns;
    real data_start;
    int checked = 0;
    int late = 0;
    logic [31:0] status;
    set_ns = 0;
    fork
      begin
        pulse_core_reset(LONG_RESET);
        idle_core(1);
        if (index == DROPPED_BIT) begin
          make_drop();
          set_ns = $realtime - 1.5 * core_period;
        end
        else begin
          send_frame(1, SET_SMALL, -1);
          set_ns = $realtime + 0.5 * core_period;
        end
      end
      begin
        wait (core_rst_n === 1'b0);
        reset_ns = $realtime;
        repeat (2) @(negedge hclk);

        // Write both clears, each bound counted from the end of its own data phase
        for (int w = 0; w < 2; w++) begin
          write_ok(STATUS, 32'h1 << index);
          deadline[w] = $realtime - 0.5 * hclk_period + 8 * hclk_period + 4 * core_period;
          $display("  %s clear %0d: data phase ends %0.1f ns into the core reset, bound at %0.1f ns", name, w + 1,
                   $realtime - 0.5 * hclk_period - reset_ns, deadline[w]);
        end

        // Read the bit at 0 once a bound has passed, for as long as the reset lasts
        while (core_rst_n !== 1'b1) begin
          read_status(status);
          data_start = $realtime - 1.5 * hclk_period;
          if (data_start > deadline[0]) begin
            checked++;
            if (status[index] !== 1'b0) late++;
            if (status[index] !== 1'b0 && late == 1)
              fail($sformatf("%s reads 1 during the core reset, %0.1f ns after the bound of its first clear", name,
                             data_start - deadline[0]));
          end
        end
        $display("  %s read 0 in %0d of %0d reads during the core reset after the first bound", name, checked - late, checked);
      end
    join
    $display("  core reset of %0d cycles released, %s set again at %0.1f ns", LONG_RESET, name, set_ns);
    if (set_ns <= deadline[1])
      fail($sformatf("%s is set again at %0.1f ns, inside the bound of its second clear at %0.1f ns", name, set_ns, deadline[1]));
  endtask

  // The bit must read 1, then keep reading 1 in every read for 64 hclk cycles, with no clear written
  task automatic expect_sticky_kept(int index, string name, real set_ns);
    logic [31:0] status;
    real hold_end;
    int reads = 0;
    wait_status_bit(index, 1, 40, $sformatf("%s after it was set again", name));
    hold_end = $realtime + 64 * hclk_period;
    while ($realtime < hold_end) begin
      read_status(status);
      reads++;
      if (status[index] !== 1'b1) begin
        fail($sformatf("%s reads 0 again %0.1f ns after it was set, with no clear written since the core reset", name,
                       $realtime - 0.5 * hclk_period - set_ns));
        return;
      end
    end
    $display("  %s kept at 1 in %0d reads over 64 hclk cycles", name, reads);
  endtask

  task automatic test_clear_reset();
    real set_ns;
    int done;

    power_up(10, 10);
    read_id();
    make_sets();
    make_synthetic();

    $display("  DROPPED cleared twice in a core reset, then a slice dropped at E0+4");
    make_drop();
    wait_status_bit(DROPPED_BIT, 1, 40, "DROPPED after a drop");
    clears_in_core_reset(DROPPED_BIT, "DROPPED", set_ns);
    expect_sticky_kept(DROPPED_BIT, "DROPPED", set_ns);
    expect_sticky_clear(DROPPED_BIT, "DROPPED after the core reset");
    expect_status(32'h4, 32'h1F, "STATUS after the DROPPED clear");

    // A commit pending across the reset codes the next slice with an 8-word budget, which truncates it
    $display("  TRUNCATED cleared twice in a core reset with a commit pending, then a truncated slice from E0+2");
    program_set(sets[SET_SMALL]);
    commit();
    repeat (20) @(negedge hclk);
    expect_status(32'h1, 32'h1, "COMMIT_PENDING before the core reset");
    done = slices_done;
    clears_in_core_reset(TRUNCATED_BIT, "TRUNCATED", set_ns);
    wait_slices(done + 1, "slice after the core reset");
    if (truncated_since_clear == 0) fail("the slice after the core reset was not truncated");
    expect_sticky_kept(TRUNCATED_BIT, "TRUNCATED", set_ns);
    expect_sticky_clear(TRUNCATED_BIT, "TRUNCATED after the core reset");
    wait_commit_idle();
    expect_status(32'h0, 32'h1F, "STATUS after the TRUNCATED clear");
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic report_figures(int first, int last);
    int spacing;
    if (last - first < 1) begin
      fail("fewer than two slices to measure the slice period");
      return;
    end
    spacing = int'((slice_first_edges[last] - slice_first_edges[first]) / (last - first));
    $display("FIGURE cycles_per_slice %0d", spacing);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (spacing > SLICE_PERIOD_LIMIT) fail($sformatf("cycles_per_slice %0d over %0d", spacing, SLICE_PERIOD_LIMIT));
  endtask

  task automatic test_workload();
    power_up(10, 10);
    run_case("workload", 0);
    if (case_slices < 6) fail($sformatf("the workload has %0d slices, at least 6 are needed", case_slices));
    if (gaps_forced > 1) fail($sformatf("the workload stream paused %0d times", gaps_forced));
    report_figures(0, slices_done - 1);
  endtask

  task automatic test_case(string name, int gap_percent);
    power_up(10, 10);
    run_case(name, gap_percent);
    $display("  latency at most %0d cycles over %0d slices", latency_max, slices_done);
  endtask

  initial begin
    #0;
    $display("mezz_enc_tb: run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    for (int i = 0; i < RING; i++) ring_seq[i] = -1;
    for (int i = 0; i < 39; i++) shadow_known[i] = 0;
    case (test_name)
      "reset_sweep": watchdog_ns = 6.0e7;
      "reset_core", "reset_fabric", "reset_both", "regs": watchdog_ns = 1.0e7;
      default: watchdog_ns = 3.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    case (test_name)
      "workload":    test_workload();
      "budget_min",
      "budget_max",
      "truncate",
      "odd_frames",
      "commit_b2b",
      "defaults":    test_case(test_name, 0);
      "gaps":        test_case("sof_drop", 20);
      "regs":        test_regs();
      "reset_core": begin
        test_reset_core();
        test_clear_reset();
      end
      "reset_fabric": test_reset_fabric();
      "reset_both":  test_reset_both();
      "clear_reset": test_clear_reset();
      "reset_sweep": test_reset_sweep();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
