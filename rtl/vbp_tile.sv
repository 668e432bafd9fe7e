module vbp_tile #(
  parameter int RF_ENTRIES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [2:0]  lane_id,
  input  logic        lane_enable,
  input  logic        op_valid,
  input  logic [2:0]  op_code,
  input  logic [1:0]  op_mode,
  input  logic        op_order,
  input  logic [11:0] op_base,
  input  logic [7:0]  op_stride,
  input  logic [8:0]  op_count,
  input  logic [4:0]  op_rd,
  input  logic [4:0]  op_ra,
  input  logic [4:0]  op_rb,
  input  logic [3:0]  op_flags,
  input  logic [7:0]  op_mask,
  input  logic [8:0]  op_step,
  input  logic [4:0]  op_shift,
  input  logic        cfg_valid,
  input  logic        cfg_addr,
  input  logic [12:0] cfg_data,
  input  logic        arb_stall,
  output logic        req_valid,
  output logic        req_access,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_last,
  output logic        llr_end
);

  localparam int INDEX_WIDTH = $clog2(RF_ENTRIES);
  localparam int TAG_WIDTH = INDEX_WIDTH + 26;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // reset and port registers on the free-running clock
  logic reset_n_q;
  logic reset;
  logic [2:0] lane_id_q;
  logic lane_enable_q;
  logic stall;
  logic busy;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = test_mode ? ~rst_n : ~reset_n_q;

  // The tile keeps its clock while it holds work or a step of its own is on the bus, and the lane
  // enable from the top only has to lead each step. The enable register has no reset because a
  // lane enable raised in the last reset cycle must open the gate in the first cycle after it.
  always_ff @(posedge clk) begin
    lane_enable_q <= lane_enable | busy | (op_valid & op_mask[lane_id_q]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= arb_stall;
    end
  end

  // configuration registers take every write, whatever the lane enable
  logic        config_clk;
  logic [12:0] mod_length;
  logic [11:0] mod_offset;

  vbp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      mod_length <= 13'd0;
      mod_offset <= 12'd0;
    end else if (!cfg_addr) begin
      mod_length <= cfg_data;
    end else begin
      mod_offset <= cfg_data[11:0];
    end
  end

  // lane clock root
  logic lane_clk;

  vbp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (lane_enable_q | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_id_q <= lane_id;
  end

  // lane control and addresses
  logic                   decode_advance;
  logic                   decode_first;
  logic                   decode_access;
  logic [1:0]             decode_mode;
  logic                   decode_order;
  logic [11:0]            decode_base;
  logic [7:0]             decode_stride;
  logic [8:0]             decode_count;
  logic [11:0]            decode_index;
  logic                   address_advance;
  logic [11:0]            address;
  logic                   address_ready;
  logic [INDEX_WIDTH-1:0] read_index_a;
  logic [INDEX_WIDTH-1:0] read_index_b;
  logic [31:0]            read_data_a;
  logic [31:0]            read_data_b;
  logic                   load_write;
  logic [INDEX_WIDTH-1:0] load_index;
  logic [31:0]            load_data;
  logic                   issue;
  logic                   issue_accumulate;
  logic                   issue_read;
  logic                   issue_clear;
  logic                   issue_conj_memory;
  logic                   issue_conj_register;
  logic [31:0]            issue_memory;
  logic [31:0]            issue_register;
  logic                   issue_demap;
  logic [INDEX_WIDTH-1:0] issue_rd;
  logic [4:0]             issue_shift;
  logic [15:0]            issue_reliability;
  logic [1:0]             issue_modulation;
  logic                   issue_symbol_output;
  logic                   issue_end;
  logic                   control_busy;

  vbp_lane_ctrl #(
    .RF_ENTRIES (RF_ENTRIES)
  ) u_lane_ctrl (
    .clk                 (lane_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .lane_id             (lane_id_q),
    .stall               (stall),
    .op_valid            (op_valid),
    .op_code             (op_code),
    .op_mode             (op_mode),
    .op_order            (op_order),
    .op_base             (op_base),
    .op_stride           (op_stride),
    .op_count            (op_count),
    .op_rd               (op_rd),
    .op_ra               (op_ra),
    .op_rb               (op_rb),
    .op_flags            (op_flags),
    .op_mask             (op_mask),
    .op_step             (op_step),
    .op_shift            (op_shift),
    .decode_advance      (decode_advance),
    .decode_first        (decode_first),
    .decode_access       (decode_access),
    .decode_mode         (decode_mode),
    .decode_order        (decode_order),
    .decode_base         (decode_base),
    .decode_stride       (decode_stride),
    .decode_count        (decode_count),
    .decode_index        (decode_index),
    .address_advance     (address_advance),
    .address             (address),
    .address_ready       (address_ready),
    .read_index_a        (read_index_a),
    .read_data_a         (read_data_a),
    .read_index_b        (read_index_b),
    .read_data_b         (read_data_b),
    .load_write          (load_write),
    .load_index          (load_index),
    .load_data           (load_data),
    .req_valid           (req_valid),
    .req_access          (req_access),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data),
    .issue               (issue),
    .issue_accumulate    (issue_accumulate),
    .issue_read          (issue_read),
    .issue_clear         (issue_clear),
    .issue_conj_memory   (issue_conj_memory),
    .issue_conj_register (issue_conj_register),
    .issue_memory        (issue_memory),
    .issue_register      (issue_register),
    .issue_demap         (issue_demap),
    .issue_rd            (issue_rd),
    .issue_shift         (issue_shift),
    .issue_reliability   (issue_reliability),
    .issue_modulation    (issue_modulation),
    .issue_symbol_output (issue_symbol_output),
    .issue_end           (issue_end),
    .busy                (control_busy)
  );

  vbp_agu u_agu (
    .clk             (lane_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .lane_id         (lane_id_q),
    .mod_length      (mod_length),
    .mod_offset      (mod_offset),
    .decode_advance  (decode_advance),
    .decode_first    (decode_first),
    .decode_access   (decode_access),
    .decode_mode     (decode_mode),
    .decode_order    (decode_order),
    .decode_base     (decode_base),
    .decode_stride   (decode_stride),
    .decode_count    (decode_count),
    .decode_index    (decode_index),
    .address_advance (address_advance),
    .address         (address),
    .address_ready   (address_ready)
  );

  // register file
  logic [15:0]            rounded_i;
  logic [15:0]            rounded_q;
  logic                   result_write;
  logic [INDEX_WIDTH-1:0] result_index;

  vbp_regfile #(
    .ENTRIES (RF_ENTRIES)
  ) u_regfile (
    .clk          (lane_clk),
    .scan_en      (scan_en),
    .read_index_a (read_index_a),
    .read_data_a  (read_data_a),
    .read_index_b (read_index_b),
    .read_data_b  (read_data_b),
    .load_write   (load_write),
    .load_index   (load_index),
    .load_data    (load_data),
    .result_write (result_write),
    .result_index (result_index),
    .result_data  ({rounded_i, rounded_q})
  );

  // E1 to E5
  logic                 result_valid;
  logic [39:0]          result_i;
  logic [39:0]          result_q;
  logic [TAG_WIDTH-1:0] result_tag;
  logic                 cmac_busy;
  logic                 result_demap;
  logic [4:0]           result_shift;
  logic [15:0]          result_reliability;
  logic [1:0]           result_modulation;
  logic                 result_symbol_output;
  logic                 result_end;

  vbp_cmac #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_cmac (
    .clk                 (lane_clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .issue               (issue),
    .issue_accumulate    (issue_accumulate),
    .issue_read          (issue_read),
    .issue_clear         (issue_clear),
    .issue_conj_memory   (issue_conj_memory),
    .issue_conj_register (issue_conj_register),
    .issue_memory        (issue_memory),
    .issue_register      (issue_register),
    .issue_tag           ({issue_demap, issue_rd, issue_shift, issue_reliability, issue_modulation,
                           issue_symbol_output, issue_end}),
    .result_valid        (result_valid),
    .result_i            (result_i),
    .result_q            (result_q),
    .result_tag          (result_tag),
    .busy                (cmac_busy)
  );

  assign {result_demap, result_index, result_shift, result_reliability, result_modulation, result_symbol_output,
          result_end} = result_tag;

  vbp_round u_round_i (
    .value  (result_i),
    .shift  (result_shift),
    .result (rounded_i)
  );

  vbp_round u_round_q (
    .value  (result_q),
    .shift  (result_shift),
    .result (rounded_q)
  );

  assign result_write = result_valid & ~result_demap & ~reset;

  // M1 to M4
  logic demap_busy;

  vbp_demap u_demap (
    .clk           (lane_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .symbol_valid  (result_valid & result_demap),
    .symbol        ({rounded_i, rounded_q}),
    .reliability   (result_reliability),
    .modulation    (result_modulation),
    .symbol_output (result_symbol_output),
    .symbol_end    (result_end),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_end       (llr_end),
    .busy          (demap_busy)
  );

  assign busy = control_busy | cmac_busy | demap_busy;

endmodule
