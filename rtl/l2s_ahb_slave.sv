// Fabric side of the register port, an AHB-Lite slave. ID and unmapped words are
// answered from this side with no wait state. A core register access holds its
// word, write flag and write data in registers, raises a four-phase request to the
// core side and keeps HREADYOUT low until the acknowledge returns, and an access
// while the core side is in reset gets the two-cycle ERROR response instead.
module l2s_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:1]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [7:0]  ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request,
  output logic [3:0]  word,
  output logic        write,
  output logic [7:0]  write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        core_rst_n
);

  localparam logic [31:0] IDENTITY = 32'h4C325301;
  localparam logic [9:0] LAST_CORE_WORD = 10'd12;

  // A request cut by a fabric reset is cleared at the first edge of the reset.
  // The core can still change acknowledge for four core edges after that (its
  // synchronizer, the access edge and the edge that lowers it), 3.8 ns or under
  // two fabric periods, and our synchronizer shows the final value one edge
  // later. Three edges of acknowledge low after the reset cover this with an edge
  // to spare.
  localparam logic [1:0] SETTLE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    LAUNCH,
    WAIT
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic        response_q;
  logic [31:0] rdata_q;
  logic        phase_write_q;
  logic [3:0]  phase_word_q;
  logic [1:0]  settle_q;

  logic        acknowledge_sync;
  logic        core_running;
  logic        transfer;
  logic [9:0]  address_word;
  logic        is_identity;
  logic        is_core;
  logic        launch;
  logic        answer;
  logic        rdata_load;
  logic        rdata_clk;
  logic        held_clk;

  // Crossings from the core side
  // The acknowledge synchronizer has no reset, so a fabric reset never shows an
  // acknowledge that is still high on the core side as low.
  l2s_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  l2s_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_word = ahb_haddr[11:2];
  assign is_identity = address_word == 10'd0;
  assign is_core = !is_identity && address_word <= LAST_CORE_WORD;

  // Handshake
  assign launch = state_q == LAUNCH && settle_q == SETTLE && !acknowledge_sync;
  assign answer = state_q == WAIT && acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else if (settle_q != SETTLE) begin
      if (acknowledge_sync) begin
        settle_q <= 2'd0;
      end else begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (answer) begin
      request <= 1'b0;
    end
  end

  // Held for the core side
  // No reset, so a fabric reset cannot change what a cut request shows the core.
  l2s_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    word <= phase_word_q;
    write <= phase_write_q;
    write_data <= ahb_hwdata;
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ready_q <= 1'b1;
      response_q <= 1'b0;
      phase_write_q <= 1'b0;
      phase_word_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          response_q <= 1'b0;
          if (transfer && is_core) begin
            ready_q <= 1'b0;
            phase_write_q <= ahb_hwrite;
            phase_word_q <= address_word[3:0];
            if (core_running) begin
              state_q <= LAUNCH;
            end else begin
              response_q <= 1'b1;
              state_q <= ERROR;
            end
          end
        end
        ERROR: begin
          ready_q <= 1'b1;
          state_q <= IDLE;
        end
        LAUNCH: begin
          if (launch) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (answer) begin
            if (read_error) begin
              response_q <= 1'b1;
              state_q <= ERROR;
            end else begin
              ready_q <= 1'b1;
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Read data
  // The core holds read_data and read_error from its acknowledge until the next
  // request, so they are sampled here once the acknowledge is seen.
  assign rdata_load = (state_q == IDLE && transfer && !is_core) || answer;

  l2s_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (answer) begin
      rdata_q <= read_data;
    end else if (is_identity) begin
      rdata_q <= IDENTITY;
    end else begin
      rdata_q <= 32'd0;
    end
  end

  // Bus outputs
  // HREADYOUT is high and HRESP okay from the first cycle of the reset.
  assign ahb_hreadyout = ready_q | ~rst_n;
  assign ahb_hresp = response_q & rst_n;
  assign ahb_hrdata = rdata_q;

endmodule
