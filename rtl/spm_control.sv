// Register ring, register file, refill and the core and ring reset synchronisers.
module spm_control #(
  parameter logic [7:0] NODE = 8'h5A,
  parameter bit ACCESS_STAGE = 1'b0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             scan_mode,
  output logic             core_reset,
  input  logic             ring_in_valid,
  input  logic [7:0]       ring_in_data,
  output logic             ring_out_valid,
  output logic [7:0]       ring_out_data,
  input  logic             refill_valid,
  output logic             refill_ready,
  input  logic [63:0]      refill_data,
  input  logic [5:0]       slot,
  output logic             run,
  output logic             dither,
  output logic [5:0]       group,
  output logic             group_write,
  output logic [15:0]      freq_scale,
  output logic [287:0]     alpha,
  output logic [287:0]     amp,
  input  logic [15:0]      frame_count,
  input  logic [15:0]      switch_frame,
  output logic [13:0]      acc_men,
  output logic [13:0]      acc_wen,
  output logic [14*9-1:0]  acc_addr,
  output logic [14*32-1:0] acc_din,
  output logic [63:0]      acc_din_geometry,
  input  logic [14*32-1:0] mem_dout,
  input  logic [63:0]      mem_dout_geometry
);

  logic        core_rst_n_sync;
  logic        ring_rst_n_sync;
  logic        core_rst_n_ring;

  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        ring_flag;
  logic        core_flag_ack;
  logic        reply_toggle;
  logic        reply_error;
  logic [15:0] reply_data;
  logic        core_flag;
  logic        ring_flag_ack;

  logic        read_start;
  logic [3:0]  read_target;
  logic [8:0]  read_address;
  logic        read_done;
  logic [63:0] read_word;

  // RESETS
  spm_reset_sync #(
    .ASYNC_ASSERT(0)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;

  spm_reset_sync #(
    .ASYNC_ASSERT(1)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_rst_n_sync)
  );

  // The ring node samples the core reset at each of its own edges. Its copy
  // is asserted asynchronously, so a reset shorter than a ring_clk cycle is
  // still seen.
  spm_reset_sync #(
    .ASYNC_ASSERT(1)
  ) u_core_reset_ring_sync (
    .clk(ring_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n_ring)
  );

  // RING
  spm_ring #(
    .NODE(NODE)
  ) u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n_sync),
    .core_rst_n(core_rst_n_ring),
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

  // REGISTERS
  spm_regs u_regs (
    .clk(core_clk),
    .reset(core_reset),
    .scan_mode(scan_mode),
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
    .ring_flag_ack(ring_flag_ack),
    .run(run),
    .dither(dither),
    .group(group),
    .group_write(group_write),
    .freq_scale(freq_scale),
    .alpha(alpha),
    .amp(amp),
    .frame_count(frame_count),
    .switch_frame(switch_frame),
    .read_start(read_start),
    .read_target(read_target),
    .read_address(read_address),
    .read_done(read_done),
    .read_word(read_word)
  );

  // REFILL AND MEMORY ACCESS
  spm_refill #(
    .ACCESS_STAGE(ACCESS_STAGE)
  ) u_refill (
    .clk(core_clk),
    .reset(core_reset),
    .scan_mode(scan_mode),
    .slot(slot),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_data(refill_data),
    .read_start(read_start),
    .read_target(read_target),
    .read_address(read_address),
    .read_done(read_done),
    .read_word(read_word),
    .acc_men(acc_men),
    .acc_wen(acc_wen),
    .acc_addr(acc_addr),
    .acc_din(acc_din),
    .acc_din_geometry(acc_din_geometry),
    .mem_dout(mem_dout),
    .mem_dout_geometry(mem_dout_geometry)
  );

endmodule
