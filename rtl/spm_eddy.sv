// Eddy-current correction of the gradient and the B0 phase step, one multiply-accumulate engine per axis.
module spm_eddy (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [5:0]   slot,
  input  logic         running,
  input  logic         grad_load,
  input  logic [47:0]  grad_data,
  input  logic [287:0] alpha,
  input  logic [287:0] amp,
  output logic [47:0]  gradient,    // corrected {gz, gy, gx} from cycle 9
  output logic [31:0]  b0_step      // dfB0 from cycle 11
);

  // Each engine takes twelve products in turn: amp * e of terms 0 to 5, then alpha * e of
  // terms 0 to 5. The states change only after all corrections have read them.
  localparam int TERMS = 6;
  localparam int FIRST = 2;                   // error of the first product
  localparam int SUM = FIRST + 2;             // first amp * e arrives
  localparam int CORRECTED = SUM + 4;
  localparam int B0_DONE = SUM + TERMS;
  localparam int UPDATE = SUM + TERMS;        // first alpha * e arrives

  logic [47:0] grad_q;
  logic        grad_clock;
  logic [3:0]  product_index;
  logic        error_enable;
  logic        error_clock;
  logic [2:0]  error_term;
  logic        rate;
  logic [2:0]  error_term_q;
  logic [2:0]  product_term;
  logic        error_first;
  logic        product_first;
  logic [2:0]  update_term;
  logic        update_enable;
  logic        sum_restart;
  logic        sum_enable;
  logic        sum_clock;
  logic        product_enable;
  logic        product_clock;
  logic        gradient_clock;
  logic        b0_clock;
  logic [5:0]  state_enable;
  logic [5:0]  state_clock;

  // GRADIENT
  spm_clock_gate u_grad_gate (
    .clk(clk),
    .enable(grad_load | reset),
    .test_enable(test_enable),
    .gclk(grad_clock)
  );

  always_ff @(posedge grad_clock) begin
    if (reset)
      grad_q <= '0;
    else
      grad_q <= grad_data;
  end

  // PRODUCT SEQUENCE
  assign product_index = 4'(slot - 6'(FIRST));
  assign error_enable = running && slot >= 6'(FIRST) && slot < 6'(FIRST + 2 * TERMS);
  assign error_term = product_index < 4'(TERMS) ? product_index[2:0] : 3'(product_index - 4'(TERMS));
  assign sum_enable = running && slot >= 6'(SUM) && slot < 6'(SUM + TERMS);
  assign update_enable = running && slot >= 6'(UPDATE) && slot < 6'(UPDATE + TERMS);
  assign update_term = 3'(slot - 6'(UPDATE));

  // the term travels with its product, so the selects behind the multiplier do not hang on the slot counter
  always_ff @(posedge error_clock) begin
    error_term_q <= error_term;
    error_first <= product_index == 4'd0 || product_index == 4'(CORRECTED - SUM);
  end

  always_ff @(posedge clk) begin
    product_term <= error_term_q;
    product_first <= error_first;
  end

  assign sum_restart = product_first;

  spm_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_enable),
    .test_enable(test_enable),
    .gclk(error_clock)
  );

  spm_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gclk(sum_clock)
  );

  // the products load one cycle after their operands and hold otherwise
  always_ff @(posedge clk)
    product_enable <= error_enable;

  spm_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(test_enable),
    .gclk(product_clock)
  );

  spm_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(running && slot == 6'(CORRECTED)),
    .test_enable(test_enable),
    .gclk(gradient_clock)
  );

  spm_clock_gate u_b0_gate (
    .clk(clk),
    .enable(running && slot == 6'(B0_DONE)),
    .test_enable(test_enable),
    .gclk(b0_clock)
  );

  assign rate = product_index >= 4'(TERMS);

  for (genvar j = 0; j < TERMS; j++) begin : u_term
    assign state_enable[j] = reset || (update_enable && update_term == 3'(j));

    spm_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable[j]),
      .test_enable(test_enable),
      .gclk(state_clock[j])
    );
  end

  // AXIS ENGINES
  for (genvar a = 0; a < 3; a++) begin : u_axis
    logic signed [15:0] grad;
    logic signed [23:0] state [8];            // entries 6 and 7 are never selected
    logic signed [16:0] rates [8];
    logic signed [16:0] gains [8];
    logic signed [23:0] error_state;
    logic signed [23:0] update_state;
    logic signed [24:0] error;
    logic signed [24:0] error_q;
    logic signed [16:0] coefficient_q;
    logic signed [40:0] product;
    logic signed [42:0] sum;
    logic signed [19:0] corrected;

    assign grad = grad_q[a*16 +: 16];

    for (genvar j = 0; j < 8; j++) begin : u_entry
      if (j < TERMS) begin : u_used
        assign rates[j] = $signed({1'b0, alpha[(a*TERMS + j)*16 +: 16]});
        assign gains[j] = 17'($signed(amp[(a*TERMS + j)*16 +: 16]));
      end else begin : u_spare
        assign rates[j] = '0;
        assign gains[j] = '0;
        assign state[j] = '0;
      end
    end

    // error of the selected term
    assign error_state = state[error_term];
    assign error = 25'($signed({grad, 8'b0})) - 25'(error_state);

    always_ff @(posedge error_clock) begin
      error_q <= error;
      coefficient_q <= rate ? rates[error_term] : gains[error_term];
    end

    // multiplier, the sum or update that follows has a stage of its own
    always_ff @(posedge product_clock)
      product <= coefficient_q * error_q;

    // terms 0 to 3 correct the axis, terms 4 and 5 go to the B0 step
    always_ff @(posedge sum_clock) begin
      if (sum_restart)
        sum <= 43'(product);
      else
        sum <= sum + 43'(product);
    end

    assign corrected = 20'(grad) + 20'(sum[42:23]);

    always_ff @(posedge gradient_clock)
      gradient[a*16 +: 16] <= saturate(corrected);

    // state update, the step fits 24 bits because the state moves toward the gradient
    assign update_state = state[product_term];

    for (genvar j = 0; j < TERMS; j++) begin : u_state
      logic signed [23:0] value;

      always_ff @(posedge state_clock[j]) begin
        if (reset)
          value <= '0;
        else
          value <= update_state + product[39:16];
      end

      assign state[j] = value;
    end
  end

  // B0 STEP
  always_ff @(posedge b0_clock)
    b0_step <= 32'((u_axis[0].sum + u_axis[1].sum + u_axis[2].sum) >>> 8);

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
