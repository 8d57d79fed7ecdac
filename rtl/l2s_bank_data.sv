// Data path of a bank: the access payload, the nine SRAM macros and the data stage.
// Row r holds sectors 2r and 2r+1, with the even sector in macros 0 to 3, the
// odd one in macros 4 to 7 and both dirty byte masks in macro 8 (even sector
// in the low half). A macro read at the edge of a write to its row returns the
// old word, so the data stage merges in the bytes and mask of that write when
// it was to the same sector.
module l2s_bank_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Access pins
  input  logic         acc_valid,
  input  logic         acc_port,
  input  logic [7:0]   acc_id,
  input  logic [31:0]  acc_be,
  input  logic [255:0] acc_wdata,

  // Stage valids
  input  logic         input_valid,
  input  logic         lookup_valid,

  // SRAM read in the lookup stage
  input  logic         read_enable,
  input  logic [6:0]   read_row,

  // Data stage control
  input  logic         data_write,
  input  logic         data_fill,
  input  logic [7:0]   data_sector,
  input  logic         data_mask_write,
  input  logic         data_mask_replace,
  input  logic         data_reader_odd,
  input  logic         data_reader_dirty,
  input  logic         data_match,
  input  logic         data_respond,

  // Response
  output logic         rd_valid,
  output logic         rd_port,
  output logic [7:0]   rd_id,
  output logic [255:0] rd_data,

  // Sector as read, for the snapshot queue
  output logic [255:0] entry_data,
  output logic [31:0]  entry_mask
);

  logic         input_clk;
  logic         input_port;
  logic [7:0]   input_id;
  logic [31:0]  input_be;
  logic [255:0] input_wdata;

  logic         lookup_clk;
  logic         lookup_port;
  logic [7:0]   lookup_id;
  logic [31:0]  lookup_be;
  logic [255:0] lookup_wdata;

  logic         data_clk;
  logic         data_port;
  logic [7:0]   data_id;
  logic [31:0]  data_be;
  logic [255:0] data_wdata;

  logic [8:0][63:0] read_data;
  logic [255:0] raw_data;
  logic [31:0]  raw_mask;
  logic [255:0] merged_data;
  logic [31:0]  merged_mask;
  logic [31:0]  old_mask;
  logic [31:0]  write_bytes;
  logic [31:0]  mask_bits;

  logic         bypass_clk;
  logic [31:0]  bypass_bytes;
  logic [255:0] bypass_data;
  logic [31:0]  bypass_set;
  logic         bypass_replace;

  logic         response_clk;

  // Payload through input, lookup and data registers
  l2s_clock_gate input_gate (
    .clk      (clk),
    .enable   (acc_valid),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_port <= acc_port;
    input_id <= acc_id;
    input_be <= acc_be;
    input_wdata <= acc_wdata;
  end

  l2s_clock_gate lookup_gate (
    .clk      (clk),
    .enable   (input_valid),
    .scan_en  (scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_port <= input_port;
    lookup_id <= input_id;
    lookup_be <= input_be;
    lookup_wdata <= input_wdata;
  end

  l2s_clock_gate data_gate (
    .clk      (clk),
    .enable   (lookup_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_port <= lookup_port;
    data_id <= lookup_id;
    data_be <= lookup_be;
    data_wdata <= lookup_wdata;
  end

  // Sector half of the row as read
  assign raw_data = data_reader_odd ? {read_data[7], read_data[6], read_data[5], read_data[4]}
                                     : {read_data[3], read_data[2], read_data[1], read_data[0]};
  assign raw_mask = data_reader_odd ? read_data[8][63:32] : read_data[8][31:0];

  // Merge of the write at the read edge
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      merged_data[8 * i +: 8] = (data_match && bypass_bytes[i]) ? bypass_data[8 * i +: 8] : raw_data[8 * i +: 8];
    end
  end

  assign merged_mask = data_match ? ((bypass_replace ? 32'd0 : raw_mask) | bypass_set) : raw_mask;
  assign old_mask = data_reader_dirty ? merged_mask : 32'd0;

  // Bytes written, a fill only where the sector is not dirty
  always_comb begin
    write_bytes = 32'd0;
    if (data_write) begin
      write_bytes = data_fill ? (data_be & ~old_mask) : data_be;
    end
  end

  assign mask_bits = data_mask_replace ? 32'hffff_ffff : data_be;

  // Data macros
  for (genvar m = 0; m < 8; m++) begin : data_macro
    logic [63:0] bit_mask;

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        bit_mask[8 * b +: 8] = {8{write_bytes[8 * (m % 4) + b]}};
      end
    end

    l2s_sram_128x64 sram (
      .rclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_row),
      .rdata_out(read_data[m]),
      .wclk     (clk),
      .wen_in   (data_write && data_sector[0] == 1'(m / 4)),
      .waddr_in (data_sector[7:1]),
      .wdata_in (data_wdata[64 * (m % 4) +: 64]),
      .wmask_in (bit_mask)
    );
  end

  // Mask macro
  l2s_sram_128x64 mask_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_row),
    .rdata_out(read_data[8]),
    .wclk     (clk),
    .wen_in   (data_mask_write),
    .waddr_in (data_sector[7:1]),
    .wdata_in ({data_be, data_be}),
    .wmask_in (data_sector[0] ? {mask_bits, 32'd0} : {32'd0, mask_bits})
  );

  // Write at this edge, for the access one behind
  l2s_clock_gate bypass_gate (
    .clk      (clk),
    .enable   (data_write || data_mask_write),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_bytes <= write_bytes;
    bypass_data <= data_wdata;
    bypass_set <= data_mask_write ? data_be : 32'd0;
    bypass_replace <= data_mask_write && data_mask_replace;
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= data_respond;
    end
  end

  l2s_clock_gate response_gate (
    .clk      (clk),
    .enable   (data_respond),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rd_port <= data_port;
    rd_id <= data_id;
    rd_data <= merged_data;
  end

  // Snapshot entry
  assign entry_data = merged_data;
  assign entry_mask = merged_mask;

endmodule
