// Phase accumulators of the four bands, fed by the geometry words and the corrected gradient.
module spm_slice_phase (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [5:0]  slot,
  input  logic        running,
  input  logic        reload,
  input  logic [5:0]  group,
  input  logic [47:0] gradient,
  input  logic [31:0] b0_step,
  input  logic [15:0] freq_scale,
  output logic        geometry_men,
  output logic [7:0]  geometry_address,
  input  logic [63:0] geometry,
  output logic [31:0] phase            // band b from cycle 15 + b
);

  localparam int GEOMETRY_READ = 8;
  localparam int UPDATE = GEOMETRY_READ + 6;

  logic signed [15:0] gradient_x;
  logic signed [15:0] gradient_y;
  logic signed [15:0] gradient_z;
  logic signed [15:0] geometry_x;
  logic signed [15:0] geometry_y;
  logic signed [15:0] geometry_z;
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;
  logic signed [31:0] product_z;
  logic signed [33:0] offset;
  logic        [15:0] scale;
  logic        [30:0] scaled_high;
  logic        [32:0] scaled_low;
  logic        [31:0] step;
  logic        [15:0] start_phase [4];
  logic        [31:0] accumulator [4];
  logic        [31:0] next_phase;
  logic               request;
  logic               update;
  logic               accumulator_clock;
  logic               product_load;
  logic               offset_load;
  logic               product_clock;
  logic               offset_clock;

  // GEOMETRY READ
  assign request = running && slot >= 6'(GEOMETRY_READ - 2) && slot < 6'(GEOMETRY_READ + 2);

  always_ff @(posedge clk) begin
    if (reset)
      geometry_men <= 1'b0;
    else
      geometry_men <= request;
  end

  always_ff @(posedge clk) begin
    if (reset)
      geometry_address <= '0;
    else if (request)
      geometry_address <= {group, 2'(slot - 6'(GEOMETRY_READ - 2))};
  end

  // FREQUENCY OFFSET
  assign gradient_x = gradient[15:0];
  assign gradient_y = gradient[31:16];
  assign gradient_z = gradient[47:32];
  assign geometry_x = geometry[63:48];
  assign geometry_y = geometry[47:32];
  assign geometry_z = geometry[31:16];

  // The products and the offset load only for the four steps that the updates take.
  assign product_load = running && slot >= 6'(UPDATE - 4) && slot < 6'(UPDATE);
  assign offset_load = running && slot >= 6'(UPDATE - 3) && slot < 6'(UPDATE + 1);

  spm_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load),
    .test_enable(test_enable),
    .gclk(product_clock)
  );

  spm_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_load),
    .test_enable(test_enable),
    .gclk(offset_clock)
  );

  always_ff @(posedge product_clock) begin
    product_x <= gradient_x * geometry_x;
    product_y <= gradient_y * geometry_y;
    product_z <= gradient_z * geometry_z;
  end

  always_ff @(posedge offset_clock)
    offset <= 34'(product_x) + 34'(product_y) + 34'(product_z);

  always_ff @(posedge clk) begin
    start_phase[0] <= geometry[15:0];
    start_phase[1] <= start_phase[0];
  end

  // scaling in two halves, bits 47 to 16 of the product are kept
  always_ff @(posedge clk)
    scale <= freq_scale;

  always_ff @(posedge clk) begin
    scaled_high <= 31'($signed(offset[33:17]) * $signed({1'b0, scale}));
    scaled_low <= offset[16:0] * scale;
    start_phase[2] <= start_phase[1];
  end

  always_ff @(posedge clk) begin
    step <= 32'(({scaled_high, 17'b0} + 48'(scaled_low)) >> 16);
    start_phase[3] <= start_phase[2];
  end

  // ACCUMULATORS
  // The four accumulators rotate by one band per update, so band b is always at the head.
  assign update = running && slot >= 6'(UPDATE) && slot < 6'(UPDATE + 4);
  assign next_phase = reload ? {start_phase[3], 16'b0} : accumulator[0] + step + b0_step;

  spm_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(update | reset),
    .test_enable(test_enable),
    .gclk(accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (reset) begin
      accumulator <= '{default: '0};
    end else begin
      accumulator[0] <= accumulator[1];
      accumulator[1] <= accumulator[2];
      accumulator[2] <= accumulator[3];
      accumulator[3] <= next_phase;
    end
  end

  assign phase = accumulator[3];

endmodule
