// Coefficient bank

module enc_coef_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               zz_valid,
  input  logic signed [13:0] zz_coef,
  input  logic        [5:0]  zz_pos,
  input  logic        [6:0]  zz_block,
  input  logic               zz_bank,

  input  logic               read_start,
  output logic               pair_valid,
  output logic        [27:0] pair_data,

  output logic               mem0_ce,
  output logic               mem1_ce,
  output logic               mem_we,
  output logic        [7:0]  mem_addr,
  output logic      [255:0]  mem_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic      [255:0]  mem0_rdata,
  input  logic      [255:0]  mem1_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic         take;
  logic         write_now;
  logic [223:0] staging;
  logic         reading;
  logic [8:0]   read_word;
  logic [2:0]   read_wait;
  logic         read_now;
  logic         load_pending;
  logic         load_second;
  logic [223:0] read_word_data;
  logic [2:0]   pair_phase;

  assign take = zz_valid && (zz_bank == BANK);
  assign write_now = take && (zz_pos[3:0] == 4'd15);

  // Collect 16 coefficients per word
  // The newest coefficient enters at the top, so position 16n+j ends in bits 14j+13:14j.
  always_ff @(posedge clk) begin
    if (take) begin
      staging <= {zz_coef, staging[223:14]};
    end
  end

  assign mem_wdata = {32'd0, staging};

  // Pace the reads, one word every 8 cycles
  assign read_now = read_start || (reading && (read_wait == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= 9'd0;
      read_wait <= 3'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_word <= 9'd1;
      read_wait <= 3'd7;
    end else if (reading) begin
      if (read_wait == 3'd0) begin
        read_word <= read_word + 9'd1;
        read_wait <= 3'd7;
        if (read_word == 9'd511) begin
          reading <= 1'b0;
        end
      end else begin
        read_wait <= read_wait - 3'd1;
      end
    end
  end

  // Drive the macro pins
  // Word w sits in macro w[0] at address w >> 1. A write wins over a read, but the two never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem0_ce <= 1'b0;
      mem1_ce <= 1'b0;
      mem_we <= 1'b0;
    end else if (write_now) begin
      mem0_ce <= !zz_pos[4];
      mem1_ce <= zz_pos[4];
      mem_we <= 1'b1;
    end else if (read_now) begin
      mem0_ce <= read_start || !read_word[0];
      mem1_ce <= !read_start && read_word[0];
      mem_we <= 1'b0;
    end else begin
      mem0_ce <= 1'b0;
      mem1_ce <= 1'b0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      mem_addr <= {zz_block, zz_pos[5]};
    end else if (read_start) begin
      mem_addr <= 8'd0;
    end else if (read_now) begin
      mem_addr <= read_word[8:1];
    end
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= (mem0_ce || mem1_ce) && !mem_we;
    end
  end

  always_ff @(posedge clk) begin
    load_second <= mem1_ce;
  end

  // Capture the read word and shift out two coefficients a cycle
  always_ff @(posedge clk) begin
    if (load_pending) begin
      read_word_data <= load_second ? mem1_rdata[223:0] : mem0_rdata[223:0];
    end else begin
      read_word_data <= {28'd0, read_word_data[223:28]};
    end
  end

  assign pair_data = read_word_data[27:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_phase <= 3'd0;
    end else if (load_pending) begin
      pair_valid <= 1'b1;
      pair_phase <= 3'd0;
    end else begin
      pair_phase <= pair_phase + 3'd1;
      if (pair_phase == 3'd7) begin
        pair_valid <= 1'b0;
      end
    end
  end

endmodule
