// Refill buffer, geometry staging and free-slot access arbiter for the fourteen memories.
module spm_refill (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_mode,
  input  logic [5:0]       slot,
  input  logic             refill_valid,
  output logic             refill_ready,
  input  logic [63:0]      refill_data,
  input  logic             read_start,
  input  logic [3:0]       read_target,
  input  logic [8:0]       read_address,
  output logic             read_done,
  output logic [63:0]      read_word,
  output logic [13:0]      acc_men,
  output logic [13:0]      acc_wen,
  output logic [14*9-1:0]  acc_addr,
  output logic [14*32-1:0] acc_din,
  output logic [63:0]      acc_din_geometry,
  input  logic [14*32-1:0] mem_dout,
  input  logic [63:0]      mem_dout_geometry
);

  localparam logic [3:0] TARGET_LOW = 4'd12;     // geometry low half, staged
  localparam logic [3:0] TARGET_HIGH = 4'd13;    // geometry high half, writes the word
  localparam logic [3:0] TARGET_SINE = 4'd14;
  localparam logic [3:0] GEOMETRY = 4'd12;
  localparam logic [3:0] SINE = 4'd13;

  logic [5:0]  next_slot;
  logic        wave_reserved;
  logic        weight_reserved;
  logic        geometry_reserved;
  logic        sine_reserved;
  logic [15:0] free;

  logic        ready_enable;
  logic        incoming;
  logic [3:0]  incoming_target;
  logic        incoming_write;
  logic [3:0]  incoming_memory;
  logic [13:0] incoming_hit;

  logic        buffer_valid;
  logic        buffer_go;
  logic [3:0]  buffer_memory;
  logic [8:0]  buffer_address;
  logic [31:0] buffer_data;
  logic [31:0] staging;
  logic        stage_low;
  logic        buffer_clock;
  logic        staging_clock;

  logic        waiting;
  logic        candidate_valid;
  logic [13:0] candidate_hit;
  logic [8:0]  candidate_address;
  logic [31:0] candidate_data;
  logic [13:0] write_select;

  logic        read_pending;
  logic [3:0]  read_target_memory;
  logic [3:0]  read_memory;
  logic [8:0]  read_address_held;
  logic        read_go;
  logic [13:0] read_select;
  logic [2:0]  read_stage;

  // RESERVED SLOTS
  // An access presented in this cycle lands in the next slot.
  assign next_slot = slot + 6'd1;
  assign wave_reserved = next_slot == 6'd20;
  assign weight_reserved = next_slot >= 6'd16 && next_slot <= 6'd23;
  assign geometry_reserved = next_slot >= 6'd8 && next_slot <= 6'd11;
  assign sine_reserved = next_slot >= 6'd18 && next_slot <= 6'd21;

  assign free[7:0] = {8{~wave_reserved}};
  assign free[11:8] = {4{~weight_reserved}};
  assign free[GEOMETRY] = ~geometry_reserved;
  assign free[SINE] = ~sine_reserved;
  assign free[15:14] = 2'b00;

  // INTAKE
  assign refill_ready = ready_enable & ~reset & (~buffer_valid | buffer_go);
  assign incoming = refill_valid & refill_ready;
  assign incoming_target = refill_data[63:60];

  always_comb begin
    case (incoming_target)
      TARGET_HIGH: incoming_memory = GEOMETRY;
      TARGET_SINE: incoming_memory = SINE;
      default: incoming_memory = incoming_target;
    endcase
  end

  // The enables are decoded straight from the target bits, because the
  // refill word arrives late in the cycle.
  always_comb begin
    for (int m = 0; m < 12; m++)
      incoming_hit[m] = incoming_target == 4'(m);
    incoming_hit[GEOMETRY] = incoming_target == TARGET_HIGH;
    incoming_hit[SINE] = incoming_target == TARGET_SINE;
  end

  assign incoming_write = incoming & (|incoming_hit);

  // WRITE CANDIDATE
  assign waiting = buffer_valid & ~buffer_go;
  assign candidate_valid = waiting | incoming_write;
  assign candidate_address = waiting ? buffer_address : refill_data[40:32];
  assign candidate_data = waiting ? buffer_data : refill_data[31:0];

  // ARBITRATION
  assign read_go = read_pending & free[read_memory];

  always_comb begin
    for (int m = 0; m < 14; m++) begin
      read_select[m] = read_go && read_memory == 4'(m);
      candidate_hit[m] = waiting ? buffer_memory == 4'(m) : incoming & incoming_hit[m];
      write_select[m] = candidate_hit[m] && free[m] && !read_select[m];
    end
  end

  assign acc_men = read_select | write_select;
  assign acc_wen = write_select;

  // addresses and data
  always_comb begin
    for (int m = 0; m < 14; m++) begin
      acc_addr[m*9 +: 9] = read_select[m] ? read_address_held : candidate_address;
      acc_din[m*32 +: 32] = candidate_data;
    end
  end

  assign acc_din_geometry = {candidate_data, staging};

  // BUFFER
  // The buffer holds a word from its acceptance until the cycle in which it is written.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_enable <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_go <= 1'b0;
    end else begin
      ready_enable <= 1'b1;
      buffer_valid <= candidate_valid;
      buffer_go <= |write_select;
    end
  end

  spm_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(incoming_write),
    .test_enable(scan_mode),
    .gclk(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_memory <= incoming_memory;
    buffer_address <= refill_data[40:32];
    buffer_data <= refill_data[31:0];
  end

  // GEOMETRY STAGING
  assign stage_low = incoming && incoming_target == TARGET_LOW;

  spm_clock_gate u_staging_gate (
    .clk(clk),
    .enable(stage_low | reset),
    .test_enable(scan_mode),
    .gclk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (reset)
      staging <= '0;
    else
      staging <= refill_data[31:0];
  end

  // DEBUG READ
  // The read word reaches the wrapper's output register two cycles after the access.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_stage <= '0;
    end else begin
      read_pending <= read_start | (read_pending & ~read_go);
      read_stage <= {read_stage[1:0], read_go};
    end
  end

  // target to memory
  always_comb begin
    case (read_target)
      TARGET_LOW: read_target_memory = GEOMETRY;
      TARGET_HIGH: read_target_memory = GEOMETRY;
      TARGET_SINE: read_target_memory = SINE;
      default: read_target_memory = read_target;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_memory <= read_target_memory;
      read_address_held <= read_address;
    end
  end

  // read word
  assign read_done = read_stage[2];

  always_comb begin
    read_word = '0;
    for (int m = 0; m < 14; m++) begin
      if (read_memory == 4'(m))
        read_word[31:0] = mem_dout[m*32 +: 32];
    end
    if (read_memory == GEOMETRY)
      read_word = mem_dout_geometry;
  end

endmodule
