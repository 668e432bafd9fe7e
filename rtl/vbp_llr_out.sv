module vbp_llr_out #(
  parameter int BEATS = 20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   lane_valid,
  input  logic [127:0] lane_data,
  input  logic [7:0]   lane_last,
  input  logic [7:0]   lane_end,
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [127:0] llr_tdata,
  output logic [15:0]  llr_tkeep,
  output logic         llr_tlast,
  output logic         beat_taken,
  output logic         empty
);

  localparam int STORED = BEATS - 1;

  logic        arrival;
  logic        arrival_last;
  logic        arrival_end;
  logic [1:0]  pair_index;
  logic [2:0]  gap [8];
  logic [7:0]  stage_valid [4];
  logic [2:0]  stage_gap [4][8];
  logic [7:0][15:0] stage_pair [4];
  logic [7:0][15:0] row [4];
  logic [3:0]  arrival_lanes;
  logic [4:0]  arrival_pairs_minus_one;
  logic        step_enable;
  logic        step_clk;
  logic        step_done;
  logic [1:0]  step_width;
  logic [4:0]  step_pairs_minus_one;
  logic        step_end;
  logic [7:0][15:0] formed [4];
  logic        held_clk;
  logic [7:0][15:0] held [1:3];
  logic        held_pending;
  logic [1:0]  held_next;
  logic        merge_valid;
  logic [1:0]  merge_index;
  logic [7:0][15:0] merge_pair;
  logic        merge_final;
  logic        merge_end;
  logic [3:0]  merge_total;
  logic        merge_full;
  logic [2:0]  leftover;
  logic [2:0]  leftover_next;
  logic        leftover_clk;
  logic [6:0][15:0] leftover_pair;
  logic [2:0]  rotate_source;
  logic [7:0][15:0] rotated;
  logic [7:0][15:0] merged;
  logic        flush;
  logic        flush_next;
  logic        write;
  logic [2:0]  write_keep;
  logic        write_last;
  logic [7:0][15:0] write_pair;
  logic [131:0] write_entry;
  logic [STORED-1:0] write_pointer;
  logic [STORED-1:0] read_pointer;
  logic [$clog2(BEATS)-1:0] stored;
  logic        stored_none;
  logic        output_free;
  logic        bypass;
  logic        store_push;
  logic        store_pop;
  logic [131:0] store [STORED];
  logic [131:0] head;
  logic [131:0] output_entry;
  logic        output_enable;
  logic        output_clk;

  // arriving pairs
  // every lane of the step sends its pair in the same cycle, so the valid lanes are the step's mask.
  assign arrival = |lane_valid;
  assign arrival_last = |(lane_valid & lane_last);
  assign arrival_end = |(lane_valid & lane_end);

  // lane compaction
  // each valid pair moves down by the number of idle lanes below it, in steps of 1, 2 and 4. pairs never collide.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      gap[l] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        if (i < l) begin
          gap[l] = gap[l] + {2'd0, !lane_valid[i]};
        end
      end
      stage_gap[0][l] = gap[l];
    end
    stage_valid[0] = lane_valid;
    stage_pair[0] = lane_data;
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 8; p++) begin
        stage_valid[s+1][p] = stage_valid[s][p] & !stage_gap[s][p][s];
        stage_gap[s+1][p] = stage_gap[s][p];
        stage_pair[s+1][p] = stage_pair[s][p];
      end
      for (int p = 0; p < 8; p++) begin
        if (p + (1 << s) < 8) begin
          if (stage_valid[s][p + (1 << s)] & stage_gap[s][p + (1 << s)][s]) begin
            stage_valid[s+1][p] = 1'b1;
            stage_gap[s+1][p] = stage_gap[s][p + (1 << s)];
            stage_pair[s+1][p] = stage_pair[s][p + (1 << s)];
          end
        end
      end
    end
  end

  // element rows, one per pair of the element
  for (genvar j = 0; j < 4; j++) begin : g_row
    logic        row_enable;
    logic        row_clk;
    logic [7:0][15:0] pairs;

    assign row_enable = arrival & (pair_index == 2'(j));

    vbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pairs <= stage_pair[3];
    end

    assign row[j] = pairs;
  end

  // step size
  always_comb begin
    arrival_lanes = 4'd0;
    for (int l = 0; l < 8; l++) begin
      arrival_lanes = arrival_lanes + {3'd0, lane_valid[l]};
    end
  end

  // a step of 32 pairs wraps to zero, and one less is still 31
  assign arrival_pairs_minus_one = {1'b0, arrival_lanes} * ({3'd0, pair_index} + 5'd1) - 5'd1;
  assign step_enable = arrival & arrival_last;

  vbp_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_width <= pair_index;
    step_pairs_minus_one <= arrival_pairs_minus_one;
    step_end <= arrival_end;
  end

  // beats of a step in stream order
  // with h pairs per element, pair q of the step is pair q % h of the element of rank q / h.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 8; p++) begin
        formed[b][p] = row[(8*b + p) % (b + 1)][(8*b + p) / (b + 1)];
        for (int h = 2; h <= 4; h++) begin
          if ((h > b + 1) & (step_width == 2'(h - 1))) begin
            formed[b][p] = row[(8*b + p) % h][(8*b + p) / h];
          end
        end
      end
    end
  end

  // the first beat of a step merges at once and the others wait here, because the next step overwrites the rows.
  vbp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (step_done),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int b = 1; b < 4; b++) begin
      held[b] <= formed[b];
    end
  end

  // merge with the leftover pairs of the operation
  // a flush at the end of a demap takes the merge for one cycle. the next demap's pairs arrive much later, because
  // the sequencer starts it only after the lanes have sent every LLR of the previous one.
  assign merge_valid = step_done | held_pending;
  assign merge_index = step_done ? 2'd0 : held_next;
  assign merge_final = merge_index == step_pairs_minus_one[4:3];
  assign merge_end = merge_final & step_end;
  assign merge_total = {1'b0, leftover} + (merge_final ? {1'b0, step_pairs_minus_one[2:0]} + 4'd1 : 4'd8);
  assign merge_full = merge_total[3];

  always_comb begin
    merge_pair = step_done ? formed[0] : held[1];
    if (!step_done & (held_next == 2'd2)) begin
      merge_pair = held[2];
    end
    if (!step_done & (held_next == 2'd3)) begin
      merge_pair = held[3];
    end
    for (int p = 0; p < 8; p++) begin
      rotate_source = 3'(p) - leftover;
      rotated[p] = merge_pair[rotate_source];
      merged[p] = rotated[p];
    end
    for (int p = 0; p < 7; p++) begin
      if (3'(p) < leftover) begin
        merged[p] = leftover_pair[p];
      end
    end
  end

  assign flush_next = merge_valid & merge_end & merge_full & (merge_total[2:0] != 3'd0);
  assign leftover_next = (merge_valid & merge_end & !flush_next) | flush ? 3'd0 : merge_total[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_index <= 2'd0;
      step_done <= 1'b0;
      held_pending <= 1'b0;
      held_next <= 2'd1;
      leftover <= 3'd0;
      flush <= 1'b0;
    end else begin
      if (arrival) begin
        pair_index <= arrival_last ? 2'd0 : pair_index + 2'd1;
      end
      step_done <= arrival & arrival_last;
      held_pending <= merge_valid & !merge_final;
      held_next <= merge_valid ? merge_index + 2'd1 : held_next;
      if (merge_valid | flush) begin
        leftover <= leftover_next;
      end
      flush <= flush_next;
    end
  end

  vbp_clock_gate u_leftover_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (leftover_clk)
  );

  always_ff @(posedge leftover_clk) begin
    leftover_pair <= merge_full ? rotated[6:0] : merged[6:0];
  end

  // beat written to the FIFO
  // a flush writes the leftover pairs, which merged already holds. bytes beyond tkeep are written as zero.
  assign write = flush | (merge_valid & (merge_full | merge_end));
  assign write_keep = flush ? leftover : (merge_full ? 3'd0 : merge_total[2:0]);
  assign write_last = flush | (merge_valid & merge_end & !flush_next);

  always_comb begin
    write_pair = merged;
    for (int p = 0; p < 8; p++) begin
      if ((write_keep != 3'd0) & (3'(p) >= write_keep)) begin
        write_pair[p] = 16'd0;
      end
    end
    write_entry = {write_last, write_keep, write_pair};
  end

  // FIFO storage ahead of the output register
  assign stored_none = stored == '0;
  assign output_free = !llr_tvalid | llr_tready;
  assign bypass = output_free & stored_none;
  assign store_push = write & !bypass;
  assign store_pop = output_free & !stored_none;

  for (genvar i = 0; i < STORED; i++) begin : g_store
    logic         store_enable;
    logic         store_clk;
    logic [131:0] beat;

    assign store_enable = store_push & write_pointer[i];

    vbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      beat <= write_entry;
    end

    assign store[i] = beat;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < STORED; i++) begin
      head = head | (store[i] & {132{read_pointer[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= STORED'(1);
      read_pointer <= STORED'(1);
      stored <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= {write_pointer[STORED-2:0], write_pointer[STORED-1]};
      end
      if (store_pop) begin
        read_pointer <= {read_pointer[STORED-2:0], read_pointer[STORED-1]};
      end
      stored <= stored + {{($clog2(BEATS)-1){1'b0}}, store_push} - {{($clog2(BEATS)-1){1'b0}}, store_pop};
    end
  end

  // output register
  assign output_entry = stored_none ? write_entry : head;
  assign output_enable = output_free & (write | !stored_none);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_tvalid <= 1'b0;
    end else if (output_free) begin
      llr_tvalid <= write | !stored_none;
    end
  end

  vbp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    llr_tdata <= output_entry[127:0];
  end

  // tkeep and tlast are known from reset on
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      llr_tlast <= 1'b0;
      llr_tkeep <= 16'd0;
    end else begin
      llr_tlast <= output_entry[131];
      for (int k = 0; k < 16; k++) begin
        llr_tkeep[k] <= (output_entry[130:128] == 3'd0) | (4'(k / 2) < {1'b0, output_entry[130:128]});
      end
    end
  end

  assign beat_taken = llr_tvalid & llr_tready;
  assign empty = !llr_tvalid & stored_none & !step_done & !held_pending & !flush & (leftover == 3'd0)
               & (pair_index == 2'd0);

endmodule
