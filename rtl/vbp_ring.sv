module vbp_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        block_reset_n,
  input  logic        core_reset_n,
  output logic        write_request,
  output logic [2:0]  write_select,
  output logic [12:0] write_data,
  input  logic        write_acknowledge
);

  localparam logic [31:0] IDENTIFIER = 32'h5642_0001;

  logic        core_view_clear_n;
  logic        core_running;
  logic        acknowledge_seen;
  logic        hunting;
  logic        dropped;
  logic        hunt_next;
  logic        word_valid;
  logic [1:0]  word;
  logic        header;
  logic [7:0]  hop;
  logic [1:0]  command;
  logic        taken;
  logic        accept_read;
  logic        accept_write;
  logic        crossing;
  logic        frame_read;
  logic        frame_write;
  logic        launch;
  logic [1:0]  read_select;
  logic [31:0] read_value;
  logic [15:0] forward;
  logic        write_target_enable;
  logic        read_target_enable;
  logic        write_data_enable;
  logic        forward_clk;
  logic        write_target_clk;
  logic        read_target_clk;
  logic        write_data_clk;
  logic [2:0]  target;

  // The node's view of the core reset clears asynchronously with rst_n at the port, which the core reset follows
  // three clk edges later, and is released through two ring_clk flops after the core reset ends. The node so refuses
  // writes from the fall of rst_n and sees a core reset shorter than a ring_clk cycle. A fall close to an edge can
  // leave frame_write, launch, write_request or an acknowledge bit unresolved for that cycle, and each of them is
  // cleared or ignored in the next one.
  assign core_view_clear_n = block_reset_n & core_reset_n;

  vbp_reset_sync u_core_view (
    .clk       (ring_clk),
    .rst_n_in  (core_view_clear_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  // the handshake synchronizer keeps sampling through a ring reset, so that the node sees the true handshake state
  // in the first cycle after the reset ends
  vbp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (write_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // frame position
  // After a ring reset that ends inside a frame, or an idle cycle inside a frame, words are dropped up to the first
  // idle cycle after a dropped word, so a gap of any length drops the rest of the frame.
  assign word_valid = ring_in_valid & !hunting;
  assign hunt_next = ring_in_valid ? hunting : (hunting ? !dropped : (word != 2'd0));

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      hunting <= ring_in_valid;
      dropped <= ring_in_valid;
      word <= 2'd0;
    end else begin
      hunting <= hunt_next;
      dropped <= hunt_next & (dropped | (hunting & ring_in_valid));
      word <= word_valid ? word + 2'd1 : 2'd0;
    end
  end

  // header
  assign header = word_valid & (word == 2'd0);
  assign hop = ring_in_data[15:8];
  assign command = ring_in_data[7:6];
  assign taken = header & (hop == 8'd0);
  assign crossing = launch | write_request | acknowledge_seen;
  assign accept_read = taken & (command == 2'd2);
  assign accept_write = taken & (command == 2'd1) & core_running & !crossing;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      launch <= 1'b0;
      write_request <= 1'b0;
    end else begin
      frame_read <= accept_read | (frame_read & word_valid & (word != 2'd3));
      frame_write <= core_running & (accept_write | (frame_write & word_valid & (word != 2'd3)));
      launch <= core_running & write_data_enable & (write_select[2:1] != 2'b11);
      write_request <= core_running & (launch | (write_request & !acknowledge_seen));
    end
  end

  // register address
  always_comb begin
    case (ring_in_data)
      16'h0100: target = 3'd0;
      16'h0101: target = 3'd1;
      16'h0102: target = 3'd2;
      16'h0103: target = 3'd3;
      16'h0110: target = 3'd4;
      16'h0111: target = 3'd5;
      default:  target = 3'd7;
    endcase
  end

  assign write_target_enable = frame_write & word_valid & (word == 2'd1);
  assign read_target_enable = frame_read & word_valid & (word == 2'd1);
  assign write_data_enable = frame_write & word_valid & (word == 2'd3);

  vbp_clock_gate u_write_target_gate (
    .clk         (ring_clk),
    .enable      (write_target_enable),
    .test_enable (scan_en),
    .gated_clk   (write_target_clk)
  );

  always_ff @(posedge write_target_clk) begin
    write_select <= target;
  end

  vbp_clock_gate u_read_target_gate (
    .clk         (ring_clk),
    .enable      (read_target_enable),
    .test_enable (scan_en),
    .gated_clk   (read_target_clk)
  );

  always_ff @(posedge read_target_clk) begin
    read_select <= {ring_in_data == 16'h0001, ring_in_data == 16'h0000};
  end

  vbp_clock_gate u_write_data_gate (
    .clk         (ring_clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= ring_in_data[12:0];
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (read_select[0]) begin
      read_value = IDENTIFIER;
    end
    if (read_select[1]) begin
      read_value = {30'd0, crossing, core_running};
    end
  end

  // forwarded word
  always_comb begin
    forward = ring_in_data;
    if (header) begin
      forward = {hop - 8'd1, command, ring_in_data[5] | accept_read | accept_write, ring_in_data[4:0]};
    end
    if (frame_read & (word == 2'd2)) begin
      forward = read_value[31:16];
    end
    if (frame_read & (word == 2'd3)) begin
      forward = read_value[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  vbp_clock_gate u_forward_gate (
    .clk         (ring_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    ring_out_data <= forward;
  end

endmodule
