// Transmit lane that rotates its waveform by each band phasor, weights the bands and sums them.
module spm_lane #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic [31:0]             phasor,
  input  logic                    phasor_start,
  input  logic [32*8/LANES-1:0]   wave,              // waveform words of channels INDEX * 8 / LANES + p
  input  logic [127:0]            weight,            // weight memory outputs, bands 0 to 3
  input  logic [3:0]              weight_tag_near,   // {valid, channel} of the words straight from the memories
  input  logic [3:0]              weight_tag_far,    // the same for the words that crossed the middle
  output logic [32*8/LANES-1:0]   sample
);

  localparam int PASSES = 8 / LANES;
  localparam bit NORTH = INDEX < LANES / 2;
  localparam int WEIGH = 4;
  localparam int ACCUMULATE = 7;
  localparam int UNLOAD = 11;
  localparam int LAST = UNLOAD + 8 * (PASSES - 1);

  logic [31:0]        phasor_q;
  logic               phasor_clock;
  logic               start_q;
  logic [4:0]         step;
  logic [4:0]         position;
  logic [4:0]         next_position;
  logic [3:0]         tail;
  logic               busy;
  logic               rotate;
  logic               weigh;
  logic [1:0]         band;
  logic               accumulate;
  logic               restart;
  logic               tail_pass;
  logic               unload;
  logic [31:0]        channel_wave;
  logic [31:0]        band_weight;
  logic [31:0]        left;
  logic [31:0]        right;
  logic [31:0]        left_q;
  logic [31:0]        right_q;
  logic               operand_load;
  logic               operand_clock;
  logic [1:3]         stage_load;
  logic               product_clock;
  logic               part_clock;
  logic               rotated_clock;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic signed [32:0] real_part;
  logic signed [32:0] imag_part;
  logic [31:0]        rotated;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic               sum_clock;

  // BROADCAST INPUT
  always_ff @(posedge clk) begin
    if (reset)
      start_q <= 1'b0;
    else
      start_q <= phasor_start;
  end

  // SEQUENCE
  // Band b is rotated at position b and weighted at position 4 + b, the second channel eight later.
  always_ff @(posedge clk) begin
    if (reset)
      step <= '0;
    else if (start_q)
      step <= 5'd1;
    else if (step == 5'(LAST))
      step <= '0;
    else if (step != '0)
      step <= step + 5'd1;
  end

  assign busy = start_q || step != '0;
  assign position = start_q ? '0 : step;
  assign band = position[1:0];
  assign rotate = busy && position < 5'(8 * PASSES) && position[2:0] < 3'(WEIGH);
  assign weigh = busy && position < 5'(8 * PASSES) && position[2:0] >= 3'(WEIGH);
  assign next_position = position + 5'd1;

  assign tail = 4'(position - 5'(ACCUMULATE));
  assign tail_pass = PASSES > 1 && tail[3];
  assign accumulate = busy && position >= 5'(ACCUMULATE) && position < 5'(ACCUMULATE + 8 * PASSES) && !tail[2];
  assign restart = tail[1:0] == 2'd0;
  assign unload = busy && position >= 5'(UNLOAD) && tail[2:0] == 3'(UNLOAD - ACCUMULATE);

  // WEIGHTS
  // Each lane keeps the four weights of its channel, taken when the channel's tag passes.
  logic [31:0] weight_q [PASSES][4];

  for (genvar p = 0; p < PASSES; p++) begin : u_pass
    localparam logic [2:0] CHANNEL = 3'(INDEX * PASSES + p);
    logic near_clock;
    logic far_clock;

    spm_clock_gate u_near_gate (
      .clk(clk),
      .enable(weight_tag_near == {1'b1, CHANNEL}),
      .test_enable(test_enable),
      .gclk(near_clock)
    );

    spm_clock_gate u_far_gate (
      .clk(clk),
      .enable(weight_tag_far == {1'b1, CHANNEL}),
      .test_enable(test_enable),
      .gclk(far_clock)
    );

    for (genvar b = 0; b < 4; b++) begin : u_band
      logic [31:0] value;

      if ((b < 2) == NORTH) begin : u_near
        always_ff @(posedge near_clock)
          value <= weight[b*32 +: 32];
      end else begin : u_far
        always_ff @(posedge far_clock)
          value <= weight[b*32 +: 32];
      end

      assign weight_q[p][b] = value;
    end
  end

  // OPERANDS
  if (PASSES == 1) begin : u_one_channel
    assign channel_wave = wave[31:0];
    assign band_weight = weight_q[0][band];
  end else begin : u_two_channels
    logic pass;

    assign pass = position[3];
    assign channel_wave = pass ? wave[63:32] : wave[31:0];
    assign band_weight = weight_q[pass][band];
  end

  // phasor_q is read only in rotate cycles, so it loads only in the cycle before each one.
  spm_clock_gate u_phasor_gate (
    .clk(clk),
    .enable(phasor_start || (busy && next_position < 5'(8 * PASSES) && next_position[2:0] < 3'(WEIGH))),
    .test_enable(test_enable),
    .gclk(phasor_clock)
  );

  always_ff @(posedge phasor_clock)
    phasor_q <= phasor;

  assign left = rotate ? channel_wave : rotated;
  assign right = rotate ? phasor_q : band_weight;
  assign operand_load = rotate | weigh;

  spm_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(test_enable),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    left_q <= left;
    right_q <= right;
  end

  // COMPLEX MULTIPLIER
  // Each stage loads one cycle after the one before it, and holds otherwise. The enables
  // have no reset, like the data they follow, so a reset leaves the stages as before.
  always_ff @(posedge clk)
    stage_load <= {operand_load, stage_load[1:2]};

  spm_clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_load[1]),
    .test_enable(test_enable),
    .gclk(product_clock)
  );

  spm_clock_gate u_part_gate (
    .clk(clk),
    .enable(stage_load[2]),
    .test_enable(test_enable),
    .gclk(part_clock)
  );

  spm_clock_gate u_rotated_gate (
    .clk(clk),
    .enable(stage_load[3]),
    .test_enable(test_enable),
    .gclk(rotated_clock)
  );

  always_ff @(posedge product_clock) begin
    product_ii <= $signed(left_q[31:16]) * $signed(right_q[31:16]);
    product_qq <= $signed(left_q[15:0]) * $signed(right_q[15:0]);
    product_iq <= $signed(left_q[31:16]) * $signed(right_q[15:0]);
    product_qi <= $signed(left_q[15:0]) * $signed(right_q[31:16]);
  end

  always_ff @(posedge part_clock) begin
    real_part <= 33'(product_ii) - 33'(product_qq);
    imag_part <= 33'(product_iq) + 33'(product_qi);
  end

  // ROTATED WAVEFORM
  always_ff @(posedge rotated_clock)
    rotated <= {round(real_part), round(imag_part)};

  // BAND SUM
  // The sum starts at 2^14, so the final rounding is a shift.
  spm_clock_gate u_sum_gate (
    .clk(clk),
    .enable(accumulate),
    .test_enable(test_enable),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (restart) begin
      sum_i <= 35'sd16384 + 35'(real_part);
      sum_q <= 35'sd16384 + 35'(imag_part);
    end else begin
      sum_i <= sum_i + 35'(real_part);
      sum_q <= sum_q + 35'(imag_part);
    end
  end

  for (genvar p = 0; p < PASSES; p++) begin : u_output
    logic        output_clock;
    logic [31:0] value;

    spm_clock_gate u_output_gate (
      .clk(clk),
      .enable(unload && tail_pass == 1'(p)),
      .test_enable(test_enable),
      .gclk(output_clock)
    );

    always_ff @(posedge output_clock)
      value <= {saturate(sum_i >>> 15), saturate(sum_q >>> 15)};

    assign sample[p*32 +: 32] = value;
  end

  function automatic logic [15:0] round(input logic signed [32:0] value);
    logic signed [33:0] biased;
    biased = 34'(value) + 34'sd16384;
    return saturate(35'(biased >>> 15));
  endfunction

  function automatic logic [15:0] saturate(input logic signed [34:0] value);
    if (value > 35'sd32767)
      return 16'h7fff;
    else if (value < -35'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
