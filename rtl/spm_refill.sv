// Refill buffer, geometry staging and free-slot access arbiter for the fourteen memories.
module spm_refill #(
  parameter bit ACCESS_STAGE = 1'b0
) (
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

  logic [13:0]      access_men;
  logic [13:0]      access_wen;
  logic [14*9-1:0]  access_addr;
  logic [14*32-1:0] access_din;
  logic [63:0]      access_din_geometry;

  // RESERVED SLOTS
  // An access presented in this cycle lands in the next slot, or in the one after it
  // behind the access stage.
  assign next_slot = slot + (ACCESS_STAGE ? 6'd2 : 6'd1);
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

  assign access_men = read_select | write_select;
  assign access_wen = write_select;

  // addresses and data
  always_comb begin
    for (int m = 0; m < 14; m++) begin
      access_addr[m*9 +: 9] = read_select[m] ? read_address_held : candidate_address;
      access_din[m*32 +: 32] = candidate_data;
    end
  end

  assign access_din_geometry = {candidate_data, staging};

  // ACCESS STAGE
  // At eight lanes the memories stand up to 2 mm from the arbiter, so the access is
  // registered here and the wires to the memories' pin registers start at flops.
  if (ACCESS_STAGE) begin : u_access_stage
    logic        access_clock;
    logic [8:0]  read_address_q;
    logic [8:0]  write_address_q;
    logic [31:0] data_q;
    logic [31:0] staging_q;
    logic [13:0] read_select_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        acc_men <= '0;
        acc_wen <= '0;
      end else begin
        acc_men <= access_men;
        acc_wen <= access_wen;
      end
    end

    spm_clock_gate u_access_gate (
      .clk(clk),
      .enable(|access_men),
      .test_enable(scan_mode),
      .gclk(access_clock)
    );

    always_ff @(posedge access_clock) begin
      read_select_q <= read_select;
      read_address_q <= read_address_held;
      write_address_q <= candidate_address;
      data_q <= candidate_data;
      staging_q <= staging;
    end

    always_comb begin
      for (int m = 0; m < 14; m++) begin
        acc_addr[m*9 +: 9] = read_select_q[m] ? read_address_q : write_address_q;
        acc_din[m*32 +: 32] = data_q;
      end
    end

    assign acc_din_geometry = {data_q, staging_q};
  end else begin : u_access_direct
    assign acc_men = access_men;
    assign acc_wen = access_wen;
    assign acc_addr = access_addr;
    assign acc_din = access_din;
    assign acc_din_geometry = access_din_geometry;
  end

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
  // The read word reaches the wrapper's output register two cycles after the access,
  // or three behind the access stage.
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
  if (ACCESS_STAGE) begin : u_read_late
    // The memories' output registers stand up to 2 mm away, so the word is selected by a
    // registered one-hot choice and registered before it goes to MEM_DATA, one cycle later.
    logic [13:0] read_hot;
    logic        read_arrived;
    logic        read_clock;
    logic [63:0] word;
    logic [63:0] word_q;

    always_ff @(posedge clk) begin
      if (read_start) begin
        for (int m = 0; m < 14; m++)
          read_hot[m] <= read_target_memory == 4'(m);
      end
    end

    always_comb begin
      word = '0;
      for (int m = 0; m < 14; m++) begin
        if (m != GEOMETRY)
          word[31:0] = word[31:0] | (mem_dout[m*32 +: 32] & {32{read_hot[m]}});
      end
      word = word | (mem_dout_geometry & {64{read_hot[GEOMETRY]}});
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_arrived <= 1'b0;
        read_done <= 1'b0;
      end else begin
        read_arrived <= read_stage[2];
        read_done <= read_arrived;
      end
    end

    spm_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_arrived),
      .test_enable(scan_mode),
      .gclk(read_clock)
    );

    always_ff @(posedge read_clock)
      word_q <= word;

    assign read_word = word_q;
  end else begin : u_read_direct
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
  end

endmodule
