module vbp_cmac #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 issue,
  input  logic                 issue_accumulate,
  input  logic                 issue_read,
  input  logic                 issue_clear,
  input  logic                 issue_conj_memory,
  input  logic                 issue_conj_register,
  input  logic [31:0]          issue_memory,
  input  logic [31:0]          issue_register,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  output logic                 result_valid,
  output logic [39:0]          result_i,
  output logic [39:0]          result_q,
  output logic [TAG_WIDTH-1:0] result_tag,
  output logic                 busy
);

  // Radix-4 Booth rows of a signed 16x16 product, the last row holding the negation bits. The
  // sign extension is folded into a leading {~s, s, s} on the first row and {1, ~s} on the others.
  function automatic logic [8:0][31:0] booth_rows(input logic [15:0] multiplicand, input logic [15:0] multiplier);
    logic [16:0] recoded;
    logic [2:0]  digit;
    logic [16:0] selected;
    logic        sign;
    recoded = {multiplier, 1'b0};
    booth_rows = '0;
    for (int i = 0; i < 8; i++) begin
      digit = recoded[2*i +: 3];
      if (digit[1] ^ digit[0]) begin
        selected = {multiplicand[15], multiplicand};
      end else if (digit == 3'b100 || digit == 3'b011) begin
        selected = {multiplicand, 1'b0};
      end else begin
        selected = '0;
      end
      selected = selected ^ {17{digit[2]}};
      sign = selected[16];
      if (i == 0) begin
        booth_rows[i] = {13'd0, ~sign, sign, sign, selected[15:0]};
      end else begin
        booth_rows[i] = 32'({1'b1, ~sign, selected[15:0]}) << (2 * i);
      end
      booth_rows[8][2*i] = digit[2];
    end
  endfunction

  function automatic logic [1:0][31:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // nine rows to two in four levels of 3:2 compressors
  function automatic logic [1:0][31:0] product_rows(input logic [15:0] multiplicand, input logic [15:0] multiplier);
    logic [8:0][31:0] rows;
    logic [1:0][31:0] level1a;
    logic [1:0][31:0] level1b;
    logic [1:0][31:0] level1c;
    logic [1:0][31:0] level2a;
    logic [1:0][31:0] level2b;
    logic [1:0][31:0] level3;
    rows = booth_rows(multiplicand, multiplier);
    level1a = compress(rows[0], rows[1], rows[2]);
    level1b = compress(rows[3], rows[4], rows[5]);
    level1c = compress(rows[6], rows[7], rows[8]);
    level2a = compress(level1a[0], level1a[1], level1b[0]);
    level2b = compress(level1b[1], level1c[0], level1c[1]);
    level3 = compress(level2a[0], level2a[1], level2b[0]);
    product_rows = compress(level3[0], level3[1], level2b[1]);
  endfunction

  // stage valids
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic e4_valid;

  // step control carried along the stages
  logic                 e1_accumulate;
  logic                 e1_read;
  logic                 e1_clear;
  logic                 e1_conj_memory;
  logic                 e1_conj_register;
  logic [TAG_WIDTH-1:0] e1_tag;
  logic                 e2_accumulate;
  logic                 e2_read;
  logic                 e2_clear;
  logic                 e2_conj_memory;
  logic                 e2_conj_register;
  logic [TAG_WIDTH-1:0] e2_tag;
  logic                 e3_accumulate;
  logic                 e3_read;
  logic                 e3_clear;
  logic                 e3_conj_memory;
  logic                 e3_conj_register;
  logic [TAG_WIDTH-1:0] e3_tag;
  logic                 e4_accumulate;
  logic                 e4_read;
  logic                 e4_clear;
  logic [TAG_WIDTH-1:0] e4_tag;

  // operands and partial results
  logic [31:0]      e1_memory;
  logic [31:0]      e1_register;
  logic [1:0][31:0] rows_ac;
  logic [1:0][31:0] rows_bd;
  logic [1:0][31:0] rows_ad;
  logic [1:0][31:0] rows_bc;
  logic [1:0][31:0] e2_rows_ac;
  logic [1:0][31:0] e2_rows_bd;
  logic [1:0][31:0] e2_rows_ad;
  logic [1:0][31:0] e2_rows_bc;
  logic [31:0]      e3_ac;
  logic [31:0]      e3_bd;
  logic [31:0]      e3_ad;
  logic [31:0]      e3_bc;
  logic             subtract_bd;
  logic [32:0]      term_ac;
  logic [32:0]      term_bd;
  logic [32:0]      term_ad;
  logic [32:0]      term_bc;
  logic [32:0]      cross_i;
  logic [32:0]      cross_q;
  logic [32:0]      e4_cross_i;
  logic [32:0]      e4_cross_q;
  logic [39:0]      acc_i;
  logic [39:0]      acc_q;
  logic [39:0]      acc_start_i;
  logic [39:0]      acc_start_q;
  logic [39:0]      acc_sum_i;
  logic [39:0]      acc_sum_q;

  logic e1_control_clk;
  logic e1_operand_clk;
  logic e2_clk;
  logic e3_clk;
  logic e4_clk;
  logic result_clk;
  logic acc_clk;
  logic acc_write;
  logic result_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      e1_valid <= issue;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      result_valid <= result_load;
    end
  end

  assign busy = e1_valid | e2_valid | e3_valid | e4_valid | result_valid;

  // operand registers, loaded only for products
  vbp_clock_gate u_e1_control_gate (
    .clk         (clk),
    .enable      (issue | reset),
    .test_enable (scan_en),
    .gated_clk   (e1_control_clk)
  );

  vbp_clock_gate u_e1_operand_gate (
    .clk         (clk),
    .enable      ((issue & ~issue_read) | reset),
    .test_enable (scan_en),
    .gated_clk   (e1_operand_clk)
  );

  always_ff @(posedge e1_control_clk) begin
    e1_accumulate <= issue_accumulate;
    e1_read <= issue_read;
    e1_clear <= issue_clear;
    e1_conj_memory <= issue_conj_memory;
    e1_conj_register <= issue_conj_register;
    e1_tag <= issue_tag;
  end

  always_ff @(posedge e1_operand_clk) begin
    e1_memory <= issue_memory;
    e1_register <= issue_register;
  end

  // E1 partial products
  assign rows_ac = product_rows(e1_memory[31:16], e1_register[31:16]);
  assign rows_bd = product_rows(e1_memory[15:0], e1_register[15:0]);
  assign rows_ad = product_rows(e1_memory[31:16], e1_register[15:0]);
  assign rows_bc = product_rows(e1_memory[15:0], e1_register[31:16]);

  vbp_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_rows_ac <= rows_ac;
    e2_rows_bd <= rows_bd;
    e2_rows_ad <= rows_ad;
    e2_rows_bc <= rows_bc;
    e2_accumulate <= e1_accumulate;
    e2_read <= e1_read;
    e2_clear <= e1_clear;
    e2_conj_memory <= e1_conj_memory;
    e2_conj_register <= e1_conj_register;
    e2_tag <= e1_tag;
  end

  // E2 products
  vbp_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_ac <= e2_rows_ac[0] + e2_rows_ac[1];
    e3_bd <= e2_rows_bd[0] + e2_rows_bd[1];
    e3_ad <= e2_rows_ad[0] + e2_rows_ad[1];
    e3_bc <= e2_rows_bc[0] + e2_rows_bc[1];
    e3_accumulate <= e2_accumulate;
    e3_read <= e2_read;
    e3_clear <= e2_clear;
    e3_conj_memory <= e2_conj_memory;
    e3_conj_register <= e2_conj_register;
    e3_tag <= e2_tag;
  end

  // E3 cross terms, a negated term as its one's complement plus a carry in
  assign subtract_bd = ~(e3_conj_memory ^ e3_conj_register);
  assign term_ac = {e3_ac[31], e3_ac};
  assign term_bd = {e3_bd[31], e3_bd} ^ {33{subtract_bd}};
  assign term_ad = {e3_ad[31], e3_ad} ^ {33{e3_conj_register}};
  assign term_bc = {e3_bc[31], e3_bc} ^ {33{e3_conj_memory}};
  assign cross_i = term_ac + term_bd + {32'd0, subtract_bd};
  assign cross_q = term_ad + term_bc + {32'd0, e3_conj_register} + {32'd0, e3_conj_memory};

  vbp_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_cross_i <= cross_i;
    e4_cross_q <= cross_q;
    e4_accumulate <= e3_accumulate;
    e4_read <= e3_read;
    e4_clear <= e3_clear;
    e4_tag <= e3_tag;
  end

  // E4 accumulate
  assign acc_start_i = e4_clear ? 40'd0 : acc_i;
  assign acc_start_q = e4_clear ? 40'd0 : acc_q;
  assign acc_sum_i = acc_start_i + {{7{e4_cross_i[32]}}, e4_cross_i};
  assign acc_sum_q = acc_start_q + {{7{e4_cross_q[32]}}, e4_cross_q};

  // accumulators keep their contents through reset
  assign acc_write = e4_valid & ~reset & (e4_accumulate | (e4_read & e4_clear));

  vbp_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_write),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (e4_accumulate) begin
      acc_i <= acc_sum_i;
      acc_q <= acc_sum_q;
    end else begin
      acc_i <= 40'd0;
      acc_q <= 40'd0;
    end
  end

  // result for E5: a product, or the accumulators read out
  assign result_load = e4_valid & ~e4_accumulate;

  vbp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (e4_read) begin
      result_i <= acc_i;
      result_q <= acc_q;
    end else begin
      result_i <= {{7{e4_cross_i[32]}}, e4_cross_i};
      result_q <= {{7{e4_cross_q[32]}}, e4_cross_q};
    end
    result_tag <= e4_tag;
  end

endmodule
