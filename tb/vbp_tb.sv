module vbp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         ring_rst_n = 1'b0;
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

  string   test_name = "";
  int      seed = 1;
  real     period_ns = 1.176;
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
  int      fall_edges = -2;
  int      rise_edges = -1;
  longint  release_cycle = 0;
  longint  durations[int];

  longint  ring_cycle = 0;
  bit      ring_active = 1'b0;
  int      ring_quiet = 0;
  int      ring_fall_edges = 0;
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
    forever #5.0 ring_clk = ~ring_clk;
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
    in_reset = (!rst_n && fall_edges >= 3) || (rst_n && rise_edges >= 0 && rise_edges <= (test_mode ? 14 : 16));
    if (rst_n && rise_edges == 17) release_cycle = cycle;

    // nothing is taken or sent in reset
    // Ports are checked from the third edge after rst_n falls and through the sixteenth edge after it rises,
    // because the interface allows two edges to react and keeps the core in reset for 2 + 16 cycles. In test
    // mode the release skips the two synchronizer stages.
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
    if (llr_tvalid && llr_tready) begin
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
    if (section_changed) begin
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
    if (ready_low_cycles > 0) begin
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
    if (!ring_rst_n && ring_fall_edges >= 2 && ring_out_valid) fail("ring_out_valid high in ring reset");
    else if (ring_out_valid && ring_quiet >= 2) fail($sformatf("ring word %h outside a frame", ring_out_data));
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
    pending_idle_check = opcode == 3'd7 || (opcode != 3'd0 && word[60:53] != 8'h00);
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
  endtask

  // core reset at an odd phase; the section ends once outputs must be quiet
  task automatic core_reset(int hold);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    opq_valid <= 1'b0;
    tick();
    tick();
    section++;
    repeat (hold - 2) tick();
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
    ring_tick();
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
    ring_tick();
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
    ring_tick();
    ring_tick();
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
    end else if (key == "ringpair") begin
      for (int i = 0; i < 16; i++) begin
        count = $sscanf(line.substr(9 + 5 * i, 12 + 5 * i), "%h", words2[i]);
      end
      ring_pair({words2[0], words2[1], words2[2], words2[3], words2[4], words2[5], words2[6], words2[7]}, out2,
                complete);
      want2 = {words2[8], words2[9], words2[10], words2[11], words2[12], words2[13], words2[14], words2[15]};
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
    end else begin
      fail($sformatf("unknown command: %s", line));
      finish_run();
    end
  endtask

  initial begin : main
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    path = test_name == "random" ? $sformatf("tests/cases/random_%0d.txt", seed) : {"tests/cases/", test_name, ".txt"};
    load_script(path);
    $display("test %s: %0d commands, %0d sample beats, %0d LLR beats", test_name, commands.size(), beat_data.size(),
             expected_data.size());

    // power-up: both resets, released at odd phases
    repeat (20) tick();
    #(period_ns * 0.29);
    rst_n = 1'b1;
    #7.3;
    ring_rst_n = 1'b1;
    ring_tick();

    foreach (commands[i]) run_command(commands[i]);

    wait_idle();
    repeat (40) tick();
    if (expected_index != expected_data.size())
      fail($sformatf("%0d expected LLR beats never came", expected_data.size() - expected_index));
    if (beat_index != beat_data.size())
      fail($sformatf("%0d sample beats never taken", beat_data.size() - beat_index));
    finish_run();
  end

endmodule
