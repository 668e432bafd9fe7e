module vbp_regfile #(
  parameter int ENTRIES = 16
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [$clog2(ENTRIES)-1:0] read_index_a,
  output logic [31:0]                read_data_a,
  input  logic [$clog2(ENTRIES)-1:0] read_index_b,
  output logic [31:0]                read_data_b,
  input  logic                       load_write,
  input  logic [$clog2(ENTRIES)-1:0] load_index,
  input  logic [31:0]                load_data,
  input  logic                       result_write,
  input  logic [$clog2(ENTRIES)-1:0] result_index,
  input  logic [31:0]                result_data
);

  logic [ENTRIES-1:0][31:0] contents;

  // A load and a result meet on one entry only when the load is the later step, and the load wins.
  // Entry gates ignore reset because the contents must survive it.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        load_hit;
    logic        result_hit;
    logic        entry_clk;
    logic [31:0] value;

    assign load_hit = load_write & (load_index == ($clog2(ENTRIES))'(e));
    assign result_hit = result_write & (result_index == ($clog2(ENTRIES))'(e));

    vbp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_hit | result_hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load_hit ? load_data : result_data;
    end

    assign contents[e] = value;
  end

  assign read_data_a = contents[read_index_a];
  assign read_data_b = contents[read_index_b];

endmodule
