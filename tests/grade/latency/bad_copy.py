#!/usr/bin/env python3
# Slice count faults in a copy of the grade's RTL
# Usage: bad_copy.py SRC_DIR
#
# +clear_late=N clears the count N core cycles after the third reset edge,
# and +count_early=N moves the bitstream ports N cycles behind the count, so
# that the count changes N cycles before bs_last leaves. Both default to 0,
# where the copy behaves as the grade.

import sys

src = sys.argv[1]


def edit(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"FAIL could not find the text to change in {path}: {old.strip()}")
    open(path, "w").write(text.replace(old, new))


# Delay the clear of the count
count = f"{src}/enc_slice_count.sv"
edit(count, "  assign count_next = count + 16'd1;\n", """  assign count_next = count + 16'd1;

  int clear_late = 0;
  initial void'($value$plusargs("clear_late=%d", clear_late));
  logic [15:0] clear_line;
  logic clear_n;
  always_ff @(posedge clk) clear_line <= {clear_line[14:0], rst_n};
  assign clear_n = (clear_late == 0) ? rst_n : clear_line[clear_late - 1];
""")
edit(count, "    if (!rst_n) begin\n", "    if (!clear_n) begin\n")

# Check the Gray copy against the late clear, so that only the bench can fail
text = open(count).read()
head, checks = text.split("  // Check the Gray copy\n")
open(count, "w").write(head + "  // Check the Gray copy\n" + checks.replace("rst_n", "clear_n"))

# Put the bitstream ports behind a delay line that the count does not see
top = f"{src}/mezz_enc.sv"
edit(top, """    .bs_valid(bs_valid),
    .bs_last(bs_last),
    .count_gray(slice_count_gray)""", """    .bs_valid(early_valid),
    .bs_last(early_last),
    .count_gray(slice_count_gray)""")
edit(top, """    .bs_valid(bs_valid),
    .bs_first(bs_first),
    .bs_last(bs_last),
    .bs_data(bs_data),""", """    .bs_valid(early_valid),
    .bs_first(early_first),
    .bs_last(early_last),
    .bs_data(early_data),""")
edit(top, "  // Slice counter\n", """  // Bitstream delay line
  logic early_valid;
  logic early_first;
  logic early_last;
  logic [63:0] early_data;
  int count_early = 0;
  initial void'($value$plusargs("count_early=%d", count_early));
  logic [15:0] line_valid;
  logic [15:0] line_first;
  logic [15:0] line_last;
  logic [63:0] line_data [16];
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
      line_last <= '0;
    end else begin
      line_valid <= {line_valid[14:0], early_valid};
      line_first <= {line_first[14:0], early_first};
      line_last <= {line_last[14:0], early_last};
    end
    line_data[0] <= early_data;
    for (int i = 1; i < 16; i++) line_data[i] <= line_data[i - 1];
  end
  assign bs_valid = (count_early == 0) ? early_valid : line_valid[count_early - 1];
  assign bs_first = (count_early == 0) ? early_first : line_first[count_early - 1];
  assign bs_last = (count_early == 0) ? early_last : line_last[count_early - 1];
  assign bs_data = (count_early == 0) ? early_data : line_data[count_early - 1];

  // Slice counter
""")
print(f"wrote the slice count faults into {src}")
