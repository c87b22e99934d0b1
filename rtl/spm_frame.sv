// Frame slot counter, frame tag, gradient handshake and the read schedule strobes.
module spm_frame #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic [5:0]  group,
  input  logic        group_write,
  input  logic        grad_valid,
  output logic        grad_ready,
  output logic        grad_load,
  output logic [5:0]  slot,
  output logic        running,
  output logic        reload,
  output logic [5:0]  frame_group,
  output logic [8:0]  wave_address,
  output logic [15:0] frame_count,
  output logic [15:0] switch_frame,
  output logic        weight_request,   // cycles 14 to 21, two before each weight read
  output logic [2:0]  weight_channel,
  output logic        wave_request,     // cycle 18, two before the waveform read
  output logic        wave_capture,     // cycle 21, one before the waveform word appears
  output logic        rf_load           // three cycles ahead of rf_valid
);

  localparam int FRAME = 24 * 8 / LANES;
  localparam int WEIGHT_READ = 16;
  localparam int WAVE_READ = 20;
  localparam int RF_VALID = 39 + 8 * (8 / LANES - 1);
  localparam int RF_SLOT = RF_VALID % FRAME;
  localparam bit RF_LATE = RF_VALID >= FRAME;

  logic        intake;
  logic        start;
  logic        last_running;
  logic [15:0] number;
  logic        take_switch;
  logic [5:0]  switch_group;
  logic        switch_armed;

  // SLOT COUNTER
  always_ff @(posedge clk) begin
    if (reset || slot == 6'(FRAME - 1))
      slot <= '0;
    else
      slot <= slot + 6'd1;
  end

  assign intake = slot == '0;

  // GRADIENT HANDSHAKE
  // The reset gates grad_ready, because run is cleared only at the end of the first reset cycle.
  assign grad_ready = intake & run & ~reset;
  assign grad_load = grad_ready & grad_valid;

  // GROUP SWITCH
  // The switch is taken by the next intake, running or idle, with the newest group.
  always_ff @(posedge clk) begin
    if (reset || intake)
      switch_armed <= 1'b0;
    else if (group_write)
      switch_armed <= 1'b1;
  end

  assign take_switch = switch_armed | group_write;
  assign switch_group = group;

  // FRAME TAG
  // Frame k of a start sets FRAME_COUNT to k + 1, and SWITCH_FRAME takes k.
  assign start = run & ~running;
  assign number = start ? '0 : frame_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      last_running <= 1'b0;
      reload <= 1'b0;
      frame_group <= '0;
      wave_address <= '0;
      frame_count <= '0;
      switch_frame <= '0;
    end else if (intake) begin
      running <= run;
      last_running <= running;
      reload <= take_switch | start;
      wave_address <= run ? number[8:0] : '0;
      if (run)
        frame_count <= number + 16'd1;
      if (take_switch)
        frame_group <= switch_group;
      if (take_switch)
        switch_frame <= number;
    end
  end

  // READ SCHEDULE
  // Each strobe leads its event by two registers, one here and one beside the memories.
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_request <= 1'b0;
      weight_channel <= '0;
      wave_request <= 1'b0;
      wave_capture <= 1'b0;
      rf_load <= 1'b0;
    end else begin
      weight_request <= running && slot >= 6'(WEIGHT_READ - 3) && slot < 6'(WEIGHT_READ + 5);
      weight_channel <= 3'(slot - 6'(WEIGHT_READ - 3));
      wave_request <= running && slot == 6'(WAVE_READ - 3);
      wave_capture <= running && slot == 6'(WAVE_READ);
      rf_load <= (RF_LATE ? last_running : running) && slot == 6'(RF_SLOT - 3);
    end
  end

endmodule
