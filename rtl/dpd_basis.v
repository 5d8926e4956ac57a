module dpd_basis (
  input  wire        clk,
  input  wire [15:0] smp_i,
  input  wire [15:0] smp_q,
  output wire [15:0] phi1_i,
  output wire [15:0] phi1_q,
  output reg  [15:0] phi3_i,
  output reg  [15:0] phi3_q,
  output reg  [15:0] phi5_i,
  output reg  [15:0] phi5_q
);

  // carry-save products, one row per multiplier bit, modulo 2^32
  // a signed multiplicand enters each row with its sign bit inverted, and the offsets restore the signs
  localparam COMPRESS_WIDTH = 32;

  `include "rtl/dpd_compress.vh"

  function [31:0] product_offset;
    input integer multiplier_signed;
    integer r;
    begin
      product_offset = 32'd0;
      for (r = 0; r < 16; r = r + 1) begin
        product_offset = product_offset - (32'd1 << (15 + r));
      end
      if (multiplier_signed != 0) begin
        product_offset = product_offset + (32'd1 << 15);
      end
    end
  endfunction

  // signed by signed, and signed by unsigned
  localparam [31:0] OFFSET_SS = product_offset(1);
  localparam [31:0] OFFSET_SU = product_offset(0);

  // sample delay
  reg [15:0] x1_i;
  reg [15:0] x1_q;
  reg [15:0] x2_i;
  reg [15:0] x2_q;
  reg [15:0] x3_i;
  reg [15:0] x3_q;
  reg [15:0] x4_i;
  reg [15:0] x4_q;

  always @(posedge clk) begin
    x1_i <= smp_i;
    x1_q <= smp_q;
    x2_i <= x1_i;
    x2_q <= x1_q;
    x3_i <= x2_i;
    x3_q <= x2_q;
    x4_i <= x3_i;
    x4_q <= x3_q;
  end

  assign phi1_i = x2_i;
  assign phi1_q = x2_q;

  // products: i*i and q*q of the input, then i*m, q*m and m*m, then i*w and q*w
  reg  [15:0] m;
  reg  [15:0] w;

  wire [15:0] multiplicand [0:6];
  wire [15:0] multiplier [0:6];
  wire [31:0] cs_sum [0:6];
  wire [31:0] cs_carry [0:6];

  assign multiplicand[0] = smp_i;
  assign multiplicand[1] = smp_q;
  assign multiplicand[2] = x2_i;
  assign multiplicand[3] = x2_q;
  assign multiplicand[4] = m;
  assign multiplicand[5] = x4_i;
  assign multiplicand[6] = x4_q;
  assign multiplier[0] = smp_i;
  assign multiplier[1] = smp_q;
  assign multiplier[2] = m;
  assign multiplier[3] = m;
  assign multiplier[4] = m;
  assign multiplier[5] = w;
  assign multiplier[6] = w;

  genvar p;
  genvar r;
  generate
    for (p = 0; p < 7; p = p + 1) begin : gen_product
      wire [31:0] row [0:15];
      wire [31:0] level1 [0:7];
      wire [31:0] level2 [0:3];

      for (r = 0; r < 16; r = r + 1) begin : gen_row
        wire [15:0] bits = multiplicand[p] & {16{multiplier[p][r]}};
        if (p == 4) begin : gen_unsigned
          assign row[r] = {16'd0, bits} << r;
        end else if (p < 2 && r == 15) begin : gen_negative
          assign row[r] = {16'd0, bits[15], ~bits[14:0]} << r;
        end else begin : gen_positive
          assign row[r] = {16'd0, ~bits[15], bits[14:0]} << r;
        end
      end

      for (r = 0; r < 4; r = r + 1) begin : gen_level1
        assign {level1[2*r+1], level1[2*r]} = compress(row[4*r], row[4*r+1], row[4*r+2], row[4*r+3]);
      end

      for (r = 0; r < 2; r = r + 1) begin : gen_level2
        assign {level2[2*r+1], level2[2*r]} = compress(level1[4*r], level1[4*r+1], level1[4*r+2], level1[4*r+3]);
      end

      assign {cs_carry[p], cs_sum[p]} = compress(level2[0], level2[1], level2[2], level2[3]);
    end
  endgenerate

  // m = usat_16((i*i + q*q) >>> 15)
  reg [31:0] ii_sum;
  reg [31:0] ii_carry;
  reg [31:0] qq_sum;
  reg [31:0] qq_carry;

  always @(posedge clk) begin
    ii_sum <= cs_sum[0];
    ii_carry <= cs_carry[0];
    qq_sum <= cs_sum[1];
    qq_carry <= cs_carry[1];
  end

  wire [31:0] power = ii_sum + ii_carry + qq_sum + qq_carry + {OFFSET_SS[30:0], 1'b0};

  always @(posedge clk) begin
    m <= power[31] ? 16'hffff : power[30:15];
  end

  // phi3 = sat_16(i*m >>> 15), w = usat_16((m*m) >>> 15)
  reg [31:0] im_sum;
  reg [31:0] im_carry;
  reg [31:0] qm_sum;
  reg [31:0] qm_carry;
  reg [31:0] mm_sum;
  reg [31:0] mm_carry;

  always @(posedge clk) begin
    im_sum <= cs_sum[2];
    im_carry <= cs_carry[2];
    qm_sum <= cs_sum[3];
    qm_carry <= cs_carry[3];
    mm_sum <= cs_sum[4];
    mm_carry <= cs_carry[4];
  end

  wire [31:0] im = im_sum + im_carry + OFFSET_SU;
  wire [31:0] qm = qm_sum + qm_carry + OFFSET_SU;
  wire [31:0] mm = mm_sum + mm_carry;

  always @(posedge clk) begin
    phi3_i <= (im[31] == im[30]) ? im[30:15] : {im[31], {15{~im[31]}}};
    phi3_q <= (qm[31] == qm[30]) ? qm[30:15] : {qm[31], {15{~qm[31]}}};
    w <= mm[31] ? 16'hffff : mm[30:15];
  end

  // phi5 = sat_16(i*w >>> 15)
  reg [31:0] iw_sum;
  reg [31:0] iw_carry;
  reg [31:0] qw_sum;
  reg [31:0] qw_carry;

  always @(posedge clk) begin
    iw_sum <= cs_sum[5];
    iw_carry <= cs_carry[5];
    qw_sum <= cs_sum[6];
    qw_carry <= cs_carry[6];
  end

  wire [31:0] iw = iw_sum + iw_carry + OFFSET_SU;
  wire [31:0] qw = qw_sum + qw_carry + OFFSET_SU;

  always @(posedge clk) begin
    phi5_i <= (iw[31] == iw[30]) ? iw[30:15] : {iw[31], {15{~iw[31]}}};
    phi5_q <= (qw[31] == qw[30]) ? qw[30:15] : {qw[31], {15{~qw[31]}}};
  end

endmodule
