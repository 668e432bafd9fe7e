module vbp_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [2:0]  write_select,
  input  logic [12:0] write_data,
  output logic        write_acknowledge,
  output logic [19:0] round_shift,
  output logic        cfg_valid,
  output logic        cfg_addr,
  output logic [12:0] cfg_data
);

  logic       request_low;
  logic       request_seen_low;
  logic       apply;
  logic       tile_write;
  logic       bus_clk;
  logic [3:0] shift_enable;

  // the request is synchronized low-active, so that a reset reads it as high. after a reset the core first waits
  // for the request to be low, and a request raised before or during the reset is never applied.
  vbp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (!write_request),
    .sync_out (request_low)
  );

  // four-phase handshake
  assign apply = request_seen_low & !request_low & !write_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
      write_acknowledge <= 1'b0;
    end else begin
      request_seen_low <= request_seen_low | request_low;
      write_acknowledge <= apply | (write_acknowledge & !request_low);
    end
  end

  // rounding shifts
  for (genvar n = 0; n < 4; n++) begin : g_shift
    logic       shift_clk;
    logic [4:0] shift;

    assign shift_enable[n] = !rst_n | (apply & (write_select == 3'(n)));

    vbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      if (!rst_n) begin
        shift <= 5'd15;
      end else begin
        shift <= write_data[4:0];
      end
    end

    assign round_shift[5*n +: 5] = shift;
  end

  // tile configuration bus
  assign tile_write = apply & (write_select[2:1] == 2'b10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= tile_write;
    end
  end

  vbp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (tile_write),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_addr <= write_select[0];
    cfg_data <= write_data;
  end

endmodule
