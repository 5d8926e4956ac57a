module dpd_lms_lane #(
  parameter TAPS = 3,
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire [15:0]  b_i,
  input  wire [15:0]  b_q,
  input  wire [2:0]   b_load,
  input  wire         b_swap,
  input  wire         mul_valid,
  input  wire         mul_update,
  input  wire [1:0]   mul_order,
  input  wire [1:0]   mul_tag,
  input  wire         mul_check,
  input  wire [15:0]  e_i,
  input  wire [15:0]  e_q,
  input  wire         e_step,
  input  wire         coef_wr_en,
  input  wire [3:0]   coef_wr_index,
  input  wire         coef_wr_part,
  input  wire [23:0]  coef_wr_data,
  output reg  [40:0]  prod_i,
  output reg  [40:0]  prod_q,
  output wire [143:0] coef
);

  // basis double buffer: the model products read the newer frame, the update products the older
  // the update buffer holds conj(b), so that one product formula serves both kinds
  reg  [47:0] model_i;
  reg  [47:0] model_q;
  reg  [47:0] update_i;
  reg  [50:0] update_q;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : gen_buffer
      always @(posedge clk) begin
        if (b_load[k]) begin
          model_i[16*k +: 16] <= b_i;
          model_q[16*k +: 16] <= b_q;
        end
      end

      always @(posedge clk) begin
        if (b_swap) begin
          update_i[16*k +: 16] <= model_i[16*k +: 16];
          update_q[17*k +: 17] <= 17'd0 - {model_q[16*k+15], model_q[16*k +: 16]};
        end
      end
    end
  endgenerate

  // coefficients, index order * TAPS + LANE
  wire [71:0] coef_i;
  wire [71:0] coef_q;
  wire [5:0]  coef_tag;

  // issue: model product c * b, update product conj(b) * e = e * conj(b)
  wire [15:0] model_sel_i = model_i[16*mul_order +: 16];
  wire [15:0] model_sel_q = model_q[16*mul_order +: 16];
  wire [15:0] update_sel_i = update_i[16*mul_order +: 16];
  wire [16:0] update_sel_q = update_q[17*mul_order +: 17];
  wire [23:0] coef_sel_i = coef_i[24*mul_order +: 24];
  wire [23:0] coef_sel_q = coef_q[24*mul_order +: 24];

  `include "rtl/dpd_booth.vh"

  reg  [23:0] op_a_i;
  reg  [23:0] op_a_q;
  reg  [23:0] op_b_i;
  reg  [23:0] op_b_q;
  reg         s1_valid;
  reg         s1_step;
  reg         s1_update;
  reg  [1:0]  s1_order;
  reg  [1:0]  s1_tag;

  always @(posedge clk) begin
    op_a_i <= mul_update ? {{8{update_sel_i[15]}}, update_sel_i} : coef_sel_i;
    op_a_q <= mul_update ? {{7{update_sel_q[16]}}, update_sel_q} : coef_sel_q;
    op_b_i <= booth(mul_update ? e_i : model_sel_i);
    op_b_q <= booth(mul_update ? e_q : model_sel_q);
    s1_step <= e_step;
    s1_update <= mul_update;
    s1_order <= mul_order;
    s1_tag <= mul_tag;
  end

  // carry-save products, one row per Booth digit
  // a row holds its signed multiple with the sign bit inverted, and OFFSET restores the signs
  // the +1 of a negative digit sits below the next row, and that of the top digit goes on separately
  localparam COMPRESS_WIDTH = 41;

  `include "rtl/dpd_compress.vh"

  function [40:0] product_offset;
    input integer unused;
    integer d;
    begin
      product_offset = 41'd0;
      for (d = 0; d < 8; d = d + 1) begin
        product_offset = product_offset - (41'd1 << (24 + 2 * d));
      end
    end
  endfunction

  localparam [40:0] OFFSET = product_offset(0);

  // products rr = a_i b_i, qq = a_q b_q, rq = a_i b_q, qr = a_q b_i
  wire [23:0] multiplicand [0:3];
  wire [23:0] multiplier [0:3];
  wire [40:0] cs_sum_next [0:3];
  wire [40:0] cs_carry_next [0:3];

  assign multiplicand[0] = op_a_i;
  assign multiplicand[1] = op_a_q;
  assign multiplicand[2] = op_a_i;
  assign multiplicand[3] = op_a_q;
  assign multiplier[0] = op_b_i;
  assign multiplier[1] = op_b_q;
  assign multiplier[2] = op_b_q;
  assign multiplier[3] = op_b_i;

  genvar p;
  genvar d;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_product
      wire [40:0] row [0:7];
      wire [40:0] level1 [0:3];

      for (d = 0; d < 8; d = d + 1) begin : gen_row
        wire        negative = multiplier[p][d];
        wire        one = multiplier[p][8+d];
        wire        two = multiplier[p][16+d];
        wire [24:0] magnitude = ({25{one}} & {multiplicand[p][23], multiplicand[p]}) | ({25{two}} & {multiplicand[p], 1'b0});
        wire [24:0] multiple = magnitude ^ {25{negative}};
        if (d == 0) begin : gen_first
          assign row[d] = {16'd0, ~multiple[24], multiple[23:0]};
        end else begin : gen_next
          assign row[d] = ({16'd0, ~multiple[24], multiple[23:0]} << (2 * d)) | ({40'd0, multiplier[p][d-1]} << (2 * d - 2));
        end
      end

      for (d = 0; d < 2; d = d + 1) begin : gen_level1
        assign {level1[2*d+1], level1[2*d]} = compress(row[4*d], row[4*d+1], row[4*d+2], row[4*d+3]);
      end

      assign {cs_carry_next[p], cs_sum_next[p]} = compress(level1[0], level1[1], level1[2], level1[3]);
    end
  endgenerate

  reg  [40:0] rr_sum;
  reg  [40:0] rr_carry;
  reg  [40:0] qq_sum;
  reg  [40:0] qq_carry;
  reg  [40:0] rq_sum;
  reg  [40:0] rq_carry;
  reg  [40:0] qr_sum;
  reg  [40:0] qr_carry;
  reg  [3:0]  top_negative;
  reg         s2_valid;
  reg         s2_step;
  reg         s2_update;
  reg  [1:0]  s2_order;
  reg  [1:0]  s2_tag;

  always @(posedge clk) begin
    rr_sum <= cs_sum_next[0];
    rr_carry <= cs_carry_next[0];
    qq_sum <= cs_sum_next[1];
    qq_carry <= cs_carry_next[1];
    rq_sum <= cs_sum_next[2];
    rq_carry <= cs_carry_next[2];
    qr_sum <= cs_sum_next[3];
    qr_carry <= cs_carry_next[3];
    top_negative <= {op_b_i[7], op_b_q[7], op_b_q[7], op_b_i[7]};
    s2_step <= s1_step;
    s2_update <= s1_update;
    s2_order <= s1_order;
    s2_tag <= s1_tag;
  end

  // complex product (ar br - aq bq) + j(ar bq + aq br), modulo 2^41 where it fits
  wire [40:0] rr_top = {26'd0, top_negative[0], 14'd0};
  wire [40:0] qq_top = {26'd0, top_negative[1], 14'd0};
  wire [40:0] rq_top = {26'd0, top_negative[2], 14'd0};
  wire [40:0] qr_top = {26'd0, top_negative[3], 14'd0};

  reg         s3_valid;
  reg         s3_step;
  reg         s3_update;
  reg  [1:0]  s3_order;
  reg  [1:0]  s3_tag;

  // the four rows of each part are compressed to two before a single carry-propagate add
  // subtracting qq takes its rows inverted, with the two +1 in the correction word
  wire [40:0] fix_i = rr_top - qq_top + 41'd2;
  wire [40:0] fix_q = rq_top + qr_top + {OFFSET[39:0], 1'b0};
  wire [40:0] rows_i_sum;
  wire [40:0] rows_i_carry;
  wire [40:0] rows_q_sum;
  wire [40:0] rows_q_carry;

  assign {rows_i_carry, rows_i_sum} = compress(rr_sum, rr_carry, ~qq_sum, ~qq_carry);
  assign {rows_q_carry, rows_q_sum} = compress(rq_sum, rq_carry, qr_sum, qr_carry);

  wire [40:0] part_i_sum = rows_i_sum ^ rows_i_carry ^ fix_i;
  wire [40:0] part_i_carry = ((rows_i_sum & rows_i_carry) | (rows_i_sum & fix_i) | (rows_i_carry & fix_i)) << 1;
  wire [40:0] part_q_sum = rows_q_sum ^ rows_q_carry ^ fix_q;
  wire [40:0] part_q_carry = ((rows_q_sum & rows_q_carry) | (rows_q_sum & fix_q) | (rows_q_carry & fix_q)) << 1;

  always @(posedge clk) begin
    prod_i <= part_i_sum + part_i_carry;
    prod_q <= part_q_sum + part_q_carry;
    s3_step <= s2_step;
    s3_update <= s2_update;
    s3_order <= s2_order;
    s3_tag <= s2_tag;
  end

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= mul_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // update: c = sat_24(c + (U >>> 14)), U fits in 33 bits, one order per cycle
  // a frame whose step is forced to zero skips the write, so stale basis values never reach c
  wire [23:0] current_i = coef_i[24*s3_order +: 24];
  wire [23:0] current_q = coef_q[24*s3_order +: 24];
  wire [24:0] sum_i = {current_i[23], current_i} + {{6{prod_i[32]}}, prod_i[32:14]};
  wire [24:0] sum_q = {current_q[23], current_q} + {{6{prod_q[32]}}, prod_q[32:14]};
  wire [23:0] next_i = (sum_i[24] == sum_i[23]) ? sum_i[23:0] : {sum_i[24], {23{~sum_i[24]}}};
  wire [23:0] next_q = (sum_q[24] == sum_q[23]) ? sum_q[23:0] : {sum_q[24], {23{~sum_q[24]}}};

  generate
    for (k = 0; k < 3; k = k + 1) begin : gen_coef
      localparam [3:0] INDEX = k * TAPS + LANE;

      reg  [23:0] value_i;
      reg  [23:0] value_q;
      reg  [1:0]  tag;

      wire        update_done = s3_valid & s3_update & (s3_order == k);
      wire        write_back = update_done & s3_step;
      wire        write_host = coef_wr_en & (coef_wr_index == INDEX);

      always @(posedge clk) begin
        if (rst) begin
          value_i <= 24'd0;
          value_q <= 24'd0;
        end else if (write_back) begin
          value_i <= next_i;
          value_q <= next_q;
        end else if (write_host & ~coef_wr_part) begin
          value_i <= coef_wr_data;
        end else if (write_host & coef_wr_part) begin
          value_q <= coef_wr_data;
        end
      end

      // frame of the last update, read only by the assertion below
      always @(posedge clk) begin
        if (update_done) begin
          tag <= s3_tag;
        end
      end

      assign coef_i[24*k +: 24] = value_i;
      assign coef_q[24*k +: 24] = value_q;
      assign coef_tag[2*k +: 2] = tag;
      assign coef[48*k +: 48] = {value_q, value_i};
    end
  endgenerate

  // a model product of frame j must read the coefficient last updated by frame j - 2
  wire [1:0] read_tag = coef_tag[2*mul_order +: 2];

  always @(posedge clk) begin
    if (!rst && mul_valid && !mul_update && mul_check) begin
      assert (read_tag == mul_tag - 2'd2);
    end
  end

endmodule
