`timescale 1ns/1ps

// Scan shift through every chain of a netlist at 100 MHz with scan_en high. The chain order comes
// from scan_chains.svh, which sim_scan_shift.sh generates from the flow's chain file: it sets
// LONGEST and CHAIN_LENGTH and calls check_flop for every flop with its QN pin.
module dpd_est_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;

  `include "scan_chains.svh"

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         ref_valid = 1'b0;
  reg  [63:0] ref_data = 64'd0;
  reg         obs_valid = 1'b0;
  reg  [31:0] obs_data = 32'd0;
  wire        coef_valid;
  reg         coef_ready = 1'b0;
  wire [35:0] coef_data;
  reg         pclk = 1'b0;
  reg         presetn = 1'b1;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [11:0] paddr = 12'd0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;
  reg         scan_en = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  `include "tb/dpd_est_dut.svh"

  // both clocks shift together in the shift mode
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  integer errors = 0;
  integer checks = 0;
  integer edge_count = 0;
  bit pattern [CHAINS][2 * LONGEST];

  // After the last loading edge the flop at position p holds the bit shifted in p edges earlier,
  // inverted once for every flop before it, and drives its inverse on QN.
  task automatic check_flop(input int chain, input int position, input logic qn);
    logic expected;
    expected = ~(pattern[chain][edge_count - 1 - position] ^ position[0]);
    checks = checks + 1;
    if (qn !== expected) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR chain %0d position %0d: QN %b, expected %b", chain, position, qn, expected);
      end
    end
  endtask

  // The chain output after edge k is the bit shifted in at edge k - L + 1, inverted L times.
  task automatic check_outputs;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic expected;
      length = CHAIN_LENGTH[chain];
      if (edge_count >= length) begin
        expected = pattern[chain][edge_count - length] ^ length[0];
        checks = checks + 1;
        if (scan_out[chain] !== expected) begin
          errors = errors + 1;
          if (errors <= 20) begin
            $display("ERROR scan_out[%0d] after edge %0d: %b, expected %b", chain, edge_count, scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  task automatic shift(input int edges);
    repeat (edges) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom;
        pattern[chain][edge_count] = value;
        scan_in[chain] = value;
      end
      @(posedge clk);
      edge_count = edge_count + 1;
      #(PERIOD_NS / 4.0);
      check_outputs();
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
    end

    // load, check every flop, then unload with fresh bits
    shift(LONGEST);
    check_flops();
    shift(LONGEST);

    $display("scan shift: %0d checks of flops and outputs, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
