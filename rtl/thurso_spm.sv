// Thurso-SPM multiband slice-phase modulator: control, memories, front end and lanes.
`ifdef THURSO_SPM8
module thurso_spm8 #(
  parameter int LANES = 8
`else
module thurso_spm #(
  parameter int LANES = 4
`endif
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           grad_valid,
  output logic           grad_ready,
  input  logic [47:0]    grad_data,
  input  logic           refill_valid,
  output logic           refill_ready,
  input  logic [63:0]    refill_data,
  output logic           rf_valid,
  output logic [255:0]   rf_data,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,
  input  logic           rx_clk,
  input  logic           rx_rst_n,
  input  logic           rx_in_valid,
  input  logic [127:0]   rx_in_data,
  output logic           rx_out_valid,
  output logic [127:0]   rx_out_data,
  input  logic           scan_en,
  input  logic           scan_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  localparam int PASSES = 8 / LANES;

  logic           core_reset;
  logic           test_enable;
  logic           run;
  logic           dither;
  logic [5:0]     group;
  logic           group_write;
  logic [15:0]    freq_scale;
  logic [287:0]   alpha;
  logic [287:0]   amp;
  logic [13:0]    acc_men;
  logic [13:0]    acc_wen;
  logic [14*9-1:0]  acc_addr;
  logic [14*32-1:0] acc_din;
  logic [63:0]    acc_din_geometry;
  logic [14*32-1:0] mem_dout;

  logic           grad_load;
  logic [5:0]     slot;
  logic           running;
  logic           reload;
  logic [5:0]     frame_group;
  logic [8:0]     wave_address;
  logic [15:0]    frame_count;
  logic [15:0]    switch_frame;
  logic           weight_request;
  logic [2:0]     weight_channel;
  logic           wave_request;
  logic           wave_capture;
  logic           rf_load;

  logic [47:0]    gradient;
  logic [31:0]    b0_step;
  logic           geometry_men;
  logic [7:0]     geometry_address;
  logic [63:0]    geometry_dout;
  logic [31:0]    phase;
  logic           sine_men;
  logic [7:0]     sine_address;
  logic [31:0]    sine_dout;
  logic [31:0]    phasor;
  logic           phasor_start;

  logic [31:0]    wave_dout [8];
  logic [31:0]    wave_word [8];
  logic [31:0]    weight_dout [4];
  logic [31:0]    weight_far [4];
  logic [3:0]     weight_tag [1:6];
  logic [32*PASSES-1:0] sample [LANES];
  logic           rf_load_q;
  logic           rf_valid_q;
  logic           rf_clock;

  assign test_enable = scan_mode | scan_en;
  assign scan_out = '0;

  // CONTROL
  // At eight lanes the memory accesses take a register stage on their way across the die.
  spm_control #(
    .ACCESS_STAGE(LANES == 8)
  ) u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .core_reset(core_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_data(refill_data),
    .slot(slot),
    .run(run),
    .dither(dither),
    .group(group),
    .group_write(group_write),
    .freq_scale(freq_scale),
    .alpha(alpha),
    .amp(amp),
    .frame_count(frame_count),
    .switch_frame(switch_frame),
    .acc_men(acc_men),
    .acc_wen(acc_wen),
    .acc_addr(acc_addr),
    .acc_din(acc_din),
    .acc_din_geometry(acc_din_geometry),
    .mem_dout(mem_dout),
    .mem_dout_geometry(geometry_dout)
  );

  // PASS-THROUGH
  spm_passthrough u_passthrough (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .scan_mode(scan_mode),
    .rx_in_valid(rx_in_valid),
    .rx_in_data(rx_in_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_data(rx_out_data)
  );

  // FRAME
  spm_frame #(
    .LANES(LANES)
  ) u_frame (
    .clk(core_clk),
    .reset(core_reset),
    .run(run),
    .group(group),
    .group_write(group_write),
    .grad_valid(grad_valid),
    .grad_ready(grad_ready),
    .grad_load(grad_load),
    .slot(slot),
    .running(running),
    .reload(reload),
    .frame_group(frame_group),
    .wave_address(wave_address),
    .frame_count(frame_count),
    .switch_frame(switch_frame),
    .weight_request(weight_request),
    .weight_channel(weight_channel),
    .wave_request(wave_request),
    .wave_capture(wave_capture),
    .rf_load(rf_load)
  );

  // FRONT END
  spm_eddy u_eddy (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .slot(slot),
    .running(running),
    .grad_load(grad_load),
    .grad_data(grad_data),
    .alpha(alpha),
    .amp(amp),
    .gradient(gradient),
    .b0_step(b0_step)
  );

  spm_slice_phase u_slice_phase (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .slot(slot),
    .running(running),
    .reload(reload),
    .group(frame_group),
    .gradient(gradient),
    .b0_step(b0_step),
    .freq_scale(freq_scale),
    .geometry_men(geometry_men),
    .geometry_address(geometry_address),
    .geometry(geometry_dout),
    .phase(phase)
  );

  spm_phasor #(
    .LANES(LANES)
  ) u_phasor (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(test_enable),
    .slot(slot),
    .running(running),
    .dither(dither),
    .phase(phase),
    .sine_men(sine_men),
    .sine_address(sine_address),
    .sine(sine_dout),
    .phasor(phasor),
    .phasor_start(phasor_start)
  );

  // WAVEFORM MEMORIES
  // The read request is registered beside each memory, because the row spans the die. The
  // word is taken as soon as it appears, because a debug read in a free cycle replaces it.
  for (genvar c = 0; c < 8; c++) begin : u_wave
    logic        request_q;
    logic [8:0]  address_q;
    logic        capture_q;
    logic        word_clock;
    logic [31:0] word_q;

    always_ff @(posedge core_clk) begin
      if (core_reset)
        request_q <= 1'b0;
      else
        request_q <= wave_request;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset)
        address_q <= '0;
      else if (wave_request)
        address_q <= wave_address;
    end

    spm_sram_512x32 u_sram (
      .clk(core_clk),
      .reset(core_reset),
      .scan_mode(scan_mode),
      .test_enable(test_enable),
      .men(request_q | acc_men[c]),
      .wen(acc_wen[c]),
      .addr(request_q ? address_q : acc_addr[c*9 +: 9]),
      .din(acc_din[c*32 +: 32]),
      .dout(wave_dout[c])
    );

    assign mem_dout[c*32 +: 32] = wave_dout[c];

    always_ff @(posedge core_clk) begin
      if (core_reset)
        capture_q <= 1'b0;
      else
        capture_q <= wave_capture;
    end

    spm_clock_gate u_word_gate (
      .clk(core_clk),
      .enable(capture_q),
      .test_enable(test_enable),
      .gclk(word_clock)
    );

    always_ff @(posedge word_clock)
      word_q <= wave_dout[c];

    assign wave_word[c] = word_q;
  end

  // WEIGHT MEMORIES
  // Weights 0 and 1 face the north channel and 2 and 3 the south one. Each word also
  // crosses to the other channel, registered on both sides of the middle rows.
  for (genvar b = 0; b < 4; b++) begin : u_weight
    localparam int M = 8 + b;
    logic        request_q;
    logic [8:0]  address_q;
    logic [31:0] near_side_q;
    logic [31:0] far_side_q;
    logic        near_side_clock;
    logic        far_side_clock;

    always_ff @(posedge core_clk) begin
      if (core_reset)
        request_q <= 1'b0;
      else
        request_q <= weight_request;
    end

    always_ff @(posedge core_clk) begin
      if (core_reset)
        address_q <= '0;
      else if (weight_request)
        address_q <= {frame_group, weight_channel};
    end

    spm_sram_512x32 u_sram (
      .clk(core_clk),
      .reset(core_reset),
      .scan_mode(scan_mode),
      .test_enable(test_enable),
      .men(request_q | acc_men[M]),
      .wen(acc_wen[M]),
      .addr(request_q ? address_q : acc_addr[M*9 +: 9]),
      .din(acc_din[M*32 +: 32]),
      .dout(weight_dout[b])
    );

    assign mem_dout[M*32 +: 32] = weight_dout[b];

    // Each crossing stage loads only when the channel tag beside it is valid, because the
    // lanes take the far word only then.
    spm_clock_gate u_near_side_gate (
      .clk(core_clk),
      .enable(weight_tag[4][3]),
      .test_enable(test_enable),
      .gclk(near_side_clock)
    );

    spm_clock_gate u_far_side_gate (
      .clk(core_clk),
      .enable(weight_tag[5][3]),
      .test_enable(test_enable),
      .gclk(far_side_clock)
    );

    always_ff @(posedge near_side_clock)
      near_side_q <= weight_dout[b];

    always_ff @(posedge far_side_clock)
      far_side_q <= near_side_q;

    assign weight_far[b] = far_side_q;
  end

  // the channel tag runs beside the weight words, near side in cycle 18 + c, far side in 20 + c
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      weight_tag <= '{default: '0};
    end else begin
      weight_tag[1] <= {weight_request, weight_channel};
      for (int k = 2; k <= 6; k++)
        weight_tag[k] <= weight_tag[k-1];
    end
  end

  // GEOMETRY AND SINE MEMORIES
  spm_sram_256x64 u_geometry (
    .clk(core_clk),
    .reset(core_reset),
    .scan_mode(scan_mode),
    .test_enable(test_enable),
    .men(geometry_men | acc_men[12]),
    .wen(acc_wen[12]),
    .addr(geometry_men ? geometry_address : acc_addr[12*9 +: 8]),
    .din(acc_din_geometry),
    .dout(geometry_dout)
  );

  assign mem_dout[12*32 +: 32] = '0;

  spm_sram_256x32 u_sine (
    .clk(core_clk),
    .reset(core_reset),
    .scan_mode(scan_mode),
    .test_enable(test_enable),
    .men(sine_men | acc_men[13]),
    .wen(acc_wen[13]),
    .addr(sine_men ? sine_address : acc_addr[13*9 +: 8]),
    .din(acc_din[13*32 +: 32]),
    .dout(sine_dout)
  );

  assign mem_dout[13*32 +: 32] = sine_dout;

  // LANES
  // Lanes 0 to LANES/2 - 1 sit in the north channel, the others in the south one.
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    localparam bit NORTH = l < LANES / 2;
    logic [32*PASSES-1:0] wave;
    logic [127:0]         weight;

    for (genvar p = 0; p < PASSES; p++) begin : u_channel
      assign wave[p*32 +: 32] = wave_word[l * PASSES + p];
    end

    for (genvar b = 0; b < 4; b++) begin : u_band
      assign weight[b*32 +: 32] = (b < 2) == NORTH ? weight_dout[b] : weight_far[b];
    end

    spm_lane #(
      .LANES(LANES),
      .INDEX(l)
    ) u_lane (
      .clk(core_clk),
      .reset(core_reset),
      .test_enable(test_enable),
      .phasor(phasor),
      .phasor_start(phasor_start),
      .wave(wave),
      .weight(weight),
      .weight_tag_near(weight_tag[4]),
      .weight_tag_far(weight_tag[6]),
      .sample(sample[l])
    );
  end

  // RF OUTPUT
  // rf_valid is gated by the reset as well, so it is low from the first cycle of a reset on.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rf_load_q <= 1'b0;
      rf_valid_q <= 1'b0;
    end else begin
      rf_load_q <= rf_load;
      rf_valid_q <= rf_load_q;
    end
  end

  assign rf_valid = rf_valid_q & ~core_reset;

  spm_clock_gate u_rf_gate (
    .clk(core_clk),
    .enable(rf_load_q),
    .test_enable(test_enable),
    .gclk(rf_clock)
  );

  for (genvar c = 0; c < 8; c++) begin : u_rf
    always_ff @(posedge rf_clock)
      rf_data[c*32 +: 32] <= sample[c / PASSES][(c % PASSES)*32 +: 32];
  end

endmodule
