`timescale 1ns/1ps

module dpd_est_four_state_tb;

  localparam real CLK_NS = 0.941;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 50.0;
  localparam real LEAD_NS = 40.3;
  localparam int IDLE_CYCLES = 400;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CHAIN = 12'h00c;
  localparam logic [11:0] REG_COEF_I3 = 12'h118;

  // every input is known from time 0, while the design's own state starts unknown
  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         ref_valid = 1'b0;
  reg  [63:0] ref_data = 64'd0;
  reg         obs_valid = 1'b0;
  reg  [31:0] obs_data = 32'd0;
  wire        coef_valid;
  reg         coef_ready = 1'b1;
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
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  `include "tb/dpd_est_dut.svh"

  // clocks, asynchronous to each other
  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #2.7;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // checks

  integer errors = 0;
  integer checks = 0;
  bit judging = 1'b0;

  task automatic flag(input string what, input logic [35:0] value);
    errors = errors + 1;
    if (errors <= 20) $display("[%0.3f ns] ERROR %s is %0h", $realtime, what, value);
  endtask

  // control outputs must be 0 or 1 in every cycle once the resets have been applied
  always @(negedge clk) begin
    if (judging) begin
      checks = checks + 1;
      if ($isunknown(coef_valid)) flag("coef_valid", coef_valid);
      if ($isunknown(scan_out)) flag("scan_out", scan_out);
      if (coef_valid === 1'b1 && $isunknown(coef_data)) flag("coef_data with coef_valid", coef_data);
    end
  end

  always @(negedge pclk) begin
    if (judging) begin
      checks = checks + 1;
      if ($isunknown(pready)) flag("pready", pready);
      if ($isunknown(pslverr)) flag("pslverr", pslverr);
      if ($isunknown(irq)) flag("irq", irq);
      if (psel && penable && !pwrite && pready === 1'b1 && $isunknown(prdata)) flag("prdata in a read", prdata);
    end
  end

  // APB master, signals change on the falling edge of pclk
  logic [31:0] read_data;
  bit read_error;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? data : 32'd0;
    @(negedge pclk);
    penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < 50) begin
      waits = waits + 1;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      errors = errors + 1;
      $display("[%0.3f ns] ERROR access to %03h never completes, pready %b", $realtime, address, pready);
    end
    read_data = prdata;
    read_error = pslverr;
    @(negedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input string what);
    transfer(1'b0, address, 32'd0);
    if (read_error !== 1'b0 || read_data !== want) begin
      errors = errors + 1;
      $display("[%0.3f ns] ERROR %s reads %h (pslverr %b), expected %h", $realtime, what, read_data,
               read_error, want);
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    transfer(1'b1, address, data);
    if (read_error !== 1'b0) begin
      errors = errors + 1;
      $display("[%0.3f ns] ERROR %s refused (pslverr %b)", $realtime, what, read_error);
    end
  endtask

  // both resets together at the minimum length, from an unknown state with the clocks running
  initial begin : stimulus
    #(LEAD_NS);

    // the check proves nothing unless the state before the resets is unknown
    if (!$isunknown({coef_valid, irq})) begin
      errors = errors + 1;
      $display("[%0.3f ns] ERROR coef_valid %b and irq %b known before any reset", $realtime, coef_valid, irq);
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    judging = 1'b1;
    $display("[%0.3f ns] both resets released after %0.1f ns", $realtime, RESET_NS);

    repeat (IDLE_CYCLES) @(negedge clk);

    // register file alone, then a coefficient through the core and back
    expect_write(REG_CHAIN, 32'd2, "CHAIN write");
    expect_read(REG_CHAIN, 32'd2, "CHAIN");
    expect_read(REG_STATUS, 32'd0, "STATUS");
    expect_write(REG_COEF_I3, 32'h00923456, "COEF_I 3 write");
    expect_read(REG_COEF_I3, 32'hff923456, "COEF_I 3");

    repeat (IDLE_CYCLES) @(negedge clk);

    $display("%0d checks of the control outputs, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #20000;
    $display("[%0.3f ns] ERROR watchdog", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
