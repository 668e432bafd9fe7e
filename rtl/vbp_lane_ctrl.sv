module vbp_lane_ctrl #(
  parameter int RF_ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [2:0]                    lane_id,
  input  logic                          stall,
  input  logic                          op_valid,
  input  logic [2:0]                    op_code,
  input  logic [1:0]                    op_mode,
  input  logic                          op_order,
  input  logic [11:0]                   op_base,
  input  logic [7:0]                    op_stride,
  input  logic [8:0]                    op_count,
  input  logic [4:0]                    op_rd,
  input  logic [4:0]                    op_ra,
  input  logic [4:0]                    op_rb,
  input  logic [3:0]                    op_flags,
  input  logic [7:0]                    op_mask,
  input  logic [8:0]                    op_step,
  input  logic [4:0]                    op_shift,
  output logic                          decode_advance,
  output logic                          decode_first,
  output logic                          decode_access,
  output logic [1:0]                    decode_mode,
  output logic                          decode_order,
  output logic [11:0]                   decode_base,
  output logic [7:0]                    decode_stride,
  output logic [8:0]                    decode_count,
  output logic [11:0]                   decode_index,
  output logic                          address_advance,
  input  logic [11:0]                   address,
  input  logic                          address_ready,
  output logic [$clog2(RF_ENTRIES)-1:0] read_index_a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   read_data_a,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [$clog2(RF_ENTRIES)-1:0] read_index_b,
  input  logic [31:0]                   read_data_b,
  output logic                          load_write,
  output logic [$clog2(RF_ENTRIES)-1:0] load_index,
  output logic [31:0]                   load_data,
  output logic                          req_valid,
  output logic                          req_access,
  output logic                          req_write,
  output logic [11:0]                   req_addr,
  output logic [31:0]                   req_wdata,
  input  logic                          rsp_valid,
  input  logic [31:0]                   rsp_data,
  output logic                          issue,
  output logic                          issue_accumulate,
  output logic                          issue_read,
  output logic                          issue_clear,
  output logic                          issue_conj_memory,
  output logic                          issue_conj_register,
  output logic [31:0]                   issue_memory,
  output logic [31:0]                   issue_register,
  output logic                          issue_demap,
  output logic [$clog2(RF_ENTRIES)-1:0] issue_rd,
  output logic [4:0]                    issue_shift,
  output logic [15:0]                   issue_reliability,
  output logic [1:0]                    issue_modulation,
  output logic                          issue_symbol_output,
  output logic                          issue_end,
  output logic                          busy
);

  localparam int INDEX_WIDTH = $clog2(RF_ENTRIES);
  localparam int QUEUE_DEPTH = 8;
  localparam int CONTEXT_WIDTH = 60 + INDEX_WIDTH;

  localparam logic [2:0] WAIT = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;
  localparam logic [2:0] STORE = 3'd2;
  localparam logic [2:0] MAC = 3'd3;
  localparam logic [2:0] MUL = 3'd4;
  localparam logic [2:0] ACCREAD = 3'd5;
  localparam logic [2:0] DEMAP = 3'd6;
  localparam logic [2:0] SAMPLE = 3'd7;

  // register number modulo RF_ENTRIES, for numbers below 32 and at least 8 entries
  function automatic logic [INDEX_WIDTH-1:0] register_number(input logic [4:0] number);
    logic [5:0] value;
    value = {1'b0, number};
    for (int i = 0; i < 3; i++) begin
      if (value >= 6'(RF_ENTRIES)) begin
        value = value - 6'(RF_ENTRIES);
      end
    end
    register_number = INDEX_WIDTH'(value);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] next_register(input logic [INDEX_WIDTH-1:0] index);
    next_register = (index == INDEX_WIDTH'(RF_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // decode stage, the tile's input register of the operation bus
  logic                   decode_valid;
  logic [2:0]             decode_code;
  logic [4:0]             decode_rd;
  logic [4:0]             decode_ra;
  logic [4:0]             decode_rb;
  logic [3:0]             decode_flags;
  logic [8:0]             decode_step;
  logic [4:0]             decode_shift;
  logic                   decode_last;
  logic                   decode_take;
  logic                   participates;
  logic                   decode_clk;
  logic [INDEX_WIDTH-1:0] index_rd;
  logic [INDEX_WIDTH-1:0] running_ra;
  logic [INDEX_WIDTH-1:0] running_rb;
  logic [INDEX_WIDTH-1:0] running_rd;
  logic                   running_clk;

  // address stage
  logic                   address_valid;
  logic [2:0]             address_code;
  logic [2:0]             address_flags;
  logic [4:0]             address_shift;
  logic [INDEX_WIDTH-1:0] address_rd;
  logic                   address_last;
  logic [31:0]            address_operand;
  logic [15:0]            address_reliability;
  logic                   address_control_clk;
  logic                   address_operand_clk;
  logic                   address_reliability_clk;
  logic                   request_clk;
  logic                   store_data_clk;

  // steps between the request register and their return
  logic [QUEUE_DEPTH-1:0][CONTEXT_WIDTH-1:0] queue;
  logic [3:0]                                write_pointer;
  logic [3:0]                                read_pointer;
  logic                                      queue_empty;
  logic [CONTEXT_WIDTH-1:0]                  context_in;
  logic [CONTEXT_WIDTH-1:0]                  head;
  logic [2:0]                                head_code;
  logic [INDEX_WIDTH-1:0]                    head_rd;
  logic [2:0]                                head_flags;
  logic [4:0]                                head_shift;
  logic                                      head_last;
  logic [31:0]                               head_operand;
  logic [15:0]                               head_reliability;
  logic                                      head_product;

  // load return, written in W
  logic load_valid;
  logic load_capture;
  logic load_clk;

  assign participates = op_valid & op_mask[lane_id] & (op_code != WAIT) & (op_code != SAMPLE);
  assign address_advance = address_valid & ~stall & address_ready;
  assign decode_advance = decode_valid & ~stall & (~address_valid | address_advance);
  assign decode_take = ~decode_valid | decode_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      address_valid <= 1'b0;
      req_valid <= 1'b0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      load_valid <= 1'b0;
    end else begin
      if (decode_take) begin
        decode_valid <= participates;
      end
      if (decode_advance) begin
        address_valid <= 1'b1;
      end else if (address_advance) begin
        address_valid <= 1'b0;
      end
      req_valid <= address_advance;
      write_pointer <= write_pointer + {3'd0, address_advance};
      read_pointer <= read_pointer + {3'd0, rsp_valid};
      load_valid <= load_capture;
    end
  end

  assign busy = decode_valid | address_valid | req_valid | ~queue_empty | load_valid;

  vbp_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      ((decode_take & participates) | reset),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_code <= op_code;
    decode_mode <= op_mode;
    decode_order <= op_order;
    decode_base <= op_base;
    decode_stride <= op_stride;
    decode_count <= op_count;
    decode_rd <= op_rd;
    decode_ra <= op_ra;
    decode_rb <= op_rb;
    decode_flags <= op_flags;
    decode_step <= op_step;
    decode_shift <= op_shift;
  end

  assign decode_first = decode_step == 9'd0;
  assign decode_last = decode_step == decode_count;
  assign decode_access = decode_code != ACCREAD;
  assign decode_index = read_data_a[11:0];

  // running register numbers, from the first step of the operation
  assign read_index_a = decode_first ? register_number(decode_ra) : running_ra;
  assign read_index_b = (decode_first | decode_flags[0]) ? register_number(decode_rb) : running_rb;
  assign index_rd = decode_first ? register_number(decode_rd) : running_rd;

  vbp_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (decode_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_ra <= next_register(read_index_a);
    running_rb <= next_register(read_index_b);
    running_rd <= next_register(index_rd);
  end

  // address stage
  vbp_clock_gate u_address_control_gate (
    .clk         (clk),
    .enable      (decode_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (address_control_clk)
  );

  vbp_clock_gate u_address_operand_gate (
    .clk         (clk),
    .enable      ((decode_advance & (decode_code != LOAD) & (decode_code != ACCREAD)) | reset),
    .test_enable (scan_en),
    .gated_clk   (address_operand_clk)
  );

  vbp_clock_gate u_address_reliability_gate (
    .clk         (clk),
    .enable      ((decode_advance & (decode_code == DEMAP)) | reset),
    .test_enable (scan_en),
    .gated_clk   (address_reliability_clk)
  );

  // the clear flag of MAC applies to its first step only
  always_ff @(posedge address_control_clk) begin
    address_code <= decode_code;
    address_flags <= {decode_flags[3] & ((decode_code != MAC) | decode_first), decode_flags[2:1]};
    address_shift <= decode_shift;
    address_rd <= index_rd;
    address_last <= decode_last;
  end

  always_ff @(posedge address_operand_clk) begin
    address_operand <= read_data_b;
  end

  always_ff @(posedge address_reliability_clk) begin
    address_reliability <= read_data_a[31:16];
  end

  // request register, held in a stall with req_valid low
  vbp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (address_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  vbp_clock_gate u_store_data_gate (
    .clk         (clk),
    .enable      ((address_advance & (address_code == STORE)) | reset),
    .test_enable (scan_en),
    .gated_clk   (store_data_clk)
  );

  always_ff @(posedge request_clk) begin
    req_access <= address_code != ACCREAD;
    req_write <= address_code == STORE;
    req_addr <= address;
  end

  always_ff @(posedge store_data_clk) begin
    req_wdata <= address_operand;
  end

  // context queue, written with the request and read at its return
  assign context_in = {address_code, address_rd, address_flags, address_shift, address_last, address_operand,
                       address_reliability};
  assign queue_empty = write_pointer == read_pointer;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic                     entry_clk;
    logic [CONTEXT_WIDTH-1:0] entry;

    vbp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((address_advance & (write_pointer[2:0] == 3'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= context_in;
    end

    assign queue[e] = entry;
  end

  assign head = queue[read_pointer[2:0]];
  assign head_reliability = head[15:0];
  assign head_operand = head[47:16];
  assign head_last = head[48];
  assign head_shift = head[53:49];
  assign head_flags = head[56:54];
  assign head_rd = head[57 +: INDEX_WIDTH];
  assign head_code = head[CONTEXT_WIDTH-1 -: 3];
  assign head_product = (head_code == MAC) | (head_code == MUL);

  // return capture in T
  assign load_capture = rsp_valid & (head_code == LOAD);

  vbp_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_capture | reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_index <= head_rd;
    load_data <= rsp_data;
  end

  assign load_write = load_valid & ~reset;

  assign issue = rsp_valid & (head_product | (head_code == ACCREAD) | (head_code == DEMAP));
  assign issue_accumulate = head_code == MAC;
  assign issue_read = head_code == ACCREAD;
  assign issue_clear = head_flags[2];
  assign issue_conj_memory = head_flags[0] & head_product;
  assign issue_conj_register = head_flags[1] & head_product;
  assign issue_memory = rsp_data;
  assign issue_register = head_operand;
  assign issue_demap = head_code == DEMAP;
  assign issue_rd = head_rd;
  assign issue_shift = head_shift;
  assign issue_reliability = head_reliability;
  assign issue_modulation = head_flags[1:0];
  assign issue_symbol_output = head_flags[2];
  assign issue_end = head_last;

endmodule
