module vbp_xbar_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         want,
  input  logic [3:0]   bank,
  input  logic         read_grant,
  input  logic         step_done,
  input  logic         member,
  input  logic [511:0] bank_read_data,
  output logic         rsp_valid,
  output logic [31:0]  rsp_data
);

  logic [15:0] read_bank;
  logic        read_taken;
  logic        step_returned;
  logic        bank_clk;
  logic        return_clk;
  logic [31:0] selected;

  // bank of the request in the slot, one-hot so that the sram data pass a single and-or level
  vbp_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (want),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    read_bank <= 16'd1 << bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      step_returned <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_taken <= read_grant;
      step_returned <= step_done & member;
      rsp_valid <= step_returned;
    end
  end

  // the return register loads only in the cycle after a read, because an idle bank drives no valid data
  vbp_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_comb begin
    selected = 32'd0;
    for (int b = 0; b < 16; b++) begin
      selected = selected | ({32{read_bank[b]}} & bank_read_data[32*b +: 32]);
    end
  end

  always_ff @(posedge return_clk) begin
    rsp_data <= selected;
  end

endmodule
