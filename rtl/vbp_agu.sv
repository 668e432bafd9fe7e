module vbp_agu (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  lane_id,
  input  logic [12:0] mod_length,
  input  logic [11:0] mod_offset,
  input  logic        decode_advance,
  input  logic        decode_first,
  input  logic        decode_access,
  input  logic [1:0]  decode_mode,
  input  logic        decode_order,
  input  logic [11:0] decode_base,
  input  logic [7:0]  decode_stride,
  input  logic [8:0]  decode_count,
  input  logic [11:0] decode_index,
  input  logic        address_advance,
  output logic [11:0] address,
  output logic        address_ready
);

  localparam logic [1:0] LINEAR = 2'd0;
  localparam logic [1:0] MODULO = 2'd1;
  localparam logic [1:0] BITREV = 2'd2;
  localparam logic [1:0] INDEXED = 2'd3;

  // modulo set-up schedule, in cycles after the first step enters the address stage
  localparam int SETUP_CYCLES = 12;

  // two restoring steps of x mod L, shifting in two bits
  function automatic logic [12:0] reduce_two(input logic [12:0] remainder, input logic [1:0] bits,
                                             input logic [12:0] modulus);
    logic [13:0] value;
    value = {1'b0, remainder};
    for (int i = 1; i >= 0; i--) begin
      value = {value[12:0], bits[i]};
      if (value >= {1'b0, modulus}) begin
        value = value - {1'b0, modulus};
      end
    end
    reduce_two = value[12:0];
  endfunction

  function automatic logic [12:0] modular_add(input logic [12:0] x, input logic [12:0] y, input logic [12:0] modulus);
    logic [13:0] sum;
    sum = {1'b0, x} + {1'b0, y};
    if (sum >= {1'b0, modulus}) begin
      sum = sum - {1'b0, modulus};
    end
    modular_add = sum[12:0];
  endfunction

  // low width bits of value in reverse order, upper bits kept
  function automatic logic [11:0] reverse_low(input logic [11:0] value, input logic [3:0] width);
    logic [11:0] reversed;
    for (int i = 0; i < 12; i++) begin
      reversed[i] = value[11-i];
    end
    reversed = reversed >> (4'd12 - width);
    for (int i = 0; i < 12; i++) begin
      reverse_low[i] = (4'(i) < width) ? reversed[i] : value[i];
    end
  endfunction

  // first element of the lane, found in the decode stage
  logic [9:0]  steps;
  logic [11:0] lane_block;
  logic [2:0]  lane_offset;
  logic [11:0] start_element;
  logic [11:0] next_element;
  logic        start_wraps;
  logic [8:0]  next_block_index;

  assign steps = {1'b0, decode_count} + 10'd1;
  assign lane_block = {9'd0, lane_id} * {2'd0, steps};
  assign lane_offset = (decode_count >= 9'd7) ? lane_id : lane_id % (decode_count[2:0] + 3'd1);
  assign start_element = decode_order ? lane_block + {9'd0, lane_offset} : {9'd0, lane_id};
  assign next_element = decode_order ? lane_block + {8'd0, {1'b0, lane_offset} + 4'd1} : {9'd0, lane_id} + 12'd8;
  assign start_wraps = decode_order & ({6'd0, lane_offset} == decode_count);
  assign next_block_index = start_wraps ? 9'd0 : {6'd0, lane_offset} + 9'd1;

  // address stage
  logic        address_first;
  logic [1:0]  address_mode;
  logic        address_order;
  logic [11:0] address_base;
  logic [7:0]  address_stride;
  logic [8:0]  address_count;
  logic [11:0] address_lane_block;
  logic [2:0]  address_lane_offset;
  logic [11:0] address_start_element;
  logic [11:0] address_next_element;
  logic [8:0]  address_next_block_index;
  logic        address_start_wraps;
  logic [11:0] address_index;
  logic        address_clk;
  logic        start_clk;
  logic        index_clk;

  vbp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (decode_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  vbp_clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((decode_advance & decode_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  vbp_clock_gate u_index_gate (
    .clk         (clk),
    .enable      ((decode_advance & (decode_mode == INDEXED)) | reset),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge address_clk) begin
    address_first <= decode_first;
    address_mode <= decode_mode;
    address_order <= decode_order;
    address_base <= decode_base;
    address_stride <= decode_stride;
    address_count <= decode_count;
  end

  always_ff @(posedge start_clk) begin
    address_lane_block <= lane_block;
    address_lane_offset <= lane_offset;
    address_start_element <= start_element;
    address_next_element <= next_element;
    address_next_block_index <= next_block_index;
    address_start_wraps <= start_wraps;
  end

  always_ff @(posedge index_clk) begin
    address_index <= decode_index;
  end

  // running element position, or offset in the buffer
  logic [12:0] position;
  logic [12:0] block_start;
  logic [12:0] step_size;
  logic [8:0]  block_index;
  logic        block_wrap;
  logic [12:0] modulus;
  logic [3:0]  reverse_width;
  logic [11:0] first_product;
  logic [11:0] next_product;
  logic [19:0] block_product;
  logic [12:0] element_scale;
  logic [12:0] element_step;
  logic [11:0] next_position;
  logic [12:0] first_block_start;
  logic [11:0] position_now;
  logic [11:0] offset;
  logic [12:0] sum_left;
  logic [12:0] sum_right;
  logic [12:0] modular_sum;
  logic        running_clk;

  assign modulus = (mod_length == 13'd0) ? 13'd4096 : mod_length;
  assign reverse_width = (address_stride[3:0] >= 4'd3 && address_stride[3:0] <= 4'd12) ? address_stride[3:0] : 4'd12;
  assign block_wrap = address_order & (block_index == address_count);

  // products needed once, in the first step
  assign first_product = 12'(address_start_element * address_stride);
  assign next_product = 12'(address_next_element * address_stride);
  assign block_product = address_lane_block * address_stride;
  assign element_scale = (address_mode == BITREV) ? 13'd1 : {5'd0, address_stride};
  assign element_step = address_order ? element_scale : element_scale << 3;
  assign next_position = (address_mode == BITREV) ? address_next_element : next_product;
  assign first_block_start = (address_mode == BITREV) ? {1'b0, address_lane_block}
                                                       : {1'b0, block_product[11:0]};

  // address of the step in the address stage
  assign position_now = (address_first & (address_mode == BITREV)) ? address_start_element : position[11:0];

  always_comb begin
    if (address_mode == INDEXED) begin
      offset = address_index;
    end else if (address_first & (address_mode == LINEAR)) begin
      offset = first_product;
    end else if (address_mode == BITREV) begin
      offset = reverse_low(position_now, reverse_width);
    end else begin
      offset = position_now;
    end
  end

  assign address = address_base + offset;

  // Modulo set-up holds the first step in the address stage for twelve cycles. Reducer A takes
  // MOD_OFFSET plus the lane's block offset modulo L, two bits a cycle, while reducer B takes the
  // stride, the first offset in the block and the interleaved step in turn.
  logic        setup_start;
  logic        setup_busy;
  logic [SETUP_CYCLES-1:0] setup_cycle;
  logic [19:0] setup_operand;
  logic [2:0]  first_offset;
  logic [15:0] offset_product;
  logic [15:0] offset_product_q;
  logic [1:0]  stride_bits;
  logic [12:0] reduce_b_remainder;
  logic [1:0]  reduce_b_bits;
  logic [12:0] reduced_a;
  logic [12:0] reduced_b;
  logic        setup_clk;

  assign setup_start = decode_advance & decode_first & decode_access & (decode_mode == MODULO);
  assign setup_busy = |setup_cycle;
  assign address_ready = ~setup_busy;
  assign first_offset = address_order ? address_lane_offset : lane_id;
  assign offset_product = {13'd0, first_offset} * {3'd0, step_size};

  // one-hot set-up phase
  always_comb begin
    stride_bits = address_stride[1:0];
    if (setup_cycle[1]) begin
      stride_bits = address_stride[7:6];
    end
    if (setup_cycle[2]) begin
      stride_bits = address_stride[5:4];
    end
    if (setup_cycle[3]) begin
      stride_bits = address_stride[3:2];
    end
  end

  always_comb begin
    reduce_b_remainder = step_size;
    reduce_b_bits = stride_bits;
    if (setup_cycle[6]) begin
      reduce_b_remainder = {1'b0, offset_product_q[15:4]};
      reduce_b_bits = offset_product_q[3:2];
    end
    if (setup_cycle[7]) begin
      reduce_b_remainder = position;
      reduce_b_bits = offset_product_q[1:0];
    end
    if (setup_cycle[8]) begin
      reduce_b_remainder = {1'b0, step_size[12:1]};
      reduce_b_bits = {step_size[0], 1'b0};
    end
    if (setup_cycle[9]) begin
      reduce_b_bits = 2'b00;
    end
  end

  assign reduced_a = reduce_two(block_start, setup_operand[19:18], modulus);
  assign reduced_b = reduce_two(reduce_b_remainder, reduce_b_bits, modulus);

  // one modular adder for the running steps and the last set-up cycle
  assign sum_left = setup_busy ? block_start : position;
  assign sum_right = setup_busy ? position : step_size;
  assign modular_sum = modular_add(sum_left, sum_right, modulus);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_cycle <= '0;
    end else begin
      setup_cycle <= {setup_cycle[SETUP_CYCLES-2:0], setup_start};
    end
  end

  vbp_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (setup_cycle[0]) begin
      setup_operand <= {8'd0, mod_offset} + (address_order ? block_product : 20'd0);
    end else begin
      setup_operand <= setup_operand << 2;
    end
    if (setup_cycle[5]) begin
      offset_product_q <= offset_product;
    end
  end

  vbp_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (address_advance | setup_busy | reset),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    if (setup_busy) begin
      if (setup_cycle[0]) begin
        block_start <= 13'd0;
        step_size <= 13'd0;
      end else if (~setup_cycle[SETUP_CYCLES-1]) begin
        block_start <= reduced_a;
      end
      if ((|setup_cycle[4:1]) | ((setup_cycle[8] | setup_cycle[9]) & ~address_order)) begin
        step_size <= reduced_b;
      end
      if (setup_cycle[6] | setup_cycle[7]) begin
        position <= reduced_b;
      end
      if (setup_cycle[SETUP_CYCLES-1]) begin
        position <= modular_sum;
        block_index <= {6'd0, address_lane_offset};
      end
    end else if (address_mode == MODULO) begin
      position <= block_wrap ? block_start : modular_sum;
      block_index <= block_wrap ? 9'd0 : block_index + 9'd1;
    end else if (address_first) begin
      position <= address_start_wraps ? first_block_start : {1'b0, next_position};
      block_start <= first_block_start;
      step_size <= element_step;
      block_index <= address_next_block_index;
    end else begin
      position <= block_wrap ? block_start : position + step_size;
      block_index <= block_wrap ? 9'd0 : block_index + 9'd1;
    end
  end

endmodule
