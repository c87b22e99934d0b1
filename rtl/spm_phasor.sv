// Dithered sine-table lookup that turns each band phase into a unit phasor for the lanes.
module spm_phasor #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [5:0]  slot,
  input  logic        running,
  input  logic        dither,
  input  logic [31:0] phase,
  output logic        sine_men,
  output logic [7:0]  sine_address,
  input  logic [31:0] sine,
  output logic [31:0] phasor,         // {P_I, P_Q}, band b from cycle 23 + b
  output logic        phasor_start    // band 0 of a running frame
);

  localparam int PASSES = 8 / LANES;
  localparam int SINE_READ = 18;
  localparam int PHASOR_OUT = SINE_READ + 5;
  localparam int REPLAY = PHASOR_OUT + 8;

  logic [31:0] phase_q;
  logic [21:0] lfsr;
  logic [9:0]  dithered;      // t[31:22]
  logic        request;
  logic [1:0]  quadrant [4];
  logic [15:0] sine_value;
  logic [15:0] cosine_value;
  logic [31:0] folded;
  logic [31:0] delayed;

  // DITHER AND SINE READ
  always_ff @(posedge clk)
    phase_q <= phase;

  assign request = running && slot >= 6'(SINE_READ - 2) && slot < 6'(SINE_READ + 2);
  assign dithered = 10'((phase_q + (dither ? {10'b0, lfsr} : 32'b0)) >> 22);

  always_ff @(posedge clk) begin
    if (reset)
      lfsr <= 22'd1;
    else if (request)
      lfsr <= {lfsr[20:0], lfsr[21] ^ lfsr[20]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      sine_men <= 1'b0;
    else
      sine_men <= request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sine_address <= '0;
      quadrant[0] <= '0;
    end else if (request) begin
      sine_address <= dithered[7:0];
      quadrant[0] <= dithered[9:8];
    end
  end

  always_ff @(posedge clk) begin
    quadrant[1] <= quadrant[0];
    quadrant[2] <= quadrant[1];
    quadrant[3] <= quadrant[2];
  end

  // QUADRANT FOLD
  assign sine_value = sine[31:16];
  assign cosine_value = sine[15:0];

  always_ff @(posedge clk) begin
    case (quadrant[3])
      2'd0: folded <= {cosine_value, sine_value};
      2'd1: folded <= {-sine_value, cosine_value};
      2'd2: folded <= {-cosine_value, -sine_value};
      default: folded <= {sine_value, -cosine_value};
    endcase
  end

  // BROADCAST
  // Two registers hold the phasors back until the far weights have reached every lane.
  always_ff @(posedge clk)
    delayed <= folded;

  if (PASSES == 1) begin : u_single
    always_ff @(posedge clk)
      phasor <= delayed;
  end else begin : u_replay
    // A lane serves two channels, so the four phasors go out a second time eight cycles later.
    logic [31:0] held [4];
    logic        hold;
    logic        replay;
    logic        broadcast;
    logic        held_clock;
    logic        phasor_clock;

    assign hold = running && slot >= 6'(PHASOR_OUT - 2) && slot < 6'(PHASOR_OUT + 2);
    assign replay = running && slot >= 6'(REPLAY - 1) && slot < 6'(REPLAY + 3);
    assign broadcast = running && slot >= 6'(PHASOR_OUT - 1) && slot < 6'(PHASOR_OUT + 3);

    spm_clock_gate u_held_gate (
      .clk(clk),
      .enable(hold || replay),
      .test_enable(test_enable),
      .gclk(held_clock)
    );

    always_ff @(posedge held_clock) begin
      held[0] <= held[1];
      held[1] <= held[2];
      held[2] <= held[3];
      held[3] <= replay ? held[0] : folded;
    end

    // The lanes take the phasor only in cycles 23 to 26 and 31 to 34, so it loads only
    // in the cycle before each of them and holds in between.
    spm_clock_gate u_phasor_gate (
      .clk(clk),
      .enable(broadcast || replay),
      .test_enable(test_enable),
      .gclk(phasor_clock)
    );

    always_ff @(posedge phasor_clock)
      phasor <= replay ? held[0] : delayed;
  end

  always_ff @(posedge clk) begin
    if (reset)
      phasor_start <= 1'b0;
    else
      phasor_start <= running && slot == 6'(PHASOR_OUT - 1);
  end

endmodule
