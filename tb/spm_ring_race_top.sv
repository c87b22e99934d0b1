// Ring node with its two ring_clk reset synchronisers, as wired in spm_control.
module spm_ring_race_top #(
  parameter logic [7:0] NODE = 8'h5A
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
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

  logic ring_rst_n_sync;
  logic core_rst_n_ring;

  // RESETS
  spm_reset_sync #(
    .ASYNC_ASSERT(1)
  ) u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(1'b0),
    .rst_n_sync(ring_rst_n_sync)
  );

  spm_reset_sync #(
    .ASYNC_ASSERT(1)
  ) u_core_reset_ring_sync (
    .clk(ring_clk),
    .rst_n(core_rst_n),
    .scan_mode(1'b0),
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

endmodule
