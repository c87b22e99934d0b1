// Core side of the register handshake and the register file.
module spm_regs (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_mode,
  input  logic          request_toggle,
  input  logic          request_write,
  input  logic [7:0]    request_address,
  input  logic [15:0]   request_data,
  input  logic          ring_flag,
  input  logic          core_flag_ack,
  output logic          reply_toggle,
  output logic          reply_error,
  output logic [15:0]   reply_data,
  output logic          core_flag,
  output logic          ring_flag_ack,
  output logic          run,
  output logic          dither,
  output logic [5:0]    group,
  output logic          group_write,
  output logic [15:0]   freq_scale,
  output logic [287:0]  alpha,
  output logic [287:0]  amp,
  input  logic [15:0]   frame_count,
  input  logic [15:0]   switch_frame,
  output logic          read_start,
  output logic [3:0]    read_target,
  output logic [8:0]    read_address,
  input  logic          read_done,
  input  logic [63:0]   read_word
);

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] GROUP = 8'h01;
  localparam logic [7:0] FREQ_SCALE = 8'h02;
  localparam logic [7:0] FRAME_COUNT = 8'h03;
  localparam logic [7:0] SWITCH_FRAME = 8'h04;
  localparam logic [7:0] MEM_SELECT = 8'h05;
  localparam logic [7:0] MEM_DATA0 = 8'h06;
  localparam logic [7:0] MEM_DATA1 = 8'h07;
  localparam logic [7:0] MEM_DATA2 = 8'h08;
  localparam logic [7:0] MEM_DATA3 = 8'h09;
  localparam logic [3:0] TARGET_NONE = 4'd15;
  localparam int TERMS = 36;                     // 3 axes x 6 terms x {alpha, amp}

  logic         request_sync;
  logic         request_late;
  logic         ring_flag_sync;
  logic [2:0]   ring_flag_delay;
  logic         core_flag_ack_sync;
  logic [3:0]   hold_count;
  logic         hold_done;
  logic         track;

  logic         new_request;
  logic         pending;
  logic         command_write;
  logic [7:0]   command_address;
  logic [15:0]  command_data;
  logic         write_strobe;
  logic         memory_wait;
  logic         memory_owed;
  logic         complete;
  logic [15:0]  read_value;

  logic [12:0]  mem_select;
  logic [63:0]  mem_data;
  logic         mem_data_clear;
  logic         mem_data_enable;
  logic         mem_data_clock;
  logic [15:0]  coefficient_next;
  logic [15:0]  coefficient [TERMS];
  logic [TERMS-1:0] coefficient_enable;
  logic [TERMS-1:0] coefficient_clock;

  // SYNCHRONISERS
  // The request toggle takes one flop more than the ring's flag, so a toggle
  // changed by a ring reset never arrives ahead of the flag.
  spm_sync u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    request_late <= request_sync;
  end

  spm_sync u_ring_flag_sync (
    .clk(clk),
    .d(ring_flag),
    .q(ring_flag_sync)
  );

  spm_sync u_core_flag_ack_sync (
    .clk(clk),
    .d(core_flag_ack),
    .q(core_flag_ack_sync)
  );

  // RESET FLAGS
  // The core's flag is held for at least 15 cycles after reset so that the
  // ring, at a sixth of our clock, always sees it even when its acknowledge
  // is left over from an earlier reset.
  assign hold_done = &hold_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_flag <= 1'b1;
      hold_count <= '0;
      ring_flag_delay <= '0;
    end else begin
      if (core_flag_ack_sync && hold_done)
        core_flag <= 1'b0;
      if (!hold_done)
        hold_count <= hold_count + 4'd1;
      ring_flag_delay <= {ring_flag_delay[1:0], ring_flag_sync};
    end
  end

  // The ring's flag is acknowledged three cycles after it is seen, once the
  // reloaded reply toggle has settled.
  assign ring_flag_ack = ring_flag_delay[2];

  // While either side is recovering from reset the reply toggle follows the
  // request toggle, so no edge is acted on and any request in flight is
  // answered with the error bit.
  assign track = reset | core_flag | ring_flag_sync;

  // REQUEST
  // The request's fields stay put on the ring side while it is outstanding.
  assign new_request = !track && request_late != reply_toggle && !pending && !memory_wait;

  always_ff @(posedge clk) begin
    if (track) begin
      pending <= 1'b0;
      memory_owed <= 1'b0;
    end else begin
      pending <= new_request;
      if (read_start)
        memory_owed <= 1'b1;
      else if (read_done)
        memory_owed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // register writes
  assign write_strobe = pending & command_write & ~track;
  assign read_start = write_strobe && command_address == MEM_SELECT && command_data[12:9] != TARGET_NONE;
  assign read_target = command_data[12:9];
  assign read_address = command_data[8:0];

  // debug read in flight
  always_ff @(posedge clk) begin
    if (reset)
      memory_wait <= 1'b0;
    else if (read_start)
      memory_wait <= 1'b1;
    else if (read_done)
      memory_wait <= 1'b0;
  end

  assign complete = (pending & ~track & ~read_start) | (memory_owed & read_done & ~track);

  // REPLY
  always_ff @(posedge clk) begin
    if (track) begin
      reply_toggle <= request_late;
      if (request_late != reply_toggle)
        reply_error <= 1'b1;
    end else if (complete) begin
      reply_toggle <= request_late;
      reply_error <= 1'b0;
      reply_data <= read_value;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      dither <= 1'b0;
      group <= '0;
      group_write <= 1'b0;
      freq_scale <= '0;
      mem_select <= '0;
    end else begin
      group_write <= write_strobe && command_address == GROUP;
      if (write_strobe && command_address == CONTROL) begin
        run <= command_data[0];
        dither <= command_data[1];
      end
      if (write_strobe && command_address == GROUP)
        group <= command_data[5:0];
      if (write_strobe && command_address == FREQ_SCALE)
        freq_scale <= command_data;
      if (write_strobe && command_address == MEM_SELECT)
        mem_select <= command_data[12:0];
    end
  end

  // MEM_DATA capture
  // Target 15 names no memory, so its word reads as zero.
  assign mem_data_clear = write_strobe && command_address == MEM_SELECT && command_data[12:9] == TARGET_NONE;
  assign mem_data_enable = reset | mem_data_clear | (memory_wait & read_done);

  spm_clock_gate u_mem_data_gate (
    .clk(clk),
    .enable(mem_data_enable),
    .test_enable(scan_mode),
    .gclk(mem_data_clock)
  );

  always_ff @(posedge mem_data_clock) begin
    if (reset || mem_data_clear)
      mem_data <= '0;
    else
      mem_data <= read_word;
  end

  // COEFFICIENT BANK
  // Each 16-bit term has its own clock gate. Reset opens every gate and loads zero.
  assign coefficient_next = reset ? 16'd0 : command_data;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    localparam int AXIS = k / 12;
    localparam int INDEX = k % 6;
    localparam bit IS_AMP = (k / 6) % 2 == 1;
    localparam logic [7:0] ADDRESS = 8'(16 + 16 * AXIS + (IS_AMP ? 8 : 0) + INDEX);

    // term register
    assign coefficient_enable[k] = reset | (write_strobe && command_address == ADDRESS);

    spm_clock_gate u_gate (
      .clk(clk),
      .enable(coefficient_enable[k]),
      .test_enable(scan_mode),
      .gclk(coefficient_clock[k])
    );

    logic [15:0] term;

    always_ff @(posedge coefficient_clock[k]) begin
      term <= coefficient_next;
    end

    assign coefficient[k] = term;

    if (IS_AMP) begin : g_amp
      assign amp[(AXIS * 6 + INDEX) * 16 +: 16] = term;
    end else begin : g_alpha
      assign alpha[(AXIS * 6 + INDEX) * 16 +: 16] = term;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (command_address)
      CONTROL: read_value = {14'd0, dither, run};
      GROUP: read_value = {10'd0, group};
      FREQ_SCALE: read_value = freq_scale;
      FRAME_COUNT: read_value = frame_count;
      SWITCH_FRAME: read_value = switch_frame;
      MEM_SELECT: read_value = {3'd0, mem_select};
      MEM_DATA0: read_value = mem_data[15:0];
      MEM_DATA1: read_value = mem_data[31:16];
      MEM_DATA2: read_value = mem_data[47:32];
      MEM_DATA3: read_value = mem_data[63:48];
      default: read_value = '0;
    endcase
    for (int k = 0; k < TERMS; k++) begin
      if (command_address == 8'(16 + 16 * (k / 12) + ((k / 6) % 2 == 1 ? 8 : 0) + k % 6))
        read_value = coefficient[k];
    end
  end

endmodule
