module vbp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         opq_valid = 1'b0;
  wire          opq_ready;
  logic [63:0]  opq_data = '0;
  wire          opq_idle;
  logic         sin_tvalid = 1'b0;
  wire          sin_tready;
  logic [127:0] sin_tdata = '0;
  logic         sin_tlast = 1'b0;
  wire          llr_tvalid;
  logic         llr_tready = 1'b0;
  wire  [127:0] llr_tdata;
  wire  [15:0]  llr_tkeep;
  wire          llr_tlast;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  vbp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .opq_valid      (opq_valid),
    .opq_ready      (opq_ready),
    .opq_data       (opq_data),
    .opq_idle       (opq_idle),
    .sin_tvalid     (sin_tvalid),
    .sin_tready     (sin_tready),
    .sin_tdata      (sin_tdata),
    .sin_tlast      (sin_tlast),
    .llr_tvalid     (llr_tvalid),
    .llr_tready     (llr_tready),
    .llr_tdata      (llr_tdata),
    .llr_tkeep      (llr_tkeep),
    .llr_tlast      (llr_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam longint WATCHDOG_CYCLES = 150000;
  localparam longint WAIT_LIMIT = 20000;
  localparam int RING_POLL_LIMIT = 64;
  localparam int RF_ENTRIES = 8;

  string   test_name = "";
  int      seed = 1;
  real     period_ns = 1.176;
  real     ring_half_ns = 5.0;
  int      errors = 0;
  string   first_error = "";
  longint  cycle = 0;
  longint  trace_from = -1;
  longint  trace_to = -1;

  // script, split into commands, sample beats and expected LLR beats
  string        commands[$];
  logic [127:0] beat_data[$];
  int           beat_section[$];
  logic [127:0] expected_data[$];
  logic [15:0]  expected_keep[$];
  logic         expected_last[$];
  int           expected_section[$];

  // shared between the main thread and the monitors
  int      section = 0;
  int      monitor_section = 0;
  int      beat_index = 0;
  int      expected_index = 0;
  int      ready_percent = 100;
  int      ready_low_cycles = 0;
  int      gap_percent = 0;
  int      samples_taken = 0;
  int      samples_owed = 0;
  int      beats_received = 0;
  int      beats_owed = 0;
  int      ops_accepted = 0;
  longint  accept_cycle = -1;
  logic [63:0] opq_data_taken = '0;
  int      pending_beats = 0;
  int      pending_samples = 0;
  bit      pending_idle_check = 1'b0;
  bit      idle_check_next = 1'b0;
  bit      idle_seen = 1'b0;
  bit      llr_waiting = 1'b0;
  logic [127:0] held_data = '0;
  logic [15:0]  held_keep = '0;
  logic         held_last = 1'b0;
  int      fall_edges = 0;
  int      rise_edges = -1;
  bit      reset_seen = 1'b0;
  longint  release_cycle = 0;
  longint  durations[int];
  longint  replay_delay_max = -1;
  bit      power_window = 1'b0;
  logic [63:0] taken_word;
  event    operation_taken;

  longint  ring_cycle = 0;
  bit      ring_active = 1'b0;
  int      ring_quiet = 0;
  int      ring_fall_edges = 0;
  bit      ring_reset_seen = 1'b0;
  bit      ring_sampled_valid = 1'b0;
  logic [15:0] ring_sampled_data = '0;
  event    ring_word3_taken;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 16) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 64) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // clocks and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.137;
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog expired");
    $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  always @(negedge rst_n) begin
    fall_edges = 0;
    rise_edges = -1;
  end

  always @(posedge rst_n) rise_edges = 0;

  always @(negedge ring_rst_n) ring_fall_edges = 0;

  // core clock monitor: protocol checks, LLR checker, sample source, back-pressure
  always @(posedge clk) begin : monitor
    bit in_reset;
    bit section_changed;
    logic [127:0] byte_mask;

    cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rst %b opq %b%b %h idle %b sin %b%b llr %b%b %h %h %b", cycle, rst_n, opq_valid, opq_ready,
               opq_data, opq_idle, sin_tvalid, sin_tready, llr_tvalid, llr_tready, llr_tdata, llr_tkeep, llr_tlast);
    if (!rst_n) fall_edges++;
    else if (rise_edges >= 0) rise_edges++;
    in_reset = (!rst_n && fall_edges >= 5) ||
               (rst_n && rise_edges >= 0 && rise_edges <= (test_mode ? 14 : 22) && fall_edges + rise_edges >= 5);
    if (rst_n && rise_edges == 17) release_cycle = cycle;
    if (in_reset) reset_seen = 1'b1;

    // nothing is taken or sent in reset
    // A port value is seen here one edge after it is set. Ports are low after edge 4 from the fall of rst_n,
    // and opq_ready is high after edge 22 from its rise. In test mode the release skips the synchronizer.
    if (in_reset) begin
      if (opq_ready) fail("opq_ready high while the core is in reset");
      if (sin_tready) fail("sin_tready high while the core is in reset");
      if (llr_tvalid) fail("llr_tvalid high while the core is in reset");
      if (opq_idle) fail("opq_idle high while the core is in reset");
    end

    // LLR stream
    if (llr_waiting && rst_n && !in_reset) begin
      if (!llr_tvalid) fail("llr_tvalid fell before the beat was taken");
      else if (llr_tdata !== held_data || llr_tkeep !== held_keep || llr_tlast !== held_last)
        fail("LLR beat changed while llr_tready was low");
    end
    if (llr_tvalid && llr_tready && reset_seen) begin
      if (expected_index >= expected_data.size() || expected_section[expected_index] != monitor_section) begin
        fail($sformatf("unexpected LLR beat %h keep %h last %b", llr_tdata, llr_tkeep, llr_tlast));
      end else begin
        byte_mask = '0;
        for (int j = 0; j < 16; j++) if (expected_keep[expected_index][j]) byte_mask[8 * j +: 8] = 8'hFF;
        if (llr_tkeep !== expected_keep[expected_index] || llr_tlast !== expected_last[expected_index] ||
            ((llr_tdata ^ expected_data[expected_index]) & byte_mask) != '0)
          fail($sformatf("LLR beat %0d differs: got %h keep %h last %b, want %h keep %h last %b",
                         expected_index, llr_tdata, llr_tkeep, llr_tlast, expected_data[expected_index],
                         expected_keep[expected_index], expected_last[expected_index]));
        expected_index++;
      end
      beats_received++;
    end
    llr_waiting = llr_tvalid && !llr_tready && rst_n;
    held_data = llr_tdata;
    held_keep = llr_tkeep;
    held_last = llr_tlast;

    // sample stream and operation queue handshakes
    if (sin_tready && !in_reset && rst_n && samples_taken >= samples_owed)
      fail("sin_tready high with no sample beat left to take");
    if (sin_tvalid && sin_tready) begin
      samples_taken++;
      beat_index++;
    end
    if (idle_check_next) begin
      if (opq_idle) fail("opq_idle high in the cycle after an operation was taken");
      idle_check_next = 1'b0;
    end

    // idle means nothing left anywhere; an operation taken at this edge is not yet counted
    if (opq_idle && !in_reset && rst_n) begin
      if (llr_tvalid) fail("opq_idle high while llr_tvalid is high");
      if (sin_tready) fail("opq_idle high while sin_tready is high");
      if (beats_received != beats_owed)
        fail($sformatf("opq_idle high with %0d LLR beats outstanding", beats_owed - beats_received));
      if (samples_taken != samples_owed)
        fail($sformatf("opq_idle high with %0d sample beats not taken", samples_owed - samples_taken));
    end
    if (opq_valid && opq_ready) begin
      ops_accepted++;
      opq_data_taken = opq_data;
      accept_cycle = cycle;
      beats_owed += pending_beats;
      samples_owed += pending_samples;
      idle_check_next = pending_idle_check;
    end
    idle_seen = opq_idle && rst_n && !in_reset && cycle > accept_cycle;
    if (idle_seen && beats_received == beats_owed && samples_taken == samples_owed && tracking_changed) begin
      settled_words = written_words;
      settled_registers = written_registers;
      tracking_changed = 1'b0;
    end

    // a reset ends the section: leftover beats of both streams are dropped
    section_changed = monitor_section != section;
    if (section_changed) begin
      monitor_section = section;
      while (beat_index < beat_data.size() && beat_section[beat_index] < section) beat_index++;
      while (expected_index < expected_data.size() && expected_section[expected_index] < section)
        expected_index++;
      samples_taken = 0;
      samples_owed = 0;
      beats_received = 0;
      beats_owed = 0;
      llr_waiting = 1'b0;
    end

    // next sample beat
    // Both streams stay quiet until the power-up reset has acted, because the ports start random.
    if (section_changed || !reset_seen) begin
      sin_tvalid <= 1'b0;
    end else if (!(sin_tvalid && !sin_tready)) begin
      if (beat_index < beat_data.size() && beat_section[beat_index] == monitor_section &&
          $urandom_range(99) >= gap_percent) begin
        sin_tvalid <= 1'b1;
        sin_tdata <= beat_data[beat_index];
        sin_tlast <= 1'($urandom_range(1));
      end else begin
        sin_tvalid <= 1'b0;
      end
    end

    // next llr_tready
    if (!reset_seen) begin
      llr_tready <= 1'b0;
    end else if (ready_low_cycles > 0) begin
      ready_low_cycles--;
      llr_tready <= 1'b0;
    end else begin
      llr_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // ring clock monitor
  always @(posedge ring_clk) begin : ring_monitor
    ring_cycle++;
    if (!ring_rst_n) ring_fall_edges++;
    ring_sampled_valid = ring_out_valid;
    ring_sampled_data = ring_out_data;
    if (ring_active) ring_quiet = 0;
    else if (ring_quiet < 1000) ring_quiet++;
    if (!ring_rst_n && ring_fall_edges >= 4) ring_reset_seen = 1'b1;
    if (!ring_rst_n && ring_fall_edges >= 4 && ring_out_valid) fail("ring_out_valid high in ring reset");
    else if (ring_out_valid && ring_quiet >= 2 && ring_reset_seen)
      fail($sformatf("ring word %h outside a frame", ring_out_data));
  end

  task automatic tick();
    @(posedge clk);
    #0.01;
  endtask

  task automatic ring_tick();
    @(posedge ring_clk);
    #0.01;
  endtask

  task automatic finish_run();
    if (replay_delay_max >= 0) $display("FIGURE replay_issue_delay_max %0d", replay_delay_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // operation queue
  task automatic push_op(logic [63:0] word, int beats);
    int taken_before;
    longint start;
    logic [2:0] opcode;
    taken_before = ops_accepted;
    start = cycle;
    opcode = word[63:61];
    pending_beats = beats;
    pending_samples = opcode == 3'd7 ? int'(word[29:21]) + 1 : 0;
    pending_idle_check = opcode == 3'd7 || (opcode != 3'd0 && word[60:53] != 8'h00 && !(opcode == 3'd6 && word[50]));
    opq_valid <= 1'b1;
    opq_data <= word;
    while (ops_accepted == taken_before) begin
      tick();
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("operation %0d (%h) not taken; LLR beat %0d and %0d more, %0d sample beats outstanding",
                       ops_accepted, word, expected_index, beats_owed - beats_received - 1,
                       samples_owed - samples_taken));
        finish_run();
      end
    end
    opq_valid <= 1'b0;
    opq_data <= {$urandom, $urandom};
    taken_word = word;
    -> operation_taken;
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    forever begin
      tick();
      if (idle_seen && beats_received == beats_owed && samples_taken == samples_owed) break;
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("block not idle after operation %0d (%h): LLR beat %0d and %0d more, %0d sample beats outstanding",
                       ops_accepted, opq_data_taken, expected_index, beats_owed - beats_received - 1,
                       samples_owed - samples_taken));
        finish_run();
      end
    end
  endtask

  // configuration ring
  task automatic ring_frame(input logic [3:0][15:0] words, output logic [3:0][15:0] out, output bit complete);
    complete = 1'b1;
    out = '0;
    ring_active = 1'b1;
    ring_tick();
    for (int i = 0; i < 5; i++) begin
      if (i < 4) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= words[3 - i];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'h0000;
      end
      ring_tick();
      if (i == 3) -> ring_word3_taken;
      if (i >= 1) begin
        if (!ring_sampled_valid) complete = 1'b0;
        out[4 - i] = ring_sampled_data;
      end
    end
    ring_active = 1'b0;
  endtask

  // two frames with no idle cycle between them
  task automatic ring_pair(input logic [7:0][15:0] words, output logic [7:0][15:0] out, output bit complete);
    complete = 1'b1;
    out = '0;
    ring_active = 1'b1;
    ring_tick();
    for (int i = 0; i < 9; i++) begin
      if (i < 8) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= words[7 - i];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'h0000;
      end
      ring_tick();
      if (i >= 1) begin
        if (!ring_sampled_valid) complete = 1'b0;
        out[8 - i] = ring_sampled_data;
      end
    end
    ring_active = 1'b0;
  endtask

  task automatic check_frame(string what, logic [3:0][15:0] out, bit complete, logic [3:0][15:0] want);
    if (!complete) fail($sformatf("%s: frame not forwarded one ring cycle later", what));
    else if (out !== want) fail($sformatf("%s: ring sent %h, want %h", what, out, want));
  endtask

  task automatic ring_read(logic [15:0] register, output logic [31:0] value);
    logic [3:0][15:0] out;
    bit complete;
    ring_frame({16'h0080, register, 16'hA5C3, 16'h3C5A}, out, complete);
    value = {out[1], out[0]};
    if (!complete || out[3] !== 16'hFFA0 || out[2] !== register)
      fail($sformatf("ring read of %h answered %h", register, out));
  endtask

  task automatic ring_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
    if (status[31:2] != '0) fail($sformatf("STATUS reads %h", status));
  endtask

  task automatic ring_wait_ready(bit need_core);
    logic [31:0] status;
    for (int poll = 0; poll <= RING_POLL_LIMIT; poll++) begin
      ring_status(status);
      if (!status[1] && (status[0] || !need_core)) return;
    end
    fail($sformatf("ring node still busy: STATUS %h", status));
    finish_run();
  endtask

  task automatic ring_write(logic [15:0] register, logic [31:0] data);
    logic [3:0][15:0] out;
    bit complete;
    ring_wait_ready(1'b1);
    ring_frame({16'h0040, register, data[31:16], data[15:0]}, out, complete);
    check_frame($sformatf("write of %h to %h", data, register), out, complete,
                {16'hFF60, register, data[31:16], data[15:0]});
    ring_wait_ready(1'b1);
    configure(register, data, 1'b1);
  endtask

  // core reset at an odd phase; the section ends once outputs must be quiet
  task automatic core_reset(int hold);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    opq_valid <= 1'b0;
    repeat (4) tick();
    section++;
    repeat (hold - 4) tick();
    #(period_ns * 0.21);
    rst_n = 1'b1;
  endtask

  // ring reset in the middle of a write frame after some of its words
  task automatic ring_reset_in_frame(int words, logic [15:0] register, logic [31:0] data);
    logic [3:0][15:0] frame;
    logic [31:0] value;
    logic [3:0][15:0] out;
    bit complete;
    frame = {16'h0040, register, data[31:16], data[15:0]};
    ring_wait_ready(1'b1);
    ring_active = 1'b1;
    ring_tick();
    for (int i = 0; i < words; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[3 - i];
      ring_tick();
      if (i >= 1) begin
        if (!ring_sampled_valid || ring_sampled_data !== (i == 1 ? 16'hFF60 : frame[4 - i]))
          fail($sformatf("word %0d before the ring reset forwarded as %h", i - 1, ring_sampled_data));
      end
    end
    #2.3;
    ring_rst_n = 1'b0;
    ring_in_valid <= 1'b0;
    repeat (4) ring_tick();
    #3.1;
    ring_rst_n = 1'b1;
    repeat (3) ring_tick();
    ring_active = 1'b0;
    ring_frame({16'h0080, 16'h0000, 16'h0000, 16'h0000}, out, complete);
    check_frame("ID read right after the ring reset", out, complete, {16'hFFA0, 16'h0000, 16'h5642, 16'h0001});
    ring_wait_ready(1'b1);
  endtask

  // a whole write frame sent while the ring node is in reset
  task automatic ring_reset_with_frame(logic [15:0] register, logic [31:0] data);
    logic [3:0][15:0] frame;
    logic [3:0][15:0] out;
    bit complete;
    frame = {16'h0040, register, data[31:16], data[15:0]};
    ring_wait_ready(1'b1);
    ring_tick();
    #4.1;
    ring_rst_n = 1'b0;
    ring_tick();
    ring_active = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[3 - i];
      ring_tick();
    end
    ring_in_valid <= 1'b0;
    repeat (3) ring_tick();
    #2.9;
    ring_rst_n = 1'b1;
    repeat (3) ring_tick();
    ring_active = 1'b0;
    ring_frame({16'h0080, 16'h0000, 16'h0000, 16'h0000}, out, complete);
    check_frame("ID read right after the ring reset", out, complete, {16'hFFA0, 16'h0000, 16'h5642, 16'h0001});
  endtask

  // a write crossing into the core when the ring reset asserts
  task automatic ring_reset_crossing(int delay, logic [15:0] register, logic [31:0] data);
    logic [3:0][15:0] frame;
    frame = {16'h0040, register, data[31:16], data[15:0]};
    ring_wait_ready(1'b1);
    ring_active = 1'b1;
    ring_tick();
    for (int i = 0; i < 4; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[3 - i];
      ring_tick();
      if (i == 1 && (!ring_sampled_valid || ring_sampled_data !== 16'hFF60))
        fail($sformatf("crossing write: header forwarded as %h", ring_sampled_data));
    end
    ring_in_valid <= 1'b0;
    repeat (delay) @(posedge clk);
    #(period_ns * 0.43);
    ring_rst_n = 1'b0;
    repeat (3) ring_tick();
    #3.7;
    ring_rst_n = 1'b1;
    repeat (3) ring_tick();
    ring_active = 1'b0;
    ring_wait_ready(1'b1);
  endtask

  // a write accepted just before a core reset must not land after it
  task automatic core_reset_crossing(int delay, logic [15:0] register, logic [31:0] data);
    logic [3:0][15:0] out;
    bit complete;
    ring_wait_ready(1'b1);
    fork
      begin
        ring_frame({16'h0040, register, data[31:16], data[15:0]}, out, complete);
        check_frame("write ahead of a core reset", out, complete, {16'hFF60, register, data[31:16], data[15:0]});
      end
      begin
        @(ring_word3_taken);
        repeat (delay) @(posedge clk);
        core_reset(8);
      end
    join
  endtask

  // a write and a STATUS read while the core is held in reset
  task automatic core_reset_refusal(int hold, logic [15:0] register, logic [31:0] data);
    logic [3:0][15:0] out;
    logic [31:0] status;
    bit complete;
    fork
      core_reset(hold);
      begin
        #(period_ns * 60.0);
        ring_status(status);
        if (status[0]) fail("STATUS shows the core out of reset while it is held in reset");
        ring_frame({16'h0040, register, data[31:16], data[15:0]}, out, complete);
        check_frame("write during a core reset", out, complete, {16'hFF40, register, data[31:16], data[15:0]});
      end
    join
  endtask

  // directed runs
  typedef struct packed {
    logic [2:0]  opcode;
    logic [7:0]  mask;
    logic [1:0]  mode;
    logic        order;
    logic [11:0] base;
    logic [7:0]  stride;
    logic [8:0]  count;
    logic [4:0]  rd;
    logic [4:0]  ra;
    logic [4:0]  rb;
    logic [3:0]  flags;
    logic [1:0]  shift;
  } operation_t;

  localparam int OP_WAIT = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_STORE = 2;
  localparam int OP_MAC = 3;
  localparam int OP_MUL = 4;
  localparam int OP_ACCREAD = 5;
  localparam int OP_DEMAP = 6;
  localparam int OP_SAMPLE = 7;
  localparam int UNIT_SHIFT = 3;
  localparam int UNIT_ADDRESS = 12'hFF8;
  localparam int SCRATCH = 12'hF00;
  localparam logic [31:0] UNIT_WORD = 32'h4000_0000;

  logic [31:0] shadow_registers[8][8] = '{default: '{default: '0}};
  logic [31:0] staged_registers[8][8] = '{default: '{default: '0}};
  logic [31:0] shadow_memory[int];
  byte unsigned stream[$];
  bit          watch_outputs = 1'b0;
  realtime     clk_edge_time = -1.0;
  realtime     ring_edge_time = -1.0;

  // outputs move only at their own clock edges
  always @(posedge clk) clk_edge_time = $realtime;
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(opq_ready or opq_idle or sin_tready or llr_tvalid or llr_tdata or llr_tkeep or llr_tlast)
    if (watch_outputs && ($realtime - clk_edge_time > 0.001 || $realtime < clk_edge_time))
      fail($sformatf("core output changed at %0.3f ns, %0.3f ns after the clk edge (rst_n %b)", $realtime,
                     $realtime - clk_edge_time, rst_n));

  always @(ring_out_valid or ring_out_data)
    if (watch_outputs && ($realtime - ring_edge_time > 0.001 || $realtime < ring_edge_time))
      fail($sformatf("ring output changed at %0.3f ns, %0.3f ns after the ring_clk edge", $realtime,
                     $realtime - ring_edge_time));

  function automatic operation_t operation(int opcode);
    operation_t op;
    op = '0;
    op.opcode = 3'(opcode);
    op.mask = 8'hFF;
    op.stride = 8'd1;
    return op;
  endfunction

  function automatic longint round_even(longint value, int shift, longint low, longint high);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value;
    if (shift > 0) begin
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) quotient++;
    end
    if (quotient > high) quotient = high;
    if (quotient < low) quotient = low;
    return quotient;
  endfunction

  function automatic logic [15:0] round16(longint value, int shift);
    return 16'(round_even(value, shift, -32768, 32767));
  endfunction

  function automatic longint product_i(logic [31:0] memory_word, logic [31:0] register_word);
    return longint'($signed(memory_word[31:16])) * longint'($signed(register_word[31:16])) -
           longint'($signed(memory_word[15:0])) * longint'($signed(register_word[15:0]));
  endfunction

  function automatic longint product_q(logic [31:0] memory_word, logic [31:0] register_word);
    return longint'($signed(memory_word[31:16])) * longint'($signed(register_word[15:0])) +
           longint'($signed(memory_word[15:0])) * longint'($signed(register_word[31:16]));
  endfunction

  // what the stimulus has written, in program order
  // Every operation is applied when the queue takes it, and the sample writer's words when its SAMPLE is taken.
  // A core reset can cut off whatever was taken since the block was last seen idle, so those writes are undone.
  bit          written_words[4096];
  bit          settled_words[4096];
  bit          known_words[4096];
  logic [31:0] word_values[4096];
  bit          written_registers[8][RF_ENTRIES];
  bit          settled_registers[8][RF_ENTRIES];
  bit          known_registers[8][RF_ENTRIES];
  logic [31:0] register_values[8][RF_ENTRIES];
  longint      accumulator_i[8];
  longint      accumulator_q[8];
  bit          known_accumulators[8];
  int          round_shifts[4] = '{15, 15, 15, 15};
  bit          known_shifts[4] = '{1, 1, 1, 1};
  int          modulo_length = 0;
  int          modulo_offset = 0;
  bit          known_length = 1'b1;
  bit          known_offset = 1'b1;
  int          program_beat = 0;
  bit          tracking_changed = 1'b0;

  // applied from one place, since the queue is fed from many
  always @(operation_taken) apply_operation(taken_word);

  function automatic void reset_configuration();
    round_shifts = '{15, 15, 15, 15};
    known_shifts = '{1, 1, 1, 1};
    modulo_length = 0;
    modulo_offset = 0;
    known_length = 1'b1;
    known_offset = 1'b1;
  endfunction

  always @(negedge rst_n) begin : reset_tracking
    written_words = settled_words;
    written_registers = settled_registers;
    known_accumulators = '{default: 1'b0};
    reset_configuration();
  end

  function automatic void configure(logic [15:0] register, logic [31:0] data, bit known);
    if (register >= 16'h0100 && register <= 16'h0103) begin
      round_shifts[register - 16'h0100] = int'(data[4:0]);
      known_shifts[register - 16'h0100] = known;
    end else if (register == 16'h0110) begin
      modulo_length = int'(data[12:0]);
      known_length = known;
    end else if (register == 16'h0111) begin
      modulo_offset = int'(data[11:0]);
      known_offset = known;
    end
  endfunction

  // a write frame taken at this node, whose forwarded header carries the acknowledge
  function automatic void configure_frame(logic [3:0][15:0] frame, logic [15:0] forwarded);
    if (frame[3][15:8] == 8'd0 && frame[3][7:6] == 2'd1 && !frame[3][5] && forwarded[5])
      configure(frame[2], {frame[1], frame[0]}, 1'b1);
  endfunction

  function automatic void check_written(bit written, int operation, logic [63:0] word, int lane, int step,
                                        string what);
    if (!written)
      fail($sformatf("operation %0d (%h) lane %0d step %0d reads %s, which the stimulus never wrote", operation,
                     word, lane, step, what));
  endfunction

  function automatic void product_of(logic [31:0] memory_word, logic [31:0] register_word, bit conjugate_memory,
                                     bit conjugate_register, output longint real_part, output longint imaginary_part);
    longint a;
    longint b;
    longint c;
    longint d;
    a = longint'($signed(memory_word[31:16]));
    b = longint'($signed(memory_word[15:0]));
    c = longint'($signed(register_word[31:16]));
    d = longint'($signed(register_word[15:0]));
    if (conjugate_memory) b = -b;
    if (conjugate_register) d = -d;
    real_part = a * c - b * d;
    imaginary_part = a * d + b * c;
  endfunction

  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic int element_of(int lane, int step, int steps, bit blocked);
    return blocked ? lane * steps + (step + lane) % steps : 8 * step + lane;
  endfunction

  function automatic void take_samples(int base, int beats);
    int start;
    logic [127:0] data;
    bit known;
    start = base & ~3;
    for (int j = 0; j < beats; j++) begin
      while (program_beat < beat_data.size() && beat_section[program_beat] < section) program_beat++;
      known = program_beat < beat_data.size();
      data = known ? beat_data[program_beat] : '0;
      program_beat++;
      for (int i = 0; i < 4; i++) begin
        written_words[(start + 4 * j + i) % 4096] = 1'b1;
        known_words[(start + 4 * j + i) % 4096] = known;
        word_values[(start + 4 * j + i) % 4096] = data[32 * i +: 32];
      end
    end
  endfunction

  function automatic void apply_operation(logic [63:0] word);
    operation_t op;
    int operation;
    int steps;
    int shift;
    int element;
    int width;
    int length;
    int address;
    int index_register;
    int operand_register;
    int target;
    bit known_address;
    bit known_operand;
    bit known_memory;
    logic [31:0] operand;
    logic [31:0] memory_word;
    longint real_part;
    longint imaginary_part;
    op = operation_t'(word);
    operation = ops_accepted;
    tracking_changed = 1'b1;
    if (op.opcode == OP_WAIT) return;
    if (op.opcode == OP_SAMPLE) begin
      take_samples(int'(op.base), int'(op.count) + 1);
      return;
    end
    if (op.mask == 8'h00 || (op.opcode == OP_DEMAP && op.order)) return;
    shift = round_shifts[op.shift];

    if (op.opcode == OP_ACCREAD) begin
      for (int l = 0; l < 8; l++)
        if (op.mask[l]) begin
          target = int'(op.rd) % RF_ENTRIES;
          written_registers[l][target] = 1'b1;
          known_registers[l][target] = known_accumulators[l] && known_shifts[op.shift];
          register_values[l][target] = {round16(accumulator_i[l], shift), round16(accumulator_q[l], shift)};
          if (op.flags[3]) begin
            accumulator_i[l] = 0;
            accumulator_q[l] = 0;
            known_accumulators[l] = 1'b1;
          end
        end
      return;
    end

    steps = int'(op.count) + 1;
    for (int k = 0; k < steps; k++)
      for (int l = 0; l < 8; l++) begin
        if (!op.mask[l]) continue;

        // index or reliability register, then the address
        index_register = (int'(op.ra) + k) % RF_ENTRIES;
        if (op.mode == 2'd3 || op.opcode == OP_DEMAP)
          check_written(written_registers[l][index_register], operation, word, l, k,
                        $sformatf("R%0d as its %s", index_register, op.mode == 2'd3 ? "index" : "reliability"));
        element = element_of(l, k, steps, op.order);
        known_address = 1'b1;
        case (op.mode)
          2'd0: address = int'(op.base) + element * int'(op.stride);
          2'd1: begin
            length = modulo_length == 0 ? 4096 : modulo_length;
            address = int'(op.base) + (modulo_offset + element * int'(op.stride)) % length;
            known_address = known_length && known_offset;
          end
          2'd2: begin
            width = op.stride[3:0] >= 4'd3 && op.stride[3:0] <= 4'd12 ? int'(op.stride[3:0]) : 12;
            address = element;
            for (int i = 0; i < width; i++) address[i] = element[width - 1 - i];
            address = int'(op.base) + address;
          end
          default: begin
            address = int'(op.base) + int'(register_values[l][index_register][11:0]);
            known_address = known_registers[l][index_register];
          end
        endcase
        address = address % 4096;
        if (!known_address) begin
          fail($sformatf("operation %0d (%h) lane %0d step %0d: the stimulus leaves its address unknown", operation,
                         word, l, k));
          continue;
        end

        // register operand and memory word
        operand_register = op.flags[0] ? int'(op.rb) % RF_ENTRIES : (int'(op.rb) + k) % RF_ENTRIES;
        operand = register_values[l][operand_register];
        known_operand = known_registers[l][operand_register];
        if (op.opcode != OP_LOAD)
          check_written(written_registers[l][operand_register], operation, word, l, k,
                        $sformatf("R%0d as its operand", operand_register));
        memory_word = word_values[address];
        known_memory = known_words[address];
        if (op.opcode != OP_STORE)
          check_written(written_words[address], operation, word, l, k, $sformatf("word %h", 12'(address)));

        // results
        target = (int'(op.rd) + k) % RF_ENTRIES;
        product_of(memory_word, operand, op.flags[1], op.flags[2], real_part, imaginary_part);
        case (op.opcode)
          OP_LOAD: begin
            written_registers[l][target] = 1'b1;
            known_registers[l][target] = known_memory;
            register_values[l][target] = memory_word;
          end
          OP_STORE: begin
            written_words[address] = 1'b1;
            known_words[address] = known_operand;
            word_values[address] = operand;
          end
          OP_MAC: begin
            if (op.flags[3] && k == 0) begin
              accumulator_i[l] = 0;
              accumulator_q[l] = 0;
              known_accumulators[l] = 1'b1;
            end
            accumulator_i[l] = wrap40(accumulator_i[l] + real_part);
            accumulator_q[l] = wrap40(accumulator_q[l] + imaginary_part);
            known_accumulators[l] = known_accumulators[l] && known_memory && known_operand;
          end
          OP_MUL: begin
            written_registers[l][target] = 1'b1;
            known_registers[l][target] = known_memory && known_operand && known_shifts[op.shift];
            register_values[l][target] = {round16(real_part, shift), round16(imaginary_part, shift)};
          end
          default: ;
        endcase
      end
  endfunction

  // Gray mapping of TS 38.211 section 5.1, in units of A: bit j of code is c(j), c(0) the sign bit
  function automatic int gray_level(int bits, int code);
    int level;
    level = 1;
    for (int j = bits - 1; j >= 1; j--) level = (1 << (bits - j)) - (1 - 2 * ((code >> j) & 1)) * level;
    return (1 - 2 * (code & 1)) * level;
  endfunction

  // distance from a point to the nearest point whose bit j differs, in units of 2A
  function automatic int gray_distance(int bits, int code, int j);
    int nearest;
    int distance;
    nearest = 1 << bits;
    for (int other = 0; other < (1 << bits); other++)
      if (((other ^ code) >> j) & 1) begin
        distance = gray_level(bits, other) - gray_level(bits, code);
        if (distance < 0) distance = -distance;
        if (distance / 2 < nearest) nearest = distance / 2;
      end
    return nearest;
  endfunction

  function automatic longint demap_metric(int modulation, int y, int j);
    int bits;
    longint amplitude;
    longint nearest[2];
    longint distance;
    bit seen[2];
    int bit_value;
    bits = modulation + 1;
    amplitude = longint'(1) << (15 - bits);
    seen = '{0, 0};
    nearest = '{0, 0};
    for (int code = 0; code < (1 << bits); code++) begin
      distance = (longint'(y) - gray_level(bits, code) * amplitude) ** 2;
      bit_value = (code >> j) & 1;
      if (!seen[bit_value] || distance < nearest[bit_value]) nearest[bit_value] = distance;
      seen[bit_value] = 1'b1;
    end
    if ((nearest[1] - nearest[0]) % (4 * amplitude) != 0) fail("demap metric is not an integer");
    return (nearest[1] - nearest[0]) / (4 * amplitude);
  endfunction

  function automatic void push_symbol(logic [31:0] symbol);
    stream.push_back(symbol[23:16]);
    stream.push_back(symbol[31:24]);
    stream.push_back(symbol[7:0]);
    stream.push_back(symbol[15:8]);
  endfunction

  // expected LLR beats of one DEMAP from the bytes in stream
  function automatic int queue_stream();
    int beats;
    logic [127:0] data;
    logic [15:0] keep;
    beats = 0;
    for (int start = 0; start < stream.size(); start += 16) begin
      data = '0;
      keep = '0;
      for (int j = 0; j < 16 && start + j < stream.size(); j++) begin
        data[8 * j +: 8] = stream[start + j];
        keep[j] = 1'b1;
      end
      expected_data.push_back(data);
      expected_keep.push_back(keep);
      expected_last.push_back(start + 16 >= stream.size());
      expected_section.push_back(section);
      beats++;
    end
    stream.delete();
    return beats;
  endfunction

  task automatic send(operation_t op);
    push_op(op, queue_stream());
  endtask

  task automatic write_memory(int base, logic [31:0] words[$]);
    operation_t op;
    int beats;
    logic [127:0] data;
    while (words.size() % 4 != 0) words.push_back(32'h0);
    foreach (words[i]) shadow_memory[(base + i) % 4096] = words[i];
    push_op(operation(OP_WAIT), 0);
    for (int start = 0; start < words.size(); start += 1024) begin
      beats = 0;
      for (int i = start; i < words.size() && i < start + 1024; i += 4) begin
        data = {words[i + 3], words[i + 2], words[i + 1], words[i]};
        beat_data.push_back(data);
        beat_section.push_back(section);
        beats++;
      end
      op = operation(OP_SAMPLE);
      op.base = 12'(base + start);
      op.count = 9'(beats - 1);
      push_op(op, 0);
    end
    push_op(operation(OP_WAIT), 0);
  endtask

  // registers first to first + number - 1 of every lane from staged_registers
  task automatic load_registers(int first, int number);
    logic [31:0] words[$];
    operation_t op;
    for (int k = 0; k < number; k++)
      for (int l = 0; l < 8; l++) words.push_back(staged_registers[l][first + k]);
    write_memory(SCRATCH, words);
    op = operation(OP_LOAD);
    op.base = 12'(SCRATCH);
    op.count = 9'(number - 1);
    op.rd = 5'(first);
    push_op(op, 0);
    for (int k = 0; k < number; k++)
      for (int l = 0; l < 8; l++) shadow_registers[l][first + k] = staged_registers[l][first + k];
  endtask

  // registers through DEMAP symbol output against the unit word
  task automatic show_registers(int first, int number, logic [7:0] mask);
    operation_t op;
    op = operation(OP_DEMAP);
    op.mask = mask;
    op.base = 12'(UNIT_ADDRESS);
    op.stride = 8'd0;
    op.count = 9'(number - 1);
    op.rb = 5'(first);
    op.ra = 5'(first);
    op.flags = 4'b1000;
    op.shift = 2'(UNIT_SHIFT);
    for (int k = 0; k < number; k++)
      for (int l = 0; l < 8; l++) if (mask[l]) push_symbol(shadow_registers[l][first + k]);
    send(op);
  endtask

  // memory words through DEMAP symbol output with the unit register r7
  task automatic show_memory(int base, int steps, logic [7:0] mask);
    operation_t op;
    op = operation(OP_DEMAP);
    op.mask = mask;
    op.base = 12'(base);
    op.count = 9'(steps - 1);
    op.rb = 5'd7;
    op.flags = 4'b1001;
    op.shift = 2'(UNIT_SHIFT);
    for (int k = 0; k < steps; k++)
      for (int l = 0; l < 8; l++) if (mask[l]) push_symbol(shadow_memory[(base + 8 * k + l) % 4096]);
    send(op);
  endtask

  task automatic directed_setup();
    logic [31:0] words[$];
    operation_t op;
    wait_idle();
    ring_write(16'h0100 + 16'(UNIT_SHIFT), 32'd14);
    words.push_back(UNIT_WORD);
    write_memory(UNIT_ADDRESS, words);

    // every register of every lane holds the unit word, since each DEMAP step reads a reliability register
    op = operation(OP_LOAD);
    op.base = 12'(UNIT_ADDRESS);
    op.stride = 8'd0;
    op.count = 9'(RF_ENTRIES - 1);
    push_op(op, 0);
    shadow_registers = '{default: '{default: UNIT_WORD}};
  endtask

  task automatic check_drained(string name);
    wait_idle();
    repeat (20) tick();
    if (expected_index != expected_data.size())
      fail($sformatf("%s: %0d expected LLR beats never came", name, expected_data.size() - expected_index));
    if (beat_index != beat_data.size())
      fail($sformatf("%s: %0d sample beats never taken", name, beat_data.size() - beat_index));
    $display("%s done at cycle %0d, %0d errors", name, cycle, errors);
  endtask

  // every noise-free point of every order
  task automatic run_qam_points();
    logic [31:0] words[$];
    int symbol_base[4];
    int codes[4][$];
    int bits;
    int steps;
    int count;
    int element;
    int code;
    int reliability;
    longint amplitude;
    longint metric;
    longint largest;
    logic [31:0] symbol;
    operation_t op;
    directed_setup();

    for (int modulation = 0; modulation < 4; modulation++) begin
      bits = modulation + 1;
      amplitude = longint'(1) << (15 - bits);
      symbol_base[modulation] = words.size();
      for (int repeat_count = 0; repeat_count < (modulation == 0 ? 2 : 1); repeat_count++)
        for (int code_i = 0; code_i < (1 << bits); code_i++)
          for (int code_q = 0; code_q < (1 << bits); code_q++) begin
            codes[modulation].push_back(code_i | (code_q << 8));
            words.push_back({16'(gray_level(bits, code_i) * amplitude), 16'(gray_level(bits, code_q) * amplitude)});
          end
    end
    write_memory(0, words);

    for (int pass = 0; pass < 3; pass++) begin
      for (int modulation = 0; modulation < 4; modulation++) begin
        bits = modulation + 1;
        amplitude = longint'(1) << (15 - bits);
        largest = 0;
        for (int y = -(1 << bits) + 1; y < (1 << bits); y += 2)
          for (int j = 0; j < bits; j++) begin
            metric = demap_metric(modulation, y * amplitude, j);
            if (metric < 0) metric = -metric;
            if (metric > largest) largest = metric;
          end
        for (int l = 0; l < 8; l++) begin
          for (int k = 0; k < 7; k++) begin
            if (pass == 0) reliability = int'((127 * 65536) / largest) - (l + 3 * k) % 7;
            else if (pass == 1) reliability = 65535;
            else reliability = 1 << (modulation + 2);
            staged_registers[l][k] = {16'(reliability), 16'(16'h5A5A + l * 7 + k)};
          end
          staged_registers[l][7] = UNIT_WORD;
        end
        load_registers(0, 8);

        steps = codes[modulation].size() / 8;
        for (int start = 0; start < steps; start += 7) begin
          count = steps - start < 7 ? steps - start : 7;
          op = operation(OP_DEMAP);
          op.base = 12'(symbol_base[modulation] + 8 * start);
          op.count = 9'(count - 1);
          op.ra = 5'd0;
          op.rb = 5'd7;
          op.flags = 4'(1 | (modulation << 1));
          op.shift = 2'(UNIT_SHIFT);
          for (int k = 0; k < count; k++)
            for (int l = 0; l < 8; l++) begin
              element = 8 * (start + k) + l;
              symbol = words[symbol_base[modulation] + element];
              reliability = int'(shadow_registers[l][k][31:16]);
              for (int j = 0; j < bits; j++)
                for (int dimension = 0; dimension < 2; dimension++) begin
                  code = (codes[modulation][element] >> (8 * dimension + j)) & 1;
                  metric = demap_metric(modulation, dimension == 0 ? int'($signed(symbol[31:16])) :
                                                                     int'($signed(symbol[15:0])), j);
                  if ((metric > 0) == (code != 0) || metric == 0)
                    fail($sformatf("metric %0d of order %0d bit %0d disagrees with the Gray bit %0d", metric,
                                   modulation, 2 * j + dimension, code));
                  if (pass == 0) stream.push_back(8'(round_even(metric * reliability, 16, -127, 127)));
                  else if (pass == 1) stream.push_back(code != 0 ? 8'h81 : 8'h7F);
                  else stream.push_back(8'((1 - 2 * code) * gray_distance(bits,
                                        (codes[modulation][element] >> (8 * dimension)) & 8'hFF, j) ** 2));
                end
            end
          send(op);
        end
      end
    end
    check_drained("qam_points");
  endtask

  // single-element QPSK demaps against a stopped and a random llr_tready
  task automatic run_llr_partial();
    logic [31:0] words[$];
    operation_t op;
    int lane;
    longint start;
    directed_setup();
    for (int i = 0; i < 48; i++) words.push_back({16'(2 * (i + 1)), 16'(-2 * (i + 40))});
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 7; k++) staged_registers[l][k] = 32'h8000_0000 | 32'(k);
      staged_registers[l][7] = UNIT_WORD;
    end
    load_registers(0, 8);
    for (int i = 0; i < 48; i++) begin
      lane = i % 8;
      shadow_memory[12'h200 + 8 * i + lane] = words[i];
    end
    for (int i = 0; i < 48; i++) begin
      words.delete();
      for (int l = 0; l < 8; l++) words.push_back(shadow_memory.exists(12'h200 + 8 * i + l) ?
                                                  shadow_memory[12'h200 + 8 * i + l] : 32'h0);
      write_memory(12'h200 + 8 * i, words);
    end
    wait_idle();

    for (int phase = 0; phase < 2; phase++) begin
      ready_percent = phase == 0 ? 0 : 45;
      repeat (3) tick();
      start = beats_received;
      for (int i = 0; i < (phase == 0 ? 25 : 48); i++) begin
        lane = i % 8;
        op = operation(OP_DEMAP);
        op.mask = 8'(1 << lane);
        op.base = 12'(12'h200 + 8 * i);
        op.count = 9'd0;
        op.ra = 5'(i % 7);
        op.rb = 5'd7;
        op.flags = 4'b0001;
        op.shift = 2'(UNIT_SHIFT);
        stream.push_back(8'(i + 1));
        stream.push_back(8'(-(i + 40)));
        send(op);
      end
      if (phase == 0) begin
        repeat (60) tick();
        if (beats_received != start) fail("LLR beat taken while llr_tready was low");
        if (!llr_tvalid) fail("llr_tvalid low with 25 demaps queued behind a stopped llr_tready");
        if (opq_idle) fail("opq_idle high with 25 demaps held by llr_tready");
        ready_percent = 100;
      end
      wait_idle();
      if (beats_received - start != (phase == 0 ? 25 : 48))
        fail($sformatf("llr_partial phase %0d: %0d beats, want %0d", phase, beats_received - start,
                       phase == 0 ? 25 : 48));
    end
    ready_percent = 100;
    check_drained("llr_partial");
  endtask

  // the observed shift: (0x4000 + j0x1000) times 0.5 rounded by ROUND_SHIFT0 to ROUND_SHIFT3
  task automatic show_shift(int select, int shift);
    operation_t op;
    op = operation(OP_DEMAP);
    op.mask = 8'h01;
    op.base = 12'h300;
    op.count = 9'd0;
    op.rb = 5'd7;
    op.flags = 4'b1001;
    op.shift = 2'(select);
    push_symbol({round16(longint'(1) << 28, shift), round16(longint'(1) << 26, shift)});
    send(op);
  endtask

  task automatic show_shift2(int shift);
    show_shift(2, shift);
  endtask

  // a ROUND_SHIFT2 write crossing into the core when rst_n falls
  task automatic run_ring_reset_write();
    logic [31:0] words[$];
    logic [3:0][15:0] out;
    logic [31:0] status;
    bit complete;
    int delays[5] = '{0, 3, 8, 14, 20};
    directed_setup();
    words.push_back(32'h4000_1000);
    write_memory(12'h300, words);
    for (int l = 0; l < 8; l++) staged_registers[l][7] = UNIT_WORD;
    load_registers(7, 1);
    show_shift2(15);
    wait_idle();
    watch_outputs = 1'b1;

    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_wait_ready(1'b1);
      fork
        begin
          ring_frame({16'h0040, 16'h0102, 16'h0000, 16'h000C}, out, complete);
          check_frame($sformatf("ROUND_SHIFT2 write of attempt %0d", attempt), out, complete,
                      {16'hFF60, 16'h0102, 16'h0000, 16'h000C});
        end
        begin
          @(ring_word3_taken);
          repeat (delays[attempt % 5]) @(posedge clk);
          #(period_ns * 0.4);
          rst_n = 1'b0;
          if (attempt < 5) begin
            repeat (12) @(posedge clk);
            #(period_ns * 0.3);
          end else begin
            #(period_ns * 0.5);
          end
          rst_n = 1'b1;
          repeat (4) tick();
          section++;
        end
      join

      // the dropped write leaves ROUND_SHIFT2 at its reset value, and the next write lands
      ring_wait_ready(1'b1);
      ring_status(status);
      if (status[1:0] != 2'b01) fail($sformatf("STATUS %h after the reset of attempt %0d", status, attempt));
      wait_idle();
      show_shift2(15);
      wait_idle();
      ring_write(16'h0102, 32'd12);
      ring_status(status);
      if (status[1:0] != 2'b01) fail($sformatf("STATUS %h after the write of attempt %0d", status, attempt));
      show_shift2(12);
      wait_idle();
    end
    watch_outputs = 1'b0;
    check_drained("ring_reset_write");
  endtask

  // unit word at 0x300 and in r7 of every lane, for show_shift
  task automatic shift_probe_setup();
    logic [31:0] words[$];
    directed_setup();
    words.push_back(32'h4000_1000);
    write_memory(12'h300, words);
    for (int l = 0; l < 8; l++) staged_registers[l][7] = UNIT_WORD;
    load_registers(7, 1);
    wait_idle();
  endtask

  // one entry per ring_clk cycle, bit 16 the valid; seen gets what the node sent one cycle later
  task automatic ring_burst(logic [16:0] sent[$], ref logic [16:0] seen[$]);
    seen.delete();
    ring_active = 1'b1;
    ring_tick();
    for (int i = 0; i <= sent.size(); i++) begin
      ring_in_valid <= i < sent.size() ? sent[i][16] : 1'b0;
      ring_in_data <= i < sent.size() ? sent[i][15:0] : 16'h0000;
      ring_tick();
      if (i >= 1) seen.push_back({ring_sampled_valid, ring_sampled_data});
    end
    ring_active = 1'b0;
  endtask

  // frames broken by idle cycles, followed by words that would read as a write of ROUND_SHIFT0
  task automatic run_ring_gap();
    logic [16:0] sent[$];
    logic [16:0] want[$];
    logic [16:0] seen[$];
    logic [3:0][15:0] out;
    logic [31:0] status;
    bit complete;
    string name;
    int value;
    shift_probe_setup();
    show_shift(0, 15);
    wait_idle();

    for (int variant = 0; variant < 3; variant++) begin
      case (variant)
        0: begin
          name = "one idle cycle inside a frame";
          sent = '{17'h1_0700, 17'h1_1234, 17'h0_0000, 17'h1_0040, 17'h1_0100, 17'h1_0900, 17'h1_0003, 17'h1_AAAA,
                   17'h1_5555, 17'h0_0000};
          want = '{17'h1_0600, 17'h1_1234, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000,
                   17'h0_0000, 17'h0_0000};
        end
        1: begin
          name = "four idle cycles inside a frame";
          sent = '{17'h1_0700, 17'h1_1234, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h1_0040, 17'h1_0100,
                   17'h1_0900, 17'h1_0003, 17'h1_AAAA, 17'h1_5555, 17'h0_0000};
          want = '{17'h1_0600, 17'h1_1234, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000,
                   17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000};
        end
        default: begin
          name = "idle cycle after the header";
          sent = '{17'h1_0700, 17'h0_0000, 17'h1_0040, 17'h1_0100, 17'h1_0000, 17'h1_0900, 17'h1_0005, 17'h1_AAAA,
                   17'h1_5555, 17'h0_0000};
          want = '{17'h1_0600, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000, 17'h0_0000,
                   17'h0_0000, 17'h0_0000};
        end
      endcase

      // words after the gap are dropped up to the next idle cycle, not forwarded
      ring_wait_ready(1'b1);
      ring_burst(sent, seen);
      foreach (sent[i])
        if (seen[i][16] !== want[i][16] || (want[i][16] && seen[i][15:0] !== want[i][15:0]))
          fail($sformatf("ring_gap, %s: cycle %0d sent %s, node sent %s, want %s", name, i + 1,
                         sent[i][16] ? $sformatf("%h", sent[i][15:0]) : "idle",
                         seen[i][16] ? $sformatf("%h", seen[i][15:0]) : "nothing",
                         want[i][16] ? $sformatf("%h", want[i][15:0]) : "nothing"));

      // nothing crossed and ROUND_SHIFT0 kept 15
      ring_status(status);
      if (status[1:0] != 2'b01) fail($sformatf("ring_gap, %s: STATUS %h after the burst", name, status));
      ring_wait_ready(1'b1);
      $display("ring_gap, %s: ROUND_SHIFT0 must still be 15", name);
      show_shift(0, 15);
      wait_idle();

      // the next write is taken as usual
      value = 12 + variant;
      ring_frame({16'h0040, 16'h0100, 16'h0000, 16'(value)}, out, complete);
      check_frame($sformatf("ring_gap, %s: next write", name), out, complete,
                  {16'hFF60, 16'h0100, 16'h0000, 16'(value)});
      ring_wait_ready(1'b1);
      configure(16'h0100, 32'(value), 1'b1);
      $display("ring_gap, %s: ROUND_SHIFT0 must now be %0d", name, value);
      show_shift(0, value);
      wait_idle();
      ring_write(16'h0100, 32'd15);
    end
    check_drained("ring_gap");
  endtask

  // a ROUND_SHIFT2 write whose header reaches the node offset ns after the rise of an rst_n pulse
  // The header's edge is placed against clk edges counted from the fall. The core is in reset from clk edge 5
  // after the fall to edge 19 after the rise, counting one edge of slack for a change inside a setup window. The
  // node refuses every write from the first ring_clk edge after the fall.
  task automatic ring_write_around_reset(int pulse, real offset, int later, ref int counts[4][2]);
    logic [3:0][15:0] out;
    bit complete;
    bit acknowledged;
    realtime header_time;
    realtime fall_time;
    int since_fall;
    int since_rise;
    int kind;
    int expected;
    string kinds[4] = '{"before the fall", "at the fall", "in the core reset", "after the core reset"};
    string where;

    ring_wait_ready(1'b1);
    header_time = ring_edge_time + 14.0 * ring_half_ns;
    fall_time = header_time - offset - pulse * period_ns;
    where = $sformatf("pulse of %0d clk cycles, header %0.1f ns from the rise", pulse, offset);
    fork
      begin
        repeat (5) ring_tick();
        ring_frame({16'h0040, 16'h0102, 16'h0000, 16'h000C}, out, complete);
      end
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(pulse * period_ns);
        rst_n = 1'b1;
        repeat (4) tick();
        section++;
      end
      begin
        #(header_time - $realtime + 0.005);
        since_fall = fall_edges + (rise_edges > 0 ? rise_edges : 0);
        since_rise = rise_edges;
      end
    join

    acknowledged = out[3][5];
    if (!complete || out !== {acknowledged ? 16'hFF60 : 16'hFF40, 16'h0102, 16'h0000, 16'h000C})
      fail($sformatf("ring_core_reset, %s: write forwarded as %h", where, out));
    if (header_time < fall_time) kind = 0;
    else if (since_fall < 5) kind = 1;
    else if (since_rise < 0 || since_rise <= 19) kind = 2;
    else kind = 3;
    counts[kind][acknowledged]++;
    if (acknowledged && kind inside {1, 2})
      fail($sformatf("ring_core_reset, %s: write acknowledged %s", where, kinds[kind]));
    if (!acknowledged && kind == 0)
      fail($sformatf("ring_core_reset, %s: write refused before the reset with STATUS 01", where));

    // an acknowledged write lands unless it was taken before the reset, a refused one has no effect
    ring_wait_ready(1'b1);
    wait_idle();
    expected = acknowledged && kind == 3 ? 12 : 15;
    $display("ring_core_reset, %s: %s %s, ROUND_SHIFT2 must be %0d", where,
             acknowledged ? "acknowledged" : "refused", kinds[kind], expected);
    show_shift(2, expected);
    wait_idle();

    // the next write lands
    ring_write(16'h0101, 32'(later));
    show_shift(1, later);
    wait_idle();
  endtask

  // writes sent around short rst_n pulses
  task automatic run_ring_core_reset();
    real ahead[3] = '{33.7, 17.2, 4.1};
    real behind[12] = '{0.4, 3.3, 6.1, 9.2, 12.3, 14.6, 16.9, 19.7, 23.5, 28.8, 34.6, 41.3};
    int counts[4][2] = '{default: '{0, 0}};
    shift_probe_setup();
    for (int pulse = 1; pulse <= 8; pulse++) begin
      foreach (ahead[k]) ring_write_around_reset(pulse, -pulse * period_ns - ahead[k], 12 + k, counts);
      ring_write_around_reset(pulse, -pulse * period_ns * 0.5, 13, counts);
      foreach (behind[k]) ring_write_around_reset(pulse, behind[k] + 0.13 * pulse, 12 + k % 3, counts);
    end
    $display("ring_core_reset: writes acknowledged and refused: before the fall %0d %0d, at the fall %0d %0d",
             counts[0][1], counts[0][0], counts[1][1], counts[1][0]);
    $display("ring_core_reset: writes acknowledged and refused: in the core reset %0d %0d, after it %0d %0d",
             counts[2][1], counts[2][0], counts[3][1], counts[3][0]);
    check_drained("ring_core_reset");
  endtask

  // ring_clk at 50 ns, with rst_n pulses shortly after an accepted write
  task automatic run_ring_slow_reset();
    logic [3:0][15:0] out;
    logic [31:0] status;
    bit complete;
    realtime rise_time;
    real start;
    int hangs;
    string where;
    shift_probe_setup();
    ring_tick();
    ring_half_ns = 25.0;
    repeat (2) ring_tick();
    hangs = 0;

    for (int pulse = 1; pulse <= 12; pulse++) begin
      for (int k = 0; k < 4; k++) begin
        start = 2.9 + 25.0 * k + 5.7 * (pulse % 4);
        where = $sformatf("pulse of %0d clk cycles %0.1f ns after the last word", pulse, start);
        fork
          begin
            ring_frame({16'h0040, 16'h0100, 16'h0000, 16'h0004}, out, complete);
            check_frame($sformatf("ring_slow_reset, %s: write", where), out, complete,
                        {16'hFF60, 16'h0100, 16'h0000, 16'h0004});
          end
          begin
            @(ring_word3_taken);
            #(start - 0.01);
            rst_n = 1'b0;
            #(pulse * period_ns);
            rst_n = 1'b1;
            rise_time = $realtime;
            repeat (4) tick();
            section++;
          end
        join

        // the node settles, or a ring reset frees it for the next case
        forever begin
          ring_status(status);
          if (status[1:0] == 2'b01) break;
          if ($realtime - rise_time > 2000.0) begin
            fail($sformatf("ring_slow_reset, %s: STATUS %h 2 us after the reset", where, status));
            hangs++;
            ring_rst_n = 1'b0;
            repeat (4) ring_tick();
            ring_rst_n = 1'b1;
            repeat (5) ring_tick();
            ring_wait_ready(1'b1);
            break;
          end
        end

        // the write never lands, and the next one does
        ring_frame({16'h0040, 16'h0101, 16'h0000, 16'(12 + k % 3)}, out, complete);
        check_frame($sformatf("ring_slow_reset, %s: next write", where), out, complete,
                    {16'hFF60, 16'h0101, 16'h0000, 16'(12 + k % 3)});
        ring_wait_ready(1'b1);
        configure(16'h0101, 32'(12 + k % 3), 1'b1);
        wait_idle();
        $display("ring_slow_reset, %s: ROUND_SHIFT0 must be 15 and ROUND_SHIFT1 %0d", where, 12 + k % 3);
        show_shift(0, 15);
        show_shift(1, 12 + k % 3);
        wait_idle();
      end
    end
    if (hangs > 0) $display("ring_slow_reset: node stuck in %0d of 48 cases", hangs);

    ring_tick();
    ring_half_ns = 5.0;
    repeat (2) ring_tick();
    check_drained("ring_slow_reset");
  endtask

  // gathers with bank conflicts at full issue rate, then strided stores and loads
  task automatic run_lane_replay();
    logic [31:0] words[$];
    logic [31:0] index;
    logic [7:0] mask;
    operation_t op;
    int offset;
    int stride;
    directed_setup();
    for (int a = 0; a < 256; a++) words.push_back({16'(a * 16'h07A3 + 16'h1111), 16'(a ^ 16'hC0DE)});
    write_memory(12'h100, words);
    words.delete();
    for (int i = 0; i < 1024; i++) words.push_back(32'h0);
    write_memory(12'hA00, words);

    for (int round = 0; round < 32; round++) begin
      for (int l = 0; l < 8; l++)
        for (int k = 0; k < 8; k++) begin
          case (round % 4)
            0: offset = 16 * $urandom_range(15) + $urandom_range(1);
            1: offset = l == 2 ? 16 * $urandom_range(15) + (k % 2) : 16 * $urandom_range(15) + l + 2;
            2: offset = (l == 2 || $urandom_range(3) == 0) ? 16 * $urandom_range(15) + 5 : 16 * 3 + 5;
            default: offset = $urandom_range(255);
          endcase
          staged_registers[l][k] = {20'($urandom), 12'(offset)};
        end
      load_registers(0, 8);
      mask = round < 16 ? 8'hFF : 8'($urandom) | 8'h04;
      if (round % 8 == 7) mask = 8'h06;
      op = operation(OP_LOAD);
      op.mask = mask;
      op.mode = 2'd3;
      op.base = 12'h100;
      op.count = 9'd7;
      push_op(op, 0);
      for (int l = 0; l < 8; l++)
        if (mask[l])
          for (int k = 0; k < 8; k++)
            shadow_registers[l][k] = shadow_memory[12'h100 + int'(shadow_registers[l][k][11:0])];
      show_registers(0, 8, 8'hFF);

      // stores and loads with 2, 4 and 8 lanes on one bank
      stride = 4 << (round % 3);
      op = operation(OP_STORE);
      op.mask = mask;
      op.base = 12'hA00;
      op.stride = 8'(stride);
      op.count = 9'd7;
      push_op(op, 0);
      for (int k = 0; k < 8; k++)
        for (int l = 0; l < 8; l++)
          if (mask[l]) shadow_memory[12'hA00 + stride * (8 * k + l)] = shadow_registers[l][k];
      op = operation(OP_LOAD);
      op.mask = 8'hFF;
      op.base = 12'hA00;
      op.stride = 8'(stride);
      op.count = 9'd7;
      op.rd = 5'd0;
      push_op(op, 0);
      for (int k = 0; k < 8; k++)
        for (int l = 0; l < 8; l++) shadow_registers[l][k] = shadow_memory[12'hA00 + stride * (8 * k + l)];
      show_registers(0, 8, 8'hFF);
    end

    // a conflicting gather right ahead of a modulo load, whose first step waits in the address stage
    wait_idle();
    ring_write(16'h0110, 32'd240);
    ring_write(16'h0111, 32'd33);
    for (int round = 0; round < 12; round++) begin
      for (int l = 0; l < 8; l++)
        for (int k = 0; k < 8; k++) staged_registers[l][k] = {20'($urandom), 4'h0, 4'($urandom_range(3)), 4'h2};
      load_registers(0, 8);
      mask = round % 3 == 0 ? 8'hFF : (round % 3 == 1 ? 8'h05 : 8'h04 | 8'($urandom));
      op = operation(OP_LOAD);
      op.mask = mask;
      op.mode = 2'd3;
      op.base = 12'h100;
      op.count = 9'd7;
      push_op(op, 0);
      for (int l = 0; l < 8; l++)
        if (mask[l])
          for (int k = 0; k < 8; k++)
            shadow_registers[l][k] = shadow_memory[12'h100 + int'(shadow_registers[l][k][11:0])];
      stride = round % 4 == 3 ? 1 : 16 >> (round % 4);
      op = operation(OP_LOAD);
      op.mask = mask;
      op.mode = 2'd1;
      op.base = 12'h100;
      op.stride = 8'(stride);
      op.count = 9'(round % 2 == 0 ? 7 : 3);
      push_op(op, 0);
      for (int k = 0; k <= int'(op.count); k++)
        for (int l = 0; l < 8; l++)
          if (mask[l]) shadow_registers[l][k] = shadow_memory[12'h100 + (33 + (8 * k + l) * stride) % 240];
      show_registers(0, 8, 8'hFF);
    end

    // a stall of 1 to 7 cycles on the last step of a gather, right ahead of a modulo load's first step
    for (int ways = 1; ways <= 8; ways++)
      for (int stride_select = 0; stride_select < 2; stride_select++) begin
        for (int l = 0; l < 8; l++)
          for (int k = 0; k < 4; k++)
            staged_registers[l][k] = {20'($urandom), 12'(k < 3 ? 16 * k + l : (l < ways ? 16 * l + 2 : 16 * l + 3 + l))};
        load_registers(0, 4);
        op = operation(OP_LOAD);
        op.mode = 2'd3;
        op.base = 12'h100;
        op.count = 9'd3;
        op.rd = 5'd4;
        push_op(op, 0);
        for (int l = 0; l < 8; l++)
          for (int k = 0; k < 4; k++)
            shadow_registers[l][4 + k] = shadow_memory[12'h100 + int'(shadow_registers[l][k][11:0])];
        stride = stride_select == 0 ? 1 : 16;
        op = operation(OP_LOAD);
        op.mode = 2'd1;
        op.base = 12'h100;
        op.stride = 8'(stride);
        op.count = 9'd3;
        push_op(op, 0);
        for (int k = 0; k < 4; k++)
          for (int l = 0; l < 8; l++) shadow_registers[l][k] = shadow_memory[12'h100 + (33 + (8 * k + l) * stride) % 240];
        show_registers(0, 8, 8'hFF);
      end
    check_drained("lane_replay");
  endtask

  function automatic void push_llrs(logic [31:0] symbol, int modulation, int reliability);
    for (int j = 0; j <= modulation; j++) begin
      stream.push_back(8'(round_even(demap_metric(modulation, int'($signed(symbol[31:16])), j) * reliability, 16,
                                     -127, 127)));
      stream.push_back(8'(round_even(demap_metric(modulation, int'($signed(symbol[15:0])), j) * reliability, 16,
                                     -127, 127)));
    end
  endfunction

  // ties at large shifts that only bit 24 breaks, in products and accumulators
  task automatic run_round_sticky();
    logic [31:0] words[$];
    int shifts[9] = '{24, 25, 26, 27, 28, 29, 30, 31, 26};
    longint cases[8][4];
    longint x1;
    longint y1;
    longint x2;
    longint y2;
    longint sum_i[8];
    longint sum_q[8];
    logic [31:0] memory_word;
    logic [31:0] register_word;
    int shift;
    int block;
    int selected;
    operation_t op;
    directed_setup();
    for (int l = 0; l < 8; l++) staged_registers[l][7] = UNIT_WORD;

    for (int batch = 0; batch < 3; batch++) begin
      for (int n = 0; n < 3; n++) ring_write(16'h0100 + 16'(n), 32'(shifts[3 * batch + n]));
      for (int n = 0; n < 3; n++) begin
        shift = shifts[3 * batch + n];
        cases[0] = '{-32768, -(longint'(1) << (shift - 16)), 0, 0};
        cases[1] = '{-32768, -(longint'(1) << (shift - 16)), 4096, 4096};
        cases[2] = '{-32768, longint'(1) << (shift - 16), 0, 0};
        cases[3] = '{-32768, longint'(1) << (shift - 16), 4096, -4096};
        cases[4] = '{-32768, longint'(1) << (shift - 16), 4096, 4096};
        if (shift <= 29) cases[5] = '{-32768, -(longint'(1) << (shift - 16)), -32768, -(longint'(1) << (shift - 15))};
        else if (shift == 30) cases[5] = '{-32768, -32768, -32768, -16384};
        else cases[5] = '{-32768, -32768, 4097, 4096};
        if (shift == 31) begin
          cases[2] = '{-32768, 16384, -32768, 16384};
          cases[3] = '{-32768, 16384, -32768, 16896};
          cases[4] = '{-32768, 16384, -32768, 15872};
        end
        cases[6] = '{-32768, -(longint'(1) << (shift - 16)), 4096, 2048};
        cases[7] = '{-32768, -(longint'(1) << (shift - 16)), 4096, -4096};

        // products: P_Q takes the case in one block and P_I in the next
        for (int form = 0; form < 2; form++) begin
          block = 2 * (3 * batch + n) + form;
          words.delete();
          for (int k = 0; k < 8; k++)
            for (int l = 0; l < 8; l++) begin
              x1 = cases[(k + l) % 8][0];
              y1 = cases[(k + l) % 8][1];
              x2 = cases[(k + l) % 8][2];
              y2 = cases[(k + l) % 8][3];
              if (form == 0) begin
                memory_word = {16'(x1), 16'(x2)};
                register_word = {16'(y2), 16'(y1)};
              end else if (y2 != -32768) begin
                memory_word = {16'(x1), 16'(x2)};
                register_word = {16'(y1), 16'(-y2)};
              end else begin
                memory_word = {16'(x1), 16'(-x2)};
                register_word = {16'(y1), 16'(y2)};
              end
              words.push_back(memory_word);
              staged_registers[l][k] = register_word;
            end
          write_memory(64 * block, words);
          load_registers(0, 8);
          op = operation(OP_DEMAP);
          op.base = 12'(64 * block);
          op.count = 9'd7;
          op.flags = 4'b1000;
          op.shift = 2'(n);
          for (int k = 0; k < 8; k++)
            for (int l = 0; l < 8; l++) begin
              memory_word = words[8 * k + l];
              register_word = shadow_registers[l][k];
              if ((form == 0 ? product_q(memory_word, register_word) : product_i(memory_word, register_word)) !=
                  cases[(k + l) % 8][0] * cases[(k + l) % 8][1] + cases[(k + l) % 8][2] * cases[(k + l) % 8][3])
                fail("round_sticky: product case built wrong");
              push_symbol({round16(product_i(memory_word, register_word), shift),
                           round16(product_q(memory_word, register_word), shift)});
            end
          send(op);
        end

        // accumulators: 2^33 and 2^30 with a tie at the guard bit and bit 24 set in some lanes
        block = 18 + 3 * batch + n;
        words.delete();
        for (int l = 0; l < 8; l++) begin
          sum_i[l] = 0;
          sum_q[l] = 0;
        end
        for (int k = 0; k < 8; k++)
          for (int l = 0; l < 8; l++) begin
            selected = (l + shift) % 4;
            case (k)
              0, 1, 2, 3: begin memory_word = 32'h8000_8000; register_word = 32'h8000_8000; end
              4: begin memory_word = 32'h8000_0000; register_word = 32'h8000_0000; end
              5: begin memory_word = 32'h8000_0000;
                       register_word = {16'(-(longint'(1) << (shift - 16))), 16'(-(longint'(1) << (shift - 16)))}; end
              6: begin memory_word = 32'h1000_0000;
                       register_word = {selected[0] ? 16'h1000 : 16'h0000, selected[1] ? 16'h1000 : 16'h0000}; end
              default: begin memory_word = 32'h0; register_word = 32'h1234_5678; end
            endcase
            words.push_back(memory_word);
            staged_registers[l][k] = register_word;
            sum_i[l] += product_i(memory_word, register_word);
            sum_q[l] += product_q(memory_word, register_word);
          end
        write_memory(64 * block, words);
        load_registers(0, 8);
        op = operation(OP_MAC);
        op.base = 12'(64 * block);
        op.count = 9'd7;
        op.flags = 4'b1000;
        push_op(op, 0);
        op = operation(OP_ACCREAD);
        op.rd = 5'd0;
        op.shift = 2'(n);
        push_op(op, 0);
        for (int l = 0; l < 8; l++) shadow_registers[l][0] = {round16(sum_i[l], shift), round16(sum_q[l], shift)};
        show_registers(0, 1, 8'hFF);
      end
    end
    check_drained("round_sticky");
  endtask

  task automatic push_empty(int opcode, int flags);
    operation_t op;
    op = operation(opcode);
    op.mask = 8'h00;
    op.base = 12'h600;
    op.count = 9'd5;
    op.flags = 4'(flags);
    push_op(op, 0);
  endtask

  // operations with an empty mask among others
  task automatic run_empty_mask();
    logic [31:0] words[$];
    longint sum_i[8];
    longint sum_q[8];
    operation_t op;
    int opcodes[6] = '{OP_STORE, OP_MAC, OP_LOAD, OP_DEMAP, OP_MUL, OP_ACCREAD};
    directed_setup();
    for (int i = 0; i < 64; i++) words.push_back($urandom & 32'h3FFF_3FFF);
    write_memory(12'h600, words);
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 7; k++) staged_registers[l][k] = $urandom & 32'h3FFF_3FFF;
      staged_registers[l][7] = UNIT_WORD;
    end
    load_registers(0, 8);
    op = operation(OP_MAC);
    op.base = 12'h600;
    op.count = 9'd7;
    op.flags = 4'b1000;
    push_op(op, 0);
    for (int l = 0; l < 8; l++) begin
      sum_i[l] = 0;
      sum_q[l] = 0;
      for (int k = 0; k < 8; k++) begin
        sum_i[l] += product_i(shadow_memory[12'h600 + 8 * k + l], shadow_registers[l][k]);
        sum_q[l] += product_q(shadow_memory[12'h600 + 8 * k + l], shadow_registers[l][k]);
      end
    end

    // alone, then checked after the block has gone idle
    foreach (opcodes[i]) begin
      wait_idle();
      push_empty(opcodes[i], opcodes[i] == OP_MAC ? 8 : 2);
      wait_idle();
      repeat (30) begin
        tick();
        if (!idle_seen) fail("opq_idle fell after an empty-mask operation");
      end
      show_registers(0, 2, 8'($urandom) | 8'h01);
    end

    // a burst of empty masks, then operations right behind them
    foreach (opcodes[i]) push_empty(opcodes[i], opcodes[i] == OP_MAC ? 8 : (opcodes[i] == OP_ACCREAD ? 8 : 2));
    show_registers(0, 8, 8'hFF);
    show_memory(12'h600, 8, 8'hFF);
    for (int i = 0; i < 12; i++) begin
      push_empty(opcodes[i % 6], 8);
      show_registers(i % 8, 1, 8'($urandom) | 8'h80);
    end
    op = operation(OP_ACCREAD);
    op.rd = 5'd1;
    op.shift = 2'(UNIT_SHIFT);
    push_op(op, 0);
    for (int l = 0; l < 8; l++) shadow_registers[l][1] = {round16(sum_i[l], 14), round16(sum_q[l], 14)};
    show_registers(0, 8, 8'hFF);
    push_empty(OP_DEMAP, 6);
    check_drained("empty_mask");
  endtask

  // a DEMAP in blocked order is rejected and sends nothing
  task automatic run_blocked_demap();
    logic [31:0] words[$];
    operation_t op;
    operation_t blocked;
    int modulation;
    directed_setup();
    for (int i = 0; i < 64; i++) words.push_back($urandom);
    write_memory(12'h700, words);
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 7; k++) staged_registers[l][k] = {16'(1200 + 97 * l + 31 * k), 4'h0, 12'(8 * k + l)};
      staged_registers[l][7] = UNIT_WORD;
    end
    load_registers(0, 8);

    for (int variant = 0; variant < 12; variant++) begin
      modulation = variant % 4;
      blocked = operation(OP_DEMAP);
      blocked.order = 1'b1;
      blocked.mask = variant % 3 == 2 ? 8'h0F : 8'hFF;
      blocked.mode = 2'(variant % 4 == 3 ? 3 : (variant % 4 == 2 ? 2 : 0));
      blocked.base = 12'h700;
      blocked.stride = blocked.mode == 2 ? 8'd6 : 8'd1;
      blocked.count = 9'(variant < 6 ? 7 : 0);
      blocked.rb = 5'd7;
      blocked.flags = 4'((variant == 5 || variant == 11 ? 8 : 0) | 1 | (modulation << 1));
      blocked.shift = 2'(UNIT_SHIFT);
      op = operation(OP_DEMAP);
      op.mask = variant % 2 == 0 ? 8'hFF : 8'h0F;
      op.base = 12'h700;
      op.count = 9'd6;
      op.rb = 5'd7;
      op.flags = 4'(1 | (modulation << 1));
      op.shift = 2'(UNIT_SHIFT);
      for (int k = 0; k < 7; k++)
        for (int l = 0; l < 8; l++)
          if (op.mask[l]) push_llrs(shadow_memory[12'h700 + 8 * k + l], modulation,
                                   int'(shadow_registers[l][k][31:16]));

      wait_idle();
      push_op(blocked, 0);
      wait_idle();
      push_op(blocked, 0);
      send(op);
      push_op(blocked, 0);
      push_op(blocked, 0);
      show_registers(0, 8, 8'hFF);
    end
    check_drained("blocked_demap");
  endtask

  // core reset in test mode, where rst_n reaches the core past the synchronizer
  task automatic run_test_reset();
    directed_setup();
    for (int l = 0; l < 8; l++)
      for (int k = 0; k < 8; k++) staged_registers[l][k] = $urandom;
    load_registers(0, 8);
    wait_idle();
    test_mode = 1'b1;
    repeat (4) tick();
    core_reset(8);
    ring_write(16'h0100 + 16'(UNIT_SHIFT), 32'd14);
    show_registers(0, 8, 8'hFF);
    wait_idle();
    core_reset(6);
    ring_write(16'h0100 + 16'(UNIT_SHIFT), 32'd14);
    show_registers(0, 8, 8'h5A);
    wait_idle();
    test_mode = 1'b0;
    repeat (4) tick();
    show_registers(0, 8, 8'hA5);
    check_drained("test_reset");
  endtask

  // rst_n falls 300 ps before a clk edge while both streams move
  task automatic run_reset_assert();
    logic [31:0] words[$];
    logic [31:0] samples[$];
    operation_t op;
    operation_t sample;
    bit at_fall[3];
    bit past_edge[4][3];
    longint rise_cycle;
    int ready_edge;
    int tready_edge;
    bit tvalid_at_ready;
    directed_setup();
    for (int i = 0; i < 512; i++) words.push_back($urandom);
    write_memory(12'h000, words);
    for (int l = 0; l < 8; l++) staged_registers[l][7] = UNIT_WORD;
    load_registers(7, 1);
    wait_idle();
    watch_outputs = 1'b1;

    // traffic: a long symbol-output demap and a sample stream with gaps
    gap_percent = 30;
    for (int j = 0; j < 64; j++) beat_data.push_back({$urandom, $urandom, $urandom, $urandom});
    for (int j = 0; j < 64; j++) beat_section.push_back(section);
    sample = operation(OP_SAMPLE);
    sample.base = 12'h800;
    sample.count = 9'd63;
    push_op(sample, 0);
    op = operation(OP_DEMAP);
    op.base = 12'h000;
    op.count = 9'd63;
    op.rb = 5'd7;
    op.flags = 4'b1001;
    op.shift = 2'(UNIT_SHIFT);
    for (int k = 0; k < 64; k++)
      for (int l = 0; l < 8; l++) push_symbol(words[8 * k + l]);
    send(op);
    repeat (40) tick();

    @(posedge clk);
    #(period_ns - 0.3);
    at_fall = '{opq_ready, sin_tready, llr_tvalid};
    rst_n = 1'b0;
    opq_valid <= 1'b0;
    for (int e = 0; e < 4; e++) begin
      tick();
      past_edge[e] = '{opq_ready, sin_tready, llr_tvalid};
      $display("reset_assert: opq_ready, sin_tready, llr_tvalid %b%b%b after edge %0d of the fall", past_edge[e][0],
               past_edge[e][1], past_edge[e][2], e + 1);
    end
    section++;
    if (!(at_fall[0] && at_fall[1] && at_fall[2]))
      fail("reset_assert: the traffic did not hold opq_ready, sin_tready and llr_tvalid high at the reset");
    if (past_edge[3][0] || past_edge[3][1] || past_edge[3][2])
      fail($sformatf("opq_ready, sin_tready, llr_tvalid %b%b%b after edge 4 of the reset", past_edge[3][0],
                     past_edge[3][1], past_edge[3][2]));

    // with the queue empty and nothing offered, only the reset can lower opq_ready
    if (!(past_edge[0][0] && past_edge[1][0] && past_edge[2][0]))
      fail($sformatf("opq_ready fell before edge 4 of the reset: %b%b%b after edges 1 to 3", past_edge[0][0],
                     past_edge[1][0], past_edge[2][0]));
    repeat (8) tick();
    #(period_ns * 0.21);
    rst_n = 1'b1;
    rise_cycle = cycle;

    // the first cycle with opq_ready high takes an operation, the first with sin_tready a beat
    gap_percent = 0;
    samples.delete();
    for (int j = 0; j < 8; j++) begin
      beat_data.push_back({$urandom, $urandom, $urandom, $urandom});
      beat_section.push_back(section);
      for (int i = 0; i < 4; i++) samples.push_back(beat_data[beat_data.size() - 1][32 * i +: 32]);
    end
    foreach (samples[i]) shadow_memory[12'hC00 + i] = samples[i];
    sample.base = 12'hC00;
    sample.count = 9'd7;
    ready_edge = -1;
    tready_edge = -1;
    fork
      push_op(sample, 0);
      for (int e = 1; e <= 60 && tready_edge < 0; e++) begin
        tick();
        if (opq_ready && ready_edge < 0) ready_edge = e;
        if (sin_tready && tready_edge < 0) begin
          tready_edge = e;
          tvalid_at_ready = sin_tvalid;
        end
      end
    join
    $display("reset_assert: opq_ready rose at edge %0d after rst_n rose, taken at edge %0d; sin_tready rose at edge %0d",
             ready_edge, accept_cycle - rise_cycle, tready_edge);
    if (ready_edge != 22) fail($sformatf("opq_ready rose at clk edge %0d after rst_n rose, want 22", ready_edge));
    if (accept_cycle - rise_cycle != ready_edge + 1) fail("operation not taken in the first cycle of opq_ready");
    if (tready_edge < 0 || !tvalid_at_ready) fail("no beat offered when sin_tready first rose");
    tick();
    if (samples_taken != 1) fail("first sample beat not taken in the first cycle of sin_tready");
    ring_write(16'h0100 + 16'(UNIT_SHIFT), 32'd14);
    push_op(operation(OP_WAIT), 0);
    show_memory(12'hC00, 4, 8'hFF);
    wait_idle();
    watch_outputs = 1'b0;
    check_drained("reset_assert");
  endtask

  // modulo loads with MOD_LENGTH written after MOD_OFFSET, every lane wrapping
  task automatic run_modulo_lengths();
    logic [31:0] words[$];
    int lengths[5] = '{37, 1, 2001, 5001, 4095};
    int offsets[5] = '{5, 0, 1234, 4000, 17};
    int strides[5] = '{1, 1, 37, 255, 131};
    logic [7:0] masks[5] = '{8'hFF, 8'hFF, 8'hFF, 8'h80, 8'hFF};
    int address;
    operation_t op;
    directed_setup();
    for (int i = 0; i < 4096; i++) words.push_back(i == UNIT_ADDRESS ? UNIT_WORD : $urandom);
    write_memory(12'h000, words);

    foreach (lengths[i]) begin
      wait_idle();
      ring_write(16'h0111, 32'(offsets[i]));
      ring_write(16'h0110, 32'(lengths[i]));
      op = operation(OP_LOAD);
      op.mask = masks[i];
      op.mode = 2'd1;
      op.base = 12'h400;
      op.stride = 8'(strides[i]);
      op.count = 9'd7;
      push_op(op, 0);
      for (int k = 0; k < 8; k++)
        for (int l = 0; l < 8; l++)
          if (masks[i][l]) begin
            address = (12'h400 + (offsets[i] + (8 * k + l) * strides[i]) % lengths[i]) % 4096;
            shadow_registers[l][k] = shadow_memory[address];
          end
      show_registers(0, 8, 8'hFF);
    end
    check_drained("modulo_lengths");
  endtask

  function automatic int blocked_address(int mode, int base, int stride, int steps, int lane, int step);
    int element;
    int width;
    int reversed;
    element = lane * steps + (step + lane) % steps;
    if (mode == 0) return (base + element * stride) % 4096;
    width = stride % 16 >= 3 && stride % 16 <= 12 ? stride % 16 : 12;
    reversed = element;
    for (int i = 0; i < width; i++) reversed[i] = element[width - 1 - i];
    return (base + reversed) % 4096;
  endfunction

  // blocked-order MACs of more than 128 steps, so each lane's block index passes 127 before it wraps
  task automatic run_blocked_long();
    logic [31:0] words[$];
    int modes[4] = '{0, 0, 0, 2};
    int bases[4] = '{12'h000, 12'h010, 12'h003, 12'h000};
    int strides[4] = '{1, 1, 3, 11};
    int steps[4] = '{129, 300, 130, 256};
    longint sum_i;
    longint sum_q;
    logic [31:0] word;
    operation_t op;
    directed_setup();
    for (int i = 0; i < 3584; i++)
      words.push_back({16'($urandom_range(200)) - 16'd100, 16'($urandom_range(200)) - 16'd100});
    write_memory(12'h000, words);
    for (int l = 0; l < 8; l++) staged_registers[l][7] = UNIT_WORD;
    load_registers(7, 1);

    foreach (steps[i]) begin
      op = operation(OP_MAC);
      op.mode = 2'(modes[i]);
      op.order = 1'b1;
      op.base = 12'(bases[i]);
      op.stride = 8'(strides[i]);
      op.count = 9'(steps[i] - 1);
      op.rb = 5'd7;
      op.flags = 4'b1001;
      push_op(op, 0);
      op = operation(OP_ACCREAD);
      op.rd = 5'd0;
      op.shift = 2'(UNIT_SHIFT);
      push_op(op, 0);
      for (int l = 0; l < 8; l++) begin
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < steps[i]; k++) begin
          word = shadow_memory[blocked_address(modes[i], bases[i], strides[i], steps[i], l, k)];
          sum_i += product_i(word, UNIT_WORD);
          sum_q += product_q(word, UNIT_WORD);
        end
        shadow_registers[l][0] = {round16(sum_i, 14), round16(sum_q, 14)};
      end
      show_registers(0, 1, 8'hFF);
    end
    check_drained("blocked_long");
  endtask

  task automatic run_directed(string name);
    $display("directed run %s from cycle %0d", name, cycle);
    case (name)
      "qam_points": run_qam_points();
      "llr_partial": run_llr_partial();
      "blocked_demap": run_blocked_demap();
      "reset_assert": run_reset_assert();
      "ring_reset_write": run_ring_reset_write();
      "lane_replay": run_lane_replay();
      "round_sticky": run_round_sticky();
      "empty_mask": run_empty_mask();
      "test_reset": run_test_reset();
      "modulo_lengths": run_modulo_lengths();
      "blocked_long": run_blocked_long();
      "ring_gap": run_ring_gap();
      "ring_core_reset": run_ring_core_reset();
      "ring_slow_reset": run_ring_slow_reset();
      default: begin
        fail($sformatf("unknown run %s", name));
        finish_run();
      end
    endcase
  endtask

  function automatic bit is_directed(string name);
    return name inside {"qam_points", "llr_partial", "blocked_demap", "reset_assert", "ring_reset_write",
                        "lane_replay", "round_sticky", "empty_mask", "test_reset", "modulo_lengths",
                        "blocked_long", "ring_gap", "ring_core_reset", "ring_slow_reset"};
  endfunction

  task automatic load_script(string path);
    int fd;
    int count;
    string line;
    string key;
    logic [127:0] data;
    logic [15:0] keep;
    int last;
    int file_section;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    file_section = 0;
    while ($fgets(line, fd) > 0) begin
      key = "";
      count = $sscanf(line, "%s", key);
      if (count < 1 || key.len() == 0 || key.getc(0) == "#") continue;
      if (key == "beat") begin
        count = $sscanf(line, "%s %h", key, data);
        beat_data.push_back(data);
        beat_section.push_back(file_section);
      end else if (key == "llr") begin
        count = $sscanf(line, "%s %h %h %d", key, data, keep, last);
        expected_data.push_back(data);
        expected_keep.push_back(keep);
        expected_last.push_back(last != 0);
        expected_section.push_back(file_section);
      end else begin
        commands.push_back(line);
        if (key == "rstcore" || key == "rstrefuse" || key == "rstcross") file_section++;
      end
    end
    $fclose(fd);
  endtask

  task automatic run_command(string line);
    string key;
    int count;
    logic [63:0] word;
    int a;
    int b;
    int c;
    int d;
    logic [15:0] register;
    logic [31:0] value;
    logic [31:0] got;
    logic [3:0][15:0] frame;
    logic [3:0][15:0] want;
    logic [3:0][15:0] out;
    logic [15:0] words [8];
    logic [15:0] words2 [16];
    logic [7:0][15:0] out2;
    logic [7:0][15:0] want2;
    bit complete;
    longint start;
    string name;
    count = $sscanf(line, "%s", key);
    if (key == "op") begin
      count = $sscanf(line, "%s %h %d", key, word, a);
      push_op(word, a);
    end else if (key == "idle") begin
      wait_idle();
    end else if (key == "cycles") begin
      count = $sscanf(line, "%s %d", key, a);
      repeat (a) tick();
    end else if (key == "quiet") begin
      count = $sscanf(line, "%s %d", key, a);
      wait_idle();
      repeat (a) begin
        tick();
        if (!idle_seen) begin
          fail("opq_idle fell with nothing queued");
          break;
        end
      end
    end else if (key == "ringw") begin
      count = $sscanf(line, "%s %h %h", key, register, value);
      ring_write(register, value);
    end else if (key == "ringr") begin
      count = $sscanf(line, "%s %h %h", key, register, value);
      ring_read(register, got);
      if (got !== value) fail($sformatf("ring read of %h gave %h, want %h", register, got, value));
    end else if (key == "ringf") begin
      count = $sscanf(line, "%s %h %h %h %h %h %h %h %h", key, words[0], words[1], words[2], words[3], words[4],
                      words[5], words[6], words[7]);
      frame = {words[0], words[1], words[2], words[3]};
      want = {words[4], words[5], words[6], words[7]};
      ring_frame(frame, out, complete);
      check_frame("frame", out, complete, want);
      configure_frame(frame, want[3]);
    end else if (key == "ringpair") begin
      for (int i = 0; i < 16; i++) begin
        count = $sscanf(line.substr(9 + 5 * i, 12 + 5 * i), "%h", words2[i]);
      end
      ring_pair({words2[0], words2[1], words2[2], words2[3], words2[4], words2[5], words2[6], words2[7]}, out2,
                complete);
      want2 = {words2[8], words2[9], words2[10], words2[11], words2[12], words2[13], words2[14], words2[15]};
      configure_frame({words2[0], words2[1], words2[2], words2[3]}, words2[8]);
      configure_frame({words2[4], words2[5], words2[6], words2[7]}, words2[12]);
      if (!complete) fail("back-to-back frames not forwarded one ring cycle later");
      else if (out2 !== want2) fail($sformatf("back-to-back frames: ring sent %h, want %h", out2, want2));
    end else if (key == "ready") begin
      count = $sscanf(line, "%s %d", key, ready_percent);
    end else if (key == "readylow") begin
      count = $sscanf(line, "%s %d", key, a);
      ready_low_cycles = a;
    end else if (key == "gap") begin
      count = $sscanf(line, "%s %d", key, gap_percent);
    end else if (key == "testmode") begin
      count = $sscanf(line, "%s %d", key, a);
      test_mode = 1'(a);
    end else if (key == "timed") begin
      count = $sscanf(line, "%s %d %h %d", key, a, word, b);
      wait_idle();
      push_op(word, b);
      start = accept_cycle;
      wait_idle();
      durations[a] = cycle - start;
      $display("duration %0d: %0d cycles", a, durations[a]);
    end else if (key == "figure") begin
      // A timed operation runs from the edge that takes it to the first edge that sees opq_idle again. The
      // figure divides the extra work of the longer operation by its extra cycles, so fixed latency cancels.
      name = "";
      count = $sscanf(line, "%s %s %d %d %d", key, name, a, b, c);
      if (durations[a] <= durations[b]) fail("figure: durations out of order");
      else $display("FIGURE %s %0.3f", name, real'(c) / real'(durations[a] - durations[b]));
    end else if (key == "durdiff") begin
      count = $sscanf(line, "%s %d %d %d %d", key, a, b, c, d);
      start = durations[a] - durations[b];
      $display("duration difference %0d - %0d: %0d cycles, model %0d", a, b, start, c);
      if (start > longint'(c + d) || start < longint'(c - d))
        fail($sformatf("duration %0d less %0d is %0d cycles, want %0d within %0d", a, b, start, c, d));
    end else if (key == "power") begin
      // the power script measures each run between these two lines
      name = "";
      count = $sscanf(line, "%s %s", key, name);
      power_window = name == "start";
      $display("POWER MARK %s %s cycle %0d", test_name, name, cycle);
    end else if (key == "replays") begin
      // Every replay waits at least the one cycle after its lane lost, and the step's lanes are served one bank
      // access per cycle, so the extra cycles less one for every other replay bound the longest wait.
      count = $sscanf(line, "%s %d %d %d", key, a, b, c);
      start = durations[a] - durations[b];
      $display("replays of duration %0d: %0d in %0d extra cycles, so none issued more than %0d cycles after it lost", a,
               c, start, start - longint'(c - 1));
      if (start < longint'(c)) begin
        fail($sformatf("duration %0d is %0d cycles over %0d, fewer than its %0d replays", a, start, b, c));
      end else begin
        if (start - longint'(c - 1) > replay_delay_max) replay_delay_max = start - longint'(c - 1);
        if (start > longint'(c))
          fail($sformatf("duration %0d takes %0d cycles more than %0d for %0d replays, so a replay issued late", a,
                         start, b, c));
      end
    end else if (key == "beatsby") begin
      count = $sscanf(line, "%s %d", key, a);
      start = cycle;
      while (samples_taken < samples_owed) begin
        tick();
        if (cycle - start > longint'(a)) begin
          fail($sformatf("sample beats still waiting %0d cycles after the stream started", a));
          break;
        end
      end
      $display("sample stream taken in %0d cycles", cycle - start);
    end else if (key == "rstcore") begin
      count = $sscanf(line, "%s %d", key, a);
      core_reset(a);
    end else if (key == "rstrefuse") begin
      count = $sscanf(line, "%s %d %h %h", key, a, register, value);
      core_reset_refusal(a, register, value);
    end else if (key == "rstcross") begin
      count = $sscanf(line, "%s %d %h %h", key, a, register, value);
      core_reset_crossing(a, register, value);
    end else if (key == "rstring") begin
      count = $sscanf(line, "%s %d %h %h", key, a, register, value);
      ring_reset_in_frame(a, register, value);
    end else if (key == "rstringframe") begin
      count = $sscanf(line, "%s %h %h", key, register, value);
      ring_reset_with_frame(register, value);
    end else if (key == "ringcross") begin
      count = $sscanf(line, "%s %d %h %h", key, a, register, value);
      ring_reset_crossing(a, register, value);
      configure(register, value, 1'b0);
    end else begin
      fail($sformatf("unknown command: %s", line));
      finish_run();
    end
  endtask

  initial begin : main
    string path;
    string names[$];
    int from;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));

    // a script, directed runs or both, as in +test=resets,reset_assert
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    if (!is_directed(names[0])) begin
      path = names[0] == "random" ? $sformatf("tests/cases/random_%0d.txt", seed) : {"tests/cases/", names[0], ".txt"};
      load_script(path);
      void'(names.pop_front());
    end
    $display("test %s: %0d commands, %0d sample beats, %0d LLR beats", test_name, commands.size(), beat_data.size(),
             expected_data.size());

    // power-up: both resets, released at odd phases
    // They start high and fall ahead of the first clock edges, so the synchronizers clear asynchronously and the
    // reset latencies count from a real fall. The ring reset spans four ring_clk edges, so ring_out_valid is checked.
    #(period_ns * 0.2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) tick();
    #(period_ns * 0.29);
    rst_n = 1'b1;
    repeat (4) ring_tick();
    #3.1;
    ring_rst_n = 1'b1;
    repeat (4) ring_tick();

    foreach (commands[i]) run_command(commands[i]);

    wait_idle();
    repeat (40) tick();
    if (expected_index != expected_data.size())
      fail($sformatf("%0d expected LLR beats never came", expected_data.size() - expected_index));
    if (beat_index != beat_data.size())
      fail($sformatf("%0d sample beats never taken", beat_data.size() - beat_index));

    foreach (names[i]) run_directed(names[i]);
    finish_run();
  end

endmodule
