`timescale 1ns/1ps

module thurso_spm_tb;

  // CONSTANTS
  localparam logic [7:0] NODE = 8'h5A;
`ifdef THURSO_SPM8
  localparam int LANES = 8;                  // one channel a lane
  localparam int RF_DELAY = 39;
  localparam int ACCESS_STAGE = 1;           // memory accesses pass one more register
  localparam string CASES = "tests/cases/lanes8/";
`else
  localparam int LANES = 4;                  // two channels a lane
  localparam int RF_DELAY = 47;
  localparam int ACCESS_STAGE = 0;
  localparam string CASES = "tests/cases/";
`endif
  localparam int FRAME = 24 * 8 / LANES;
  localparam int ARRIVAL = 17;               // a register write has landed by this core edge after its byte 4
  localparam int KEYS = 6656;
  localparam int DEPTH = 8;
  localparam int TXNS = 64;
  localparam int FRAMES = 256;
  localparam longint FOREVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] GROUP = 8'h01;
  localparam logic [7:0] FREQ_SCALE = 8'h02;
  localparam logic [7:0] FRAME_COUNT = 8'h03;
  localparam logic [7:0] SWITCH_FRAME = 8'h04;
  localparam logic [7:0] MEM_SELECT = 8'h05;
  localparam logic [7:0] MEM_DATA0 = 8'h06;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] FETCH = 8'h03;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int MISSING = -1;

  typedef logic [0:5][7:0] packet_t;

  typedef struct packed {
    logic [17:0][23:0] s;                    // eddy states, axis * 6 + term
    logic [3:0][31:0] phase;
    logic [21:0] lfsr;
    logic [47:0] grad;                       // last gradient {gz, gy, gx}
  } state_t;

  // DESIGN
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic grad_valid = 0;
  logic [47:0] grad_data = '0;
  logic grad_ready;
  logic refill_valid = 0;
  logic [63:0] refill_data = '0;
  logic refill_ready;
  logic rf_valid;
  logic [255:0] rf_data;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic ring_in_valid = 0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic rx_clk = 0;
  logic rx_rst_n = 0;
  logic rx_in_valid = 0;
  logic [127:0] rx_in_data = '0;
  logic rx_out_valid;
  logic [127:0] rx_out_data;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

`ifdef THURSO_SPM8
  thurso_spm8 dut (
`else
  thurso_spm dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .grad_valid(grad_valid),
    .grad_ready(grad_ready),
    .grad_data(grad_data),
    .refill_valid(refill_valid),
    .refill_ready(refill_ready),
    .refill_data(refill_data),
    .rf_valid(rf_valid),
    .rf_data(rf_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_in_valid(rx_in_valid),
    .rx_in_data(rx_in_data),
    .rx_out_valid(rx_out_valid),
    .rx_out_data(rx_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The offsets keep every edge of one clock off the edges of the others, so that
  // the bench can order crossing events exactly.
  real core_half = 4.255;
  realtime core_first = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    #(1.111);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(3.457);
    forever #(5.0) rx_clk = ~rx_clk;
  end

  initial begin
    #(13.373);
    forever #(25.0) ring_clk = ~ring_clk;
  end

  // scan mode pauses every monitor until the resets that follow it have acted
  bit scan_active = 0;

  // FAILURES
  int errors = 0;
  bit trace = 0;

  initial trace = $test$plusargs("trace");

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
    $display("BENCH FAIL at %0t ns: %s", $realtime, message);
    if (errors >= 20) $finish;
  endfunction

  // ARITHMETIC
  function automatic longint sx16(input logic [15:0] value);
    longint result;
    result = {{48{value[15]}}, value};
    return result;
  endfunction

  function automatic longint sx24(input logic [23:0] value);
    longint result;
    result = {{40{value[23]}}, value};
    return result;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint rnd(input longint value);
    return sat16((value + 16384) >>> 15);
  endfunction

  function automatic longint neg16(input longint value);
    if (value == -32768) return -32768;
    return -value;
  endfunction

  // RANDOM VALUES
  function automatic logic [15:0] pick16();
    int choice;
    choice = $urandom_range(0, 19);
    if (choice < 2) return 16'h7FFF;
    if (choice < 4) return 16'h8000;
    if (choice == 4) return 16'h0000;
    if (choice < 8) return 16'($urandom);
    return 16'($signed($urandom_range(0, 24000)) - 12000);
  endfunction

  function automatic logic [31:0] pick_pair();
    return {pick16(), pick16()};
  endfunction

  function automatic logic [31:0] sine_word(input int index);
    real angle;
    longint s;
    longint c;
    angle = (index + 0.5) * 3.14159265358979323846 / 512.0;
    s = longint'($floor($sin(angle) * 32768.0 + 0.5));
    c = longint'($floor($cos(angle) * 32768.0 + 0.5));
    if (s > 32767) s = 32767;
    if (c > 32767) c = 32767;
    return {16'(s), 16'(c)};
  endfunction

  // MEMORY SHADOW
  // Every memory word keeps its last few writes with the core edge of each, so the
  // model can read a word as it stood at any read slot of a frame.
  logic [63:0] hist_value [KEYS][DEPTH];
  logic [63:0] hist_other [KEYS][DEPTH];
  logic [63:0] hist_known [KEYS][DEPTH];
  bit hist_either [KEYS][DEPTH];
  longint hist_edge [KEYS][DEPTH];
  int hist_count [KEYS];
  int hist_top [KEYS];
  logic [31:0] stage = '0;
  bit stage_known = 0;

  initial begin
    for (int key = 0; key < KEYS; key++) begin
      hist_count[key] = 0;
      hist_top[key] = 0;
    end
  end

  function automatic int mem_key(input int target, input int address);
    if (target < 8) return target * 512 + (address & 511);
    if (target < 12) return 4096 + (target - 8) * 512 + (address & 511);
    if (target < 14) return 6144 + (address & 255);
    return 6400 + (address & 255);
  endfunction

  function automatic int memory_of(input int target);
    if (target < 12) return target;
    if (target < 14) return 12;
    if (target == 14) return 14;
    return -1;
  endfunction

  function automatic void shadow_put(input int key, input logic [63:0] value, input logic [63:0] other,
                                     input logic [63:0] known, input bit either, input longint stamp);
    int slot;
    slot = hist_count[key] == 0 ? 0 : (hist_top[key] + 1) % DEPTH;
    hist_value[key][slot] = value;
    hist_other[key][slot] = other;
    hist_known[key][slot] = known;
    hist_either[key][slot] = either;
    hist_edge[key][slot] = stamp;
    hist_top[key] = slot;
    if (hist_count[key] < DEPTH) hist_count[key]++;
  endfunction

  // newest write before the given edge; 0 when unknown, torn or too old
  function automatic bit shadow_at(input int key, input longint stamp, output logic [63:0] value);
    int slot;
    value = '0;
    for (int back = 0; back < hist_count[key]; back++) begin
      slot = (hist_top[key] - back + DEPTH) % DEPTH;
      if (hist_edge[key][slot] < stamp) begin
        value = hist_value[key][slot];
        return !hist_either[key][slot] && hist_known[key][slot] == '1;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] shadow_now(input int key);
    if (hist_count[key] == 0) return '0;
    return hist_value[key][hist_top[key]];
  endfunction

  function automatic bit shadow_loaded(input int key);
    return hist_count[key] > 0 && !hist_either[key][hist_top[key]] && hist_known[key][hist_top[key]] == '1;
  endfunction

  // a write that the core reset may have cut: either the new word or the old one
  function automatic void refill_commit(input logic [63:0] word, input longint stamp, input bit either);
    int target;
    int key;
    logic [63:0] value;
    logic [63:0] known;
    logic [63:0] old;
    target = word[63:60];
    if (target == 15) return;
    if (target == 12) begin
      if (either) stage_known = 0;
      else begin
        stage = word[31:0];
        stage_known = 1;
      end
      return;
    end
    key = mem_key(target, word[40:32]);
    value = {32'h0, word[31:0]};
    known = '1;
    if (target == 13) begin
      value = {word[31:0], stage};
      known = {32'hFFFF_FFFF, stage_known ? 32'hFFFF_FFFF : 32'h0};
    end
    old = shadow_now(key);
    if (either && old != value) shadow_put(key, value, old, known, 1, stamp);
    else shadow_put(key, value, '0, known, 0, stamp);
  endfunction

  // REGISTER MODEL
  logic [15:0] reg_val [256];
  logic [63:0] mem_data = '0;                // word of the last MEM_SELECT read
  int switch_frame = 0;                      // -1 when the bench cannot tell
  int double_switches = 0;                   // frames that took two GROUP writes at one intake
  longint request_count = 0;

  initial begin
    for (int address = 0; address < 256; address++) reg_val[address] = '0;
  end

  function automatic logic [15:0] reg_mask(input logic [7:0] address);
    if (address == CONTROL) return 16'h0003;
    if (address == GROUP) return 16'h003F;
    if (address == FREQ_SCALE) return 16'hFFFF;
    if (address == MEM_SELECT) return 16'h1FFF;
    if (address >= 8'h10 && address < 8'h40 && address[2:0] < 3'd6) return 16'hFFFF;
    return 16'h0000;
  endfunction

  function automatic logic [7:0] alpha_address(input int axis, input int term);
    return 8'(8'h10 + 16 * axis + term);
  endfunction

  function automatic logic [7:0] amp_address(input int axis, input int term);
    return 8'(8'h18 + 16 * axis + term);
  endfunction

  function automatic logic [63:0] memsel_word(input logic [15:0] select);
    int target;
    logic [63:0] word;
    target = select[12:9];
    if (target == 15) return '0;
    word = shadow_now(mem_key(target, select[8:0]));
    if (target < 12 || target == 14) word[63:32] = '0;
    return word;
  endfunction

  // CORE SIDE STATE
  longint cyc = 0;
  bit sampled1 = 0;                          // core_rst_n at the last three edges
  bit sampled2 = 0;
  bit sampled3 = 0;
  bit core_seen = 0;
  int core_low = 0;
  bit core_in_reset = 0;
  int core_resets = 0;
  bit phase_known = 0;
  longint phase0 = 0;

  // CONTROL.run expectation around the last CONTROL write
  int ctl_old = 0;
  int ctl_new = 0;
  longint ctl_e4 = -100;

  // MEM_SELECT read window, which may delay a refill write by a cycle
  int memsel_memory = -1;
  longint memsel_until = -1;

  // group switches not yet placed on a frame
  logic [5:0] group_now = '0;
  logic [5:0] event_value [$];
  longint event_e4 [$];

  // refill port
  logic [63:0] refill_queue [$];
  longint refill_at [$];
  bit drive_refill = 0;
  bit refill_background = 0;
  logic [63:0] scan_words [$];               // offered in scan mode, never to be written
  logic [63:0] drive_word = '0;
  bit buffer_full = 0;
  logic [63:0] buffer_word = '0;
  longint buffer_accepted = 0;
  longint refill_accepts = 0;
  longint first_accept = 0;                 // first refill word accepted after a core reset
  bit first_accept_pending = 0;
  int refill_checked = 0;

  // gradient port
  logic [47:0] grad_queue [$];
  int grad_after [$];
  int grad_delay [$];
  bit drive_grad = 0;
  logic [47:0] drive_grad_value = '0;
  int drive_grad_frame = -1;
  bit grad_auto = 0;
  bit grad_strict = 0;

  // frames
  longint frames_total = 0;
  int frames_in_start = 0;
  int starts = 0;
  longint last_intake = -1000;
  longint intake_edge [1024];
  int frame_k [FRAMES];
  int frame_start [FRAMES];
  longint frame_t0 [FRAMES];
  bit frame_taken [FRAMES];
  logic [47:0] frame_grad [FRAMES];
  int frame_next = 0;
  int frame_wait [$];
  state_t model;
  longint frames_checked = 0;
  bit rf_hold_known = 0;
  logic [255:0] rf_hold = '0;
  longint rf_last_edge = 0;
  int rf_last_start = -1;
  int rf_last_k = -1;
  int sample_cycles = 0;
  int grad_latency = 0;

  // workload
  bit wl_active = 0;
  int wl_frames = 0;
  int wl_start = -1;
  longint wl_paced = 0;
  logic [31:0] wl_meta [0:2];
  logic [63:0] wl_refill [0:8191];
  logic [23:0] wl_regs [0:255];
  logic [48:0] wl_grad [0:2047];
  logic [63:0] wl_wave [0:12287];
  logic [255:0] wl_rf [0:2047];
  longint wl_compared = 0;

  initial begin
    model = '0;
    model.lfsr = 22'd1;
    for (int index = 0; index < 1024; index++) intake_edge[index] = 0;
  end

  // SLOTS
  function automatic int slot_of(input longint stamp);
    return int'(((stamp - phase0) % FRAME + FRAME) % FRAME);
  endfunction

  // A low half goes into the staging register at once; only memory writes wait for a free slot.
  function automatic bit read_slot(input int target, input int slot);
    if (target < 8) return slot == 20;
    if (target < 12) return slot >= 16 && slot <= 23;
    if (target == 12) return 0;
    if (target == 13) return slot >= 8 && slot <= 11;
    if (target == 14) return slot >= 18 && slot <= 21;
    return 0;
  endfunction

  // longest wait from acceptance to write, one cycle more behind a MEM_SELECT read
  function automatic int wait_limit(input int target, input bit memsel_near);
    int limit;
    if (LANES == 4) return 10;
    if (target < 8) limit = 3;
    else if (target < 12) limit = 10;
    else if (target == 13 || target == 14) limit = 6;
    else return ACCESS_STAGE + 1;
    return memsel_near ? limit + 1 : limit;
  endfunction

  function automatic int ctl_expect(input longint stamp);
    if (stamp <= ctl_e4 + 1) return ctl_old;
    if (stamp >= ctl_e4 + ARRIVAL + 1) return ctl_new;
    return 2;
  endfunction

  // core edge count at a future time
  function automatic longint cyc_at(input realtime when);
    return longint'($floor((when - core_first) / (2.0 * core_half))) + 1;
  endfunction

  // FRAME MODEL
  function automatic logic [255:0] frame_model(inout state_t st, input logic [47:0] grad, input bit taken,
                                               input bit reload, input logic [5:0] group_id,
                                               input int wave_address, input longint t0, output string problem);
    longint gv [3];
    longint gc [3];
    longint pi [4];
    longint pq [4];
    longint e;
    longint s;
    longint corr;
    longint b0;
    longint x;
    longint y;
    longint z;
    longint sum;
    longint df;
    longint prod;
    longint sn;
    longint cs;
    longint wi;
    longint wq;
    longint ai;
    longint aq;
    longint ri;
    longint rq;
    longint acc_i;
    longint acc_q;
    logic [31:0] dfb0;
    logic [31:0] t;
    logic [31:0] ph;
    logic [63:0] word;
    logic [255:0] out;
    bit dither;
    problem = "";
    out = '0;
    if (taken) st.grad = grad;

    // eddy currents
    b0 = 0;
    for (int a = 0; a < 3; a++) begin
      gv[a] = sx16(st.grad[16 * a +: 16]);
      corr = 0;
      for (int j = 0; j < 6; j++) begin
        s = sx24(st.s[6 * a + j]);
        e = gv[a] * 256 - s;
        prod = sx16(reg_val[amp_address(a, j)]) * e;
        if (j < 4) corr += prod;
        else b0 += prod;
        s = s + ((longint'(reg_val[alpha_address(a, j)]) * e) >>> 16);
        st.s[6 * a + j] = s[23:0];
      end
      gc[a] = sat16(gv[a] + (corr >>> 23));
    end
    dfb0 = 32'(b0 >>> 8);

    // slice phase and phasor
    dither = reg_val[CONTROL][1];
    for (int b = 0; b < 4; b++) begin
      if (!shadow_at(mem_key(12, {group_id, 2'(b)}), t0 + 8 + b, word))
        problem = $sformatf("geometry word %0d unknown", {group_id, 2'(b)});
      x = sx16(word[63:48]);
      y = sx16(word[47:32]);
      z = sx16(word[31:16]);
      sum = gc[0] * x + gc[1] * y + gc[2] * z;
      df = (sum * longint'(reg_val[FREQ_SCALE])) >>> 16;
      if (reload) ph = {word[15:0], 16'h0000};
      else ph = st.phase[b] + df[31:0] + dfb0;
      st.phase[b] = ph;
      t = ph + (dither ? {10'b0, st.lfsr} : 32'b0);
      st.lfsr = {st.lfsr[20:0], st.lfsr[21] ^ st.lfsr[20]};
      if (!shadow_at(mem_key(14, t[29:22]), t0 + 18 + b, word))
        problem = $sformatf("sine word %0d unknown", t[29:22]);
      sn = sx16(word[31:16]);
      cs = sx16(word[15:0]);
      case (t[31:30])
        2'd0: begin
          pi[b] = cs;
          pq[b] = sn;
        end
        2'd1: begin
          pi[b] = neg16(sn);
          pq[b] = cs;
        end
        2'd2: begin
          pi[b] = neg16(cs);
          pq[b] = neg16(sn);
        end
        default: begin
          pi[b] = sn;
          pq[b] = neg16(cs);
        end
      endcase
    end

    // channel lanes
    for (int c = 0; c < 8; c++) begin
      if (!shadow_at(mem_key(c, wave_address), t0 + 20, word))
        problem = $sformatf("waveform word %0d of channel %0d unknown", wave_address, c);
      wi = sx16(word[31:16]);
      wq = sx16(word[15:0]);
      acc_i = 0;
      acc_q = 0;
      for (int b = 0; b < 4; b++) begin
        if (!shadow_at(mem_key(8 + b, {group_id, 3'(c)}), t0 + 16 + c, word))
          problem = $sformatf("weight word %0d of band %0d unknown", {group_id, 3'(c)}, b);
        ai = sx16(word[31:16]);
        aq = sx16(word[15:0]);
        ri = rnd(wi * pi[b] - wq * pq[b]);
        rq = rnd(wi * pq[b] + wq * pi[b]);
        acc_i += ri * ai - rq * aq;
        acc_q += ri * aq + rq * ai;
      end
      out[32 * c +: 32] = {16'(rnd(acc_i)), 16'(rnd(acc_q))};
    end
    return out;
  endfunction

  function automatic string rf_diff(input logic [255:0] got, input logic [255:0] want, input string first = "got",
                                    input string second = "want");
    string text;
    text = "";
    for (int c = 7; c >= 0; c--) begin
      if (got[32 * c +: 32] !== want[32 * c +: 32])
        text = {text, $sformatf(" ch%0d %s %h %s %h", c, first, got[32 * c +: 32], second, want[32 * c +: 32])};
    end
    return text;
  endfunction

  // CHECK ONE OUTPUT SAMPLE
  // A group write whose arrival window covers this frame's intake gives two candidate
  // frames. Both outcomes are computed and the output picks one; SWITCH_FRAME is read
  // back later to confirm the pick.
  function automatic void check_frame(input int id, input logic [255:0] got);
    logic [5:0] group_id;
    logic [255:0] want;
    logic [255:0] other;
    bit reload;
    bit switched;
    bit ambiguous;
    state_t trial;
    state_t second;
    string problem;
    string problem2;
    int k;
    int taken;
    longint t0;
    k = frame_k[id];
    t0 = frame_t0[id];
    group_id = group_now;
    switched = 0;
    ambiguous = 0;
    taken = 0;
    while (event_value.size() > 0) begin
      if (t0 >= event_e4[0] + ARRIVAL + 1) begin
        group_id = event_value.pop_front();
        void'(event_e4.pop_front());
        switched = 1;
        taken++;
      end else begin
        if (t0 >= event_e4[0] + 2) ambiguous = 1;
        break;
      end
    end
    reload = k == 0 || switched;

    trial = model;
    want = frame_model(trial, frame_grad[id], frame_taken[id], reload, group_id, k % 512, t0, problem);
    if (ambiguous) begin
      second = model;
      other = frame_model(second, frame_grad[id], frame_taken[id], 1'b1, event_value[0], k % 512, t0, problem2);
      if (got === other && got !== want) begin
        trial = second;
        want = other;
        problem = problem2;
        group_id = event_value.pop_front();
        void'(event_e4.pop_front());
        switched = 1;
        taken++;
      end else if (got === other && got === want) begin
        fail($sformatf("frame %0d: the output cannot tell whether the group switch was taken", k));
      end else if (got !== want) begin
        fail($sformatf("frame %0d: output matches neither the old group %0d nor the new group %0d:%s",
                       k, group_id, event_value[0], rf_diff(got, want)));
        return;
      end
    end
    if (problem != "") fail($sformatf("frame %0d: the bench's model read a word it never loaded (%s)", k, problem));
    model = trial;
    group_now = group_id;
    if (switched) switch_frame = k;
    if (switched && k == 0) switch_frame = -1;
    if (taken > 1) double_switches++;
    frames_checked++;

    if (wl_active && frame_start[id] == wl_start && k < wl_frames) begin
      wl_compared++;
      if (wl_rf[k] !== want)
        fail($sformatf("workload frame %0d: the bench's model and the reference model disagree:%s",
                       k, rf_diff(wl_rf[k], want, "file", "bench")));
      else if (got !== wl_rf[k])
        fail($sformatf("workload frame %0d: rf_data differs from workload_rf.hex:%s", k, rf_diff(got, wl_rf[k], "got", "file")));
    end else if (got !== want) begin
      fail($sformatf("frame %0d (intake at core stamp %0d, group %0d, reload %0d): rf_data wrong:%s",
                     k, t0, group_id, reload, rf_diff(got, want)));
    end
  endfunction

  // CORE RESET
  function automatic void core_reset_effect();
    frame_wait.delete();
    drive_grad = 0;
    drive_grad_frame = -1;
    grad_queue.delete();
    grad_after.delete();
    grad_delay.delete();
    grad_auto = 0;
    model = '0;
    model.lfsr = 22'd1;
    for (int address = 0; address < 256; address++) reg_val[address] = '0;
    mem_data = '0;
    switch_frame = 0;
    ctl_old = 0;
    ctl_new = 0;
    ctl_e4 = -100;
    group_now = '0;
    event_value.delete();
    event_e4.delete();
    phase_known = 0;
    frames_in_start = 0;
    last_intake = -1000;
    rf_hold_known = 0;
    if (buffer_full) refill_commit(buffer_word, cyc + 1 + ACCESS_STAGE, 1);
    buffer_full = 0;
    stage_known = 0;
    first_accept_pending = 1;
    core_resets++;
    request_count = 0;
  endfunction

  // CORE EDGE
  task automatic core_edge();
    bit reset_after;
    bit quiet;
    bit s_grad_ready;
    bit s_grad_valid;
    bit s_refill_ready;
    bit s_refill_valid;
    bit s_rf_valid;
    logic [47:0] s_grad_data;
    logic [63:0] s_refill_data;
    logic [255:0] s_rf_data;
    int expect_run;
    int predicted;
    int target;
    int id;
    int k;
    bit memsel_near;
    longint written;

    cyc++;
    if (cyc == 1) core_first = $realtime;
    s_grad_ready = grad_ready;
    s_grad_valid = grad_valid;
    s_grad_data = grad_data;
    s_refill_ready = refill_ready;
    s_refill_valid = refill_valid;
    s_refill_data = refill_data;
    s_rf_valid = rf_valid;
    s_rf_data = rf_data;

    if (trace && (!core_rst_n || !sampled1 || !sampled2 || !sampled3))
      $display("core %0d: rst %b sampled %b%b%b grad_ready %b refill %b/%b rf_valid %b slot %0d", cyc, core_rst_n,
               sampled1, sampled2, sampled3, s_grad_ready, s_refill_valid, s_refill_ready, s_rf_valid, slot_of(cyc));

    // two-flop synchroniser: in reset after this edge when the pin was low one edge ago
    reset_after = !sampled1;
    quiet = !sampled2 || !sampled3;
    sampled3 = sampled2;
    sampled2 = sampled1;
    sampled1 = core_rst_n;

    // nothing is judged until the reset has had time to act on every register
    core_low = core_rst_n ? 0 : core_low + 1;
    if (core_low >= 4 && !scan_active) core_seen = 1;
    if (scan_active) core_seen = 0;

    if (!scan_active && scan_out !== 16'h0000) fail($sformatf("scan_out is %h with scan_mode low", scan_out));
    scan_in <= 16'($urandom);

    if (core_seen) begin
      // RESET QUIET
      if (quiet) begin
        if (s_grad_ready !== 1'b0 || s_refill_ready !== 1'b0 || s_rf_valid !== 1'b0)
          fail($sformatf("grad_ready %b refill_ready %b rf_valid %b while the core is in reset or in its first cycle after",
                         s_grad_ready, s_refill_ready, s_rf_valid));
      end else if ($isunknown({s_grad_ready, s_refill_ready, s_rf_valid})) begin
        fail("grad_ready, refill_ready or rf_valid unknown");
      end

      // INTAKE
      if (!quiet) begin
        if (phase_known && slot_of(cyc) == 0) begin
          expect_run = ctl_expect(cyc);
          if (expect_run == 1 && !s_grad_ready) fail("no intake in slot 0 although CONTROL.run is 1");
          if (expect_run == 0 && s_grad_ready) fail("an intake although CONTROL.run is 0");
        end
        if (s_grad_ready) begin
          if (phase_known && slot_of(cyc) != 0) fail($sformatf("grad_ready in slot %0d", slot_of(cyc)));
          if (!phase_known && ctl_expect(cyc) == 0) fail("an intake although CONTROL.run is 0");
          if (!phase_known) begin
            phase0 = cyc;
            phase_known = 1;
          end
          k = last_intake == cyc - FRAME ? frames_in_start : 0;
          if (k == 0) starts++;
          id = frame_next;
          frame_next = (frame_next + 1) % FRAMES;
          frame_k[id] = k;
          frame_start[id] = starts;
          frame_t0[id] = cyc;
          frame_taken[id] = s_grad_valid;
          frame_grad[id] = s_grad_data;
          frame_wait.push_back(id);
          if (grad_strict && wl_active) begin
            if (k < wl_frames && wl_grad[k][48] && !s_grad_valid) fail($sformatf("frame %0d took no gradient", k));
            if (s_grad_valid && drive_grad_frame != frames_total)
              fail($sformatf("frame %0d took the gradient meant for intake %0d", k, drive_grad_frame));
          end
          if (s_grad_valid) drive_grad = 0;
          intake_edge[k % 1024] = cyc;
          last_intake = cyc;
          frames_in_start = k + 1;
          frames_total++;

          // next gradient, offered at a random phase of the frame
          if (grad_auto && $urandom_range(0, 3) != 0) begin
            grad_queue.push_back({pick16(), pick16(), pick16()});
            grad_after.push_back(int'(frames_total));
            grad_delay.push_back($urandom_range(1, FRAME));
          end

          // waveform pacing: the words of frame k + 511 follow the intake of frame k
          if (wl_active && frame_start[id] == wl_start && k + 511 < wl_frames && k + 511 >= 512) begin
            for (int c = 0; c < 8; c++) begin
              refill_queue.push_back(wl_wave[(k + 511 - 512) * 8 + c]);
              refill_at.push_back(0);
            end
          end
          if (wl_active && frame_start[id] == wl_start && k >= 512 && k < wl_frames && wl_paced < longint'(k - 511) * 8)
            fail($sformatf("the waveform words of frame %0d were not accepted before its intake", k));
        end
      end

      // REFILL PORT
      // A word leaves the buffer in a cycle with refill_ready high and is written in that
      // cycle, or in the next one behind the access stage.
      predicted = 1;
      memsel_near = buffer_full && memory_of(buffer_word[63:60]) == memsel_memory && cyc <= memsel_until;
      if (buffer_full) begin
        target = buffer_word[63:60];
        if (!phase_known || memsel_near) predicted = 2;
        else if (read_slot(target, slot_of(cyc + ACCESS_STAGE))) predicted = 0;
      end
      if (!quiet) begin
        if (predicted != 2 && s_refill_ready !== predicted[0])
          fail($sformatf("refill_ready %b, expected %0d (slot %0d, buffered target %0d)",
                         s_refill_ready, predicted, slot_of(cyc), buffer_word[63:60]));
        if (predicted != 2) refill_checked++;
        if (!phase_known && buffer_full && buffer_word[63:60] < 8 && !s_refill_ready && !memsel_near) begin
          phase0 = cyc + ACCESS_STAGE - 20;
          phase_known = 1;
        end
        if (s_refill_ready) begin
          if (buffer_full) begin
            written = cyc + ACCESS_STAGE;
            if (written - buffer_accepted > wait_limit(buffer_word[63:60], memsel_near))
              fail($sformatf("refill word written %0d cycles after its acceptance", written - buffer_accepted));
            refill_commit(buffer_word, written, 0);
            buffer_full = 0;
          end
          if (s_refill_valid) begin
            buffer_full = 1;
            buffer_word = s_refill_data;
            buffer_accepted = cyc;
            if (first_accept_pending) first_accept = cyc;
            first_accept_pending = 0;
            refill_accepts++;
            if (wl_active && starts == wl_start && s_refill_data[63:60] < 8) wl_paced++;
            drive_refill = 0;
          end
        end
      end

      // OUTPUT SAMPLES
      if (!quiet) begin
        if (frame_wait.size() > 0 && frame_t0[frame_wait[0]] + RF_DELAY < cyc) begin
          fail($sformatf("no rf_valid for frame %0d", frame_k[frame_wait[0]]));
          void'(frame_wait.pop_front());
        end
        if (s_rf_valid) begin
          if (frame_wait.size() == 0 || frame_t0[frame_wait[0]] + RF_DELAY != cyc) begin
            fail("rf_valid without a frame due");
          end else begin
            id = frame_wait.pop_front();
            if (frame_start[id] == rf_last_start && frame_k[id] == rf_last_k + 1 && wl_active) begin
              if (cyc - rf_last_edge > sample_cycles) sample_cycles = int'(cyc - rf_last_edge);
            end
            if (frame_taken[id] && wl_active && cyc - frame_t0[id] > grad_latency) grad_latency = int'(cyc - frame_t0[id]);
            rf_last_edge = cyc;
            rf_last_start = frame_start[id];
            rf_last_k = frame_k[id];
            check_frame(id, s_rf_data);
          end
          rf_hold = s_rf_data;
          rf_hold_known = 1;
        end else if (frame_wait.size() > 0 && frame_t0[frame_wait[0]] + RF_DELAY == cyc) begin
          fail($sformatf("rf_valid missing for frame %0d", frame_k[frame_wait[0]]));
          void'(frame_wait.pop_front());
        end else if (rf_hold_known && s_rf_data !== rf_hold) begin
          fail("rf_data changed between strobes");
          rf_hold = s_rf_data;
        end
      end
    end

    if (reset_after && !core_in_reset) core_reset_effect();
    core_in_reset = reset_after;

    // unchanged waveform words keep the refill port busy without changing what frames read
    if (refill_background && refill_queue.size() == 0 && !drive_refill && $urandom_range(0, 5) == 0) begin
      target = $urandom_range(0, 7);
      k = $urandom_range(0, 511);
      if (shadow_loaded(mem_key(target, k))) begin
        refill_queue.push_back({4'(target), 19'h0, 9'(k), shadow_now(mem_key(target, k))[31:0]});
        refill_at.push_back(0);
      end
    end

    // DRIVE REFILL
    if (!drive_refill && refill_queue.size() > 0 && refill_at[0] <= cyc + 1 && !scan_active) begin
      drive_refill = 1;
      drive_word = refill_queue.pop_front();
      void'(refill_at.pop_front());
    end
    refill_valid <= drive_refill;
    refill_data <= drive_refill ? drive_word : {$urandom, $urandom};
    if (scan_active && scan_words.size() > 0) begin
      refill_valid <= 1'b1;
      refill_data <= scan_words.pop_front();
    end

    // DRIVE GRADIENT
    if (!drive_grad && grad_queue.size() > 0 && !core_in_reset) begin
      if (grad_after[0] < frames_total) begin
        void'(grad_queue.pop_front());
        void'(grad_after.pop_front());
        void'(grad_delay.pop_front());
      end else if (grad_after[0] == frames_total && (grad_delay[0] == 0 || cyc >= last_intake + grad_delay[0] - 1)) begin
        drive_grad = 1;
        drive_grad_value = grad_queue.pop_front();
        drive_grad_frame = grad_after.pop_front();
        void'(grad_delay.pop_front());
      end
    end
    grad_valid <= drive_grad;
    grad_data <= drive_grad ? drive_grad_value : {16'($urandom), $urandom};
  endtask

  always @(posedge core_clk) core_edge();

  // PASS-THROUGH
  bit rx_traffic = 0;
  bit rx_steady = 0;
  bit rx_known = 0;
  int rx_low = 0;
  int rx_since = 0;
  int rx_edges = 0;
  logic rx_valid1 = 0;
  logic rx_valid2 = 0;
  logic [127:0] rx_data1 = '0;
  logic [127:0] rx_data2 = '0;
  longint rx_passed = 0;
  longint rx_dropped = 0;

  always @(negedge rx_rst_n) begin
    rx_valid1 = 0;
    rx_valid2 = 0;
  end

  always @(posedge rx_clk) begin
    bit in_valid;
    bit out_valid;
    bit clear;
    logic [127:0] in_data;
    logic [127:0] out_data;
    in_valid = rx_in_valid;
    in_data = rx_in_data;
    out_valid = rx_out_valid;
    out_data = rx_out_data;
    // In shift the netlist's rx flops form a scan chain, so the data check waits
    // for two functional edges after it.
    if (scan_active) begin
      rx_known = 0;
      rx_low = 0;
      rx_edges = 0;
    end else if (!rx_rst_n) begin
      rx_low++;
      if (rx_low >= 2) rx_known = 1;
      rx_since = 0;
    end else begin
      rx_since++;
    end
    if (rx_known && out_valid !== rx_valid2)
      fail($sformatf("rx_out_valid %b, expected %b", out_valid, rx_valid2));
    if (rx_edges >= 2 && out_data !== rx_data2) fail("rx_out_data is not rx_in_data of two edges before");
    if (rx_known && out_valid === 1'b1) rx_passed++;
    clear = !rx_rst_n || rx_since <= 2;
    if (clear && in_valid && rx_known) rx_dropped++;
    rx_valid2 = clear ? 1'b0 : rx_valid1;
    rx_valid1 = clear ? 1'b0 : in_valid;
    rx_data2 = rx_data1;
    rx_data1 = in_data;
    if (rx_edges < 2) rx_edges++;
    rx_in_valid <= rx_steady || (rx_traffic && $urandom_range(0, 3) != 0);
    rx_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // RING DRIVER AND MONITOR
  longint rcyc = 0;
  int ring_queue [$];
  packet_t txn_bytes [TXNS];
  logic [7:0] txn_out [TXNS][6];
  bit txn_out_valid [TXNS][6];
  int txn_len [TXNS];
  int txn_gap [TXNS];
  longint txn_not_before [TXNS];
  int txn_kind [TXNS];                       // 1 CONTROL write, 2 MEM_SELECT write
  bit txn_done [TXNS];
  longint txn_e4 [TXNS];                     // core edge count at the ring edge that takes byte 4
  longint txn_r0 [TXNS];                     // ring edge that takes byte 0
  longint txn_r4 [TXNS];
  realtime txn_t4 [TXNS];
  longint txn_rlast [TXNS];
  int txn_next = 0;
  int drive_id = -1;
  int drive_pos = 0;
  int idle = 100;
  longint last_drive = 0;
  int tag_driven = -1;
  int tag_driven_pos = 0;
  int tag_taken = -1;
  int tag_taken_pos = 0;
  bit ring_quiet = 1;
  bit ring_cut = 0;
  int ring_since = 0;
  bit prev_valid = 0;
  logic [7:0] prev_data = '0;
  bit prev_forward = 0;
  bit prev_replace = 0;
  int parse_pos = 0;
  logic [7:0] parse_node = '0;
  logic [7:0] parse_cmd = '0;
  longint ring_bytes = 0;
  realtime ring_edge_time = 0;

  always @(negedge ring_rst_n) ring_cut = 1;

  task automatic ring_edge();
    bit in_valid;
    bit out_valid;
    bit replace;
    logic [7:0] in_data;
    logic [7:0] out_data;
    rcyc++;
    ring_edge_time = $realtime;
    in_valid = ring_in_valid;
    in_data = ring_in_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    if (trace)
      $display("ring %0d: reset %b cut %b in %b %h out %b %h quiet %b since %0d tag %0d.%0d",
               rcyc, ring_rst_n, ring_cut, in_valid, in_data, out_valid, out_data, ring_quiet, ring_since,
               tag_driven, tag_driven_pos);

    // byte taken at the last edge leaves now
    if (scan_active) begin
      ring_quiet = 1;
    end else if (!ring_rst_n || ring_cut) begin
      if (out_valid !== 1'b0 && (rcyc > 2)) fail("ring_out_valid high during a ring reset");
    end else if (out_valid !== (prev_valid && prev_forward)) begin
      fail($sformatf("ring_out_valid %b, expected %b one ring_clk after the byte", out_valid, prev_valid && prev_forward));
    end else if (out_valid && !prev_replace && out_data !== prev_data) begin
      fail($sformatf("ring byte %h came out as %h", prev_data, out_data));
    end else if (out_valid) begin
      ring_bytes++;
    end
    if (tag_taken >= 0) begin
      txn_out[tag_taken][tag_taken_pos] = out_data;
      txn_out_valid[tag_taken][tag_taken_pos] = out_valid === 1'b1;
      if (tag_taken_pos == txn_len[tag_taken] - 1) txn_done[tag_taken] = 1;
    end

    // ring reset and its release
    if (!ring_rst_n) ring_since = 0;
    else if (ring_cut) ring_since = 1;
    else ring_since++;
    if (!ring_rst_n || ring_cut || scan_active) ring_quiet = 1;
    else if (ring_quiet && ring_since >= 3 && !in_valid) ring_quiet = 0;
    ring_cut = 0;

    // packet position of the byte taken now
    if (in_valid) begin
      parse_pos = prev_valid ? parse_pos + 1 : 0;
      if (parse_pos == 0) parse_node = in_data;
      if (parse_pos == 1) parse_cmd = in_data;
    end
    replace = in_valid && parse_node == NODE && parse_pos >= 2 &&
              ((parse_pos == 5 && parse_cmd >= WRITE && parse_cmd <= FETCH) ||
               (parse_cmd == FETCH && (parse_pos == 3 || parse_pos == 4)));
    prev_valid = in_valid;
    prev_data = in_data;
    prev_forward = !ring_quiet;
    prev_replace = replace;

    tag_taken = tag_driven;
    tag_taken_pos = tag_driven_pos;
    if (tag_taken >= 0) begin
      if (tag_taken_pos == 0) txn_r0[tag_taken] = rcyc;
      if (tag_taken_pos == 4) begin
        txn_e4[tag_taken] = cyc;
        txn_r4[tag_taken] = rcyc;
        txn_t4[tag_taken] = $realtime;
        if (txn_kind[tag_taken] == 1) ctl_e4 = cyc;
        if (txn_kind[tag_taken] == 2) memsel_until = cyc + 40;
      end
      if (tag_taken_pos == txn_len[tag_taken] - 1) txn_rlast[tag_taken] = rcyc;
    end

    // drive the next byte
    if (drive_id < 0 && ring_queue.size() > 0) begin
      if (idle >= txn_gap[ring_queue[0]] && rcyc >= txn_not_before[ring_queue[0]]) begin
        drive_id = ring_queue.pop_front();
        drive_pos = 0;
      end
    end
    if (drive_id >= 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= txn_bytes[drive_id][drive_pos];
      tag_driven = drive_id;
      tag_driven_pos = drive_pos;
      drive_pos++;
      if (drive_pos == txn_len[drive_id]) begin
        drive_id = -1;
        idle = 0;
        last_drive = rcyc;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'($urandom);
      tag_driven = -1;
      idle++;
    end
  endtask

  always @(posedge ring_clk) ring_edge();

  // RING MASTER
  longint last_request_r4 = -100;
  int recover_cycles = 0;

  task automatic ring_submit(input packet_t bytes, input int len, input int gap, input longint not_before,
                             input int kind, output int id);
    @(negedge ring_clk);
    id = txn_next;
    txn_next = (txn_next + 1) % TXNS;
    txn_bytes[id] = bytes;
    txn_len[id] = len;
    txn_gap[id] = gap < 0 ? 0 : gap;
    txn_not_before[id] = not_before;
    txn_kind[id] = kind;
    txn_done[id] = 0;
    txn_e4[id] = -1;
    txn_r0[id] = -1;
    txn_r4[id] = -1;
    txn_rlast[id] = -1;
    for (int pos = 0; pos < 6; pos++) txn_out_valid[id][pos] = 0;
    ring_queue.push_back(id);
  endtask

  task automatic ring_wait(input int id);
    int guard;
    guard = 0;
    while (!txn_done[id]) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 2000) begin
        fail("a ring packet never came out");
        txn_done[id] = 1;
      end
    end
  endtask

  function automatic int status_of(input int id);
    if (!txn_out_valid[id][5]) return MISSING;
    return int'(txn_out[id][5]);
  endfunction

  task automatic ring_packet(input packet_t bytes, input int gap, input longint not_before, output int id);
    ring_submit(bytes, 6, gap, not_before, 0, id);
    ring_wait(id);
  endtask

  // another node's packet or an unknown command, which must pass unchanged
  task automatic ring_noise();
    packet_t bytes;
    int id;
    for (int pos = 0; pos < 6; pos++) bytes[pos] = 8'($urandom);
    if ($urandom_range(0, 2) == 0) begin
      bytes[0] = NODE;
      bytes[1] = 8'($urandom_range(4, 255));
    end else if (bytes[0] == NODE) begin
      bytes[0] = 8'h33;
    end
    ring_packet(bytes, $urandom_range(1, 3), 0, id);
    for (int pos = 0; pos < 6; pos++) begin
      if (!txn_out_valid[id][pos] || txn_out[id][pos] !== bytes[pos])
        fail($sformatf("packet %h was changed on its way", bytes));
    end
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [7:0] address, input logic [15:0] data, input bit spaced, output int status);
    reg_write_at(address, data, spaced ? last_request_r4 + 5 : 0, status);
  endtask

  task automatic reg_write_at(input logic [7:0] address, input logic [15:0] data, input longint not_before,
                              output int status);
    packet_t bytes;
    int id;
    int kind;
    bytes = {NODE, WRITE, address, data[15:8], data[7:0], 8'h00};
    kind = 0;
    if (address == CONTROL) begin
      ctl_old = ctl_expect(FOREVER);
      ctl_new = data[0];
      ctl_e4 = FOREVER;
      kind = 1;
    end
    if (address == MEM_SELECT) begin
      memsel_memory = memory_of(data[12:9]);
      memsel_until = FOREVER;
      kind = 2;
    end
    ring_submit(bytes, 6, 1, not_before, kind, id);
    ring_wait(id);
    status = status_of(id);
    if (txn_out[id][3] !== data[15:8] || txn_out[id][4] !== data[7:0]) fail("a write's data bytes changed on the ring");
    if (status == DONE) begin
      last_request_r4 = txn_r4[id];
      request_count++;
      reg_val[address] = data & reg_mask(address);
      if (address == MEM_SELECT) mem_data = memsel_word(data);
      if (address == GROUP) begin
        event_value.push_back(data[5:0]);
        event_e4.push_back(txn_e4[id]);
      end
    end else begin
      if (address == CONTROL) ctl_new = ctl_old;
      if (status != ERROR && status != MISSING) fail($sformatf("write status %h", status));
    end
  endtask

  task automatic reg_write_ok(input logic [7:0] address, input logic [15:0] data);
    int status;
    reg_write(address, data, 1, status);
    if (status != DONE) fail($sformatf("write of %h to register %h ended with status %0d", data, address, status));
  endtask

  // read request, then fetches until the reply; extra asks one more fetch, which must not be answered
  task automatic reg_read(input logic [7:0] address, input bit extra, output logic [15:0] data, output int status);
    packet_t bytes;
    int request;
    int fetch;
    int fetch_status;
    logic [7:0] junk3;
    logic [7:0] junk4;
    data = 'x;
    bytes = {NODE, READ, address, 8'h00, 8'h00, 8'h00};
    ring_packet(bytes, 1, last_request_r4 + 5, request);
    status = status_of(request);
    if (status != DONE) begin
      if (status != ERROR && status != MISSING) fail($sformatf("read request status %h", status));
      return;
    end
    last_request_r4 = txn_r4[request];
    request_count++;
    for (int attempt = 0; attempt < 2; attempt++) begin
      junk3 = 8'($urandom);
      junk4 = 8'($urandom);
      bytes = {NODE, FETCH, address, junk3, junk4, 8'h00};
      ring_packet(bytes, 1, attempt == 0 ? 0 : txn_rlast[request] + 15, fetch);
      fetch_status = status_of(fetch);
      if (fetch_status != DONE && (txn_out[fetch][3] !== junk3 || txn_out[fetch][4] !== junk4))
        fail("a fetch that was not answered changed its data bytes");
      if (fetch_status == DONE) begin
        data = {txn_out[fetch][3], txn_out[fetch][4]};
        break;
      end
      if (fetch_status != 0) begin
        if (fetch_status != ERROR && fetch_status != MISSING) fail($sformatf("fetch status %h", fetch_status));
        status = fetch_status;
        return;
      end
      if (attempt == 1) fail("reply not ready 16 ring cycles after the read request");
    end
    if (extra) begin
      bytes = {NODE, FETCH, address, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) == DONE) fail("a reply was delivered to a second fetch");
    end
  endtask

  // fetches until the reply or the error flag, as a master does after "not ready"
  task automatic fetch_final(input logic [7:0] address, output int status, output logic [15:0] data);
    packet_t bytes;
    int fetch;
    for (int attempt = 0; attempt < 8; attempt++) begin
      bytes = {NODE, FETCH, address, 8'h44, 8'h55, 8'h00};
      ring_packet(bytes, attempt == 0 ? 1 : 4, 0, fetch);
      status = status_of(fetch);
      data = {txn_out[fetch][3], txn_out[fetch][4]};
      if (status != 0) break;
    end
  endtask

  task automatic reg_read_ok(input logic [7:0] address, output logic [15:0] data);
    int status;
    reg_read(address, $urandom_range(0, 3) == 0, data, status);
    if (status != DONE) fail($sformatf("read of register %h ended with status %0d", address, status));
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [15:0] want);
    logic [15:0] got;
    reg_read_ok(address, got);
    if (got !== want) fail($sformatf("register %h reads %h, expected %h", address, got, want));
  endtask

  // every register; the frame counters only when playback is stopped
  task automatic reg_check_all(input bit running);
    logic [7:0] address;
    for (int index = 0; index < 50; index++) begin
      address = index < 10 ? 8'(index) : index < 46 ? 8'(8'h10 + ((index - 10) / 12) * 16 + (index - 10) % 12 / 6 * 8 + (index - 10) % 6)
              : index == 46 ? 8'h0A : index == 47 ? 8'h16 : index == 48 ? 8'h40 : 8'hFF;
      if (address == FRAME_COUNT) begin
        if (!running) reg_check(address, 16'(frames_in_start));
      end else if (address == SWITCH_FRAME) begin
        if (!running && switch_frame >= 0) reg_check(address, 16'(switch_frame));
      end else if (address >= MEM_DATA0 && address <= MEM_DATA0 + 3) begin
        reg_check(address, mem_data[16 * (address - MEM_DATA0) +: 16]);
      end else begin
        reg_check(address, reg_val[address]);
      end
    end
  endtask

  // MEMORY READ-BACK
  task automatic mem_check(input int target, input int address);
    logic [15:0] part;
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] other;
    logic [63:0] known;
    int key;
    int parts;
    int top;
    key = mem_key(target, address);
    reg_write_ok(MEM_SELECT, {3'b000, 4'(target), 9'(address)});
    parts = target == 12 || target == 13 || $urandom_range(0, 3) == 0 ? 4 : 2;
    got = '0;
    for (int index = 0; index < parts; index++) begin
      reg_read_ok(8'(MEM_DATA0 + index), part);
      got[16 * index +: 16] = part;
    end
    if (parts == 2) got[63:32] = '0;
    mem_data = got;
    top = hist_top[key];
    if (hist_count[key] == 0) return;
    want = hist_value[key][top];
    other = hist_other[key][top];
    known = hist_known[key][top];
    if (target != 12 && target != 13) known[63:32] = '1;
    if ((got & known) === (want & known)) begin
      hist_value[key][top] = got;
    end else if (hist_either[key][top] && (got & known) === (other & known)) begin
      hist_value[key][top] = got;
    end else begin
      fail($sformatf("memory %0d word %0d reads %h, expected %h%s", target, address, got, want,
                     hist_either[key][top] ? $sformatf(" or %h", other) : ""));
      hist_value[key][top] = got;
    end
    hist_either[key][top] = 0;
    hist_known[key][top] = '1;
  endtask

  // WAITS
  task automatic core_wait(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_idle(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic refill_drain();
    int guard;
    guard = 0;
    while (refill_queue.size() > 0 || drive_refill || buffer_full) begin
      @(posedge core_clk);
      guard++;
      if (guard > 200000) begin
        fail("refill stream never drained");
        break;
      end
    end
  endtask

  task automatic wait_frames(input int count);
    longint target;
    int guard;
    target = frames_total + count;
    guard = 0;
    while (frames_total < target) begin
      @(posedge core_clk);
      guard++;
      if (guard > count * FRAME + 400) begin
        fail("playback stalled");
        break;
      end
    end
  endtask

  // LOADING
  task automatic refill_push(input int target, input int address, input logic [31:0] data, input longint at);
    logic [63:0] word;
    word = {4'(target), 19'h0, 9'(address), data};
    if (target == 12 || target == 13 || target == 14) word[40] = 1'($urandom);
    refill_queue.push_back(word);
    refill_at.push_back(at);
  endtask

  task automatic geometry_push(input int address, input logic [63:0] word);
    refill_push(12, $urandom_range(0, 511), word[31:0], 0);
    refill_push(13, address, word[63:32], 0);
  endtask

  task automatic load_everything();
    for (int c = 0; c < 8; c++)
      for (int address = 0; address < 512; address++) refill_push(c, address, pick_pair(), 0);
    for (int b = 0; b < 4; b++)
      for (int address = 0; address < 512; address++) refill_push(8 + b, address, pick_pair(), 0);
    for (int address = 0; address < 256; address++) geometry_push(address, {pick16(), pick16(), pick16(), pick16()});
    for (int address = 0; address < 256; address++) refill_push(14, address, sine_word(address), 0);
    refill_push(15, 0, 32'h0BAD_F00D, 0);
    refill_drain();
    if (!phase_known) fail("the slot phase was not seen during the load");
  endtask

  // a stream of unchanged waveform words shows the slot phase through refill_ready
  task automatic learn_phase();
    int guard;
    guard = 0;
    while (!phase_known && guard < 4) begin
      for (int index = 0; index < 30; index++) refill_push(7, 511, shadow_now(mem_key(7, 511)), 0);
      refill_drain();
      guard++;
    end
    if (!phase_known) fail("the slot phase could not be found from refill_ready");
  endtask

  task automatic set_eddy(input int style);
    for (int a = 0; a < 3; a++) begin
      for (int j = 0; j < 6; j++) begin
        reg_write_ok(alpha_address(a, j), style == 0 ? 16'h0 : style == 1 ? 16'($urandom) : 16'($urandom_range(0, 4096)));
        reg_write_ok(amp_address(a, j), style == 0 ? 16'h0 : pick16());
      end
    end
  endtask

  // PLAYBACK
  task automatic play_start(input bit dither);
    longint target;
    int guard;
    grad_auto = 1;
    grad_queue.push_back({pick16(), pick16(), pick16()});
    grad_after.push_back(int'(frames_total));
    grad_delay.push_back(0);
    target = frames_total + 1;
    reg_write_ok(CONTROL, {14'h0, dither, 1'b1});
    guard = 0;
    while (frames_total < target) begin
      @(posedge core_clk);
      guard++;
      if (guard > 400) begin
        fail("playback did not start");
        break;
      end
    end
  endtask

  task automatic play_stop();
    int guard;
    reg_write_ok(CONTROL, {14'h0, reg_val[CONTROL][1], 1'b0});
    grad_auto = 0;
    core_wait(ARRIVAL + 2 * FRAME + RF_DELAY);
    guard = 0;
    while (frame_wait.size() > 0 && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic bring_up();
    core_rst_n = 0;
    rx_rst_n = 0;
    ring_rst_n = 0;
    rx_traffic = 1;
    ring_idle(4);
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge rx_clk);
    rx_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_idle(6);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int status;
    int refills;
    int writes;
    int choice;
    logic [15:0] value;
    logic [7:0] address;
    longint low;
    longint high;
    longint stop_frame;

    for (int index = 0; index < 3; index++) wl_meta[index] = '0;
    $readmemh({CASES, "workload_meta.hex"}, wl_meta);
    wl_frames = int'(wl_meta[0]);
    refills = int'(wl_meta[1]);
    writes = int'(wl_meta[2]);
    if (wl_frames < 513 || wl_frames > 2048 || refills < 6912 || refills > 8192 || writes < 1 || writes > 256) begin
      fail($sformatf("workload case files missing or out of range (frames %0d, refill words %0d, writes %0d)",
                     wl_frames, refills, writes));
      return;
    end
    wl_refill[refills - 1] = 64'hA5A5_A5A5_A5A5_A5A5;
    wl_regs[writes - 1] = 24'hA5A5A5;
    wl_grad[wl_frames - 1] = {1'b1, 48'hA5A5_A5A5_A5A5};
    wl_wave[(wl_frames - 512) * 8 - 1] = 64'hA5A5_A5A5_A5A5_A5A5;
    wl_rf[wl_frames - 1] = {8{32'hA5A5_A5A5}};
    $readmemh({CASES, "workload_refill.hex"}, wl_refill, 0, refills - 1);
    $readmemh({CASES, "workload_regs.hex"}, wl_regs, 0, writes - 1);
    $readmemh({CASES, "workload_grad.hex"}, wl_grad, 0, wl_frames - 1);
    $readmemh({CASES, "workload_wave.hex"}, wl_wave, 0, (wl_frames - 512) * 8 - 1);
    $readmemh({CASES, "workload_rf.hex"}, wl_rf, 0, wl_frames - 1);
    if (wl_refill[refills - 1] === 64'hA5A5_A5A5_A5A5_A5A5 || wl_regs[writes - 1] === 24'hA5A5A5 ||
        wl_grad[wl_frames - 1] === {1'b1, 48'hA5A5_A5A5_A5A5} ||
        wl_wave[(wl_frames - 512) * 8 - 1] === 64'hA5A5_A5A5_A5A5_A5A5 || wl_rf[wl_frames - 1] === {8{32'hA5A5_A5A5}}) begin
      fail("a workload case file is shorter than workload_meta.hex says");
      return;
    end
    for (int index = 0; index < (wl_frames - 512) * 8; index++) begin
      if (wl_wave[index][63:60] != 4'(index % 8) || wl_wave[index][40:32] != 9'((512 + index / 8) % 512))
        fail($sformatf("workload_wave.hex line %0d has target %0d address %0d", index + 1,
                       wl_wave[index][63:60], wl_wave[index][40:32]));
    end
    if (wl_regs[writes - 1][23:16] != CONTROL || wl_regs[writes - 1][0] != 1'b1)
      fail("workload_regs.hex does not end with CONTROL.run = 1");

    // memories, in the file's order
    for (int index = 0; index < refills; index++) begin
      refill_queue.push_back(wl_refill[index]);
      refill_at.push_back(0);
    end
    refill_drain();
    if (!phase_known) learn_phase();

    // gradients, each offered at its own phase of the frame before
    wl_active = 1;
    grad_strict = 1;
    wl_start = starts + 1;
    for (int k = 0; k < wl_frames; k++) begin
      if (wl_grad[k][48]) begin
        grad_queue.push_back(wl_grad[k][47:0]);
        grad_after.push_back(int'(frames_total) + k);
        grad_delay.push_back(k == 0 ? 0 : (k * 7) % FRAME + 1);
      end
    end

    // registers, the last one starts playback
    for (int index = 0; index < writes; index++) begin
      reg_write_ok(wl_regs[index][23:16], wl_regs[index][15:0]);
    end

    // activity while the frames play
    while (frames_total < wl_frames + 1) begin
      choice = $urandom_range(0, 9);
      if (choice < 2) begin
        ring_noise();
      end else if (choice < 4) begin
        address = $urandom_range(0, 1) ? alpha_address($urandom_range(0, 2), $urandom_range(0, 5))
                                       : amp_address($urandom_range(0, 2), $urandom_range(0, 5));
        reg_check(address, reg_val[address]);
      end else if (choice == 4) begin
        address = 8'($urandom_range(0, 2));
        reg_check(address, reg_val[address]);
      end else if (choice == 5) begin
        low = frames_in_start;
        reg_read_ok(FRAME_COUNT, value);
        high = frames_in_start;
        if (longint'(value) < low - 1 || longint'(value) > high)
          fail($sformatf("FRAME_COUNT %0d outside %0d..%0d while playing", value, low - 1, high));
      end else if (choice == 6) begin
        mem_check(8 + $urandom_range(0, 3), $urandom_range(0, 511));
      end else if (choice == 7) begin
        mem_check($urandom_range(0, 1) ? 14 : 13, $urandom_range(0, 255));
      end else if (choice == 8) begin
        mem_check($urandom_range(0, 7), int'((frames_in_start + 100 + $urandom_range(0, 200)) % 512));
      end else begin
        reg_read(CONTROL, 0, value, status);
        ring_idle($urandom_range(1, 8));
      end
    end

    // At eight lanes the run stops at a fixed frame, as the power figure and the run's length limit are taken over it.
    // The longest operation above, a four-word memory read-back whose reads each take a second and an extra fetch,
    // lasts at most 170 ring_clk cycles (8,500 ns), which is at most 42 frames of 204.24 ns.
    if (LANES == 8) begin
      stop_frame = wl_frames + 43;
      if (frames_total >= stop_frame)
        fail($sformatf("the activity while playing ended at frame %0d, not before frame %0d", frames_total, stop_frame));
      else
        wait_frames(int'(stop_frame - frames_total));
    end

    // stop after the last file frame, then the counters
    reg_write_ok(CONTROL, {14'h0, reg_val[CONTROL][1], 1'b0});
    core_wait(ARRIVAL + 2 * FRAME + RF_DELAY + 8);
    // no extra fetch at eight lanes, so that the run's end does not move
    if (LANES == 8) begin
      reg_read(FRAME_COUNT, 0, value, status);
      if (status != DONE || value !== 16'(frames_in_start))
        fail($sformatf("FRAME_COUNT reads %h with status %0d, expected %h", value, status, 16'(frames_in_start)));
    end else begin
      reg_check(FRAME_COUNT, 16'(frames_in_start));
    end
    if (wl_compared != wl_frames) fail($sformatf("only %0d of %0d workload frames were compared", wl_compared, wl_frames));
    if (rx_passed == 0) fail("no pass-through traffic");
    $display("workload: %0d frames, %0d compared with workload_rf.hex, %0d refill words, %0d ring bytes, %0d rx samples",
             frames_checked, wl_compared, refill_accepts, ring_bytes, rx_passed);
    $display("FIGURE sample_cycles %0d", sample_cycles);
    $display("FIGURE lanes %0d", sample_cycles > 0 ? 24 * 8 / sample_cycles : 0);
    $display("FIGURE grad_latency_cycles %0d", grad_latency);
    grad_strict = 0;
    wl_active = 0;
  endtask

  // TEST: REFILL BACK-PRESSURE AND COLLISIONS
  function automatic longint next_intake(input int after);
    longint stamp;
    stamp = cyc + after;
    return stamp + (FRAME - slot_of(stamp)) % FRAME;
  endfunction

  task automatic test_refill();
    longint t0;
    int k;
    int c;
    int b;
    int offset;
    logic [5:0] group_id;
    logic [63:0] word;
    logic [15:0] p0;

    set_eddy(2);
    group_id = 6'd37;
    reg_write_ok(GROUP, {10'h0, group_id});
    reg_write_ok(FREQ_SCALE, 16'($urandom));
    play_start(1);

    // long streams with refill_valid held high
    for (int index = 0; index < 600; index++) begin
      c = $urandom_range(0, 14);
      if (c == 12 || c == 13) geometry_push($urandom_range(0, 255), {pick16(), pick16(), pick16(), pick16()});
      else refill_push(c, $urandom_range(0, 511), pick_pair(), 0);
    end
    refill_drain();

    // MEM_SELECT reads of a memory that a refill stream is writing, at other addresses
    for (int round = 0; round < 6; round++) begin
      c = round < 3 ? round * 3 : round == 3 ? 10 : round == 4 ? 13 : 14;
      for (int index = 0; index < 160; index++) begin
        if (c == 13) geometry_push(index, {pick16(), pick16(), pick16(), pick16()});
        else refill_push(c, index, pick_pair(), 0);
      end
      core_wait(round * 5);
      k = 200 + $urandom_range(0, 50) + (c < 12 ? 200 : 0);
      mem_check(c, k);
      mem_check(c, k + 1);
      refill_drain();
      mem_check(c, k);
      mem_check(c, k + 1);
      for (int index = 0; index < 2; index++) mem_check(c, $urandom_range(0, 159));
    end

    // one staged low half feeds two high halves
    refill_push(12, 0, pick_pair(), 0);
    refill_push(13, $urandom_range(0, 255), pick_pair(), 0);
    refill_push(13, $urandom_range(0, 255), pick_pair(), 0);
    refill_drain();

    // words of the active group in the same and neighbouring slots as their reads
    for (int round = 0; round < 48; round++) begin
      t0 = next_intake(6);
      k = frames_in_start + int'((t0 - last_intake) / FRAME) - 1;
      offset = round % 7 - 3;
      case (round % 3)
        0: begin
          c = $urandom_range(0, 7);
          refill_push(c, k % 512, pick_pair(), t0 + 20 + offset);
        end
        1: begin
          c = $urandom_range(0, 7);
          b = $urandom_range(0, 3);
          refill_push(8 + b, {group_id, 3'(c)}, pick_pair(), t0 + 16 + c + offset);
        end
        default: begin
          b = $urandom_range(0, 3);
          word = {pick16(), pick16(), pick16(), pick16()};
          refill_push(12, 0, word[31:0], t0 + 8 + b + offset - 2);
          refill_push(13, {group_id, 2'(b)}, word[63:32], t0 + 8 + b + offset);
        end
      endcase
      refill_drain();
      wait_frames(1);
    end

    // Behind the access stage a word accepted two cycles before the first read of its
    // memory is written after every read of that frame, and one accepted three cycles
    // before is written ahead of them.
    if (LANES == 8) begin
      for (int round = 0; round < 24; round++) begin
        t0 = next_intake(6);
        k = frames_in_start + int'((t0 - last_intake) / FRAME) - 1;
        offset = round % 2 == 0 ? -3 : -2;
        c = (round / 2) % 8;
        b = (round / 2) % 4;
        case ((round / 2) % 3)
          0: refill_push(c, k % 512, ~shadow_now(mem_key(c, k % 512))[31:0], t0 + 20 + offset);
          1: refill_push(8 + b, {group_id, 3'(c)}, ~shadow_now(mem_key(8 + b, {group_id, 3'(c)}))[31:0],
                         t0 + 16 + offset);
          default: begin
            word = ~shadow_now(mem_key(12, {group_id, 2'(b)}));
            refill_push(12, 0, word[31:0], t0 + 8 + offset - 2);
            refill_push(13, {group_id, 2'(b)}, word[63:32], t0 + 8 + offset);
          end
        endcase
        refill_drain();
        wait_frames(1);
      end
    end
    play_stop();

    // constant phases, so the sine word of each band is known, then sine collisions
    set_eddy(0);
    reg_write_ok(FREQ_SCALE, 16'h0);
    for (b = 0; b < 4; b++) begin
      p0 = {2'(b), 8'($urandom_range(0, 255)), 6'h00};
      geometry_push({group_id, 2'(b)}, {pick16(), pick16(), pick16(), p0});
    end
    refill_drain();
    play_start(1);
    for (int round = 0; round < 28; round++) begin
      t0 = next_intake(6);
      b = round % 4;
      offset = round / 4 - 3;
      word = shadow_now(mem_key(12, {group_id, 2'(b)}));
      refill_push(14, word[13:6], pick_pair(), t0 + 18 + b + offset);
      refill_drain();
      wait_frames(1);
    end
    wait_frames(3);
    play_stop();
    if (refill_checked < 1000) fail("too few refill_ready cycles were predicted");
    $display("refill: %0d words accepted, refill_ready predicted in %0d cycles, %0d frames checked",
             refill_accepts, refill_checked, frames_checked);
  endtask

  // TEST: GROUP SWITCH AND PLAYBACK START/STOP
  // first ring cycle from which a packet puts its byte 4 into the given core slot
  task automatic aim_at_slot(input int slot, output longint drive);
    realtime when;
    longint first;
    @(negedge ring_clk);
    first = rcyc + 2;
    if (first < last_request_r4 + 5) first = last_request_r4 + 5;
    drive = first;
    for (int delay = 0; delay < 64; delay++) begin
      when = ring_edge_time + (first + delay + 5 - rcyc) * 50.0;
      if (slot_of(cyc_at(when)) == slot) begin
        drive = first + delay;
        break;
      end
    end
  endtask

  task automatic group_write_at(input int slot, input logic [5:0] value);
    longint drive;
    int status;
    aim_at_slot(slot, drive);
    reg_write_at(GROUP, {10'h0, value}, drive, status);
    if (trace) $display("group write aimed at slot %0d, drive %0d, landed at slot %0d (cyc %0d, predicted %0d)", slot, drive,
                        slot_of(event_e4[event_e4.size() - 1]), event_e4[event_e4.size() - 1],
                        cyc_at(ring_edge_time + (drive + 5 - rcyc) * 50.0));
    if (status != DONE) fail($sformatf("GROUP write ended with status %0d", status));
  endtask

  // Two GROUP writes with one idle ring cycle between them, so that their byte 4s are
  // 41 core cycles apart. Both can land between two intakes of a 48-cycle frame, but
  // never of a 24-cycle one.
  task automatic group_pair_at(input int slot, input logic [5:0] first, input logic [5:0] second);
    packet_t bytes;
    longint drive;
    int ids [2];
    logic [5:0] values [2];
    values = '{first, second};
    aim_at_slot(slot, drive);
    bytes = {NODE, WRITE, GROUP, 8'h00, {2'b00, first}, 8'h00};
    ring_submit(bytes, 6, 1, drive, 0, ids[0]);
    bytes = {NODE, WRITE, GROUP, 8'h00, {2'b00, second}, 8'h00};
    ring_submit(bytes, 6, 1, 0, 0, ids[1]);
    for (int index = 0; index < 2; index++) begin
      ring_wait(ids[index]);
      if (txn_out[ids[index]][4] !== {2'b00, values[index]}) fail("a GROUP write's data byte changed on the ring");
      if (status_of(ids[index]) == DONE) begin
        last_request_r4 = txn_r4[ids[index]];
        request_count++;
        reg_val[GROUP] = {10'h0, values[index]};
        event_value.push_back(values[index]);
        event_e4.push_back(txn_e4[ids[index]]);
      end else if (index == 0 || status_of(ids[index]) != ERROR) begin
        fail($sformatf("GROUP write %0d of a pair ended with status %0d", index, status_of(ids[index])));
      end
    end
    if (txn_r0[ids[1]] != txn_rlast[ids[0]] + 2) fail("the bench did not send the second GROUP write one ring cycle behind the first");
  endtask

  task automatic settle_switch();
    int guard;
    guard = 0;
    while (event_value.size() > 0 && guard < 200) begin
      @(posedge core_clk);
      guard++;
    end
    if (event_value.size() > 0) fail("a group switch was never taken");
  endtask

  task automatic test_group();
    logic [5:0] groups [6];
    logic [5:0] value;
    bit [FRAME-1:0] covered;
    int status;
    int slot;
    groups = '{6'd0, 6'd7, 6'd19, 6'd33, 6'd50, 6'd63};
    set_eddy(2);
    reg_write_ok(FREQ_SCALE, 16'($urandom));
    reg_write_ok(GROUP, {10'h0, groups[1]});
    play_start(1);
    wait_frames(3);
    covered = '0;

    // one write aimed at every slot of the frame
    for (int round = 0; round < FRAME + 6; round++) begin
      slot = round % FRAME;
      value = groups[$urandom_range(0, 5)];
      if (value == group_now) value = groups[(round % 5) + 1] == group_now ? groups[0] : groups[(round % 5) + 1];
      group_write_at(slot, value);
      covered[slot_of(event_e4[event_e4.size() - 1])] = 1'b1;
      wait_frames(2);
      settle_switch();
      reg_check(SWITCH_FRAME, 16'(switch_frame));
      if (round % 8 == 7) begin
        play_stop();
        reg_check(FRAME_COUNT, 16'(frames_in_start));
        reg_check(GROUP, {10'h0, group_now});
        play_start(round % 2);
        wait_frames(2);
      end
    end
    if (covered != '1) fail($sformatf("GROUP writes reached only slots %b", covered));

    // two writes in a row, spaced for no busy error
    reg_write_ok(GROUP, {10'h0, groups[2]});
    reg_write_ok(GROUP, {10'h0, groups[3]});
    wait_frames(2);
    settle_switch();
    reg_check(SWITCH_FRAME, 16'(switch_frame));

    // two writes back to back: the second may meet the busy error and must then be dropped
    wait_frames(1);
    reg_write(GROUP, {10'h0, groups[4]}, 1, status);
    if (status != DONE) fail("GROUP write refused");
    reg_write(GROUP, {10'h0, groups[5]}, 0, status);
    if (status != DONE && status != ERROR) fail("GROUP write gave no status");
    wait_frames(2);
    settle_switch();
    reg_check(GROUP, {10'h0, group_now});
    reg_check(SWITCH_FRAME, 16'(switch_frame));

    // two writes that land before one intake: that frame takes the later group
    double_switches = 0;
    for (int round = 0; round < FRAME; round++) begin
      value = groups[round % 6] == group_now ? groups[(round + 1) % 6] : groups[round % 6];
      group_pair_at(round, value, groups[(round + 3) % 6] == value ? groups[(round + 4) % 6] : groups[(round + 3) % 6]);
      wait_frames(2);
      settle_switch();
      reg_check(GROUP, {10'h0, group_now});
      reg_check(SWITCH_FRAME, 16'(switch_frame));
    end
    if (LANES == 4 && double_switches == 0) fail("no frame took two GROUP writes at one intake");
    if (LANES == 8 && double_switches > 0) fail("one intake took two GROUP writes sent more than a frame apart");

    // a write while stopped belongs to the next start
    play_stop();
    reg_write_ok(GROUP, {10'h0, groups[0]});
    core_wait(60);
    play_start(0);
    wait_frames(4);
    if (group_now != groups[0]) fail("the start did not use the group written while stopped");

    // a stop and start one request apart
    reg_write_ok(CONTROL, 16'h0000);
    reg_write_ok(CONTROL, 16'h0001);
    wait_frames(5);
    play_stop();
    reg_check(FRAME_COUNT, 16'(frames_in_start));
    $display("group: %0d frames checked over %0d starts, slots covered %b, %0d frames took two writes at once",
             frames_checked, starts, covered, double_switches);
  endtask

  // TEST: RESETS ONE DOMAIN AT A TIME
  task automatic make_parity(input bit odd);
    logic [15:0] value;
    if (request_count % 2 != longint'(odd)) reg_read_ok(CONTROL, value);
  endtask

  task automatic restart_playback();
    set_eddy(2);
    reg_write_ok(FREQ_SCALE, 16'($urandom));
    reg_write_ok(GROUP, 6'($urandom_range(0, 63)));
    play_start(1);
  endtask

  // requests refused while the node recovers from a reset are sent again
  task automatic reg_write_recover(input logic [7:0] address, input logic [15:0] data);
    int status;
    longint first;
    first = rcyc;
    for (int attempt = 0; attempt < 12; attempt++) begin
      reg_write(address, data, 1, status);
      if (status == DONE) break;
      if (status != ERROR) fail($sformatf("write status %0d while recovering from a reset", status));
    end
    if (status != DONE) fail("requests still refused long after a reset");
    if (rcyc - first > recover_cycles) recover_cycles = int'(rcyc - first);
  endtask

  task automatic reg_read_recover(input logic [7:0] address, output logic [15:0] data);
    int status;
    for (int attempt = 0; attempt < 12; attempt++) begin
      reg_read(address, 0, data, status);
      if (status == DONE) break;
      if (status != ERROR) fail($sformatf("read status %0d while recovering from a reset", status));
    end
    if (status != DONE) fail("read requests still refused long after a reset");
  endtask

  task automatic test_reset_ring();
    packet_t bytes;
    int id;
    int fetch;
    int status;
    longint released;
    logic [15:0] value;
    logic [15:0] earlier;
    refill_background = 1;
    restart_playback();
    reg_write_ok(MEM_SELECT, 16'h0123);

    for (int round = 0; round < 4; round++) begin
      make_parity(round % 2);
      wait_frames(1);

      // a read in flight when the ring resets
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_submit(bytes, 6, 1, last_request_r4 + 5, 0, id);
      while (txn_r4[id] < 0) @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (2 + round) @(negedge ring_clk);
      ring_rst_n = 1;
      released = rcyc;
      request_count = 0;

      // The first packet the node may take has byte 0 at the fourth edge after the
      // release. A write there may be refused while the handshake recovers, but if it
      // is answered done it must be performed.
      if (round < 2) begin
        bytes = {NODE, FETCH, FREQ_SCALE, 8'h11, 8'h22, 8'h00};
        ring_submit(bytes, 6, 1, released + 3, 0, fetch);
        ring_wait(fetch);
        if (status_of(fetch) != ERROR)
          fail($sformatf("a read dropped by a ring reset was fetched with status %0d", status_of(fetch)));
        reg_write_recover(MEM_SELECT, 16'(13'(16'h0100 + round)));
      end else begin
        bytes = {NODE, WRITE, MEM_SELECT, 8'h01, 8'(round), 8'h00};
        memsel_memory = 0;
        memsel_until = FOREVER;
        ring_submit(bytes, 6, 1, released + 3, 2, fetch);
        ring_wait(fetch);
        if (status_of(fetch) == DONE) begin
          reg_val[MEM_SELECT] = 16'h0100 + round;
          mem_data = memsel_word(16'h0100 + round);
          last_request_r4 = txn_r4[fetch];
        end else if (status_of(fetch) != ERROR) begin
          fail($sformatf("a write in the first cycle after a ring reset ended with status %0d", status_of(fetch)));
        end
        reg_check(MEM_SELECT, reg_val[MEM_SELECT]);
        fetch_final(FREQ_SCALE, status, value);
        if (status == DONE) fail("a read dropped by a ring reset was answered");
      end
      if (txn_r0[fetch] != released + 4) fail("the bench missed the first ring cycle after the reset");
      if (status_of(fetch) == MISSING) fail("the node did not take a packet in the first cycle allowed after a ring reset");

      // a write in flight when the ring resets
      earlier = reg_val[MEM_SELECT];
      bytes = {NODE, WRITE, MEM_SELECT, 8'h02, 8'(round), 8'h00};
      memsel_memory = 1;
      memsel_until = FOREVER;
      ring_submit(bytes, 6, 1, last_request_r4 + 5, 2, id);
      while (txn_r4[id] < 0) @(negedge ring_clk);
      ring_rst_n = 0;
      repeat (3) @(negedge ring_clk);
      ring_rst_n = 1;
      request_count = 0;
      ring_idle(4);
      reg_read_recover(MEM_SELECT, value);
      if (value !== earlier && value !== 16'h0200 + round)
        fail($sformatf("MEM_SELECT reads %h after a write cut by a ring reset", value));
      if (value !== earlier) mem_data = memsel_word(value);
      reg_val[MEM_SELECT] = value;
      ring_idle(20);
      reg_check(MEM_SELECT, value);
      reg_check(MEM_DATA0, mem_data[15:0]);

      // a packet for another node cut by a reset that is released in its middle
      bytes = {8'h33, WRITE, 8'h7F, 8'h5A, 8'h01, 8'h02};
      if (round == 0) bytes = {8'h33, NODE, WRITE, FREQ_SCALE, 8'h12, 8'h34};
      if (round == 2) bytes = {8'h33, WRITE, CONTROL, 8'h00, NODE, 8'h01};
      if (round == 3) bytes = {8'h33, READ, 8'h02, NODE, NODE, 8'h00};
      ring_submit(bytes, 6, 1, 0, 0, id);
      while (txn_r0[id] < 0) @(negedge ring_clk);
      repeat (round % 2) @(negedge ring_clk);
      ring_rst_n = 0;
      @(negedge ring_clk);
      ring_rst_n = 1;
      ring_wait(id);
      for (int pos = round % 2; pos < 6; pos++) begin
        if (txn_out_valid[id][pos]) fail("a byte of a packet cut by a ring reset was passed on");
      end
      ring_idle(4);
      bytes = {NODE, 8'h5A, 8'h5A, 8'h5A, 8'h5A, 8'h00};
      ring_packet(bytes, 1, 0, id);
      reg_read_recover(CONTROL, value);
      reg_check_all(1);

      // no reply for a fetch that follows no read
      bytes = {NODE, FETCH, CONTROL, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) == DONE) fail("a fetch without a read was answered");
    end

    // the pass-through alone, with samples offered at every edge
    for (int round = 0; round < 4; round++) begin
      make_parity(round % 2);
      rx_steady = 1;
      @(negedge rx_clk);
      rx_rst_n = 0;
      repeat (1 + round) @(negedge rx_clk);
      rx_rst_n = 1;
      repeat (6) @(posedge rx_clk);
      rx_steady = 0;
      reg_check_all(1);
    end
    wait_frames(2);
    play_stop();
    reg_check_all(0);
    refill_background = 0;
    $display("reset_ring: %0d frames checked, %0d ring bytes, %0d rx samples passed, %0d dropped, requests refused for up to %0d ring cycles",
             frames_checked, ring_bytes, rx_passed, rx_dropped, recover_cycles);
  endtask

  // core reset asserted between core edges; core_rst_n low for the given core cycles
  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic test_reset_core();
    packet_t bytes;
    int id;
    int fetch;
    int status;
    int not_ready;
    longint released;
    logic [15:0] value;
    logic [15:0] scale;
    logic [63:0] word;

    refill_background = 1;
    for (int round = 0; round < 4; round++) begin
      restart_playback();
      reg_write_ok(MEM_SELECT, 16'(13'(16'h0040 + round)));
      make_parity(round % 2);
      wait_frames(3);

      // a request whose byte 4 comes just after core_rst_n falls
      bytes = {NODE, round < 2 ? READ : WRITE, round < 2 ? FREQ_SCALE : MEM_SELECT, 8'h03, 8'h33, 8'h00};
      if (round >= 2) begin
        memsel_memory = 1;
        memsel_until = FOREVER;
      end
      ring_submit(bytes, 6, 1, last_request_r4 + 5, round < 2 ? 0 : 2, id);
      while (txn_r0[id] < 0) @(negedge ring_clk);
      repeat (3) @(posedge ring_clk);
      #(25.0);
      @(negedge core_clk);
      core_rst_n = 0;

      // a refill word waits through the reset
      core_wait(4);
      word = {4'd3, 19'h0, 9'd77, shadow_now(mem_key(3, 77))[31:0]};
      refill_queue.push_back(word);
      refill_at.push_back(0);
      ring_wait(id);
      status = status_of(id);
      if (status != DONE && status != ERROR) fail($sformatf("request at a core reset gave status %0d", status));

      // a packet that arrives during the reset ends with the error flag
      ring_idle(5);
      bytes = {NODE, WRITE, GROUP, 8'h00, 8'h2A, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) != ERROR) fail("a write during a core reset was not refused");
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) != ERROR) fail("a read request during a core reset was not refused");
      ring_idle(2);
      @(negedge core_clk);
      core_rst_n = 1;
      released = cyc;
      core_wait(8);
      if (first_accept != released + 4) fail("the refill port did not accept in its first allowed cycle");

      // the read dropped by the reset
      if (round < 2) begin
        fetch_final(FREQ_SCALE, fetch, value);
        if (fetch == DONE) fail("a read dropped by a core reset was answered");
        else if (status == DONE && fetch != ERROR)
          fail($sformatf("a read dropped by a core reset ended with status %0d, not the error flag", fetch));
      end
      reg_read_recover(CONTROL, value);
      reg_check_all(0);
    end

    // a three-cycle core reset between two ring edges while a read is in flight
    for (int round = 0; round < 3; round++) begin
      restart_playback();
      make_parity(round % 2);
      scale = reg_val[FREQ_SCALE];
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_submit(bytes, 6, 1, last_request_r4 + 5, 0, id);
      while (txn_r4[id] < 0) @(negedge core_clk);
      repeat (round) @(negedge core_clk);
      core_rst_n = 0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1;
      ring_wait(id);
      fetch_final(FREQ_SCALE, fetch, value);
      if (fetch == DONE && value !== scale) fail("a read cut by a short core reset returned a value it never had");
      if (fetch != DONE && fetch != ERROR) fail($sformatf("a read cut by a short core reset ended with status %0d", fetch));
      reg_read_recover(CONTROL, value);
      for (int index = 0; index < 3; index++) reg_check(CONTROL, 16'h0000);
      reg_check_all(0);
    end
    // a reply that waits while the core resets is not delivered, and the fetch changes no data byte
    for (int round = 0; round < 2; round++) begin
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, last_request_r4 + 5, id);
      if (status_of(id) != DONE) fail("read request refused");
      last_request_r4 = txn_r4[id];
      ring_idle(16);
      @(negedge core_clk);
      core_rst_n = 0;
      ring_idle(6);
      bytes = {NODE, FETCH, FREQ_SCALE, 8'hC3, 8'h3C, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) != ERROR) fail($sformatf("a fetch during a core reset ended with status %0d", status_of(fetch)));
      if (txn_out[fetch][3] !== 8'hC3 || txn_out[fetch][4] !== 8'h3C)
        fail("a fetch during a core reset changed its data bytes");

      // a read refused in the reset leaves no read outstanding, though the last reply had no error
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) != ERROR) fail("a read request during a core reset was not refused");
      ring_idle(round);
      @(negedge core_clk);
      core_rst_n = 1;
      ring_idle(4);
      fetch_final(FREQ_SCALE, status, value);
      if (status == DONE) fail("a reply was delivered after the core reset that refused it");
      else if (status != ERROR) fail($sformatf("a fetch with no read outstanding ended with status %0d", status));
      reg_read_recover(CONTROL, value);
    end

    // A read dropped by a core reset is fetched once, at each ring cycle around the return
    // of the core's flag. Only a fetch in the cycle that the flag clears finds it not ready.
    not_ready = 0;
    for (int delay = 0; delay < 12; delay++) begin
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_submit(bytes, 6, 1, last_request_r4 + 5, 0, id);
      while (txn_r0[id] < 0) @(negedge ring_clk);
      repeat (3) @(posedge ring_clk);
      #(25.0);
      @(negedge core_clk);
      core_rst_n = 0;
      ring_wait(id);
      if (status_of(id) == DONE) last_request_r4 = txn_r4[id];
      ring_idle(2);

      // the fetch's byte 3 passes 5 + delay ring cycles after the release
      @(negedge ring_clk);
      bytes = {NODE, FETCH, FREQ_SCALE, 8'h5C, 8'hC5, 8'h00};
      ring_submit(bytes, 6, 1, rcyc + 2 + delay, 0, fetch);
      @(negedge core_clk);
      core_rst_n = 1;
      released = rcyc;
      ring_wait(fetch);
      if (txn_r0[fetch] - 2 - released != delay) fail("the bench missed the fetch's place after the release");
      status = status_of(fetch);
      if (status == 0) begin
        not_ready++;
        if (txn_out[fetch][3] !== 8'h5C || txn_out[fetch][4] !== 8'hC5) fail("a fetch answered not ready changed its data bytes");
        fetch_final(FREQ_SCALE, status, value);
      end
      if (status != ERROR) fail($sformatf("a read dropped by a core reset was fetched with status %0d", status));
      reg_read_recover(CONTROL, value);
    end

    refill_background = 0;
    $display("reset_core: %0d core resets, %0d frames checked, requests refused for up to %0d ring cycles, %0d fetches not ready",
             core_resets, frames_checked, recover_cycles, not_ready);
  endtask

  // TEST: REQUESTS AT THE FALL OF CORE_RST_N
  realtime core_entered = 0;                 // core edges at which the core model last entered and left reset
  realtime core_left = 0;
  bit core_was_in_reset = 0;
  int window_sent = 0;
  int window_done = 0;
  int window_error = 0;
  int window_carried = 0;
  int window_cut = 0;

  // core_in_reset changes only at rising edges, so it is read at the falling ones
  always @(negedge core_clk) begin
    if (core_in_reset && !core_was_in_reset) core_entered = $realtime - core_half;
    if (!core_in_reset && core_was_in_reset) core_left = $realtime - core_half;
    core_was_in_reset = core_in_reset;
  end

  function automatic bit core_reset_at(input realtime when);
    return core_entered < when && (core_left < core_entered || when < core_left);
  endfunction

  // core_rst_n falls the lead ahead of ring edge edge_number and is held low for the given core cycles
  task automatic core_reset_ahead(input longint edge_number, input real lead, input int cycles, output realtime fell);
    real period;
    real phase;
    realtime due;
    while (rcyc < edge_number - 2) @(negedge ring_clk);
    if (rcyc != edge_number - 2) fail("the bench missed the ring edge ahead of a core reset");
    period = 2.0 * core_half;
    due = ring_edge_time + 100.0 - lead;

    // The fall is moved 1 ns earlier when it comes within 0.5 ns of a core_clk edge, so that
    // the bench's core model and the synchroniser see the pulse at the same edges.
    phase = (due - core_first) / period;
    phase = (phase - $floor(phase)) * period;
    if (phase < 0.5 || phase > period - 0.5) due -= 1.0;

    #(due - $realtime);
    core_rst_n = 0;
    fell = $realtime;
    #(cycles * period);
    core_rst_n = 1;
  endtask

  // one packet whose byte 4, or a fetch's byte 3, is taken at edge step after core_rst_n falls
  // (step -1 is the last edge before the fall, 0 the first after it)
  task automatic window_case(input logic [7:0] command, input int step, input int cycles, input real lead, input int number);
    packet_t bytes;
    int id;
    int fetch;
    int answer;
    int status;
    longint edge_number;
    longint released;
    realtime fell;
    realtime taken;
    logic [15:0] earlier;
    logic [15:0] value;
    logic [15:0] got;
    logic [15:0] carried;
    string name;
    string where;

    earlier = 16'hA500 + 16'(number);
    value = 16'h5000 + 16'(number);
    name = command == WRITE ? "write" : command == READ ? "read request" : "fetch";
    if (step < 0) where = $sformatf("at the last ring edge before core_rst_n fell (%.1f ns ahead, %0d-cycle reset)", lead, cycles);
    else where = $sformatf("at ring edge %0d after core_rst_n fell (%.1f ns ahead, %0d-cycle reset)", step + 1, lead, cycles);

    // FREQ_SCALE not at its reset value, and for a fetch a reply waiting at the node
    if (command != WRITE) reg_write_ok(FREQ_SCALE, earlier);
    if (command == FETCH) begin
      bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, last_request_r4 + 5, id);
      if (status_of(id) != DONE) fail("read request refused");
      last_request_r4 = txn_r4[id];
      ring_idle(16);
    end

    // packet and reset
    bytes = {NODE, command, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
    if (command == WRITE) bytes = {NODE, WRITE, FREQ_SCALE, value[15:8], value[7:0], 8'h00};
    if (command == FETCH) bytes = {NODE, FETCH, FREQ_SCALE, 8'h96, 8'h69, 8'h00};
    // A request 12 ring cycles after the last one cannot meet the busy error.
    edge_number = rcyc + 7;
    if (edge_number < last_request_r4 + 12) edge_number = last_request_r4 + 12;
    ring_submit(bytes, 6, 1, edge_number + step - (command == FETCH ? 4 : 5), 0, id);
    core_reset_ahead(edge_number, lead, cycles, fell);
    ring_wait(id);
    while (core_in_reset || !core_rst_n) @(negedge core_clk);
    released = rcyc;

    taken = command == FETCH ? txn_t4[id] - 50.0 : txn_t4[id];
    if (txn_r4[id] - (command == FETCH ? 1 : 0) != edge_number + step || taken - 50.0 * step - fell <= 0.0 ||
        taken - 50.0 * step - fell >= 50.0)
      fail("the bench missed the packet's place after the fall of core_rst_n");

    // a status byte that leaves from the second edge after the fall reads error
    answer = status_of(id);
    window_sent++;
    if (answer == DONE) window_done++;
    else if (answer == ERROR) window_error++;
    else fail($sformatf("a %s %s ended with status %0d", name, where, answer));
    if (answer == DONE && txn_rlast[id] > edge_number)
      fail($sformatf("a %s %s was answered done, though its status byte left at ring edge %0d after the fall",
                     name, where, txn_rlast[id] - edge_number + 1));

    if (command == READ && answer == DONE) last_request_r4 = txn_r4[id];
    if (command == FETCH) begin
      carried = {txn_out[id][3], txn_out[id][4]};
      if (answer == DONE && core_reset_at(taken))
        fail($sformatf("a fetch %s was answered done with the core in reset", where));
      else if (answer == DONE && carried !== earlier)
        fail($sformatf("a fetch %s returned %h, expected %h", where, carried, earlier));

      // Bytes 3 and 4 leave ahead of the status, so a fetch at the fall may carry the lost reply.
      if (answer != DONE && carried !== 16'h9669) begin
        if (txn_r4[id] - 1 < edge_number - 1 || txn_r4[id] - 1 > edge_number)
          fail($sformatf("a fetch %s that was not answered changed its data bytes to %h", where, carried));
        else if (carried !== earlier)
          fail($sformatf("a fetch %s that was not answered carried %h, neither its own bytes 9669 nor the waiting reply %h",
                         where, carried, earlier));
        else
          window_carried++;
      end
    end

    // a core reset ends any read
    if (command == READ || command == FETCH) begin
      bytes = {NODE, FETCH, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) != ERROR)
        fail($sformatf("a fetch after the %s %s ended with status %0d", name, where, status_of(fetch)));
      if (txn_out[fetch][3] !== 8'h00 || txn_out[fetch][4] !== 8'h00)
        fail($sformatf("a fetch after the %s %s changed its data bytes", name, where));
    end

    // The read's byte 4 is taken 12 to 13 ring cycles after the core left reset, when the
    // handshake must be open again.
    while (rcyc < released + 6) @(negedge ring_clk);
    reg_read(FREQ_SCALE, 0, got, status);
    if (status != DONE) begin
      fail($sformatf("a read request 12 ring cycles after a %0d-cycle core reset ended with status %0d", cycles, status));
    end else if (command == WRITE && answer == DONE && got !== value) begin
      fail($sformatf("a write answered done %s, but FREQ_SCALE reads %h, expected %h", where, got, value));
    end else if (got !== 16'h0000 && !(command == WRITE && answer == DONE)) begin
      fail($sformatf("FREQ_SCALE reads %h after a core reset, expected 0000", got));
    end
    reg_val[FREQ_SCALE] = got;
  endtask

  // a read answered done whose reply is still on its way (ahead 2) or waits at the node
  // (ahead 11 or more) when core_rst_n falls ahead ring edges after the read's byte 4
  task automatic held_reply_case(input int ahead, input int cycles, input real lead, input int number);
    packet_t bytes;
    int id;
    int fetch;
    int status;
    int late;
    longint edge_number;
    longint released;
    realtime fell;
    logic [15:0] earlier;
    logic [15:0] got;
    string where;

    earlier = 16'hC300 + 16'(number);
    where = $sformatf("%0d ring edges after its byte 4 (%.1f ns ahead, %0d-cycle reset)", ahead, lead, cycles);
    reg_write_ok(FREQ_SCALE, earlier);

    // read, then the reset
    bytes = {NODE, READ, FREQ_SCALE, 8'h00, 8'h00, 8'h00};
    ring_submit(bytes, 6, 1, last_request_r4 + 5, 0, id);
    while (txn_r4[id] < 0) @(negedge ring_clk);
    edge_number = txn_r4[id] + ahead;
    core_reset_ahead(edge_number, lead, cycles, fell);
    ring_wait(id);
    if (status_of(id) != DONE) fail($sformatf("a read request ended with status %0d before a core reset", status_of(id)));
    last_request_r4 = txn_r4[id];
    while (core_in_reset || !core_rst_n) @(negedge core_clk);
    released = rcyc;
    window_cut++;

    // The first fetch after the fall comes once the handshake has recovered.
    late = 13 + number % 4;
    bytes = {NODE, FETCH, FREQ_SCALE, 8'hE1, 8'h1E, 8'h00};
    ring_submit(bytes, 6, 1, released + late - 4, 0, fetch);
    ring_wait(fetch);
    if (txn_r4[fetch] - 1 != released + late) fail("the bench missed the fetch's place after the core reset");
    status = status_of(fetch);
    if (status == DONE)
      fail($sformatf("a read cut by a core reset %s was delivered to a fetch %0d ring cycles after the reset", where, late));
    else if (status != ERROR)
      fail($sformatf("a fetch %0d ring cycles after a core reset that cut a read %s ended with status %0d",
                     late, where, status));
    if (status != DONE && (txn_out[fetch][3] !== 8'hE1 || txn_out[fetch][4] !== 8'h1E))
      fail($sformatf("a fetch after a core reset that cut a read %s changed its data bytes", where));

    // the handshake is open again
    reg_read(FREQ_SCALE, 0, got, status);
    if (status != DONE)
      fail($sformatf("a read request after a core reset that cut a read %s ended with status %0d", where, status));
    else if (got !== 16'h0000)
      fail($sformatf("FREQ_SCALE reads %h after a core reset that cut a read %s, expected 0000", got, where));
    reg_val[FREQ_SCALE] = got;
  endtask

  task automatic test_reset_window();
    real leads [8];
    logic [7:0] commands [3];
    int aheads [3];
    int errors_before;
    int cycles;
    int number;
    leads = '{4.0, 10.5, 15.0, 19.5, 23.0, 29.0, 36.5, 44.0};
    commands = '{WRITE, READ, FETCH};
    aheads = '{2, 11, 24};
    errors_before = errors;
    number = 0;
    for (int pulse = 0; pulse < 10; pulse++) begin
      cycles = pulse < 9 ? 3 + pulse : 40;
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = commands[kind] == FETCH ? -1 : 0; step < 3; step++) begin
          window_case(commands[kind], step, cycles, leads[(pulse + 3 * kind + step + 8) % 8], number);
          number++;
        end
      end
      for (int index = 0; index < 3; index++) begin
        held_reply_case(aheads[index], cycles, leads[(pulse + 5 * index + 1) % 8], number);
        number++;
      end
    end
    $display("reset_window: %0d packets sent at the fall of core_rst_n, %0d answered done, %0d answered error, %0d failures",
             window_sent, window_done, window_error, errors - errors_before);
    $display("reset_window: %0d fetches at the fall carried the lost reply, %0d reads cut by a core reset were fetched after it",
             window_carried, window_cut);
  endtask

  // TEST: CORE RESET DURING A REFILL STREAM
  task automatic test_refill_reset();
    int keys [$];
    int targets [$];
    int addresses [$];
    int target;
    int address;
    int count;
    for (int round = 0; round < 12; round++) begin
      learn_phase();
      keys.delete();
      targets.delete();
      addresses.delete();
      for (int index = 0; index < 8; index++) begin
        target = $urandom_range(0, 14);
        if (target == 12) target = 13;
        address = $urandom_range(0, target >= 12 ? 255 : 511);
        if (target == 13) geometry_push(address, {pick16(), pick16(), pick16(), pick16()});
        else refill_push(target, address, pick_pair(), 0);
        targets.push_back(target);
        addresses.push_back(address);
      end
      count = refill_queue.size();
      core_wait(2 + round + round / 3);
      #(round * 0.7);
      core_rst_n = 0;
      core_wait(3 + round % 3);
      @(negedge core_clk);
      core_rst_n = 1;
      refill_drain();
      ring_idle(4);
      for (int index = 0; index < targets.size(); index++) begin
        mem_check(targets[index], addresses[index]);
        if (index % 3 == 0) mem_check(targets[index], addresses[index] + 1);
      end
      mem_check($urandom_range(8, 11), $urandom_range(0, 511));
    end
    $display("refill_reset: %0d core resets, %0d refill words", core_resets, refill_accepts);
  endtask

  // TEST: PASS-THROUGH
  task automatic test_passthrough();
    for (int round = 0; round < 8; round++) begin
      rx_steady = round % 2;
      rx_traffic = 1;
      repeat (5 + round) @(posedge rx_clk);
      @(negedge rx_clk);
      rx_rst_n = 0;
      repeat (1 + round % 3) @(negedge rx_clk);
      #(round * 0.6);
      rx_rst_n = 1;
      repeat (12) @(posedge rx_clk);
    end
    rx_steady = 0;
    if (rx_dropped < 8) fail("the pass-through reset dropped too few samples");
    $display("passthrough: %0d samples passed, %0d dropped by resets", rx_passed, rx_dropped);
  endtask

  // TEST: RING READS AT EVERY PHASE OF THE CORE CLOCK
  task automatic test_ring_timing();
    packet_t bytes;
    packet_t tail;
    int request;
    int fetch;
    int early;
    int ready_early;
    bit [7:0] phases;
    logic [15:0] value;
    int chain [4];
    int answered;
    int not_ready;
    int seen;
    reg_write_ok(FREQ_SCALE, 16'hC35A);
    reg_write_ok(amp_address(2, 5), 16'h8001);
    ready_early = 0;
    phases = '0;
    for (int round = 0; round < 16; round++) begin
      while (rcyc < last_request_r4 + 5) @(posedge ring_clk);
      ring_idle(round % 8);

      // fetch before any read
      bytes = {NODE, FETCH, FREQ_SCALE, 8'h12, 8'h34, 8'h00};
      ring_packet(bytes, 1, 0, early);
      if (status_of(early) != 0 && status_of(early) != ERROR)
        fail($sformatf("fetch without a read has status %0d", status_of(early)));

      bytes = {NODE, READ, round % 2 ? FREQ_SCALE : amp_address(2, 5), 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, last_request_r4 + 5, request);
      if (status_of(request) != DONE) fail("read request refused");
      last_request_r4 = txn_r4[request];
      phases[int'($floor((txn_t4[request] - core_first) / (2.0 * core_half) * 8.0)) % 8] = 1'b1;

      // straight away, then exactly 16 cycles after the request's last byte
      if (round < 8) begin
        bytes = {NODE, FETCH, bytes[2], 8'h56, 8'h78, 8'h00};
        ring_packet(bytes, 1, 0, fetch);
        if (status_of(fetch) == DONE) ready_early++;
        else if (status_of(fetch) != 0) fail($sformatf("early fetch status %0d", status_of(fetch)));
      end
      if (round >= 8 || status_of(fetch) != DONE) begin
        bytes = {NODE, FETCH, bytes[2], 8'h9A, 8'hBC, 8'h00};
        ring_packet(bytes, 1, txn_rlast[request] + 15, fetch);
        if (txn_r0[fetch] != txn_rlast[request] + 16 && round >= 8)
          fail("the bench missed the 16-cycle fetch");
        if (status_of(fetch) != DONE) fail("fetch 16 ring cycles after the read request was not answered");
      end
      value = {txn_out[fetch][3], txn_out[fetch][4]};
      if (value !== reg_val[bytes[2]]) fail($sformatf("read of %h returned %h, expected %h", bytes[2], value, reg_val[bytes[2]]));
      bytes = {NODE, FETCH, bytes[2], 8'h00, 8'h00, 8'h00};
      ring_packet(bytes, 1, 0, fetch);
      if (status_of(fetch) == DONE) fail("a reply was delivered twice");
    end
    if (phases != '1) fail($sformatf("read requests met only core clock phases %b", phases));

    // read and three fetches in one burst
    // The fetches leave one idle cycle each, so the third is sent exactly 16
    // cycles after the read's last byte and must find the reply if the first
    // two did not. Whatever fetch takes the reply, every later one reads error.
    // At the specified clocks the reply is back before the first fetch's byte 3,
    // so the not ready branch is met only with a slower reply path.
    not_ready = 0;
    phases = '0;
    for (int round = 0; round < 8; round++) begin
      while (rcyc < last_request_r4 + 5) @(posedge ring_clk);
      while (int'($floor(($realtime + 6 * 50.0 - core_first) / (2.0 * core_half) * 8.0)) % 8 != round)
        @(posedge ring_clk);
      bytes = {NODE, READ, round % 2 ? FREQ_SCALE : amp_address(2, 5), 8'h00, 8'h00, 8'h00};
      ring_submit(bytes, 6, 1, 0, 0, chain[0]);
      for (int index = 1; index < 4; index++) begin
        tail = {NODE, FETCH, bytes[2], 8'($urandom), 8'($urandom), 8'h00};
        ring_submit(tail, 6, 1, 0, 0, chain[index]);
      end
      ring_wait(chain[3]);

      if (status_of(chain[0]) != DONE) fail("read request of a burst refused");
      last_request_r4 = txn_r4[chain[0]];
      phases[int'($floor((txn_t4[chain[0]] - core_first) / (2.0 * core_half) * 8.0)) % 8] = 1'b1;
      for (int index = 1; index < 4; index++) begin
        if (txn_r0[chain[index]] != txn_rlast[chain[index - 1]] + 2)
          fail("the bench left more than one idle cycle inside a read burst");
      end

      answered = 0;
      for (int index = 1; index < 4; index++) begin
        seen = status_of(chain[index]);
        tail = txn_bytes[chain[index]];
        value = {txn_out[chain[index]][3], txn_out[chain[index]][4]};
        if (answered == 0 && seen == 0) begin
          not_ready++;
          if (value !== {tail[3], tail[4]}) fail("a fetch answered not ready changed its data bytes");
        end else if (answered == 0 && seen == DONE) begin
          answered = index;
          if (value !== reg_val[bytes[2]])
            fail($sformatf("burst read of %h returned %h, expected %h", bytes[2], value, reg_val[bytes[2]]));
        end else if (answered != 0 && seen == ERROR) begin
          if (value !== {tail[3], tail[4]}) fail("a fetch after the reply changed its data bytes");
        end else begin
          fail($sformatf("fetch %0d of a burst has status %0d, reply taken by fetch %0d", index, seen, answered));
        end
      end
      if (answered == 0) fail("no fetch of a burst found the reply, the last one 16 ring cycles after the read");
    end
    if (phases != '1) fail($sformatf("read bursts met only core clock phases %b", phases));

    // two packets for other nodes with no idle cycle between them pass unchanged
    for (int pos = 0; pos < 6; pos++) begin
      bytes[pos] = 8'($urandom);
      tail[pos] = 8'($urandom);
    end
    bytes[0] = 8'h33;
    tail[0] = 8'h44;
    ring_submit(bytes, 6, 1, 0, 0, request);
    ring_submit(tail, 6, 0, 0, 0, fetch);
    ring_wait(request);
    ring_wait(fetch);
    if (txn_r0[fetch] != txn_rlast[request] + 1) fail("the bench left an idle cycle inside the burst");
    for (int pos = 0; pos < 6; pos++) begin
      if (!txn_out_valid[request][pos] || txn_out[request][pos] !== bytes[pos] ||
          !txn_out_valid[fetch][pos] || txn_out[fetch][pos] !== tail[pos])
        fail("a byte of a twelve-byte burst was changed or dropped");
    end
    reg_check(FREQ_SCALE, reg_val[FREQ_SCALE]);
    $display("ring_timing: %0d of 8 immediate fetches found the reply ready, %0d burst fetches found the read outstanding",
             ready_early, not_ready);
  endtask

  // TEST: REGISTER MAP
  task automatic test_registers();
    logic [7:0] address;
    logic [7:0] unlisted [8];
    logic [7:0] fixed [6];
    unlisted = '{8'h0A, 8'h0F, 8'h16, 8'h1E, 8'h3E, 8'h40, 8'h8F, 8'hFF};
    fixed = '{FRAME_COUNT, SWITCH_FRAME, 8'h06, 8'h07, 8'h08, 8'h09};

    // unused bits read 0
    reg_write_ok(CONTROL, 16'hFFFC);
    reg_write_ok(GROUP, 16'hFFC0 | 16'(group_now));
    reg_write_ok(MEM_SELECT, 16'hE000 | 16'({4'd9, 9'd300}));
    reg_write_ok(FREQ_SCALE, 16'hA5C3);

    // every coefficient bit both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 3; a++) begin
        for (int j = 0; j < 6; j++) begin
          reg_write_ok(alpha_address(a, j), pass == 0 ? 16'($urandom) : ~reg_val[alpha_address(a, j)]);
          reg_write_ok(amp_address(a, j), pass == 0 ? 16'($urandom) : ~reg_val[amp_address(a, j)]);
        end
      end
      if (pass == 0) reg_check_all(0);
    end

    // writes to unlisted and read-only addresses are ignored
    for (int index = 0; index < 8; index++) reg_write_ok(unlisted[index], 16'($urandom));
    for (int index = 0; index < 6; index++) reg_write_ok(fixed[index], 16'($urandom));
    reg_check_all(0);
    for (int index = 0; index < 8; index++) reg_check(unlisted[index], 16'h0000);

    // a geometry low half in MEM_SELECT reads the whole word
    address = 8'($urandom_range(0, 255));
    mem_check(12, address);
    reg_check(MEM_DATA0 + 3, mem_data[63:48]);
    mem_check(13, address + 1);

    // target 15 names no memory and reads as zero
    if (mem_data == '0) mem_check(12, address + 2);
    reg_write_ok(MEM_SELECT, {3'b000, 4'd15, 9'($urandom_range(0, 511))});
    for (int index = 0; index < 4; index++) reg_check(8'(MEM_DATA0 + index), 16'h0000);
    mem_check(14, $urandom_range(0, 255));
  endtask

  // TEST: SCAN MODE
  // Shift must leave every macro as it was, and scan_mode must take each reset
  // port around its synchroniser.
  task automatic test_scan();
    packet_t bytes;
    int id;
    logic [15:0] value;
    logic [5:0] group_id;
    play_stop();

    // new words for everything that the frames after the shift will read
    group_id = 6'($urandom_range(0, 63));
    for (int address = 0; address < 12; address++)
      for (int c = 0; c < 8; c++) scan_words.push_back({4'(c), 19'h0, 9'(address), ~shadow_now(mem_key(c, address))[31:0]});
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 8; c++) scan_words.push_back({4'(8 + b), 19'h0, {group_id, 3'(c)}, pick_pair()});
      scan_words.push_back({4'd12, 28'h0, pick_pair()});
      scan_words.push_back({4'd13, 19'h0, 1'b0, group_id, 2'(b), pick_pair()});
    end
    for (int address = 0; address < 256; address++) scan_words.push_back({4'd14, 19'h0, 9'(address), pick_pair()});

    scan_active = 1;
    @(negedge core_clk);
    scan_mode = 1;
    scan_en = 1;
    core_wait(500);
    scan_en = 0;
    if (scan_words.size() > 0) fail("the bench did not offer every word in scan mode");

    // every reset acts at once through its bypass
    bytes = {8'h33, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
    ring_submit(bytes, 6, 1, 0, 0, id);
    while (txn_r0[id] < 0) @(negedge ring_clk);
    ring_rst_n = 0;
    rx_steady = 1;
    rx_rst_n = 0;
    core_rst_n = 0;
    #(1.0);
    for (int edges = 0; edges < 4; edges++) begin
      @(posedge ring_clk);
      #(1.0);
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while ring_rst_n is low in scan mode");
      if (rx_out_valid !== 1'b0) fail("rx_out_valid high while rx_rst_n is low in scan mode");
      if (grad_ready !== 1'b0 || refill_ready !== 1'b0 || rf_valid !== 1'b0)
        fail("a core handshake output high while core_rst_n is low in scan mode");
    end

    // back to functional use through ordinary resets
    @(negedge core_clk);
    scan_mode = 0;
    ring_idle(4);
    scan_active = 0;
    ring_idle(4);
    rx_steady = 0;
    @(negedge core_clk);
    core_rst_n = 1;
    @(negedge rx_clk);
    rx_rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_idle(6);
    reg_read_recover(CONTROL, value);
    reg_check_all(0);

    // the memories kept their words
    learn_phase();
    for (int index = 0; index < 6; index++) mem_check(index < 2 ? index * 5 : 8 + index, $urandom_range(0, 11));
    set_eddy(2);
    reg_write_ok(FREQ_SCALE, 16'($urandom));
    reg_write_ok(GROUP, {10'h0, group_id});
    play_start(1);
    wait_frames(12);
    play_stop();
    $display("scan: %0d frames checked after the shift", frames_checked);
  endtask

  // TEST: FREQUENCY SCALE
  task automatic test_freq();
    logic [15:0] scales [5];
    scales = '{16'h0001, 16'h8000, 16'hFFFF, 16'h4000, 16'h1234};
    set_eddy(0);
    for (int round = 0; round < 5; round++) begin
      reg_write_ok(FREQ_SCALE, scales[round]);
      reg_write_ok(GROUP, 6'($urandom_range(0, 63)));
      if (round == 1) set_eddy(1);
      if (round == 3) set_eddy(2);
      play_start(round % 2);
      wait_frames(12);
      play_stop();
    end
    $display("freq: %0d frames checked", frames_checked);
  endtask

  // SCENARIOS
  initial begin
    string list;
    string name;
    int start;
    realtime limit;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    limit = 4.0e6;
    fork
      begin
        #(limit);
        fail("watchdog: the run took too long");
        $finish;
      end
    join_none

    bring_up();
    if (list.substr(0, 7) != "workload") begin
      learn_phase();
      load_everything();
    end

    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        name = list.substr(start, index - 1);
        start = index + 1;
        $display("test %s", name);
        if (name == "workload") test_workload();
        else if (name == "refill") test_refill();
        else if (name == "group") test_group();
        else if (name == "reset_ring") test_reset_ring();
        else if (name == "reset_core") test_reset_core();
        else if (name == "refill_reset") test_refill_reset();
        else if (name == "reset_window") test_reset_window();
        else if (name == "passthrough") test_passthrough();
        else if (name == "ring_timing") test_ring_timing();
        else if (name == "freq") test_freq();
        else if (name == "registers") test_registers();
        else if (name == "scan") test_scan();
        else fail($sformatf("unknown test %s", name));
      end
    end

    core_wait(100);
    if (frame_wait.size() > 0) fail("frames still waiting for rf_valid at the end");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
