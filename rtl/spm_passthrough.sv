// Two-stage rx_clk pipeline from the south edge to the north edge.
module spm_passthrough (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         scan_mode,
  input  logic         rx_in_valid,
  input  logic [127:0] rx_in_data,
  output logic         rx_out_valid,
  output logic [127:0] rx_out_data
);

  logic         rx_rst_n_sync;
  logic         south_valid;
  logic [127:0] south_data;
  logic         north_valid;
  logic [127:0] north_data;

  spm_reset_sync #(
    .ASYNC_ASSERT(1)
  ) u_reset_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(rx_rst_n_sync)
  );

  // VALID STAGES
  always_ff @(posedge rx_clk or negedge rx_rst_n_sync) begin
    if (!rx_rst_n_sync) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= rx_in_valid;
      north_valid <= south_valid;
    end
  end

  // DATA STAGES
  always_ff @(posedge rx_clk) begin
    south_data <= rx_in_data;
    north_data <= south_data;
  end

  assign rx_out_valid = north_valid;
  assign rx_out_data = north_data;

endmodule
