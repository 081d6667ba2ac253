// ============================================================================
// xtile_lane.sv : complex multiply-accumulate lane
// ============================================================================

module xtile_lane
  import xeng_pkg::*;
#(
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
  input  logic                       pipe_clk,
  input  logic                       acc_clk,
  input  logic [7:0]                 choice_p [PASSES],
  input  logic [7:0]                 choice_q [PASSES],
  input  logic [PASS_BITS-1:0]       operand_pass,
  input  logic                       sample_first,
  output logic signed [SUM_BITS-1:0] sum_re,
  output logic signed [SUM_BITS-1:0] sum_im
);

  // Operand select
  logic [7:0] operand_p;
  logic [7:0] operand_q;

  always_ff @(posedge pipe_clk) begin
    operand_p <= choice_p[operand_pass];
    operand_q <= choice_q[operand_pass];
  end

  // Partial products
  logic signed [3:0] re_p;
  logic signed [3:0] im_p;
  logic signed [3:0] re_q;
  logic signed [3:0] im_q;
  logic signed [7:0] product_rr;
  logic signed [7:0] product_ii;
  logic signed [7:0] product_ir;
  logic signed [7:0] product_ri;

  assign re_p = operand_p[7:4];
  assign im_p = operand_p[3:0];
  assign re_q = operand_q[7:4];
  assign im_q = operand_q[3:0];

  always_ff @(posedge pipe_clk) begin
    product_rr <= 8'(re_p) * 8'(re_q);
    product_ii <= 8'(im_p) * 8'(im_q);
    product_ir <= 8'(im_p) * 8'(re_q);
    product_ri <= 8'(re_p) * 8'(im_q);
  end

  // x_p conj(x_q)
  logic signed [8:0] sample_re;
  logic signed [8:0] sample_im;

  always_ff @(posedge pipe_clk) begin
    sample_re <= 9'(product_rr) + 9'(product_ii);
    sample_im <= 9'(product_ir) - 9'(product_ri);
  end

  // Accumulate
  always_ff @(posedge acc_clk) begin
    if (sample_first) begin
      sum_re <= SUM_BITS'(sample_re);
      sum_im <= SUM_BITS'(sample_im);
    end else begin
      sum_re <= sum_re + SUM_BITS'(sample_re);
      sum_im <= sum_im + SUM_BITS'(sample_im);
    end
  end

endmodule
