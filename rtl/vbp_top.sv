module vbp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         opq_valid,
  output logic         opq_ready,
  input  logic [63:0]  opq_data,
  output logic         opq_idle,
  input  logic         sin_tvalid,
  output logic         sin_tready,
  input  logic [127:0] sin_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         sin_tlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [127:0] llr_tdata,
  output logic [15:0]  llr_tkeep,
  output logic         llr_tlast,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // register numbers modulo 8 meet whenever RF_ENTRIES is a multiple of 8
  localparam int TAG_BITS = 3;
  localparam int LLR_BEATS = 20;

  logic         core_sync_n;
  logic         core_held_n;
  logic [4:0]   reset_hold;
  logic         core_reset_n;
  logic         tile_reset_n;
  logic         ring_sync_n;
  logic         ring_reset_n;
  logic         op_valid;
  logic [2:0]   op_code;
  logic [1:0]   op_mode;
  logic         op_order;
  logic [11:0]  op_base;
  logic [7:0]   op_stride;
  logic [8:0]   op_count;
  logic [4:0]   op_rd;
  logic [4:0]   op_ra;
  logic [4:0]   op_rb;
  logic [3:0]   op_flags;
  logic [7:0]   op_mask;
  logic [8:0]   op_step;
  logic [4:0]   op_shift;
  logic [7:0]   lane_enable;
  logic         cfg_valid;
  logic         cfg_addr;
  logic [12:0]  cfg_data;
  logic [19:0]  round_shift;
  logic         arb_stall;
  logic [7:0]   req_valid;
  logic [7:0]   req_access;
  logic [7:0]   req_write;
  logic [95:0]  req_addr;
  logic [255:0] req_wdata;
  logic [7:0]   rsp_valid;
  logic [255:0] rsp_data;
  logic [7:0]   llr_valid;
  logic [127:0] llr_data;
  logic [7:0]   llr_last;
  logic [7:0]   llr_end;
  logic         llr_beat_taken;
  logic         llr_empty;
  logic         arm_valid;
  logic [9:0]   arm_group;
  logic [8:0]   arm_count;
  logic         writer_armed;
  logic         writer_idle;
  logic         writer_valid;
  logic [9:0]   writer_group;
  logic [127:0] writer_data;
  logic         writer_reserve;
  logic         writer_grant;
  logic         write_request;
  logic [2:0]   write_select;
  logic [12:0]  write_data;
  logic         write_acknowledge;
  logic [3:0]   tile_scan_out [8];

  // core reset
  // the synchronizer's output falls at any time, so two more flops resample it before it reaches the hold counter,
  // which makes the assertion synchronous as well. the core stays in reset 16 cycles after the counter starts, and
  // the tiles take it one register later.
  vbp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  vbp_sync #(
    .WIDTH (1)
  ) u_core_reset_hold (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_sync_n),
    .sync_out (core_held_n)
  );

  always_ff @(posedge clk) begin
    if (!core_held_n) begin
      reset_hold <= 5'd0;
      core_reset_n <= 1'b0;
    end else begin
      reset_hold <= reset_hold + {4'd0, !reset_hold[4]};
      core_reset_n <= reset_hold[4];
    end
  end

  always_ff @(posedge clk) begin
    tile_reset_n <= core_reset_n;
  end

  // ring reset
  // resampled in the same way, since the ring node uses it as a synchronous reset
  vbp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_n)
  );

  vbp_sync #(
    .WIDTH (1)
  ) u_ring_reset_hold (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (ring_sync_n),
    .sync_out (ring_reset_n)
  );

  // operation sequencer
  vbp_sequencer #(
    .TAG_BITS  (TAG_BITS),
    .LLR_BEATS (LLR_BEATS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .opq_valid      (opq_valid),
    .opq_ready      (opq_ready),
    .opq_data       (opq_data),
    .opq_idle       (opq_idle),
    .round_shift    (round_shift),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_mode        (op_mode),
    .op_order       (op_order),
    .op_base        (op_base),
    .op_stride      (op_stride),
    .op_count       (op_count),
    .op_rd          (op_rd),
    .op_ra          (op_ra),
    .op_rb          (op_rb),
    .op_flags       (op_flags),
    .op_mask        (op_mask),
    .op_step        (op_step),
    .op_shift       (op_shift),
    .lane_enable    (lane_enable),
    .arb_stall      (arb_stall),
    .rsp_valid      (rsp_valid),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_beat_taken (llr_beat_taken),
    .llr_empty      (llr_empty),
    .arm_valid      (arm_valid),
    .arm_group      (arm_group),
    .arm_count      (arm_count),
    .writer_armed   (writer_armed),
    .writer_idle    (writer_idle)
  );

  // sample input
  // sin_tlast is taken with each beat and has no use, since the beat count ends a stream.
  vbp_sample_in u_sample_in (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .arm_valid      (arm_valid),
    .arm_group      (arm_group),
    .arm_count      (arm_count),
    .armed          (writer_armed),
    .idle           (writer_idle),
    .sin_tvalid     (sin_tvalid),
    .sin_tready     (sin_tready),
    .sin_tdata      (sin_tdata),
    .writer_valid   (writer_valid),
    .writer_group   (writer_group),
    .writer_data    (writer_data),
    .writer_reserve (writer_reserve),
    .writer_grant   (writer_grant)
  );

  // LLR output
  vbp_llr_out #(
    .BEATS (LLR_BEATS)
  ) u_llr_out (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .lane_valid (llr_valid),
    .lane_data  (llr_data),
    .lane_last  (llr_last),
    .lane_end   (llr_end),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tdata  (llr_tdata),
    .llr_tkeep  (llr_tkeep),
    .llr_tlast  (llr_tlast),
    .beat_taken (llr_beat_taken),
    .empty      (llr_empty)
  );

  // configuration ring
  vbp_ring u_ring (
    .ring_clk          (ring_clk),
    .rst_n             (ring_reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .block_reset_n     (rst_n),
    .core_reset_n      (core_reset_n),
    .write_request     (write_request),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge)
  );

  vbp_config u_config (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .write_request     (write_request),
    .write_select      (write_select),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge),
    .round_shift       (round_shift),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data)
  );

  // memory band
  vbp_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .lane_req_valid  (req_valid),
    .lane_req_access (req_access),
    .lane_req_write  (req_write),
    .lane_req_addr   (req_addr),
    .lane_req_wdata  (req_wdata),
    .arb_stall       (arb_stall),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .writer_valid    (writer_valid),
    .writer_group    (writer_group),
    .writer_data     (writer_data),
    .writer_reserve  (writer_reserve),
    .writer_grant    (writer_grant)
  );

  // lane tiles
  // each tile's four chains join in pairs into two top chains.
  vbp_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[0][2], scan_in[1], tile_scan_out[0][0], scan_in[0]}),
    .scan_out    (tile_scan_out[0]),
    .lane_id     (3'd0),
    .lane_enable (lane_enable[0]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[0]),
    .req_access  (req_access[0]),
    .req_write   (req_write[0]),
    .req_addr    (req_addr[11:0]),
    .req_wdata   (req_wdata[31:0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_data    (rsp_data[31:0]),
    .llr_valid   (llr_valid[0]),
    .llr_data    (llr_data[15:0]),
    .llr_last    (llr_last[0]),
    .llr_end     (llr_end[0])
  );

  vbp_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[1][2], scan_in[3], tile_scan_out[1][0], scan_in[2]}),
    .scan_out    (tile_scan_out[1]),
    .lane_id     (3'd1),
    .lane_enable (lane_enable[1]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[1]),
    .req_access  (req_access[1]),
    .req_write   (req_write[1]),
    .req_addr    (req_addr[23:12]),
    .req_wdata   (req_wdata[63:32]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_data    (rsp_data[63:32]),
    .llr_valid   (llr_valid[1]),
    .llr_data    (llr_data[31:16]),
    .llr_last    (llr_last[1]),
    .llr_end     (llr_end[1])
  );

  vbp_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[2][2], scan_in[5], tile_scan_out[2][0], scan_in[4]}),
    .scan_out    (tile_scan_out[2]),
    .lane_id     (3'd2),
    .lane_enable (lane_enable[2]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[2]),
    .req_access  (req_access[2]),
    .req_write   (req_write[2]),
    .req_addr    (req_addr[35:24]),
    .req_wdata   (req_wdata[95:64]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_data    (rsp_data[95:64]),
    .llr_valid   (llr_valid[2]),
    .llr_data    (llr_data[47:32]),
    .llr_last    (llr_last[2]),
    .llr_end     (llr_end[2])
  );

  vbp_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[3][2], scan_in[7], tile_scan_out[3][0], scan_in[6]}),
    .scan_out    (tile_scan_out[3]),
    .lane_id     (3'd3),
    .lane_enable (lane_enable[3]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[3]),
    .req_access  (req_access[3]),
    .req_write   (req_write[3]),
    .req_addr    (req_addr[47:36]),
    .req_wdata   (req_wdata[127:96]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_data    (rsp_data[127:96]),
    .llr_valid   (llr_valid[3]),
    .llr_data    (llr_data[63:48]),
    .llr_last    (llr_last[3]),
    .llr_end     (llr_end[3])
  );

  vbp_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[4][2], scan_in[9], tile_scan_out[4][0], scan_in[8]}),
    .scan_out    (tile_scan_out[4]),
    .lane_id     (3'd4),
    .lane_enable (lane_enable[4]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[4]),
    .req_access  (req_access[4]),
    .req_write   (req_write[4]),
    .req_addr    (req_addr[59:48]),
    .req_wdata   (req_wdata[159:128]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_data    (rsp_data[159:128]),
    .llr_valid   (llr_valid[4]),
    .llr_data    (llr_data[79:64]),
    .llr_last    (llr_last[4]),
    .llr_end     (llr_end[4])
  );

  vbp_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[5][2], scan_in[11], tile_scan_out[5][0], scan_in[10]}),
    .scan_out    (tile_scan_out[5]),
    .lane_id     (3'd5),
    .lane_enable (lane_enable[5]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[5]),
    .req_access  (req_access[5]),
    .req_write   (req_write[5]),
    .req_addr    (req_addr[71:60]),
    .req_wdata   (req_wdata[191:160]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_data    (rsp_data[191:160]),
    .llr_valid   (llr_valid[5]),
    .llr_data    (llr_data[95:80]),
    .llr_last    (llr_last[5]),
    .llr_end     (llr_end[5])
  );

  vbp_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[6][2], scan_in[13], tile_scan_out[6][0], scan_in[12]}),
    .scan_out    (tile_scan_out[6]),
    .lane_id     (3'd6),
    .lane_enable (lane_enable[6]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[6]),
    .req_access  (req_access[6]),
    .req_write   (req_write[6]),
    .req_addr    (req_addr[83:72]),
    .req_wdata   (req_wdata[223:192]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_data    (rsp_data[223:192]),
    .llr_valid   (llr_valid[6]),
    .llr_data    (llr_data[111:96]),
    .llr_last    (llr_last[6]),
    .llr_end     (llr_end[6])
  );

  vbp_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[7][2], scan_in[15], tile_scan_out[7][0], scan_in[14]}),
    .scan_out    (tile_scan_out[7]),
    .lane_id     (3'd7),
    .lane_enable (lane_enable[7]),
    .op_valid    (op_valid),
    .op_code     (op_code),
    .op_mode     (op_mode),
    .op_order    (op_order),
    .op_base     (op_base),
    .op_stride   (op_stride),
    .op_count    (op_count),
    .op_rd       (op_rd),
    .op_ra       (op_ra),
    .op_rb       (op_rb),
    .op_flags    (op_flags),
    .op_mask     (op_mask),
    .op_step     (op_step),
    .op_shift    (op_shift),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .arb_stall   (arb_stall),
    .req_valid   (req_valid[7]),
    .req_access  (req_access[7]),
    .req_write   (req_write[7]),
    .req_addr    (req_addr[95:84]),
    .req_wdata   (req_wdata[255:224]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_data    (rsp_data[255:224]),
    .llr_valid   (llr_valid[7]),
    .llr_data    (llr_data[127:112]),
    .llr_last    (llr_last[7]),
    .llr_end     (llr_end[7])
  );

  for (genvar t = 0; t < 8; t++) begin : g_scan
    assign scan_out[2*t] = tile_scan_out[t][1];
    assign scan_out[2*t+1] = tile_scan_out[t][3];
  end

endmodule
