`timescale 1ns/1ps

module thurso_spm_reset_tb;

  localparam logic [7:0] NODE = 8'h5A;
`ifdef THURSO_SPM8
  localparam int FRAME = 24;
`else
  localparam int FRAME = 48;
`endif

  // DESIGN
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic grad_valid = 0;
  logic [47:0] grad_data = '0;
  logic grad_ready;
  logic refill_valid = 0;
  logic [63:0] refill_data = '0;
  logic refill_ready;
  logic rf_valid;
  logic [255:0] rf_data;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic rx_clk = 0;
  logic rx_rst_n = 0;
  logic rx_in_valid = 0;
  logic [127:0] rx_in_data = '0;
  logic rx_out_valid;
  logic [127:0] rx_out_data;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef THURSO_SPM8
  thurso_spm8 dut (
`else
  thurso_spm dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .grad_valid(grad_valid),
    .grad_ready(grad_ready),
    .grad_data(grad_data),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_data(refill_data),
    .rf_valid(rf_valid),
    .rf_data(rf_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_in_valid(rx_in_valid),
    .rx_in_data(rx_in_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_data(rx_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // They start only after the first check, so that the asynchronous resets are seen
  // acting before any edge.
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    #(1.111);
    forever #(4.255) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(3.457);
    forever #(5.0) rx_clk = ~rx_clk;
  end

  initial begin
    wait (clocks_on);
    #(13.373);
    forever #(25.0) ring_clk = ~ring_clk;
  end

  // CHECKS
  int errors = 0;
  int checks = 0;
  bit watching = 0;
  int intakes = 0;
  int strobes = 0;

  function automatic void fail(input string message);
    errors++;
    $error("RESET SIM FAIL at %t: %s", $realtime, message);
  endfunction

  function automatic void check_known(input string when);
    checks++;
    if ($isunknown(grad_ready)) fail($sformatf("grad_ready is X %s", when));
    if ($isunknown(refill_ready)) fail($sformatf("refill_ready is X %s", when));
    if ($isunknown(rf_valid)) fail($sformatf("rf_valid is X %s", when));
    if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is X %s", when));
    if ($isunknown(rx_out_valid)) fail($sformatf("rx_out_valid is X %s", when));
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b %s", scan_out, when));
  endfunction

  always @(posedge core_clk) begin
    #(0.5);
    if (watching) check_known("after a core_clk edge");
    if (grad_ready === 1'b1) intakes++;
    if (rf_valid === 1'b1) strobes++;
  end

  always @(posedge rx_clk) begin
    #(0.5);
    if (watching) check_known("after an rx_clk edge");
  end

  always @(posedge ring_clk) begin
    #(0.5);
    if (watching) check_known("after a ring_clk edge");
  end

  // RING WRITE
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data, output logic [7:0] status);
    logic [7:0] bytes [6];
    bytes = '{NODE, 8'h01, address, data[15:8], data[7:0], 8'h00};
    for (int position = 0; position < 6; position++) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = bytes[position];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    status = ring_out_data;
  endtask

  // SEQUENCE
  initial begin
    logic [7:0] status;
    $timeformat(-9, 1, " ns", 0);

    // all three resets from time 0, checked before any clock edge
    #(1.0);
    if ($isunknown(ring_out_valid) || ring_out_valid !== 1'b0) fail("ring_out_valid not low while ring_rst_n is low");
    if ($isunknown(rx_out_valid) || rx_out_valid !== 1'b0) fail("rx_out_valid not low while rx_rst_n is low");
    if (scan_out !== 16'h0000) fail($sformatf("scan_out is %b with scan_mode low", scan_out));

    // the core reset acts from the second core_clk edge
    clocks_on = 1;
    repeat (2) @(posedge core_clk);
    #(0.5);
    check_known("once every domain is in reset");
    if (grad_ready !== 1'b0 || refill_ready !== 1'b0 || rf_valid !== 1'b0)
      fail("a core handshake output is high in reset");
    watching = 1;
    repeat (4) @(posedge ring_clk);

    // release
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge rx_clk);
    rx_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    rx_in_valid = 1;
    grad_valid = 1;

    // playback, so that the frame's strobes run too
    repeat (40) @(posedge ring_clk);
    ring_write(8'h00, 16'h0001, status);
    if (status !== 8'h01) fail($sformatf("the CONTROL write ended with status %h", status));
    repeat (3 * FRAME) @(posedge core_clk);
    if (intakes == 0) fail("no intake after CONTROL.run was written");
    if (strobes == 0) fail("no rf_valid after CONTROL.run was written");

    // each domain alone
    @(negedge ring_clk);
    #(7.0);
    ring_rst_n = 0;
    #(1.0);
    if (ring_out_valid !== 1'b0) fail("ring_out_valid not low at once after ring_rst_n fell");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;

    @(negedge rx_clk);
    #(2.0);
    rx_rst_n = 0;
    #(1.0);
    if (rx_out_valid !== 1'b0) fail("rx_out_valid not low at once after rx_rst_n fell");
    repeat (3) @(negedge rx_clk);
    rx_rst_n = 1;

    @(negedge core_clk);
    core_rst_n = 0;
    repeat (2) @(posedge core_clk);
    #(0.5);
    if (grad_ready !== 1'b0 || refill_ready !== 1'b0 || rf_valid !== 1'b0)
      fail("a core handshake output is not low in a core reset");
    repeat (3) @(negedge core_clk);
    core_rst_n = 1;
    repeat (2 * FRAME) @(posedge core_clk);
    watching = 0;

    if (errors == 0)
      $display("RESET SIM PASS: %0d checks, no control output X, %0d intakes and %0d rf_valid strobes", checks, intakes,
               strobes);
    else
      $display("RESET SIM FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #(100000.0);
    $display("RESET SIM FAIL: watchdog");
    $finish;
  end

endmodule
