module vbp_demap (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  logic [31:0] symbol,
  input  logic [15:0] reliability,
  input  logic [1:0]  modulation,
  input  logic        symbol_output,
  input  logic        symbol_end,
  output logic        llr_valid,
  output logic [15:0] llr_data,
  output logic        llr_last,
  output logic        llr_end,
  output logic        busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_WIDTH = 52;

  // Inside a region, between the thresholds 2A, 4A, ..., the nearest point of each label set is
  // fixed and D is linear in y. Each entry gives D = d1 4y + d0 y + constant for one region and
  // sign of y, with d1 and d0 radix-4 digits of the slope and the constant including the one
  // added back for each negated row.
  function automatic logic [24:0] region_terms(input int modulation_index, input int bit_index, input int region,
                                               input int negative);
    int levels;
    int magnitude;
    int point;
    int distance;
    int label;
    int best0;
    int best1;
    int nearest0;
    int nearest1;
    int slope;
    int constant;
    int low_digit;
    int high_digit;
    levels = modulation_index + 1;
    best0 = 1 << 20;
    best1 = 1 << 20;
    nearest0 = 0;
    nearest1 = 0;
    for (int code = 0; code < (1 << levels); code++) begin
      magnitude = 1;
      for (int j = levels - 1; j >= 1; j--) begin
        magnitude = (1 << (levels - j)) - (1 - 2 * ((code >> (levels - 1 - j)) & 1)) * magnitude;
      end
      point = (1 - 2 * ((code >> (levels - 1)) & 1)) * magnitude;
      distance = 2 * point - (4 * region + 1);
      if (distance < 0) begin
        distance = -distance;
      end
      label = (code >> (levels - 1 - bit_index)) & 1;
      if (label == 0 && distance < best0) begin
        best0 = distance;
        nearest0 = point;
      end
      if (label == 1 && distance < best1) begin
        best1 = distance;
        nearest1 = point;
      end
    end
    // D = slope |y| + constant A for y >= 0, odd in y for the sign bit and even for the others
    slope = (nearest0 - nearest1) / 2;
    constant = -slope * (nearest0 + nearest1) / 2 * (1 << (14 - modulation_index));
    if (negative != 0) begin
      if (bit_index == 0) begin
        constant = -constant;
      end else begin
        slope = -slope;
      end
    end
    low_digit = ((slope + 18) % 4) - 2;
    high_digit = (slope - low_digit) / 4;
    constant = constant + ((low_digit < 0) ? 1 : 0) + ((high_digit < 0) ? 4 : 0);
    region_terms = {high_digit < 0, high_digit == 2 || high_digit == -2, high_digit == 1 || high_digit == -1,
                    low_digit < 0, low_digit == 2 || low_digit == -2, low_digit == 1 || low_digit == -1,
                    19'(constant)};
  endfunction

  function automatic logic [256*25-1:0] term_table();
    term_table = '0;
    for (int m = 0; m < 4; m++) begin
      for (int t = 0; t <= m; t++) begin
        for (int r = 0; r < (1 << m); r++) begin
          for (int n = 0; n < 2; n++) begin
            term_table[(m * 64 + t * 16 + r * 2 + n) * 25 +: 25] = region_terms(m, t, r, n);
          end
        end
      end
    end
  endfunction

  localparam logic [256*25-1:0] TERMS = term_table();

  // digit times y: 0, y or 2y, one's complement when negative
  function automatic logic [18:0] digit_row(input logic [2:0] digit, input logic [18:0] value);
    if (digit[0]) begin
      digit_row = value;
    end else if (digit[1]) begin
      digit_row = value << 1;
    end else begin
      digit_row = '0;
    end
    digit_row = digit_row ^ {19{digit[2]}};
  endfunction

  // The region comes from y, or from its one's complement when negative, which is |y| - 1.
  // That moves only exact thresholds into the region below, where both lines meet.
  function automatic logic [18:0] dimension_metric(input logic [15:0] y, input logic [1:0] modulation_index,
                                                   input logic [1:0] bit_index);
    logic [2:0]  folded;
    logic [2:0]  region;
    logic [24:0] terms;
    logic [18:0] extended;
    folded = y[14:12] ^ {3{y[15]}};
    case (modulation_index)
      2'd0: region = 3'd0;
      2'd1: region = {2'd0, folded[2]};
      2'd2: region = {1'b0, folded[2:1]};
      default: region = folded;
    endcase
    terms = TERMS[{modulation_index, bit_index, region, y[15]} * 25 +: 25];
    extended = {{3{y[15]}}, y};
    dimension_metric = digit_row(terms[21:19], extended) + (digit_row(terms[24:22], extended) << 2) + terms[18:0];
  endfunction

  // Radix-4 Booth rows of metric times the unsigned reliability, sign extension folded in as in
  // the multiply-accumulator. The top digit is never negative, so the negation bits share its row.
  function automatic logic [8:0][34:0] reliability_rows(input logic [18:0] metric, input logic [15:0] weight);
    logic [18:0] recoded;
    logic [2:0]  digit;
    logic [19:0] selected;
    logic        sign;
    logic [15:0] negation;
    recoded = {2'b00, weight, 1'b0};
    negation = '0;
    for (int i = 0; i < 9; i++) begin
      digit = recoded[2*i +: 3];
      if (digit[1] ^ digit[0]) begin
        selected = {metric[18], metric};
      end else if (digit == 3'b100 || digit == 3'b011) begin
        selected = {metric, 1'b0};
      end else begin
        selected = '0;
      end
      selected = selected ^ {20{digit[2]}};
      sign = selected[19];
      if (i == 0) begin
        reliability_rows[i] = {13'd0, ~sign, sign, sign, selected[18:0]};
      end else begin
        reliability_rows[i] = 35'({1'b1, ~sign, selected[18:0]}) << (2 * i);
      end
      if (i < 8) begin
        negation[2*i] = digit[2];
      end
    end
    reliability_rows[8][15:0] = negation;
  endfunction

  function automatic logic [1:0][34:0] compress(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [1:0][34:0] product_rows(input logic [18:0] metric, input logic [15:0] weight);
    logic [8:0][34:0] rows;
    logic [1:0][34:0] level1a;
    logic [1:0][34:0] level1b;
    logic [1:0][34:0] level1c;
    logic [1:0][34:0] level2a;
    logic [1:0][34:0] level2b;
    logic [1:0][34:0] level3;
    rows = reliability_rows(metric, weight);
    level1a = compress(rows[0], rows[1], rows[2]);
    level1b = compress(rows[3], rows[4], rows[5]);
    level1c = compress(rows[6], rows[7], rows[8]);
    level2a = compress(level1a[0], level1a[1], level1b[0]);
    level2b = compress(level1b[1], level1c[0], level1c[1]);
    level3 = compress(level2a[0], level2a[1], level2b[0]);
    product_rows = compress(level3[0], level3[1], level2b[1]);
  endfunction

  // D q / 2^16, rounded half to even and saturated to -127..127
  function automatic logic [7:0] llr_value(input logic [34:0] product);
    logic signed [18:0] whole;
    logic               round_up;
    whole = product[34:16];
    round_up = product[15] & ((|product[14:0]) | product[16]);
    if (whole >= 19'sd127) begin
      llr_value = 8'd127;
    end else if (whole <= -19'sd128) begin
      llr_value = 8'h81;
    end else begin
      llr_value = whole[7:0] + {7'd0, round_up};
    end
  endfunction

  // element queue
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue;
  logic [3:0]                              write_pointer;
  logic [3:0]                              read_pointer;
  logic                                    queue_empty;
  logic [ENTRY_WIDTH-1:0]                  incoming;
  logic [ENTRY_WIDTH-1:0]                  head;
  logic                                    push;
  logic                                    pop;
  logic                                    take_direct;

  // element being demapped
  logic                   current_valid;
  logic [ENTRY_WIDTH-1:0] current;
  logic [1:0]             pair;
  logic [1:0]             last_pair;
  logic                   current_done;
  logic                   current_free;
  logic                   current_load;
  logic [15:0]            current_i;
  logic [15:0]            current_q;
  logic [15:0]            current_reliability;
  logic [1:0]             current_modulation;
  logic                   current_symbol_output;
  logic                   current_end;
  logic                   current_clk;

  // M1 to M3
  logic             m1_valid;
  logic [18:0]      m1_metric_i;
  logic [18:0]      m1_metric_q;
  logic [15:0]      m1_reliability;
  logic [15:0]      m1_raw;
  logic             m1_symbol_output;
  logic             m1_last;
  logic             m1_end;
  logic             m2_valid;
  logic [1:0][34:0] m2_rows_i;
  logic [1:0][34:0] m2_rows_q;
  logic [15:0]      m2_raw;
  logic             m2_symbol_output;
  logic             m2_last;
  logic             m2_end;
  logic [34:0]      product_i;
  logic [34:0]      product_q;
  logic             m1_clk;
  logic             m2_clk;
  logic             output_clk;

  assign incoming = {symbol_end, symbol_output, modulation, reliability, symbol};
  assign head = queue[read_pointer[2:0]];
  assign queue_empty = write_pointer == read_pointer;

  assign last_pair = current_symbol_output ? 2'd1 : current_modulation;
  assign current_done = current_valid & (pair == last_pair);
  assign current_free = ~current_valid | current_done;
  assign take_direct = symbol_valid & queue_empty & current_free;
  assign push = symbol_valid & ~take_direct;
  assign pop = current_free & ~queue_empty;
  assign current_load = pop | take_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      current_valid <= 1'b0;
      pair <= 2'd0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, pop};
      current_valid <= current_load | (current_valid & ~current_done);
      if (current_load) begin
        pair <= 2'd0;
      end else if (current_valid) begin
        pair <= pair + 2'd1;
      end
      m1_valid <= current_valid;
      m2_valid <= m1_valid;
      llr_valid <= m2_valid;
    end
  end

  assign busy = ~queue_empty | current_valid | m1_valid | m2_valid | llr_valid;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    vbp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer[2:0] == 3'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign queue[e] = entry;
  end

  vbp_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load | reset),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= pop ? head : incoming;
  end

  assign current_q = current[15:0];
  assign current_i = current[31:16];
  assign current_reliability = current[47:32];
  assign current_modulation = current[49:48];
  assign current_symbol_output = current[50];
  assign current_end = current[51];

  // M1 regions and metrics, one bit of each dimension per cycle
  vbp_clock_gate u_m1_gate (
    .clk         (clk),
    .enable      (current_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_metric_i <= dimension_metric(current_i, current_modulation, pair);
    m1_metric_q <= dimension_metric(current_q, current_modulation, pair);
    m1_reliability <= current_reliability;
    m1_raw <= pair[0] ? current_q : current_i;
    m1_symbol_output <= current_symbol_output;
    m1_last <= pair == last_pair;
    m1_end <= current_end & (pair == last_pair);
  end

  // M2 reliability multiply, kept as two rows
  vbp_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (m1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_rows_i <= product_rows(m1_metric_i, m1_reliability);
    m2_rows_q <= product_rows(m1_metric_q, m1_reliability);
    m2_raw <= m1_raw;
    m2_symbol_output <= m1_symbol_output;
    m2_last <= m1_last;
    m2_end <= m1_end;
  end

  // M3 round and saturate into the LLR output register
  assign product_i = m2_rows_i[0] + m2_rows_i[1];
  assign product_q = m2_rows_q[0] + m2_rows_q[1];

  vbp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (m2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (m2_symbol_output) begin
      llr_data <= m2_raw;
    end else begin
      llr_data <= {llr_value(product_q), llr_value(product_i)};
    end
    llr_last <= m2_last;
    llr_end <= m2_end;
  end

endmodule
