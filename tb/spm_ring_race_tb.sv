`timescale 1ns/1ps

module spm_ring_race_tb;

  localparam logic [7:0] NODE = 8'h5A;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] FETCH = 8'h03;
  localparam logic [7:0] NOT_READY = 8'h00;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] ERROR = 8'h02;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime DRIVE_DELAY = 10.0;     // ring inputs change this long after an edge
  localparam realtime RESET_LOW = 100.0;
  localparam int RECOVERY_CYCLES = 16;        // after core_rst_n rises, before the next request
  localparam int REPLY_CYCLES = 16;           // read request to fetch
  localparam logic [15:0] SWEPT_WORD = 16'hFFFF;
  localparam logic [15:0] RECOVERY_WORD = 16'h0000;
  localparam logic [15:0] FETCH_FILL = 16'hC33C;  // data bytes of the recovery fetch

  typedef logic [0:5][7:0] packet_t;

  // DESIGN
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic request_toggle;
  logic request_write;
  logic [7:0] request_address;
  logic [15:0] request_data;
  logic ring_flag;
  logic core_flag_ack;
  logic reply_toggle;
  logic reply_error;
  logic [15:0] reply_data;
  logic core_flag;
  logic ring_flag_ack;
  logic reply_hold = 0;
  logic [15:0] reply_word = '0;

  spm_ring_race_top dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ring_flag(ring_flag),
    .core_flag_ack(core_flag_ack),
    .reply_toggle(reply_toggle),
    .reply_error(reply_error),
    .reply_data(reply_data),
    .core_flag(core_flag),
    .ring_flag_ack(ring_flag_ack)
  );

  spm_ring_race_core core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .request_toggle(request_toggle),
    .ring_flag(ring_flag),
    .core_flag_ack(core_flag_ack),
    .hold(reply_hold),
    .word(reply_word),
    .reply_toggle(reply_toggle),
    .reply_error(reply_error),
    .reply_data(reply_data),
    .core_flag(core_flag),
    .ring_flag_ack(ring_flag_ack)
  );

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // RING MASTER
  // The byte driven after the k-th edge of the loop is taken at the next
  // edge, and it leaves one edge later still.
  int fall_byte;
  realtime fall_ahead;

  task automatic pulse_core_reset(input realtime at);
    fork
      begin
        #(at - $realtime);
        core_rst_n = 0;
        #(RESET_LOW);
        core_rst_n = 1;
      end
    join_none
  endtask

  task automatic send(input packet_t sent, output packet_t got);
    for (int k = 0; k <= 6; k++) begin
      @(posedge ring_clk);
      if (k == fall_byte)
        pulse_core_reset($realtime + RING_PERIOD - fall_ahead);
      #(DRIVE_DELAY);
      if (k > 0) begin
        got[k - 1] = ring_out_data;
        if (ring_out_valid !== 1'b1)
          got[k - 1] = 'x;
      end
      ring_in_valid = k < 6;
      ring_in_data = k < 6 ? sent[k] : 8'h00;
    end
    @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(DRIVE_DELAY);
  endtask

  // CHECKS
  string sweep;
  realtime ahead;
  int points;
  int done_count;
  int error_count;
  int failures;
  bit failed_here;
  int kind_points[string];
  realtime kind_first[string];
  realtime kind_last[string];

  function automatic string image(packet_t p);
    return $sformatf("{%h, %h, %h, %h, %h, %h}", p[0], p[1], p[2], p[3], p[4], p[5]);
  endfunction

  task automatic fail(input string kind, input string detail, input packet_t got);
    $display("FAIL %s %0.3f ns: %s%s, got %s", sweep, ahead, kind, detail, image(got));
    if (!failed_here)
      failures++;
    failed_here = 1;
    if (!kind_points.exists(kind)) begin
      kind_points[kind] = 0;
      kind_first[kind] = ahead;
    end
    if (kind_points[kind] == 0 || kind_last[kind] != ahead)
      kind_points[kind]++;
    kind_last[kind] = ahead;
  endtask

  // Every fetch here must end with error. Its data bytes are those sent, or
  // the whole reply where carry allows it.
  task automatic check_fetch(input packet_t sent, input packet_t got, input logic [15:0] word,
                             input bit carry, input string done_kind);
    logic [15:0] data;

    data = {got[3], got[4]};
    for (int k = 0; k < 3; k++)
      if (got[k] !== sent[k])
        fail("header changed", $sformatf(" (byte %0d)", k), got);
    case (got[5])
      DONE: begin
        done_count++;
        if (data === word)
          fail(done_kind, "", got);
        else
          fail("done with wrong data", $sformatf(" (%h for reply %h)", data, word), got);
      end
      ERROR: begin
        error_count++;
        if (data !== {sent[3], sent[4]} && !(carry && data === word))
          fail("error with wrong data", $sformatf(" (%h for reply %h)", data, word), got);
      end
      NOT_READY:
        fail("not ready with no read outstanding", "", got);
      default:
        fail("status neither done nor error", "", got);
    endcase
  endtask

  // Read request answered done, reply fetched 16 cycles later.
  task automatic read_back(input logic [15:0] word, output bit ok);
    packet_t got;

    ok = 0;
    reply_word = word;
    send({NODE, READ, 8'h00, 8'h00, 8'h00, 8'h00}, got);
    if (got[5] !== DONE) begin
      fail("no recovery", " (read request refused)", got);
      return;
    end
    idle(REPLY_CYCLES);
    send({NODE, FETCH, 8'h00, FETCH_FILL[15:8], FETCH_FILL[7:0], 8'h00}, got);
    if (got[5] !== DONE || {got[3], got[4]} !== word) begin
      fail("no recovery", $sformatf(" (fetch of %h)", word), got);
      return;
    end
    ok = 1;
  endtask

  task automatic start;
    bit ok;

    core_rst_n = 0;
    ring_rst_n = 0;
    reply_hold = 0;
    ring_in_valid = 0;
    idle(4);
    ring_rst_n = 1;
    idle(4);
    core_rst_n = 1;
    idle(2 * RECOVERY_CYCLES);
    read_back(RECOVERY_WORD, ok);
    if (!ok)
      $fatal(1, "RACE SIM FAIL: no read completes after reset");
  endtask

  task automatic recover;
    bit ok;

    wait (core_rst_n === 1'b1);
    idle(RECOVERY_CYCLES);
    read_back(RECOVERY_WORD, ok);
    if (!ok) begin
      $display("RESTART %s %0.3f ns", sweep, ahead);
      start();
    end
  endtask

  // SWEEP A
  // The reply 0xFFFF waits at the node, and core_rst_n falls just ahead of
  // the edge that takes the fetch's byte 3.
  task automatic point_fetch;
    packet_t sent;
    packet_t got;

    reply_word = SWEPT_WORD;
    send({NODE, READ, 8'h00, 8'h00, 8'h00, 8'h00}, got);
    if (got[5] !== DONE)
      fail("read request refused", "", got);
    idle(REPLY_CYCLES);
    sent = {NODE, FETCH, 8'h00, 8'h00, 8'h00, 8'h00};
    fall_byte = 3;
    fall_ahead = ahead;
    send(sent, got);
    fall_byte = -1;
    check_fetch(sent, got, SWEPT_WORD, 1, "done after the fall");
    $display("POINT %s %0.3f ns %s", sweep, ahead, image(got));
    recover();
  endtask

  // SWEEP B
  // The core answers a few ns after edge E0, so its toggle is taken by the
  // node's three stages at E0 + 1, 2 and 3 cycles. core_rst_n falls ahead of
  // the third of these edges, or of the next one, which loads the reply.
  task automatic point_reply(input int edge_after);
    packet_t sent;
    packet_t got;
    realtime edge_zero;
    logic toggle_before;

    reply_word = SWEPT_WORD;
    reply_hold = 1;
    send({NODE, READ, 8'h00, 8'h00, 8'h00, 8'h00}, got);
    if (got[5] !== DONE)
      fail("read request refused", "", got);
    idle(2);
    @(posedge ring_clk);
    edge_zero = $realtime;
    toggle_before = reply_toggle;
    pulse_core_reset(edge_zero + edge_after * RING_PERIOD - ahead);
    #5;
    reply_hold = 0;
    #(CORE_PERIOD + 1.0);
    if (reply_toggle === toggle_before)
      fail("core gave no reply", "", got);
    recover_reset_only();
    sent = {NODE, FETCH, 8'h00, 8'h00, 8'h00, 8'h00};
    send(sent, got);
    check_fetch(sent, got, SWEPT_WORD, 0, "done with the reply the reset ended");
    $display("POINT %s %0.3f ns %s", sweep, ahead, image(got));
    recover();
  endtask

  task automatic recover_reset_only;
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    idle(RECOVERY_CYCLES);
  endtask

  // SDF CHECK
  // Without the annotation the cell models have no delay, so the output
  // byte would change at the clock edge itself.
  realtime clock_to_output;
  realtime last_edge;

  always @(posedge ring_clk)
    last_edge = $realtime;

  task automatic measure_output;
    packet_t got;

    clock_to_output = -1;
    fork
      begin
        @(ring_out_valid);
        clock_to_output = $realtime - last_edge;
      end
      send({8'h11, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, got);
    join
  endtask

  // SWEEPS
  int step_ps;
  int span_ps;
  string sweeps;

  task automatic run_sweep(input string name);
    sweep = name;
    points = 0;
    done_count = 0;
    error_count = 0;
    failures = 0;
    kind_points.delete();
    kind_first.delete();
    kind_last.delete();
    for (int offset = 0; offset <= span_ps; offset += step_ps) begin
      ahead = offset / 1000.0;
      failed_here = 0;
      case (name)
        "a": point_fetch();
        "b": point_reply(3);
        "b_load": point_reply(4);
        default: $fatal(1, "RACE SIM FAIL: no sweep %s", name);
      endcase
      points++;
    end
    $display("SWEEP %s: %0d points, %0d done, %0d error, %0d failures",
             sweep, points, done_count, error_count, failures);
    foreach (kind_points[kind])
      $display("  %s: %s at %0d points, %0.3f to %0.3f ns ahead",
               sweep, kind, kind_points[kind], kind_first[kind], kind_last[kind]);
  endtask

  int total_failures;

  initial begin
    fall_byte = -1;
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 10;
    if (!$value$plusargs("span_ps=%d", span_ps))
      span_ps = 4000;
    if (!$value$plusargs("sweeps=%s", sweeps))
      sweeps = "a,b,b_load";

    start();
    measure_output();
    $display("CLOCK TO OUTPUT %0.3f ns", clock_to_output);
    if (clock_to_output < 0.01)
      $fatal(1, "RACE SIM FAIL: output changes at the clock edge, so no cell delay is annotated");

    total_failures = 0;
    for (int k = 0; k < sweeps.len(); ) begin
      int stop;
      stop = k;
      while (stop < sweeps.len() && sweeps[stop] != ",")
        stop++;
      run_sweep(sweeps.substr(k, stop - 1));
      total_failures += failures;
      k = stop + 1;
    end

    if (total_failures > 0) begin
      $display("RACE SIM FAIL: %0d failing points", total_failures);
      $error("race sweep failed");
    end else begin
      $display("RACE SIM PASS");
    end
    $finish;
  end

endmodule

// CORE SIDE
// The register handshake of spm_regs without the registers. A read is
// answered with word, and hold keeps the answer back.
module spm_ring_race_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_toggle,
  input  logic        ring_flag,
  input  logic        core_flag_ack,
  input  logic        hold,
  input  logic [15:0] word,
  output logic        reply_toggle = 1'b0,
  output logic        reply_error = 1'b0,
  output logic [15:0] reply_data = '0,
  output logic        core_flag = 1'b1,
  output logic        ring_flag_ack
);

  logic [1:0] reset_sync = '0;
  logic [2:0] request_sync = '0;
  logic [1:0] ring_flag_sync = '0;
  logic [2:0] ring_flag_delay = '0;
  logic [1:0] ack_sync = '0;
  logic [3:0] hold_count = '0;
  logic       reset;
  logic       track;

  // SYNCHRONISERS
  always_ff @(posedge clk) begin
    reset_sync <= {reset_sync[0], rst_n};
    request_sync <= {request_sync[1:0], request_toggle};
    ring_flag_sync <= {ring_flag_sync[0], ring_flag};
    ack_sync <= {ack_sync[0], core_flag_ack};
  end

  assign reset = !reset_sync[1];

  // RESET FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      core_flag <= 1'b1;
      hold_count <= '0;
      ring_flag_delay <= '0;
    end else begin
      if (ack_sync[1] && &hold_count)
        core_flag <= 1'b0;
      if (!(&hold_count))
        hold_count <= hold_count + 4'd1;
      ring_flag_delay <= {ring_flag_delay[1:0], ring_flag_sync[1]};
    end
  end

  assign ring_flag_ack = ring_flag_delay[2];
  assign track = reset || core_flag || ring_flag_sync[1];

  // REPLY
  always_ff @(posedge clk) begin
    if (track) begin
      reply_toggle <= request_sync[2];
      if (request_sync[2] != reply_toggle)
        reply_error <= 1'b1;
    end else if (request_sync[2] != reply_toggle && !hold) begin
      reply_toggle <= request_sync[2];
      reply_error <= 1'b0;
      reply_data <= word;
    end
  end

endmodule
