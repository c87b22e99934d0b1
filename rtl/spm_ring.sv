// Register ring node and the ring side of the register handshake.
module spm_ring #(
  parameter logic [7:0] NODE = 8'h5A
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,             // core reset, asserted at once, released on clk
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  output logic        ring_flag,
  output logic        core_flag_ack,
  input  logic        reply_toggle,
  input  logic        reply_error,
  input  logic [15:0] reply_data,
  input  logic        core_flag,
  input  logic        ring_flag_ack
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_FETCH = 8'h03;
  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_ERROR = 2'b10;
  localparam logic [1:0] STATUS_NOT_READY = 2'b00;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    REPLY_NONE,
    REPLY_WAIT,
    REPLY_READY
  } reply_state_t;

  logic         reply_sync;
  logic         reply_late;
  logic         core_flag_sync;
  logic         core_flag_late;
  logic         ring_flag_ack_sync;
  logic         core_running;
  logic [2:0]   settle;
  logic         core_clear;
  logic         handshake_open;
  logic         busy;

  logic         armed;
  logic [2:0]   position;
  logic         ours;
  logic         is_write;
  logic         is_read;
  logic         is_fetch;
  logic [7:0]   address;
  logic [7:0]   data_high;
  logic [1:0]   status;
  logic         fetch_hit;
  logic         accept;
  logic [7:0]   out_byte;

  reply_state_t reply_state;
  logic [15:0]  reply_value;

  // SYNCHRONISERS
  // The reply toggle takes one flop more than the core's flag.
  spm_sync u_reply_sync (
    .clk(clk),
    .d(reply_toggle),
    .q(reply_sync)
  );

  always_ff @(posedge clk) begin
    reply_late <= reply_sync;
  end

  spm_sync u_core_flag_sync (
    .clk(clk),
    .d(core_flag),
    .q(core_flag_sync)
  );

  spm_sync u_ring_flag_ack_sync (
    .clk(clk),
    .d(ring_flag_ack),
    .q(ring_flag_ack_sync)
  );

  // CORE RESET SAMPLE
  // core_rst_n is asserted between our edges, so this one flop samples it
  // and every decision below reads the sample. No other register may see
  // core_rst_n through logic, or one fall can reach them at different edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_running <= 1'b0;
    else
      core_running <= core_rst_n;
  end

  // RESET FLAGS
  // After the core acknowledges our flag we wait a few more cycles, because
  // the reply toggle it reloaded can still be one or two flops behind. The
  // same wait follows the core's reset, because the core's flag reaches us
  // up to three cycles after that reset was asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_flag <= 1'b1;
      settle <= SETTLE_CYCLES;
      core_flag_late <= 1'b0;
      core_flag_ack <= 1'b0;
    end else begin
      if (ring_flag_ack_sync)
        ring_flag <= 1'b0;
      if (ring_flag || !core_running)
        settle <= SETTLE_CYCLES;
      else if (settle != '0)
        settle <= settle - 3'd1;
      core_flag_late <= core_flag_sync;
      core_flag_ack <= core_flag_late;
    end
  end

  // handshake state
  // The sample closes the handshake one edge after core_rst_n falls, ahead
  // of the core's own flag. A request taken at that edge is still handed
  // over, and its status byte, one edge later, is turned to error (see
  // OUTPUT BYTE). The core drops it, because its own reset is asserted
  // before the toggle crosses.
  assign core_clear = core_running && settle == '0 && !core_flag_sync;
  assign handshake_open = !ring_flag && core_clear;
  assign busy = request_toggle != reply_late;
  assign accept = handshake_open && !busy;

  // FRAMING
  // After reset nothing is parsed or passed on until the line has been idle
  // for a cycle, so a packet cut by the reset is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      position <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      if (!ring_in_valid)
        armed <= 1'b1;
      if (!ring_in_valid)
        position <= '0;
      else if (position != 3'd6)
        position <= position + 3'd1;
      ring_out_valid <= armed & ring_in_valid;
    end
  end

  // PACKET FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ours <= 1'b0;
      is_write <= 1'b0;
      is_read <= 1'b0;
      is_fetch <= 1'b0;
    end else if (armed && ring_in_valid) begin
      if (position == 3'd0)
        ours <= ring_in_data == NODE;
      if (position == 3'd1) begin
        is_write <= ours && ring_in_data == COMMAND_WRITE;
        is_read <= ours && ring_in_data == COMMAND_READ;
        is_fetch <= ours && ring_in_data == COMMAND_FETCH;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position == 3'd2)
      address <= ring_in_data;
    if (position == 3'd3)
      data_high <= ring_in_data;
  end

  // REQUESTS AND REPLIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      reply_state <= REPLY_NONE;
      status <= STATUS_NOT_READY;
      fetch_hit <= 1'b0;
    end else begin
      if (reply_state == REPLY_WAIT && handshake_open && !busy)
        reply_state <= reply_error ? REPLY_NONE : REPLY_READY;

      if (armed && ring_in_valid && position == 3'd3 && is_fetch) begin
        fetch_hit <= reply_state == REPLY_READY && core_clear;
        if (reply_state == REPLY_WAIT && core_clear)
          status <= STATUS_NOT_READY;
        else if (reply_state == REPLY_READY && core_clear)
          status <= STATUS_DONE;
        else
          status <= STATUS_ERROR;
        if (reply_state != REPLY_WAIT || !core_clear)
          reply_state <= REPLY_NONE;
      end

      if (armed && ring_in_valid && position == 3'd4 && (is_write || is_read)) begin
        if (accept)
          request_toggle <= ~request_toggle;
        status <= accept ? STATUS_DONE : STATUS_ERROR;
        if (is_read)
          reply_state <= accept ? REPLY_WAIT : REPLY_NONE;
      end

      // a core reset ends any read
      if (!core_running)
        reply_state <= REPLY_NONE;
    end
  end

  // The request's fields change only when a request is handed over.
  always_ff @(posedge clk) begin
    if (armed && ring_in_valid && position == 3'd4 && (is_write || is_read) && accept) begin
      request_write <= is_write;
      request_address <= address;
      request_data <= {data_high, ring_in_data};
    end
  end

  // reply word
  always_ff @(posedge clk) begin
    if (reply_state == REPLY_WAIT && handshake_open && !busy)
      reply_value <= reply_data;
  end

  // OUTPUT BYTE
  always_comb begin
    out_byte = ring_in_data;
    if (position == 3'd3 && is_fetch && reply_state == REPLY_READY && core_clear)
      out_byte = reply_value[15:8];
    if (position == 3'd4 && is_fetch && fetch_hit)
      out_byte = reply_value[7:0];
    if (position == 3'd5 && (is_write || is_read || is_fetch))
      out_byte = {6'd0, core_running ? status : STATUS_ERROR};
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_byte;
  end

endmodule
