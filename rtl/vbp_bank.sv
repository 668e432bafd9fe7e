module vbp_bank #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic         clk,
  input  logic [7:0]   want,
  input  logic [7:0]   write,
  input  logic [95:0]  address,
  input  logic [255:0] write_data,
  input  logic         reserve_active,
  input  logic         writer_grant,
  input  logic [9:0]   writer_group,
  input  logic [31:0]  writer_word,
  output logic [31:0]  read_data
);

  localparam int LANES = 8;

  logic       group_match;
  logic [7:0] request;
  logic [7:0] select;
  logic       earlier;
  logic       writer_here;
  logic       enable;
  logic       sram_write;
  logic [7:0] row;
  logic [31:0] data;

  // winner, repeated from the arbiter's rule on the same slot registers
  assign group_match = writer_group[1:0] == BANK[3:2];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      request[l] = want[l] & (address[12*l +: 4] == BANK) & !(reserve_active & group_match);
    end
    earlier = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      select[l] = request[l] & !earlier;
      earlier = earlier | request[l];
    end
  end

  assign writer_here = writer_grant & group_match;

  // nine-way mux of eight lanes and the sample writer
  always_comb begin
    enable = writer_here | (request != 8'd0);
    sram_write = writer_here;
    row = writer_here ? writer_group[9:2] : 8'd0;
    data = writer_here ? writer_word : 32'd0;
    for (int l = 0; l < LANES; l++) begin
      sram_write = sram_write | (select[l] & write[l]);
      row = row | ({8{select[l]}} & address[12*l+4 +: 8]);
      data = data | ({32{select[l]}} & write_data[32*l +: 32]);
    end
  end

  vbp_sram u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (sram_write),
    .row        (row),
    .write_data (data),
    .read_data  (read_data)
  );

endmodule
