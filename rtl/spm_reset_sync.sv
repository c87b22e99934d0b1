// Reset synchroniser with a scan bypass.
module spm_reset_sync #(
  parameter bit ASYNC_ASSERT = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  // STAGES
  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b0;
        held <= 1'b0;
      end else begin
        meta <= 1'b1;
        held <= meta;
      end
    end
  end else begin : g_sync
    // Assertion is sampled too, so the reset only ever changes on an edge.
    always_ff @(posedge clk) begin
      meta <= rst_n;
      held <= meta;
    end
  end

  // SCAN BYPASS
  // A library mux keeps the raw reset off the functional path: built from
  // gates, the bypass gets a consensus term that joins rst_n and held.
  sg13g2_mux2_1 u_bypass (
    .A0(held),
    .A1(rst_n),
    .S(scan_mode),
    .X(rst_n_sync)
  );

endmodule
