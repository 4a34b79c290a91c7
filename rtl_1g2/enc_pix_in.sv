// Pixel input and slice counters

module enc_pix_in (
  input  logic              clk,
  input  logic              rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              pix_valid,
  input  logic              pix_sof,
  input  logic        [9:0] pix_data,
  output logic              frame_sync,
  output logic              sof_accepted,
  output logic              slice_dropped,
  output logic              slice_done,
  output logic       [15:0] slice_number,
  output logic              slice_first,
  output logic              sample_valid,
  output logic signed [9:0] sample_data,
  output logic        [5:0] sample_position,
  output logic        [6:0] sample_block,
  output logic              sample_bank,
  output logic              sample_frame_first
);

  logic        input_valid;
  logic        input_sof;
  logic  [9:0] input_data;
  logic        in_frame;
  logic [12:0] sample_count;
  logic [15:0] slice_index;
  logic        first_slice;
  logic        bank;
  logic        start;
  logic        accept;
  logic [12:0] count;
  logic        first;
  logic        last;

  // Register the pixel port
  // The valid flop is reset, so that samples at the two edges after reset release are not taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_sof <= pix_sof;
    input_data <= pix_data;
  end

  // Place the sample in its slice
  // The end decode and the increments read the counters directly, because a frame start never ends a slice.
  assign start = input_valid & input_sof;
  assign accept = input_valid & (in_frame | input_sof);
  assign count = start ? 13'd0 : sample_count;
  assign first = start | first_slice;
  assign last = input_valid & in_frame & ~input_sof & (sample_count == 13'h1FFF);

  // Count samples and slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      sample_count <= 13'd0;
      slice_index <= 16'd0;
      first_slice <= 1'b0;
      bank <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= 1'b1;
        sample_count <= 13'd1;
        slice_index <= 16'd0;
      end else if (accept) begin
        sample_count <= sample_count + 13'd1;
      end
      if (last) begin
        slice_index <= slice_index + 16'd1;
      end
      if (accept) begin
        first_slice <= first & ~last;
      end
      if (last) begin
        bank <= ~bank;
      end
    end
  end

  // Report frame and slice events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sync <= 1'b0;
      slice_dropped <= 1'b0;
      slice_done <= 1'b0;
      slice_number <= 16'd0;
      slice_first <= 1'b0;
    end else begin
      frame_sync <= start;
      slice_dropped <= start & (sample_count != 13'd0);
      slice_done <= last;
      if (last) begin
        slice_number <= slice_index;
        slice_first <= first_slice;
      end
    end
  end

  assign sof_accepted = frame_sync;

  // Send the level-shifted sample on
  // Inverting the top bit subtracts 512 and leaves a two's complement value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= {~input_data[9], input_data[8:0]};
    sample_position <= count[5:0];
    sample_block <= count[12:6];
    sample_bank <= bank;
    sample_frame_first <= first & (count[12:6] == 7'd0);
  end

endmodule
