module vbp_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   lane_req_valid,
  input  logic [7:0]   lane_req_access,
  input  logic [7:0]   lane_req_write,
  input  logic [95:0]  lane_req_addr,
  input  logic [255:0] lane_req_wdata,
  output logic         arb_stall,
  output logic [7:0]   rsp_valid,
  output logic [255:0] rsp_data,
  input  logic         writer_valid,
  input  logic [9:0]   writer_group,
  input  logic [127:0] writer_data,
  input  logic         writer_reserve,
  output logic         writer_grant
);

  localparam int LANES = 8;
  localparam int BANKS = 16;
  localparam int SKID_DEPTH = 3;

  // skid entries hold whole steps, so that lanes with different masks stay aligned
  logic [1:0]  skid_count;
  logic [1:0]  skid_read_pointer;
  logic [1:0]  skid_write_pointer;
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;
  logic [7:0]  skid_member [SKID_DEPTH];
  logic [7:0]  skid_access [SKID_DEPTH];
  logic        skid_write [SKID_DEPTH][LANES];
  logic [11:0] skid_address [SKID_DEPTH][LANES];
  logic [31:0] skid_data [SKID_DEPTH][LANES];

  // next step for the slot
  logic        step_in;
  logic        source_valid;
  logic [7:0]  source_member;
  logic [7:0]  source_access;
  logic        source_write [LANES];
  logic [11:0] source_address [LANES];
  logic [31:0] source_data [LANES];

  // slot
  logic        slot_valid;
  logic [7:0]  slot_want;
  logic [7:0]  slot_member;
  logic [7:0]  slot_write;
  logic [11:0] slot_address [LANES];
  logic [95:0]  slot_address_bus;
  logic [255:0] slot_data_bus;

  // arbitration
  logic        reserve_active;
  logic [7:0]  blocked;
  logic [7:0]  request;
  logic [7:0]  lower;
  logic [7:0]  winner;
  logic [7:0]  joined;
  logic [7:0]  grant;
  logic [7:0]  pending;
  logic [7:0]  group_wanted;
  logic        advance;
  logic        step_done;

  logic [511:0] bank_read_data;

  // skid pointers
  assign step_in = |lane_req_valid;
  assign skid_empty = skid_count == 2'd0;
  assign skid_pop = advance & !skid_empty;
  assign skid_push = step_in & (!advance | !skid_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read_pointer <= 2'd0;
      skid_write_pointer <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_pop) begin
        skid_read_pointer <= skid_read_pointer == 2'd2 ? 2'd0 : skid_read_pointer + 2'd1;
      end
      if (skid_push) begin
        skid_write_pointer <= skid_write_pointer == 2'd2 ? 2'd0 : skid_write_pointer + 2'd1;
      end
    end
  end

  // skid entries
  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic entry_load;
    logic mask_clk;

    assign entry_load = skid_push & (skid_write_pointer == 2'(e));

    vbp_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    logic [7:0] member_q;
    logic [7:0] access_q;

    always_ff @(posedge mask_clk) begin
      member_q <= lane_req_valid;
      access_q <= lane_req_access;
    end

    assign skid_member[e] = member_q;
    assign skid_access[e] = access_q;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic        lane_clk;
      logic        write_q;
      logic [11:0] address_q;
      logic [31:0] data_q;

      vbp_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (entry_load & lane_req_valid[l] & lane_req_access[l]),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        write_q <= lane_req_write[l];
        address_q <= lane_req_addr[12*l +: 12];
        data_q <= lane_req_wdata[32*l +: 32];
      end

      assign skid_write[e][l] = write_q;
      assign skid_address[e][l] = address_q;
      assign skid_data[e][l] = data_q;
    end
  end

  // the oldest skid entry goes first, an arriving step passes straight through an empty skid
  always_comb begin
    source_valid = skid_empty ? step_in : 1'b1;
    source_member = skid_empty ? lane_req_valid : skid_member[skid_read_pointer];
    source_access = skid_empty ? lane_req_access : skid_access[skid_read_pointer];
    for (int l = 0; l < LANES; l++) begin
      source_write[l] = skid_empty ? lane_req_write[l] : skid_write[skid_read_pointer][l];
      source_address[l] = skid_empty ? lane_req_addr[12*l +: 12] : skid_address[skid_read_pointer][l];
      source_data[l] = skid_empty ? lane_req_wdata[32*l +: 32] : skid_data[skid_read_pointer][l];
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_want <= 8'd0;
    end else if (advance) begin
      slot_valid <= source_valid;
      slot_want <= source_member & source_access;
    end else begin
      slot_want <= pending;
    end
  end

  logic member_clk;

  vbp_clock_gate u_member_gate (
    .clk         (clk),
    .enable      (advance & source_valid),
    .test_enable (scan_en),
    .gated_clk   (member_clk)
  );

  always_ff @(posedge member_clk) begin
    slot_member <= source_member;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_slot
    logic        lane_clk;
    logic        write_q;
    logic [11:0] address_q;
    logic [31:0] data_q;

    vbp_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (advance & source_member[l] & source_access[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      write_q <= source_write[l];
      address_q <= source_address[l];
      data_q <= source_data[l];
    end

    assign slot_write[l] = write_q;
    assign slot_address[l] = address_q;
    assign slot_address_bus[12*l +: 12] = address_q;
    assign slot_data_bus[32*l +: 32] = data_q;
  end

  // the lowest lane on a bank wins, and reads of the winner's word join it
  assign reserve_active = writer_valid & writer_reserve;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      blocked[l] = reserve_active & (slot_address[l][3:2] == writer_group[1:0]);
      request[l] = slot_want[l] & !blocked[l];
      group_wanted[l] = slot_want[l] & (slot_address[l][3:2] == writer_group[1:0]);
    end
    for (int l = 0; l < LANES; l++) begin
      lower[l] = 1'b0;
      for (int j = 0; j < l; j++) begin
        lower[l] = lower[l] | (request[j] & (slot_address[j][3:0] == slot_address[l][3:0]));
      end
    end
    winner = request & ~lower;
    for (int l = 0; l < LANES; l++) begin
      joined[l] = 1'b0;
      for (int j = 0; j < l; j++) begin
        joined[l] = joined[l] | (winner[j] & !slot_write[j] & (slot_address[j] == slot_address[l]));
      end
    end
    grant = winner | (request & ~slot_write & joined);
    pending = slot_want & ~grant;
  end

  assign advance = pending == 8'd0;
  assign step_done = slot_valid & advance;

  // a reserved group goes to the writer even while lanes ask for it, which keeps both from waiting on each other
  assign writer_grant = writer_valid & (writer_reserve | group_wanted == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_stall <= 1'b0;
    end else begin
      arb_stall <= !advance;
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vbp_bank #(
      .BANK (4'(b))
    ) u_bank (
      .clk            (clk),
      .want           (slot_want),
      .write          (slot_write),
      .address        (slot_address_bus),
      .write_data     (slot_data_bus),
      .reserve_active (reserve_active),
      .writer_grant   (writer_grant),
      .writer_group   (writer_group),
      .writer_word    (writer_data[32*(b%4) +: 32]),
      .read_data      (bank_read_data[32*b +: 32])
    );
  end

  // returns
  for (genvar l = 0; l < LANES; l++) begin : g_return
    vbp_xbar_return u_return (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .want           (slot_want[l]),
      .bank           (slot_address[l][3:0]),
      .read_grant     (grant[l] & !slot_write[l]),
      .step_done      (step_done),
      .member         (slot_member[l]),
      .bank_read_data (bank_read_data),
      .rsp_valid      (rsp_valid[l]),
      .rsp_data       (rsp_data[32*l +: 32])
    );
  end

endmodule
