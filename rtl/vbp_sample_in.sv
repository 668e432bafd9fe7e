module vbp_sample_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         arm_valid,
  input  logic [9:0]   arm_group,
  input  logic [8:0]   arm_count,
  output logic         armed,
  output logic         idle,
  input  logic         sin_tvalid,
  output logic         sin_tready,
  input  logic [127:0] sin_tdata,
  output logic         writer_valid,
  output logic [9:0]   writer_group,
  output logic [127:0] writer_data,
  output logic         writer_reserve,
  input  logic         writer_grant
);

  logic [9:0]   beats_left;
  logic [9:0]   next_group;
  logic         push;
  logic         pop;
  logic         stream_enable;
  logic         stream_clk;
  logic [1:0]   write_pointer;
  logic [3:0]   read_select;
  logic [2:0]   queued;
  logic [2:0]   queued_next;
  logic         left_after;
  logic [3:0]   waiting;
  logic [3:0]   waiting_next;
  logic [127:0] entry_data [4];
  logic [9:0]   entry_group [4];

  assign push = sin_tvalid & sin_tready;
  assign pop = writer_grant;
  assign armed = beats_left != 10'd0;
  assign idle = !armed & (queued == 3'd0);

  // stream position
  assign stream_enable = arm_valid | push | !rst_n;

  vbp_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      beats_left <= 10'd0;
    end else if (arm_valid) begin
      beats_left <= {1'b0, arm_count} + 10'd1;
    end else begin
      beats_left <= beats_left - 10'd1;
    end
  end

  always_ff @(posedge stream_clk) begin
    next_group <= arm_valid ? arm_group : next_group + 10'd1;
  end

  // beat queue
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic         entry_enable;
    logic [127:0] data;
    logic [9:0]   group;

    assign entry_enable = push & (write_pointer == 2'(i));

    vbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= sin_tdata;
      group <= next_group;
    end

    assign entry_data[i] = data;
    assign entry_group[i] = group;
  end

  // head of the queue, selected by a one-hot read pointer
  always_comb begin
    writer_data = '0;
    writer_group = '0;
    for (int i = 0; i < 4; i++) begin
      writer_data = writer_data | (entry_data[i] & {128{read_select[i]}});
      writer_group = writer_group | (entry_group[i] & {10{read_select[i]}});
    end
  end

  assign writer_valid = queued != 3'd0;
  assign queued_next = queued + {2'd0, push} - {2'd0, pop};

  // a beat is taken only while the writer is armed, so an arm never meets a push.
  assign left_after = arm_valid | (push ? (beats_left != 10'd1) : armed);

  // reservation after eight cycles of waiting or with three beats queued
  assign waiting_next = (writer_valid & !pop) ? waiting + {3'd0, !waiting[3]} : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_select <= 4'b0001;
      queued <= 3'd0;
      waiting <= 4'd0;
      writer_reserve <= 1'b0;
      sin_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_select <= pop ? {read_select[2:0], read_select[3]} : read_select;
      queued <= queued_next;
      waiting <= waiting_next;
      writer_reserve <= (queued_next != 3'd0) & (waiting_next[3] | (queued_next >= 3'd3));
      sin_tready <= left_after & (queued_next != 3'd4);
    end
  end

endmodule
