module dpd_decim #(
  parameter TAPS = 3
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 smp_valid,
  input  wire                 smp_first,
  input  wire [2:0]           cap_phase,
  input  wire [15:0]          cfg_h0,
  input  wire [15:0]          cfg_h1,
  input  wire [15:0]          cfg_h2,
  input  wire [15:0]          cfg_h3,
  input  wire [15:0]          phi1_i,
  input  wire [15:0]          phi1_q,
  input  wire [15:0]          phi3_i,
  input  wire [15:0]          phi3_q,
  input  wire [15:0]          phi5_i,
  input  wire [15:0]          phi5_q,
  output wire [16*TAPS-1:0]   b_i,
  output wire [16*TAPS-1:0]   b_q,
  output reg  [2:0]           b_load,
  output reg                  b_swap,
  output reg                  mul_valid,
  output reg                  mul_update,
  output reg  [1:0]           mul_order,
  output reg  [1:0]           mul_tag,
  output reg                  mul_check,
  output reg  [7:0]           frame_phase,
  output wire                 step_enable,
  output reg                  obs_req,
  output reg  [9:0]           obs_index,
  output reg                  est_busy
);

  localparam        LENGTH = TAPS + 6;
  localparam [12:0] EARLY_LIMIT = TAPS + 5;

  // sample count within the pass
  reg [12:0] sample_count;

  wire [12:0] sample_index = smp_first ? 13'd0 : sample_count;
  wire        frame_event = smp_valid & (sample_index[2:0] == cap_phase);
  wire        frame_early = sample_index < EARLY_LIMIT;

  always @(posedge clk) begin
    if (smp_valid) begin
      sample_count <= sample_index + 13'd1;
    end
  end

  // frame phase, one-hot, bit 0 in the cycle that reads the observation
  wire [7:0] phase_next = frame_event ? 8'h04 : {frame_phase[6:0], frame_phase[7]};

  always @(posedge clk) begin
    frame_phase <= phase_next;
  end

  // frames since the estimation started, for the update-order assertion only
  reg [1:0] frame_count;

  always @(posedge clk) begin
    if (frame_event) begin
      if (frame_count != 2'd2) begin
        frame_count <= frame_count + 2'd1;
      end
    end else if (!est_busy) begin
      frame_count <= 2'd0;
    end
  end

  // frame records, moved on at the end of phase 7
  reg       pend_valid;
  reg [9:0] pend_index;
  reg       pend_early;
  reg       pend_check;
  reg       rec_a_valid;
  reg [9:0] rec_a_index;
  reg       rec_a_early;
  reg       rec_a_check;
  reg       rec_b_valid;
  reg [1:0] rec_b_tag;
  reg       rec_b_early;
  reg [1:0] tail;

  always @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (frame_event) begin
      pend_valid <= 1'b1;
    end else if (frame_phase[7]) begin
      pend_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (frame_event) begin
      pend_index <= sample_index[12:3];
      pend_early <= frame_early;
      pend_check <= frame_count == 2'd2;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rec_a_valid <= 1'b0;
      rec_b_valid <= 1'b0;
    end else if (frame_phase[7]) begin
      rec_a_valid <= pend_valid;
      rec_b_valid <= rec_a_valid;
    end
  end

  always @(posedge clk) begin
    if (frame_phase[7]) begin
      rec_a_index <= pend_index;
      rec_a_early <= pend_early;
      rec_a_check <= pend_check;
      rec_b_tag <= rec_a_index[1:0];
      rec_b_early <= rec_a_early;
    end
  end

  // update products of the last frame still in the lanes
  always @(posedge clk) begin
    if (rst) begin
      tail <= 2'd0;
    end else begin
      tail <= {tail[0], frame_phase[7] & rec_b_valid};
    end
  end

  assign step_enable = rec_b_valid & ~rec_b_early;

  always @(posedge clk) begin
    if (rst) begin
      est_busy <= 1'b0;
    end else begin
      est_busy <= smp_valid | pend_valid | rec_a_valid | rec_b_valid | (|tail);
    end
  end

  // observation read
  always @(posedge clk) begin
    if (rst) begin
      obs_req <= 1'b0;
    end else begin
      obs_req <= frame_phase[7] & rec_a_valid;
    end
  end

  always @(posedge clk) begin
    if (frame_phase[7]) begin
      obs_index <= rec_a_index;
    end
  end

  // lane multiplier issue: model products in phases 2 to 4, update products in 5 to 7
  wire issue_model = phase_next[2] | phase_next[3] | phase_next[4];
  wire issue_update = phase_next[5] | phase_next[6] | phase_next[7];

  always @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= (issue_model & rec_a_valid) | (issue_update & rec_b_valid);
    end
  end

  always @(posedge clk) begin
    mul_update <= issue_update;
    mul_order <= {phase_next[4] | phase_next[7], phase_next[3] | phase_next[6]};
    mul_tag <= issue_model ? rec_a_index[1:0] : rec_b_tag;
    mul_check <= issue_model & rec_a_check;
  end

  // lane basis buffers
  always @(posedge clk) begin
    b_load <= {phase_next[3], phase_next[1], phase_next[7]};
    b_swap <= phase_next[7];
  end

  // slice control: order 1 in phases 3 and 4, order 3 in 5 and 6, order 5 in 7 and 0
  reg        add_first;
  reg        add_order1;
  reg        add_order3;
  reg        add_order5;

  always @(posedge clk) begin
    add_first <= phase_next[3] | phase_next[5] | phase_next[7];
    add_order1 <= phase_next[3] | phase_next[4];
    add_order3 <= phase_next[5] | phase_next[6];
    add_order5 <= phase_next[7] | phase_next[0];
  end

  `include "rtl/dpd_booth.vh"

  // filter taps of the pairs in the carry-save stage
  reg [23:0] tap_a;
  reg [23:0] tap_b;
  reg        cs_first;
  reg        tap_a_top;
  reg        tap_b_top;

  always @(posedge clk) begin
    tap_a <= booth(add_first ? cfg_h0 : cfg_h1);
    tap_b <= booth(add_first ? cfg_h2 : cfg_h3);
    cs_first <= add_first;
    tap_a_top <= tap_a[7];
    tap_b_top <= tap_b[7];
  end

  // basis delay lines, position 0 is the basis generator's output
  reg  [16*(LENGTH-1)-1:0] line1_i;
  reg  [16*(LENGTH-1)-1:0] line1_q;
  reg  [16*(LENGTH-1)-1:0] line3_i;
  reg  [16*(LENGTH-1)-1:0] line3_q;
  reg  [16*(LENGTH-1)-1:0] line5_i;
  reg  [16*(LENGTH-1)-1:0] line5_q;

  wire [16*LENGTH-1:0] full1_i = {line1_i, phi1_i};
  wire [16*LENGTH-1:0] full1_q = {line1_q, phi1_q};
  wire [16*LENGTH-1:0] full3_i = {line3_i, phi3_i};
  wire [16*LENGTH-1:0] full3_q = {line3_q, phi3_q};
  wire [16*LENGTH-1:0] full5_i = {line5_i, phi5_i};
  wire [16*LENGTH-1:0] full5_q = {line5_q, phi5_q};

  always @(posedge clk) begin
    line1_i <= full1_i[16*(LENGTH-1)-1:0];
    line1_q <= full1_q[16*(LENGTH-1)-1:0];
    line3_i <= full3_i[16*(LENGTH-1)-1:0];
    line3_q <= full3_q[16*(LENGTH-1)-1:0];
    line5_i <= full5_i[16*(LENGTH-1)-1:0];
    line5_q <= full5_q[16*(LENGTH-1)-1:0];
  end

  // one order's window, shared by the slices
  wire [16*LENGTH-1:0] window_i = ({16*LENGTH{add_order1}} & full1_i) | ({16*LENGTH{add_order3}} & full3_i) | ({16*LENGTH{add_order5}} & full5_i);
  wire [16*LENGTH-1:0] window_q = ({16*LENGTH{add_order1}} & full1_q) | ({16*LENGTH{add_order3}} & full3_q) | ({16*LENGTH{add_order5}} & full5_q);

  // carry-save products, one row per Booth digit of the tap
  // a row holds its signed multiple with the sign bit inverted, and OFFSET restores the signs
  // the +1 of a negative digit sits below the next row, and that of the top digit goes on separately
  localparam COMPRESS_WIDTH = 35;

  `include "rtl/dpd_compress.vh"

  function [34:0] product_offset;
    input integer unused;
    integer r;
    begin
      product_offset = 35'd0;
      for (r = 0; r < 8; r = r + 1) begin
        product_offset = product_offset - (35'd1 << (17 + 2 * r));
      end
    end
  endfunction

  localparam [34:0] OFFSET = product_offset(0);

  genvar m;
  genvar p;
  genvar r;
  generate
    for (m = 0; m < TAPS; m = m + 1) begin : gen_slice

      // symmetric pairs: (0,6) and (2,4) in the first cycle, (1,5) and 3 in the second
      wire [15:0] pos0_i = window_i[16*m +: 16];
      wire [15:0] pos2_i = window_i[16*(m+2) +: 16];
      wire [15:0] pos4_i = window_i[16*(m+4) +: 16];
      wire [15:0] pos6_i = window_i[16*(m+6) +: 16];
      wire [15:0] pos0_q = window_q[16*m +: 16];
      wire [15:0] pos2_q = window_q[16*(m+2) +: 16];
      wire [15:0] pos4_q = window_q[16*(m+4) +: 16];
      wire [15:0] pos6_q = window_q[16*(m+6) +: 16];

      wire [15:0] outer_i = add_first ? pos0_i : pos2_i;
      wire [15:0] outer_q = add_first ? pos0_q : pos2_q;
      wire [15:0] inner_i = add_first ? pos2_i : pos4_i;
      wire [15:0] inner_q = add_first ? pos2_q : pos4_q;
      wire [15:0] mirror_i = add_first ? pos4_i : 16'd0;
      wire [15:0] mirror_q = add_first ? pos4_q : 16'd0;

      reg [16:0] pre_a_i;
      reg [16:0] pre_a_q;
      reg [16:0] pre_b_i;
      reg [16:0] pre_b_q;

      always @(posedge clk) begin
        pre_a_i <= {outer_i[15], outer_i} + {pos6_i[15], pos6_i};
        pre_a_q <= {outer_q[15], outer_q} + {pos6_q[15], pos6_q};
        pre_b_i <= {inner_i[15], inner_i} + {mirror_i[15], mirror_i};
        pre_b_q <= {inner_q[15], inner_q} + {mirror_q[15], mirror_q};
      end

      // products of the two pairs, I and Q
      wire [16:0] multiplicand [0:3];
      wire [23:0] multiplier [0:3];
      wire [34:0] cs_sum_next [0:3];
      wire [34:0] cs_carry_next [0:3];

      assign multiplicand[0] = pre_a_i;
      assign multiplicand[1] = pre_b_i;
      assign multiplicand[2] = pre_a_q;
      assign multiplicand[3] = pre_b_q;
      assign multiplier[0] = tap_a;
      assign multiplier[1] = tap_b;
      assign multiplier[2] = tap_a;
      assign multiplier[3] = tap_b;

      for (p = 0; p < 4; p = p + 1) begin : gen_product
        wire [34:0] row [0:7];
        wire [34:0] level1 [0:3];

        for (r = 0; r < 8; r = r + 1) begin : gen_row
          wire        negative = multiplier[p][r];
          wire        one = multiplier[p][8+r];
          wire        two = multiplier[p][16+r];
          wire [17:0] magnitude = ({18{one}} & {multiplicand[p][16], multiplicand[p]}) | ({18{two}} & {multiplicand[p], 1'b0});
          wire [17:0] multiple = magnitude ^ {18{negative}};
          if (r == 0) begin : gen_first
            assign row[r] = {17'd0, ~multiple[17], multiple[16:0]};
          end else begin : gen_next
            assign row[r] = ({17'd0, ~multiple[17], multiple[16:0]} << (2 * r)) | ({34'd0, multiplier[p][r-1]} << (2 * r - 2));
          end
        end

        for (r = 0; r < 2; r = r + 1) begin : gen_level1
          assign {level1[2*r+1], level1[2*r]} = compress(row[4*r], row[4*r+1], row[4*r+2], row[4*r+3]);
        end

        assign {cs_carry_next[p], cs_sum_next[p]} = compress(level1[0], level1[1], level1[2], level1[3]);
      end

      reg [34:0] a_sum_i;
      reg [34:0] a_carry_i;
      reg [34:0] b_sum_i;
      reg [34:0] b_carry_i;
      reg [34:0] a_sum_q;
      reg [34:0] a_carry_q;
      reg [34:0] b_sum_q;
      reg [34:0] b_carry_q;

      always @(posedge clk) begin
        a_sum_i <= cs_sum_next[0];
        a_carry_i <= cs_carry_next[0];
        b_sum_i <= cs_sum_next[1];
        b_carry_i <= cs_carry_next[1];
        a_sum_q <= cs_sum_next[2];
        a_carry_q <= cs_carry_next[2];
        b_sum_q <= cs_sum_next[3];
        b_carry_q <= cs_carry_next[3];
      end

      // accumulate both pairs over the two cycles of an order, modulo 2^35 where acc fits
      // the feedback copy is cleared ahead of a first cycle, which keeps the clear off the adder path
      reg  [34:0] acc_i;
      reg  [34:0] acc_q;
      reg  [34:0] base_i;
      reg  [34:0] base_q;
      wire [34:0] top_a = {20'd0, tap_a_top, 14'd0};
      wire [34:0] top_b = {20'd0, tap_b_top, 14'd0};
      wire [34:0] fix = top_a + top_b + {OFFSET[33:0], 1'b0};

      // rows compressed to two ahead of a single carry-propagate add
      wire [34:0] rows_i_sum;
      wire [34:0] rows_i_carry;
      wire [34:0] rows_q_sum;
      wire [34:0] rows_q_carry;
      wire [34:0] part_i_sum;
      wire [34:0] part_i_carry;
      wire [34:0] part_q_sum;
      wire [34:0] part_q_carry;

      assign {rows_i_carry, rows_i_sum} = compress(a_sum_i, a_carry_i, b_sum_i, b_carry_i);
      assign {rows_q_carry, rows_q_sum} = compress(a_sum_q, a_carry_q, b_sum_q, b_carry_q);
      assign {part_i_carry, part_i_sum} = compress(rows_i_sum, rows_i_carry, base_i, fix);
      assign {part_q_carry, part_q_sum} = compress(rows_q_sum, rows_q_carry, base_q, fix);

      wire [34:0] acc_i_next = part_i_sum + part_i_carry;
      wire [34:0] acc_q_next = part_q_sum + part_q_carry;

      always @(posedge clk) begin
        acc_i <= acc_i_next;
        acc_q <= acc_q_next;
        base_i <= cs_first ? 35'd0 : acc_i_next;
        base_q <= cs_first ? 35'd0 : acc_q_next;
      end

      // b = sat_16(acc >>> 15)
      wire fit_i = (acc_i[34:30] == {5{acc_i[34]}});
      wire fit_q = (acc_q[34:30] == {5{acc_q[34]}});

      assign b_i[16*m +: 16] = fit_i ? acc_i[30:15] : {acc_i[34], {15{~acc_i[34]}}};
      assign b_q[16*m +: 16] = fit_q ? acc_q[30:15] : {acc_q[34], {15{~acc_q[34]}}};

    end
  endgenerate

endmodule
