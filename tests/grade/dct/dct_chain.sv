// Pixel input and transform chain

module dct_chain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pix_valid,
  input  logic               pix_sof,
  input  logic         [9:0] pix_data,
  output logic               frame_sync,
  output logic               sof_accepted,
  output logic               slice_dropped,
  output logic               slice_done,
  output logic        [15:0] slice_number,
  output logic               slice_first,
  output logic               sample_valid,
  output logic signed  [9:0] sample_data,
  output logic         [5:0] sample_position,
  output logic         [6:0] sample_block,
  output logic               sample_bank,
  output logic               sample_frame_first,
  output logic               zz_valid,
  output logic signed [13:0] zz_coef,
  output logic         [5:0] zz_pos,
  output logic         [6:0] zz_block,
  output logic               zz_bank,
  output logic               zz_frame_first
);

  logic               write_enable;
  logic               write_buffer;
  logic         [2:0] write_row;
  logic         [2:0] write_column;
  logic signed [13:0] write_value;
  logic               block_start;
  logic               block_buffer;
  logic         [6:0] block_index;
  logic               block_bank;
  logic               block_frame_first;
  logic               read_buffer;
  logic         [2:0] read_column;
  logic       [111:0] read_data;

  enc_pix_in u_pix_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  enc_dct_row u_dct_row (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_position(sample_position),
    .sample_block(sample_block),
    .sample_bank(sample_bank),
    .sample_frame_first(sample_frame_first),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_row(write_row),
    .write_column(write_column),
    .write_value(write_value),
    .block_start(block_start),
    .block_buffer(block_buffer),
    .block_index(block_index),
    .block_bank(block_bank),
    .block_frame_first(block_frame_first)
  );

  enc_dct_transpose u_dct_transpose (
    .clk(clk),
    .scan_en(1'b0),
    .write_enable(write_enable),
    .write_buffer(write_buffer),
    .write_row(write_row),
    .write_column(write_column),
    .write_value(write_value),
    .read_buffer(read_buffer),
    .read_column(read_column),
    .read_data(read_data)
  );

  enc_dct_col u_dct_col (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .block_start(block_start),
    .block_buffer(block_buffer),
    .block_index(block_index),
    .block_bank(block_bank),
    .block_frame_first(block_frame_first),
    .read_buffer(read_buffer),
    .read_column(read_column),
    .read_data(read_data),
    .zz_valid(zz_valid),
    .zz_coef(zz_coef),
    .zz_pos(zz_pos),
    .zz_block(zz_block),
    .zz_bank(zz_bank),
    .zz_frame_first(zz_frame_first)
  );

endmodule
