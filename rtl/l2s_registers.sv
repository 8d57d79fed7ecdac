// AHB-Lite registers, fabric side and core side with their handshake
module l2s_registers (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic        ahb_hsel,
  // Every access is taken as a 32-bit access to a word, so the byte offset,
  // hsize, the BUSY code of htrans and the write data above CONTROL and ERROR
  // are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic [1:0]  count_read,
  input  logic [1:0]  count_write,
  input  logic [1:0]  count_fill,
  input  logic [1:0]  count_evict,
  input  logic [7:0]  count_split,
  input  logic [7:0]  count_walk,
  input  logic        count_release,
  input  logic        count_hold,
  input  logic [7:0]  ack_error,

  input  logic [5:0]  open_epoch,
  input  logic [5:0]  oldest_epoch,
  input  logic [5:0]  closed_count,
  output logic [7:0]  starve_limit,

  input  logic        scan_en
);

  logic        fabric_rst_n;
  logic        request;
  logic [3:0]  word;
  logic        write;
  logic [7:0]  write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        read_error;

  // Fabric reset
  l2s_reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .rst_async_n (rst_fabric_n),
    .rst_n       (fabric_rst_n)
  );

  // Fabric side
  l2s_ahb_slave u_ahb (
    .clk           (clk_fabric),
    .rst_n         (fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[11:2]),
    .ahb_htrans    (ahb_htrans[1]),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata[7:0]),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .word          (word),
    .write         (write),
    .write_data    (write_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .read_error    (read_error),
    .core_rst_n    (core_rst_n)
  );

  // Core side
  l2s_core_regs u_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .word          (word),
    .write         (write),
    .write_data    (write_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .read_error    (read_error),
    .count_read    (count_read),
    .count_write   (count_write),
    .count_fill    (count_fill),
    .count_evict   (count_evict),
    .count_split   (count_split),
    .count_walk    (count_walk),
    .count_release (count_release),
    .count_hold    (count_hold),
    .ack_error     (ack_error),
    .open_epoch    (open_epoch),
    .oldest_epoch  (oldest_epoch),
    .closed_count  (closed_count),
    .starve_limit  (starve_limit)
  );

endmodule
