// Types and constants of the slice testbench
package l2s_tb_pkg;

  localparam int BANKS = 8;
  localparam int SECTORS = 256;
  localparam int SECTOR_BYTES = 32;
  localparam int EPOCHS = 8;
  localparam int MAX_CLOSED = 7;
  localparam int MAX_UNACKED = 256;
  localparam int READ_LATENCY = 9;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_EPOCH0 = 12'h008;
  localparam logic [11:0] REG_EPOCH1 = 12'h00C;
  localparam logic [11:0] REG_READS = 12'h010;
  localparam logic [11:0] REG_WRITES = 12'h014;
  localparam logic [11:0] REG_FILLS = 12'h018;
  localparam logic [11:0] REG_EVICTS = 12'h01C;
  localparam logic [11:0] REG_SPLITS = 12'h020;
  localparam logic [11:0] REG_WALKS = 12'h024;
  localparam logic [11:0] REG_RELEASES = 12'h028;
  localparam logic [11:0] REG_HOLDS = 12'h02C;
  localparam logic [11:0] REG_ERROR = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4C32_5301;
  localparam logic [7:0] CONTROL_RESET = 8'd32;

  typedef struct packed {
    logic [7:0] gap;
    logic sync;
    logic [1:0] op;
    logic [2:0] bank;
    logic [7:0] sector;
    logic scope;
    logic [7:0] id;
    logic [31:0] be;
    logic [255:0] wdata;
  } request_t;

  // one line of a generated request file
  typedef struct packed {
    logic [7:0] gap;
    logic [7:0] flags;
    logic [3:0] op;
    logic [3:0] bank;
    logic [7:0] sector;
    logic [3:0] scope;
    logic [7:0] id;
    logic [31:0] be;
    logic [255:0] wdata;
  } case_request_t;

  typedef struct packed {
    logic [7:0] id;
    logic [31:0] known;
    logic [255:0] data;
  } case_response_t;

  typedef struct packed {
    logic [15:0] wait_cycles;
    logic [3:0] final_release;
    logic [3:0] scope;
  } case_release_t;

  typedef struct {
    request_t request;
    int index;
  } queued_t;

  typedef struct {
    logic [7:0] id;
    logic [255:0] data;
    logic [31:0] known;
    longint accepted;
    int index;
    bit from_file;
    logic [255:0] file_data;
    logic [31:0] file_known;
  } expected_t;

  typedef struct {
    logic scope;
    logic [2:0] epoch;
    longint accepted;
  } release_t;

  typedef struct {
    int wait_cycles;
    bit final_release;
    logic scope;
  } release_request_t;

  typedef struct {
    logic [2:0] bank;
    logic scope;
    logic [2:0] epoch;
    longint due;
    bit stray;
  } ack_t;

  function automatic request_t from_case(case_request_t line);
    request_t request;
    request.gap = line.gap;
    request.sync = line.flags[0];
    request.op = line.op[1:0];
    request.bank = line.bank[2:0];
    request.sector = line.sector;
    request.scope = line.scope[0];
    request.id = line.id;
    request.be = line.be;
    request.wdata = line.wdata;
    return request;
  endfunction

endpackage
